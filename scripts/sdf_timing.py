#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

# DESIGNED CROSSINGS
# A data crossing must end at the data input of a synchronizer's first
# register, found by the source file of the capturing flop and the register
# name in the flattened netlist. cdc_toggle and cdc_fifo cross through their
# own cdc_sync instances.
FIRST_REGISTERS = {
    'cdc_sync.sv': 'first',
    'cdc_handshake.sv': 'delivered',
}
FIRST_REGISTER_PINS = ('M', 'DI')

# Yosys names a flop after the shortest net that its output drives, so a
# delivered bit can carry the name of a net outside the handshake
# (u_status.clear). Such a flop counts as delivered only when it is launched
# from held of one handshake instance, since held feeds nothing else, and the
# flop is not named inside that instance.
SOURCE_REGISTERS = {
    'cdc_handshake.sv': 'held',
}

# The reset request clears every stage asynchronously, so a crossing into a
# reset synchronizer ends at the clear of any of its flops and nowhere else.
# The later stages are named after the reset they drive (rst_hist).
RESET_SYNCHRONIZERS = ('reset_sync.sv', 'reset_fanout.sv')

# Flops that sample an asynchronous input on purpose: the first rank of the
# TDC delay line. The switch select reaches them through the whole carry
# chain, which is longer than a period by design, and the blanking after each
# switch discards those samples, so paths into them are counted and not
# checked.
ASYNC_SAMPLING_FLOPS = {
    'tdc_delay_line.sv': 'tap_rank',
}

# Flops that take a value from a clock of the same PLL on purpose, with the
# lag of the capture clock: the switch select is retimed from clk_sample into
# clk_txc, which lags it by 2.5 ns (CLKOS3 at FPHASE 2), beside the switch.
# The routed delay, the clock skew of the estimate and the set-up time must
# fit in the lag. Where the routed netlist holds the PLL, the lag is read
# from it and must equal the stated one.
RELATED_CLOCK_FLOPS = {
    'tdc_delay_line.sv': ('switch_ff', 'clk_sample', 'clk_txc', 2500.0),
}

# LUT RAMs written in one domain and read in another, by the source file of
# the module that holds them and the memory name.
CROSSING_LUT_RAMS = {
    'cdc_fifo.sv': 'storage',
    'tdc_calibration.sv': 'snapshot',
    'corrector_array.sv': 'sync_copy|background_memory',
}

# Block RAMs with their two ports on different clocks.
CROSSING_BLOCK_RAMS = {
    'frame_buffer.sv': 'ram',
}

# Registers that the contract lets another domain read without a
# synchronizer, because they are held still while they are read. They break
# the rule that every crossing goes through rtl/cdc, so each one is listed
# as waived with its reason, and its routed delay must stay below the bound
# (in capture-clock periods).
HELD_REGISTERS = [
    (r'(^|\.)meta_hold(\[|_TRELLIS_FF|$)', 2, 'segment descriptors held under the buffer toggles (Ethernet unit, Crossings)'),
    (r'(^|\.)snapshot_(common|channel|background)(\[|_TRELLIS_FF|$)', 2, 'dwell snapshot held until every corrector is done (interface, Dwell snapshot)'),
    (r'(^|\.)dark_count(\[|_TRELLIS_FF|$)', 2, 'dark counts held from a commit to the next (interface, Dwell snapshot)'),
]

# Same-clock hold exceptions. A capture register whose enable is high only at
# edges where every register of its data cone keeps its value cannot take a
# new value too early, whatever the skew, so its hold check is left out and
# counted. An exception holds for a data pin (M or DI) of a capture matching
# the first pattern whose whole cone is launched by registers matching the
# second; any other launch in the cone keeps the check. Each one has a
# testbench assertion of the rule it rests on (timing chapter, Hold
# exceptions).
HOLD_EXCEPTIONS = [
    (r'^u_scheduler\.loaded_(channel|global)(\[|_TRELLIS_FF|$)', r'^u_config_crossing\.delivered(\[|_TRELLIS_FF|$)',
     'the crossing never delivers at an edge that loads the configuration set (scheduler, asserted in otdr_top)'),
    (r'^u_scheduler\.snapshot_channel(\[|_TRELLIS_FF|$)', r'^u_scheduler\.loaded_(channel|global)(\[|_TRELLIS_FF|$)',
     'the configuration set never loads at a boundary, when the snapshot takes it (scheduler, asserted in gate_scheduler)'),
]
HOLD_EXCEPTION_PINS = ('M', 'DI')

# Registers cleared at once by a signal from another domain. The clear must
# reach them asynchronously within what the 1 us fault bound leaves after
# the slowest detection (reference lost, 0.894 us), rounded down. The
# release cannot be seen here, and the top-level testbench checks it.
ASYNC_CLEARS = [
    (r'^(gate_p\[\d+\]|trig_p)\$tr_io\$IOL$', 'trigger and gates cleared by the safety fault (interface, Top-level ports)'),
    (r'^u_scheduler\.g_stage\[\d+\]\.stage_flop$',
     'output stages, cleared with their I/O registers and low at every release (control chapter, Watchdog)'),
]
SAFETY_CLEAR_PS = 100000.0
LASER_ENABLE = 'laser_en'

# OUTPUTS AND INTERFACES WITH A BUDGET
GATE_PORTS = ['gate_p[%d]' % channel for channel in range(8)] + ['trig_p']
RGMII_TX_DATA = ['eth_txd[%d]' % bit for bit in range(4)] + ['eth_tx_ctl']
RGMII_TX_CLOCK = 'eth_txc'
RGMII_RX_DATA = ['eth_rxd[%d]' % bit for bit in range(4)] + ['eth_rx_ctl']
RGMII_RX_CLOCK = 'eth_rxc'

# GATE SKEW LIMIT
# With RTT in whole cycles the host can give every gate a lead over its
# window of t to t + 8 ns, for the t that the detector's settling and the
# delays it does not measure need. Keeping t within one cycle keeps every
# gate from opening more than a cycle before its pre-roll, so the assumed
# figures below leave the rest of the cycle to the nine outputs' spread.
GATE_LEAD_PS = 8000.0
DETECTOR_SETTLING_PS = 4000.0
BOARD_SKEW_PS = 1000.0          # gate pairs and cables to the shelf
ROUND_TRIP_ERROR_PS = 1000.0    # the host's round-trip figure, sync jitter included
GATE_SKEW_LIMIT_PS = GATE_LEAD_PS - DETECTOR_SETTLING_PS - BOARD_SKEW_PS - ROUND_TRIP_ERROR_PS

# RGMII version 2.0 timing table, as published by the PHY vendors. These are
# the PHY's side of the budget and are marked as assumed wherever they are used.
RGMII_CYCLE_PS = 8000
RGMII_TX_SETUP_PS = 1200        # TsetupT, integrated delay at the transmitter
RGMII_TX_HOLD_PS = 1200         # TholdT
RGMII_RX_SETUP_PS = 1000        # TsetupR, integrated delay in the PHY
RGMII_RX_HOLD_PS = 1000         # TholdR

# ASSUMED FIGURES
# The Trellis database has no delay for any pip of the global clock network,
# and nextpnr gives each one a 50 ps placeholder. We take the per-tile delay
# of a global wire to be that of a span-6 wire in the database, and a buffer
# stage of the tree to cost the placeholder.
GLOBAL_STAGE_PS = 50.0
SPAN6_CLASSES = ('span6hw_to_span6hw_w6', 'span6he_to_span6he_e6')

# No document we hold gives the DELAYG step, so the receive margins are taken
# at the worst end of a range around the usual 25 ps.
DELAYG_STEP_PS = 25.0
DELAYG_STEP_RANGE_PS = (20.0, 30.0)
DELAYG_MAX_STEPS = 127

TRELLIS_DB = os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database')


class SdfError(Exception):
    pass


# SDF READER
NAME = r'((?:\\.|[^\s()\\])+)'
TRIPLE = r'\(([^()]*)\)'
PORT = r'(?:\((posedge|negedge)\s+' + NAME + r'\)|' + NAME + r')'

OPEN_FORMS = {'DELAYFILE': None, 'CELL': 'DELAYFILE', 'DELAY': 'CELL', 'ABSOLUTE': 'DELAY', 'TIMINGCHECK': 'CELL'}
HEADER_RE = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE)\b[^()]*\)$')
TIMESCALE_RE = re.compile(r'^\(TIMESCALE\s+(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)\)$')
CELLTYPE_RE = re.compile(r'^\(CELLTYPE\s+"([^"]*)"\)$')
INSTANCE_RE = re.compile(r'^\(INSTANCE\s*' + NAME + r'?\s*\)$')
INTERCONNECT_RE = re.compile(r'^\(INTERCONNECT\s+' + NAME + r'\s+' + NAME + r'\s+' + TRIPLE + r'(?:\s*' + TRIPLE + r')?\s*\)$')
IOPATH_RE = re.compile(r'^\(IOPATH\s+' + PORT + r'\s+' + NAME + r'\s+' + TRIPLE + r'(?:\s*' + TRIPLE + r')?\s*\)$')
SETUPHOLD_RE = re.compile(r'^\(SETUPHOLD\s+' + PORT + r'\s+' + PORT + r'\s+' + TRIPLE + r'\s+' + TRIPLE + r'\s*\)$')
SINGLE_CHECK_RE = re.compile(r'^\((SETUP|HOLD)\s+' + PORT + r'\s+' + PORT + r'\s+' + TRIPLE + r'\s*\)$')
SCALE_PS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1e6}


ESCAPE_RE = re.compile(r'\\(.)')


def unescape(name):
    # Without an escaped backslash, every backslash escapes the next
    # character, and a plain replace is many times faster than the pattern.
    if '\\' not in name:
        return name
    if '\\\\' not in name:
        return name.replace('\\', '')
    return ESCAPE_RE.sub(lambda match: match.group(1), name)


def split_pin(token):
    position = token.rfind('/')
    while position >= 0:
        backslashes = 0
        while position - backslashes > 0 and token[position - backslashes - 1] == '\\':
            backslashes += 1
        if backslashes % 2 == 0:
            return unescape(token[:position]), unescape(token[position + 1:])
        position = token.rfind('/', 0, position - backslashes)
    raise ValueError(token)


def parse_triple(text, scale):
    text = text.strip()
    if not text:
        return None
    parts = text.split(':')
    if len(parts) == 1:
        parts = parts * 3
    if len(parts) != 3:
        raise ValueError(text)
    values = [float(part) * scale if part.strip() else None for part in parts]
    if values[0] is None or values[2] is None:
        raise ValueError(text)
    return values


def port_name(match_groups):
    edge, edged_name, bare_name = match_groups
    return edge, unescape(edged_name if edged_name is not None else bare_name)


class Sdf:
    def __init__(self):
        self.cells = {}
        self.iopaths = []
        self.interconnects = []
        self.checks = []
        self.scale = None


