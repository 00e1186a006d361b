import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
PARAMETERS = {'SD': '0 ', 'REGSET': 'RESET', 'LSRMUX': 'LSR', 'GSR': 'DISABLED', 'CLKMUX': 'CLK', 'CEMUX': '1 '}
CLOCKS = {'clk_a': (1001, '0000'), 'clk_b': (1002, '0001')}

# TAPS AND SPINES OF THE UL QUADRANT
TAPS = [(0, 12, 13, 'L'), (13, 21, 13, 'R'), (22, 30, 31, 'L'), (31, 43, 31, 'R'), (44, 57, 58, 'L'),
        (58, 67, 58, 'R')]
SPINES = {13: (12, 22), 31: (30, 22), 58: (57, 22)}

# FLOPS
# name: (BEL, clock, ports, parameters changed)
FLOPS = {
    # failure A, across the jump between columns 21 and 22
    'launch_TRELLIS_FF_Q': ('X22/Y22/SLICEA.FF0', 'clk_a', {'Q': 2001}, {}),
    'capture_TRELLIS_FF_Q': ('X21/Y22/SLICEA.FF0', 'clk_a', {'M': 2001, 'Q': 2002}, {}),
    'level_TRELLIS_FF_Q': ('X21/Y22/SLICEB.FF0', 'clk_a', {'DI': 2001, 'Q': 2003}, {}),
    'near_data_TRELLIS_FF_Q': ('X22/Y22/SLICEA.FF1', 'clk_a', {'DI': 3103, 'Q': 3303}, {}),
    'near_enable_TRELLIS_FF_Q': ('X22/Y22/SLICEB.FF0', 'clk_a', {'CE': 3001, 'M': 3101, 'Q': 3301}, {}),
    'near_reset_TRELLIS_FF_Q': ('X22/Y22/SLICEC.FF0', 'clk_a', {'LSR': 3002, 'M': 3102, 'Q': 3302}, {}),
    'near_set_TRELLIS_FF_Q': ('X22/Y22/SLICED.FF0', 'clk_a', {'M': 3108, 'Q': 3308}, {'REGSET': 'SET'}),
    'other_TRELLIS_FF_Q': ('X22/Y21/SLICEA.FF0', 'clk_b', {'M': 3104, 'Q': 3201}, {}),
    'edge_TRELLIS_FF_Q': ('X22/Y23/SLICEA.FF0', 'clk_a', {'M': 3105, 'Q': 3305}, {}),
    'short_TRELLIS_FF_Q': ('X22/Y24/SLICEA.FF0', 'clk_a', {'M': 3106, 'Q': 3306}, {}),
    'late_TRELLIS_FF_Q': ('X20/Y22/SLICEA.FF0', 'clk_a', {'M': 3107, 'Q': 3307}, {}),
    'feed_TRELLIS_FF_Q': ('X24/Y22/SLICEA.FF1', 'clk_a', {'Q': 3202}, {}),
    'fed_TRELLIS_FF_Q': ('X24/Y22/SLICEA.FF0', 'clk_a', {'M': 3202, 'Q': 3309}, {}),
    'tight_TRELLIS_FF_Q': ('X24/Y22/SLICEB.FF0', 'clk_a', {'M': 3202, 'Q': 3310}, {}),
    'crossed_TRELLIS_FF_Q': ('X25/Y22/SLICEA.FF0', 'clk_a', {'M': 3201, 'Q': 3311}, {}),

    # failure B, across the jump between columns 43 and 44
    'far_launch_TRELLIS_FF_Q': ('X44/Y30/SLICEA.FF0', 'clk_a', {'Q': 2101}, {}),
    'far_capture_TRELLIS_FF_Q': ('X43/Y33/SLICEA.FF0', 'clk_a', {'M': 2101, 'Q': 2102}, {}),
    'reach_row_TRELLIS_FF_Q': ('X44/Y42/SLICEA.FF0', 'clk_a', {'M': 3401, 'Q': 3501}, {}),
    'beyond_row_TRELLIS_FF_Q': ('X44/Y43/SLICEA.FF0', 'clk_a', {'M': 3402, 'Q': 3502}, {}),
    'reach_column_TRELLIS_FF_Q': ('X56/Y30/SLICEA.FF0', 'clk_a', {'M': 3403, 'Q': 3503}, {}),
    'beyond_column_TRELLIS_FF_Q': ('X57/Y30/SLICEA.FF0', 'clk_a', {'M': 3404, 'Q': 3504}, {}),
}
for column in range(26, 33):
    FLOPS['spare_x%d_TRELLIS_FF_Q' % column] = ('X%d/Y22/SLICEA.FF0' % column, 'clk_a',
                                               {'M': 3600 + column, 'Q': 3700 + column}, {})
for column in range(26, 32):
    FLOPS['spare_x%d_y23_TRELLIS_FF_Q' % column] = ('X%d/Y23/SLICEA.FF0' % column, 'clk_a',
                                                   {'M': 3800 + column, 'Q': 3900 + column}, {})

