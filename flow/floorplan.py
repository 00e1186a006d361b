import os
import re
from collections import Counter, defaultdict

# CELL PREFIXES
# Instance paths of rtl/otdr_top.sv in the flattened netlist, with the
# region kind and the channel (from the pattern's group, or fixed). A pattern
# that matches no cell stops the run, so a renamed instance cannot leave its
# unit unconstrained without notice.
TDC_CHANNEL = r'^u_tdc\[(\d+)\]\.'
GROUPS = [
    ('tdc', TDC_CHANNEL, None),
    ('tdc', r'^u_window\[(\d+)\]\.', None),
    ('tdc', r'^u_sync_tracker\.', '8'),
    ('core', r'^u_hist\[(\d+)\]\.', None),
    ('core', r'^u_correctors\.u_corrector\[(\d+)\]\.', None),
    ('core', r'^u_correctors\.(?!u_corrector\[)', ''),
    ('ethernet', r'^u_eth\.', ''),
    ('control', r'^u_(reg_bus|watchdog|status|ref_monitor|oscillator_monitor|control_\w+)\.', ''),
]

# REGIONS
# Rectangles in tile columns and rows (x0, y0, x1, y1). A TDC channel's
# region is centred on the row of its own strip, so it follows the strip
# placement of the RTL.
TDC_HALF_HEIGHT = 10
TDC_LEFT_COLUMNS = (2, 50)
TDC_RIGHT_COLUMNS = (76, 124)
CORE_COLUMNS = (14, 113)
CORE_ROWS = (2, 93)
ETHERNET_BOX = (56, 2, 116, 24)
CONTROL_BOX = (2, 2, 60, 12)
LOGIC_ROWS = (2, 93)
MAXIMUM_FILL = 0.6              # a region grows until its cells fill no more of it

# Multipliers and I/O cells are left to the placer. DSP rows sit far from
# the lower strips, and pads and PLLs are already fixed by the LPF.
CONSTRAINED_TYPES = {'TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD'}
SLICES = 'ABCD'
STRICT = os.environ.get('FLOORPLAN_STRICT', '1') != '0'

# Regions are off unless FLOORPLAN_REGIONS is 1 (every unit) or tdc (the TDC
# channels, their windows and the sync tracker only). nextpnr 0.11 did not
# legalise this design with every cell in a region: HeAP gives up on clusters
# in a region, and the static placer ignores regions until strict
# legalisation, which then crawls. FLOORPLAN_CLUSTERS=free leaves every cell
# of a cluster (carry chain, LUT RAM, wide multiplexer, LUT and its flop)
# out of the regions, so only single LUTs and flops are held.
REGION_KINDS = {'0': set(), '1': {'tdc', 'core', 'ethernet', 'control'}, 'tdc': {'tdc'}}
REGIONS = REGION_KINDS[os.environ.get('FLOORPLAN_REGIONS', '0')]
CLUSTERS_FREE = os.environ.get('FLOORPLAN_CLUSTERS', 'follow') == 'free'


def cells_by_name():
    return {item.first: item.second for item in list(ctx.cells)}


def attributes(cell):
    # A value that looks like a bit string comes back with a trailing space.
    return {item.first: str(item.second).strip() for item in list(cell.attrs)}


def port_net(cell, port):
    for item in list(cell.ports):
        if item.first == port:
            return item.second.net
    return None


def next_slice(site):
    column, row, slice_name = site.split('/')
    letter = slice_name[-1]
    if letter == 'D':
        return 'X%d/%s/SLICEA' % (int(column[1:]) + 1, row)
    return '%s/%s/SLICE%s' % (column, row, SLICES[SLICES.index(letter) + 1])


def site_location(site):
    match = re.match(r'^X(\d+)/Y(\d+)/SLICE[A-D]$', site)
    if not match:
        raise Exception('floorplan: bad tdc_slice value %s' % site)
    return int(match.group(1)), int(match.group(2))


