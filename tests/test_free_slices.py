# Empty-slice entries of the swap list: listed by scripts/sdf_timing.py
# (SwapCandidates.free_places) and taken by flow/hold_repair.py
# (Router.swap). The scripts are loaded from SDF_TIMING and HOLD_REPAIR, as in
# test_sdf_timing.py and test_hold_repair.py, whose helpers are used here.
import json
import os

import pytest

from test_hold_repair import CAPTURE_BEL, PARTNER_BEL, hold_repair, router, snapshot, swap_design, tree
from test_sdf_timing import CASES, cell_names, hold_repairs, load_script, per_tile_figures


# EMPTY SLICES IN THE SWAP LIST
# free/free.sdf and free/netlist.json are written by free/make_case.py. In the
# UL quadrant a flop in columns 22 to 43 is 37 + |column - 31| + |row - 22|
# tiles of clock wire from the centre, one in columns 13 to 21 is
# 55 + |column - 13| + |row - 22|, so a tile in columns 22 to 43 takes its
# clock 26 - |column - 31| - |row - 22| tiles before a flop in column 21 of
# the same row.
#
# Failure A: launch_TRELLIS_FF_Q (X22/Y22) drives capture_TRELLIS_FF_Q/M
# (X21/Y22) over 200 ps. Each tile holds a flop of clk_a at SLICEA.FF0 with
# the capture's clock, set/reset and parameters, unless named otherwise; every
# M but the capture flops' is undriven. The launch's own tile is 17 tiles
# ahead of the capture flop.
#   X22/Y23 edge        16 tiles ahead, the fewest that keep 210 ps
#   X22/Y24 short       15 tiles ahead
#   X23/Y22 other_clock on clk_b
#   X34/Y22 reach       12 tiles from the launch, 13 from the capture flop
#   X35/Y22 beyond      13 tiles from the launch
#   X24/Y22 to X28/Y22  mixed_*, beside a flop at SLICEB.FF0 that differs in
#                       its set/reset net (at DI), CLKMUX, LSRMUX, SRMODE or
#                       clock
#   X23/Y23 enable      beside a flop with an enable net and REGSET SET
#   X24/Y23 full_*      a flop in every slice, FF1 in slices B and D
#   X25/Y23 half_*      flops in slices A to C, a LUT at SLICED.K0
# Failure B: row_launch_TRELLIS_FF_Q (X22/Y40) drives
# row_capture_TRELLIS_FF_Q/M (X21/Y40) over 200 ps; row_x23 to row_x31 sit in
# row 40, tie_x23 in X23/Y41, the same distance as row_x24. The netlist lists
# tie_x23 first and the row from column 31 down, so that the order of the
# list comes from its sort.
FREE_CASE = os.path.join(CASES, 'free')
CAPTURE = 'capture_TRELLIS_FF_Q/M'
ROW_CAPTURE = 'row_capture_TRELLIS_FF_Q/M'


def read_case():
    with open(os.path.join(FREE_CASE, 'netlist.json')) as handle:
        return json.load(handle)


def case_netlist(tmp_path, change):
    netlist = read_case()
    change(netlist['modules']['top']['cells'])
    path = tmp_path / 'netlist.json'
    path.write_text(json.dumps(netlist))
    return str(path)


def failures(tmp_path, netlist=None):
    result, repairs, slacks = hold_repairs(tmp_path, os.path.join(FREE_CASE, 'free.sdf'),
                                           netlist=netlist or os.path.join(FREE_CASE, 'netlist.json'))
    assert result.returncode == 1, result.stderr
    return {failure['capture']: failure for failure in repairs['failures']}, slacks


def free_lists(tmp_path, netlist=None):
    found, slacks = failures(tmp_path, netlist)
    return {capture: [entry for entry in failure['swap'] if 'free' in entry]
            for capture, failure in found.items()}, slacks


def tiles(entries):
    return [tuple(entry['tile']) for entry in entries]