def read_sdf(path):
    if not os.path.isfile(path):
        raise SdfError('%s: no such file' % path)
    sdf = Sdf()
    stack = []
    cell_type = None
    instance = None
    has_header = False

    def fail(number, message):
        raise SdfError('%s:%d: %s' % (path, number, message))

    def delay_pair(number, first, second):
        if sdf.scale is None:
            fail(number, 'delay before TIMESCALE')
        try:
            rise = parse_triple(first, sdf.scale)
            fall = parse_triple(second, sdf.scale) if second is not None else rise
        except ValueError:
            fail(number, 'bad delay triple')
        if rise is None or fall is None:
            fail(number, 'empty delay triple')
        return min(rise[0], fall[0]), max(rise[2], fall[2])

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            context = stack[-1] if stack else None

            if line == ')':
                if not stack:
                    fail(number, 'unbalanced closing parenthesis')
                closed = stack.pop()
                if closed == 'CELL':
                    if cell_type is None or instance is None:
                        fail(number, 'CELL without CELLTYPE or INSTANCE')
                    sdf.cells[instance] = cell_type
                continue

            if line.startswith('(') and line[1:] in OPEN_FORMS:
                form = line[1:]
                if OPEN_FORMS[form] != context:
                    fail(number, '%s inside %s' % (form, context))
                if form == 'DELAYFILE':
                    has_header = True
                if form == 'CELL':
                    cell_type = None
                    instance = None
                stack.append(form)
                continue

            if context == 'DELAYFILE':
                match = TIMESCALE_RE.match(line)
                if match:
                    sdf.scale = float(match.group(1)) * SCALE_PS[match.group(2)]
                    continue
                if HEADER_RE.match(line):
                    continue

            if context == 'CELL':
                match = CELLTYPE_RE.match(line)
                if match:
                    cell_type = match.group(1)
                    continue
                match = INSTANCE_RE.match(line)
                if match:
                    instance = unescape(match.group(1) or '')
                    continue

            if context == 'ABSOLUTE':
                match = INTERCONNECT_RE.match(line)
                if match:
                    try:
                        source = split_pin(match.group(1))
                        target = split_pin(match.group(2))
                    except ValueError:
                        fail(number, 'INTERCONNECT end without a pin')
                    low, high = delay_pair(number, match.group(3), match.group(4))
                    sdf.interconnects.append((source, target, low, high))
                    continue
                match = IOPATH_RE.match(line)
                if match:
                    _, source = port_name(match.group(1, 2, 3))
                    low, high = delay_pair(number, match.group(5), match.group(6))
                    sdf.iopaths.append((instance, source, unescape(match.group(4)), low, high))
                    continue

            if context == 'TIMINGCHECK':
                match = SETUPHOLD_RE.match(line)
                if match:
                    _, data = port_name(match.group(1, 2, 3))
                    edge, clock = port_name(match.group(4, 5, 6))
                    try:
                        setup = parse_triple(match.group(7), sdf.scale)
                        hold = parse_triple(match.group(8), sdf.scale)
                    except (ValueError, TypeError):
                        fail(number, 'bad SETUPHOLD triple')
                    if setup is None or hold is None:
                        fail(number, 'empty SETUPHOLD triple')
                    sdf.checks.append((instance, data, clock, edge or 'posedge', setup[2], hold[2]))
                    continue
                match = SINGLE_CHECK_RE.match(line)
                if match:
                    _, data = port_name(match.group(2, 3, 4))
                    edge, clock = port_name(match.group(5, 6, 7))
                    try:
                        value = parse_triple(match.group(8), sdf.scale)
                    except (ValueError, TypeError):
                        fail(number, 'bad %s triple' % match.group(1))
                    if value is None:
                        fail(number, 'empty %s triple' % match.group(1))
                    setup, hold = (value[2], 0.0) if match.group(1) == 'SETUP' else (0.0, value[2])
                    sdf.checks.append((instance, data, clock, edge or 'posedge', setup, hold))
                    continue

            fail(number, 'unparsed line: %s' % line[:100])

    if stack:
        raise SdfError('%s: file ends inside %s' % (path, stack[-1]))
    missing = []
    if not has_header:
        missing.append('DELAYFILE')
    if sdf.scale is None:
        missing.append('TIMESCALE')
    if not sdf.cells:
        missing.append('CELL')
    if not sdf.interconnects:
        missing.append('INTERCONNECT')
    if not sdf.iopaths:
        missing.append('IOPATH')
    if not sdf.checks:
        missing.append('TIMINGCHECK SETUPHOLD')
    if missing:
        raise SdfError('%s: no %s section' % (path, ', no '.join(missing)))
    return sdf


# NETLIST AND DATABASE
def read_netlist(path):
    if not os.path.isfile(path):
        raise SdfError('%s: no such file' % path)
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get('modules', {})
    tops = [module for module in modules.values() if int(module.get('attributes', {}).get('top', '0'), 2)]
    if len(tops) != 1:
        tops = [module for module in modules.values() if module.get('cells')]
    if len(tops) != 1:
        raise SdfError('%s: cannot tell the top module' % path)
    return tops[0]


def source_file(cell):
    source = cell.get('attributes', {}).get('src', '')
    first = source.split('|')[0].split(':')[0]
    return os.path.basename(first) if first.endswith('.sv') else None


def source_line(cell):
    source = cell.get('attributes', {}).get('src', '')
    match = re.match(r'^[^|:]+\.sv:(\d+)\.', source)
    return int(match.group(1)) if match else None


RTL_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl')


def register_blocks(path, register):
    # Lines of the always_ff blocks that assign the register in rtl/.../path.
    # Yosys names a flop after the net its output drives, which can be a
    # port of the parent, so the name alone does not find every flop of it.
    found = set()
    for folder, _, files in os.walk(RTL_ROOT):
        if path not in files:
            continue
        block = None
        with open(os.path.join(folder, path)) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r'\balways_ff\b', line):
                    block = number
                elif block and re.match(r'^\s*(if .*\)\s*)?(else\s+)?' + register + r'\b[^=]*<=', line):
                    found.add(block)
    return found


def read_database(root):
    path = os.path.join(root, 'ECP5', 'timing', 'speed_8')
    try:
        with open(os.path.join(path, 'cells.json')) as handle:
            cells = json.load(handle)
        with open(os.path.join(path, 'interconnect.json')) as handle:
            interconnect = json.load(handle)
        with open(os.path.join(root, 'ECP5', 'LFE5U-85F', 'globals.json')) as handle:
            globals_ = json.load(handle)
    except OSError as error:
        raise SdfError('Trellis database: %s' % error)
    return cells, interconnect, globals_


def cell_arc(cells, key, source, target):
    for entry in cells.get(key, []):
        if entry.get('type') == 'IOPath' and entry['from_pin'] == source and entry['to_pin'] == target:
            return min(entry['rising'][0], entry['falling'][0]), max(entry['rising'][2], entry['falling'][2])
    raise SdfError('Trellis database has no %s arc %s -> %s' % (key, source, target))


def cell_check(cells, key, pin, clock):
    for entry in cells.get(key, []):
        if entry.get('type') == 'SetupHold' and entry['pin'] == pin and entry['clock'][1] == clock:
            return entry['setup'][2], entry['hold'][2]
    raise SdfError('Trellis database has no %s check on %s' % (key, pin))


# TIMING GRAPH
class Graph:
    def __init__(self, sdf, netlist, database_cells):
        self.sdf = sdf
        self.pins = {}
        self.names = []
        self.edges = defaultdict(list)
        self.driver = {}
        self.notes = []
        cells = netlist['cells']

        for source, target, low, high in sdf.interconnects:
            self.driver[target] = source

        # clock pins and their global buffers
        self.clock_pins = set()
        for instance, _, clock, _, _, _ in sdf.checks:
            self.clock_pins.add((instance, clock))
        for source, target, _, _ in sdf.interconnects:
            if sdf.cells.get(source[0]) == 'DCCA' and target not in self.clock_pins:
                if sdf.cells.get(target[0]) in ('DCCA', 'EHXPLLL'):
                    continue
                if target[1] in ('CLK', 'WCK', 'CLKA', 'CLKB', 'CLK0', 'CLK1', 'CLK2', 'CLK3', 'SCLK', 'ECLK'):
                    self.clock_pins.add(target)
        self.domain = {}
        self.unbuffered = []
        for pin in self.clock_pins:
            source = self.driver.get(pin)
            if source is None:
                self.domain[pin] = 'undriven'
                self.unbuffered.append((pin, None))
            elif sdf.cells.get(source[0]) == 'DCCA':
                self.domain[pin] = source[0]
            else:
                self.domain[pin] = '%s/%s' % source
                self.unbuffered.append((pin, source))
        self.clock_links = {}
        for source, target, low, high in sdf.interconnects:
            if target in self.clock_pins:
                self.clock_links[target] = (low, high)
        self.clock_as_data = defaultdict(int)
        for source, target, _, _ in sdf.interconnects:
            if sdf.cells.get(source[0]) == 'DCCA' and target not in self.clock_pins:
                if sdf.cells.get(target[0]) not in ('DCCA', 'EHXPLLL'):
                    self.clock_as_data[source[0]] += 1

        # launch arcs
        self.launches = []
        launched = set()
        for instance, source, target, low, high in sdf.iopaths:
            if (instance, source) in self.clock_pins:
                self.launches.append((instance, source, target, low, high, 'register'))
                launched.add(instance)
        write_to_read = cell_arc(database_cells, 'SDPRAME', 'WCK', 'F0')
        for instance, kind in sdf.cells.items():
            if kind == 'TRELLIS_COMB' and (instance, 'WCK') in self.clock_pins and instance not in launched:
                mode = cells.get(instance, {}).get('parameters', {}).get('MODE')
                if mode != 'DPRAM':
                    raise SdfError('%s has a write clock but is not a DPRAM' % instance)
                self.launches.append((instance, 'WCK', 'F', write_to_read[0], write_to_read[1], 'lutram'))

        # data edges
        skip = ('DCCA', 'EHXPLLL')
        for source, target, low, high in sdf.interconnects:
            if target in self.clock_pins or sdf.cells.get(source[0]) in skip:
                continue
            self.edges[self.pin(source)].append((self.pin(target), low, high))
        for instance, source, target, low, high in sdf.iopaths:
            if (instance, source) in self.clock_pins or sdf.cells.get(instance) in skip:
                continue
            self.edges[self.pin((instance, source))].append((self.pin((instance, target)), low, high))

    def pin(self, key):
        index = self.pins.get(key)
        if index is None:
            index = len(self.names)
            self.pins[key] = index
            self.names.append(key)
        return index

    def reverse(self):
        sources = defaultdict(list)
        for node, targets in self.edges.items():
            for target, low, high in targets:
                sources[target].append((node, low, high))
        return sources

    def propagate(self, clock_at, launch_class=None):
        # Arrivals are kept per launch domain and launch kind, as the earliest
        # and latest arrival in each corner of the clock arrival, followed by
        # the launches they came from and one launch of each class that
        # reaches the pin. clock_at gives the clock arrival at a clock pin in
        # every corner, and launch_class(instance, kind) the class of a launch.
        arrival = defaultdict(dict)
        for instance, clock, output, low, high, kind in self.launches:
            tag = (self.domain[(instance, clock)], kind)
            node = self.pin((instance, output))
            offsets = list(clock_at((instance, clock)))
            launches = {launch_class(instance, kind) if launch_class else None: instance}
            merge(arrival[node], tag, offsets + offsets + [instance] * (2 * CORNERS) + [launches], low, high)

        reachable = set()
        queue = deque(arrival.keys())
        reachable.update(queue)
        while queue:
            node = queue.popleft()
            for target, _, _ in self.edges.get(node, ()):
                if target not in reachable:
                    reachable.add(target)
                    queue.append(target)
        incoming = defaultdict(int)
        for node in reachable:
            for target, _, _ in self.edges.get(node, ()):
                incoming[target] += 1
        ready = deque(node for node in reachable if incoming[node] == 0)
        visited = 0
        while ready:
            node = ready.popleft()
            visited += 1
            here = arrival.get(node)
            for target, low, high in self.edges.get(node, ()):
                if here:
                    there = arrival[target]
                    for tag, entry in here.items():
                        merge(there, tag, entry, low, high)
                incoming[target] -= 1
                if incoming[target] == 0:
                    ready.append(target)
        if visited != len(reachable):
            stuck = sorted(self.names[node] for node in reachable if incoming[node] > 0)[:5]
            raise SdfError('combinational loop through %d pins, for example %s' %
                           (len(reachable) - visited, ', '.join('%s/%s' % pin for pin in stuck)))
        return arrival


# Corners of the clock arrival: equal at every flop, and the clock-tree
# estimate at the low and at the high per-tile figure.
CORNERS = 3
EQUAL, FAST, SLOW = range(CORNERS)
CORNER_NAMES = ('equal arrival', 'low per-tile figure', 'high per-tile figure')
EARLY, LATE, EARLY_FROM, LATE_FROM, LAUNCHES = 0, CORNERS, 2 * CORNERS, 3 * CORNERS, 4 * CORNERS


def merge(table, tag, source, low, high):
    entry = table.get(tag)
    if entry is None:
        table[tag] = [source[0] + low, source[1] + low, source[2] + low,
                      source[3] + high, source[4] + high, source[5] + high] + source[6:]
        return
    for corner in range(CORNERS):
        early = source[corner] + low
        if early < entry[corner]:
            entry[corner] = early
            entry[EARLY_FROM + corner] = source[EARLY_FROM + corner]
        late = source[LATE + corner] + high
        if late > entry[LATE + corner]:
            entry[LATE + corner] = late
            entry[LATE_FROM + corner] = source[LATE_FROM + corner]

    # The class tables are shared between pins, so a new class makes a new table.
    launches = source[LAUNCHES]
    if launches is not entry[LAUNCHES] and not launches.keys() <= entry[LAUNCHES].keys():
        entry[LAUNCHES] = {**launches, **entry[LAUNCHES]}


def clock_name(domain):
    name = domain
    for prefix in ('$gbuf$', '$glbnet$'):
        if name.startswith(prefix):
            name = name[len(prefix):]
    # A clock on no global buffer is named by the pad output that drives it.
    return name.replace('$TRELLIS_IO_IN', '').replace('$tr_io/O', '')