# STRIPS
# The delay line names the slice of every carry cell in its tdc_slice
# attribute. Each half of a cell goes to its COMB bel, the flop sampling its
# sum to the flop of the same half, and any carry cell that nextpnr added
# after the chain to the next slice along.
def fix_strips(cells, bel_names):
    fixed = {}
    for name, cell in cells.items():
        if cell.type != 'TRELLIS_COMB':
            continue
        site = attributes(cell).get('tdc_slice')
        if site is None:
            continue
        half = '0' if name.endswith('$CCU2_COMB0') else '1'
        fixed[name] = (site, half)

    pending = list(fixed)
    while pending:
        name = pending.pop()
        site, half = fixed[name]
        carry = port_net(cells[name], 'FCO')
        if carry is None:
            continue
        for user in list(carry.users):
            if user.port == 'FCI' and user.cell.name not in fixed:
                fixed[user.cell.name] = (site, '1') if half == '0' else (next_slice(site), '0')
                pending.append(user.cell.name)

    missing = sorted((name.startswith('$'), name, '%s.K%s' % fixed[name])
                     for name in fixed if '%s.K%s' % fixed[name] not in bel_names)
    if missing:
        _, name, bel = missing[0]
        raise Exception('floorplan: %d carry cells fall outside the fabric, for example %s at %s' %
                        (len(missing), name, bel))
    for name, (site, half) in sorted(fixed.items()):
        bel = '%s.K%s' % (site, half)
        cells[name].setAttr('BEL', bel)
        output = port_net(cells[name], 'F')
        if output is None:
            continue
        for user in list(output.users):
            if user.port == 'DI' and user.cell.type == 'TRELLIS_FF':
                user.cell.setAttr('BEL', '%s.FF%s' % (site, half))
    return fixed


# SECOND RANK
# The flop that retimes each tap goes to the same slot one row off the strip,
# on the side away from the switch sites. Left to the placer, these flops
# landed far from their strip, and the 4,608 tap nets were among the most
# congested in router2's heatmap. A slot that is taken or off the fabric
# leaves its flop to the placer.
def fix_second_rank(cells, bel_names):
    taken = set()
    taps = []
    for name, cell in cells.items():
        values = attributes(cell)
        bel = values.get('BEL')
        if bel is not None:
            taken.add(bel)
        if cell.type == 'TRELLIS_FF' and 'tdc_slice' in values:
            taken.update('%s.FF%d' % (values['tdc_slice'], flop) for flop in (0, 1))
        if cell.type == 'TRELLIS_FF' and 'tap_rank' in name and bel is not None:
            taps.append((name, bel))

    # nextpnr takes one clock per tile, so no second-rank flop may join a
    # tile that holds a fixed switch-select flop.
    for name, cell in cells.items():
        bel = attributes(cell).get('BEL', '')
        if cell.type == 'TRELLIS_FF' and re.search(r'\.(near|switch)_ff$', name) and bel:
            tile = bel.rsplit('/', 1)[0]
            taken.update('%s/SLICE%s.FF%d' % (tile, letter, flop) for letter in SLICES for flop in (0, 1))

    placed = 0
    for name, bel in sorted(taps):
        match = re.match(r'^X(\d+)/Y(\d+)/(SLICE[A-D])\.(FF[01])$', bel)
        if not match:
            continue
        column, row, slice_name, flop = int(match.group(1)), int(match.group(2)), match.group(3), match.group(4)
        output = port_net(cells[name], 'Q')
        if output is None:
            continue
        users = [user.cell for user in list(output.users)
                 if user.cell.type == 'TRELLIS_FF' and 'settle_rank' in user.cell.name]
        if len(users) != 1:
            continue
        for step in (1, -1):
            target = 'X%d/Y%d/%s.%s' % (column, row + step, slice_name, flop)
            if target in bel_names and target not in taken:
                users[0].setAttr('BEL', target)
                taken.add(target)
                placed += 1
                break
    return placed


