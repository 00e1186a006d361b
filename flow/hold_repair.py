import heapq
import json
import os
import re

MARGIN_PS = 60.0          # hold slack left over the estimate after a repair
SETUP_MARGIN_PS = 150.0   # set-up slack that a repair must leave
WINDOWS_PS = (300.0, 800.0, 2000.0)   # detour searched beyond the needed delay, widened in turn
NODE_LIMIT = 80000        # wires visited per search
MOVE_USERS = 32           # a net in the way is moved aside only up to this fan-out
MOVE_NETS = 24            # nets moved aside per pass at most
MEND_TRIES = 4            # searches per connection, each refusing the nets that could not be mended
REACH = 6                 # tiles searched around the sink and the branch point
WIDE_REACH = 12           # the same from the second pass on
TILE = re.compile(r'^X(\d+)/Y(\d+)/')
AVOID = re.compile(r'/(G_|[LR]?HPBX|VPTX|HPRX|HPF|PCLK|JCLK|CLK\d|DCC|ECLK)')


def shortest(starts, limit, neighbours, usable, stop=()):
    # Dijkstra over wires by minimum delay, from every start wire at its own
    # delay, up to limit. neighbours(wire) yields (pip, next_wire, delay); the
    # result holds for each wire reached its delay and the pip it was reached
    # by (None at a start). Wires in stop are reached but not left.
    tree = {wire: (delay, None) for wire, delay in starts.items()}
    queue = [(delay, wire) for wire, delay in starts.items()]
    heapq.heapify(queue)
    done = set()
    while queue and len(done) < NODE_LIMIT:
        distance, wire = heapq.heappop(queue)
        if wire in done:
            continue
        done.add(wire)
        if wire in stop and tree[wire][1] is not None:
            continue
        for pip, after, delay in neighbours(wire):
            total = distance + delay
            if total > limit or after in starts or not usable(after, pip):
                continue
            known = tree.get(after)
            if known is None or total < known[0]:
                tree[after] = (total, pip)
                heapq.heappush(queue, (total, after))
    return {wire: tree[wire] for wire in done}


def detour(tree, sink, need, room, graph, window=WINDOWS_PS[-1]):
    # tree maps each wire still routed on the net to its delay from the
    # driver. The result is the route of least minimum delay from a wire of
    # the tree to the sink whose minimum delay from the driver is at least
    # need and whose maximum delay from the driver is at most room, as
    # (minimum delay, pips from the tree to the sink), or None if there is
    # none within window of need. graph gives downhill and uphill (pip, wire,
    # minimum delay) steps, usable(wire, pip), source_of(pip), target_of(pip),
    # slow(pip), the maximum delay, and slow_from(wire).
    limit = need + window
    forward = shortest(tree, limit, graph.downhill, graph.usable)
    backward = shortest({sink: 0.0}, limit, graph.uphill,
                        lambda wire, pip: wire in tree or graph.usable(wire, pip), stop=tree)
    candidates = sorted((forward[wire][0] + backward[wire][0], wire) for wire in forward
                        if wire in backward and forward[wire][0] + backward[wire][0] >= need)
    for total, via in candidates:
        if total > limit:
            break
        head, wire = [], via
        while forward[wire][1] is not None:
            pip = forward[wire][1]
            head.append(pip)
            wire = graph.source_of(pip)
        head.reverse()
        tail, wire = [], via
        while wire != sink:
            pip = backward[wire][1]
            tail.append(pip)
            wire = graph.target_of(pip)
        pips = head + tail
        added = [graph.target_of(pip) for pip in pips]
        if len(added) != len(set(added)) or any(wire in tree for wire in added):
            continue
        if graph.slow_from(graph.source_of(pips[0])) + sum(graph.slow(pip) for pip in pips) > room:
            continue
        return total, pips
    return None