def halves(column, row, slices):
    return ['X%d/Y%d/SLICE%s.FF%d' % (column, row, letter, half) for letter in slices for half in (0, 1)]


def clk_a_flops(cells):
    return [cell for cell in cells.values() if cell['type'] == 'TRELLIS_FF' and cell['connections']['CLK'] == [1001]]


# Failure A as the specification lists it: the tile, the flop that gives its
# clock arrival, the tiles of clock wire it is ahead of the capture flop, the
# distance to the launch plus that to the capture flop, and its free slices.
LISTED = [((22, 22), 'launch_TRELLIS_FF_Q', 17, 1, 'BCD'),
          ((22, 23), 'edge_TRELLIS_FF_Q', 16, 3, 'BCD'),
          ((23, 23), 'enable_TRELLIS_FF_Q', 17, 5, 'CD'),
          ((25, 23), 'half_a_TRELLIS_FF_Q', 19, 9, 'D'),
          ((34, 22), 'reach_TRELLIS_FF_Q', 23, 25, 'BCD')]


def test_free_constants():
    script = load_script()
    assert (script.SWAP_REACH, script.SWAP_MARGIN_PS, script.FREE_COUNT) == (12, 210.0, 8)


def test_empty_slices_of_the_case(tmp_path):
    low, _ = per_tile_figures()
    lists, slacks = free_lists(tmp_path)
    slack = slacks[CAPTURE]
    assert slack < 0
    listed = lists[CAPTURE]
    assert [(tuple(entry['tile']), entry['cell'], entry['distance'], entry['free']) for entry in listed] == \
        [(tile, cell, distance, halves(tile[0], tile[1], slices)) for tile, cell, _, distance, slices in LISTED]
    # Each tile takes its clock before the capture flop, so the lesser of the
    # two corners' differences is the one at the fast corner's per-tile figure.
    assert [entry['capture_slack'] for entry in listed] == \
        pytest.approx([slack + ahead * low for _, _, ahead, _, _ in LISTED])
    for entry in listed:
        assert entry['partner_slack'] is None and entry['swap'] is False


def test_empty_slices_after_the_same_control_set(tmp_path):
    found, _ = failures(tmp_path)
    for capture in (CAPTURE, ROW_CAPTURE):
        kinds = ['free' in entry for entry in found[capture]['swap']]
        assert kinds.index(True) > 0 and not any(kinds[:kinds.index(True)]) and all(kinds[kinds.index(True):])
    # the same-control-set list keeps the flops of tiles left out of the free list
    same = cell_names([entry for entry in found[CAPTURE]['swap'] if 'free' not in entry])
    assert 'mixed_reset_TRELLIS_FF_Q' in same and 'full_a_TRELLIS_FF_Q' in same


def test_tile_needs_a_flop_on_the_capture_clock(tmp_path):
    # X23/Y22 is one tile from the launch and 18 tiles ahead, with three free
    # slices, but its flop is on clk_b. Put on clk_a in the netlist, the flop
    # still takes its clock from clk_b in the SDF, whose tree reaches every
    # tile of the case by the same route as clk_a's, so its arrival is the
    # same.
    lists, _ = free_lists(tmp_path)
    assert (23, 22) not in tiles(lists[CAPTURE])

    def same_clock(cells):
        cells['other_clock_TRELLIS_FF_Q']['connections']['CLK'] = [1001]
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, same_clock))
    listed = {tuple(entry['tile']): entry for entry in lists[CAPTURE]}
    assert listed[(23, 22)]['cell'] == 'other_clock_TRELLIS_FF_Q'
    assert listed[(23, 22)]['free'] == halves(23, 22, 'BCD') and listed[(23, 22)]['distance'] == 3
    assert tiles(lists[CAPTURE])[:3] == [(22, 22), (22, 23), (23, 22)]


@pytest.mark.xfail(strict=True, reason='sdf_timing.py finds the tiles of the capture clock from flops that take '
                                      'M only, so a tile whose flops of that clock all take DI is not listed')
