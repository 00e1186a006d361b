import importlib.util
import json
import os
import re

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


# FLOP SWAP
# A small device for Router: tiles X1 to X6 by Y1 to Y3, each with flop
# outputs Q0 and Q1, flop inputs M0 and M1, LUT inputs A0 and A1 and routing
# wires R0 to R3. A routing wire reaches the same wire of the four
# neighbouring tiles, the next routing wire of its tile, both flop inputs and
# A0. A1 is reached only from Q0 of its own tile.
class Items:
    # nextpnr's iterators have no __iter__, so a comprehension over one fails
    def __init__(self, items):
        self.items = iter(list(items))

    def __next__(self):
        return next(self.items)


class Pairs(dict):
    # nextpnr's maps iterate as (key, value) pairs
    def __iter__(self):
        return Items(self.items())


class WireMap:
    def __init__(self, items):
        self.contents = list(items)

    def __iter__(self):
        return Items(self.contents)


class Delay:
    def __init__(self, fast, slow):
        self.fast, self.slow = fast, slow

    def minDelay(self):
        return self.fast

    def maxDelay(self):
        return self.slow


class Entry:
    def __init__(self, pip, strength):
        self.pip, self.strength = pip, strength


class Port:
    def __init__(self):
        self.net = None


class Driver:
    def __init__(self, cell):
        self.cell = cell


class Cell:
    def __init__(self, name, kind, ports):
        self.name, self.type = name, kind
        self.bel, self.belStrength = None, 0
        self.ports = Pairs((port, Port()) for port in ports)


class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = Driver(driver)
        self.users = []
        self.routing = {}

    @property
    def wires(self):
        return WireMap(self.routing.items())


class Device:
    COLUMNS, ROWS = range(1, 7), range(1, 4)

    def __init__(self):
        self.pips = {}
        for x in self.COLUMNS:
            for y in self.ROWS:
                here = 'X%d/Y%d/' % (x, y)
                for index in range(4):
                    wire = here + 'R%d' % index
                    for output in ('Q0', 'Q1'):
                        self.add_pip(here + output, wire, 50.0, 80.0)
                    for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                        if x + dx in self.COLUMNS and y + dy in self.ROWS:
                            self.add_pip(wire, 'X%d/Y%d/R%d' % (x + dx, y + dy, index), 100.0, 150.0)
                    self.add_pip(wire, here + 'R%d' % ((index + 1) % 4), 30.0, 50.0)
                    self.add_pip(wire, here + 'M0', 40.0, 60.0)
                    self.add_pip(wire, here + 'M1', 40.0, 60.0)
                    self.add_pip(wire, here + 'A0', 40.0, 60.0)
                self.add_pip(here + 'Q0', here + 'A1', 20.0, 30.0)
        self.downhill, self.uphill = {}, {}
        for pip, (source, target, _, _) in self.pips.items():
            self.downhill.setdefault(source, []).append(pip)
            self.uphill.setdefault(target, []).append(pip)
        self.cells = Pairs()
        self.nets = Pairs()
        self.bel_cell, self.wire_net, self.pip_net = {}, {}, {}
        self.invalid = set()
        self.bound_pips = []
        self.ripped, self.clocks = [], []

    def add_pip(self, source, target, fast, slow):
        self.pips['%s->%s' % (source, target)] = (source, target, fast, slow)

    def link(self, source, target, fast, slow):
        self.add_pip(source, target, fast, slow)
        pip = '%s->%s' % (source, target)
        self.downhill.setdefault(source, []).append(pip)
        self.uphill.setdefault(target, []).append(pip)

    # design
    def add_cell(self, name, bel, strength=1):
        lut = '.K' in bel
        cell = self.cells[name] = Cell(name, 'TRELLIS_COMB' if lut else 'TRELLIS_FF',
                                       ('A', 'B', 'F') if lut else ('CLK', 'LSR', 'CE', 'DI', 'M', 'Q'))
        self.bindBel(bel, cell, strength)
        return cell

    def add_net(self, name, driver, sinks):
        net = self.nets[name] = Net(name, self.cells[driver])
        self.cells[driver].ports['Q'].net = net
        for cell, port in sinks:
            self.cells[cell].ports[port].net = net
            net.users.append((cell, port))
        return net

    def route(self, name, wires, strength=1):
        net = self.nets[name]
        if wires[0] not in net.routing:
            self.bindWire(wires[0], net, strength)
        for source, target in zip(wires, wires[1:]):
            self.bindPip('%s->%s' % (source, target), net, strength)

    # placement
    def getBelPinWire(self, bel, pin):
        tile, site = bel.rsplit('/', 1)
        return '%s/%s%s' % (tile, pin, site[-1])

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bel_cell, 'BEL %s taken' % bel
        self.bel_cell[bel] = cell
        cell.bel, cell.belStrength = bel, strength

    def unbindBel(self, bel):
        cell = self.bel_cell.pop(bel)
        cell.bel, cell.belStrength = None, 0

    def checkBelAvail(self, bel):
        # nextpnr raises on a name that is no BEL
        match = re.match(r'^X(\d+)/Y(\d+)/SLICE[A-D]\.(FF|K)[01]$', bel)
        assert match and int(match.group(1)) in self.COLUMNS and int(match.group(2)) in self.ROWS, 'no BEL %s' % bel
        return bel not in self.bel_cell

    def isBelLocationValid(self, bel, explain=False):
        return bel not in self.invalid

    # routing
    def bindWire(self, wire, net, strength):
        assert wire not in self.wire_net, 'wire %s taken' % wire
        self.wire_net[wire] = net
        net.routing[wire] = Entry(None, strength)

    def bindPip(self, pip, net, strength):
        target = self.pips[pip][1]
        assert target not in self.wire_net and pip not in self.pip_net, 'pip %s taken' % pip
        self.wire_net[target] = self.pip_net[pip] = net
        net.routing[target] = Entry(pip, strength)
        self.bound_pips.append((net.name, pip))

    def unbindWire(self, wire):
        net = self.wire_net.pop(wire)
        entry = net.routing.pop(wire)
        if entry.pip:
            del self.pip_net[entry.pip]

    def checkWireAvail(self, wire):
        return wire not in self.wire_net

    def checkPipAvail(self, pip):
        return pip not in self.pip_net

    def getBoundWireNet(self, wire):
        return self.wire_net.get(wire)

    def getBoundPipNet(self, pip):
        return self.pip_net.get(pip)

    def getPipSrcWire(self, pip):
        return self.pips[pip][0]

    def getPipDstWire(self, pip):
        return self.pips[pip][1]

    def getPipsDownhill(self, wire):
        return iter(self.downhill.get(wire, ()))

    def getPipsUphill(self, wire):
        return iter(self.uphill.get(wire, ()))

    def getPipDelay(self, pip):
        return Delay(*self.pips[pip][2:])

    def ripupNet(self, name):
        self.ripped.append(name)

    def addClock(self, name, frequency):
        self.clocks.append((name, frequency))


# capture (X1/Y1) and partner (X5/Y1) swap places. launch drives capture's M
# and sibling's, feed drives partner's M, and each Q drives a LUT beside its
# flop. With drives, partner's Q drives capture's M instead of launch. The
# other flop BELs of the partner's and the spare's slices hold cells of no
# net, unless listed in free, and then the capture flop may move there alone.
# With crowded, partner's Q also drives a LUT in X6/Y1 through R3 of its own
# tile, so that every wire into M1 of X5/Y1 is taken and only R2 leaves Q1.
CAPTURE_BEL, PARTNER_BEL = 'X1/Y1/SLICEA.FF0', 'X5/Y1/SLICEA.FF0'
BESIDE_PARTNER, BESIDE_SPARE = 'X5/Y1/SLICEA.FF1', 'X6/Y3/SLICEA.FF1'


def swap_design(drives=False, partner_leaf='A0', partner_strength=1, free=(), crowded=False):
    ctx = Device()
    ctx.add_cell('capture', CAPTURE_BEL)
    ctx.add_cell('partner', PARTNER_BEL, partner_strength)
    ctx.add_cell('sibling', 'X3/Y1/SLICEA.FF0')
    ctx.add_cell('launch', 'X3/Y1/SLICEA.FF1')
    ctx.add_cell('feed', 'X5/Y2/SLICEA.FF0')
    ctx.add_cell('spare', 'X6/Y3/SLICEA.FF0')
    for name, bel in (('partner', BESIDE_PARTNER), ('spare', BESIDE_SPARE)):
        if name not in free:
            ctx.add_cell(name + '_neighbour', bel)
    ctx.add_cell('capture_lut', 'X1/Y1/SLICEB.K0')
    ctx.add_cell('partner_lut', 'X5/Y1/SLICEB.K%s' % partner_leaf[-1])
    ctx.add_net('feed_q', 'feed', [('partner', 'M')])
    ctx.route('feed_q', ['X5/Y2/Q0', 'X5/Y2/R0', 'X5/Y1/R0', 'X5/Y1/M0'])
    ctx.add_net('capture_q', 'capture', [('capture_lut', 'A')])
    ctx.route('capture_q', ['X1/Y1/Q0', 'X1/Y1/R2', 'X1/Y1/A0'])
    if partner_leaf == 'A1':
        ctx.add_net('partner_q', 'partner', [('partner_lut', 'A')])
        ctx.route('partner_q', ['X5/Y1/Q0', 'X5/Y1/A1'])
    else:
        far = [('far_lut', 'A')] if crowded else []
        if crowded:
            ctx.add_cell('far_lut', 'X6/Y1/SLICEB.K0')
        ctx.add_net('partner_q', 'partner', [('partner_lut', 'A')] + ([('capture', 'M')] if drives else []) + far)
        ctx.route('partner_q', ['X5/Y1/Q0', 'X5/Y1/R1', 'X5/Y1/A0'])
        if crowded:
            ctx.route('partner_q', ['X5/Y1/Q0', 'X5/Y1/R3', 'X6/Y1/R3', 'X6/Y1/A0'])
    ctx.add_net('launch_q', 'launch', [('sibling', 'M')] + ([] if drives else [('capture', 'M')]))
    ctx.route('launch_q', ['X3/Y1/Q1', 'X3/Y1/R0', 'X3/Y1/M0'])
    if drives:
        ctx.route('partner_q', ['X5/Y1/R1', 'X4/Y1/R1', 'X3/Y1/R1', 'X2/Y1/R1', 'X1/Y1/R1', 'X1/Y1/M0'])
    else:
        ctx.route('launch_q', ['X3/Y1/R0', 'X2/Y1/R0', 'X1/Y1/R0', 'X1/Y1/M0'])
    return ctx