def repair_plan(failures):
    # Worst first, so that a connection shared by several failures is
    # lengthened for the largest deficit and covers the others.
    return sorted(failures, key=lambda item: -item['deficit'])


class Router:
    # The routing graph of the loaded design, as detour() reads it, and the
    # repair of one connection. In the first attempt only free wires are
    # taken; in the second a wire of another net may be taken too, if that
    # net is small, on no global, and not touched by an earlier repair of
    # this pass, and the net is moved aside.
    def __init__(self, ctx, strength, restore):
        self.ctx = ctx
        self.strength = strength
        self.restore = restore
        self.current = None
        self.fast = {}
        self.slow_delay = {}
        self.move = False
        self.may_move = False
        self.refused = set()
        self.touched = set()
        self.locked = set()
        self.moved = set()
        self.swapped = set()
        self.source_of = ctx.getPipSrcWire
        self.target_of = ctx.getPipDstWire
        self.slow_to = {}
        self.box = None
        self.tiles = {}
        self.down_steps = {}
        self.up_steps = {}
        # delay added in this pass to each sink (cell, port), minimum and
        # maximum, so that a later repair of the same net starts from the
        # delays and set-up slack it leaves
        self.gained = {}
        self.spent = {}

    def tile(self, wire):
        value = self.tiles.get(wire)
        if value is None:
            match = TILE.match(wire)
            value = self.tiles[wire] = (int(match.group(1)), int(match.group(2))) if match else (-1000, -1000)
        return value

    def set_box(self, ends, reach):
        self.box = (min(end[0] for end in ends) - reach, min(end[1] for end in ends) - reach,
                    max(end[0] for end in ends) + reach, max(end[1] for end in ends) + reach)

    def delay(self, pip):
        value = self.fast.get(pip)
        if value is None:
            value = self.fast[pip] = float(self.ctx.getPipDelay(pip).minDelay())
        return value

    def slow(self, pip):
        value = self.slow_delay.get(pip)
        if value is None:
            value = self.slow_delay[pip] = float(self.ctx.getPipDelay(pip).maxDelay())
        return value

    def slow_from(self, wire):
        return self.slow_to[wire]

    def downhill(self, wire):
        steps = self.down_steps.get(wire)
        if steps is None:
            steps = self.down_steps[wire] = [(pip, self.ctx.getPipDstWire(pip), self.delay(pip))
                                             for pip in list(self.ctx.getPipsDownhill(wire))]
        return steps

    def uphill(self, wire):
        steps = self.up_steps.get(wire)
        if steps is None:
            steps = self.up_steps[wire] = [(pip, self.ctx.getPipSrcWire(pip), self.delay(pip))
                                           for pip in list(self.ctx.getPipsUphill(wire))]
        return steps

    def movable(self, net):
        if net is None:
            return True
        if not self.move or len(self.moved) >= MOVE_NETS or net.name in self.touched or net.name in self.locked or \
                net.name == self.current or net.name in self.refused or len(net.users) > MOVE_USERS:
            return False
        return net.driver.cell is None or net.driver.cell.type != 'DCCA'

    def usable(self, wire, pip):
        column, row = self.tile(wire)
        low_column, low_row, high_column, high_row = self.box
        if not (low_column <= column <= high_column and low_row <= row <= high_row) or AVOID.search(wire):
            return False
        if not self.ctx.checkWireAvail(wire) and not self.movable(self.ctx.getBoundWireNet(wire)):
            return False
        if not self.ctx.checkPipAvail(pip):
            bound = self.ctx.getBoundPipNet(pip)
            return bound is not None and self.movable(bound)
        return True

    def delays_from_driver(self, table):
        fast_to, slow_to = {}, {}
        for start in table:
            trail, wire = [], start
            while wire not in fast_to:
                pip = table.get(wire)
                if not pip:
                    fast_to[wire] = slow_to[wire] = 0.0
                    break
                trail.append((wire, pip))
                wire = self.ctx.getPipSrcWire(pip)
            for step, pip in reversed(trail):
                before = self.ctx.getPipSrcWire(pip)
                fast_to[step] = fast_to[before] + self.delay(pip)
                slow_to[step] = slow_to[before] + self.slow(pip)
        return fast_to, slow_to

    def cut(self, net, wires):
        # Unbinds the subtree of the net's route below each wire, top down,
        # and returns it with the sinks it fed.
        table = self.routes(net)
        below = {}
        for wire, pip in table.items():
            if pip:
                below.setdefault(self.ctx.getPipSrcWire(pip), []).append(wire)
        removed, queue = [], [wire for wire in wires if wire in table]
        seen = set(queue)
        while queue:
            wire = queue.pop(0)
            removed.append((wire, table[wire]))
            for child in below.get(wire, ()):
                if child not in seen:
                    seen.add(child)
                    queue.append(child)
        sinks = [wire for wire, _ in removed if not below.get(wire)]
        for wire, _ in reversed(removed):
            self.ctx.unbindWire(wire)
        return removed, sinks

    def mend(self, net, sinks, near):
        # Routes each cut-off sink again from what is left of the net, by the
        # shortest route through free wires; returns the pips bound, or None.
        added = []
        self.current = net.name
        for sink in sinks:
            tree, self.slow_to = self.delays_from_driver(self.routes(net))
            ends = [self.tile(sink)] + [self.tile(wire) for wire in near]
            self.set_box(ends, WIDE_REACH)
            found = detour(tree, sink, 0.0, float('inf'), self, WINDOWS_PS[-1])
            if found is None:
                return added, False
            for pip in found[1]:
                self.ctx.bindPip(pip, net, self.restore)
                added.append(pip)
        return added, True

    def routes(self, net):
        table = {}
        for wire, entry in net.wires:
            table[wire] = entry.pip
        return table

    def sink_wire(self, net, cell, port):
        table = self.routes(net)
        wire = self.ctx.getBelPinWire(cell.bel, port)
        if wire in table:
            return wire, table
        # The router may have permuted the inputs of a LUT: take the leaf of
        # the net that ends on a pin of the cell's BEL, if there is one.
        parents = set(self.ctx.getPipSrcWire(pip) for pip in table.values() if pip)
        found = []
        for leaf in table:
            if leaf in parents:
                continue
            for bel_pin in self.ctx.getWireBelPins(leaf):
                if bel_pin.bel == cell.bel:
                    found.append(leaf)
        return (found[0] if len(found) == 1 else None), table

    def branch_top(self, table, sink):
        # The highest wire of the sink's own branch, below where the net splits.
        children = {}
        for wire, pip in table.items():
            if pip:
                parent = self.ctx.getPipSrcWire(pip)
                children[parent] = children.get(parent, 0) + 1
        wire = sink
        while table.get(wire):
            parent = self.ctx.getPipSrcWire(table[wire])
            if children.get(parent, 0) != 1 or not table.get(parent):
                break
            wire = parent
        return wire

    def swap(self, cell_name, candidates):
        # Moves a capture flop by swapping it with a flop of the same control
        # set (listed by sdf_timing.py), so that both slices keep nextpnr's
        # rules; the clock, set/reset and enable routes stay, since both
        # slices take the same nets. The nets on M and Q of the two flops are
        # cut (the whole net where one of them drives it, else the flop's own
        # branch) and routed again through free wires by the shortest way. If
        # a slice rule or a route fails, everything goes back.
        tried = []
        cell = self.ctx.cells[cell_name]
        for candidate in candidates:
            name = candidate['cell']
            if name in self.swapped or cell_name in self.swapped:
                tried.append({'partner': name, 'status': 'already moved'})
                continue
            try:
                partner = self.ctx.cells[name]
            except (KeyError, IndexError):
                tried.append({'partner': name, 'status': 'no such cell'})
                continue
            if candidate.get('free'):
                # empty slices: both flops of the slice must still be free
                for beside in candidate['free']:
                    if not (self.ctx.checkBelAvail(beside[:-1] + '0') and self.ctx.checkBelAvail(beside[:-1] + '1')):
                        tried.append({'free': beside, 'status': 'taken'})
                        continue
                    result = self.swap_with(cell, None, beside)
                    tried.append(dict(result, free=beside))
                    if result['status'] == 'swapped':
                        self.swapped.add(cell_name)
                        return {'status': 'swapped', 'free': beside, 'tried': tried}
                continue
            beside = self.free_sibling(partner)
            if beside is not None:
                result = self.swap_with(cell, None, beside)
                tried.append(dict(result, beside=name))
                if result['status'] == 'swapped':
                    self.swapped.add(cell_name)
                    return {'status': 'swapped', 'beside': name, 'tried': tried}
            if not candidate.get('swap', True):
                continue
            result = self.swap_with(cell, partner)
            tried.append(dict(result, partner=name))
            if result['status'] == 'swapped':
                self.swapped.update((cell_name, name))
                return {'status': 'swapped', 'partner': name, 'tried': tried}
        return {'status': 'no swap', 'tried': tried}

    def free_sibling(self, flop):
        # The other flop of the candidate's slice, if free: the slice already
        # takes the same clock, set/reset and enable.
        name = str(flop.bel)
        if not name.endswith(('.FF0', '.FF1')):
            return None
        sibling = name[:-1] + ('1' if name.endswith('0') else '0')
        return sibling if self.ctx.checkBelAvail(sibling) else None

    def swap_with(self, cell, partner, beside=None):
        # With no partner the capture flop moves alone, to the free BEL beside.
        ctx = self.ctx
        flops = (cell,) if partner is None else (cell, partner)
        for flop in flops:
            if int(flop.belStrength) > int(self.restore) + 1:
                return {'status': 'placed by the floorplan', 'cell': flop.name}
        old_bel = {flop.name: flop.bel for flop in flops}
        new_bel = {cell.name: beside} if partner is None else {cell.name: partner.bel, partner.name: cell.bel}
        strength = {flop.name: flop.belStrength for flop in flops}
        old_m = {ctx.getBelPinWire(old_bel[flop], 'M'): flop for flop in old_bel}
        nets = {}
        for flop in flops:
            for port in ('M', 'Q'):
                net = flop.ports[port].net
                if net is not None:
                    if net.name in self.locked or self.strongest(net) > int(self.restore):
                        return {'status': 'net fixed', 'net': net.name}
                    nets[net.name] = net

        # Cut: (net, removed, sinks after the swap, whether the driver moves)
        plan = []
        for name in sorted(nets):
            net = nets[name]
            table = self.routes(net)
            driver = net.driver.cell
            moves = driver is not None and driver.name in new_bel
            if moves:
                roots = [wire for wire, pip in table.items() if not pip]
                removed, leaves = self.cut(net, roots)
                sinks = []
                for leaf in leaves:
                    flop = old_m.get(leaf)
                    sinks.append(ctx.getBelPinWire(new_bel[flop], 'M') if flop is not None else leaf)
            else:
                tops, sinks = [], []
                for wire, flop in old_m.items():
                    if flop in new_bel and ctx.cells[flop].ports['M'].net is not None and \
                            ctx.cells[flop].ports['M'].net.name == name:
                        if wire not in table:
                            self.restore_cuts(plan)
                            return {'status': 'sink wire not in the net', 'net': name}
                        tops.append(self.branch_top(table, wire))
                        sinks.append(ctx.getBelPinWire(new_bel[flop], 'M'))
                removed, _ = self.cut(net, list(dict.fromkeys(tops)))
            plan.append((net, removed, sinks, moves))

        for flop in flops:
            ctx.unbindBel(old_bel[flop.name])
        for flop in flops:
            ctx.bindBel(new_bel[flop.name], flop, strength[flop.name])
        status = None
        if not all(ctx.isBelLocationValid(new_bel[flop.name], False) for flop in flops):
            status = 'slice rules'
        added = []
        if status is None:
            for net, removed, sinks, moves in plan:
                if moves:
                    source = ctx.getBelPinWire(net.driver.cell.bel, 'Q')
                    if not ctx.checkWireAvail(source):
                        status = 'output wire taken'
                        break
                    ctx.bindWire(source, net, self.restore)
                    added.append((net, source))
                near = [source] if moves else [wire for wire, _ in removed[:1]]
                pips, done = self.mend(net, sinks, near or sinks)
                added.extend((net, ctx.getPipDstWire(pip)) for pip in pips)
                if not done:
                    status = 'no route for %s' % net.name
                    break
        if status is None:
            self.touched.update(nets)
            return {'status': 'swapped', 'nets': sorted(nets)}
        for net, wire in reversed(added):
            ctx.unbindWire(wire)
        for flop in flops:
            ctx.unbindBel(new_bel[flop.name])
        for flop in flops:
            ctx.bindBel(old_bel[flop.name], flop, strength[flop.name])
        self.restore_cuts(plan)
        return {'status': status}

    def strongest(self, net):
        # nextpnr's wire map gives an iterator that a generator cannot take
        strongest = 0
        for _, entry in net.wires:
            strongest = max(strongest, int(entry.strength))
        return strongest

    def restore_cuts(self, plan):
        for net, removed, _, _ in plan:
            for wire, pip in removed:
                if pip:
                    self.ctx.bindPip(pip, net, self.restore)
                else:
                    self.ctx.bindWire(wire, net, self.restore)

    def lengthen(self, cell_name, port, extra, setup_slack, net_sinks=None, own_branch=True):
        # Lengthens the connection into cell/port by at least extra. The
        # first try takes the sink's own branch, below the lowest point where
        # the net splits; if no detour is found there, each branch point above
        # is tried in turn, lowest first: the part of the net between that
        # point and the next split above is routed again the long way, which
        # delays every sink below the point, so its room is the least set-up
        # slack of those sinks (net_sinks, from sdf_timing.py; a sink with no
        # figure is given none). Without net_sinks only the own branch is
        # tried, and with own_branch false only the branch points above.
        cell = self.ctx.cells[cell_name]
        net = cell.ports[port].net
        if net is None:
            return {'status': 'no net'}
        sink, table = self.sink_wire(net, cell, port)
        if sink is None:
            return {'status': 'sink wire not in the net'}
        below = {}
        for wire, pip in table.items():
            if pip:
                below.setdefault(self.ctx.getPipSrcWire(pip), []).append(wire)
        anchors, wire = [sink], sink
        while table.get(wire):
            wire = self.ctx.getPipSrcWire(table[wire])
            if table.get(wire) and len(below.get(wire, ())) > 1:
                anchors.append(wire)
        slack_at, key_at = {}, {sink: (cell_name, port)}
        for entry in net_sinks or ():
            try:
                user = self.ctx.cells[entry['cell']]
            except (KeyError, IndexError):
                continue
            leaf, _ = self.sink_wire(net, user, entry['port'])
            if leaf is None:
                continue
            key_at[leaf] = (entry['cell'], entry['port'])
            if entry.get('setup_slack') is not None:
                left = float(entry['setup_slack']) - self.spent.get(key_at[leaf], 0.0)
                slack_at[leaf] = min(slack_at.get(leaf, float('inf')), left)
        if net_sinks is None:
            anchors = anchors[:1]
        if not own_branch:
            anchors = anchors[1:]
            if not anchors:
                return {'status': 'no branch point'}
        tried = []
        for anchor in anchors:
            if anchor == sink:
                leaves = [sink]
                slack = None if setup_slack is None else setup_slack - self.spent.get((cell_name, port), 0.0)
            else:
                leaves, queue = [], [anchor]
                while queue:
                    wire = queue.pop()
                    if below.get(wire):
                        queue.extend(below[wire])
                    else:
                        leaves.append(wire)
                slack = min(slack_at.get(leaf, 0.0) for leaf in leaves)
            result = self.lengthen_at(net, table, below, anchor, extra, slack)
            if result['status'] == 'lengthened':
                for leaf in leaves:
                    key = key_at.get(leaf)
                    if key is not None:
                        self.gained[key] = self.gained.get(key, 0.0) + result['new'] - result['old']
                        self.spent[key] = self.spent.get(key, 0.0) + result['new_max'] - result['old_max']
                if anchor != sink:
                    result.update(anchor=anchor, sinks_delayed=len(leaves))
                if tried:
                    result['tried_below'] = tried
                return result
            tried.append(result if anchor == sink else dict(result, anchor=anchor))
        record = dict(tried[0])
        if len(tried) > 1:
            record['tried_above'] = tried[1:]
        return record

    def lengthen_at(self, net, table, below, anchor, extra, setup_slack):
        # The net is routed again from the wire where the anchor's segment
        # leaves the rest of the tree down to the anchor, the long way; what
        # hangs below the anchor stays.
        branch = []
        wire = anchor
        while table.get(wire) and (wire == anchor or len(below.get(wire, ())) == 1):
            branch.append(table[wire])
            wire = self.ctx.getPipSrcWire(table[wire])
        if not branch:
            return {'status': 'no branch of its own'}
        ends = [self.tile(anchor), self.tile(wire)]
        hanging, queue = set(), list(below.get(anchor, ()))
        while queue:
            wire = queue.pop()
            hanging.add(wire)
            queue.extend(below.get(wire, ()))
        fast_to, self.slow_to = {}, {}

        def from_driver(wire):
            trail = []
            while wire not in fast_to:
                pip = table.get(wire)
                if not pip:
                    fast_to[wire] = self.slow_to[wire] = 0.0
                    break
                trail.append((wire, pip))
                wire = self.ctx.getPipSrcWire(pip)
            for step, pip in reversed(trail):
                before = self.ctx.getPipSrcWire(pip)
                fast_to[step] = fast_to[before] + self.delay(pip)
                self.slow_to[step] = self.slow_to[before] + self.slow(pip)
            return fast_to[trail[0][0]] if trail else fast_to[wire]

        old = from_driver(anchor)
        old_slow = self.slow_to[anchor]
        room = old_slow + (setup_slack if setup_slack is not None else 0.0) - SETUP_MARGIN_PS
        strength = {}
        for wire, entry in net.wires:
            strength[wire] = entry.strength
        for pip in branch:
            self.ctx.unbindWire(self.ctx.getPipDstWire(pip))
        tree = {wire: from_driver(wire) for wire in self.routes(net) if wire not in hanging}
        self.current = net.name
        attempts = [(False, REACH)] + ([(False, WIDE_REACH), (True, WIDE_REACH)] if self.may_move else [])
        refused = set()
        slow_to = self.slow_to
        for _ in range(MEND_TRIES):
            # mend() leaves the delays of the net it routed in slow_to
            self.slow_to = slow_to
            found = self.search(tree, anchor, old + extra, room, ends, attempts, refused)
            if found is None:
                break
            total, pips = found
            new_slow = slow_to[self.ctx.getPipSrcWire(pips[0])] + sum(self.slow(pip) for pip in pips)
            result = self.take(net, found, refused)
            if result is not None:
                self.touched.add(net.name)
                return dict(result, status='lengthened', old=old, new=total, old_max=old_slow, new_max=new_slow,
                            pips=len(pips), old_pips=len(branch))

            # Only moving can find another way, so only that search is repeated.
            attempts = [attempt for attempt in attempts if attempt[0]]
        # back at its own strength, so that a route locked by an earlier
        # pass stays locked
        for pip in reversed(branch):
            self.ctx.bindPip(pip, net, strength[self.ctx.getPipDstWire(pip)])
        record = {'status': 'no route', 'old': old}
        if refused:
            record['nets in the way left unrouted'] = sorted(refused)
        return record

    def search(self, tree, sink, need, room, ends, attempts, refused):
        self.refused = refused
        found = None
        for move, reach in attempts:
            self.set_box(ends, reach)
            for window in WINDOWS_PS:
                self.move = move
                found = detour(tree, sink, need, room, self, window)
                if found is not None:
                    break
            if found is not None:
                break
        self.move = False
        self.refused = set()
        return found

    def take(self, net, found, refused):
        # Nets in the way give up the part of their route below the wires
        # taken, and that part is routed again at once, around the detour.
        # If any of it finds no way, everything goes back as it was, and the
        # net is refused in the next search.
        _, pips = found
        in_way = {}
        for pip in pips:
            target = self.ctx.getPipDstWire(pip)
            for other in (self.ctx.getBoundWireNet(target), self.ctx.getBoundPipNet(pip)):
                if other is not None and other.name != net.name:
                    in_way.setdefault(other.name, set()).add(target)
        driven = [name for name, wires in in_way.items()
                  if any(not self.routes(self.ctx.nets[name]).get(wire) for wire in wires)]
        if driven:
            refused.update(driven)
            return None
        cuts = {name: self.cut(self.ctx.nets[name], wires) for name, wires in sorted(in_way.items())}
        for pip in pips:
            self.ctx.bindPip(pip, net, self.strength)
        mended = {}
        failed = None
        for name, (removed, sinks) in cuts.items():
            near = [self.ctx.getPipSrcWire(pip) for _, pip in removed[:1] if pip]
            mended[name], done = self.mend(self.ctx.nets[name], sinks, near or [removed[0][0]])
            if not done:
                failed = name
                break
        self.current = net.name
        if failed is not None:
            for pip in pips:
                self.ctx.unbindWire(self.ctx.getPipDstWire(pip))
            for name, added in mended.items():
                for pip in added:
                    self.ctx.unbindWire(self.ctx.getPipDstWire(pip))
            for name, (removed, _) in cuts.items():
                for wire, pip in removed:
                    self.ctx.bindPip(pip, self.ctx.nets[name], self.restore)
            refused.add(failed)
            return None
        self.moved.update(cuts)
        self.touched.update(cuts)
        return {'moved': sorted(cuts)}