def test_tile_whose_flop_of_the_capture_clock_takes_di(tmp_path):
    # The tile's clock and set/reset are those of its flops, whatever input
    # each takes its data at.
    def at_di(cells):
        connections = cells['edge_TRELLIS_FF_Q']['connections']
        connections['DI'] = connections.pop('M')
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, at_di))
    assert (22, 23) in tiles(lists[CAPTURE])


def test_tile_within_reach_of_the_launch(tmp_path):
    # X34/Y22 is 12 tiles from the launch and 13 from the capture flop, so
    # it is listed only if the reach is counted from the launch
    lists, _ = free_lists(tmp_path)
    listed = tiles(lists[CAPTURE])
    assert (34, 22) in listed and (35, 22) not in listed
    for column, row in listed + tiles(lists[ROW_CAPTURE]):
        assert min(abs(column - 22) + abs(row - 22), abs(column - 22) + abs(row - 40)) <= 12


# Each odd flop of a mixed tile, and the change that makes it equal to the
# capture flop in the one thing it differs in
MIXED = {
    (24, 22): lambda cell: cell['connections'].pop('LSR'),
    (25, 22): lambda cell: cell['parameters'].update(CLKMUX='CLK'),
    (26, 22): lambda cell: cell['parameters'].update(LSRMUX='LSR'),
    (27, 22): lambda cell: cell['parameters'].update(SRMODE='LSR_OVER_CE'),
    (28, 22): lambda cell: cell['connections'].update(CLK=[1001]),
}
ODD = {(24, 22): 'mixed_reset_odd', (25, 22): 'mixed_clkmux_odd', (26, 22): 'mixed_lsrmux_odd',
       (27, 22): 'mixed_srmode_odd', (28, 22): 'mixed_clock_odd'}


def test_tile_whose_flops_all_share_the_clock_and_set_reset(tmp_path):
    lists, _ = free_lists(tmp_path)
    listed = tiles(lists[CAPTURE])
    assert not set(MIXED) & set(listed)
    # an enable net and REGSET are no part of what a tile shares
    assert (23, 23) in listed


@pytest.mark.parametrize('tile', sorted(MIXED))
def test_mixed_tile_listed_once_its_flops_match(tmp_path, tile):
    def same(cells):
        MIXED[tile](cells[ODD[tile] + '_TRELLIS_FF_Q'])
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, same))
    listed = {tuple(entry['tile']): entry for entry in lists[CAPTURE]}
    assert listed[tile]['free'] == halves(tile[0], tile[1], 'CD')


def test_tile_needs_a_slice_with_both_flops_free(tmp_path):
    # X24/Y23 has a flop in every slice; in X25/Y23 slices B and C are half
    # taken and slice D holds only a LUT
    lists, _ = free_lists(tmp_path)
    listed = {tuple(entry['tile']): entry for entry in lists[CAPTURE]}
    assert (24, 23) not in listed
    assert listed[(25, 23)]['free'] == halves(25, 23, 'D')

    # full_d moved into the other half of slice A
    def empty_d(cells):
        cells['full_d_TRELLIS_FF_Q']['attributes']['NEXTPNR_BEL'] = 'X24/Y23/SLICEA.FF1'
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, empty_d))
    listed = {tuple(entry['tile']): entry for entry in lists[CAPTURE]}
    assert listed[(24, 23)]['free'] == halves(24, 23, 'D')


def test_tile_keeps_the_margin_on_the_capture(tmp_path):
    low, _ = per_tile_figures()
    lists, slacks = free_lists(tmp_path)
    slack = slacks[CAPTURE]
    listed = {tuple(entry['tile']): entry for entry in lists[CAPTURE]}
    # edge is 16 tiles ahead, short 15
    assert slack + 16 * low >= 210.0 > slack + 15 * low
    assert listed[(22, 23)]['capture_slack'] == pytest.approx(slack + 16 * low)
    assert (22, 24) not in listed
    for entry in lists[CAPTURE] + lists[ROW_CAPTURE]:
        assert entry['capture_slack'] >= 210.0