def snapshot(ctx):
    return ({name: (cell.bel, cell.belStrength) for name, cell in ctx.cells.items()},
            {name: {wire: (entry.pip, entry.strength) for wire, entry in net.routing.items()}
             for name, net in ctx.nets.items()},
            {wire: net.name for wire, net in ctx.wire_net.items()},
            {pip: net.name for pip, net in ctx.pip_net.items()})


def tree(ctx, name):
    # The root and the leaves of a net, once its routing is checked to be a
    # tree that the context agrees with.
    net = ctx.nets[name]
    roots = [wire for wire, entry in net.routing.items() if not entry.pip]
    assert len(roots) == 1, roots
    sources = set()
    for wire, entry in net.routing.items():
        assert ctx.wire_net[wire] is net
        if entry.pip:
            assert ctx.getPipDstWire(entry.pip) == wire and ctx.getPipSrcWire(entry.pip) in net.routing
            assert ctx.pip_net[entry.pip] is net
            sources.add(ctx.getPipSrcWire(entry.pip))
    for wire in net.routing:
        step, seen = wire, set()
        while net.routing[step].pip:
            assert step not in seen
            seen.add(step)
            step = ctx.getPipSrcWire(net.routing[step].pip)
        assert step == roots[0]
    return roots[0], set(net.routing) - sources


def router(ctx):
    return hold_repair.Router(ctx, 5, 1)


def test_branch_top_stops_below_the_split():
    ctx = Device()
    table = {'X1/Y1/Q0': None, 'X1/Y1/R0': 'X1/Y1/Q0->X1/Y1/R0', 'X2/Y1/R0': 'X1/Y1/R0->X2/Y1/R0',
             'X3/Y1/R0': 'X2/Y1/R0->X3/Y1/R0', 'X3/Y1/M0': 'X3/Y1/R0->X3/Y1/M0',
             'X2/Y1/M0': 'X2/Y1/R0->X2/Y1/M0'}
    assert router(ctx).branch_top(table, 'X3/Y1/M0') == 'X3/Y1/R0'
    assert router(ctx).branch_top(table, 'X2/Y1/M0') == 'X2/Y1/M0'

    # one sink: everything below the driver's wire
    del table['X2/Y1/M0']
    assert router(ctx).branch_top(table, 'X3/Y1/M0') == 'X1/Y1/R0'
    assert router(ctx).branch_top(table, 'X1/Y1/Q0') == 'X1/Y1/Q0'


def test_swap_exchanges_the_bels_and_routes_again():
    ctx = swap_design(partner_strength=2)
    before = snapshot(ctx)[1]
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['status'] == 'swapped' and result['partner'] == 'partner'
    assert result['tried'] == [{'status': 'swapped', 'partner': 'partner',
                                'nets': ['capture_q', 'feed_q', 'launch_q', 'partner_q']}]
    assert (ctx.cells['capture'].bel, ctx.cells['capture'].belStrength) == (PARTNER_BEL, 1)
    assert (ctx.cells['partner'].bel, ctx.cells['partner'].belStrength) == (CAPTURE_BEL, 2)
    assert repair.swapped == {'capture', 'partner'}
    assert {'capture_q', 'feed_q', 'launch_q', 'partner_q'} <= repair.touched

    # M sinks at the new BELs, each net's route above its own branch kept
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X5/Y1/M0'})
    assert tree(ctx, 'feed_q') == ('X5/Y2/Q0', {'X1/Y1/M0'})
    for wire in ('X3/Y1/Q1', 'X3/Y1/R0', 'X3/Y1/M0'):
        assert snapshot(ctx)[1]['launch_q'][wire] == before['launch_q'][wire]
    assert snapshot(ctx)[1]['feed_q']['X5/Y2/Q0'] == before['feed_q']['X5/Y2/Q0']

    # Q nets from the new Q wires to the old leaves
    assert tree(ctx, 'capture_q') == ('X5/Y1/Q0', {'X1/Y1/A0'})
    assert tree(ctx, 'partner_q') == ('X1/Y1/Q0', {'X5/Y1/A0'})
    assert set(ctx.wire_net) == {wire for net in ctx.nets.values() for wire in net.routing}


def test_swap_when_one_flop_drives_the_other():
    ctx = swap_design(drives=True)
    launch = snapshot(ctx)[1]['launch_q']
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['status'] == 'swapped'
    assert result['tried'][0]['nets'] == ['capture_q', 'feed_q', 'partner_q']
    assert tree(ctx, 'partner_q') == ('X1/Y1/Q0', {'X5/Y1/A0', 'X5/Y1/M0'})
    assert tree(ctx, 'feed_q') == ('X5/Y2/Q0', {'X1/Y1/M0'})
    assert tree(ctx, 'capture_q') == ('X5/Y1/Q0', {'X1/Y1/A0'})
    assert snapshot(ctx)[1]['launch_q'] == launch


def test_swap_rolled_back_on_the_slice_rules():
    ctx = swap_design()
    ctx.invalid.add(CAPTURE_BEL)
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result == {'status': 'no swap', 'tried': [{'status': 'slice rules', 'partner': 'partner'}]}
    assert snapshot(ctx) == before
    assert not repair.swapped and not repair.touched


def test_swap_rolled_back_when_a_route_fails():
    # partner_q's leaf is reached only from the Q wire of its own tile
    ctx = swap_design(partner_leaf='A1')
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result == {'status': 'no swap', 'tried': [{'status': 'no route for partner_q', 'partner': 'partner'}]}
    assert {'capture_q', 'feed_q', 'launch_q'} <= {name for name, _ in ctx.bound_pips}
    assert snapshot(ctx) == before
    assert not repair.swapped and not repair.touched


def test_swap_tries_the_next_candidate():
    ctx = swap_design()
    ctx.invalid.add(PARTNER_BEL)
    partner = snapshot(ctx)[1]['partner_q']
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}, {'cell': 'spare', 'swap': True}])
    assert result['status'] == 'swapped' and result['partner'] == 'spare'
    assert [item['status'] for item in result['tried']] == ['slice rules', 'swapped']
    assert ctx.cells['partner'].bel == PARTNER_BEL and ctx.cells['spare'].bel == CAPTURE_BEL
    assert ctx.cells['capture'].bel == 'X6/Y3/SLICEA.FF0'
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X6/Y3/M0'})
    assert tree(ctx, 'capture_q') == ('X6/Y3/Q0', {'X1/Y1/A0'})
    assert snapshot(ctx)[1]['partner_q'] == partner


@pytest.mark.parametrize('flop, strength', [('partner', 3), ('capture', 6)])
def test_swap_leaves_a_floorplanned_flop(flop, strength):
    ctx = swap_design()
    cell = ctx.cells[flop]
    bel = cell.bel
    ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    before = snapshot(ctx)
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['tried'] == [{'status': 'placed by the floorplan', 'cell': flop, 'partner': 'partner'}]
    assert snapshot(ctx) == before


def test_swap_leaves_a_locked_net():
    ctx = swap_design()
    before = snapshot(ctx)
    repair = router(ctx)
    repair.locked.add('feed_q')
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['tried'] == [{'status': 'net fixed', 'net': 'feed_q', 'partner': 'partner'}]
    assert snapshot(ctx) == before


def test_swap_leaves_a_route_repaired_in_the_pass():
    ctx = swap_design()
    repair = router(ctx)
    assert repair.lengthen('partner_lut', 'A', 200.0, 1000.0)['status'] == 'lengthened'
    repaired = snapshot(ctx)
    assert any(strength == 5 for _, strength in repaired[1]['partner_q'].values())
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['status'] == 'no swap'
    assert snapshot(ctx) == repaired


def test_swap_skips_a_flop_already_moved():
    ctx = swap_design()
    repair = router(ctx)
    assert repair.swap('capture', [{'cell': 'partner', 'swap': True}])['status'] == 'swapped'
    after = snapshot(ctx)
    result = repair.swap('sibling', [{'cell': 'partner', 'swap': True}, {'cell': 'nowhere', 'swap': True}])
    assert result == {'status': 'no swap', 'tried': [{'partner': 'partner', 'status': 'already moved'},
                                                     {'partner': 'nowhere', 'status': 'no such cell'}]}
    result = repair.swap('capture', [{'cell': 'spare', 'swap': True}])
    assert result == {'status': 'no swap', 'tried': [{'partner': 'spare', 'status': 'already moved'}]}
    assert snapshot(ctx) == after


