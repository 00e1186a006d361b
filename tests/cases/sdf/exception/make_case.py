import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
PARAMETERS = {'SD': '0 ', 'REGSET': 'RESET', 'LSRMUX': 'LSR', 'GSR': 'DISABLED', 'CLKMUX': 'CLK', 'CEMUX': '1 '}
CLOCK_BIT, CHANNEL = 1001, '0000'
TAP, SPINE = 31, (30, 22)

# CELLS
# name: (BEL, kind, ports). The launches sit in X31/Y22, 37 tiles of clock
# wire from the centre, the captures in X41/Y22, 47 tiles.
STAGED = 'u_config_crossing.delivered_TRELLIS_FF_Q'
HELD = 'u_scheduler.loaded_channel_TRELLIS_FF_Q'
RAM = 'u_reg_bus.staged_copy.0.0$DPRAM_COMB0'
CELLS = {
    STAGED: ('X31/Y22/SLICEA.FF0', 'flop', ('Q',)),
    STAGED + '_1': ('X31/Y22/SLICEA.FF1', 'flop', ('Q',)),
    'u_reg_bus.address_TRELLIS_FF_Q': ('X31/Y22/SLICEB.FF0', 'flop', ('Q',)),
    RAM: ('X31/Y22/SLICED.K0', 'ram', ('A', 'WD', 'F')),
    HELD: ('X41/Y22/SLICEA.FF0', 'flop', ('M', 'Q')),
    HELD + '_1': ('X41/Y22/SLICEA.FF1', 'flop', ('M', 'Q')),
    HELD + '_2': ('X41/Y22/SLICEB.FF0', 'flop', ('M', 'CE', 'LSR', 'Q')),
    HELD + '_3': ('X41/Y22/SLICEB.FF1', 'flop', ('M', 'Q')),
    HELD + '_4': ('X41/Y22/SLICEC.FF0', 'flop', ('M', 'Q')),
    HELD + '_5': ('X41/Y22/SLICEC.FF1', 'flop', ('DI', 'Q')),
    HELD + '_6': ('X41/Y22/SLICED.FF0', 'flop', ('M', 'Q')),
    'u_scheduler.loaded_copy_TRELLIS_FF_Q': ('X41/Y22/SLICED.FF1', 'flop', ('M', 'Q')),
    'mix_LUT4': ('X41/Y22/SLICEA.K0', 'lut', ('A', 'B', 'F')),
    'tie_LUT4': ('X41/Y22/SLICEB.K0', 'lut', ('A', 'B', 'F')),
}

# DATA CONNECTIONS
# (driver, pin, sink, pin, minimum delay in ps). The B input of tie_LUT4 is
# left without a driver.
CASE = [
    (STAGED, 'Q', HELD, 'M', 0),
    (STAGED + '_1', 'Q', 'mix_LUT4', 'A', 20),
    ('u_reg_bus.address_TRELLIS_FF_Q', 'Q', 'mix_LUT4', 'B', 20),
    ('mix_LUT4', 'F', HELD + '_1', 'M', 20),
    (STAGED, 'Q', HELD + '_2', 'M', 10),
    (STAGED, 'Q', HELD + '_2', 'CE', 120),
    (STAGED + '_1', 'Q', HELD + '_2', 'LSR', 130),
    (STAGED, 'Q', 'tie_LUT4', 'A', 20),
    ('tie_LUT4', 'F', HELD + '_3', 'M', 20),
    (STAGED + '_1', 'Q', HELD + '_4', 'M', 4000),
    (STAGED + '_1', 'Q', HELD + '_5', 'DI', 200),
    (STAGED, 'Q', 'u_scheduler.loaded_copy_TRELLIS_FF_Q', 'M', 60),
]
EXCEPTED_ONLY = [(STAGED, 'Q', HELD, 'M', 0)]
RAM_CONE = [
    (STAGED, 'Q', RAM, 'WD', 300),
    ('u_reg_bus.address_TRELLIS_FF_Q', 'Q', RAM, 'A', 20),
    (RAM, 'F', HELD + '_6', 'M', 20),
]

CHECKS = {
    'M': '(0:0:0) (196:213:231)',
    'CE': '(0:0:0) (196:213:231)',
    'LSR': '(0:0:0) (196:213:231)',
    'DI': '(0:0:0) (213:222:232)',
    'WD': '(0:0:0) (169:196:224)',
}


def tile_of(bel):
    column, row, site = bel.split('/')
    return int(column[1:]), int(row[1:]), site.split('.')[0]