def test_at_most_eight_nearest_first(tmp_path):
    lists, _ = free_lists(tmp_path)
    listed = lists[ROW_CAPTURE]
    # tie_x23 ties with row_x24 at 5 tiles and follows it by name
    assert cell_names(listed) == ['row_launch_TRELLIS_FF_Q', 'row_x23_TRELLIS_FF_Q', 'row_x24_TRELLIS_FF_Q',
                                  'tie_x23_TRELLIS_FF_Q'] + ['row_x%d_TRELLIS_FF_Q' % column for column in range(25, 29)]
    assert [entry['distance'] for entry in listed] == [1, 3, 5, 5, 7, 9, 11, 13]
    assert tiles(listed)[3] == (23, 41)

    # row_x29 to row_x31 (15 to 19 tiles) fall off; with row_x25 on clk_b,
    # row_x29 comes in last
    def drop(cells):
        cells['row_x25_TRELLIS_FF_Q']['connections']['CLK'] = [1002]
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, drop))
    names = cell_names(lists[ROW_CAPTURE])
    assert len(names) == 8 and names[-1] == 'row_x29_TRELLIS_FF_Q' and 'row_x30_TRELLIS_FF_Q' not in names


def test_capture_with_a_set_reset_net_gets_no_empty_slice(tmp_path):
    # every flop of clk_a on the same set/reset net, so that each tile still
    # matches the capture flop's
    def reset(cells):
        for cell in clk_a_flops(cells):
            cell['connections']['LSR'] = [4500]
    found, _ = failures(tmp_path, case_netlist(tmp_path, reset))
    assert [entry for entry in found[CAPTURE]['swap'] if 'free' in entry] == []
    assert found[CAPTURE]['swap']


def test_capture_with_an_enable_net_gets_no_empty_slice(tmp_path):
    # edge on the same enable net keeps a same-control-set entry, so the
    # failure still has a swap list
    def enable(cells):
        cells['capture_TRELLIS_FF_Q']['connections']['CE'] = [4500]
        cells['edge_TRELLIS_FF_Q']['connections']['CE'] = [4500]
    found, _ = failures(tmp_path, case_netlist(tmp_path, enable))
    assert [entry for entry in found[CAPTURE]['swap'] if 'free' in entry] == []
    assert cell_names(found[CAPTURE]['swap']) == ['edge_TRELLIS_FF_Q']


def test_constant_set_reset_and_enable_count_as_none(tmp_path):
    base, _ = free_lists(tmp_path)

    # The tiles compare the set/reset bits as they stand, so every flop of
    # clk_a takes the constant, not the capture flop alone.
    def constants(cells):
        for cell in clk_a_flops(cells):
            cell['connections'].setdefault('LSR', ['0'])
        cells['capture_TRELLIS_FF_Q']['connections']['CE'] = ['1']
    lists, _ = free_lists(tmp_path, case_netlist(tmp_path, constants))
    assert lists[CAPTURE] == base[CAPTURE]
    assert tiles(lists[CAPTURE]) == [tile for tile, _, _, _, _ in LISTED]


# MOVE INTO AN EMPTY SLICE
# swap_design of test_hold_repair.py: capture in X1/Y1/SLICEA.FF0, fed by
# launch (X3/Y1) and driving a LUT beside it; partner in X5/Y1. No cell takes
# X4/Y1 and, with crowded, every wire into M1 of X5/Y1 is taken. The entry's
# cell is partner, which only gives the tile's clock arrival.
EMPTY = ['X4/Y1/SLICEB.FF0', 'X4/Y1/SLICEB.FF1', 'X4/Y1/SLICEC.FF0', 'X4/Y1/SLICEC.FF1']


def free_entry(free, swap=False):
    return {'cell': 'partner', 'tile': [5, 1], 'free': list(free), 'capture_slack': 300.0,
            'partner_slack': None, 'distance': 8, 'swap': swap}