# MOVE BESIDE A CANDIDATE
def test_free_sibling_is_the_other_flop_of_the_slice():
    ctx = swap_design(free=('partner',))
    repair = router(ctx)
    assert repair.free_sibling(ctx.cells['partner']) == BESIDE_PARTNER
    assert repair.free_sibling(ctx.cells['launch']) is None
    assert repair.free_sibling(ctx.cells['spare']) is None
    assert repair.free_sibling(ctx.cells['capture_lut']) is None
    ctx.unbindBel('X3/Y1/SLICEA.FF0')
    assert repair.free_sibling(ctx.cells['launch']) == 'X3/Y1/SLICEA.FF0'


def test_capture_moves_alone_beside_the_candidate():
    ctx = swap_design(free=('partner',))
    capture = ctx.cells['capture']
    ctx.unbindBel(CAPTURE_BEL)
    ctx.bindBel(CAPTURE_BEL, capture, 2)
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result == {'status': 'swapped', 'beside': 'partner',
                      'tried': [{'status': 'swapped', 'beside': 'partner', 'nets': ['capture_q', 'launch_q']}]}
    assert (capture.bel, capture.belStrength) == (BESIDE_PARTNER, 2)
    assert (ctx.cells['partner'].bel, ctx.cells['partner'].belStrength) == (PARTNER_BEL, 1)
    assert ctx.checkBelAvail(CAPTURE_BEL) and not ctx.checkBelAvail(BESIDE_PARTNER)
    assert ctx.bel_cell[BESIDE_PARTNER] is capture and CAPTURE_BEL not in ctx.bel_cell
    assert repair.swapped == {'capture'}
    assert {'capture_q', 'launch_q'} <= repair.touched and 'partner_q' not in repair.touched

    # M branch and Q net at the wires of the new BEL
    after = snapshot(ctx)
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X5/Y1/M1'})
    for wire in ('X3/Y1/Q1', 'X3/Y1/R0', 'X3/Y1/M0'):
        assert after[1]['launch_q'][wire] == before[1]['launch_q'][wire]
    assert tree(ctx, 'capture_q') == ('X5/Y1/Q1', {'X1/Y1/A0'})
    assert 'X1/Y1/Q0' not in ctx.wire_net and 'X1/Y1/M0' not in ctx.wire_net
    for name in ('feed_q', 'partner_q'):
        assert after[1][name] == before[1][name]
    assert set(ctx.wire_net) == {wire for net in ctx.nets.values() for wire in net.routing}
    assert set(ctx.pip_net) == {entry.pip for net in ctx.nets.values() for entry in net.routing.values()
                                if entry.pip}


def test_capture_moves_beside_the_candidate_it_may_not_swap_with():
    ctx = swap_design(free=('partner',))
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': False}])
    assert result['status'] == 'swapped' and result['beside'] == 'partner'
    assert ctx.cells['capture'].bel == BESIDE_PARTNER and ctx.cells['partner'].bel == PARTNER_BEL


def test_move_beside_ignores_a_locked_net_of_the_candidate():
    ctx = swap_design(free=('partner',))
    repair = router(ctx)
    repair.locked.update(('feed_q', 'partner_q'))
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['status'] == 'swapped' and result['beside'] == 'partner'


def test_move_beside_leaves_a_locked_net_of_the_capture():
    ctx = swap_design(free=('partner',))
    before = snapshot(ctx)
    repair = router(ctx)
    repair.locked.add('launch_q')
    result = repair.swap('capture', [{'cell': 'partner', 'swap': False}])
    assert result == {'status': 'no swap', 'tried': [{'status': 'net fixed', 'net': 'launch_q', 'beside': 'partner'}]}
    assert snapshot(ctx) == before


def test_move_beside_leaves_a_floorplanned_capture():
    ctx = swap_design(free=('partner',))
    capture = ctx.cells['capture']
    ctx.unbindBel(CAPTURE_BEL)
    ctx.bindBel(CAPTURE_BEL, capture, 6)
    before = snapshot(ctx)
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['tried'] == [{'status': 'placed by the floorplan', 'cell': 'capture', 'beside': 'partner'},
                               {'status': 'placed by the floorplan', 'cell': 'capture', 'partner': 'partner'}]
    assert snapshot(ctx) == before


def test_taken_sibling_is_not_used():
    ctx = swap_design()
    before = snapshot(ctx)
    repair = router(ctx)
    assert repair.swap('capture', [{'cell': 'partner', 'swap': False}]) == {'status': 'no swap', 'tried': []}
    assert snapshot(ctx) == before and not repair.swapped
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert [item['status'] for item in result['tried']] == ['swapped'] and result['partner'] == 'partner'
    assert ctx.cells['partner_neighbour'].bel == BESIDE_PARTNER


def test_candidates_taken_in_their_order():
    # a swap with the first candidate comes before a move beside the second
    ctx = swap_design(free=('spare',))
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}, {'cell': 'spare', 'swap': True}])
    assert result['status'] == 'swapped' and result['partner'] == 'partner'
    assert ctx.cells['capture'].bel == PARTNER_BEL and not ctx.checkBelAvail(CAPTURE_BEL)
    assert ctx.checkBelAvail(BESIDE_SPARE)

    ctx = swap_design(free=('spare',))
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': False}, {'cell': 'spare', 'swap': False}])
    assert result['status'] == 'swapped' and result['beside'] == 'spare'
    assert ctx.cells['capture'].bel == BESIDE_SPARE and ctx.cells['spare'].bel == 'X6/Y3/SLICEA.FF0'
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X6/Y3/M1'})
    assert tree(ctx, 'capture_q') == ('X6/Y3/Q1', {'X1/Y1/A0'})


def test_swap_after_a_move_beside_fails_the_slice_rules():
    ctx = swap_design(free=('partner',))
    ctx.invalid.add(BESIDE_PARTNER)
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': True}])
    assert result['status'] == 'swapped' and result['partner'] == 'partner'
    assert result['tried'] == [{'status': 'slice rules', 'beside': 'partner'},
                               {'status': 'swapped', 'partner': 'partner',
                                'nets': ['capture_q', 'feed_q', 'launch_q', 'partner_q']}]
    assert ctx.cells['capture'].bel == PARTNER_BEL and ctx.cells['partner'].bel == CAPTURE_BEL
    assert ctx.checkBelAvail(BESIDE_PARTNER)
    assert repair.swapped == {'capture', 'partner'}
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X5/Y1/M0'})


def test_move_beside_rolled_back_on_the_slice_rules():
    ctx = swap_design(free=('partner',))
    ctx.invalid.add(BESIDE_PARTNER)
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': False}])
    assert result == {'status': 'no swap', 'tried': [{'status': 'slice rules', 'beside': 'partner'}]}
    assert snapshot(ctx) == before
    assert ctx.checkBelAvail(BESIDE_PARTNER) and not ctx.checkBelAvail(CAPTURE_BEL)
    assert not repair.swapped and not repair.touched


def test_move_beside_rolled_back_when_a_route_fails():
    # capture_q leaves Q1 by R2, after which nothing reaches M1
    ctx = swap_design(free=('partner',), crowded=True)
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = router(ctx)
    result = repair.swap('capture', [{'cell': 'partner', 'swap': False}])
    assert result == {'status': 'no swap', 'tried': [{'status': 'no route for launch_q', 'beside': 'partner'}]}
    assert ('capture_q', 'X5/Y1/Q1->X5/Y1/R2') in ctx.bound_pips
    assert snapshot(ctx) == before
    assert ctx.checkBelAvail(BESIDE_PARTNER)
    assert not repair.swapped and not repair.touched


def test_swap_after_a_move_beside_finds_no_route():
    ctx = swap_design(free=('partner',), crowded=True)
    result = router(ctx).swap('capture', [{'cell': 'partner', 'swap': True}])
    assert [item['status'] for item in result['tried']] == ['no route for launch_q', 'swapped']
    assert result['status'] == 'swapped' and result['partner'] == 'partner'
    assert ctx.cells['capture'].bel == PARTNER_BEL and ctx.checkBelAvail(BESIDE_PARTNER)
    assert tree(ctx, 'partner_q') == ('X1/Y1/Q0', {'X5/Y1/A0', 'X6/Y1/A0'})
    assert tree(ctx, 'capture_q') == ('X5/Y1/Q0', {'X1/Y1/A0'})


def test_moved_capture_is_not_moved_again():
    ctx = swap_design(free=('partner', 'spare'))
    repair = router(ctx)
    assert repair.swap('capture', [{'cell': 'partner', 'swap': True}])['beside'] == 'partner'
    after = snapshot(ctx)
    result = repair.swap('capture', [{'cell': 'spare', 'swap': True}])
    assert result == {'status': 'no swap', 'tried': [{'partner': 'spare', 'status': 'already moved'}]}
    assert snapshot(ctx) == after


