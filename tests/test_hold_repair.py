import importlib.util
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODULE = os.environ.get('HOLD_REPAIR', os.path.join(ROOT, 'flow', 'hold_repair.py'))


def load():
    spec = importlib.util.spec_from_file_location('hold_repair', MODULE)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


hold_repair = load()


# SHORTEST
STEPS = {
    'a': [('a->b', 'b', 10.0), ('a->c', 'c', 50.0)],
    'b': [('b->c', 'c', 20.0), ('b->d', 'd', 100.0)],
    'c': [('c->d', 'd', 5.0)],
    'e': [('e->d', 'd', 5.0)],
}


def steps(wire):
    return iter(STEPS.get(wire, ()))


def anything(wire, pip):
    return True


def test_shortest_by_delay():
    assert hold_repair.shortest({'a': 0.0}, 1000.0, steps, anything) == {
        'a': (0.0, None), 'b': (10.0, 'a->b'), 'c': (30.0, 'b->c'), 'd': (35.0, 'c->d')}


def test_shortest_from_several_starts():
    found = hold_repair.shortest({'a': 0.0, 'e': 25.0}, 1000.0, steps, anything)
    assert found == {'a': (0.0, None), 'b': (10.0, 'a->b'), 'c': (30.0, 'b->c'),
                     'e': (25.0, None), 'd': (30.0, 'e->d')}


def test_shortest_up_to_the_limit():
    assert hold_repair.shortest({'a': 0.0}, 30.0, steps, anything) == {
        'a': (0.0, None), 'b': (10.0, 'a->b'), 'c': (30.0, 'b->c')}


def test_shortest_takes_only_usable_steps():
    found = hold_repair.shortest({'a': 0.0}, 1000.0, steps, lambda wire, pip: pip != 'b->c')
    assert found == {'a': (0.0, None), 'b': (10.0, 'a->b'), 'c': (50.0, 'a->c'), 'd': (55.0, 'c->d')}
    found = hold_repair.shortest({'a': 0.0}, 1000.0, steps, lambda wire, pip: wire != 'c')
    assert found == {'a': (0.0, None), 'b': (10.0, 'a->b'), 'd': (110.0, 'b->d')}


def test_shortest_does_not_leave_a_stop_wire():
    expected = {'a': (0.0, None), 'b': (10.0, 'a->b'), 'c': (50.0, 'a->c'), 'd': (55.0, 'c->d')}
    assert hold_repair.shortest({'a': 0.0}, 1000.0, steps, anything, stop={'b'}) == expected

    # a start wire is left even when it is a stop wire
    assert hold_repair.shortest({'a': 0.0}, 1000.0, steps, anything, stop={'a', 'b'}) == expected


def test_shortest_stops_at_the_node_limit(monkeypatch):
    monkeypatch.setattr(hold_repair, 'NODE_LIMIT', 2)
    assert hold_repair.shortest({'a': 0.0}, 1000.0, steps, anything) == {'a': (0.0, None), 'b': (10.0, 'a->b')}


# DETOUR
class Routing:
    # Pips are named source->target and carry a minimum and a maximum delay.
    def __init__(self, pips, slow_to, blocked=()):
        self.pips = {'%s->%s' % (source, target): (source, target, fast, slow)
                     for source, target, fast, slow in pips}
        self.slow_to = slow_to
        self.blocked = set(blocked)

    def downhill(self, wire):
        for pip, (source, target, fast, _) in self.pips.items():
            if source == wire:
                yield pip, target, fast

    def uphill(self, wire):
        for pip, (source, target, fast, _) in self.pips.items():
            if target == wire:
                yield pip, source, fast

    def usable(self, wire, pip):
        return wire not in self.blocked

    def source_of(self, pip):
        return self.pips[pip][0]

    def target_of(self, pip):
        return self.pips[pip][1]

    def slow(self, pip):
        return self.pips[pip][3]

    def slow_from(self, wire):
        return self.slow_to[wire]