def test_capture_moves_alone_into_an_empty_slice():
    ctx = swap_design()
    capture = ctx.cells['capture']
    ctx.unbindBel(CAPTURE_BEL)
    ctx.bindBel(CAPTURE_BEL, capture, 2)
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [free_entry(EMPTY)])
    assert result == {'status': 'swapped', 'free': EMPTY[0],
                      'tried': [{'status': 'swapped', 'nets': ['capture_q', 'launch_q'], 'free': EMPTY[0]}]}
    assert (capture.bel, capture.belStrength) == (EMPTY[0], 2)
    assert ctx.cells['partner'].bel == PARTNER_BEL and ctx.checkBelAvail(CAPTURE_BEL)
    assert repair.swapped == {'capture'}
    assert {'capture_q', 'launch_q'} <= repair.touched

    # M branch and Q net at the wires of the new BEL, every other route kept
    after = snapshot(ctx)
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X4/Y1/M0'})
    for wire in ('X3/Y1/Q1', 'X3/Y1/R0', 'X3/Y1/M0'):
        assert after[1]['launch_q'][wire] == before[1]['launch_q'][wire]
    assert tree(ctx, 'capture_q') == ('X4/Y1/Q0', {'X1/Y1/A0'})
    for name in ('feed_q', 'partner_q'):
        assert after[1][name] == before[1][name]

    # moved once in the pass
    result = repair.swap('capture', [free_entry(EMPTY[2:])])
    assert result == {'status': 'no swap', 'tried': [{'partner': 'partner', 'status': 'already moved'}]}
    assert snapshot(ctx) == after


def test_half_taken_slice_is_not_used():
    # FF1 of slice B is taken, so neither half of slice B is tried
    ctx = swap_design()
    ctx.add_cell('occupant', EMPTY[1])
    repair = router(ctx)
    result = repair.swap('capture', [free_entry(EMPTY)])
    assert result['status'] == 'swapped' and result['free'] == EMPTY[2]
    assert result['tried'][:2] == [{'free': EMPTY[0], 'status': 'taken'}, {'free': EMPTY[1], 'status': 'taken'}]
    assert ctx.cells['capture'].bel == EMPTY[2] and ctx.checkBelAvail(EMPTY[0])

    # the same with FF0 taken, and nothing moves when no slice is free
    ctx = swap_design()
    ctx.add_cell('occupant', EMPTY[0])
    ctx.add_cell('other_occupant', EMPTY[3])
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [free_entry(EMPTY)])
    assert result == {'status': 'no swap', 'tried': [{'free': bel, 'status': 'taken'} for bel in EMPTY]}
    assert snapshot(ctx) == before and not repair.swapped and not repair.touched


def test_empty_slice_rolled_back_on_the_slice_rules():
    ctx = swap_design()
    ctx.invalid.add(EMPTY[0])
    before = snapshot(ctx)
    repair = router(ctx)
    result = repair.swap('capture', [free_entry(EMPTY[:1])])
    assert result == {'status': 'no swap', 'tried': [{'status': 'slice rules', 'free': EMPTY[0]}]}
    assert snapshot(ctx) == before
    assert ctx.checkBelAvail(EMPTY[0]) and not repair.swapped and not repair.touched

    # the other half of the slice is tried next
    result = repair.swap('capture', [free_entry(EMPTY[:2])])
    assert [item['status'] for item in result['tried']] == ['slice rules', 'swapped']
    assert result['status'] == 'swapped' and result['free'] == EMPTY[1]
    assert ctx.cells['capture'].bel == EMPTY[1] and ctx.checkBelAvail(EMPTY[0])
    assert tree(ctx, 'launch_q') == ('X3/Y1/Q1', {'X3/Y1/M0', 'X4/Y1/M1'})


