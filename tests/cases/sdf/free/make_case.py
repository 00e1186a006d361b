# Writes netlist.json and free.sdf beside this file, the case of the
# empty-slice entries of the swap list (tests/test_free_slices.py). Run it
# again after any change here; both files are generated, never edited.
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
PARAMETERS = {'CEMUX': '1 ', 'CLKMUX': 'CLK', 'GSR': 'DISABLED', 'LSRMUX': 'LSR', 'REGSET': 'RESET', 'SD': '0 ',
              'SRMODE': 'LSR_OVER_CE'}
CLOCKS = {'clk_a': (1001, '0000'), 'clk_b': (1002, '0001')}

# TAPS AND SPINES OF THE UL QUADRANT
TAPS = [(0, 12, 13, 'L'), (13, 21, 13, 'R'), (22, 30, 31, 'L'), (31, 43, 31, 'R'), (44, 57, 58, 'L'),
        (58, 67, 58, 'R')]
SPINES = {13: (12, 22), 31: (30, 22), 58: (57, 22)}

# FLOPS
# (name, BEL, clock, data port, control nets, parameters changed), written to
# the netlist in this order, which is not the order of the names, so that the
# list is seen to be sorted by name and not by the order of the cells.
FLOPS = [
    # failure A, across the jump between columns 21 and 22 in row 22
    ('launch_TRELLIS_FF_Q', 'X22/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('capture_TRELLIS_FF_Q', 'X21/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('short_TRELLIS_FF_Q', 'X22/Y24/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('edge_TRELLIS_FF_Q', 'X22/Y23/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('other_clock_TRELLIS_FF_Q', 'X23/Y22/SLICEA.FF0', 'clk_b', 'M', {}, {}),
    ('reach_TRELLIS_FF_Q', 'X34/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('beyond_TRELLIS_FF_Q', 'X35/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_reset_TRELLIS_FF_Q', 'X24/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_reset_odd_TRELLIS_FF_Q', 'X24/Y22/SLICEB.FF0', 'clk_a', 'DI', {'LSR': 4001}, {}),
    ('mixed_clkmux_TRELLIS_FF_Q', 'X25/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_clkmux_odd_TRELLIS_FF_Q', 'X25/Y22/SLICEB.FF0', 'clk_a', 'M', {}, {'CLKMUX': 'INV'}),
    ('mixed_lsrmux_TRELLIS_FF_Q', 'X26/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_lsrmux_odd_TRELLIS_FF_Q', 'X26/Y22/SLICEB.FF0', 'clk_a', 'M', {}, {'LSRMUX': 'INV'}),
    ('mixed_srmode_TRELLIS_FF_Q', 'X27/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_srmode_odd_TRELLIS_FF_Q', 'X27/Y22/SLICEB.FF0', 'clk_a', 'M', {}, {'SRMODE': 'ASYNC'}),
    ('mixed_clock_TRELLIS_FF_Q', 'X28/Y22/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('mixed_clock_odd_TRELLIS_FF_Q', 'X28/Y22/SLICEB.FF0', 'clk_b', 'M', {}, {}),
    ('enable_TRELLIS_FF_Q', 'X23/Y23/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('enable_odd_TRELLIS_FF_Q', 'X23/Y23/SLICEB.FF0', 'clk_a', 'M', {'CE': 4002}, {'REGSET': 'SET'}),
    ('full_a_TRELLIS_FF_Q', 'X24/Y23/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('full_b_TRELLIS_FF_Q', 'X24/Y23/SLICEB.FF1', 'clk_a', 'M', {}, {}),
    ('full_c_TRELLIS_FF_Q', 'X24/Y23/SLICEC.FF0', 'clk_a', 'M', {}, {}),
    ('full_d_TRELLIS_FF_Q', 'X24/Y23/SLICED.FF1', 'clk_a', 'M', {}, {}),
    ('half_a_TRELLIS_FF_Q', 'X25/Y23/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('half_b_TRELLIS_FF_Q', 'X25/Y23/SLICEB.FF1', 'clk_a', 'M', {}, {}),
    ('half_c_TRELLIS_FF_Q', 'X25/Y23/SLICEC.FF0', 'clk_a', 'M', {}, {}),

    # failure B, the same jump in row 40
    ('row_launch_TRELLIS_FF_Q', 'X22/Y40/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('row_capture_TRELLIS_FF_Q', 'X21/Y40/SLICEA.FF0', 'clk_a', 'M', {}, {}),
    ('tie_x23_TRELLIS_FF_Q', 'X23/Y41/SLICEA.FF0', 'clk_a', 'M', {}, {}),
]
FLOPS += [('row_x%d_TRELLIS_FF_Q' % column, 'X%d/Y40/SLICEA.FF0' % column, 'clk_a', 'M', {}, {})
          for column in range(31, 22, -1)]

# A LUT in the slice left free in X25/Y23, which takes no flop BEL
LUTS = [('half_LUT4', 'X25/Y23/SLICED.K0')]

# DATA CONNECTIONS
# (driver, sink, pin, minimum delay in ps)
PATHS = [
    ('launch_TRELLIS_FF_Q', 'capture_TRELLIS_FF_Q', 'M', 200),
    ('row_launch_TRELLIS_FF_Q', 'row_capture_TRELLIS_FF_Q', 'M', 200),
]


def tile_of(bel):
    column, row, site = bel.split('/')
    return int(column[1:]), int(row[1:]), site.split('.')[0]


def routing(clock):
    # Each clock reaches every slice of the case, so that a flop may be put
    # on either clock by a test without a new route.
    _, channel = CLOCKS[clock]
    wires = {}
    for _, bel, _, _, _, _ in FLOPS:
        column, row, _ = tile_of(bel)
        here = 'X%d/Y%d/' % (column, row)
        wires[here + 'G_HPBX' + channel] = ''
        wires[here + 'CLK0'] = here + '0_0_G_HPBX%s->0_0_CLK0' % channel
        for slot in range(4):
            wires[here + 'MUXCLK%d' % slot] = here + '0_0_CLK0->0_0_MUXCLK%d' % slot
            wires[here + 'CLK%d_SLICE' % slot] = here + '0_0_MUXCLK%d->0_0_CLK%d_SLICE' % (slot, slot)
        tap, side = [(tap, side) for low, high, tap, side in TAPS if low <= column <= high][0]
        branch = 'X%d/Y%d/' % (tap, row)
        wires[branch + '%s_HPBX%s' % (side, channel)] = branch + '0_0_G_VPTX%s->0_0_%s_HPBX%s' % (channel, side, channel)
        spine = 'X%d/Y%d/' % SPINES[tap]
        wires[spine + 'G_VPTX' + channel] = spine + '0_0_G_HPRX%s->0_0_G_VPTX%s' % (channel, channel)
    return ''.join('%s;%s;5;' % item for item in sorted(wires.items()))


def netlist():
    # Every Q has a bit of its own; a data input that no path drives has one
    # too, with no driver.
    output = {name: 2001 + index for index, (name, _, _, _, _, _) in enumerate(FLOPS)}
    cells = {}
    for index, (name, bel, clock, data, control, changed) in enumerate(FLOPS):
        connections = {'CLK': [CLOCKS[clock][0]], 'Q': [output[name]]}
        if data:
            driven = [output[driver] for driver, sink, pin, _ in PATHS if sink == name and pin == data]
            connections[data] = driven or [3001 + index]
        connections.update({port: [bit] for port, bit in control.items()})
        cells[name] = {'type': 'TRELLIS_FF', 'attributes': {'NEXTPNR_BEL': bel},
                       'parameters': dict(sorted(dict(PARAMETERS, **changed).items())),
                       'connections': dict(sorted(connections.items()))}
    for index, (name, bel) in enumerate(LUTS):
        cells[name] = {'type': 'TRELLIS_COMB', 'attributes': {'NEXTPNR_BEL': bel},
                       'parameters': {'MODE': 'LOGIC'}, 'connections': {'A': [3901 + index], 'F': [3951 + index]}}
    netnames = {}
    for clock, (bit, _) in sorted(CLOCKS.items()):
        cells['$gbuf$' + clock] = {'type': 'DCCA', 'attributes': {}, 'parameters': {},
                                   'connections': {'CE': ['1'], 'CLKI': [bit + 100], 'CLKO': [bit]}}
        netnames['$glbnet$' + clock] = {'attributes': {'ROUTING': routing(clock)}, 'bits': [bit]}
    top = {'attributes': {'top': '00000000000000000000000000000001'}, 'cells': cells, 'netnames': netnames}
    return {'modules': {'top': top}}


def sdf():
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    for name, _, clock, _, _, _ in FLOPS:
        lines.append('        (INTERCONNECT \\$gbuf\\$%s/CLKO %s/CLK (0:0:0) (0:0:0))' % (clock, name))
    for driver, sink, pin, delay in PATHS:
        triple = '(%d:%d:%d)' % (delay, delay + 50, delay + 100)
        lines.append('        (INTERCONNECT %s/Q %s/%s %s %s)' % (driver, sink, pin, triple, triple))
    lines += ['      )', '    )', '  )']
    for clock in sorted(CLOCKS):
        lines += ['  (CELL', '    (CELLTYPE "DCCA")', '    (INSTANCE \\$gbuf\\$%s)' % clock, '    (DELAY',
                  '      (ABSOLUTE', '        (IOPATH CLKI CLKO (0:0:0) (0:0:0))', '      )', '    )', '  )']
    for name, _, _, data, _, _ in FLOPS:
        lines += ['  (CELL', '    (CELLTYPE "TRELLIS_FF")', '    (INSTANCE %s)' % name, '    (DELAY',
                  '      (ABSOLUTE', '        (IOPATH CLK Q (329:362:395) (329:362:395))', '      )', '    )']
        if data == 'M':
            lines += ['    (TIMINGCHECK', '      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))',
                      '      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))', '    )']
        elif data == 'DI':
            lines += ['    (TIMINGCHECK', '      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))',
                      '      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))', '    )']
        lines.append('  )')
    lines.append(')')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    with open(os.path.join(HERE, 'netlist.json'), 'w') as handle:
        json.dump(netlist(), handle, indent=2)
        handle.write('\n')
    with open(os.path.join(HERE, 'free.sdf'), 'w') as handle:
        handle.write(sdf())