# CROSSING CLASSES
class Classifier:
    def __init__(self, netlist):
        self.cells = netlist['cells']
        self.blocks = {}
        self.files_under = defaultdict(set)
        for name, cell in self.cells.items():
            path = source_file(cell)
            if path is None:
                continue
            parts = name.split('.')
            for depth in range(1, len(parts)):
                self.files_under['.'.join(parts[:depth])].add(path)

    def flop_of(self, instance, table):
        cell = self.cells.get(instance, {})
        path = source_file(cell)
        register = table.get(path)
        if register is None:
            return None
        leaf = instance.split('.')[-1]
        if re.match(register + r'(\[|_TRELLIS_FF|$)', leaf):
            return path
        key = (path, register)
        if key not in self.blocks:
            self.blocks[key] = register_blocks(path, register)
        if cell.get('type') == 'TRELLIS_FF' and source_line(cell) in self.blocks[key]:
            return path
        return None

    def synchronizer(self, instance, pin, launches):
        # The synchronizer a crossing into pin ends in, or the reason it is
        # refused when the flop belongs to one.
        cell = self.cells.get(instance, {})
        path = source_file(cell)
        if cell.get('type') != 'TRELLIS_FF':
            return None, None

        if path in RESET_SYNCHRONIZERS:
            if pin != 'LSR':
                return None, 'ends in %s at %s, not at its asynchronous clear' % (path, pin)
            if cell.get('parameters', {}).get('SRMODE') != 'ASYNC':
                return None, 'the clear of %s is not asynchronous' % instance
            return path, None

        register = FIRST_REGISTERS.get(path)
        if register is None:
            return None, None
        if pin not in FIRST_REGISTER_PINS:
            return None, 'ends in %s at %s, not at the data input of %s' % (path, pin, register)
        if re.match(register + r'(\[|_TRELLIS_FF|$)', instance.split('.')[-1]):
            return path, None
        owner = self.source_instance(launches, path)
        if owner and not instance.startswith(owner + '.'):
            return path + ', by its launch', None
        refused = 'ends in %s past its first register %s' % (path, register)
        sources = [self.source_register(launch) for launch in launches]
        first = next((found for found in sources if found and found[0] == path), None)
        if first and owner is None:
            stranger = launches[next(index for index, found in enumerate(sources) if found != first)]
            refused += ', and %s in the cone is not %s of %s' % (stranger, SOURCE_REGISTERS[path], first[1])
        return None, refused

    def source_instance(self, launches, path):
        # The one instance whose source register launches every path.
        owners = set()
        for launch in launches:
            found = self.source_register(launch)
            if found is None or found[0] != path:
                return None
            owners.add(found[1])
        return owners.pop() if len(owners) == 1 else None

    def source_register(self, instance):
        path = source_file(self.cells.get(instance, {}))
        register = SOURCE_REGISTERS.get(path)
        owner, _, leaf = instance.rpartition('.')
        if register is None or not re.match(register + r'(\[|_TRELLIS_FF|$)', leaf):
            return None
        return path, owner

    def launch_class(self, instance, kind):
        # Launches of one class are alike in every test that a crossing
        # applies to its launches, so one launch of each class stands for all.
        if kind == 'lutram':
            return kind, self.memory(instance, CROSSING_LUT_RAMS)
        held = self.held(instance)
        return kind, held[2] if held else None, self.source_register(instance)

    def async_sampling(self, instance):
        return self.flop_of(instance, ASYNC_SAMPLING_FLOPS)

    def related_clock(self, instance, launch_clock, capture_clock):
        table = {path: entry[0] for path, entry in RELATED_CLOCK_FLOPS.items()}
        path = self.flop_of(instance, table)
        if path is None:
            return None
        _, launch, capture, lag = RELATED_CLOCK_FLOPS[path]
        if (launch, capture) != (launch_clock, capture_clock):
            return None
        return path, lag

    def memory(self, instance, table):
        # An inferred memory ends in its name and two indices, an instance
        # in its own name.
        base = instance.split('$')[0]
        match = re.match(r'^(.*)\.([^.]+)\.\d+\.\d+$', base) or re.match(r'^(.*)\.([^.]+)$', base)
        if not match:
            return None
        owner, memory = match.groups()
        files = set(self.files_under.get(owner, ()))
        files.add(source_file(self.cells.get(base, {})))
        for path, name in table.items():
            if path in files and re.fullmatch(name, memory):
                return path
        return None

    def async_clear(self, instance):
        parameters = self.cells.get(instance, {}).get('parameters', {})
        if parameters.get('SRMODE') != 'ASYNC':
            return None
        for pattern, reason in ASYNC_CLEARS:
            if re.search(pattern, instance):
                return reason
        return None

    def held(self, instance):
        for index, (pattern, periods, reason) in enumerate(HELD_REGISTERS):
            if re.search(pattern, instance):
                return periods, reason, index
        return None


# CHECKS
def analyse(sdf, netlist, database, periods, options):
    cells_db = database[0]
    graph = Graph(sdf, netlist, cells_db)
    clock_at = ClockArrival(netlist, graph, database)
    classifier = Classifier(netlist)
    arrival = graph.propagate(clock_at, classifier.launch_class)
    launch_at = {}
    for instance, clock, _, _, _, _ in graph.launches:
        launch_at.setdefault((instance, graph.domain[(instance, clock)]), clock_at((instance, clock)))

    capture = {}
    for instance, data, clock, edge, setup, hold in sdf.checks:
        key = (instance, data, clock)
        if key in capture:
            old = capture[key]
            capture[key] = (edge, max(old[1], setup), max(old[2], hold))
        else:
            capture[key] = (edge, setup, hold)

    excepted = hold_exceptions(graph, capture)

    def path(entry, side, corner, at, domain, target):
        launch = entry[side + 2 * CORNERS + corner]
        launched = launch_at[(launch, domain)][corner]
        return {'from': launch, 'to': target, 'delay': entry[side + corner] - launched,
                'skew': at[corner] - launched, 'corner': CORNER_NAMES[corner]}

    per_clock = {}
    pin_hold = {}
    hold_walks = []
    endpoints = defaultdict(dict)
    crossings = []
    sampled = defaultdict(int)
    for (instance, data, clock), (edge, setup, hold) in capture.items():
        node = graph.pins.get((instance, data))
        if node is None or node not in arrival:
            continue
        domain = graph.domain.get((instance, clock), 'undriven')
        if classifier.async_sampling(instance):
            sampled[clock_name(domain)] += 1
            continue
        for tag, entry in arrival[node].items():
            launch_domain = tag[0]
            if launch_domain != domain:
                crossings.append(classify(classifier, sdf, tag, domain, instance, data, clock, entry, setup,
                                          clock_at, launch_at, periods))
                continue
            at = clock_at((instance, clock))
            target = '%s/%s' % (instance, data)
            clock_entry = per_clock.get(domain)
            if clock_entry is None:
                clock_entry = per_clock[domain] = {
                    'clock': clock_name(domain), 'paths': 0, 'worst_hold': None, 'worst_hold_equal': None,
                    'hold_failures': [], 'hold_failures_equal': 0, 'worst_setup': None, 'worst_setup_equal': None}
            clock_entry['paths'] += 1

            # hold
            reason = excepted.get((instance, data))
            if reason is not None:
                corner = FAST if entry[EARLY + FAST] - at[FAST] <= entry[EARLY + SLOW] - at[SLOW] else SLOW
                slack = entry[EARLY + corner] - at[corner] - hold
                listed = clock_entry.setdefault('hold_excepted', {}).setdefault(
                    reason, {'reason': reason, 'paths': 0, 'worst': None})
                listed['paths'] += 1
                if listed['worst'] is None or slack < listed['worst']['slack']:
                    listed['worst'] = dict(path(entry, EARLY, corner, at, domain, target), slack=slack, hold=hold)
            slack = entry[EARLY] - hold if reason is None else None
            if slack is None:
                pass
            elif clock_entry['worst_hold_equal'] is None or slack < clock_entry['worst_hold_equal']['slack']:
                clock_entry['worst_hold_equal'] = {'slack': slack, 'from': entry[EARLY_FROM], 'to': target,
                                                   'delay': entry[EARLY], 'hold': hold}
            if slack is not None and slack < 0:
                clock_entry['hold_failures_equal'] += 1
            if reason is None:
                corner = FAST if entry[EARLY + FAST] - at[FAST] <= entry[EARLY + SLOW] - at[SLOW] else SLOW
                slack = entry[EARLY + corner] - at[corner] - hold
                if clock_entry['worst_hold'] is None or slack < clock_entry['worst_hold']['slack']:
                    clock_entry['worst_hold'] = dict(path(entry, EARLY, corner, at, domain, target),
                                                     slack=slack, hold=hold)
                key = (instance, data)
                if key not in pin_hold or slack < pin_hold[key]:
                    pin_hold[key] = slack
                if slack < 0:
                    clock_entry['hold_failures'].append(dict(path(entry, EARLY, corner, at, domain, target),
                                                             slack=slack, hold=hold))
                    hold_walks.append((clock_entry['hold_failures'][-1], node, tag, corner))

            # setup
            required = entry[LATE] + setup
            if clock_entry['worst_setup_equal'] is None or required > clock_entry['worst_setup_equal']['required']:
                clock_entry['worst_setup_equal'] = {'required': required, 'from': entry[LATE_FROM], 'to': target,
                                                    'delay': entry[LATE], 'setup': setup}
            corner = FAST if entry[LATE + FAST] - at[FAST] >= entry[LATE + SLOW] - at[SLOW] else SLOW
            required = entry[LATE + corner] - at[corner] + setup
            if clock_entry['worst_setup'] is None or required > clock_entry['worst_setup']['required']:
                clock_entry['worst_setup'] = dict(path(entry, LATE, corner, at, domain, target),
                                                  required=required, setup=setup)
            known = endpoints[domain].get(target)
            if known is None or required > known[0]:
                endpoints[domain][target] = (required, node, tag, corner, at, setup)

    block_rams = []
    clock_domains = defaultdict(set)
    for pin in graph.clock_pins:
        clock_domains[pin[0]].add(graph.domain[pin])
    for instance, kind in sorted(sdf.cells.items()):
        if kind != 'DP16KD':
            continue
        domains = sorted(clock_domains[instance])
        if len(domains) > 1:
            designed = classifier.memory(instance, CROSSING_BLOCK_RAMS)
            block_rams.append({'ram': instance, 'clocks': [clock_name(domain) for domain in domains],
                               'designed': designed, 'status': 'designed' if designed else 'FAIL'})

    reverse = graph.reverse() if hold_walks else None
    room = SetupRoom(graph, arrival, capture, clock_at, periods)
    for failure, node, tag, corner in hold_walks:
        failure['lengthen'] = early_connections(graph, arrival, reverse, node, tag, corner)
        for connection in failure['lengthen']:
            connection['setup_slack'] = room.slack(connection, tag[0])
            connection['net_sinks'] = room.net_sinks(connection, tag[0])
    swaps = SwapCandidates(netlist, clock_at, pin_hold) if hold_walks else None
    for failure, node, tag, corner in hold_walks:
        failure['swap'] = swaps(failure)
    clocks = []
    for domain, entry in sorted(per_clock.items(), key=lambda item: item[1]['clock']):
        period = periods.get(entry['clock'])
        required = entry['worst_setup_equal']['required']
        entry['period'] = period
        entry['sdf_fmax'] = 1e6 / required if required > 0 else None
        entry['setup_ok'] = period is not None and entry['worst_setup']['required'] <= period
        if entry['worst_hold'] is None:
            raise SdfError('clock %s: every hold path is under an exception' % entry['clock'])
        entry['hold_ok'] = entry['worst_hold']['slack'] >= 0
        entry['hold_excepted'] = sorted(entry.get('hold_excepted', {}).values(), key=lambda item: item['reason'])
        entry['hold_failures'].sort(key=lambda failure: failure['slack'])
        if options.worst:
            if reverse is None:
                reverse = graph.reverse()
            entry.update(worst_paths(graph, arrival, reverse, launch_at, endpoints[domain], domain, period,
                                     options.worst))
        clocks.append(entry)

    assumptions = [
        'global clock wire: %.1f to %.1f ps per tile, the span-6 wire figure of the Trellis database, which has '
        'no global-network delays' % clock_at.per_tile,
        'global clock buffer stage: %.0f ps each, the placeholder that nextpnr uses' % GLOBAL_STAGE_PS,
        'clock skew of a same-clock path: the difference of the two clock-tree estimates, at the low and at the '
        'high per-tile figure, the worse of the two; every global has the same stages and the same delay from its '
        'DCCA to the centre, so only the tiles travelled differ',
    ]
    result = {
        'per_tile': list(clock_at.per_tile),
        'clocks': clocks,
        'crossings': merge_crossings(crossings),
        'block_ram_crossings': block_rams,
        'unbuffered_clocks': [{'pin': '%s/%s' % pin, 'driver': '%s/%s' % source if source else None}
                              for pin, source in sorted(graph.unbuffered, key=str)],
        'clocks_as_data': {clock_name(domain): count for domain, count in sorted(graph.clock_as_data.items())},
        'async_sampling': dict(sorted(sampled.items())),
        'assumptions': assumptions,
    }
    if not options.skip_io:
        result['io'] = io_budgets(sdf, netlist, database, result['assumptions'])
        if not options.skip_safety_clear:
            result['safety_clear'] = clear_paths(sdf, graph, arrival, netlist, cells_db, result['assumptions'])
    result['hold_repairs'] = hold_repairs(clocks)
    if options.hold_sweep:
        result['hold_sweep'] = hold_sweep(graph, netlist, database, capture, options.hold_sweep, excepted)
    result['assumptions'] = list(dict.fromkeys(result['assumptions']))
    return result