def test_empty_slice_rolled_back_when_a_route_fails():
    # From Q1 of X5/Y1 capture_q leaves by R2, after which nothing reaches M1
    # of X5/Y1 for launch_q.
    crowded = 'X5/Y1/SLICEB.FF1'
    ctx = swap_design(crowded=True)
    before = snapshot(ctx)
    ctx.bound_pips.clear()
    repair = router(ctx)
    result = repair.swap('capture', [free_entry([crowded])])
    assert result == {'status': 'no swap', 'tried': [{'status': 'no route for launch_q', 'free': crowded}]}
    assert ('capture_q', 'X5/Y1/Q1->X5/Y1/R2') in ctx.bound_pips
    assert snapshot(ctx) == before
    assert ctx.checkBelAvail(crowded) and not repair.swapped and not repair.touched

    # the next BEL is tried on the routing as it was
    result = repair.swap('capture', [free_entry([crowded, EMPTY[0]])])
    assert [item['status'] for item in result['tried']] == ['no route for launch_q', 'swapped']
    assert result['free'] == EMPTY[0] and ctx.checkBelAvail(crowded)
    assert 'X5/Y1/Q1' not in ctx.wire_net and 'X5/Y1/M1' not in ctx.wire_net
    assert tree(ctx, 'capture_q') == ('X4/Y1/Q0', {'X1/Y1/A0'})


def test_empty_slice_entry_never_swaps_with_its_cell():
    # The partner's other flop BEL is free and the entry allows a swap, yet
    # neither the move beside nor the swap is made for an empty-slice entry.
    ctx = swap_design(free=('partner',))
    ctx.invalid.add(EMPTY[0])
    before = snapshot(ctx)
    repair = router(ctx)
    taken = ['X3/Y1/SLICEA.FF0', 'X3/Y1/SLICEA.FF1']
    result = repair.swap('capture', [free_entry(taken + EMPTY[:1], swap=True)])
    assert result == {'status': 'no swap', 'tried': [{'free': taken[0], 'status': 'taken'},
                                                     {'free': taken[1], 'status': 'taken'},
                                                     {'status': 'slice rules', 'free': EMPTY[0]}]}
    assert snapshot(ctx) == before
    assert ctx.cells['capture'].bel == CAPTURE_BEL and ctx.cells['partner'].bel == PARTNER_BEL


def run_free_pass(tmp_path, monkeypatch, ctx, swap):
    # A failure that no route mends (5,000 ps) with a swap list as
    # sdf_timing.py writes it, the same-control-set entries first.
    failure = {'capture': 'capture/M', 'clock': 'clk_a', 'deficit': 5000.0,
               'connections': [{'cell': 'capture', 'port': 'M', 'driver': 'launch/Q', 'delay': 190.0,
                                'setup_slack': 100.0}],
               'swap': swap}
    (tmp_path / 'timing.json').write_text(json.dumps({'hold_repairs': {'failures': [failure], 'unrepairable': []}}))
    (tmp_path / 'report.json').write_text(json.dumps({'fmax': {}}))
    monkeypatch.setenv('HOLD_REPAIRS', str(tmp_path / 'timing.json'))
    monkeypatch.setenv('HOLD_REPORT', str(tmp_path / 'report.json'))
    monkeypatch.setenv('HOLD_REPAIR_OUT', str(tmp_path / 'repairs.json'))
    monkeypatch.setenv('HOLD_MOVE', '1')
    hold_repair.run(ctx, 5, 1)
    return json.loads((tmp_path / 'repairs.json').read_text())


def test_repair_pass_moves_a_flop_into_an_empty_slice(tmp_path, monkeypatch):
    # partner has no free BEL beside it and may not be swapped, so the
    # empty slice after it is taken
    ctx = swap_design()
    swap = [{'cell': 'partner', 'tile': [5, 1], 'capture_slack': 300.0, 'partner_slack': 100.0,
             'distance': 8, 'swap': False}, free_entry(EMPTY)]
    summary = run_free_pass(tmp_path, monkeypatch, ctx, swap)
    record = summary['repairs'][0]
    assert record['status'] == 'swapped'
    assert record['swap']['free'] == EMPTY[0] and 'partner' not in record['swap']
    assert summary['flops_swapped'] == ['capture']
    assert ctx.cells['capture'].bel == EMPTY[0] and ctx.cells['partner'].bel == PARTNER_BEL