# NETS IN THE WAY
# A strip of three tiles, X1 to X3 in row Y1. launch_q runs from Q0 of X3
# along R0 to capture's M0 in X1 (290 ps). other_q runs from Q1 of X3 by R1
# to other_lut's A0 in X3 and along R1 to M1 in X1. wall_q, locked, takes R2
# and R3 of X2 (R2 only with r3_free), so that no free wire of X2 crosses to X1
# besides R0. L0, a slow wire of X2 from R1 back to R0, makes the only route
# of 100 ps more: by R1 of X3 and X2, the wires of other_q, which can then
# reach A0 of X3 again but not M1 of X1 unless R3 of X2 is free. With spare,
# capture's Q drives a LUT's A1 in X1 through L1, a slow wire also reached
# from R0 of X1 and leading to M0; L1 gives a longer route, which capture_q
# can give up, since Q0 reaches A1 directly.
class Strip(Device):
    COLUMNS, ROWS = range(1, 4), range(1, 2)


def strip_design(r3_free=False, spare=False):
    ctx = Strip()
    ctx.link('X2/Y1/R1', 'X2/Y1/L0', 200.0, 300.0)
    ctx.link('X2/Y1/L0', 'X2/Y1/R0', 50.0, 80.0)
    ctx.add_cell('launch', 'X3/Y1/SLICEA.FF0')
    ctx.add_cell('capture', 'X1/Y1/SLICEA.FF0')
    ctx.add_cell('other', 'X3/Y1/SLICEA.FF1')
    ctx.add_cell('other_capture', 'X1/Y1/SLICEA.FF1')
    ctx.add_cell('other_lut', 'X3/Y1/SLICEB.K0')
    ctx.add_cell('wall', 'X2/Y1/SLICEA.FF0')
    ctx.add_net('launch_q', 'launch', [('capture', 'M')])
    ctx.route('launch_q', ['X3/Y1/Q0', 'X3/Y1/R0', 'X2/Y1/R0', 'X1/Y1/R0', 'X1/Y1/M0'])
    ctx.add_net('other_q', 'other', [('other_lut', 'A'), ('other_capture', 'M')])
    ctx.route('other_q', ['X3/Y1/Q1', 'X3/Y1/R1', 'X3/Y1/A0'])
    ctx.route('other_q', ['X3/Y1/R1', 'X2/Y1/R1', 'X1/Y1/R1', 'X1/Y1/M1'])
    ctx.add_net('wall_q', 'wall', [])
    for wire in ('X2/Y1/R2',) if r3_free else ('X2/Y1/R2', 'X2/Y1/R3'):
        ctx.route('wall_q', ['X2/Y1/Q0', wire], 5)
    if spare:
        ctx.link('X1/Y1/R0', 'X1/Y1/L1', 300.0, 450.0)
        ctx.link('X1/Y1/Q0', 'X1/Y1/L1', 20.0, 30.0)
        ctx.link('X1/Y1/L1', 'X1/Y1/M0', 40.0, 60.0)
        ctx.link('X1/Y1/L1', 'X1/Y1/A1', 20.0, 30.0)
        ctx.add_cell('capture_lut', 'X1/Y1/SLICEB.K1')
        ctx.add_net('capture_q', 'capture', [('capture_lut', 'A')])
        ctx.route('capture_q', ['X1/Y1/Q0', 'X1/Y1/L1', 'X1/Y1/A1'])
    return ctx


def strip_router(ctx):
    repair = router(ctx)
    repair.locked.add('wall_q')
    repair.may_move = True
    return repair


def consistent(ctx):
    return set(ctx.wire_net) == {wire for net in ctx.nets.values() for wire in net.routing} and \
        set(ctx.pip_net) == {entry.pip for net in ctx.nets.values() for entry in net.routing.values() if entry.pip}


def test_strip_needs_a_net_moved_aside():
    ctx = strip_design()
    before = snapshot(ctx)
    assert router(ctx).lengthen('capture', 'M', 100.0, 1000.0) == {'status': 'no route', 'old': 290.0}
    assert snapshot(ctx) == before
    result = router(ctx).lengthen('capture', 'M', 50.0, 1000.0)
    assert result['status'] == 'lengthened' and result['moved'] == []


def test_net_in_the_way_that_finds_no_way_back_is_refused():
    ctx = strip_design()
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = strip_router(ctx)
    result = repair.lengthen('capture', 'M', 100.0, 1000.0)
    assert result == {'status': 'no route', 'old': 290.0, 'nets in the way left unrouted': ['other_q']}

    # other_lut's A0 was routed again before M1 failed, and that went back too
    again = [pip for name, pip in ctx.bound_pips if name == 'other_q' and pip not in before[3]]
    assert again and again[-1].endswith('->X3/Y1/A0')
    assert snapshot(ctx) == before and consistent(ctx)
    assert not repair.moved and not repair.touched and not repair.refused


def test_net_in_the_way_moved_aside():
    ctx = strip_design(r3_free=True)
    repair = strip_router(ctx)
    result = repair.lengthen('capture', 'M', 100.0, 1000.0)
    assert result == {'status': 'lengthened', 'old': 290.0, 'new': 540.0, 'old_max': 440.0, 'new_max': 820.0,
                      'pips': 6, 'old_pips': 4, 'moved': ['other_q']}
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q0', {'X1/Y1/M0'}) and 'X2/Y1/L0' in ctx.nets['launch_q'].routing
    assert tree(ctx, 'other_q') == ('X3/Y1/Q1', {'X3/Y1/A0', 'X1/Y1/M1'})
    assert 'X2/Y1/R3' in ctx.nets['other_q'].routing and consistent(ctx)
    assert repair.moved == {'other_q'} and repair.touched == {'launch_q', 'other_q'}


def test_search_again_without_the_refused_net():
    ctx = strip_design(spare=True)
    before = snapshot(ctx)
    repair = strip_router(ctx)
    result = repair.lengthen('capture', 'M', 100.0, 1000.0)
    assert result['status'] == 'lengthened' and result['new'] == 590.0 and result['moved'] == ['capture_q']
    assert 'X1/Y1/L1' in ctx.nets['launch_q'].routing and tree(ctx, 'capture_q') == ('X1/Y1/Q0', {'X1/Y1/A1'})
    assert snapshot(ctx)[1]['other_q'] == before[1]['other_q'] and consistent(ctx)


def test_searches_bounded_by_mend_tries(monkeypatch):
    monkeypatch.setattr(hold_repair, 'MEND_TRIES', 1)
    ctx = strip_design(spare=True)
    before = snapshot(ctx)
    result = strip_router(ctx).lengthen('capture', 'M', 100.0, 1000.0)
    assert result == {'status': 'no route', 'old': 290.0, 'nets in the way left unrouted': ['other_q']}
    assert snapshot(ctx) == before


# REPAIR PASS
def repair_pass(tmp_path, monkeypatch, ctx, failures, hold_move):
    # hold_move is HOLD_MOVE as flow/hold_repair.sh sets it, or None to leave it unset
    (tmp_path / 'timing.json').write_text(json.dumps({'hold_repairs': {'failures': failures, 'unrepairable': []}}))
    (tmp_path / 'report.json').write_text(json.dumps({'fmax': {}}))
    monkeypatch.setenv('HOLD_REPAIRS', str(tmp_path / 'timing.json'))
    monkeypatch.setenv('HOLD_REPORT', str(tmp_path / 'report.json'))
    monkeypatch.setenv('HOLD_REPAIR_OUT', str(tmp_path / 'repairs.json'))
    if hold_move is None:
        monkeypatch.delenv('HOLD_MOVE', raising=False)
    else:
        monkeypatch.setenv('HOLD_MOVE', hold_move)
    hold_repair.run(ctx, 5, 1)
    return json.loads((tmp_path / 'repairs.json').read_text())


def run_pass(tmp_path, monkeypatch, ctx, move, swap=True, net_sinks=None):
    failure = {'capture': 'capture/M', 'clock': 'clk_a', 'deficit': 5000.0,
               'connections': [{'cell': 'capture', 'port': 'M', 'driver': 'launch/Q', 'delay': 190.0,
                                'setup_slack': 100.0}],
               'swap': [{'cell': 'partner', 'tile': [5, 1], 'capture_slack': 300.0, 'partner_slack': None,
                         'distance': 8, 'swap': swap}]}
    if net_sinks is not None:
        failure['connections'][0]['net_sinks'] = net_sinks
    return repair_pass(tmp_path, monkeypatch, ctx, [failure], '1' if move else None)


def test_repair_pass_swaps_a_flop_no_route_mends(tmp_path, monkeypatch):
    ctx = swap_design()
    summary = run_pass(tmp_path, monkeypatch, ctx, move=True)
    record = summary['repairs'][0]
    assert record['status'] == 'swapped'
    assert record['tried'][0]['status'] == 'no route'
    assert record['swap']['partner'] == 'partner'
    assert summary['flops_swapped'] == ['capture', 'partner']
    assert ctx.cells['capture'].bel == PARTNER_BEL


def test_repair_pass_moves_a_flop_beside_a_candidate(tmp_path, monkeypatch):
    ctx = swap_design(free=('partner',))
    summary = run_pass(tmp_path, monkeypatch, ctx, move=True, swap=False)
    record = summary['repairs'][0]
    assert record['status'] == 'swapped'
    assert record['swap']['beside'] == 'partner'
    assert summary['flops_swapped'] == ['capture']
    assert ctx.cells['capture'].bel == BESIDE_PARTNER and ctx.cells['partner'].bel == PARTNER_BEL