# The net reaches t at 100 ps (150 ps slow); the old branch t->s was ripped up.
TREE = {'drv': 0.0, 't': 100.0}
TREE_SLOW = {'drv': 0.0, 't': 150.0}
LOOPS = [
    ('drv', 't', 100.0, 150.0),
    ('t', 's', 30.0, 60.0),
    ('t', 'a', 80.0, 160.0),
    ('a', 's', 30.0, 60.0),
    ('t', 'b', 200.0, 400.0),
    ('b', 's', 30.0, 60.0),
]
DIRECT = (130.0, ['t->s'])
SHORT_LOOP = (210.0, ['t->a', 'a->s'])
LONG_LOOP = (330.0, ['t->b', 'b->s'])
ROOMY = 1e6


def loops(slow_loop=False, blocked=()):
    pips = [('t', 'a', 80.0, 900.0) if pip[:2] == ('t', 'a') and slow_loop else pip for pip in LOOPS]
    return Routing(pips, TREE_SLOW, blocked)


def test_detour_least_route_meeting_need():
    graph = loops()
    assert hold_repair.detour(TREE, 's', 100.0, ROOMY, graph) == DIRECT
    assert hold_repair.detour(TREE, 's', 150.0, ROOMY, graph) == SHORT_LOOP
    assert hold_repair.detour(TREE, 's', 210.0, ROOMY, graph) == SHORT_LOOP
    assert hold_repair.detour(TREE, 's', 211.0, ROOMY, graph) == LONG_LOOP


def test_detour_within_room():
    # 150 + 160 + 60 ps slow through a, 150 + 400 + 60 ps through b
    assert hold_repair.detour(TREE, 's', 150.0, 370.0, loops()) == SHORT_LOOP
    assert hold_repair.detour(TREE, 's', 150.0, 369.0, loops()) is None
    assert hold_repair.detour(TREE, 's', 211.0, 610.0, loops()) == LONG_LOOP
    assert hold_repair.detour(TREE, 's', 211.0, 609.0, loops()) is None


def test_detour_rejects_a_slow_pip():
    # t->a is fast at 80 ps but 900 ps slow
    assert hold_repair.detour(TREE, 's', 150.0, 1000.0, loops(slow_loop=True)) == LONG_LOOP
    assert hold_repair.detour(TREE, 's', 150.0, 1110.0, loops(slow_loop=True)) == SHORT_LOOP


def test_detour_avoids_unusable_wires():
    assert hold_repair.detour(TREE, 's', 150.0, ROOMY, loops(blocked={'a'})) == LONG_LOOP
    assert hold_repair.detour(TREE, 's', 150.0, ROOMY, loops(blocked={'a', 'b'})) is None


def test_detour_none_when_nothing_is_long_enough():
    assert hold_repair.detour(TREE, 's', 331.0, ROOMY, loops()) is None


def test_detour_from_any_tree_wire():
    tree = {'drv': 0.0, 't1': 100.0, 't2': 200.0}
    graph = Routing([
        ('drv', 't1', 100.0, 150.0),
        ('t1', 't2', 100.0, 150.0),
        ('t2', 's', 30.0, 60.0),
        ('t1', 'a', 300.0, 400.0),
        ('a', 's', 30.0, 60.0),
        ('drv', 'e', 600.0, 700.0),
        ('e', 's', 30.0, 60.0),
    ], {'drv': 0.0, 't1': 150.0, 't2': 300.0})
    assert hold_repair.detour(tree, 's', 100.0, ROOMY, graph) == (230.0, ['t2->s'])
    assert hold_repair.detour(tree, 's', 300.0, ROOMY, graph) == (430.0, ['t1->a', 'a->s'])
    assert hold_repair.detour(tree, 's', 500.0, ROOMY, graph) == (630.0, ['drv->e', 'e->s'])

    # slow from the driver: 150 + 400 + 60 ps from t1, 700 + 60 ps from drv
    assert hold_repair.detour(tree, 's', 300.0, 610.0, graph) == (430.0, ['t1->a', 'a->s'])
    assert hold_repair.detour(tree, 's', 300.0, 609.0, graph) is None
    assert hold_repair.detour(tree, 's', 500.0, 760.0, graph) == (630.0, ['drv->e', 'e->s'])
    assert hold_repair.detour(tree, 's', 500.0, 759.0, graph) is None