def routing():
    wires = {}
    for bel, kind, _ in CELLS.values():
        if kind == 'lut':
            continue
        column, row, site = tile_of(bel)
        here = 'X%d/Y%d/' % (column, row)
        slot = 'ABCD'.index(site[5])
        sink = '%s%d_SLICE' % ('WCK' if kind == 'ram' else 'CLK', slot)
        wires[here + 'G_HPBX' + CHANNEL] = ''
        wires[here + 'CLK0'] = here + '0_0_G_HPBX%s->0_0_CLK0' % CHANNEL
        wires[here + sink] = here + '0_0_CLK0->0_0_' + sink
        branch = 'X%d/Y%d/' % (TAP, row)
        wires[branch + 'R_HPBX' + CHANNEL] = branch + '0_0_G_VPTX%s->0_0_R_HPBX%s' % (CHANNEL, CHANNEL)
        spine = 'X%d/Y%d/' % SPINE
        wires[spine + 'G_VPTX' + CHANNEL] = spine + '0_0_G_HPRX%s->0_0_G_VPTX%s' % (CHANNEL, CHANNEL)
    return ''.join('%s;%s;5;' % item for item in sorted(wires.items()))


def netlist():
    bits = {}
    for driver, pin, _, _, _ in CASE + RAM_CONE:
        bits.setdefault((driver, pin), 2001 + len(bits))
    cells = {}
    for name, (bel, kind, ports) in sorted(CELLS.items()):
        connections = {}
        if kind != 'lut':
            connections['WCK' if kind == 'ram' else 'CLK'] = [CLOCK_BIT]
        for driver, pin, sink, sink_pin, _ in CASE + RAM_CONE:
            if sink == name:
                connections[sink_pin] = [bits[(driver, pin)]]
        for port in ports:
            if (name, port) in bits:
                connections[port] = [bits[(name, port)]]
        if kind == 'flop':
            cells[name] = {'type': 'TRELLIS_FF', 'attributes': {'NEXTPNR_BEL': bel},
                           'parameters': dict(PARAMETERS), 'connections': connections}
        else:
            cells[name] = {'type': 'TRELLIS_COMB', 'attributes': {'NEXTPNR_BEL': bel},
                           'parameters': {'MODE': 'DPRAM' if kind == 'ram' else 'LOGIC'},
                           'connections': connections}
    cells['$gbuf$clk_a'] = {'type': 'DCCA', 'attributes': {}, 'parameters': {},
                            'connections': {'CLKI': [CLOCK_BIT + 100], 'CLKO': [CLOCK_BIT], 'CE': ['1']}}
    netnames = {'$glbnet$clk_a': {'bits': [CLOCK_BIT], 'attributes': {'ROUTING': routing()}}}
    top = {'attributes': {'top': '00000000000000000000000000000001'}, 'cells': cells, 'netnames': netnames}
    return {'modules': {'top': top}}


def escape(name):
    return name.replace('$', '\\$').replace('[', '\\[').replace(']', '\\]')


def sdf(paths):
    linked = set(name for path in paths for name in (path[0], path[2]))
    used = sorted(name for name, (_, kind, _) in CELLS.items() if kind == 'flop' or name in linked)
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    for name in used:
        kind = CELLS[name][1]
        if kind != 'lut':
            lines.append('        (INTERCONNECT \\$gbuf\\$clk_a/CLKO %s/%s (0:0:0) (0:0:0))' % (
                escape(name), 'WCK' if kind == 'ram' else 'CLK'))
    for driver, pin, sink, sink_pin, delay in paths:
        triple = '(%d:%d:%d)' % (delay, delay + 50, delay + 100)
        lines.append('        (INTERCONNECT %s/%s %s/%s %s %s)' % (escape(driver), pin, escape(sink), sink_pin,
                                                                   triple, triple))
    lines += ['      )', '    )', '  )',
              '  (CELL', '    (CELLTYPE "DCCA")', '    (INSTANCE \\$gbuf\\$clk_a)', '    (DELAY',
              '      (ABSOLUTE', '        (IOPATH CLKI CLKO (0:0:0) (0:0:0))', '      )', '    )', '  )']
    for name in used:
        _, kind, ports = CELLS[name]
        lines += ['  (CELL', '    (CELLTYPE "%s")' % ('TRELLIS_FF' if kind == 'flop' else 'TRELLIS_COMB'),
                  '    (INSTANCE %s)' % escape(name), '    (DELAY', '      (ABSOLUTE']
        if kind == 'flop':
            lines.append('        (IOPATH CLK Q (329:362:395) (329:362:395))')
        else:
            for port in ports:
                if port in ('A', 'B'):
                    lines.append('        (IOPATH %s F (153:166:180) (153:166:180))' % port)
        lines += ['      )', '    )']
        checked = [port for port in ports if port in CHECKS]
        if checked:
            clock = 'WCK' if kind == 'ram' else 'CLK'
            lines.append('    (TIMINGCHECK')
            for port in checked:
                for edge in ('posedge', 'negedge'):
                    lines.append('      (SETUPHOLD (%s %s) (posedge %s) %s)' % (edge, port, clock, CHECKS[port]))
            lines.append('    )')
        lines.append('  )')
    lines.append(')')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    with open(os.path.join(HERE, 'netlist.json'), 'w') as handle:
        json.dump(netlist(), handle, indent=2, sort_keys=True)
        handle.write('\n')
    for name, paths in (('exception.sdf', CASE), ('excepted_only.sdf', EXCEPTED_ONLY),
                        ('ram_cone.sdf', RAM_CONE)):
        with open(os.path.join(HERE, name), 'w') as handle:
            handle.write(sdf(paths))