def test_repair_pass_keeps_a_candidate_it_may_not_swap_with(tmp_path, monkeypatch):
    ctx = swap_design()
    before = snapshot(ctx)
    summary = run_pass(tmp_path, monkeypatch, ctx, move=True, swap=False)
    assert summary['repairs'][0]['status'] == 'not repaired'
    assert summary['repairs'][0]['swap'] == {'status': 'no swap', 'tried': []}
    assert summary['flops_swapped'] == []
    assert snapshot(ctx) == before


def test_repair_pass_swaps_only_from_the_second_pass(tmp_path, monkeypatch):
    ctx = swap_design()
    before = snapshot(ctx)
    summary = run_pass(tmp_path, monkeypatch, ctx, move=False)
    assert summary['repairs'][0]['status'] == 'not repaired'
    assert 'swap' not in summary['repairs'][0]
    assert summary['flops_swapped'] == []
    assert snapshot(ctx) == before


# BRANCH POINTS
# launch_q runs from Q0 of X1/Y2 along R0 to R0 of X3/Y2, where it splits:
# to capture's M0 in X3/Y2 (290 ps, 440 ps maximum) and along R0 to far's M0
# in X4/Y2 (390 ps). wall_q, locked, takes R1 to R3 of X3/Y2, so the only
# wire into capture's M0 is R0 of X3/Y2, which stays on the net when the
# sink's own branch is ripped up: that branch finds no detour. Above the
# split (250 ps, 380 ps maximum) the net may go round by row Y1, 200 ps
# longer and 300 ps slower. With near, launch_q splits at R0 of X2/Y2 too,
# to near's M0 there, a second branch point above the first. With boxed,
# locked walls also take R0 of X3/Y1 and X3/Y3, so that the lower branch
# point finds no detour either. With split_at_driver, far is fed from Q0 of
# X1/Y2 by R1 instead, so the net splits only at the driver's wire. With
# far_boxed, locked walls take R1 to R3 of X4/Y2 and R0 of X4/Y1, X4/Y3 and
# X5/Y2, so that far's M0 is reached only from R0 of X3/Y2 by R0 of X4/Y2,
# and far's own branch finds no detour either.
BRANCH, UPPER_BRANCH = 'X3/Y2/R0', 'X2/Y2/R0'
HANGING = ('X3/Y2/M0', 'X4/Y2/R0', 'X4/Y2/M0')
OWN_BRANCH_FAILED = {'status': 'no route', 'old': 290.0}


def branch_design(near=False, boxed=False, split_at_driver=False, far_boxed=False):
    ctx = Device()
    ctx.add_cell('launch', 'X1/Y2/SLICEA.FF0')
    ctx.add_cell('capture', 'X3/Y2/SLICEA.FF0')
    ctx.add_cell('far', 'X1/Y1/SLICEA.FF0' if split_at_driver else 'X4/Y2/SLICEA.FF0')
    sinks = [('capture', 'M'), ('far', 'M')]
    if near:
        ctx.add_cell('near', 'X2/Y2/SLICEA.FF0')
        sinks.append(('near', 'M'))
    ctx.add_net('launch_q', 'launch', sinks)
    ctx.route('launch_q', ['X1/Y2/Q0', 'X1/Y2/R0', 'X2/Y2/R0', 'X3/Y2/R0', 'X3/Y2/M0'])
    if split_at_driver:
        ctx.route('launch_q', ['X1/Y2/Q0', 'X1/Y2/R1', 'X1/Y1/R1', 'X1/Y1/M0'])
    else:
        ctx.route('launch_q', ['X3/Y2/R0', 'X4/Y2/R0', 'X4/Y2/M0'])
    if near:
        ctx.route('launch_q', ['X2/Y2/R0', 'X2/Y2/M0'])
    walls = {'wall_q': ('X3/Y2/SLICEB.FF1', ['R1', 'R2', 'R3'])}
    if boxed:
        walls.update({'wall_y1_q': ('X3/Y1/SLICEB.FF1', ['R0']), 'wall_y3_q': ('X3/Y3/SLICEB.FF1', ['R0'])})
    if far_boxed:
        walls.update({'wall_far_q': ('X4/Y2/SLICEB.FF1', ['R1', 'R2', 'R3']),
                      'wall_far_y1_q': ('X4/Y1/SLICEB.FF1', ['R0']), 'wall_far_y3_q': ('X4/Y3/SLICEB.FF1', ['R0']),
                      'wall_far_x5_q': ('X5/Y2/SLICEB.FF1', ['R0'])})
    for name, (bel, wires) in sorted(walls.items()):
        ctx.add_cell(name[:-2], bel)
        ctx.add_net(name, name[:-2], [])
        tile = bel.split('/SLICE')[0] + '/'
        for wire in wires:
            ctx.route(name, [tile + 'Q1', tile + wire], 5)
    return ctx


def branch_router(ctx):
    # the walls may not be moved even where moving is allowed
    repair = router(ctx)
    repair.locked.update(name for name in ctx.nets.keys() if name.startswith('wall'))
    repair.may_move = True
    return repair


def slacks(capture=5000.0, far=5000.0, near=False):
    # net_sinks as sdf_timing.py lists them; a figure of False leaves the sink out
    listed = [{'cell': 'capture', 'port': 'M', 'setup_slack': capture},
              {'cell': 'far', 'port': 'M', 'setup_slack': far},
              {'cell': 'near', 'port': 'M', 'setup_slack': near}]
    return [entry for entry in listed if entry['setup_slack'] is not False]


def delay_to(ctx, name, wire):
    # minimum delay from the driver along the net's routing
    net, total = ctx.nets[name], 0.0
    while net.routing[wire].pip:
        pip = net.routing[wire].pip
        total += ctx.pips[pip][2]
        wire = ctx.getPipSrcWire(pip)
    return total


def test_branch_point_lengthened_where_the_sink_is_boxed_in():
    ctx = branch_design()
    walls = snapshot(ctx)[1]['wall_q']
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, slacks())
    assert result == {'status': 'lengthened', 'old': 250.0, 'new': 450.0, 'old_max': 380.0, 'new_max': 680.0,
                      'pips': 5, 'old_pips': 3, 'moved': [], 'anchor': BRANCH, 'sinks_delayed': 2,
                      'tried_below': [OWN_BRANCH_FAILED]}
    assert result['new'] - result['old'] >= 150.0

    # both sinks below the branch point take the 200 ps added above it
    assert tree(ctx, 'launch_q') == ('X1/Y2/Q0', {'X3/Y2/M0', 'X4/Y2/M0'})
    assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0 + 200.0
    assert delay_to(ctx, 'launch_q', 'X4/Y2/M0') == 390.0 + 200.0
    assert ctx.nets['launch_q'].routing[BRANCH].strength == 5
    assert snapshot(ctx)[1]['wall_q'] == walls and consistent(ctx)
    assert repair.touched == {'launch_q'}


def test_branch_point_keeps_what_hangs_below_it():
    ctx = branch_design()
    before = snapshot(ctx)[1]['launch_q']
    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks())
    assert result['status'] == 'lengthened' and result['anchor'] == BRANCH
    after = snapshot(ctx)[1]['launch_q']
    assert {wire: after[wire] for wire in HANGING} == {wire: before[wire] for wire in HANGING}
    assert after[BRANCH] != before[BRANCH]

    # the detour reaches the branch point by R0 of X2/Y2, not back from X4/Y2
    added = set(after) - set(before)
    assert added and not added & set(HANGING) and after[BRANCH][0] == 'X2/Y2/R0->X3/Y2/R0'
    assert consistent(ctx)


@pytest.mark.parametrize('sink', ['capture', 'far'])
def test_branch_point_room_is_the_least_slack_below_it(sink):
    # 300 ps more maximum delay above the split, 150 ps of set-up margin
    ctx = branch_design()
    before = snapshot(ctx)
    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks(**{sink: 449.0}))
    assert result == dict(OWN_BRANCH_FAILED, tried_above=[{'status': 'no route', 'old': 250.0, 'anchor': BRANCH}])
    assert snapshot(ctx) == before

    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks(**{sink: 450.0}))
    assert result['status'] == 'lengthened' and result['anchor'] == BRANCH
    assert result['new_max'] == 380.0 + 450.0 - hold_repair.SETUP_MARGIN_PS


@pytest.mark.parametrize('listed', [
    slacks(far=None),
    slacks(far=False),
    slacks(capture=False),
    [],
    slacks(far=False) + [{'cell': 'nowhere', 'port': 'M', 'setup_slack': 5000.0}],
], ids=['far_null', 'far_missing', 'capture_missing', 'none_listed', 'unknown_cell'])
def test_branch_point_refused_without_a_figure_for_a_sink_below(listed):
    ctx = branch_design()
    before = snapshot(ctx)
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, listed)
    assert result == dict(OWN_BRANCH_FAILED, tried_above=[{'status': 'no route', 'old': 250.0, 'anchor': BRANCH}])
    assert snapshot(ctx) == before and not repair.touched


def test_without_net_sinks_only_the_own_branch_is_tried(monkeypatch):
    anchors = []
    lengthen_at = hold_repair.Router.lengthen_at

    def spy(self, net, table, below, anchor, extra, setup_slack):
        anchors.append(anchor)
        return lengthen_at(self, net, table, below, anchor, extra, setup_slack)

    monkeypatch.setattr(hold_repair.Router, 'lengthen_at', spy)
    ctx = branch_design()
    before = snapshot(ctx)
    assert branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, None) == OWN_BRANCH_FAILED
    assert branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0) == OWN_BRANCH_FAILED
    assert anchors == ['X3/Y2/M0', 'X3/Y2/M0']
    assert snapshot(ctx) == before