# SWITCH SELECT
# The two flops that retime a strip's switch select each take their input
# through a LUT that carries the intended slice in tdc_slice, so fix_strips
# fixes the LUT and, through it, the flop. nextpnr-ecp5 refuses a BEL for a
# flop that no LUT of its slice feeds. The routed crossing between them is
# checked in the SDF, with the clock skew and set-up, against the 2.5 ns lag.
def select_flops(cells):
    return sum(1 for name, cell in cells.items()
               if cell.type == 'TRELLIS_FF' and re.search(r'\.(near|switch)_ff$', name)
               and 'BEL' in attributes(cell))


def strip_of(fixed, prefix):
    sites = [site_location(site) for name, (site, _) in fixed.items()
             if re.match(prefix, name) and '$CCU2_COMB' in name]
    if not sites:
        return None
    columns = [column for column, _ in sites]
    rows = {row for _, row in sites}
    if len(rows) != 1:
        raise Exception('floorplan: the strip under %s spans rows %s' % (prefix, sorted(rows)))
    return min(columns), max(columns), rows.pop()


# CALIBRATION MEMORIES
# Each channel's two calibration block RAMs go to the free EBR sites nearest
# the middle of its strip. Left to the placer, with the histogram engines
# taking most of the EBR rows, a channel's pair was often split across the
# die and its calibration logic followed one of them (fourteenth run, seeds
# 2 and 4).
def fix_calibration_memories(cells, bels, fixed):
    taken = {attributes(cell).get('BEL') for cell in cells.values()}
    sites = [(bel, x, y) for bel, kind, x, y in bels if kind == 'DP16KD']
    channels = sorted({int(match.group(1)) for match in
                       (re.match(TDC_CHANNEL + r'channel\.calibration\.', name) for name, cell in cells.items()
                        if cell.type == 'DP16KD') if match})
    if not channels:
        raise Exception('floorplan: no calibration block RAM found')
    placed = 0
    for channel in channels:
        prefix = TDC_CHANNEL.replace(r'(\d+)', str(channel))
        strip = strip_of(fixed, prefix)
        if strip is None:
            raise Exception('floorplan: TDC channel %d has no strip' % channel)
        home = ((strip[0] + strip[1]) // 2, strip[2])
        memories = sorted(name for name, cell in cells.items()
                          if cell.type == 'DP16KD' and re.match(prefix + r'channel\.calibration\.', name)
                          and 'BEL' not in attributes(cell))
        free = sorted((abs(x - home[0]) + abs(y - home[1]), bel) for bel, x, y in sites if bel not in taken)
        if len(free) < len(memories):
            raise Exception('floorplan: too few free EBR sites for the calibration of channel %d' % channel)
        for name, (_, bel) in zip(memories, free):
            cells[name].setAttr('BEL', bel)
            taken.add(bel)
            placed += 1
    return placed


# OUTPUT STAGES
# Each trigger and gate I/O register takes its data from a stage flop whose
# LUT and flop are fixed to one slice of the free tile nearest the pad, so
# the I/O cell is a short route from a flop. In the twenty-third run the
# placer put gate 7's output logic 110 columns from its pad. A tile that
# holds any fixed cell is passed over, because nextpnr takes one clock and
# one set of slice controls per tile.
OUTPUT_STAGE = r'^u_scheduler\.g_stage\[(\d+)\]\.stage_(lut|flop)$'
OUTPUT_STAGES = 9


def io_location(cells, flop):
    output = port_net(flop, 'Q')
    if output is None:
        raise Exception('floorplan: the output stage %s drives nothing' % flop.name)
    for user in list(output.users):
        name = user.cell.name
        for candidate in (name, name[:-len('$IOL')] if name.endswith('$IOL') else None):
            if candidate is None or candidate not in cells:
                continue
            bel = attributes(cells[candidate]).get('BEL')
            if bel:
                location = ctx.getBelLocation(bel)
                return location.x, location.y
    raise Exception('floorplan: no placed I/O cell takes the output stage %s' % flop.name)


def fix_output_stages(cells, bels):
    stages = defaultdict(dict)
    for name, cell in cells.items():
        match = re.match(OUTPUT_STAGE, name)
        if match:
            stages[int(match.group(1))][match.group(2)] = cell
    complete = [index for index in stages if set(stages[index]) == {'lut', 'flop'}]
    if len(complete) != OUTPUT_STAGES:
        raise Exception('floorplan: %d output stages found, %d expected' % (len(complete), OUTPUT_STAGES))

    busy = set()
    for cell in cells.values():
        bel = attributes(cell).get('BEL')
        if bel and '/SLICE' in bel:
            busy.add(bel.split('/SLICE')[0])
    tiles = sorted({(x, y) for bel, kind, x, y in bels if kind == 'TRELLIS_COMB'})

    placed = []
    for index in sorted(complete):
        lut, flop = stages[index]['lut'], stages[index]['flop']
        pad = io_location(cells, flop)
        free = [(abs(x - pad[0]) + abs(y - pad[1]), x, y) for x, y in tiles if 'X%d/Y%d' % (x, y) not in busy]
        if not free:
            raise Exception('floorplan: no free tile for the output stage %d' % index)
        _, x, y = min(free)
        busy.add('X%d/Y%d' % (x, y))
        lut.setAttr('BEL', 'X%d/Y%d/SLICEA.K0' % (x, y))
        flop.setAttr('BEL', 'X%d/Y%d/SLICEA.FF0' % (x, y))
        STAGE_TILES[index] = (x, y)
        placed.append('%d at X%d/Y%d for the pad at X%d/Y%d' % (index, x, y, pad[0], pad[1]))
    return placed


# SET REGISTERS
# Each gate's set register and next state register, with the LUT that feeds each, go to one slice
# of a free tile on the row of that gate's output stage. A gate whose pad lies on the side of the
# trigger's pad, where the placer keeps the scheduler, takes the tile nearest its stage. A gate on
# the other side takes the free tile nearest the last column, counted from the trigger's side,
# that the trigger side's second clock tap serves (FAR_SET_COLUMNS), so the route from the
# compares crosses a third of the die and the route on to the stage, flop to flop, the rest.
# The clock-tree estimate gives a flop the tiles from its tap, from its spine row and from the
# spine to the centre, so the clock reaches the columns of the middle taps (44 to 86) 0.8 to
# 1.6 ns before the die's edges. In the middle column the far gates' set terms came from the
# scheduler at the left edge with 1.0 to 1.6 ns of that skew against them, and gate 7's failed
# (8.149 and 8.069 ns on field seeds 1 and 3 of the fourth release 1.1 run), while every route on to
# a stage took less than 4.56 ns with setup and skew (field seed 1). At column 43 the skew from the edge is about a quarter
# of that and the route 20 columns shorter.
# Left to the placer, gate 5's set register lay 111 columns from its stage (field seed 3 of the
# seventh release run, 124.3 MHz). Beside every stage, the set terms of gates 4 to 7 crossed the
# die and every field seed missed clk_sample in nextpnr (eighth run). In the middle for every
# gate, each field seed met 139 to 143 MHz in nextpnr, but gates 0 and 3 took their set terms
# from the scheduler to the middle and back, and with the clock-tree estimate's 1.4 to 1.9 ns of
# skew into the middle of the die those paths failed setup by up to 0.5 ns (ninth run).
# Set in K0 and FF0, the next state in K1 and FF1; the next state's LUT takes the set flop's
# output inside the slice.
SET_REGISTER = r'^u_scheduler\.g_set\[(\d+)\]\.(set_lut|set_flop|next_lut|next_flop)$'
# Columns under the tap at column 31 (right of it) and at column 96 (left of it): the last columns
# before the middle taps' spans, from the left and from the right.
FAR_SET_COLUMNS = {'left': (31, 43), 'right': (87, 95)}
SET_REGISTERS = 8
TRIGGER_STAGE = 8
STAGE_TILES = {}


def fix_set_registers(cells, bels):
    gates = defaultdict(dict)
    for name, cell in cells.items():
        match = re.match(SET_REGISTER, name)
        if match:
            gates[int(match.group(1))][match.group(2)] = cell
    complete = [index for index in gates if set(gates[index]) == {'set_lut', 'set_flop', 'next_lut', 'next_flop'}]
    if len(complete) != SET_REGISTERS:
        raise Exception('floorplan: %d gate set registers found, %d expected' % (len(complete), SET_REGISTERS))

    busy = set()
    for cell in cells.values():
        bel = attributes(cell).get('BEL')
        if bel and '/SLICE' in bel:
            busy.add(bel.split('/SLICE')[0])
    tiles = sorted({(x, y) for bel, kind, x, y in bels if kind == 'TRELLIS_COMB'})

    placed = []
    if TRIGGER_STAGE not in STAGE_TILES:
        raise Exception('floorplan: the trigger has no fixed output stage')
    for index in sorted(complete):
        if index not in STAGE_TILES:
            raise Exception('floorplan: gate %d has no fixed output stage' % index)
        stage = STAGE_TILES[index]
        trigger_left = STAGE_TILES[TRIGGER_STAGE][0] < DIE_MIDDLE[0]
        trigger_side = trigger_left == (stage[0] < DIE_MIDDLE[0])
        if trigger_side:
            target, columns = stage, (0, 10 ** 6)
        else:
            columns = FAR_SET_COLUMNS['left' if trigger_left else 'right']
            target = (columns[1] if trigger_left else columns[0], stage[1])
        free = [(abs(x - target[0]) + abs(y - target[1]), x, y) for x, y in tiles
                if 'X%d/Y%d' % (x, y) not in busy and columns[0] <= x <= columns[1]]
        if not free:
            raise Exception('floorplan: no free tile for the set register of gate %d' % index)
        _, x, y = min(free)
        busy.add('X%d/Y%d' % (x, y))
        for cell_name, slot in (('set_lut', 'K0'), ('set_flop', 'FF0'), ('next_lut', 'K1'), ('next_flop', 'FF1')):
            gates[index][cell_name].setAttr('BEL', 'X%d/Y%d/SLICEA.%s' % (x, y, slot))
        placed.append('%d at X%d/Y%d for the stage at X%d/Y%d' % (index, x, y, stage[0], stage[1]))
    return placed


# SAFE-HOLD BRANCHES
# The first-level flop of each copy of the safe hold goes to a free tile
# near the middle of the die, with the pass-through LUT that lets nextpnr
# take its fixed place, so that the route from the synchronizer and the
# route on to the copy beside a pad each cross half the die at most. Left
# to the placer, the branch of gate 7 went to its pad, 7.86 ns of route
# from the synchronizer (field image, seed 3 of the twenty-fifth run).
HOLD_BRANCH = r'^u_safe_hold_copies\.g_copy\[(\d+)\]\.g_level\[0\]\.(flop|g_first\.g_through\.through)$'
HOLD_BRANCHES = 10
DIE_MIDDLE = (63, 47)


def fix_hold_branches(cells, bels):
    branches = defaultdict(dict)
    for name, cell in cells.items():
        match = re.match(HOLD_BRANCH, name)
        if match:
            branches[int(match.group(1))]['flop' if match.group(2) == 'flop' else 'lut'] = cell
    complete = [index for index in branches if set(branches[index]) == {'lut', 'flop'}]
    if len(complete) != HOLD_BRANCHES:
        raise Exception('floorplan: %d safe-hold branches found, %d expected' % (len(complete), HOLD_BRANCHES))

    busy = set()
    for cell in cells.values():
        bel = attributes(cell).get('BEL')
        if bel and '/SLICE' in bel:
            busy.add(bel.split('/SLICE')[0])
    free = sorted((abs(x - DIE_MIDDLE[0]) + abs(y - DIE_MIDDLE[1]), x, y)
                  for x, y in {(x, y) for bel, kind, x, y in bels if kind == 'TRELLIS_COMB'}
                  if 'X%d/Y%d' % (x, y) not in busy)
    if len(free) < HOLD_BRANCHES:
        raise Exception('floorplan: too few free tiles for the safe-hold branches')
    for index, (_, x, y) in zip(sorted(complete), free):
        branches[index]['lut'].setAttr('BEL', 'X%d/Y%d/SLICEA.K0' % (x, y))
        branches[index]['flop'].setAttr('BEL', 'X%d/Y%d/SLICEA.FF0' % (x, y))
    return len(complete)


# CLUSTERS
CLUSTER_PORTS = {
    'FCO': ('FCI',),
    'OFX': ('FXA', 'FXB'),
    'F': ('F1', 'DI'),
}


def cluster_members(cells, fixed):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[first] = second

    for name, cell in cells.items():
        if cell.type not in ('TRELLIS_COMB', 'TRELLIS_RAMW'):
            continue
        for item in list(cell.ports):
            port, info = item.first, item.second
            net = info.net
            if net is None or net.driver.cell is None or net.driver.cell.name != name:
                continue
            wanted = CLUSTER_PORTS.get(port)
            if wanted is None and re.match(r'^WA?DO\d$', port):
                wanted = ('WD', 'WAD0', 'WAD1', 'WAD2', 'WAD3')
            if wanted is None:
                continue
            for user in list(net.users):
                if user.port in wanted:
                    join(name, user.cell.name)

    members = defaultdict(list)
    for name in parent:
        members[find(name)].append(name)
    return [names for names in members.values() if not any(name in fixed for name in names)]


# REGION SETUP
def bel_capacity(bels, box):
    x0, y0, x1, y1 = box
    count = Counter()
    for bel, kind, x, y in bels:
        if x0 <= x <= x1 and y0 <= y <= y1:
            count[kind] += 1
    return count


def fits(demand, capacity):
    return all(demand[kind] <= (capacity[kind] if kind == 'DP16KD' else MAXIMUM_FILL * capacity[kind])
               for kind in demand)


def grow(bels, demand, box, both_ways=False):
    # Rows are added below (and above, for a strip's band) until the cells
    # fit, or the box reaches the edges of the fabric.
    x0, y0, x1, y1 = box
    y0, y1 = max(LOGIC_ROWS[0], y0), min(LOGIC_ROWS[1], y1)
    while not fits(demand, bel_capacity(bels, (x0, y0, x1, y1))):
        if y0 == LOGIC_ROWS[0] and y1 == LOGIC_ROWS[1]:
            break
        y1 = min(LOGIC_ROWS[1], y1 + 1)
        if both_ways:
            y0 = max(LOGIC_ROWS[0], y0 - 1)
    return x0, y0, x1, y1


def main():
    cells = cells_by_name()
    bels = []
    bel_names = set()
    for bel in list(ctx.getBels()):
        location = ctx.getBelLocation(bel)
        bel_names.add(bel)
        bels.append((bel, ctx.getBelType(bel), location.x, location.y))

    fixed = fix_strips(cells, bel_names)
    print('floorplan: %d cells of %d strips fixed' % (
        len(fixed), len({site.split('/')[1] for name, (site, _) in fixed.items() if '$CCU2_COMB' in name})))
    print('floorplan: %d second-rank flops fixed beside their strips' % fix_second_rank(cells, bel_names))
    print('floorplan: %d switch-select flops fixed beside their switches' % select_flops(cells))
    for line in fix_output_stages(cells, bels):
        print('floorplan: output stage %s' % line)
    for line in fix_set_registers(cells, bels):
        print('floorplan: set register of gate %s' % line)
    print('floorplan: %d safe-hold branches fixed in the middle of the die' % fix_hold_branches(cells, bels))
    print('floorplan: %d calibration block RAMs fixed beside their strips' %
          fix_calibration_memories(cells, bels, fixed))
    if not REGIONS:
        print('floorplan: regions left out (set FLOORPLAN_REGIONS=1 to apply them)')
        return

    owner = {}
    matched = Counter()
    for name, cell in cells.items():
        if cell.type not in CONSTRAINED_TYPES or name in fixed:
            continue
        if 'BEL' in attributes(cell):
            continue
        for kind, pattern, channel in GROUPS:
            match = re.match(pattern, name)
            if match:
                matched[pattern] += 1
                if kind in REGIONS:
                    owner[name] = (kind, channel if channel is not None else match.group(1))
                break

    # Cells that nextpnr packs together (carry chains, wide muxes, LUT RAM
    # and the flop beside its LUT) must share one region, or the placer
    # cannot legalise them. Cells it added itself have no prefix, so each
    # cluster takes the region of most of its named members.
    clusters = cluster_members(cells, fixed)
    moved = 0
    for members in clusters:
        if CLUSTERS_FREE:
            for name in members:
                if owner.pop(name, None) is not None:
                    moved += 1
            continue
        votes = Counter(owner[name] for name in members if name in owner)
        if not votes:
            continue
        chosen = votes.most_common(1)[0][0]
        for name in members:
            if name not in fixed and cells[name].type in CONSTRAINED_TYPES and owner.get(name) != chosen:
                owner[name] = chosen
                moved += 1
    print('floorplan: %d cells %s' % (moved, 'of clusters left free' if CLUSTERS_FREE else
                                      'follow the region of their cluster'))
    groups = defaultdict(list)
    for name, key in owner.items():
        groups[key].append(name)

    missing = [pattern for _, pattern, _ in GROUPS if matched[pattern] == 0]
    if missing:
        message = 'floorplan: no cell matches %s' % ', '.join(missing)
        if STRICT:
            raise Exception(message)
        print(message + ' (FLOORPLAN_STRICT=0, left unconstrained)')

    core_channels = sorted({int(index) for kind, index in groups if kind == 'core' and index != ''})
    band = (CORE_COLUMNS[1] - CORE_COLUMNS[0] + 1) / max(1, len(core_channels))

    for (kind, index), names in sorted(groups.items()):
        demand = Counter(cells[name].type for name in names)
        if kind == 'tdc':
            strip = strip_of(fixed, TDC_CHANNEL.replace(r'(\d+)', re.escape(index)))
            if strip is None:
                raise Exception('floorplan: TDC channel %s has no strip' % index)
            left = strip[0] <= TDC_LEFT_COLUMNS[0] + 2
            columns = TDC_LEFT_COLUMNS if left else TDC_RIGHT_COLUMNS
            row = strip[2]
            # The band grows until it holds the channel's block RAMs, since
            # some strip rows lie more than the half height from an EBR row.
            box = grow(bels, demand, (columns[0], row - TDC_HALF_HEIGHT, columns[1], row + TDC_HALF_HEIGHT),
                       both_ways=True)
        elif kind == 'core' and index == '':
            box = grow(bels, demand, (CORE_COLUMNS[0], CORE_ROWS[0], CORE_COLUMNS[1], CORE_ROWS[1]))
        elif kind == 'core':
            position = core_channels.index(int(index))
            x0 = CORE_COLUMNS[0] + int(round(position * band))
            x1 = CORE_COLUMNS[0] + int(round((position + 1) * band)) - 1
            box = grow(bels, demand, (x0, CORE_ROWS[0], x1, CORE_ROWS[1]))
        elif kind == 'ethernet':
            box = grow(bels, demand, ETHERNET_BOX)
        else:
            box = grow(bels, demand, CONTROL_BOX)
        region = '%s%s' % (kind, index)
        capacity = bel_capacity(bels, box)
        short = [kind_name for kind_name in demand if demand[kind_name] > capacity[kind_name]]
        if short:
            raise Exception('floorplan: region %s holds fewer %s than its cells need' % (region, ', '.join(short)))
        ctx.createRectangularRegion(region, *box)
        for name in names:
            ctx.constrainCellToRegion(name, region)
        print('floorplan: region %-10s X%d..%d Y%d..%d: %s' % (
            region, box[0], box[2], box[1], box[3],
            ', '.join('%s %d of %d' % (kind_name, demand[kind_name], capacity[kind_name])
                      for kind_name in sorted(demand))))


main()