# HOLD EXCEPTIONS
# The data pins under an exception, with its reason: the capture matches, and
# the walk back from the pin through the graph ends only on launches that
# match. A pin whose cone reaches anything else keeps its check.
def hold_exceptions(graph, capture, table=None):
    table = HOLD_EXCEPTIONS if table is None else table
    wanted = []
    for instance, data, _ in capture:
        if data not in HOLD_EXCEPTION_PINS:
            continue
        for capture_pattern, launch_pattern, reason in table:
            if re.search(capture_pattern, instance):
                wanted.append((instance, data, launch_pattern, reason))
                break
    if not wanted:
        return {}
    launched = {}
    for instance, _, output, _, _, _ in graph.launches:
        node = graph.pins.get((instance, output))
        if node is not None:
            launched.setdefault(node, set()).add(instance)
    sources = graph.reverse()
    result = {}
    for instance, data, launch_pattern, reason in wanted:
        start = graph.pins.get((instance, data))
        if start is None:
            continue
        seen, queue, covered = {start}, [start], True
        while queue and covered:
            node = queue.pop()
            before = sources.get(node, ())
            if node in launched:
                # a LUT RAM read also has its address cone behind it
                covered = all(re.search(launch_pattern, name) for name in launched[node])
                if not before:
                    continue
            elif not before and node != start:
                covered = False
            for source, _, _ in before:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        if covered and len(seen) > 1:
            result[(instance, data)] = reason
    return result


# HOLD REPAIR LIST
# A hold failure is mended by lengthening a routed connection on its earliest
# path. Each failure lists the connections between cells on that path, last
# first; flow/hold_repair.py takes the first it can route around, since a
# flop's DI and a LUT RAM's write port come over fixed wires of the slice.
def early_connections(graph, arrival, reverse, node, tag, corner, count=6):
    side = EARLY + corner
    found = []
    for _ in range(100000):
        here = arrival[node][tag][side]
        step = None
        for source, low, _ in reverse.get(node, ()):
            entry = arrival.get(source, {}).get(tag)
            if entry is not None and abs(entry[side] + low - here) < 1e-6:
                step = source, low
                break
        if step is None:
            return found
        source, low = step
        if graph.names[source][0] != graph.names[node][0] and low > 0:
            found.append({'cell': graph.names[node][0], 'port': graph.names[node][1],
                          'driver': '%s/%s' % graph.names[source], 'delay': low})
            if len(found) == count:
                return found
        node = source
    raise SdfError('no end to the earliest path into %s/%s' % graph.names[node])