def test_failed_branch_points_leave_the_net_as_it_was():
    # the search finds no route into the branch point 300 ps longer
    ctx = branch_design()
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 300.0, 5000.0, slacks())
    assert result == dict(OWN_BRANCH_FAILED, tried_above=[{'status': 'no route', 'old': 250.0, 'anchor': BRANCH}])
    assert snapshot(ctx) == before and consistent(ctx)
    assert tree(ctx, 'launch_q') == ('X1/Y2/Q0', {'X3/Y2/M0', 'X4/Y2/M0'})
    assert not repair.touched and not repair.moved

    # both branch points fail on near's slack, the lower for want of a route
    ctx = branch_design(near=True, boxed=True)
    before = snapshot(ctx)
    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks(near=0.0))
    assert result == dict(OWN_BRANCH_FAILED, tried_above=[{'status': 'no route', 'old': 250.0, 'anchor': BRANCH},
                                                          {'status': 'no route', 'old': 150.0,
                                                           'anchor': UPPER_BRANCH}])
    assert snapshot(ctx) == before and consistent(ctx)


def test_lowest_branch_point_taken_first():
    ctx = branch_design(near=True)
    near = snapshot(ctx)[1]['launch_q']['X2/Y2/M0']
    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks(near=5000.0))
    assert result['status'] == 'lengthened' and result['anchor'] == BRANCH and result['sinks_delayed'] == 2
    assert result['old_pips'] == 1 and result['tried_below'] == [OWN_BRANCH_FAILED]

    # near, above the lower branch point, keeps its route and delay
    assert snapshot(ctx)[1]['launch_q']['X2/Y2/M0'] == near
    assert delay_to(ctx, 'launch_q', 'X2/Y2/M0') == 190.0
    assert tree(ctx, 'launch_q') == ('X1/Y2/Q0', {'X2/Y2/M0', 'X3/Y2/M0', 'X4/Y2/M0'})


def test_upper_branch_point_after_the_lower_one_fails():
    ctx = branch_design(near=True, boxed=True)
    result = branch_router(ctx).lengthen('capture', 'M', 150.0, 5000.0, slacks(near=5000.0))
    assert result == {'status': 'lengthened', 'old': 150.0, 'new': 350.0, 'old_max': 230.0, 'new_max': 530.0,
                      'pips': 4, 'old_pips': 2, 'moved': [], 'anchor': UPPER_BRANCH, 'sinks_delayed': 3,
                      'tried_below': [OWN_BRANCH_FAILED, {'status': 'no route', 'old': 250.0, 'anchor': BRANCH}]}
    assert tree(ctx, 'launch_q') == ('X1/Y2/Q0', {'X2/Y2/M0', 'X3/Y2/M0', 'X4/Y2/M0'})
    assert [delay_to(ctx, 'launch_q', wire) for wire in ('X2/Y2/M0', 'X3/Y2/M0', 'X4/Y2/M0')] == \
        [190.0 + 200.0, 290.0 + 200.0, 390.0 + 200.0]


def test_no_branch_point_at_the_driver_wire():
    # the net splits only at Q0, so the sink's own branch is the only one
    ctx = branch_design(split_at_driver=True)
    before = snapshot(ctx)
    result = branch_router(ctx).lengthen('capture', 'M', 1000.0, 5000.0, slacks())
    assert result == OWN_BRANCH_FAILED
    assert snapshot(ctx) == before

    # nor on a net of one sink
    ctx = strip_design()
    assert router(ctx).lengthen('capture', 'M', 100.0, 1000.0, [{'cell': 'capture', 'port': 'M',
                                                                 'setup_slack': 1000.0}]) == OWN_BRANCH_FAILED


def branch_pass(tmp_path, monkeypatch, ctx, net_sinks, hold_move='1'):
    connection = {'cell': 'capture', 'port': 'M', 'driver': 'launch/Q', 'delay': 40.0, 'setup_slack': 5000.0}
    if net_sinks is not None:
        connection['net_sinks'] = net_sinks
    failure = {'capture': 'capture/M', 'clock': 'clk_a', 'deficit': 90.0, 'connections': [connection]}
    return repair_pass(tmp_path, monkeypatch, ctx, [failure], hold_move)['repairs'][0]


def test_repair_pass_passes_on_the_net_sinks(tmp_path, monkeypatch):
    # 90 ps short plus the 60 ps margin; the own branch fails in round one
    # and the branch point is lengthened in round two
    record = branch_pass(tmp_path, monkeypatch, branch_design(), slacks())
    assert (record['status'], record['at']) == ('lengthened', 'capture/M')
    assert record['tried'] == [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)]
    point, = record['branch_points']
    assert (point['anchor'], point['sinks_delayed'], point['needed']) == (BRANCH, 2, 150.0)
    assert point['new'] - point['old'] == 200.0 and 'tried_below' not in point

    # a null figure in the timing JSON allows nothing above the split
    record = branch_pass(tmp_path, monkeypatch, branch_design(), slacks(far=None))
    assert record['status'] == 'not repaired'
    assert record['branch_points'] == [{'status': 'no route', 'old': 250.0, 'anchor': BRANCH,
                                        'at': 'capture/M', 'needed': 150.0}]

    # a timing JSON without net_sinks tries the sink's own branch only
    ctx = branch_design()
    before = snapshot(ctx)
    record = branch_pass(tmp_path, monkeypatch, ctx, None)
    assert record['status'] == 'not repaired'
    assert record['tried'] == [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)]
    assert record['branch_points'] == []
    assert snapshot(ctx) == before


# REPAIR BOOKKEEPING
# On branch_design, the first repair of capture/M is made at the branch point
# (X3/Y2/R0) by the detour round row Y1: +200 ps minimum and +300 ps maximum
# delay at capture/M and at far/M alike. far/M is then 590 ps from the
# driver (890 ps maximum). Its own branch can go 200 ps longer (300 ps
# maximum); after the first repair the branch point can go 60 ps longer
# (100 ps maximum). Later repairs in the pass start from the figures of the
# timing JSON, which were read before the first repair, so the router must
# take off what it has added itself.
FAR_SINK = 'X4/Y2/M0'


def after_first_repair(far):
    # far is far/M's set-up slack in ps, as the timing JSON gives it
    ctx = branch_design()
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, slacks(far=far))
    assert result['status'] == 'lengthened' and result['anchor'] == BRANCH
    assert (result['new'] - result['old'], result['new_max'] - result['old_max']) == (200.0, 300.0)
    return ctx, repair


def test_failed_detour_puts_each_wire_back_at_its_own_strength():
    # Each wire that the two attempts rip up has a strength of its own, as a
    # mix of nextpnr's routing and earlier passes would leave it; none is the
    # router's restore strength of 1 or its repair strength of 5.
    ctx = branch_design()
    levels = {'X1/Y2/R0': 2, 'X2/Y2/R0': 4, BRANCH: 3, 'X3/Y2/M0': 6}
    for wire, level in levels.items():
        ctx.nets['launch_q'].routing[wire].strength = level
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = branch_router(ctx)

    # 449 ps on far leaves the detour above the split 1 ps short of room
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, slacks(far=449.0))
    assert result == dict(OWN_BRANCH_FAILED, tried_above=[{'status': 'no route', 'old': 250.0, 'anchor': BRANCH}])

    # both segments were ripped up and bound again, so the check below is of
    # the binding after a failed search, not of wires that were never moved
    assert sorted(pip for _, pip in ctx.bound_pips) == sorted(
        before[1]['launch_q'][wire][0] for wire in levels)
    assert snapshot(ctx) == before and consistent(ctx)
    assert {wire: ctx.nets['launch_q'].routing[wire].strength for wire in levels} == levels
    assert repair.gained == {} and repair.spent == {}


def test_route_locked_by_an_earlier_pass_stays_locked(tmp_path, monkeypatch):
    # The repair pass runs with a repair strength of 5 and a restore strength
    # of 1; launch_q was locked at 5 by an earlier pass. The sink's own branch
    # finds no detour in round one, and a null figure for far refuses the
    # branch point in round two, so both segments are ripped up and put back.
    ctx = branch_design()
    for entry in ctx.nets['launch_q'].routing.values():
        entry.strength = 5
    before = snapshot(ctx)
    record = branch_pass(tmp_path, monkeypatch, ctx, slacks(far=None))
    assert record['status'] == 'not repaired'
    assert record['tried'] == [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)]
    assert record['branch_points'] == [{'status': 'no route', 'old': 250.0, 'anchor': BRANCH,
                                        'at': 'capture/M', 'needed': 150.0}]
    assert snapshot(ctx) == before
    assert {entry.strength for entry in ctx.nets['launch_q'].routing.values()} == {5}


def test_lengthening_records_the_delay_added_at_its_sink():
    # the strip's one detour that moves no net: 290 to 350 ps, 440 to 540 ps
    # maximum
    ctx = strip_design()
    repair = router(ctx)
    result = repair.lengthen('capture', 'M', 50.0, 1000.0)
    assert result['status'] == 'lengthened' and (result['old'], result['new']) == (290.0, 350.0)
    assert (result['old_max'], result['new_max']) == (440.0, 540.0)
    assert repair.gained == {('capture', 'M'): 60.0}
    assert repair.spent == {('capture', 'M'): 100.0}

    # a failed attempt adds nothing
    assert repair.lengthen('capture', 'M', 50.0, 1000.0)['status'] == 'no route'
    assert repair.gained == {('capture', 'M'): 60.0}
    assert repair.spent == {('capture', 'M'): 100.0}