def test_detour_uses_no_wire_twice():
    # t->w->v->w->s meets 140 ps but passes w twice
    graph = Routing([
        ('t', 'w', 10.0, 20.0),
        ('w', 'v', 10.0, 20.0),
        ('v', 'w', 10.0, 20.0),
        ('w', 's', 10.0, 20.0),
        ('t', 'x', 100.0, 200.0),
        ('x', 's', 30.0, 60.0),
    ], {'t': 150.0})
    assert hold_repair.detour({'t': 100.0}, 's', 140.0, ROOMY, graph) == (230.0, ['t->x', 'x->s'])


def test_detour_enters_no_tree_wire():
    # t1->a->t2 reaches the tree wire t2 sooner than the net does. The route
    # through it enters the tree; the route from t2 at its own delay does not.
    tree = {'drv': 0.0, 't1': 100.0, 't2': 200.0}
    graph = Routing([
        ('drv', 't1', 100.0, 150.0),
        ('t1', 't2', 100.0, 150.0),
        ('t1', 'a', 50.0, 60.0),
        ('a', 't2', 10.0, 20.0),
        ('t2', 'd', 100.0, 150.0),
        ('d', 's', 30.0, 60.0),
        ('t1', 'b', 300.0, 400.0),
        ('b', 's', 30.0, 60.0),
    ], {'drv': 0.0, 't1': 150.0, 't2': 300.0})
    assert hold_repair.detour(tree, 's', 240.0, ROOMY, graph) == (330.0, ['t2->d', 'd->s'])


@pytest.mark.xfail(strict=True, reason='detour joins a shortest route to a wire with the shortest route from it, '
                                      'so a route off both shortest trees is missed (README, known issues)')
def test_detour_route_off_both_shortest_trees():
    # t->x->y->s is the only route long enough, yet the shortest route to
    # each of its wires, and from each to the sink, is a short cut.
    graph = Routing([
        ('t', 'x', 100.0, 100.0),
        ('x', 'y', 100.0, 100.0),
        ('y', 's', 100.0, 100.0),
        ('t', 'y', 1.0, 1.0),
        ('x', 's', 1.0, 1.0),
    ], {'t': 0.0})
    assert hold_repair.detour({'t': 0.0}, 's', 200.0, ROOMY, graph) == (300.0, ['t->x', 'x->y', 'y->s'])


def test_detour_search_window():
    graph = Routing([
        ('drv', 't', 100.0, 150.0),
        ('t', 'm', 1300.0, 1400.0),
        ('m', 's', 1300.0, 1400.0),
    ], TREE_SLOW)
    widest = hold_repair.WINDOWS_PS[-1]
    edge = 2700.0 - widest
    assert hold_repair.detour(TREE, 's', edge, ROOMY, graph) == (2700.0, ['t->m', 'm->s'])
    assert hold_repair.detour(TREE, 's', edge - 1.0, ROOMY, graph) is None
    assert hold_repair.detour(TREE, 's', edge, ROOMY, graph, widest - 1.0) is None


# REPAIR ORDER
def test_repair_plan_worst_first():
    failures = [{'capture': 'a/DI', 'deficit': 10.0}, {'capture': 'b/DI', 'deficit': 300.0},
                {'capture': 'c/M', 'deficit': 45.5}]
    assert [failure['capture'] for failure in hold_repair.repair_plan(failures)] == ['b/DI', 'c/M', 'a/DI']
    assert hold_repair.repair_plan([]) == []