# REPAIR PASS
# Runs before the router of a pass that loads the routed netlist. The
# failures come from the timing JSON in HOLD_REPAIRS, the clock constraints
# from the first pass's report in HOLD_REPORT, and the list of repairs goes
# to HOLD_REPAIR_OUT. The global nets are ripped up because nextpnr's global
# router will not start on a routed global; their trees are fixed by the
# device, so only the channel numbers can change.
def run(ctx, strength, restore):
    with open(os.environ['HOLD_REPAIRS']) as handle:
        timing = json.load(handle)
    with open(os.environ['HOLD_REPORT']) as handle:
        report = json.load(handle)
    listed = timing.get('hold_repairs')
    if listed is None:
        raise RuntimeError('%s has no hold_repairs section' % os.environ['HOLD_REPAIRS'])

    globals_ = []
    for name, net in ctx.nets:
        if net.driver.cell is not None and net.driver.cell.type == 'DCCA':
            globals_.append(name)
    for name in globals_:
        ctx.ripupNet(name)
    for name, entry in sorted(report['fmax'].items()):
        ctx.addClock(name, float(entry['constraint']))

    router = Router(ctx, strength, restore)
    router.may_move = os.environ.get('HOLD_MOVE') == '1'
    for name, net in ctx.nets:
        for wire, entry in net.wires:
            if int(entry.strength) > int(restore):
                router.locked.add(name)
                break

    # Nets on cells placed by the floorplan (the delay lines) are never moved
    # aside, since there is little room to route them again in the strips.
    for name, cell in ctx.cells:
        if int(cell.belStrength) > int(restore) + 1:
            for port, info in cell.ports:
                if info.net is not None:
                    router.locked.add(info.net.name)
    # The means go from the least disruptive to the most: each connection's
    # own branch, then (from the second pass on) moving the capture flop,
    # and only then the branch points above a connection's own branch, which
    # delay sinks that did not fail and take a longer stretch of wire. So the
    # branch points are tried in a second round, once every failure of the
    # pass has had its own branches and its move, and only in a pass that may
    # move nets and flops aside, so that a first pass never takes the wires
    # that a later pass's own-branch repair of another failure would need.
    done = []
    for failure in repair_plan(listed['failures']):
        record = {'capture': failure['capture'], 'deficit': failure['deficit'], 'tried': []}
        for connection in failure['connections']:
            key = (connection['cell'], connection['port'])
            needed = failure['deficit'] + MARGIN_PS - router.gained.get(key, 0.0)
            if needed <= 0:
                record.update(status='covered', at='%s/%s' % key)
                break
            result = router.lengthen(connection['cell'], connection['port'], needed, connection.get('setup_slack'))
            record['tried'].append(dict(result, at='%s/%s' % key, needed=needed))
            if result['status'] == 'lengthened':
                record.update(status='lengthened', at='%s/%s' % key)
                break
        else:
            record['status'] = 'not repaired'
            if router.may_move and failure.get('swap'):
                capture = failure['capture'].rpartition('/')[0]
                result = router.swap(capture, failure['swap'])
                record['swap'] = result
                if result['status'] == 'swapped':
                    record['status'] = 'swapped'
        done.append((failure, record))
    if router.may_move:
        for failure, record in done:
            if record['status'] != 'not repaired':
                continue
            record['branch_points'] = []
            for connection in failure['connections']:
                key = (connection['cell'], connection['port'])
                if connection.get('net_sinks') is None:
                    continue
                needed = failure['deficit'] + MARGIN_PS - router.gained.get(key, 0.0)
                if needed <= 0:
                    record.update(status='covered', at='%s/%s' % key)
                    break
                result = router.lengthen(connection['cell'], connection['port'], needed,
                                         connection.get('setup_slack'), connection['net_sinks'], own_branch=False)
                record['branch_points'].append(dict(result, at='%s/%s' % key, needed=needed))
                if result['status'] == 'lengthened':
                    record.update(status='lengthened', at='%s/%s' % key)
                    break
    done = [record for _, record in done]
    for record in done:
        print('hold_repair: %-12s %7.1f ps  %s' % (record['status'], record['deficit'], record['capture']))
    summary = {'repairs': done, 'unrepairable': listed.get('unrepairable', []), 'margin_ps': MARGIN_PS,
               'globals_rerouted': globals_, 'nets_moved': sorted(router.moved),
               'flops_swapped': sorted(router.swapped)}
    with open(os.environ['HOLD_REPAIR_OUT'], 'w') as handle:
        json.dump(summary, handle, indent=1)
    counts = {}
    for record in done:
        counts[record['status']] = counts.get(record['status'], 0) + 1
    print('hold_repair: %s' % ', '.join('%d %s' % (count, status) for status, count in sorted(counts.items())))


if 'ctx' in globals():
    # A repaired route is locked, so that nextpnr's router can never route
    # it short again.
    from nextpnrpy_ecp5 import STRENGTH_LOCKED, STRENGTH_WEAK
    run(ctx, STRENGTH_LOCKED, STRENGTH_WEAK)  # noqa: F821 (ctx is given by nextpnr)