@pytest.mark.parametrize('near, boxed, delayed', [
    (False, False, ['capture', 'far']),
    (True, False, ['capture', 'far']),
    (True, True, ['capture', 'far', 'near']),
], ids=['two_sinks', 'near_above_the_split', 'upper_branch_point'])
def test_branch_point_records_the_delay_added_at_every_sink_below(near, boxed, delayed):
    # near sits above the lower branch point, so only a repair at the upper
    # one delays it
    ctx = branch_design(near=near, boxed=boxed)
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, slacks(near=5000.0 if near else False))
    assert result['status'] == 'lengthened' and result['sinks_delayed'] == len(delayed)
    assert (result['new'] - result['old'], result['new_max'] - result['old_max']) == (200.0, 300.0)
    assert repair.gained == {(name, 'M'): 200.0 for name in delayed}
    assert repair.spent == {(name, 'M'): 300.0 for name in delayed}


def test_delay_added_in_a_pass_adds_up():
    # far/M's own branch is lengthened after the branch point: +200 ps and
    # +300 ps maximum at far/M again, nothing more at capture/M
    ctx, repair = after_first_repair(far=1000.0)
    result = repair.lengthen('far', 'M', 60.0, 1000.0, slacks(far=1000.0))
    assert result['status'] == 'lengthened' and 'anchor' not in result
    assert (result['old'], result['new'], result['old_max'], result['new_max']) == (590.0, 790.0, 890.0, 1190.0)
    assert repair.gained == {('capture', 'M'): 200.0, ('far', 'M'): 400.0}
    assert repair.spent == {('capture', 'M'): 300.0, ('far', 'M'): 600.0}
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 400.0


def test_later_repair_takes_the_set_up_slack_left_at_its_own_sink():
    # Without net_sinks only far's own branch is tried. Its detour adds 300 ps
    # maximum, which needs 300 ps spent + 300 ps + 150 ps of margin = 750 ps
    # of set-up slack as the timing JSON gives it.
    ctx, repair = after_first_repair(far=749.0)
    before = snapshot(ctx)
    assert repair.lengthen('far', 'M', 60.0, 749.0) == {'status': 'no route', 'old': 590.0}
    assert snapshot(ctx) == before

    # a router that has not made the first repair takes 749 ps as it stands
    assert branch_router(ctx).lengthen('far', 'M', 60.0, 749.0)['status'] == 'lengthened'

    ctx, repair = after_first_repair(far=750.0)
    result = repair.lengthen('far', 'M', 60.0, 750.0)
    assert result['status'] == 'lengthened' and result['new_max'] == 890.0 + 750.0 - 300.0 - 150.0


def test_later_repair_takes_the_set_up_slack_left_below_a_branch_point():
    # far's own branch is refused as above; at the branch point the detour
    # adds 100 ps maximum, which needs 300 + 100 + 150 = 550 ps on far's
    # net_sinks figure.
    ctx, repair = after_first_repair(far=549.0)
    before = snapshot(ctx)
    result = repair.lengthen('far', 'M', 60.0, 549.0, slacks(far=549.0))
    assert result == {'status': 'no route', 'old': 590.0,
                      'tried_above': [{'status': 'no route', 'old': 450.0, 'anchor': BRANCH}]}
    assert snapshot(ctx) == before

    ctx, repair = after_first_repair(far=550.0)
    result = repair.lengthen('far', 'M', 60.0, 550.0, slacks(far=550.0))
    assert result['status'] == 'lengthened' and result['anchor'] == BRANCH
    assert (result['old_max'], result['new_max']) == (680.0, 680.0 + 550.0 - 300.0 - 150.0)
    assert repair.spent == {('capture', 'M'): 400.0, ('far', 'M'): 400.0}


def test_sink_with_its_slack_spent_is_not_delayed_again():
    # 450 ps on far is just enough for the first repair, which leaves
    # 450 - 300 - 150 = 0 ps of room at far/M
    ctx, repair = after_first_repair(far=450.0)
    before = snapshot(ctx)
    result = repair.lengthen('far', 'M', 60.0, 450.0, slacks(far=450.0))
    assert result['status'] == 'no route'
    assert snapshot(ctx) == before
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 590.0
    assert repair.spent == {('capture', 'M'): 300.0, ('far', 'M'): 300.0}


def bookkeeping_pass(tmp_path, monkeypatch, ctx, deficits, far=450.0):
    # one failure each at capture/M and far/M, with net_sinks as listed for
    # launch_q; deficits in ps, in the order given; a pass that may move, so
    # that the branch points get their round
    failures = []
    for name, deficit in deficits:
        slack = far if name == 'far' else 5000.0
        failures.append({'capture': '%s/M' % name, 'clock': 'clk_a', 'deficit': deficit,
                         'connections': [{'cell': name, 'port': 'M', 'driver': 'launch/Q', 'delay': 40.0,
                                          'setup_slack': slack, 'net_sinks': slacks(far=far)}]})
    return repair_pass(tmp_path, monkeypatch, ctx, failures, '1')['repairs']


@pytest.mark.parametrize('far, status', [(599.0, 'not repaired'), (600.0, 'lengthened')], ids=['short', 'enough'])
def test_repair_pass_counts_the_delay_added_at_other_sinks(tmp_path, monkeypatch, far, status):
    # far/M's own branch comes first, in round one: for 20 + 60 ps it goes
    # round R1 to R3 of its tile, 390 to 480 ps and 590 to 740 ps maximum,
    # which spends 150 ps of its set-up slack. capture/M's branch point, in
    # round two, adds 300 ps maximum at far/M again, so it needs
    # 150 + 300 + 150 = 600 ps of far/M's figure in the timing JSON.
    ctx = branch_design()
    first, second = bookkeeping_pass(tmp_path, monkeypatch, ctx, [('capture', 90.0), ('far', 20.0)], far=far)
    assert second == {'capture': 'far/M', 'deficit': 20.0, 'status': 'lengthened', 'at': 'far/M',
                      'tried': [{'status': 'lengthened', 'old': 390.0, 'new': 480.0, 'old_max': 590.0,
                                 'new_max': 740.0, 'pips': 5, 'old_pips': 2, 'moved': [],
                                 'at': 'far/M', 'needed': 80.0}]}
    assert first['tried'] == [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)]
    assert first['status'] == status
    point, = first['branch_points']
    assert (point['anchor'], point['old'], point['needed']) == (BRANCH, 250.0, 150.0)

    # the split stays at R0 of X3/Y2, as far/M's detour leaves below it
    if status == 'lengthened':
        assert point['new_max'] == 380.0 + (far - 150.0) - hold_repair.SETUP_MARGIN_PS
        assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0 + 200.0
        assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 90.0 + 200.0
    else:
        assert point['status'] == 'no route'
        assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0
        assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 90.0


def test_repair_pass_needs_only_what_earlier_repairs_left(tmp_path, monkeypatch):
    # With the worst failure first, a sink delayed once is delayed by at
    # least the deficit of every later failure plus the margin, and so is
    # always covered. Kept in the order listed, far/M's larger deficit after
    # capture/M's repair shows the figure itself: 200 ps + 60 ps - 200 ps.
    # In round one far/M's own branch needs the full 260 ps: 650 ps takes at
    # least 1.5 x 650 = 975 ps maximum on this device, past the
    # 590 + 450 - 150 = 890 ps that far/M's figure allows.
    monkeypatch.setattr(hold_repair, 'repair_plan', list)
    ctx = branch_design()
    first, second = bookkeeping_pass(tmp_path, monkeypatch, ctx, [('capture', 90.0), ('far', 200.0)])
    assert first['status'] == 'lengthened' and first['branch_points'][0]['anchor'] == BRANCH
    assert [item['needed'] for item in second['tried'] + second['branch_points']] == [260.0, 60.0]

    # the first repair left far/M no set-up room: 450 - 300 - 150 = 0 ps
    assert second['status'] == 'not repaired'
    assert second['branch_points'] == [{'status': 'no route', 'old': 450.0, 'anchor': BRANCH,
                                        'at': 'far/M', 'needed': 60.0}]
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 200.0

    # With 1000 ps of set-up slack far/M's own branch would have room for
    # the 260 ps, so it is boxed in. Its branch point takes the 60 ps, 100 ps
    # more maximum, within 680 + (1000 - 300) - 150 = 1230 ps, and delays
    # capture/M as well.
    ctx = branch_design(far_boxed=True)
    _, second = bookkeeping_pass(tmp_path, monkeypatch, ctx, [('capture', 90.0), ('far', 200.0)], far=1000.0)
    assert second['tried'] == [{'status': 'no route', 'old': 390.0, 'at': 'far/M', 'needed': 260.0}]
    assert (second['status'], second['at']) == ('lengthened', 'far/M')
    point, = second['branch_points']
    assert (point['anchor'], point['needed'], point['sinks_delayed']) == (BRANCH, 60.0, 2)
    assert (point['old'], point['new'], point['old_max'], point['new_max']) == (450.0, 510.0, 680.0, 780.0)
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 200.0 + 60.0
    assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0 + 200.0 + 60.0