# DATA CONNECTIONS
# (driver, sink, pin, minimum delay in ps)
PATHS = [
    ('launch_TRELLIS_FF_Q', 'capture_TRELLIS_FF_Q', 'M', 200),
    ('launch_TRELLIS_FF_Q', 'level_TRELLIS_FF_Q', 'DI', 200),
    ('feed_TRELLIS_FF_Q', 'fed_TRELLIS_FF_Q', 'M', 1000),
    ('feed_TRELLIS_FF_Q', 'tight_TRELLIS_FF_Q', 'M', 700),
    ('other_TRELLIS_FF_Q', 'crossed_TRELLIS_FF_Q', 'M', 500),
    ('far_launch_TRELLIS_FF_Q', 'far_capture_TRELLIS_FF_Q', 'M', 700),
]


def tile_of(bel):
    column, row, site = bel.split('/')
    return int(column[1:]), int(row[1:]), site.split('.')[0]


def routing(clock):
    _, channel = CLOCKS[clock]
    wires = {}
    for bel, flop_clock, _, _ in FLOPS.values():
        if flop_clock != clock:
            continue
        column, row, site = tile_of(bel)
        here = 'X%d/Y%d/' % (column, row)
        slot = 'ABCD'.index(site[5])
        wires[here + 'G_HPBX' + channel] = ''
        wires[here + 'CLK0'] = here + '0_0_G_HPBX%s->0_0_CLK0' % channel
        wires[here + 'MUXCLK%d' % slot] = here + '0_0_CLK0->0_0_MUXCLK%d' % slot
        wires[here + 'CLK%d_SLICE' % slot] = here + '0_0_MUXCLK%d->0_0_CLK%d_SLICE' % (slot, slot)
        tap, side = [(tap, side) for low, high, tap, side in TAPS if low <= column <= high][0]
        branch = 'X%d/Y%d/' % (tap, row)
        wires[branch + '%s_HPBX%s' % (side, channel)] = branch + '0_0_G_VPTX%s->0_0_%s_HPBX%s' % (channel, side, channel)
        spine = 'X%d/Y%d/' % SPINES[tap]
        wires[spine + 'G_VPTX' + channel] = spine + '0_0_G_HPRX%s->0_0_G_VPTX%s' % (channel, channel)
    return ''.join('%s;%s;5;' % item for item in sorted(wires.items()))


def netlist():
    cells = {}
    for name, (bel, clock, ports, changed) in sorted(FLOPS.items()):
        connections = {'CLK': [CLOCKS[clock][0]]}
        connections.update({port: [bit] for port, bit in ports.items()})
        cells[name] = {'type': 'TRELLIS_FF', 'attributes': {'NEXTPNR_BEL': bel},
                       'parameters': dict(PARAMETERS, **changed), 'connections': connections}
    netnames = {}
    for clock, (bit, _) in sorted(CLOCKS.items()):
        cells['$gbuf$' + clock] = {'type': 'DCCA', 'attributes': {}, 'parameters': {},
                                   'connections': {'CLKI': [bit + 100], 'CLKO': [bit], 'CE': ['1']}}
        netnames['$glbnet$' + clock] = {'bits': [bit], 'attributes': {'ROUTING': routing(clock)}}
    top = {'attributes': {'top': '00000000000000000000000000000001'}, 'cells': cells, 'netnames': netnames}
    return {'modules': {'top': top}}


def sdf():
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    for name, (_, clock, _, _) in sorted(FLOPS.items()):
        lines.append('        (INTERCONNECT \\$gbuf\\$%s/CLKO %s/CLK (0:0:0) (0:0:0))' % (clock, name))
    for driver, sink, pin, delay in PATHS:
        triple = '(%d:%d:%d)' % (delay, delay + 50, delay + 100)
        lines.append('        (INTERCONNECT %s/Q %s/%s %s %s)' % (driver, sink, pin, triple, triple))
    lines += ['      )', '    )', '  )']
    for clock in sorted(CLOCKS):
        lines += ['  (CELL', '    (CELLTYPE "DCCA")', '    (INSTANCE \\$gbuf\\$%s)' % clock, '    (DELAY',
                  '      (ABSOLUTE', '        (IOPATH CLKI CLKO (0:0:0) (0:0:0))', '      )', '    )', '  )']
    for name, (_, _, ports, _) in sorted(FLOPS.items()):
        lines += ['  (CELL', '    (CELLTYPE "TRELLIS_FF")', '    (INSTANCE %s)' % name, '    (DELAY',
                  '      (ABSOLUTE', '        (IOPATH CLK Q (329:362:395) (329:362:395))', '      )', '    )']
        if 'M' in ports:
            lines += ['    (TIMINGCHECK', '      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))',
                      '      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))', '    )']
        elif 'DI' in ports:
            lines += ['    (TIMINGCHECK', '      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))',
                      '      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))', '    )']
        lines.append('  )')
    lines.append(')')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    with open(os.path.join(HERE, 'netlist.json'), 'w') as handle:
        json.dump(netlist(), handle, indent=2, sort_keys=True)
        handle.write('\n')
    with open(os.path.join(HERE, 'swap.sdf'), 'w') as handle:
        handle.write(sdf())