class SetupRoom:
    # Set-up slack of the worst path through one connection, with the
    # clock-arrival estimate, so that a hold repair knows how much delay the
    # connection can take. required(node) is the latest time, per corner, at
    # which a change at node still meets set-up at every flop of the domain
    # that it reaches.
    def __init__(self, graph, arrival, capture, clock_at, periods):
        self.graph = graph
        self.arrival = arrival
        self.clock_at = clock_at
        self.periods = periods
        self.ends = defaultdict(list)
        for (instance, data, clock), (_, setup, _) in capture.items():
            node = graph.pins.get((instance, data))
            if node is not None:
                self.ends[node].append(((instance, clock), setup))
        self.memo = {}

    def required(self, start, domain):
        period = self.periods.get(clock_name(domain))
        if period is None:
            raise SdfError('no period for clock %s' % clock_name(domain))
        stack = [start]
        while stack:
            node = stack[-1]
            key = (node, domain)
            if key in self.memo:
                stack.pop()
                continue
            pending = [target for target, _, _ in self.graph.edges.get(node, ())
                       if (target, domain) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            best = [float('inf')] * CORNERS
            for pin, setup in self.ends.get(node, ()):
                if self.graph.domain.get(pin) != domain:
                    continue
                at = self.clock_at(pin)
                for corner in range(CORNERS):
                    best[corner] = min(best[corner], period + at[corner] - setup)
            for target, _, high in self.graph.edges.get(node, ()):
                later = self.memo[(target, domain)]
                for corner in range(CORNERS):
                    best[corner] = min(best[corner], later[corner] - high)
            self.memo[key] = best
        return self.memo[(start, domain)]

    def slack(self, connection, domain):
        sink = self.graph.pins[(connection['cell'], connection['port'])]
        driver = self.graph.pins[tuple(connection['driver'].rsplit('/', 1))]
        return self.between(driver, sink, domain)

    def net_sinks(self, connection, domain):
        # The same for every sink of the connection's net, since a repair may
        # lengthen the net above a branch point, which delays every sink below.
        driver = self.graph.pins[tuple(connection['driver'].rsplit('/', 1))]
        sinks = sorted(set(target for target, _, _ in self.graph.edges.get(driver, ())
                           if self.graph.names[target][0] != self.graph.names[driver][0]))
        return sorted(({'cell': self.graph.names[sink][0], 'port': self.graph.names[sink][1],
                        'setup_slack': self.between(driver, sink, domain)} for sink in sinks),
                      key=lambda item: (item['cell'], item['port']))

    def between(self, driver, sink, domain):
        required = self.required(sink, domain)
        entry = self.arrival.get(driver, {})
        worst = float('inf')
        high = max(delay for target, _, delay in self.graph.edges[driver] if target == sink)
        for tag, times in entry.items():
            if tag[0] != domain:
                continue
            for corner in (FAST, SLOW):
                worst = min(worst, required[corner] - times[LATE + corner] - high)
        return worst if worst != float('inf') else None


def hold_repairs(clocks):
    repairs = []
    unrepairable = []
    for entry in clocks:
        for failure in entry['hold_failures']:
            path = failure.pop('lengthen')
            if not path:
                unrepairable.append(failure['to'])
                continue
            repairs.append({'capture': failure['to'], 'clock': entry['clock'], 'deficit': -failure['slack'],
                            'connections': path, 'swap': failure.pop('swap', [])})
    return {'failures': sorted(repairs, key=lambda item: -item['deficit']), 'unrepairable': sorted(unrepairable)}


# SWAP CANDIDATES
# A failure whose capture flop takes its data at M, in a tile where no detour
# can be routed, may be mended by moving the capture flop to the launching
# side of the clock-tree jump, beside a flop of the same control set (clock,
# set/reset and enable nets and the same parameters) or in its place, which
# keeps nextpnr's slice rules. The candidates are such flops within
# SWAP_REACH tiles of the launching cell where, at the estimate, the capture
# keeps SWAP_MARGIN_PS of hold slack: its slack grows by its clock arriving
# earlier at the candidate's place. A candidate may also be swapped into the
# capture's place (swap) if its own slack, which shrinks by its clock
# arriving later there, keeps the same margin. The route delays change too,
# which the next check takes.
SWAP_REACH = 12
SWAP_MARGIN_PS = 210.0     # the repair's 60 ps plus 150 ps for the change of route
SWAP_COUNT = 16
FREE_COUNT = 8


def cell_tile(cell):
    match = BEL_RE.match(cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
    return (int(match.group(1)), int(match.group(2))) if match else None


class SwapCandidates:
    def __init__(self, netlist, clock_at, pin_hold):
        self.cells = netlist['cells']
        self.clock_at = clock_at
        self.pin_hold = pin_hold
        self.groups = None

    @staticmethod
    def control_set(cell):
        connections = cell.get('connections', {})
        return (cell.get('type'), tuple(connections.get('CLK', ())), tuple(connections.get('LSR', ())),
                tuple(connections.get('CE', ())), tuple(sorted(cell.get('parameters', {}).items())))

    def index(self):
        self.groups = defaultdict(list)
        self.taken = set()
        self.clocked = defaultdict(dict)
        self.tile_sets = defaultdict(set)
        for name, cell in self.cells.items():
            bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
            if bel:
                self.taken.add(bel)
            if cell.get('type') == 'TRELLIS_FF' and cell_tile(cell):
                self.tile_sets[cell_tile(cell)].add(self.tile_set(cell))
            if cell.get('type') == 'TRELLIS_FF' and 'M' in cell.get('connections', {}) and cell_tile(cell):
                self.groups[self.control_set(cell)].append(name)
                clock = tuple(cell['connections'].get('CLK', ()))
                self.clocked[clock].setdefault(cell_tile(cell), name)

    @staticmethod
    def tile_set(cell):
        # nextpnr takes one clock and one set/reset, with their modes, for
        # every flop of a tile
        connections, parameters = cell.get('connections', {}), cell.get('parameters', {})
        return (tuple(connections.get('CLK', ())), tuple(connections.get('LSR', ())),
                parameters.get('CLKMUX'), parameters.get('LSRMUX'), parameters.get('SRMODE'))

    @staticmethod
    def unbound(cell):
        # A flop with no set/reset or enable net can go into any slice whose
        # two flops are free, since the slice takes no other control net.
        connections = cell.get('connections', {})
        return not [bit for port in ('LSR', 'CE') for bit in connections.get(port, ()) if bit not in ('0', '1')]

    def free_places(self, cell, failure, here, there, at_capture):
        # Empty slices in tiles within reach whose flops all take the same
        # clock and set/reset as the capture; one of them gives the tile's
        # clock arrival. The wide
        # multiplexers of a slice's LUTs may take either M input, so both
        # halves of each slice are listed.
        found = []
        wanted = {self.tile_set(cell)}
        for tile, name in self.clocked.get(tuple(cell.get('connections', {}).get('CLK', ())), {}).items():
            if abs(tile[0] - there[0]) + abs(tile[1] - there[1]) > SWAP_REACH or self.tile_sets[tile] != wanted:
                continue
            slices = [letter for letter in 'ABCD'
                      if not {'X%d/Y%d/SLICE%s.FF%d' % (tile[0], tile[1], letter, half) for half in (0, 1)} & self.taken]
            if not slices:
                continue
            at = self.clock_at((name, 'CLK'))
            capture_after = failure['slack'] + min(at_capture[corner] - at[corner] for corner in (FAST, SLOW))
            if capture_after < SWAP_MARGIN_PS:
                continue
            distance = abs(tile[0] - there[0]) + abs(tile[1] - there[1]) + \
                abs(tile[0] - here[0]) + abs(tile[1] - here[1])
            free = ['X%d/Y%d/SLICE%s.FF%d' % (tile[0], tile[1], letter, half) for letter in slices for half in (0, 1)]
            found.append({'cell': name, 'tile': list(tile), 'free': free, 'capture_slack': capture_after,
                          'partner_slack': None, 'distance': distance, 'swap': False})
        found.sort(key=lambda item: (item['distance'], item['cell']))
        return found[:FREE_COUNT]

    def __call__(self, failure):
        capture, _, port = failure['to'].rpartition('/')
        cell = self.cells.get(capture, {})
        launch = self.cells.get(failure['from'], {})
        here, there = cell_tile(cell), cell_tile(launch)
        if port != 'M' or cell.get('type') != 'TRELLIS_FF' or here is None or there is None:
            return []
        if self.groups is None:
            self.index()
        at_capture = self.clock_at((capture, 'CLK'))
        found = []
        for name in self.groups.get(self.control_set(cell), ()):
            if name == capture:
                continue
            tile = cell_tile(self.cells[name])
            if abs(tile[0] - there[0]) + abs(tile[1] - there[1]) > SWAP_REACH:
                continue
            at = self.clock_at((name, 'CLK'))
            earlier = min(at_capture[corner] - at[corner] for corner in (FAST, SLOW))
            capture_after = failure['slack'] + earlier
            held = self.pin_hold.get((name, 'M'))
            partner_after = None if held is None else \
                held + min(at[corner] - at_capture[corner] for corner in (FAST, SLOW))
            if capture_after < SWAP_MARGIN_PS:
                continue
            distance = abs(tile[0] - there[0]) + abs(tile[1] - there[1]) + \
                abs(tile[0] - here[0]) + abs(tile[1] - here[1])
            found.append({'cell': name, 'tile': list(tile), 'capture_slack': capture_after,
                          'partner_slack': partner_after, 'distance': distance,
                          'swap': partner_after is None or partner_after >= SWAP_MARGIN_PS})
        found.sort(key=lambda item: (item['distance'], item['cell']))
        found = found[:SWAP_COUNT]
        if self.unbound(cell):
            found += self.free_places(cell, failure, here, there, at_capture)
        return found


# HOLD OVER THE PER-TILE FIGURE
# The per-tile delay of the global network is assumed, so hold is also taken
# at lower figures. Each clock's worst slack at a figure p is the minimum of
# concave piecewise-linear functions of p, so it is met on an interval from
# zero. The limit is read where the chord between the last figure met and the
# first one missed crosses zero, which lies at or below the true limit.
def hold_sweep(graph, netlist, database, capture, figures, excepted=None):
    rows = []
    for figure in [0.0] + sorted(figures):
        clock_at = ClockArrival(netlist, graph, database, per_tile=(figure, figure))
        arrival = graph.propagate(clock_at)
        worst = {}
        failing = defaultdict(int)
        for (instance, data, clock), (edge, setup, hold) in capture.items():
            node = graph.pins.get((instance, data))
            if node is None or node not in arrival:
                continue
            if excepted and (instance, data) in excepted:
                continue
            domain = graph.domain.get((instance, clock), 'undriven')
            at = None
            for tag, entry in arrival[node].items():
                if tag[0] != domain:
                    continue
                if at is None:
                    at = clock_at((instance, clock))
                slack = entry[EARLY + FAST] - at[FAST] - hold
                name = clock_name(domain)
                if name not in worst or slack < worst[name]:
                    worst[name] = slack
                if slack < 0:
                    failing[name] += 1
        rows.append({'per_tile': figure, 'worst_slack': worst, 'failures': dict(failing)})
        del arrival

    limits = {}
    for name in rows[0]['worst_slack']:
        limit = None
        for before, after in zip(rows, rows[1:]):
            low, high = before['worst_slack'].get(name), after['worst_slack'].get(name)
            if low is None or high is None:
                raise SdfError('hold sweep: clock %s missing at %.1f ps per tile' % (name, after['per_tile']))
            if low >= 0 > high:
                limit = before['per_tile'] + (after['per_tile'] - before['per_tile']) * low / (low - high)
                break
            if low < 0:
                limit = 0.0
                break
        limits[name] = limit
    return {'rows': rows, 'limit_per_tile': limits}


def classify(classifier, sdf, tag, domain, instance, data, clock, entry, setup, clock_at, launch_at, periods):
    launch_domain, kind = tag
    early, late = entry[EARLY], entry[LATE]
    launches = list(entry[LAUNCHES].values())
    capture_clock = clock_name(domain)
    record = {'from_clock': clock_name(launch_domain), 'to_clock': capture_clock,
              'launch': entry[LATE_FROM], 'capture': '%s/%s' % (instance, data),
              'min_delay': early, 'max_delay': late, 'judged': late, 'kind': None, 'bound': None, 'status': 'FAIL',
              'reason': ''}
    period = periods.get(capture_clock)
    library, refused = classifier.synchronizer(instance, data, launches)
    related = classifier.related_clock(instance, record['from_clock'], capture_clock)
    if related:
        # judged as a same-clock setup path against the lag
        at = clock_at((instance, clock))
        corner = FAST if entry[LATE + FAST] - at[FAST] >= entry[LATE + SLOW] - at[SLOW] else SLOW
        launch = entry[LATE_FROM + corner]
        launched = launch_at[(launch, launch_domain)][corner]
        record['kind'] = 'related clocks (%s)' % related[0]
        record['bound'] = related[1]
        record['judged'] = entry[LATE + corner] - at[corner] + setup
        record['related'] = {'from': launch, 'delay': entry[LATE + corner] - launched, 'skew': at[corner] - launched,
                             'setup': setup, 'corner': CORNER_NAMES[corner]}
    elif kind == 'lutram':
        designed = [classifier.memory(launch, CROSSING_LUT_RAMS) for launch in launches]
        if all(designed):
            record['kind'] = 'LUT RAM read (%s)' % ', '.join(sorted(set(designed)))
            record['bound'] = period
        elif any(designed):
            record['reason'] = 'LUT RAM read of %s across domains outside the designed crossings' % \
                launches[designed.index(None)]
        else:
            record['reason'] = 'LUT RAM read across domains outside the designed crossings'
    elif library == 'reset_fanout.sv':
        # A copy's D holds its set value until the reset synchronizer beside it releases, two
        # edges after the request ends, so the release may land up to two periods late.
        record['kind'] = 'synchronizer (%s)' % library
        record['bound'] = 2 * period if period else None
    elif library:
        # A Gray-coded value must settle within one cycle of either clock.
        launch_period = periods.get(record['from_clock'])
        record['kind'] = 'synchronizer (%s)' % library
        record['bound'] = min(period, launch_period) if period and launch_period else None
    elif sdf.cells.get(instance) == 'DP16KD':
        designed = classifier.memory(instance, CROSSING_BLOCK_RAMS)
        if designed:
            record['kind'] = 'block RAM port (%s)' % designed
            record['bound'] = period
        else:
            record['reason'] = 'block RAM port fed from another domain'
    elif data == 'LSR' and classifier.async_clear(instance):
        record['kind'] = 'asynchronous clear'
        record['bound'] = SAFETY_CLEAR_PS
        record['reason'] = classifier.async_clear(instance)
    else:
        held = [classifier.held(launch) for launch in launches]
        if all(held):
            record['kind'] = 'held register (waived)'
            record['bound'] = min(count for count, _, _ in held) * period if period else None
            record['reason'] = ' and '.join(sorted(set(reason for _, reason, _ in held)))
        elif any(held):
            record['reason'] = refused or '%s in the cone is not a held register' % launches[held.index(None)]
        else:
            record['reason'] = refused or 'does not end in a synchronizer'
    if record['kind']:
        if record['bound'] is None:
            record['status'] = 'FAIL'
            record['reason'] = 'no period known for %s' % capture_clock
        elif record['judged'] <= record['bound']:
            record['status'] = 'waived' if record['kind'].endswith('(waived)') else 'ok'
        elif related:
            record['status'] = 'FAIL'
            record['reason'] = 'routed delay with clock skew and set-up above the lag'
        else:
            record['status'] = 'FAIL'
            record['reason'] = 'routed delay above the bound'
    return record


def merge_crossings(records):
    groups = {}
    for record in records:
        key = (record['from_clock'], record['to_clock'], record['kind'], record['status'], record['reason'],
               record['capture'].rsplit('_TRELLIS_FF_Q', 1)[0].rsplit('/', 1)[0])
        group = groups.get(key)
        if group is None:
            group = dict(record)
            group['endpoints'] = 0
            groups[key] = group
        group['endpoints'] += 1
        if record['judged'] > group['judged']:
            for name in ('judged', 'launch', 'capture', 'related'):
                if name in record:
                    group[name] = record[name]
        group['max_delay'] = max(group['max_delay'], record['max_delay'])
        group['min_delay'] = min(group['min_delay'], record['min_delay'])
    order = {'FAIL': 0, 'waived': 1, 'ok': 2}
    return sorted(groups.values(), key=lambda group: (order[group['status']], group['from_clock'],
                                                     group['to_clock'], group['capture']))


# WORST PATHS
def unit_of(instance):
    # The instance path down to the module under the first instance array,
    # or the top-level instance.
    parts = instance.split('.')
    for depth, part in enumerate(parts[:2]):
        if '[' in part and depth + 2 < len(parts):
            return '.'.join(parts[:depth + 2])
    return parts[0] if len(parts) > 1 else '(top)'


def logic_levels(graph, arrival, reverse, node, tag, corner, launch):
    # Walk back along the latest arrival and count the cell arcs.
    levels = 0
    side = LATE + corner
    for _ in range(10000):
        here = arrival[node][tag][side]
        step = None
        for source, _, high in reverse.get(node, ()):
            entry = arrival.get(source, {}).get(tag)
            if entry and entry[LATE_FROM + corner] == launch and abs(entry[side] + high - here) < 1e-6:
                step = source
                break
        if step is None:
            return levels
        if graph.names[step][0] == graph.names[node][0]:
            levels += 1
        node = step
    raise SdfError('no end to the path into %s/%s' % graph.names[node])


def worst_paths(graph, arrival, reverse, launch_at, endpoints, domain, period, count):
    ranked = sorted(endpoints.items(), key=lambda item: -item[1][0])
    listed = []
    for target, (required, node, tag, corner, at, setup) in ranked[:count]:
        entry = arrival[node][tag]
        launch = entry[LATE_FROM + corner]
        launched = launch_at[(launch, domain)][corner]
        listed.append({'required': required, 'from': launch, 'to': target, 'delay': entry[LATE + corner] - launched,
                       'setup': setup, 'skew': at[corner] - launched, 'corner': CORNER_NAMES[corner],
                       'levels': logic_levels(graph, arrival, reverse, node, tag, corner, launch)})
    groups = {}
    over = 0
    for target, (required, node, tag, corner, _, _) in ranked:
        if period is None or required <= period:
            break
        over += 1
        launch = arrival[node][tag][LATE_FROM + corner]
        key = (unit_of(launch), unit_of(target.rsplit('/', 1)[0]))
        group = groups.get(key)
        if group is None:
            groups[key] = {'from_unit': key[0], 'to_unit': key[1], 'endpoints': 1, 'worst_required': required,
                           'from': launch, 'to': target}
        else:
            group['endpoints'] += 1
    return {'worst_endpoints': listed, 'over_period': over,
            'over_period_units': sorted(groups.values(), key=lambda group: (-group['endpoints'],
                                                                            -group['worst_required']))}


# SAFETY CLEAR
def clear_paths(sdf, graph, arrival, netlist, cells_db, assumptions):
    # Routed delay from the clock edge of each safety register to every pad
    # it clears. The database has no clear arc for the I/O register, so its
    # clock-to-output stands in.
    clear_to_output = cell_arc(cells_db, 'IOLOGIC:MODE=OREG', 'CLK', 'IOLDO')
    wanted = {(port + '$tr_io$IOL', 'IOLDO'): (port + '$tr_io', 'IOLDO') for port in GATE_PORTS}
    links = {}
    for source, target, low, high in sdf.interconnects:
        if wanted.get(source) == target:
            links[source[0]] = (low, high)
    outputs = [(port, port + '$tr_io$IOL', 'LSR') for port in GATE_PORTS]
    outputs.append((LASER_ENABLE, LASER_ENABLE + '$tr_io', 'I'))
    rows = []
    for port, instance, pin in outputs:
        cell = netlist['cells'].get(instance)
        if cell is None:
            raise SdfError('routed netlist has no cell %s' % instance)
        pad_cell = netlist['cells'].get(port + '$tr_io', {})
        io_type = pad_cell.get('attributes', {}).get('IO_TYPE')
        if io_type is None:
            raise SdfError('routed netlist gives %s$tr_io no IO_TYPE' % port)
        pad = cell_arc(cells_db, 'PIO:IOTYPE=%s' % io_type, 'PADDO', 'PAD')
        if pin == 'LSR':
            if cell.get('parameters', {}).get('SRMODE') != 'ASYNC':
                rows.append({'port': port, 'status': 'FAIL',
                             'reason': 'the clear of %s is not asynchronous' % instance})
                continue
            if instance not in links:
                raise SdfError('SDF has no INTERCONNECT %s/IOLDO -> %s$tr_io/IOLDO' % (instance, port))
            cell_part = (clear_to_output[0] + links[instance][0] + pad[0],
                         clear_to_output[1] + links[instance][1] + pad[1])
        else:
            cell_part = pad
        tags = arrival.get(graph.pins.get((instance, pin)), {})
        if not tags:
            rows.append({'port': port, 'status': 'FAIL', 'reason': 'no register reaches %s/%s' % (instance, pin)})
            continue
        for (domain, _), entry in sorted(tags.items()):
            at_pad = entry[LATE] + cell_part[1]
            rows.append({'port': port, 'clock': clock_name(domain), 'register': entry[LATE_FROM],
                         'routed': entry[LATE], 'io_cell': cell_part[1], 'at_pad': at_pad, 'bound': SAFETY_CLEAR_PS,
                         'status': 'ok' if at_pad <= SAFETY_CLEAR_PS else 'FAIL',
                         'reason': '' if at_pad <= SAFETY_CLEAR_PS else 'over the safety clear bound'})
    assumptions.append('clear-to-output of an I/O register: its clock-to-output (%.0f ps), for want of a clear '
                       'arc in the Trellis database' % clear_to_output[1])
    return rows


# CLOCK TREE
PIP_RE = re.compile(r'^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_([^>]+)->')
BRANCH_WIRE_RE = re.compile(r'^X(\d+)/Y(\d+)/G_HPBX(\d+)$')
BEL_RE = re.compile(r'^X(\d+)/Y(\d+)/(\w+?)(?:\.\w+)?$')


class ClockTree:
    # The routed JSON names every pip that nextpnr set on a global net. The
    # branch (HPBX), spine (VPTX) and row (HPRX) wires run across many tiles
    # with no pip between the taps, so the path to a tile is rebuilt from the
    # tap and spine tables of the database.
    def __init__(self, netlist, net_name, globals_):
        nets = netlist.get('netnames', {})
        if net_name not in nets:
            raise SdfError('routed netlist has no net %s' % net_name)
        routing = nets[net_name].get('attributes', {}).get('ROUTING')
        if not routing:
            raise SdfError('net %s has no ROUTING attribute; write the netlist after routing' % net_name)
        fields = routing.split(';')
        self.net = net_name
        self.fields = fields
        self.pips = set(fields[1::3]) - {''}
        self.globals = globals_
        self.sinks = None
        self.routes = {}

    def path(self, x, y):
        leaf = [pip for pip in self.pips
                if re.match(r'^X(\d+)/Y(\d+)/0_0_G_HPBX(\d+)->0_0_J?CLK\d$', pip)
                and abs(int(re.match(r'^X(\d+)', pip).group(1)) - x) <= 1
                and abs(int(re.match(r'^X\d+/Y(\d+)', pip).group(1)) - y) <= 1]
        if not leaf:
            raise SdfError('no branch pip of the clock net next to X%d/Y%d' % (x, y))
        match = re.match(r'^X(\d+)/Y(\d+)/0_0_G_HPBX(\d+)->', sorted(leaf)[0])
        return self.route(int(match.group(1)), int(match.group(2)), match.group(3))

    def route(self, column, row, channel):
        key = (column, row, channel)
        if key in self.routes:
            return self.routes[key]
        tap = side = None
        for name, span in self.globals['taps'].items():
            if span['lx0'] <= column <= span['lx1']:
                tap, side = int(name[1:]), 'L'
            elif span['rx0'] <= column <= span['rx1']:
                tap, side = int(name[1:]), 'R'
        if tap is None:
            raise SdfError('column %d is under no clock tap' % column)
        branch = 'X%d/Y%d/0_0_G_VPTX%s->0_0_%s_HPBX%s' % (tap, row, channel, side, channel)
        if branch not in self.pips:
            raise SdfError('branch pip %s not in the routed clock net' % branch)

        quadrant = None
        for name, box in self.globals['quadrants'].items():
            if box['x0'] <= tap <= box['x1'] and box['y0'] <= row <= box['y1']:
                quadrant = name
        spine = self.globals['spines'].get('%s%d' % (quadrant, tap))
        if spine is None:
            raise SdfError('no spine for tap %d in quadrant %s' % (tap, quadrant))
        spine_pip = 'X%d/Y%d/0_0_G_HPRX%s->0_0_G_VPTX%s' % (spine['x'], spine['y'], channel, channel)
        if spine_pip not in self.pips:
            raise SdfError('spine pip %s not in the routed clock net' % spine_pip)

        centre = self.globals['quadrants'][quadrant]['x1'] if quadrant.endswith('L') else \
            self.globals['quadrants'][quadrant]['x0']
        tiles = abs(column - tap) + abs(row - spine['y']) + abs(spine['x'] - centre)
        self.routes[key] = {'quadrant': quadrant, 'tap': tap, 'spine_row': spine['y'], 'tiles': tiles,
                            'pips': ['G_HPFW', quadrant + 'PCLK', 'HPRX->VPTX', 'VPTX->HPBX', 'HPBX->JCLK',
                                     'JCLK->IOLOGIC']}
        return self.routes[key]

    def index_sinks(self):
        # Each wire of the net names the pip that drives it, and the pip names
        # its source wire by an offset from its own tile. A sink wire is
        # followed back to the branch wire of its tile.
        driver = {}
        for wire, pip in zip(self.fields[0::3], self.fields[1::3]):
            if not wire or not pip:
                continue
            match = PIP_RE.match(pip)
            if not match:
                raise SdfError('net %s: unreadable pip %s' % (self.net, pip))
            x, y, dx, dy, source = match.groups()
            driver[wire] = 'X%d/Y%d/%s' % (int(x) + int(dx), int(y) + int(dy), source)
        sources = set(driver.values())
        self.sinks = {}
        for wire in driver:
            if wire in sources:
                continue
            step = wire
            for _ in range(8):
                step = driver.get(step)
                match = BRANCH_WIRE_RE.match(step or '')
                if match or step is None:
                    break
            if match:
                tile = wire.rsplit('/', 1)[0]
                self.sinks.setdefault(tile, {})[wire.rsplit('/', 1)[1]] = \
                    (int(match.group(1)), int(match.group(2)), match.group(3))

    def cell_route(self, name, cell, pin):
        # Slices take their clock at their own tile. Block RAMs and I/O cells
        # take each port from a neighbouring tile, so the sink wire of the
        # port decides when a tile holds several.
        if self.sinks is None:
            self.index_sinks()
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        match = BEL_RE.match(bel)
        if not match:
            raise SdfError('cell %s is not placed' % name)
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        wires = self.sinks.get('X%d/Y%d' % (x, y), {})
        wanted = None
        if site.startswith('SLICE'):
            wanted = '%s%d_SLICE' % ('WCK' if pin == 'WCK' else 'CLK', 'ABCD'.index(site[5]))
        elif site.startswith('EBR'):
            wanted = 'J%s_EBR' % pin
        elif site.endswith(('IOLOGICA', 'IOLOGICB')):
            wanted = 'JCLK%s_%s' % (site[-1], site[:-1])
        leaves = set(wires.values())
        if wanted in wires:
            leaf = wires[wanted]
        elif len(leaves) == 1:
            leaf = leaves.pop()
        else:
            raise SdfError('clock pin %s/%s: %d branch wires of %s at X%d/Y%d' %
                           (name, pin, len(leaves), self.net, x, y))
        return self.route(*leaf)


class ClockArrival:
    # Clock arrival at a clock pin in each corner. A global net is estimated
    # from its routed tree, a clock on fabric routing takes the SDF delay from
    # its driver.
    def __init__(self, netlist, graph, database, per_tile=None):
        self.cells = netlist['cells']
        self.netlist = netlist
        self.graph = graph
        self.globals = database[2]
        self.per_tile = per_tile if per_tile is not None else span_tile_delay(database[1])
        self.trees = {}
        self.known = {}

    def tree(self, domain):
        if domain not in self.cells:
            raise SdfError('routed netlist has no cell %s' % domain)
        if domain not in self.trees:
            self.trees[domain] = ClockTree(self.netlist, clock_net_of(self.netlist, domain, 'CLKO'), self.globals)
        return self.trees[domain]

    def __call__(self, pin):
        value = self.known.get(pin)
        if value is not None:
            return value
        domain = self.graph.domain.get(pin, 'undriven')
        if domain == 'undriven':
            raise SdfError('clock pin %s/%s has no driver' % pin)
        if self.graph.sdf.cells.get(domain) == 'DCCA':
            route = self.tree(domain).cell_route(pin[0], self.cells.get(pin[0], {}), pin[1])
            stages = len(route['pips']) * GLOBAL_STAGE_PS
            value = (0.0, stages + route['tiles'] * self.per_tile[0], stages + route['tiles'] * self.per_tile[1])
        else:
            link = self.graph.clock_links.get(pin)
            if link is None:
                raise SdfError('clock pin %s/%s has no delay from its driver in the SDF' % pin)
            value = (0.0, link[0], link[1])
        self.known[pin] = value
        return value


def span_tile_delay(interconnect):
    lows, highs = [], []
    for name in SPAN6_CLASSES:
        entry = interconnect.get(name)
        if entry is None:
            raise SdfError('Trellis database has no pip class %s' % name)
        lows.append(entry['delay'][0] / 6.0)
        highs.append(entry['delay'][2] / 6.0)
    return min(lows), max(highs)


# I/O BUDGETS
def io_cell(netlist, port, suffix):
    name = port + '$tr_io' + suffix
    cell = netlist['cells'].get(name)
    if cell is None:
        raise SdfError('routed netlist has no cell %s' % name)
    bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
    match = re.match(r'^X(\d+)/Y(\d+)/', bel)
    if not match:
        raise SdfError('cell %s is not placed' % name)
    return name, cell, int(match.group(1)), int(match.group(2))


def clock_net_of(netlist, cell_name, pin='CLK'):
    cell = netlist['cells'][cell_name]
    bits = cell.get('connections', {}).get(pin)
    if not bits:
        raise SdfError('%s has no %s connection' % (cell_name, pin))
    for name, net in netlist.get('netnames', {}).items():
        if net.get('bits') == bits and net.get('attributes', {}).get('ROUTING'):
            return name
    raise SdfError('no routed net drives %s/%s' % (cell_name, pin))


def sdf_interconnect(sdf, source, target):
    for start, end, low, high in sdf.interconnects:
        if start == source and end == target:
            return low, high
    raise SdfError('SDF has no INTERCONNECT %s/%s -> %s/%s' % (source + target))


def cell_parameter(cell, name, default=None):
    value = cell.get('parameters', {}).get(name, default)
    if value is None:
        raise SdfError('%s cell has no parameter %s' % (cell.get('type', 'unknown'), name))
    if isinstance(value, int):
        return value
    if re.fullmatch(r'[01]+', value):
        return int(value, 2)
    return value


def pll_output(netlist, net_name):
    # A PLL output reaches the fabric through a DCCA, so the global net is
    # followed back through its buffer to the PLL port.
    net = netlist.get('netnames', {}).get(net_name)
    if net is None:
        raise SdfError('routed netlist has no net %s' % net_name)
    cells = netlist['cells']
    buffers = [cell for cell in cells.values()
               if cell.get('type') == 'DCCA' and cell.get('connections', {}).get('CLKO') == net['bits']]
    if len(buffers) != 1:
        raise SdfError('clock net %s is not driven by exactly one DCCA' % net_name)
    source = buffers[0]['connections'].get('CLKI')
    for name, cell in cells.items():
        if cell.get('type') != 'EHXPLLL':
            continue
        for port in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'):
            if cell.get('connections', {}).get(port) == source:
                return name, cell, port
    raise SdfError('clock net %s does not come from a PLL output' % net_name)


def pll_phase(netlist, net_name):
    name, cell, port = pll_output(netlist, net_name)
    feedback = cell_parameter(cell, 'FEEDBK_PATH')
    if feedback not in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3'):
        raise SdfError('PLL %s feeds back from %s, whose divider is not known here' % (name, feedback))
    reference = cell.get('attributes', {}).get('FREQUENCY_PIN_CLKI')
    if reference is None:
        raise SdfError('PLL %s has no FREQUENCY_PIN_CLKI' % name)
    vco_mhz = (float(reference) / cell_parameter(cell, 'CLKI_DIV') * cell_parameter(cell, 'CLKFB_DIV') *
               cell_parameter(cell, feedback + '_DIV'))
    vco_ps = 1e6 / vco_mhz
    coarse = cell_parameter(cell, port + '_CPHASE')
    fine = cell_parameter(cell, port + '_FPHASE')
    return {'pll': name, 'output': port, 'vco_ps': vco_ps, 'cphase': coarse, 'fphase': fine,
            'period_ps': cell_parameter(cell, port + '_DIV') * vco_ps,
            'phase_ps': (coarse + fine / 8.0) * vco_ps}


def check_related_lags(netlist):
    # The PLL's own phases must give each related-clock crossing its stated lag.
    if not any(cell.get('type') == 'EHXPLLL' for cell in netlist['cells'].values()):
        return
    for path, (_, launch, capture, stated) in RELATED_CLOCK_FLOPS.items():
        if not any(source_file(cell) == path for cell in netlist['cells'].values()):
            continue
        nets = {}
        for clock in (launch, capture):
            found = [name for name in netlist.get('netnames', {})
                     if name.startswith('$glbnet$') and clock_name(name) == clock]
            if len(found) != 1:
                raise SdfError('no single global net of %s for the related clocks of %s' % (clock, path))
            nets[clock] = pll_phase(netlist, found[0])
        period = nets[launch]['period_ps']
        lag = (nets[capture]['phase_ps'] - nets[launch]['phase_ps']) % period
        if abs(lag - stated) > 1.0:
            raise SdfError('%s lags %s by %.3f ns at the PLL, not the %.3f ns of the %s crossing' %
                           (capture, launch, lag / 1000.0, stated / 1000.0, path))


def output_lag(netlist, data_net, clock_net):
    # CPHASE counts whole VCO periods and FPHASE eighths of one, both from a
    # common origin, so only the difference between two outputs means anything.
    data = pll_phase(netlist, data_net)
    clock = pll_phase(netlist, clock_net)
    if data['pll'] != clock['pll']:
        raise SdfError('%s and %s come from different PLLs' % (data_net, clock_net))
    for entry, net in ((data, data_net), (clock, clock_net)):
        if abs(entry['period_ps'] - RGMII_CYCLE_PS) > 1.0:
            raise SdfError('%s runs at %.3f ns, not the %.0f ns RGMII cycle' %
                           (net, entry['period_ps'] / 1000.0, RGMII_CYCLE_PS / 1000.0))
    lag = (clock['phase_ps'] - data['phase_ps']) % RGMII_CYCLE_PS
    return lag, data, clock


def rx_setting(rows, step_range=DELAYG_STEP_RANGE_PS):
    # Each row holds the setup and hold margins at zero steps. A step costs
    # setup at the longest step and gains hold at the shortest.
    shortest, longest = step_range
    best = None
    for steps in range(DELAYG_MAX_STEPS + 1):
        worst = min(min(setup - steps * longest, hold + steps * shortest) for setup, hold in rows)
        if best is None or worst > best[1]:
            best = (steps, worst)
    return best


def positive_step_range(setup, hold, steps):
    # The step sizes for which both margins stay at or above zero at this
    # setting, None for no upper end.
    if steps == 0:
        return (0.0, None) if setup >= 0 and hold >= 0 else None
    low = max(0.0, -hold / steps)
    high = setup / steps
    return (low, high) if low <= high else None


def arrival_estimate(tree, x, y, per_tile):
    route = tree.path(x, y)
    stages = len(route['pips'])
    return route, (stages * GLOBAL_STAGE_PS + route['tiles'] * per_tile[0],
                   stages * GLOBAL_STAGE_PS + route['tiles'] * per_tile[1])


def io_budgets(sdf, netlist, database, assumptions):
    cells_db, interconnect, globals_ = database
    per_tile = span_tile_delay(interconnect)
    assumptions.append('global clock wire: %.1f to %.1f ps per tile, the span-6 wire figure of the Trellis '
                       'database, which has no global-network delays' % per_tile)
    assumptions.append('global clock buffer stage: %.0f ps each, the placeholder that nextpnr uses' % GLOBAL_STAGE_PS)

    # GATES AND TRIGGER
    gate_rows = []
    output_register = cell_arc(cells_db, 'IOLOGIC:MODE=OREG', 'CLK', 'IOLDO')
    lvds_pad = cell_arc(cells_db, 'PIO:IOTYPE=LVDS', 'PADDO', 'PAD')
    tree_cache = {}
    for port in GATE_PORTS:
        logic, cell, x, y = io_cell(netlist, port, '$IOL')
        if cell['parameters'].get('OUTREG.OUTREGMODE') != 'FF':
            raise SdfError('%s is not an output register in its I/O cell' % logic)
        net = clock_net_of(netlist, logic)
        tree = tree_cache.setdefault(net, ClockTree(netlist, net, globals_))
        route, clock = arrival_estimate(tree, x, y, per_tile)
        pad_link = sdf_interconnect(sdf, (logic, 'IOLDO'), (port + '$tr_io', 'IOLDO'))
        low = clock[0] + output_register[0] + pad_link[0] + lvds_pad[0]
        high = clock[1] + output_register[1] + pad_link[1] + lvds_pad[1]
        gate_rows.append({'port': port, 'clock': clock_name(net), 'tile': 'X%d/Y%d' % (x, y),
                          'quadrant': route['quadrant'], 'tap': route['tap'], 'tiles': route['tiles'],
                          'clock_arrival': clock, 'register_to_pad_sdf': pad_link,
                          'register': output_register, 'pad': lvds_pad, 'at_pad': (low, high)})
    nets = {row['clock'] for row in gate_rows}
    if len(nets) != 1:
        raise SdfError('gate and trigger registers sit on %d clock nets: %s' % (len(nets), ', '.join(sorted(nets))))
    spread_low = max(row['at_pad'][0] for row in gate_rows) - min(row['at_pad'][0] for row in gate_rows)
    spread_high = max(row['at_pad'][1] for row in gate_rows) - min(row['at_pad'][1] for row in gate_rows)
    skew = max(spread_low, spread_high)
    assumptions.append('gate skew limit: %.1f ns of the %.1f ns a gate opens early, after detector gate settling '
                       '(%.1f ns), board and cable skew between the gate pairs (%.1f ns) and the error of the '
                       'host\'s round-trip figure with sync jitter (%.1f ns)' %
                       (GATE_SKEW_LIMIT_PS / 1000.0, GATE_LEAD_PS / 1000.0, DETECTOR_SETTLING_PS / 1000.0,
                        BOARD_SKEW_PS / 1000.0, ROUND_TRIP_ERROR_PS / 1000.0))

    # RGMII TRANSMIT
    ddr = cell_arc(cells_db, 'IOLOGIC:MODE=ODDRX1F', 'CLK', 'IOLDO')
    cmos_pad = cell_arc(cells_db, 'PIO:IOTYPE=LVCMOS25', 'PADDO', 'PAD')
    clock_logic, _, clock_x, clock_y = io_cell(netlist, RGMII_TX_CLOCK, '$IOL')
    clock_net = clock_net_of(netlist, clock_logic)
    clock_tree = tree_cache.setdefault(clock_net, ClockTree(netlist, clock_net, globals_))
    _, clock_arrival = arrival_estimate(clock_tree, clock_x, clock_y, per_tile)
    clock_link = sdf_interconnect(sdf, (clock_logic, 'IOLDO'), (RGMII_TX_CLOCK + '$tr_io', 'IOLDO'))
    tx_rows = []
    lags = {}
    for port in RGMII_TX_DATA:
        logic, _, x, y = io_cell(netlist, port, '$IOL')
        net = clock_net_of(netlist, logic)
        if net not in lags:
            lags[net] = output_lag(netlist, net, clock_net)
        lag = lags[net][0]
        clock_edge = (lag + clock_arrival[0] + ddr[0] + clock_link[0] + cmos_pad[0],
                      lag + clock_arrival[1] + ddr[1] + clock_link[1] + cmos_pad[1])
        tree = tree_cache.setdefault(net, ClockTree(netlist, net, globals_))
        _, arrival = arrival_estimate(tree, x, y, per_tile)
        link = sdf_interconnect(sdf, (logic, 'IOLDO'), (port + '$tr_io', 'IOLDO'))
        data = (arrival[0] + ddr[0] + link[0] + cmos_pad[0], arrival[1] + ddr[1] + link[1] + cmos_pad[1])
        setup = clock_edge[0] - data[1]
        hold = RGMII_CYCLE_PS / 2.0 + data[0] - clock_edge[1]
        tx_rows.append({'port': port, 'clock': clock_name(net), 'txc_lag': lag, 'data_at_pad': data,
                        'setup': setup, 'hold': hold,
                        'setup_ok': setup >= RGMII_TX_SETUP_PS, 'hold_ok': hold >= RGMII_TX_HOLD_PS})
    for net, (lag, data_output, clock_output) in sorted(lags.items()):
        assumptions.append(
            'eth_txc lags %s by %.3f ns (%s CPHASE %d FPHASE %d against %s CPHASE %d FPHASE %d, FPHASE in eighths '
            'of the %.3f ns VCO period), taken as exact, and its DDR cell puts out the rising edge for D0 = 1' %
            (clock_name(net), lag / 1000.0, clock_output['output'], clock_output['cphase'], clock_output['fphase'],
             data_output['output'], data_output['cphase'], data_output['fphase'], clock_output['vco_ps'] / 1000.0))
    assumptions.append('PHY receive window (RGMII v2.0, integrated delay at the transmitter): '
                       'TsetupT and TholdT at least %.1f ns' % (RGMII_TX_SETUP_PS / 1000.0))

    # RGMII RECEIVE
    # The PHY delays RXC itself (integrated delay), so data is valid from
    # TsetupR before to TholdR after each RXC edge at the pins. The IDDR
    # samples at the pin edge plus the clock insertion minus the data delay,
    # and DELAYG trims the data delay to centre that point.
    rx_rows = []
    cmos_in = cell_arc(cells_db, 'PIO:IOTYPE=LVCMOS25', 'PAD', 'PADDI')
    capture = cell_check(cells_db, 'IOLOGIC:MODE=IDDRX1F', 'DI', 'CLK')
    shortest, longest = DELAYG_STEP_RANGE_PS
    if netlist['cells'].get(RGMII_RX_CLOCK + '$tr_io') is None:
        raise SdfError('routed netlist has no cell %s$tr_io' % RGMII_RX_CLOCK)
    for port in RGMII_RX_DATA:
        logic, cell, x, y = io_cell(netlist, port, '$IOL')
        steps = cell_parameter(cell, 'DELAY.DEL_VALUE', '0')
        net = clock_net_of(netlist, logic)
        tree = tree_cache.setdefault(net, ClockTree(netlist, net, globals_))
        _, arrival = arrival_estimate(tree, x, y, per_tile)
        link = sdf_interconnect(sdf, (port + '$tr_io', 'O'), (logic, 'PADDI'))
        inner = sdf_interconnect(sdf, (logic, 'INDD'), (logic, 'DI'))
        insertion = (cmos_in[0] + arrival[0], cmos_in[1] + arrival[1])
        fixed = (cmos_in[0] + link[0] + inner[0], cmos_in[1] + link[1] + inner[1])
        setup_zero = RGMII_RX_SETUP_PS - capture[0] + insertion[0] - fixed[1]
        hold_zero = RGMII_RX_HOLD_PS - capture[1] - insertion[1] + fixed[0]
        setup = setup_zero - steps * longest
        hold = hold_zero + steps * shortest
        rx_rows.append({'port': port, 'clock': clock_name(net), 'delay_steps': steps, 'insertion': insertion,
                        'data_to_iddr': (fixed[0] + steps * shortest, fixed[1] + steps * longest),
                        'setup': setup, 'hold': hold,
                        'setup_nominal': setup_zero - steps * DELAYG_STEP_PS,
                        'hold_nominal': hold_zero + steps * DELAYG_STEP_PS,
                        'setup_at_zero': setup_zero, 'hold_at_zero': hold_zero,
                        'positive_step_range': positive_step_range(setup_zero, hold_zero, steps),
                        'centre_steps': rx_setting([(setup_zero, hold_zero)])[0],
                        'ok': setup >= 0 and hold >= 0})
    setting, worst = rx_setting([(row['setup_at_zero'], row['hold_at_zero']) for row in rx_rows])
    assumptions.append('PHY transmit window (RGMII v2.0, integrated delay in the PHY): data valid from '
                       'TsetupR = %.1f ns before to TholdR = %.1f ns after each RXC edge at the pins' %
                       (RGMII_RX_SETUP_PS / 1000.0, RGMII_RX_HOLD_PS / 1000.0))
    assumptions.append('DELAYG: %.0f to %.0f ps per step around the usual %.0f ps, from no document we hold; the '
                       'receive margins are the worst over that range, and the DELAYG adds nothing at 0 steps '
                       'beyond the SDF link from INDD to DI' % (shortest, longest, DELAYG_STEP_PS))
    return {'gates': gate_rows, 'gate_skew': skew, 'gate_skew_limit': GATE_SKEW_LIMIT_PS,
            'gate_skew_ok': skew <= GATE_SKEW_LIMIT_PS, 'tx': tx_rows, 'tx_clock_at_pad': clock_edge, 'rx': rx_rows,
            'rx_setting': setting, 'rx_setting_margin': worst, 'rx_step_range': DELAYG_STEP_RANGE_PS}


# REPORT
def ns(value):
    return '%.3f' % (value / 1000.0)


def report_markdown(result, title):
    lines = ['## %s' % title, '']
    lines += ['The SDF gives the global clock nets no delay, so every same-clock path is checked twice: with the '
              'clock arriving at every flop at once, and with the arrival estimated from the routed clock tree '
              '(see the assumptions). Setup and hold are judged with the estimate. Hold slack is data arrival '
              '(fast corner) minus the hold time (slow corner) minus the clock skew.', '']
    lines += ['| Clock | Paths | Period (ns) | Worst setup path + setup, equal arrival (ns) | Fmax from SDF (MHz) | '
              'nextpnr Fmax (MHz) | Worst setup with skew (ns) | Worst hold slack, equal arrival (ns) | '
              'Worst hold slack with skew (ns) | Hold |', '|---|---:|---:|---:|---:|---:|---:|---:|---:|---|']
    for entry in result['clocks']:
        period = '%.3f' % (entry['period'] / 1000.0) if entry['period'] else 'unknown'
        reported = entry.get('nextpnr_fmax')
        lines.append('| %s | %d | %s | %s | %.1f | %s | %s | %s | %s | %s |' % (
            entry['clock'], entry['paths'], period, ns(entry['worst_setup_equal']['required']),
            entry['sdf_fmax'] or 0.0, '%.1f' % reported if reported else 'none',
            ns(entry['worst_setup']['required']), ns(entry['worst_hold_equal']['slack']),
            ns(entry['worst_hold']['slack']),
            'met' if entry['hold_ok'] else 'FAIL (%d paths)' % len(entry['hold_failures'])))
    lines.append('')
    for clock, count in result['async_sampling'].items():
        lines.append('- %s: %d paths into the TDC sampling rank left out, since it samples asynchronously' % (
            clock, count))
    for entry in result['clocks']:
        worst = entry['worst_hold']
        lines.append('- %s, worst hold: `%s` to `%s`, %s ns against a hold of %s ns and a clock skew of %s ns' % (
            entry['clock'], worst['from'], worst['to'], ns(worst['delay']), ns(worst['hold']), ns(worst['skew'])))
        if entry['hold_failures_equal']:
            lines.append('  - %d hold violations with equal arrival' % entry['hold_failures_equal'])
        for failure in entry['hold_failures'][:5]:
            lines.append('  - hold FAIL `%s` to `%s`, slack %s ns, skew %s ns' % (
                failure['from'], failure['to'], ns(failure['slack']), ns(failure['skew'])))
        for listed in entry.get('hold_excepted', []):
            worst = listed['worst']
            lines.append('  - %d paths under a hold exception, %s; worst slack without it %s ns, `%s` to `%s`' % (
                listed['paths'], listed['reason'], ns(worst['slack']), worst['from'], worst['to']))
    lines.append('')

    sweep = result.get('hold_sweep')
    if sweep:
        figures = [row['per_tile'] for row in sweep['rows']]
        lines += ['### Hold over the per-tile figure of the global network', '',
                  'Worst hold slack in ns with the clock-tree estimate taken at each per-tile figure (0 is equal '
                  'arrival), and the largest figure at which hold is still met, read from the chord between the '
                  'two figures around it, which lies at or below the true limit.', '',
                  '| Clock | ' + ' | '.join('%g ps' % figure for figure in figures) + ' | Hold met up to |',
                  '|---|' + '---:|' * (len(figures) + 1)]
        for name in sorted(sweep['limit_per_tile']):
            limit = sweep['limit_per_tile'][name]
            lines.append('| %s | %s | %s |' % (
                name, ' | '.join(ns(row['worst_slack'][name]) for row in sweep['rows']),
                'every figure swept' if limit is None else '%.1f ps per tile' % limit))
        lines.append('')

    if any('worst_endpoints' in entry for entry in result['clocks']):
        lines += ['### Worst setup endpoints', '']
        for entry in result['clocks']:
            lines += ['%s, %d worst endpoints with the skew estimate:' % (entry['clock'],
                                                                         len(entry['worst_endpoints'])),
                      '', '| Path + setup (ns) | Data (ns) | Skew (ns) | Levels | Start | End |',
                      '|---:|---:|---:|---:|---|---|']
            for path in entry['worst_endpoints']:
                lines.append('| %s | %s | %s | %d | `%s` | `%s` |' % (
                    ns(path['required']), ns(path['delay']), ns(path['skew']), path['levels'], path['from'],
                    path['to']))
            lines.append('')
            if entry['period'] is None:
                lines += ['No period known, so the endpoints over it are not counted.', '']
            elif entry['over_period_units']:
                lines += ['%d endpoints over the %s ns period, by unit:' % (entry['over_period'], ns(entry['period'])),
                          '', '| From unit | To unit | Endpoints | Worst path + setup (ns) |', '|---|---|---:|---:|']
                for group in entry['over_period_units']:
                    lines.append('| %s | %s | %d | %s |' % (group['from_unit'], group['to_unit'], group['endpoints'],
                                                           ns(group['worst_required'])))
                lines.append('')
            else:
                lines += ['No endpoint over the %s ns period.' % ns(entry['period']), '']

    lines += ['### Clock crossings', '']
    if result['crossings']:
        lines += ['| From | To | Kind | Endpoints | Worst capture | Max delay (ns) | Bound (ns) | Result |',
                  '|---|---|---|---:|---|---:|---:|---|']
        for group in result['crossings']:
            bound = ns(group['bound']) if group['bound'] else '-'
            outcome = group['status'] if group['status'] == 'ok' else '%s: %s' % (group['status'], group['reason'])
            lines.append('| %s | %s | %s | %d | `%s` | %s | %s | %s |' % (
                group['from_clock'], group['to_clock'], group['kind'] or 'none', group['endpoints'],
                group['capture'], ns(group['max_delay']), bound, outcome))
    else:
        lines.append('No path crosses between clocks.')
    lines.append('')
    for group in result['crossings']:
        if 'related' in group:
            part = group['related']
            lines.append('- `%s` from `%s`: %s ns routed, %s ns of skew, %s ns of set-up, %s ns against the %s ns '
                         'lag of %s (%s)' % (group['capture'], part['from'], ns(part['delay']), ns(part['skew']),
                                              ns(part['setup']), ns(group['judged']), ns(group['bound']),
                                              group['to_clock'], part['corner']))
    for ram in result['block_ram_crossings']:
        lines.append('- block RAM `%s` on %s: %s' % (ram['ram'], ' and '.join(ram['clocks']),
                                                   'designed crossing (%s)' % ram['designed'] if ram['designed']
                                                   else 'FAIL, not a designed crossing'))
    for item in result['unbuffered_clocks']:
        lines.append('- clock pin `%s` is not on a global buffer (driver %s)' % (item['pin'], item['driver']))
    for clock, count in result['clocks_as_data'].items():
        lines.append('- global clock %s also drives %d data pins' % (clock, count))
    lines.append('')

    if 'io' in result:
        io = result['io']
        lines += ['### Gate and trigger skew', '',
                  '| Port | Tile | Tap | Clock tiles | Clock arrival (ns) | Register to pad, SDF (ns) | '
                  'At pad (ns) |', '|---|---|---:|---:|---|---:|---|']
        for row in io['gates']:
            lines.append('| %s | %s | C%d | %d | %s to %s | %s | %s to %s |' % (
                row['port'], row['tile'], row['tap'], row['tiles'], ns(row['clock_arrival'][0]),
                ns(row['clock_arrival'][1]), ns(row['register_to_pad_sdf'][1]), ns(row['at_pad'][0]),
                ns(row['at_pad'][1])))
        lines += ['', 'Spread of the nine outputs at their pads: %s ns against a limit of %s ns, %s (estimate, '
                  'see the assumptions).' % (ns(io['gate_skew']), ns(io['gate_skew_limit']),
                                             'met' if io['gate_skew_ok'] else 'FAIL'), '']
        lines += ['### RGMII', '', '| Port | Setup to TXC (ns) | Hold after TXC (ns) | Needed (ns) | Result |',
                  '|---|---:|---:|---:|---|']
        for row in io['tx']:
            lines.append('| %s | %s | %s | %.1f | %s |' % (
                row['port'], ns(row['setup']), ns(row['hold']), RGMII_TX_SETUP_PS / 1000.0,
                'met' if row['setup_ok'] and row['hold_ok'] else 'FAIL'))
        lines += ['', '| Port | DELAYG steps | RXC insertion (ns) | Data to IDDR (ns) | Setup margin (ns) | '
                  'Hold margin (ns) | Centring steps | Result |', '|---|---:|---|---|---:|---:|---:|---|']
        for row in io['rx']:
            lines.append('| %s | %d | %s to %s | %s to %s | %s | %s | %d | %s |' % (
                row['port'], row['delay_steps'], ns(row['insertion'][0]), ns(row['insertion'][1]),
                ns(row['data_to_iddr'][0]), ns(row['data_to_iddr'][1]), ns(row['setup']), ns(row['hold']),
                row['centre_steps'], 'met' if row['ok'] else 'FAIL'))
        lines.append('')
    if 'safety_clear' in result:
        lines += ['### Safety clear', '', 'From the clock edge of each register that drives safe_off to each output '
                  'pad, against %s ns:' % ns(SAFETY_CLEAR_PS), '',
                  '| Output | Register | Routed (ns) | I/O cell and pad (ns) | At pad (ns) | Result |',
                  '|---|---|---:|---:|---:|---|']
        for row in result['safety_clear']:
            if 'at_pad' in row:
                lines.append('| %s | `%s` | %s | %s | %s | %s |' % (
                    row['port'], row['register'], ns(row['routed']), ns(row['io_cell']), ns(row['at_pad']),
                    row['status'] if row['status'] == 'ok' else 'FAIL: %s' % row['reason']))
            else:
                lines.append('| %s | | | | | FAIL: %s |' % (row['port'], row['reason']))
        lines.append('')
    if result['assumptions']:
        lines += ['Assumed figures:', '']
        lines += ['- ASSUMED: %s' % text for text in result['assumptions']]
        lines.append('')
    return '\n'.join(lines)


def failures(result):
    found = []
    for entry in result['clocks']:
        if entry['period'] is None:
            found.append('%s: no period known' % entry['clock'])
        elif not entry['setup_ok']:
            found.append('%s: setup path %s ns over the %s ns period' % (
                entry['clock'], ns(entry['worst_setup']['required']), ns(entry['period'])))
        if not entry['hold_ok']:
            found.append('%s: %d hold violations, worst %s ns with the skew estimate' % (
                entry['clock'], len(entry['hold_failures']), ns(entry['worst_hold']['slack'])))
    for group in result['crossings']:
        if group['status'] == 'FAIL':
            found.append('crossing %s -> %s at %s: %s' % (group['from_clock'], group['to_clock'],
                                                         group['capture'], group['reason']))
    for ram in result['block_ram_crossings']:
        if ram['status'] == 'FAIL':
            found.append('block RAM %s spans %s outside the designed crossings' % (ram['ram'],
                                                                                  ', '.join(ram['clocks'])))
    for row in result.get('safety_clear', []):
        if row['status'] == 'FAIL':
            if 'at_pad' in row:
                found.append('safety clear of %s from %s: %s ns at the pad, over %s ns' % (
                    row['port'], row['register'], ns(row['at_pad']), ns(SAFETY_CLEAR_PS)))
            else:
                found.append('safety clear of %s: %s' % (row['port'], row['reason']))
    io = result.get('io')
    if io:
        if not io['gate_skew_ok']:
            found.append('gate and trigger skew: %s ns at the pads, over the %s ns limit' % (
                ns(io['gate_skew']), ns(io['gate_skew_limit'])))
        for row in io['tx']:
            if not (row['setup_ok'] and row['hold_ok']):
                found.append('RGMII transmit %s: setup %s ns, hold %s ns' % (row['port'], ns(row['setup']),
                                                                           ns(row['hold'])))
        for row in io['rx']:
            if not row['ok']:
                found.append('RGMII receive %s: setup %s ns, hold %s ns' % (row['port'], ns(row['setup']),
                                                                          ns(row['hold'])))
    return found


def read_periods(report_path, overrides):
    periods = {}
    fmax = {}
    if report_path:
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise SdfError('%s: %s' % (report_path, error))
        if 'fmax' not in report:
            raise SdfError('%s: no fmax section' % report_path)
        for net, entry in report['fmax'].items():
            periods[clock_name(net)] = 1e6 / entry['constraint']
            fmax[clock_name(net)] = entry['achieved']
    for item in overrides:
        name, _, value = item.partition('=')
        try:
            periods[name] = 1e6 / float(value)
        except ValueError:
            raise SdfError('bad --clock %s, expected NAME=MHz' % item)
    return periods, fmax


def main():
    parser = argparse.ArgumentParser(description='Hold, setup, clock-crossing and I/O budget checks on the '
                                                 'routed SDF of nextpnr-ecp5.')
    parser.add_argument('sdf')
    parser.add_argument('--netlist', required=True, help='routed JSON written by nextpnr --write')
    parser.add_argument('--report', help='nextpnr --report JSON, for the clock constraints')
    parser.add_argument('--clock', action='append', default=[], help='NAME=MHz, adds or overrides a constraint')
    parser.add_argument('--database', default=TRELLIS_DB)
    parser.add_argument('--skip-io', action='store_true',
                        help='leave out the gate, RGMII and safety-clear budgets at the pads')
    parser.add_argument('--skip-safety-clear', action='store_true',
                        help='leave out the safety clear at the pads, for a harness without the safety outputs')
    parser.add_argument('--worst', type=int, default=0, metavar='N',
                        help='list the N worst setup endpoints of each clock and group those over the period by unit')
    parser.add_argument('--hold-sweep', type=lambda text: [float(item) for item in text.split(',')], default=[],
                        metavar='PS,PS,...',
                        help='also take hold at these per-tile figures of the global network and give the limit')
    parser.add_argument('--json', help='write the results here')
    parser.add_argument('--markdown', help='write the report here')
    parser.add_argument('--title', default='Routed timing checks')
    options = parser.parse_args()
    if options.worst < 0:
        parser.error('--worst takes a count of zero or more')

    try:
        sdf = read_sdf(options.sdf)
        netlist = read_netlist(options.netlist)
        database = read_database(options.database)
        periods, fmax = read_periods(options.report, options.clock)
        check_related_lags(netlist)
        result = analyse(sdf, netlist, database, periods, options)
    except SdfError as error:
        print('sdf_timing: ERROR: %s' % error, file=sys.stderr)
        return 2

    for entry in result['clocks']:
        entry['nextpnr_fmax'] = fmax.get(entry['clock'])
    if options.skip_io:
        result['skipped'] = ['gate and RGMII budgets and the safety clear at the pads, by --skip-io']
    elif options.skip_safety_clear:
        result['skipped'] = ['the safety clear at the pads, by --skip-safety-clear']
    found = failures(result)
    result['failures'] = found
    text = report_markdown(result, options.title)
    if options.skip_io:
        text += '\nSkipped: the gate and RGMII budgets and the safety clear at the pads (--skip-io).\n'
    elif options.skip_safety_clear:
        text += '\nSkipped: the safety clear at the pads (--skip-safety-clear).\n'
    if options.markdown:
        with open(options.markdown, 'w') as handle:
            handle.write(text)
    if options.json:
        with open(options.json, 'w') as handle:
            json.dump(result, handle, indent=1, default=list)
    print(text)
    for item in found:
        print('sdf_timing: FAIL: %s' % item, file=sys.stderr)
    print('sdf_timing: %s' % ('%d checks failed' % len(found) if found else 'every check passed'))
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