# REPAIR ROUNDS
# Round one takes each failure's own branches and then its move; round two,
# only in a pass that may move, the branch points of what round one left.
SWAP_SINKS = [{'cell': 'capture', 'port': 'M', 'setup_slack': 100.0},
              {'cell': 'sibling', 'port': 'M', 'setup_slack': 5000.0}]


def means_taken(monkeypatch):
    # (means, cell) for each call that run() makes on its router, in order
    taken = []
    lengthen, swap = hold_repair.Router.lengthen, hold_repair.Router.swap

    def lengthen_spy(self, cell_name, port, extra, setup_slack, net_sinks=None, own_branch=True):
        if not own_branch:
            taken.append(('branch points', cell_name))
        elif net_sinks is None:
            taken.append(('own branch', cell_name))
        else:
            taken.append(('own branch and branch points', cell_name))
        return lengthen(self, cell_name, port, extra, setup_slack, net_sinks, own_branch)

    def swap_spy(self, cell_name, candidates):
        taken.append(('swap', cell_name))
        return swap(self, cell_name, candidates)

    monkeypatch.setattr(hold_repair.Router, 'lengthen', lengthen_spy)
    monkeypatch.setattr(hold_repair.Router, 'swap', swap_spy)
    return taken


def route_to(ctx, name, wire):
    wires = [wire]
    while ctx.nets[name].routing[wire].pip:
        wire = ctx.getPipSrcWire(ctx.nets[name].routing[wire].pip)
        wires.append(wire)
    return wires


@pytest.mark.parametrize('hold_move', [None, '0'], ids=['unset', 'zero'])
def test_no_branch_point_without_hold_move(tmp_path, monkeypatch, hold_move):
    # flow/hold_repair.sh runs the first pass with HOLD_MOVE=0
    ctx = branch_design()
    before = snapshot(ctx)
    taken = means_taken(monkeypatch)
    record = branch_pass(tmp_path, monkeypatch, ctx, slacks(), hold_move)
    assert record == {'capture': 'capture/M', 'deficit': 90.0, 'status': 'not repaired',
                      'tried': [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)]}
    assert taken == [('own branch', 'capture')]
    assert snapshot(ctx) == before


def test_swap_comes_before_the_branch_points(tmp_path, monkeypatch):
    ctx = swap_design()
    taken = means_taken(monkeypatch)
    record = run_pass(tmp_path, monkeypatch, ctx, move=True, net_sinks=SWAP_SINKS)['repairs'][0]
    assert record['status'] == 'swapped' and record['swap']['partner'] == 'partner'
    assert 'branch_points' not in record
    assert taken == [('own branch', 'capture'), ('swap', 'capture')]
    assert ctx.cells['capture'].bel == PARTNER_BEL


def test_failed_swap_goes_on_to_the_branch_points(tmp_path, monkeypatch):
    # launch_q splits at R0 of X3/Y1, 50 ps from Q1 and 80 ps maximum. On
    # capture/M's figure its room is 80 + 100 - 150 = 30 ps, less than the
    # segment takes now.
    ctx = swap_design()
    before = snapshot(ctx)
    taken = means_taken(monkeypatch)
    record = run_pass(tmp_path, monkeypatch, ctx, move=True, swap=False, net_sinks=SWAP_SINKS)['repairs'][0]
    assert record['status'] == 'not repaired'
    assert record['swap'] == {'status': 'no swap', 'tried': []}
    assert record['branch_points'] == [{'status': 'no route', 'old': 50.0, 'anchor': 'X3/Y1/R0',
                                        'at': 'capture/M', 'needed': 5060.0}]
    assert taken == [('own branch', 'capture'), ('swap', 'capture'), ('branch points', 'capture')]
    assert snapshot(ctx) == before


def test_branch_points_wait_for_every_own_branch(tmp_path, monkeypatch):
    # capture/M is the worse failure but has only the branch point. far/M's
    # own branch takes its 80 + 60 ps first, round row Y1 from R0 of X1/Y2:
    # 390 to 590 ps, 590 to 890 ps maximum, just within 590 + 450 - 150 ps.
    # The net then splits at R0 of X1/Y2 (50 ps, 80 ps maximum) and no longer
    # at R0 of X3/Y2; capture/M's branch point there has
    # 80 + (450 - 300) - 150 = 80 ps of room, so nothing longer fits. Tried
    # first, the branch point would have taken R0 of X1/Y1 and X2/Y1 for
    # capture/M and covered far/M.
    ctx = branch_design()
    taken = means_taken(monkeypatch)
    first, second = bookkeeping_pass(tmp_path, monkeypatch, ctx, [('capture', 90.0), ('far', 80.0)])
    assert taken == [('own branch', 'capture'), ('own branch', 'far'), ('branch points', 'capture')]
    assert second == {'capture': 'far/M', 'deficit': 80.0, 'status': 'lengthened', 'at': 'far/M',
                      'tried': [{'status': 'lengthened', 'old': 390.0, 'new': 590.0, 'old_max': 590.0,
                                 'new_max': 890.0, 'pips': 6, 'old_pips': 2, 'moved': [],
                                 'at': 'far/M', 'needed': 140.0}]}
    assert first == {'capture': 'capture/M', 'deficit': 90.0, 'status': 'not repaired',
                     'tried': [dict(OWN_BRANCH_FAILED, at='capture/M', needed=150.0)],
                     'branch_points': [{'status': 'no route', 'old': 50.0, 'anchor': 'X1/Y2/R0',
                                        'at': 'capture/M', 'needed': 150.0}]}
    assert route_to(ctx, 'launch_q', FAR_SINK) == [FAR_SINK, 'X4/Y2/R0', 'X4/Y1/R0', 'X3/Y1/R0', 'X2/Y1/R0',
                                                  'X1/Y1/R0', 'X1/Y2/R0', 'X1/Y2/Q0']
    assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0
    assert tree(ctx, 'launch_q') == ('X1/Y2/Q0', {'X3/Y2/M0', FAR_SINK}) and consistent(ctx)


@pytest.mark.parametrize('capture, far', [(90.0, 80.0), (140.0, 140.0)], ids=['below', 'at_zero'])
def test_failure_covered_in_round_two(tmp_path, monkeypatch, capture, far):
    # Both own branches fail in round one. capture/M's branch point, first in
    # round two, adds 200 ps at far/M too, so far/M then needs
    # deficit + 60 - 200 ps: -60 ps, or 0 ps with a deficit of 140 ps. Equal
    # deficits stay in the order listed, since the repair plan's sort is
    # stable.
    ctx = branch_design(far_boxed=True)
    first, second = bookkeeping_pass(tmp_path, monkeypatch, ctx, [('capture', capture), ('far', far)])
    assert first['status'] == 'lengthened'
    point, = first['branch_points']
    assert (point['anchor'], point['needed'], point['new'] - point['old']) == (BRANCH, capture + 60.0, 200.0)
    assert second == {'capture': 'far/M', 'deficit': far, 'status': 'covered', 'at': 'far/M', 'branch_points': [],
                      'tried': [{'status': 'no route', 'old': 390.0, 'at': 'far/M', 'needed': far + 60.0}]}
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 200.0

    # the same routing as a pass that repairs capture/M alone
    alone = branch_design(far_boxed=True)
    bookkeeping_pass(tmp_path, monkeypatch, alone, [('capture', capture)])
    assert snapshot(ctx) == snapshot(alone)


def test_branch_points_alone_pass_over_the_own_branch():
    # far/M's own branch would take 150 ps round row Y1; above the split the
    # detour delays capture/M as well
    ctx = branch_design()
    result = branch_router(ctx).lengthen('far', 'M', 150.0, 5000.0, slacks())
    assert result['status'] == 'lengthened' and 'anchor' not in result

    ctx = branch_design()
    result = branch_router(ctx).lengthen('far', 'M', 150.0, 5000.0, slacks(), own_branch=False)
    assert result == {'status': 'lengthened', 'old': 250.0, 'new': 450.0, 'old_max': 380.0, 'new_max': 680.0,
                      'pips': 5, 'old_pips': 3, 'moved': [], 'anchor': BRANCH, 'sinks_delayed': 2}
    assert delay_to(ctx, 'launch_q', FAR_SINK) == 390.0 + 200.0
    assert delay_to(ctx, 'launch_q', 'X3/Y2/M0') == 290.0 + 200.0


def test_no_branch_point_above_the_own_branch():
    # the net splits only at Q0, the driver's wire
    ctx = branch_design(split_at_driver=True)
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = branch_router(ctx)
    result = repair.lengthen('capture', 'M', 150.0, 5000.0, slacks(), own_branch=False)
    assert result == {'status': 'no branch point'}
    assert snapshot(ctx) == before and not ctx.bound_pips
    assert not repair.touched and repair.gained == {} and repair.spent == {}

    # nor on a net of one sink, though its own branch has a detour
    ctx = strip_design()
    before = snapshot(ctx)
    repair = router(ctx)
    listed = [{'cell': 'capture', 'port': 'M', 'setup_slack': 1000.0}]
    assert repair.lengthen('capture', 'M', 50.0, 1000.0, listed, own_branch=False) == {'status': 'no branch point'}
    assert snapshot(ctx) == before and not repair.touched
    assert repair.lengthen('capture', 'M', 50.0, 1000.0, listed)['status'] == 'lengthened'
