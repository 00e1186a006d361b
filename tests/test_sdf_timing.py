import argparse
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.environ.get('SDF_TIMING', os.path.join(ROOT, 'scripts', 'sdf_timing.py'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'sdf')


def run(case, *extra, report=True, netlist='netlist.json'):
    command = [sys.executable, SCRIPT, os.path.join(CASES, case)]
    if netlist:
        command += ['--netlist', os.path.join(CASES, netlist)]
    if report:
        command += ['--report', os.path.join(CASES, 'report.json')]
    command += list(extra)
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_passing_design():
    result = run('pass.sdf', '--skip-io')
    assert result.returncode == 0, result.stderr
    assert 'every check passed' in result.stdout
    assert '| clk_a | clk_b | synchronizer (cdc_sync.sv) | 1 |' in result.stdout
    assert 'Skipped: the gate and RGMII budgets' in result.stdout


def test_hold_violation():
    result = run('hold.sdf', '--skip-io')
    assert result.returncode == 1
    assert 'clk_a: 1 hold violations, worst -0.019 ns' in result.stderr
    assert 'hold FAIL `launch_TRELLIS_FF_Q` to `level_TRELLIS_FF_Q/DI`' in result.stdout


def test_missing_section():
    result = run('missing_section.sdf', '--skip-io')
    assert result.returncode == 2
    assert 'no TIMINGCHECK SETUPHOLD section' in result.stderr


def test_unknown_crossing():
    result = run('unknown_crossing.sdf', '--skip-io')
    assert result.returncode == 1
    assert 'crossing clk_a -> clk_b at plain_TRELLIS_FF_Q/DI: does not end in a synchronizer' in result.stderr
    assert 'u_sync.first_TRELLIS_FF_Q/M' not in result.stderr


def test_crossing_over_its_bound():
    result = run('slow_crossing.sdf', '--skip-io')
    assert result.returncode == 1
    assert 'u_sync.first_TRELLIS_FF_Q/M: routed delay above the bound' in result.stderr


def test_lut_ram_reads():
    result = run('lutram.sdf', '--skip-io')
    assert result.returncode == 1
    assert 'LUT RAM read (cdc_fifo.sv)' in result.stdout
    failed = [line for line in result.stderr.splitlines() if 'FAIL' in line]
    assert failed == ['sdf_timing: FAIL: crossing clk_a -> clk_b at u_other.count_TRELLIS_FF_Q/DI: '
                      'LUT RAM read across domains outside the designed crossings']


def test_held_register_is_waived_not_passed():
    result = run('held.sdf', '--skip-io')
    assert result.returncode == 0, result.stderr
    assert 'waived: dwell snapshot held until every corrector is done' in result.stdout


def test_asynchronous_clear_of_the_gates_only():
    result = run('async_clear.sdf', '--skip-io')
    assert result.returncode == 1
    assert '| asynchronous clear | 1 | `gate_p[0]$tr_io$IOL/LSR` |' in result.stdout
    failed = [line for line in result.stderr.splitlines() if 'FAIL' in line]
    assert failed == ['sdf_timing: FAIL: crossing clk_a -> clk_b at gate_p[1]$tr_io$IOL/LSR: '
                      'does not end in a synchronizer']


def test_switch_select_between_related_clocks():
    result = run('related.sdf', '--skip-io', '--clock', 'clk_sample=125', '--clock', 'clk_txc=125', report=False)
    assert result.returncode == 0, result.stderr
    assert '| related clocks (tdc_delay_line.sv) | 1 | `u_line.switch_ff/M` | 0.895 | 2.500 | ok |' in result.stdout
    result = run('related_late.sdf', '--skip-io', '--clock', 'clk_sample=125', '--clock', 'clk_txc=125', report=False)
    assert result.returncode == 1
    assert 'u_line.switch_ff/M: routed delay with clock skew and set-up above the lag' in result.stderr
    assert '2.595 ns routed, 0.000 ns of skew, 0.000 ns of set-up, 2.595 ns against the 2.500 ns lag' in result.stdout


def test_unparsed_line():
    result = run('unparsed.sdf', '--skip-io')
    assert result.returncode == 2
    assert 'unparsed.sdf:15: unparsed line' in result.stderr


def test_combinational_loop():
    result = run('loop.sdf', '--skip-io')
    assert result.returncode == 2
    assert 'combinational loop' in result.stderr


def test_missing_netlist():
    result = run('pass.sdf', '--skip-io', netlist='absent.json')
    assert result.returncode == 2
    assert 'absent.json: no such file' in result.stderr


def test_clock_without_constraint():
    result = run('pass.sdf', '--skip-io', report=False)
    assert result.returncode == 1
    assert 'clk_a: no period known' in result.stderr


def test_clock_option_overrides_report():
    result = run('pass.sdf', '--skip-io', '--clock', 'clk_a=1000')
    assert result.returncode == 1
    assert 'clk_a: setup path 1.275 ns over the 1.000 ns period' in result.stderr


def test_io_budget_cannot_run_without_its_cells():
    result = run('pass.sdf')
    assert result.returncode == 2
    assert 'cell gate_p[0]$tr_io$IOL is not placed' in result.stderr


def test_json_results(tmp_path):
    output = tmp_path / 'timing.json'
    result = run('unknown_crossing.sdf', '--skip-io', '--json', str(output))
    assert result.returncode == 1
    data = json.loads(output.read_text())
    assert [entry['clock'] for entry in data['clocks']] == ['clk_a', 'clk_b']
    assert data['clocks'][0]['nextpnr_fmax'] == pytest.approx(500.0)
    statuses = sorted((group['capture'], group['status']) for group in data['crossings'])
    assert statuses == [('plain_TRELLIS_FF_Q/DI', 'FAIL'), ('u_sync.first_TRELLIS_FF_Q/M', 'ok')]
    assert data['failures'] and data['skipped']


def load_script():
    import importlib.util
    spec = importlib.util.spec_from_file_location('sdf_timing', SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def flop(source):
    return {'type': 'TRELLIS_FF', 'attributes': {'src': source}}


def test_both_lut_rams_of_the_corrector_array_cross():
    module = load_script()
    lut_ram = {'type': 'TRELLIS_COMB', 'attributes': {'src': 'lutrams_map_trellis.v:20.3'},
               'parameters': {'MODE': 'DPRAM'}}
    cells = {
        'u_correctors.stage_grant_TRELLIS_FF_Q': flop('rtl/corrector/corrector_array.sv:200.3'),
        'u_correctors.sync_copy.0.0$DPRAM_COMB0': lut_ram,
        'u_correctors.background_memory.1.0$DPRAM_COMB1': lut_ram,
        'u_correctors.served_table.0.0$DPRAM_COMB0': lut_ram,
    }
    classifier = module.Classifier({'cells': cells})
    table = module.CROSSING_LUT_RAMS
    assert classifier.memory('u_correctors.sync_copy.0.0$DPRAM_COMB0', table) == 'corrector_array.sv'
    assert classifier.memory('u_correctors.background_memory.1.0$DPRAM_COMB1', table) == 'corrector_array.sv'
    assert classifier.memory('u_correctors.served_table.0.0$DPRAM_COMB0', table) is None


def test_synchronizer_named_after_its_output_net():
    # Yosys names the last reset stage after the net it drives (rst_hist), and
    # a delivered bit after the shortest net it reaches (u_status.clear).
    script = load_script()
    reset = flop('rtl/cdc/reset_sync.sv:12.3|cells_map_trellis.v:64.1')
    reset['parameters'] = {'SRMODE': 'ASYNC'}
    classifier = script.Classifier({'cells': {
        'rst_hist_TRELLIS_FF_Q': reset,
        'u_status.clear_TRELLIS_FF_Q': flop('rtl/cdc/cdc_handshake.sv:52.3'),
        'u_question_crossing.presenting_TRELLIS_FF_Q': flop('rtl/cdc/cdc_handshake.sv:52.3'),
        'u_question_crossing.held_TRELLIS_FF_Q_7': flop('rtl/cdc/cdc_handshake.sv:36.3'),
        'u_status.other_TRELLIS_FF_Q': flop('rtl/ctrl/status_sample.sv:70.3'),
    }})
    held = ('u_question_crossing.held_TRELLIS_FF_Q_7',) * 2
    assert classifier.synchronizer('rst_hist_TRELLIS_FF_Q', 'LSR', held) == ('reset_sync.sv', None)
    assert classifier.synchronizer('rst_hist_TRELLIS_FF_Q', 'M', held) == \
        (None, 'ends in reset_sync.sv at M, not at its asynchronous clear')
    assert classifier.synchronizer('u_status.clear_TRELLIS_FF_Q', 'M', held) == \
        ('cdc_handshake.sv, by its launch', None)
    assert classifier.synchronizer('u_status.clear_TRELLIS_FF_Q', 'M', ('u_status.other_TRELLIS_FF_Q',) * 2) == \
        (None, 'ends in cdc_handshake.sv past its first register delivered')
    assert classifier.synchronizer('u_question_crossing.presenting_TRELLIS_FF_Q', 'M', held) == \
        (None, 'ends in cdc_handshake.sv past its first register delivered')
    assert classifier.synchronizer('u_status.other_TRELLIS_FF_Q', 'M', held) == (None, None)


# FIRST REGISTERS
# first_stage/first_stage.sdf and the other cases beside it are written by
# first_stage/make_case.py. first_stage.sdf holds the designed crossings:
# held into delivered of u_crossing, held_1 into a delivered bit named
# u_status.clear, level into first of u_sync, and the reset request into the
# clear of u_reset.stage and of its second stage rst_b. Every other case adds
# one crossing that must fail.
FIRST_STAGE_NETLIST = os.path.join('first_stage', 'netlist.json')


def run_first_stage(case):
    return run(os.path.join('first_stage', case), '--skip-io', netlist=FIRST_STAGE_NETLIST)


def failed_lines(result):
    return [line for line in result.stderr.splitlines() if 'FAIL' in line]


def test_crossings_into_first_registers_pass():
    result = run_first_stage('first_stage.sdf')
    assert result.returncode == 0, result.stderr
    for kind, capture in (('cdc_handshake.sv', 'u_crossing.delivered_TRELLIS_FF_Q/M'),
                          ('cdc_handshake.sv, by its launch', 'u_status.clear_TRELLIS_FF_Q/M'),
                          ('cdc_handshake.sv, by its launch', 'u_status.flag_TRELLIS_FF_Q/DI'),
                          ('cdc_sync.sv', 'u_sync.first_TRELLIS_FF_Q/M'),
                          ('reset_sync.sv', 'u_reset.stage_TRELLIS_FF_Q/LSR'),
                          ('reset_sync.sv', 'rst_b_TRELLIS_FF_Q/LSR')):
        assert '| clk_a | clk_b | synchronizer (%s) | 1 | `%s` |' % (kind, capture) in result.stdout


def test_crossing_into_presenting_fails():
    # presenting is assigned in the always_ff block of delivered
    result = run_first_stage('presenting.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_crossing.presenting_TRELLIS_FF_Q/DI: '
        'ends in cdc_handshake.sv past its first register delivered']


def test_crossing_into_a_second_stage_fails():
    result = run_first_stage('second.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_sync.second_TRELLIS_FF_Q_1/M: '
        'ends in cdc_sync.sv past its first register first']


def test_crossing_into_the_enable_of_a_first_register_fails():
    result = run_first_stage('enable.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_crossing.delivered_TRELLIS_FF_Q/CE: '
        'ends in cdc_handshake.sv at CE, not at the data input of delivered']


def test_reset_synchronizer_takes_a_crossing_at_its_clear_only():
    result = run_first_stage('reset_data.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_reset.stage_TRELLIS_FF_Q/M: '
        'ends in reset_sync.sv at M, not at its asynchronous clear']


def test_flop_named_from_outside_needs_a_launch_from_held():
    result = run_first_stage('outside_name.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_status.select_TRELLIS_FF_Q/M: '
        'ends in cdc_handshake.sv past its first register delivered']


def test_flop_named_from_outside_needs_every_launch_from_held():
    # held and held_1 are the earliest and the latest launch into flag, and
    # level lies between them
    result = run_first_stage('outside_between.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_status.flag_TRELLIS_FF_Q/DI: '
        'ends in cdc_handshake.sv past its first register delivered, and u_unit.level_TRELLIS_FF_Q in the cone '
        'is not held of u_crossing']


def test_clock_named_by_its_pad():
    assert load_script().clock_name('clk_ref$tr_io/O') == 'clk_ref'


# RGMII BUDGET
# The case is the routed pin-plan harness of flow/ooc/rgmii_io.sh, seed 1,
# with TXC 2.5 ns behind clk_sample and the receive DELAYG at 44 steps.
RGMII = os.path.join(CASES, 'rgmii')
RX_PORTS = ['eth_rxd[%d]' % bit for bit in range(4)] + ['eth_rx_ctl']


def binary(value):
    return format(value, '032b')


def run_rgmii(tmp_path, change=None, sdf=os.path.join(RGMII, 'harness.sdf')):
    with open(os.path.join(RGMII, 'routed.json')) as handle:
        design = json.load(handle)
    if change:
        change(design['modules']['top']['cells'])
    netlist = tmp_path / 'routed.json'
    netlist.write_text(json.dumps(design))
    output = tmp_path / 'timing.json'
    command = [sys.executable, SCRIPT, sdf, '--netlist', str(netlist),
               '--report', os.path.join(RGMII, 'report.json'), '--skip-safety-clear', '--json', str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    data = json.loads(output.read_text()) if output.exists() else None
    return result, data


def set_receive_delay(steps):
    def change(cells):
        for port in RX_PORTS:
            cells[port + '$tr_io$IOL']['parameters']['DELAY.DEL_VALUE'] = binary(steps)
    return change


def test_rgmii_budget_met_on_the_harness(tmp_path):
    result, data = run_rgmii(tmp_path)
    assert result.returncode == 0, result.stderr
    tx = {row['port']: row for row in data['io']['tx']}
    assert tx['eth_txd[0]']['txc_lag'] == pytest.approx(2500.0)
    assert min(row['setup'] for row in tx.values()) == pytest.approx(1680, abs=1)
    assert min(row['hold'] for row in tx.values()) == pytest.approx(1811, abs=1)
    rx = {row['port']: row for row in data['io']['rx']}
    assert {row['delay_steps'] for row in rx.values()} == {44}
    assert min(row['setup'] for row in rx.values()) == pytest.approx(439, abs=1)
    assert min(row['hold'] for row in rx.values()) == pytest.approx(418, abs=1)
    assert data['io']['rx_setting'] == 44
    low, high = rx['eth_rxd[0]']['positive_step_range']
    assert low == pytest.approx(10.5, abs=0.1) and high == pytest.approx(40.7, abs=0.1)
    assert '| eth_txd[0] | 1.680 | 1.967 | 1.2 | met |' in result.stdout
    assert 'eth_txc lags clk_sample by 2.500 ns (CLKOS3 CPHASE 3 FPHASE 2' in result.stdout
    assert data['io']['gate_skew'] == pytest.approx(832, abs=1) and data['io']['gate_skew_ok']
    assert 'pads: 0.832 ns against a limit of 2.000 ns, met' in result.stdout


def test_gate_skew_over_its_limit(tmp_path):
    # gate_p[3], the latest output already, reaches its pad 1.3 ns later
    with open(os.path.join(RGMII, 'harness.sdf')) as handle:
        text = handle.read()
    link = 'gate_p\\[3\\]\\$tr_io\\$IOL/IOLDO gate_p\\[3\\]\\$tr_io/IOLDO (100:100:100) (100:100:100)'
    assert link in text
    sdf = tmp_path / 'harness.sdf'
    sdf.write_text(text.replace(link, link.replace('100', '1400')))
    result, data = run_rgmii(tmp_path, sdf=str(sdf))
    assert result.returncode == 1
    assert data['io']['gate_skew'] == pytest.approx(832 + 1300, abs=1)
    assert data['io']['gate_skew_limit'] == pytest.approx(2000.0) and not data['io']['gate_skew_ok']
    failed = [line for line in result.stderr.splitlines() if 'FAIL' in line]
    assert failed == ['sdf_timing: FAIL: gate and trigger skew: 2.132 ns at the pads, over the 2.000 ns limit']
    assert 'pads: 2.132 ns against a limit of 2.000 ns, FAIL' in result.stdout


def test_txc_at_90_degrees_misses_setup_on_two_bits(tmp_path):
    def change(cells):
        cells['u_pll']['parameters']['CLKOS3_FPHASE'] = binary(0)
    result, _ = run_rgmii(tmp_path, change)
    assert result.returncode == 1
    failed = [line for line in result.stderr.splitlines() if 'FAIL' in line]
    assert failed == ['sdf_timing: FAIL: RGMII transmit eth_txd[0]: setup 1.180 ns, hold 2.467 ns',
                      'sdf_timing: FAIL: RGMII transmit eth_txd[1]: setup 1.180 ns, hold 2.467 ns']


def test_receive_delay_at_zero_misses_hold(tmp_path):
    result, data = run_rgmii(tmp_path, set_receive_delay(0))
    assert result.returncode == 1
    assert 'RGMII receive eth_rxd[0]: setup 1.790 ns, hold -0.462 ns' in result.stderr
    assert 'RGMII receive eth_rx_ctl: setup 1.759 ns, hold -0.429 ns' in result.stderr
    assert data['io']['rx_setting'] == 44


def test_receive_setup_taken_at_the_longest_step(tmp_path):
    # At 60 steps the setup margin is positive for a 25 ps step and negative
    # for a 30 ps step, so the check must fail.
    result, data = run_rgmii(tmp_path, set_receive_delay(60))
    assert result.returncode == 1
    row = {row['port']: row for row in data['io']['rx']}['eth_rx_ctl']
    assert row['setup_nominal'] > 0 > row['setup']
    assert 'RGMII receive eth_rx_ctl: setup -0.041 ns' in result.stderr


def test_txc_lag_needs_the_pll(tmp_path):
    result, _ = run_rgmii(tmp_path, lambda cells: cells.pop('u_pll'))
    assert result.returncode == 2
    assert 'does not come from a PLL output' in result.stderr


def test_txc_on_another_frequency_stops_the_check(tmp_path):
    def change(cells):
        cells['u_pll']['parameters']['CLKOS3_DIV'] = binary(8)
    result, _ = run_rgmii(tmp_path, change)
    assert result.returncode == 2
    assert '$glbnet$clk_txc runs at 16.000 ns, not the 8 ns RGMII cycle' in result.stderr


def test_receive_setting_over_the_step_range():
    script = load_script()
    assert script.rx_setting([(1790.0, -462.0), (1759.0, -429.0)], (20.0, 30.0))[0] == 44
    assert script.rx_setting([(1790.0, -462.0)], (25.0, 25.0))[0] == 45
    assert script.positive_step_range(1759.0, -429.0, 0) is None
    assert script.positive_step_range(1759.0, -429.0, 44) == pytest.approx((9.75, 39.98), abs=0.01)
def per_tile_high():
    script = load_script()
    return script.span_tile_delay(script.read_database(script.TRELLIS_DB)[1])[1]


def test_hold_with_clock_skew(tmp_path):
    # The capture flop sits 69 tiles further from the centre than the launch.
    output = tmp_path / 'timing.json'
    result = run('skew.sdf', '--skip-io', '--json', str(output), netlist='netlist_skew.json')
    assert result.returncode == 1
    assert 'clk_a: 1 hold violations, worst -1.546 ns with the skew estimate' in result.stderr
    clock = json.loads(output.read_text())['clocks'][0]
    assert clock['worst_hold_equal']['slack'] == pytest.approx(750.0)
    assert clock['hold_failures_equal'] == 0
    worst = clock['worst_hold']
    assert (worst['from'], worst['to']) == ('launch_TRELLIS_FF_Q', 'level_TRELLIS_FF_Q/DI')
    assert worst['skew'] == pytest.approx(69 * per_tile_high())
    assert worst['slack'] == pytest.approx(750.0 - worst['skew'])
    assert not clock['hold_ok']
    assert any(text.startswith('clock skew of a same-clock path') for text in
               json.loads(output.read_text())['assumptions'])


def test_hold_sweep_gives_the_per_tile_limit(tmp_path):
    # 750 ps of slack at equal arrival and 69 tiles of skew: hold holds up to 750 / 69 ps per tile.
    output = tmp_path / 'timing.json'
    result = run('skew.sdf', '--skip-io', '--hold-sweep', '5,10,20', '--json', str(output),
                 netlist='netlist_skew.json')
    assert result.returncode == 1
    sweep = json.loads(output.read_text())['hold_sweep']
    assert [row['per_tile'] for row in sweep['rows']] == [0.0, 5.0, 10.0, 20.0]
    assert [row['worst_slack']['clk_a'] for row in sweep['rows']] == pytest.approx([750.0, 405.0, 60.0, -630.0])
    assert sweep['limit_per_tile']['clk_a'] == pytest.approx(750.0 / 69)
    assert '| clk_a | 0.750 | 0.405 | 0.060 | -0.630 | 10.9 ps per tile |' in result.stdout


def test_hold_sweep_takes_figures():
    result = run('skew.sdf', '--skip-io', '--hold-sweep', '5,fast', netlist='netlist_skew.json')
    assert result.returncode == 2
    assert '--hold-sweep' in result.stderr


def test_setup_with_clock_skew(tmp_path):
    # level to read: the capture flop is 69 tiles nearer the centre.
    output = tmp_path / 'timing.json'
    result = run('skew.sdf', '--skip-io', '--clock', 'clk_a=300', '--json', str(output), netlist='netlist_skew.json')
    assert result.returncode == 1
    clock = json.loads(output.read_text())['clocks'][0]
    assert clock['worst_setup_equal']['required'] == pytest.approx(2775.0)
    assert clock['worst_setup']['required'] == pytest.approx(2775.0 + 69 * per_tile_high())
    assert 'clk_a: setup path 5.071 ns over the 3.333 ns period' in result.stderr


def test_clock_on_fabric_routing_takes_its_sdf_delay():
    result = run('fabric_clock.sdf', '--skip-io', '--clock', 'clk_pad=125')
    assert result.returncode == 1
    assert 'clk_pad: 1 hold violations, worst -0.350 ns with the skew estimate' in result.stderr
    assert 'clock pin `level_TRELLIS_FF_Q/CLK` is not on a global buffer' in result.stdout


def test_unplaced_clock_pin_stops_the_check(tmp_path):
    netlist = json.loads(open(os.path.join(CASES, 'netlist_skew.json')).read())
    del netlist['modules']['top']['cells']['level_TRELLIS_FF_Q']['attributes']['NEXTPNR_BEL']
    (tmp_path / 'netlist.json').write_text(json.dumps(netlist))
    result = run('skew.sdf', '--skip-io', netlist=str(tmp_path / 'netlist.json'))
    assert result.returncode == 2
    assert 'cell level_TRELLIS_FF_Q is not placed' in result.stderr


def test_clock_without_routed_tree_stops_the_check(tmp_path):
    netlist = json.loads(open(os.path.join(CASES, 'netlist_skew.json')).read())
    routing = netlist['modules']['top']['netnames']['$glbnet$clk_a']['attributes']
    fields = routing['ROUTING'].split(';')
    kept = [fields[index:index + 3] for index in range(0, len(fields) - 2, 3)
            if not fields[index].startswith('X13/Y0/')]
    routing['ROUTING'] = ''.join('%s;%s;%s;' % tuple(triple) for triple in kept)
    (tmp_path / 'netlist.json').write_text(json.dumps(netlist))
    result = run('skew.sdf', '--skip-io', netlist=str(tmp_path / 'netlist.json'))
    assert result.returncode == 2
    assert 'branch pip X13/Y0/0_0_G_VPTX0000->0_0_L_HPBX0000 not in the routed clock net' in result.stderr


def test_worst_setup_endpoints(tmp_path):
    output = tmp_path / 'timing.json'
    result = run('worst.sdf', '--skip-io', '--clock', 'clk_a=1000', '--worst', '2', '--json', str(output))
    assert result.returncode == 1
    clock = json.loads(output.read_text())['clocks'][0]
    listed = [(path['from'], path['to'], round(path['required']), path['levels']) for path in clock['worst_endpoints']]
    assert listed == [('u_sync_tracker.bank_TRELLIS_FF_Q', 'u_window[1].window.limit_TRELLIS_FF_Q/DI', 2855, 2),
                      ('u_sync_tracker.bank_TRELLIS_FF_Q', 'u_window[1].window.limit_TRELLIS_FF_Q_1/DI', 2755, 2)]
    assert clock['over_period'] == 2
    assert [(group['from_unit'], group['to_unit'], group['endpoints']) for group in clock['over_period_units']] == \
        [('u_sync_tracker', 'u_window[1].window', 2)]
    assert '| u_sync_tracker | u_window[1].window | 2 | 2.855 |' in result.stdout
    assert '| 2.855 | 2.855 | 0.000 | 2 | `u_sync_tracker.bank_TRELLIS_FF_Q` | ' in result.stdout


def test_worst_takes_a_count():
    result = run('pass.sdf', '--skip-io', '--worst', '-1')
    assert result.returncode == 2
    assert '--worst takes a count' in result.stderr


def test_unit_of_an_instance():
    unit_of = load_script().unit_of
    assert unit_of('u_window[1].window.prerolls_TRELLIS_FF_Q_21') == 'u_window[1].window'
    assert unit_of('u_sync_tracker.bank_0.0.6$RAMW_SLICE') == 'u_sync_tracker'
    assert unit_of('u_correctors.u_corrector[0].corrector.datapath.sq') == 'u_correctors.u_corrector[0].corrector'
    assert unit_of('u_reset_sample_copies.g_copy[10].flop') == 'u_reset_sample_copies'
    assert unit_of('u_status.count[3]_TRELLIS_FF_Q') == 'u_status'
    assert unit_of('gate_p[0]$tr_io$IOL') == '(top)'


def test_clear_inside_the_safety_bound():
    # 9.2 ns from the clock edge, over one 8 ns capture period but far inside 100 ns.
    result = run('clear_slow.sdf', '--skip-io', '--clock', 'clk_b=125')
    assert result.returncode == 0, result.stderr
    assert '| asynchronous clear | 1 | `gate_p[0]$tr_io$IOL/LSR` | 9.195 | 100.000 | ok |' in result.stdout


def test_clear_over_the_safety_bound():
    result = run('clear_over.sdf', '--skip-io')
    assert result.returncode == 1
    assert 'gate_p[0]$tr_io$IOL/LSR: routed delay above the bound' in result.stderr


def clear_rows(edit=None, script=None):
    script = script or load_script()
    sdf = script.read_sdf(os.path.join(CASES, 'clear.sdf'))
    netlist = script.read_netlist(os.path.join(CASES, 'netlist_clear.json'))
    if edit:
        edit(netlist['cells'])
    database = script.read_database(script.TRELLIS_DB)
    graph = script.Graph(sdf, netlist, database[0])
    arrival = graph.propagate(script.ClockArrival(netlist, graph, database))
    return script, script.clear_paths(sdf, graph, arrival, netlist, database[0], [])


def test_safety_clear_at_the_pads():
    script, rows = clear_rows()
    cells = script.read_database(script.TRELLIS_DB)[0]
    register = script.cell_arc(cells, 'IOLOGIC:MODE=OREG', 'CLK', 'IOLDO')[1]
    lvds = script.cell_arc(cells, 'PIO:IOTYPE=LVDS', 'PADDO', 'PAD')[1]
    lvcmos = script.cell_arc(cells, 'PIO:IOTYPE=LVCMOS33', 'PADDO', 'PAD')[1]
    assert len(rows) == 20
    by_port = {(row['port'], row['register']): row for row in rows}
    trigger = by_port[('trig_p', 'u_watchdog.safe_off_TRELLIS_FF_Q')]
    assert trigger['routed'] == pytest.approx(395 + 700 + 180 + 2400 + 180 + 4800)
    assert trigger['at_pad'] == pytest.approx(trigger['routed'] + register + 100 + lvds)
    laser = by_port[('laser_en', 'u_oscillator_monitor.safe_off_TRELLIS_FF_Q')]
    assert laser['at_pad'] == pytest.approx(395 + 600 + 180 + 3100 + lvcmos)
    failed = sorted((row['port'], row['register']) for row in rows if row['status'] == 'FAIL')
    assert failed == [('gate_p[6]', 'u_oscillator_monitor.safe_off_TRELLIS_FF_Q'),
                      ('gate_p[6]', 'u_watchdog.safe_off_TRELLIS_FF_Q')]
    found = script.failures({'clocks': [], 'crossings': [], 'block_ram_crossings': [], 'safety_clear': rows})
    assert len(found) == 2 and found[0].startswith('safety clear of gate_p[6] from ')


def test_safety_clear_must_be_asynchronous():
    def synchronous(cells):
        cells['gate_p[2]$tr_io$IOL']['parameters']['SRMODE'] = 'LSR_OVER_CE'
    _, rows = clear_rows(synchronous)
    assert [row['reason'] for row in rows if row['port'] == 'gate_p[2]'] == \
        ['the clear of gate_p[2]$tr_io$IOL is not asynchronous']


def test_safety_clear_needs_every_register():
    def remove(cells):
        del cells['trig_p$tr_io$IOL']
    script = load_script()
    with pytest.raises(script.SdfError, match=r'no cell trig_p\$tr_io\$IOL'):
        clear_rows(remove, script)


# RELATED-CLOCK WINDOW
# A design that holds a switch-select flop must have the PLL lag that the
# window states; the harness's PLL gives 2.5 ns at FPHASE 2 and 2 ns at 0.
def add_switch_flop(cells):
    cells['u_line.switch_ff'] = {'type': 'TRELLIS_FF', 'attributes': {'src': 'rtl/tdc/tdc_delay_line.sv:56.5-60.6'},
                                 'parameters': {}, 'port_directions': {}, 'connections': {}}


def test_related_window_matches_the_pll(tmp_path):
    result, _ = run_rgmii(tmp_path, add_switch_flop)
    assert result.returncode == 0, result.stderr


def test_related_window_against_another_phase(tmp_path):
    def change(cells):
        add_switch_flop(cells)
        cells['u_pll']['parameters']['CLKOS3_FPHASE'] = binary(0)
    result, _ = run_rgmii(tmp_path, change)
    assert result.returncode == 2
    assert 'clk_txc lags clk_sample by 2.000 ns at the PLL, not the 2.500 ns of the tdc_delay_line.sv crossing' in result.stderr


# HOLD REPAIR LIST
# repairs.sdf: level_TRELLIS_FF_Q/DI fails hold by 13 ps through a chain of
# seven LUTs that holds a zero-delay connection and a connection inside
# chain5_LUT4; chain6_LUT4 also feeds a 4 ns path to limit_TRELLIS_FF_Q, and
# chain4_LUT4 a 6 ns path into clk_b. read_TRELLIS_FF_Q/DI is fed from
# launch_TRELLIS_FF_Q/Q with no delay.
def hold_repairs(tmp_path, case, netlist='netlist.json'):
    output = tmp_path / 'timing.json'
    result = run(case, '--skip-io', '--json', str(output), netlist=netlist)
    data = json.loads(output.read_text())
    slacks = {failure['to']: failure['slack'] for clock in data['clocks'] for failure in clock['hold_failures']}
    return result, data['hold_repairs'], slacks


def connections(failure):
    return [(item['cell'], item['port'], item['driver'], item['delay']) for item in failure['connections']]


def test_hold_repair_connections_last_first(tmp_path):
    result, repairs, slacks = hold_repairs(tmp_path, 'repairs.sdf')
    assert result.returncode == 1
    failure = {entry['capture']: entry for entry in repairs['failures']}['level_TRELLIS_FF_Q/DI']
    assert failure['clock'] == 'clk_a'
    assert failure['deficit'] == pytest.approx(13.0)
    assert failure['deficit'] == pytest.approx(-slacks['level_TRELLIS_FF_Q/DI'])
    assert connections(failure) == [
        ('level_TRELLIS_FF_Q', 'DI', 'chain7_LUT4/F', 17.0),
        ('chain7_LUT4', 'A', 'chain6_LUT4/F', 16.0),
        ('chain6_LUT4', 'A', 'chain5_LUT4/F', 15.0),
        ('chain4_LUT4', 'A', 'chain3_LUT4/F', 13.0),
        ('chain3_LUT4', 'A', 'chain2_LUT4/F', 12.0),
        ('chain2_LUT4', 'A', 'chain1_LUT4/F', 11.0),
    ]
    assert repairs['unrepairable'] == ['read_TRELLIS_FF_Q/DI']


def test_hold_repair_set_up_slack_of_each_connection(tmp_path):
    # Through the last connection the worst path starts at bank_TRELLIS_FF_Q;
    # from chain6_LUT4 back it is the path to limit_TRELLIS_FF_Q (50 ps
    # set-up), and the clk_b path does not count.
    _, repairs, _ = hold_repairs(tmp_path, 'repairs.sdf')
    failure = {entry['capture']: entry for entry in repairs['failures']}['level_TRELLIS_FF_Q/DI']
    slacks = [item['setup_slack'] for item in failure['connections']]
    assert all(isinstance(slack, (int, float)) for slack in slacks)
    assert slacks == pytest.approx([8000 - 1225 - 37, 8000 - 37 - 30 - 456 - 36] + [8000 - 50 - 4456] * 4)


def test_hold_repair_failures_worst_first(tmp_path):
    _, repairs, slacks = hold_repairs(tmp_path, 'repairs.sdf')
    listed = [(entry['capture'], entry['clock'], entry['deficit']) for entry in repairs['failures']]
    assert listed == [('u_sync.second_TRELLIS_FF_Q/M', 'clk_b', pytest.approx(186.0)),
                      ('plain_TRELLIS_FF_Q/DI', 'clk_a', pytest.approx(132.0)),
                      ('level_TRELLIS_FF_Q/DI', 'clk_a', pytest.approx(13.0))]
    assert all(entry['deficit'] == pytest.approx(-slacks[entry['capture']]) for entry in repairs['failures'])
    plain = repairs['failures'][1]
    assert connections(plain) == [('plain_TRELLIS_FF_Q', 'DI', 'count_LUT4/F', 30.0),
                                  ('count_LUT4', 'A', 'u_window[1].window.count_TRELLIS_FF_Q/Q', 20.0)]
    assert [item['setup_slack'] for item in plain['connections']] == pytest.approx([7800.0, 7800.0])


def test_hold_repair_of_the_equal_arrival_failure(tmp_path):
    result, repairs, slacks = hold_repairs(tmp_path, 'hold.sdf')
    assert result.returncode == 1
    assert len(repairs['failures']) == 1
    failure = repairs['failures'][0]
    assert (failure['capture'], failure['clock']) == ('level_TRELLIS_FF_Q/DI', 'clk_a')
    assert failure['deficit'] == pytest.approx(19.0) == -slacks['level_TRELLIS_FF_Q/DI']
    assert connections(failure) == [('level_TRELLIS_FF_Q', 'DI', 'next_LUT4/F', 10.0),
                                    ('next_LUT4', 'A', 'launch_TRELLIS_FF_Q/Q', 10.0)]
    assert [item['setup_slack'] for item in failure['connections']] == pytest.approx([7680.0, 7680.0])
    assert repairs['unrepairable'] == []


def test_hold_repair_taken_with_the_estimate(tmp_path):
    # skew.sdf meets hold at equal arrival and fails it with the estimate
    result, repairs, slacks = hold_repairs(tmp_path, 'skew.sdf', netlist='netlist_skew.json')
    assert result.returncode == 1
    assert [entry['capture'] for entry in repairs['failures']] == ['level_TRELLIS_FF_Q/DI']
    failure = repairs['failures'][0]
    assert failure['deficit'] == pytest.approx(-slacks['level_TRELLIS_FF_Q/DI'])
    assert failure['deficit'] == pytest.approx(69 * per_tile_high() - 750.0)
    assert connections(failure) == [('level_TRELLIS_FF_Q', 'DI', 'next_LUT4/F', 200.0),
                                    ('next_LUT4', 'A', 'launch_TRELLIS_FF_Q/Q', 300.0)]
    assert all(isinstance(item['setup_slack'], (int, float)) for item in failure['connections'])


def test_hold_repair_list_empty_when_hold_is_met(tmp_path):
    result, repairs, _ = hold_repairs(tmp_path, 'pass.sdf')
    assert result.returncode == 0, result.stderr
    assert repairs == {'failures': [], 'unrepairable': []}


def net_sinks(connection):
    assert all(sorted(entry) == ['cell', 'port', 'setup_slack'] for entry in connection['net_sinks'])
    found = {(entry['cell'], entry['port']): entry['setup_slack'] for entry in connection['net_sinks']}
    assert len(found) == len(connection['net_sinks'])
    return found


def test_hold_repair_net_sinks_of_a_split_net(tmp_path):
    # chain6_LUT4/F feeds chain7_LUT4/A and the 4 ns path to limit_TRELLIS_FF_Q
    _, repairs, _ = hold_repairs(tmp_path, 'repairs.sdf')
    failure = {entry['capture']: entry for entry in repairs['failures']}['level_TRELLIS_FF_Q/DI']
    chain7 = failure['connections'][1]
    assert net_sinks(chain7) == {('chain7_LUT4', 'A'): pytest.approx(8000 - 37 - 30 - 456 - 36),
                                 ('u_window[1].window.limit_TRELLIS_FF_Q', 'DI'): pytest.approx(8000 - 50 - 4456)}
    for connection in failure['connections']:
        found = net_sinks(connection)
        assert found[(connection['cell'], connection['port'])] == connection['setup_slack']


# net_sinks/net_sinks.sdf and net_sinks/netlist.json are written by
# net_sinks/make_case.py. Every cell sits in X20/Y20. capture_TRELLIS_FF_Q/DI
# fails hold by 162 ps on launch_TRELLIS_FF_Q/Q -> mux_LUT4/A -> F -> DI, 10 ps
# (30 ps maximum) each; clk_a runs at 8 ns and launch_TRELLIS_FF_Q has 80 ps
# from clock to Q at most. mux_LUT4/F also feeds spare_TRELLIS_FF_Q/DI over
# 2000 ps. launch_TRELLIS_FF_Q/Q also feeds slow_TRELLIS_FF_Q/M (4000 ps, 50 ps
# set-up), other_TRELLIS_FF_Q/M on clk_b, dead_LUT4/A and B, whose output
# drives nothing, and its own M; the SDF lists these sinks out of name order.
# mux_LUT4/B takes a path of clk_b, 4110 ps late at mux_LUT4/F, which the
# set-up slacks of clk_a leave out.
NET_SINKS_CASE = os.path.join(CASES, 'net_sinks')


def net_sinks_failure(tmp_path):
    result, repairs, _ = hold_repairs(tmp_path, os.path.join(NET_SINKS_CASE, 'net_sinks.sdf'),
                                      netlist=os.path.join(NET_SINKS_CASE, 'netlist.json'))
    assert result.returncode == 1
    assert [failure['capture'] for failure in repairs['failures']] == ['capture_TRELLIS_FF_Q/DI']
    failure = repairs['failures'][0]
    assert failure['deficit'] == pytest.approx(232.0 - 70.0)
    assert connections(failure) == [('capture_TRELLIS_FF_Q', 'DI', 'mux_LUT4/F', 10.0),
                                    ('mux_LUT4', 'A', 'launch_TRELLIS_FF_Q/Q', 10.0)]
    return failure['connections']


def test_hold_repair_net_sinks_every_sink_of_the_driver(tmp_path):
    # the worst path through launch -> mux_LUT4 ends at spare_TRELLIS_FF_Q
    at_capture, at_mux = net_sinks_failure(tmp_path)
    assert net_sinks(at_capture) == {('capture_TRELLIS_FF_Q', 'DI'): pytest.approx(8000 - 80 - 30 - 30 - 30),
                                     ('spare_TRELLIS_FF_Q', 'DI'): pytest.approx(8000 - 80 - 30 - 30 - 2000)}
    assert net_sinks(at_mux) == {('mux_LUT4', 'A'): pytest.approx(8000 - 2000 - 30 - 30 - 80),
                                 ('slow_TRELLIS_FF_Q', 'M'): pytest.approx(8000 - 50 - 4000 - 80),
                                 ('other_TRELLIS_FF_Q', 'M'): None,
                                 ('dead_LUT4', 'A'): None,
                                 ('dead_LUT4', 'B'): None}


def test_hold_repair_net_sinks_hold_the_connection_itself(tmp_path):
    for connection in net_sinks_failure(tmp_path):
        found = net_sinks(connection)
        assert found[(connection['cell'], connection['port'])] == connection['setup_slack']
        assert isinstance(connection['setup_slack'], float)


def test_hold_repair_net_sinks_leave_out_the_driving_cell(tmp_path):
    # launch_TRELLIS_FF_Q/M is on the net but inside the driver's own cell
    _, at_mux = net_sinks_failure(tmp_path)
    assert ('launch_TRELLIS_FF_Q', 'M') not in net_sinks(at_mux)


def test_hold_repair_net_sinks_null_without_a_path_of_the_launch_clock(tmp_path):
    # other_TRELLIS_FF_Q is on clk_b and dead_LUT4 reaches no flop
    _, at_mux = net_sinks_failure(tmp_path)
    slacks = net_sinks(at_mux)
    assert slacks[('other_TRELLIS_FF_Q', 'M')] is None and slacks[('dead_LUT4', 'A')] is None


def test_hold_repair_net_sinks_in_cell_and_port_order(tmp_path):
    # The SDF order is slow, other, dead_LUT4/B, mux, dead_LUT4/A, and
    # spare before capture: the order of the list must not follow the order
    # in which the SDF names the pins.
    at_capture, at_mux = net_sinks_failure(tmp_path)
    assert [(entry['cell'], entry['port']) for entry in at_capture['net_sinks']] == [
        ('capture_TRELLIS_FF_Q', 'DI'), ('spare_TRELLIS_FF_Q', 'DI')]
    assert [(entry['cell'], entry['port']) for entry in at_mux['net_sinks']] == [
        ('dead_LUT4', 'A'), ('dead_LUT4', 'B'), ('mux_LUT4', 'A'), ('other_TRELLIS_FF_Q', 'M'),
        ('slow_TRELLIS_FF_Q', 'M')]


def test_hold_repair_net_sinks_from_the_set_up_room():
    # each figure is SetupRoom.between for the driver and that sink
    script = load_script()
    result = analyse_in_process(script, os.path.join(NET_SINKS_CASE, 'net_sinks.sdf'),
                                os.path.join(NET_SINKS_CASE, 'netlist.json'))
    listed = result['hold_repairs']['failures'][0]['connections']
    seen = []
    original = script.SetupRoom.between

    def between(self, driver, sink, domain):
        value = original(self, driver, sink, domain)
        seen.append((self.graph.names[driver], self.graph.names[sink], value))
        return value

    script.SetupRoom.between = between
    result = analyse_in_process(script, os.path.join(NET_SINKS_CASE, 'net_sinks.sdf'),
                                os.path.join(NET_SINKS_CASE, 'netlist.json'))
    assert result['hold_repairs']['failures'][0]['connections'] == listed
    for connection in listed:
        driver = tuple(connection['driver'].rsplit('/', 1))
        for entry in connection['net_sinks']:
            assert (driver, (entry['cell'], entry['port']), entry['setup_slack']) in seen


# SWAP CANDIDATES
# swap/swap.sdf and swap/netlist.json are written by swap/make_case.py. In the
# UL quadrant a flop in columns 22 to 43 is 37 + |column - 31| + |row - 22|
# tiles of clock wire from the centre, one in columns 13 to 21 is
# 55 + |column - 13| + |row - 22|. capture_TRELLIS_FF_Q/M (X21/Y22, 63 tiles)
# and level_TRELLIS_FF_Q/DI beside it are fed from launch_TRELLIS_FF_Q
# (X22/Y22, 46 tiles), and far_capture_TRELLIS_FF_Q/M (X43/Y33, 60 tiles)
# from far_launch_TRELLIS_FF_Q (X44/Y30). feed_TRELLIS_FF_Q drives M of
# fed_TRELLIS_FF_Q (1000 ps) and tight_TRELLIS_FF_Q (700 ps) in its own tile,
# and other_TRELLIS_FF_Q on clk_b drives M of crossed_TRELLIS_FF_Q. Every
# other M is undriven. Each near_* flop differs from the capture flop in one
# thing only. The spare_x* flops fill row 22 from column 26 to 32 and row 23
# from column 26 to 31, so the capture flop has seventeen candidates.
SWAP_CASE = os.path.join(CASES, 'swap')


def swap_lists(tmp_path, netlist=os.path.join(SWAP_CASE, 'netlist.json'), free=False):
    # flops of the same control set, or with free set the empty slices listed after them
    result, repairs, slacks = hold_repairs(tmp_path, os.path.join(SWAP_CASE, 'swap.sdf'), netlist=netlist)
    lists = {failure['capture']: [candidate for candidate in failure['swap'] if ('free' in candidate) == free]
             for failure in repairs['failures']}
    return result, lists, slacks


def cell_names(candidates):
    return [candidate['cell'] for candidate in candidates]


def swap_netlist(tmp_path, change):
    netlist = json.loads(open(os.path.join(SWAP_CASE, 'netlist.json')).read())
    change(netlist['modules']['top']['cells'])
    path = tmp_path / 'netlist.json'
    path.write_text(json.dumps(netlist))
    return str(path)


def per_tile_figures():
    script = load_script()
    return script.span_tile_delay(script.read_database(script.TRELLIS_DB)[1])


def test_swap_constants():
    script = load_script()
    assert (script.SWAP_REACH, script.SWAP_MARGIN_PS, script.SWAP_COUNT) == (12, 210.0, 16)


def test_swap_candidates_share_the_control_set(tmp_path):
    result, lists, _ = swap_lists(tmp_path)
    assert result.returncode == 1
    listed = cell_names(lists['capture_TRELLIS_FF_Q/M'])
    for name in ('near_data', 'near_enable', 'near_reset', 'near_set', 'other'):
        assert name + '_TRELLIS_FF_Q' not in listed
    cells = json.loads(open(os.path.join(SWAP_CASE, 'netlist.json')).read())['modules']['top']['cells']
    capture = cells['capture_TRELLIS_FF_Q']
    for name in listed:
        cell = cells[name]
        assert cell['type'] == 'TRELLIS_FF' and 'M' in cell['connections'] and 'DI' not in cell['connections']
        assert cell['parameters'] == capture['parameters']
        for port in ('CLK', 'LSR', 'CE'):
            assert cell['connections'].get(port) == capture['connections'].get(port)

    # Made equal to the capture flop, the near_* flops come first, one tile
    # from the launch.
    def same(cells):
        del cells['near_enable_TRELLIS_FF_Q']['connections']['CE']
        del cells['near_reset_TRELLIS_FF_Q']['connections']['LSR']
        cells['near_set_TRELLIS_FF_Q']['parameters']['REGSET'] = 'RESET'
        connections = cells['near_data_TRELLIS_FF_Q']['connections']
        connections['M'] = connections.pop('DI')
    _, lists, _ = swap_lists(tmp_path, swap_netlist(tmp_path, same))
    assert cell_names(lists['capture_TRELLIS_FF_Q/M'])[:4] == [
        'near_data_TRELLIS_FF_Q', 'near_enable_TRELLIS_FF_Q', 'near_reset_TRELLIS_FF_Q', 'near_set_TRELLIS_FF_Q']


def test_swap_candidates_within_reach_of_the_launch(tmp_path):
    # reach_* are 12 tiles from far_launch_TRELLIS_FF_Q, beyond_* 13
    _, lists, _ = swap_lists(tmp_path)
    listed = lists['far_capture_TRELLIS_FF_Q/M']
    assert cell_names(listed) == ['reach_row_TRELLIS_FF_Q', 'reach_column_TRELLIS_FF_Q']
    assert [candidate['tile'] for candidate in listed] == [[44, 42], [56, 30]]
    for candidate in lists['capture_TRELLIS_FF_Q/M']:
        column, row = candidate['tile']
        assert abs(column - 22) + abs(row - 22) <= 12


def test_swap_candidates_keep_the_margin_on_the_capture(tmp_path):
    low, high = per_tile_figures()
    _, lists, slacks = swap_lists(tmp_path)
    slack = slacks['capture_TRELLIS_FF_Q/M']
    assert slack == pytest.approx(329 + 200 - 231 - 17 * high)
    listed = {candidate['cell']: candidate for candidate in lists['capture_TRELLIS_FF_Q/M']}

    # The capture flop gains 16 tiles at edge, 1 at late and 15 at short,
    # which misses the margin by 12 ps.
    assert listed['edge_TRELLIS_FF_Q']['capture_slack'] == pytest.approx(slack + 16 * low)
    assert slack + 16 * low > 210.0 > slack + 15 * low
    assert 'late_TRELLIS_FF_Q' not in listed and 'short_TRELLIS_FF_Q' not in listed

    for candidate in lists['capture_TRELLIS_FF_Q/M'] + lists['far_capture_TRELLIS_FF_Q/M']:
        assert candidate['capture_slack'] >= 210.0


def test_swap_candidate_short_of_its_own_margin_listed_without_swap(tmp_path):
    # fed and tight are 19 tiles nearer the centre than the capture flop
    low, high = per_tile_figures()
    _, lists, slacks = swap_lists(tmp_path)
    slack = slacks['capture_TRELLIS_FF_Q/M']
    listed = {candidate['cell']: candidate for candidate in lists['capture_TRELLIS_FF_Q/M']}
    fed, tight = listed['fed_TRELLIS_FF_Q'], listed['tight_TRELLIS_FF_Q']
    assert fed['capture_slack'] == pytest.approx(slack + 19 * low)
    assert tight['capture_slack'] == pytest.approx(slack + 19 * low)
    assert fed['partner_slack'] == pytest.approx(329 + 1000 - 231 - 19 * high)
    assert tight['partner_slack'] == pytest.approx(329 + 700 - 231 - 19 * high)
    assert tight['partner_slack'] < 210.0 <= fed['partner_slack']
    assert fed['swap'] is True and tight['swap'] is False

    for candidate in lists['capture_TRELLIS_FF_Q/M'] + lists['far_capture_TRELLIS_FF_Q/M']:
        assert candidate['swap'] is (candidate['partner_slack'] is None or candidate['partner_slack'] >= 210.0)


def test_swap_candidates_nearest_first_and_at_most_sixteen(tmp_path):
    _, lists, _ = swap_lists(tmp_path)
    listed = lists['capture_TRELLIS_FF_Q/M']
    # by distance, then by name
    spares = [(2 * column - 43, 'spare_x%d_TRELLIS_FF_Q' % column) for column in range(26, 32)] + \
        [(2 * column - 41, 'spare_x%d_y23_TRELLIS_FF_Q' % column) for column in range(26, 32)]
    spares = [name for _, name in sorted(spares)]
    assert cell_names(listed) == ['edge_TRELLIS_FF_Q', 'fed_TRELLIS_FF_Q', 'tight_TRELLIS_FF_Q',
                                  'crossed_TRELLIS_FF_Q'] + spares
    assert [candidate['distance'] for candidate in listed] == \
        [3, 5, 5, 7, 9, 11, 11, 13, 13, 15, 15, 17, 17, 19, 19, 21]

    # Both are 12 tiles from the launch; reach_row is 10 from the capture
    # flop and reach_column 16.
    assert [candidate['distance'] for candidate in lists['far_capture_TRELLIS_FF_Q/M']] == [22, 28]

    # spare_x32 ties with spare_x31_y23 at 21 tiles and falls off by name,
    # until spare_x30 on another enable makes room for it
    assert 'spare_x32_TRELLIS_FF_Q' not in cell_names(listed)

    def drop(cells):
        cells['spare_x30_TRELLIS_FF_Q']['connections']['CE'] = [9999]
    _, lists, _ = swap_lists(tmp_path, swap_netlist(tmp_path, drop))
    names = cell_names(lists['capture_TRELLIS_FF_Q/M'])
    assert names[-2:] == ['spare_x31_y23_TRELLIS_FF_Q', 'spare_x32_TRELLIS_FF_Q']
    assert 'spare_x30_TRELLIS_FF_Q' not in names and len(names) == 16


def test_swap_list_empty_for_a_capture_at_di(tmp_path):
    # level_TRELLIS_FF_Q has the control set of capture_TRELLIS_FF_Q, which
    # sits in the same tile and is fed from the same flop.
    result, lists, slacks = swap_lists(tmp_path)
    assert slacks['level_TRELLIS_FF_Q/DI'] < 0
    assert lists['level_TRELLIS_FF_Q/DI'] == []
    assert lists['capture_TRELLIS_FF_Q/M']


def test_swap_partner_slack_null_without_a_same_clock_path(tmp_path):
    # edge takes nothing at M, crossed takes clk_b
    _, lists, _ = swap_lists(tmp_path)
    listed = {candidate['cell']: candidate for candidate in lists['capture_TRELLIS_FF_Q/M']}
    assert listed['edge_TRELLIS_FF_Q']['partner_slack'] is None
    assert listed['crossed_TRELLIS_FF_Q']['partner_slack'] is None
    assert isinstance(listed['fed_TRELLIS_FF_Q']['partner_slack'], float)
    assert listed['edge_TRELLIS_FF_Q']['swap'] is True and listed['crossed_TRELLIS_FF_Q']['swap'] is True


# HOLD EXCEPTIONS
# exception/exception.sdf and the other cases beside it are written by
# exception/make_case.py. The crossing's delivered registers and the register
# bus's address sit in X31/Y22 and the scheduler's captures ten tiles further
# from the centre, in X41/Y22. loaded_channel takes M straight from delivered
# (0 ps) and loaded_channel_5 takes DI from delivered_1; loaded_channel_1
# takes M through mix_LUT4, which also reads address; loaded_channel_2 takes
# M, CE and LSR from the delivered registers; loaded_channel_3 takes M through
# tie_LUT4, whose B input has no driver; loaded_channel_4 takes M from
# delivered_1 over 4 ns; loaded_copy takes M from delivered (60 ps).
EXCEPTION_CASE = os.path.join(CASES, 'exception')
STAGED = 'u_config_crossing.delivered_TRELLIS_FF_Q'
HELD = 'u_scheduler.loaded_channel_TRELLIS_FF_Q'
HELD_COPY = 'u_scheduler.loaded_copy_TRELLIS_FF_Q'


def excepted_pins(table=None, case='exception.sdf', script=None):
    script = script or load_script()
    sdf = script.read_sdf(os.path.join(EXCEPTION_CASE, case))
    netlist = script.read_netlist(os.path.join(EXCEPTION_CASE, 'netlist.json'))
    graph = script.Graph(sdf, netlist, script.read_database(script.TRELLIS_DB)[0])
    capture = {(instance, data, clock): None for instance, data, clock, _, _, _ in sdf.checks}
    return script.hold_exceptions(graph, capture, table)


def analyse_in_process(script, case, netlist):
    sdf = script.read_sdf(case)
    database = script.read_database(script.TRELLIS_DB)
    periods, _ = script.read_periods(os.path.join(CASES, 'report.json'), [])
    options = argparse.Namespace(skip_io=True, skip_safety_clear=False, worst=0, hold_sweep=[])
    return script.analyse(sdf, script.read_netlist(netlist), database, periods, options)


def run_exception(tmp_path, case='exception.sdf', *extra):
    output = tmp_path / 'timing.json'
    result = run(os.path.join('exception', case), '--skip-io', '--json', str(output), *extra,
                 netlist=os.path.join('exception', 'netlist.json'))
    return result, json.loads(output.read_text()) if output.exists() else None


def test_hold_exception_for_a_cone_of_matching_launches():
    script = load_script()
    reason = script.HOLD_EXCEPTIONS[0][2]
    found = excepted_pins(script=script)
    assert found[(HELD, 'M')] == reason
    assert found[(HELD + '_5', 'DI')] == reason
    assert sorted(found) == [(HELD, 'M'), (HELD + '_2', 'M'), (HELD + '_4', 'M'), (HELD + '_5', 'DI')]

    # the launch pattern decides
    table = [(r'^u_scheduler\.loaded_channel_TRELLIS_FF_Q$', r'^u_reg_bus\.address_', 'other launch')]
    assert excepted_pins(table) == {}


def test_hold_exception_not_taken_with_another_launch_in_the_cone():
    assert (HELD + '_1', 'M') not in excepted_pins()

    # address_TRELLIS_FF_Q through mix_LUT4 is what keeps the check
    table = [(r'^u_scheduler\.loaded_channel_TRELLIS_FF_Q_1$', r'^u_(config_crossing\.delivered|reg_bus\.address)_', 'both')]
    assert excepted_pins(table) == {(HELD + '_1', 'M'): 'both'}


def test_hold_exception_only_on_data_pins():
    table = [(r'^u_scheduler\.loaded_channel_TRELLIS_FF_Q_2$', r'^u_config_crossing\.', 'any pin')]
    assert excepted_pins(table) == {(HELD + '_2', 'M'): 'any pin'}
    assert (HELD + '_2', 'CE') not in excepted_pins() and (HELD + '_2', 'LSR') not in excepted_pins()


def test_hold_exception_needs_a_matching_capture():
    assert (HELD_COPY, 'M') not in excepted_pins()
    table = [(r'^u_scheduler\.loaded_copy_', r'^u_config_crossing\.delivered_', 'copy')]
    assert excepted_pins(table) == {(HELD_COPY, 'M'): 'copy'}
    assert excepted_pins([]) == {}


def test_hold_exception_not_taken_past_a_pin_without_a_driver():
    # tie_LUT4/B has no driver and is no launch
    everything = excepted_pins([(r'.', r'.', 'everything')])
    assert (HELD + '_3', 'M') not in everything
    assert (HELD + '_1', 'M') in everything and (HELD_COPY, 'M') in everything


def test_hold_exception_looks_through_a_lut_ram_read():
    # address_TRELLIS_FF_Q reaches loaded_channel_6/M through the read address A
    # of the LUT RAM, which delivered writes.
    table = [(r'^u_scheduler\.loaded_channel_TRELLIS_FF_Q_6$', r'^u_(config_crossing\.delivered_|reg_bus\.staged_copy\.)',
              'staged copy')]
    assert excepted_pins(table, case='ram_cone.sdf') == {}


def test_excepted_hold_path_counted_not_failed(tmp_path):
    result, data = run_exception(tmp_path)
    assert result.returncode == 1
    assert 'clk_a: 5 hold violations, worst -0.175 ns with the skew estimate' in result.stderr
    clock = data['clocks'][0]
    skew = 10 * per_tile_high()
    assert [failure['to'] for failure in clock['hold_failures']] == [
        HELD_COPY + '/M', HELD + '_2/CE', HELD + '_2/LSR', HELD + '_1/M', HELD + '_3/M']
    assert clock['worst_hold']['to'] == HELD_COPY + '/M'
    assert clock['worst_hold']['slack'] == pytest.approx(329 + 60 - 231 - skew)
    assert clock['worst_hold_equal']['slack'] == pytest.approx(329 + 60 - 231)
    assert clock['hold_failures_equal'] == 0

    # counted with the slack it would have had
    listed = clock['hold_excepted']
    assert len(listed) == 1
    assert listed[0]['reason'] == load_script().HOLD_EXCEPTIONS[0][2]
    assert listed[0]['paths'] == 4
    worst = listed[0]['worst']
    assert (worst['from'], worst['to']) == (STAGED, HELD + '/M')
    assert worst['slack'] == pytest.approx(329 + 0 - 231 - skew)
    assert clock['paths'] == 9

    captures = [failure['capture'] for failure in data['hold_repairs']['failures']]
    assert sorted(captures) == sorted(failure['to'] for failure in clock['hold_failures'])
    assert data['hold_repairs']['unrepairable'] == []
    assert '  - 4 paths under a hold exception, the crossing never delivers at an edge' in result.stdout
    assert 'worst slack without it -0.235 ns, `%s` to `%s/M`' % (STAGED, HELD) in result.stdout


def test_hold_exception_table_drives_the_check(monkeypatch):
    script = load_script()
    monkeypatch.setattr(script, 'HOLD_EXCEPTIONS', [])
    result = analyse_in_process(script, os.path.join(EXCEPTION_CASE, 'exception.sdf'),
                                os.path.join(EXCEPTION_CASE, 'netlist.json'))
    clock = result['clocks'][0]
    assert clock['hold_excepted'] == []
    assert clock['worst_hold']['to'] == HELD + '/M'
    assert {HELD + '/M', HELD + '_2/M', HELD + '_5/DI'} <= {failure['to'] for failure in clock['hold_failures']}
    # held/M comes over a connection of no delay, so it has nothing to lengthen
    assert len(result['hold_repairs']['failures']) == 7
    assert result['hold_repairs']['unrepairable'] == [HELD + '/M']


def test_excepted_hold_path_keeps_its_setup_check(tmp_path):
    result, data = run_exception(tmp_path)
    assert data['clocks'][0]['worst_setup']['to'] == HELD + '_4/M'
    result, _ = run_exception(tmp_path, 'exception.sdf', '--clock', 'clk_a=250')
    assert 'clk_a: setup path 4.184 ns over the 4.000 ns period' in result.stderr


def test_hold_sweep_leaves_out_excepted_paths(tmp_path):
    # held_copy at 158 ps is the worst path kept; held at 98 ps is excepted
    result, data = run_exception(tmp_path, 'exception.sdf', '--hold-sweep', '5,10,20')
    sweep = data['hold_sweep']
    assert [row['worst_slack']['clk_a'] for row in sweep['rows']] == pytest.approx([158.0, 108.0, 58.0, -42.0])
    assert [row['failures'].get('clk_a', 0) for row in sweep['rows']] == [0, 0, 0, 1]
    assert sweep['limit_per_tile']['clk_a'] == pytest.approx(15.8)


def test_clock_with_every_hold_path_excepted_is_an_error(tmp_path):
    result, data = run_exception(tmp_path, 'excepted_only.sdf')
    assert result.returncode == 2
    assert 'clock clk_a: every hold path is under an exception' in result.stderr
    assert data is None and 'every check passed' not in result.stdout


def test_excepted_pin_gives_no_partner_slack(monkeypatch):
    # fed_TRELLIS_FF_Q/M of the swap case, excepted, is a candidate with no
    # hold slack of its own to keep
    script = load_script()
    monkeypatch.setattr(script, 'HOLD_EXCEPTIONS', [(r'^fed_TRELLIS_FF_Q$', r'^feed_TRELLIS_FF_Q$', 'fed')])
    result = analyse_in_process(script, os.path.join(SWAP_CASE, 'swap.sdf'), os.path.join(SWAP_CASE, 'netlist.json'))
    failure = {entry['capture']: entry for entry in result['hold_repairs']['failures']}['capture_TRELLIS_FF_Q/M']
    listed = {candidate['cell']: candidate for candidate in failure['swap'] if 'free' not in candidate}
    assert listed['fed_TRELLIS_FF_Q']['partner_slack'] is None and listed['fed_TRELLIS_FF_Q']['swap'] is True
    assert listed['tight_TRELLIS_FF_Q']['partner_slack'] == pytest.approx(329 + 700 - 231 - 19 * per_tile_high())
    clock = {entry['clock']: entry for entry in result['clocks']}['clk_a']
    assert [(item['paths'], item['worst']['to']) for item in clock['hold_excepted']] == \
        [(1, 'fed_TRELLIS_FF_Q/M')]
    assert clock['hold_excepted'][0]['worst']['slack'] == pytest.approx(329 + 1000 - 231)


def test_reset_copy_cleared_within_two_periods():
    result = run_first_stage('fanout_late.sdf')
    assert result.returncode == 0, result.stderr
    assert ('| clk_a | clk_b | synchronizer (reset_fanout.sv) | 1 | `u_copies.g_copy[1].g_level[1].flop/LSR` '
            '| 20.595 | 32.000 | ok |') in result.stdout


def test_reset_copy_cleared_over_two_periods_fails():
    result = run_first_stage('fanout_over.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_a -> clk_b at u_copies.g_copy[1].g_level[1].flop/LSR: '
        'routed delay above the bound']


# BACKGROUND CROSSINGS
# background/background.sdf and the other cases beside it are written by
# background/make_case.py. clk_sample runs at 125 MHz and clk_hist at
# 62.5 MHz. u_scheduler.snapshot_background reaches background_wdata of the
# factor unit through the channel multiplexer, and the frame builder reads
# background_memory, written in clk_hist, into background_measured. Beside
# them snapshot_channel is read in clk_hist and sync_copy, written in
# clk_sample, is read into term_sync. snapshot_late takes the snapshot path to
# 21.3 ns, snapshot_over to 32.3 ns and memory_over the memory read to 8.3 ns.
BACKGROUND_CASE = os.path.join(CASES, 'background')
BACKGROUND_CLOCKS = ['clk_sample=125', 'clk_hist=62.5']
SNAPSHOT_CAPTURE = 'u_correctors.u_factors.background_wdata_TRELLIS_FF_Q/DI'
MEMORY_CAPTURE = 'u_eth.builder.background_measured_TRELLIS_FF_Q/DI'


def run_background(case, *extra):
    clocks = [item for clock in BACKGROUND_CLOCKS for item in ('--clock', clock)]
    return run(os.path.join('background', case), '--skip-io', *clocks, *extra, report=False,
               netlist=os.path.join('background', 'netlist.json'))


def background_failures(script, case='background.sdf'):
    sdf = script.read_sdf(os.path.join(BACKGROUND_CASE, case))
    netlist = script.read_netlist(os.path.join(BACKGROUND_CASE, 'netlist.json'))
    periods, _ = script.read_periods(None, BACKGROUND_CLOCKS)
    options = argparse.Namespace(skip_io=True, skip_safety_clear=False, worst=0, hold_sweep=[])
    result = script.analyse(sdf, netlist, script.read_database(script.TRELLIS_DB), periods, options)
    return script.failures(result)


def test_background_crossings_accepted(tmp_path):
    output = tmp_path / 'timing.json'
    result = run_background('background.sdf', '--json', str(output))
    assert result.returncode == 0, result.stderr
    assert 'every check passed' in result.stdout
    assert ('| clk_hist | clk_sample | LUT RAM read (corrector_array.sv) | 1 | `%s` | 1.814 | 8.000 | ok |'
            % MEMORY_CAPTURE) in result.stdout
    assert ('| clk_sample | clk_hist | held register (waived) | 1 | `%s` | 2.775 | 32.000 | waived: dwell snapshot '
            'held until every corrector is done' % SNAPSHOT_CAPTURE) in result.stdout
    crossings = {group['capture']: group for group in json.loads(output.read_text())['crossings']}
    assert crossings[MEMORY_CAPTURE]['launch'] == 'u_correctors.background_memory.0.0$DPRAM_COMB0'
    assert crossings[MEMORY_CAPTURE]['status'] == 'ok'
    assert crossings[SNAPSHOT_CAPTURE]['launch'] == 'u_scheduler.snapshot_background_TRELLIS_FF_Q'
    assert crossings[SNAPSHOT_CAPTURE]['status'] == 'waived'
    assert sorted(group['status'] for group in crossings.values()) == ['ok', 'ok', 'waived', 'waived']


def test_background_memory_left_unlisted_fails(monkeypatch):
    script = load_script()
    table = dict(script.CROSSING_LUT_RAMS)
    names = table['corrector_array.sv'].split('|')
    assert 'background_memory' in names and 'sync_copy' in names
    table['corrector_array.sv'] = '|'.join(name for name in names if name != 'background_memory')
    monkeypatch.setattr(script, 'CROSSING_LUT_RAMS', table)
    assert background_failures(script) == [
        'crossing clk_hist -> clk_sample at %s: LUT RAM read across domains outside the designed crossings'
        % MEMORY_CAPTURE]


def test_snapshot_background_left_unlisted_fails(monkeypatch):
    # The snapshot registers share one entry, so only the background is taken
    # out of it and snapshot_channel stays waived.
    script = load_script()
    table = [(pattern.replace('|background)', ')'), periods, reason)
             for pattern, periods, reason in script.HELD_REGISTERS]
    changed = [entry for entry, old in zip(table, script.HELD_REGISTERS) if entry != old]
    assert len(changed) == 1
    assert not re.search(changed[0][0], 'u_scheduler.snapshot_background_TRELLIS_FF_Q')
    assert re.search(changed[0][0], 'u_scheduler.snapshot_channel_TRELLIS_FF_Q')
    monkeypatch.setattr(script, 'HELD_REGISTERS', table)
    assert background_failures(script) == [
        'crossing clk_sample -> clk_hist at %s: does not end in a synchronizer' % SNAPSHOT_CAPTURE]


def test_snapshot_background_within_two_periods():
    result = run_background('snapshot_late.sdf')
    assert result.returncode == 0, result.stderr
    assert ('| clk_sample | clk_hist | held register (waived) | 1 | `%s` | 21.275 | 32.000 | waived: '
            % SNAPSHOT_CAPTURE) in result.stdout


def test_snapshot_background_over_two_periods_fails():
    result = run_background('snapshot_over.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_sample -> clk_hist at %s: routed delay above the bound' % SNAPSHOT_CAPTURE]
    assert '| `%s` | 32.275 | 32.000 | FAIL: routed delay above the bound |' % SNAPSHOT_CAPTURE in result.stdout


def test_background_memory_read_over_its_period_fails():
    # The builder's own address takes the same route, so clk_sample set-up
    # fails with it.
    result = run_background('memory_over.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: clk_sample: setup path 8.775 ns over the 8.000 ns period',
        'sdf_timing: FAIL: crossing clk_hist -> clk_sample at %s: routed delay above the bound' % MEMORY_CAPTURE]
    assert '| `%s` | 8.314 | 8.000 | FAIL: routed delay above the bound |' % MEMORY_CAPTURE in result.stdout


# EVERY LAUNCH OF A CONE
# The background cases add launches to the snapshot's cone through the
# channel multiplexer: the dark count (held) at 0.1 ns, a live hit count at
# 0.1 ns (held_live) or between the two held registers at 0.8 ns
# (held_between). memory_mixed reads served_table, a LUT RAM outside the
# designed crossings, early beside the background memory.
WINDOW_HITS = 'u_window[0].window.hits_TRELLIS_FF_Q'


def test_held_registers_of_two_entries_waived_together():
    result = run_background('held_both.sdf')
    assert result.returncode == 0, result.stderr
    assert ('| `%s` | 2.775 | 32.000 | waived: dark counts held from a commit to the next (interface, Dwell '
            'snapshot) and dwell snapshot held until every corrector is done' % SNAPSHOT_CAPTURE) in result.stdout


def test_live_launch_beside_a_held_register_fails():
    result = run_background('held_live.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_sample -> clk_hist at %s: %s in the cone is not a held register'
        % (SNAPSHOT_CAPTURE, WINDOW_HITS)]


def test_live_launch_between_held_registers_fails():
    result = run_background('held_between.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_sample -> clk_hist at %s: %s in the cone is not a held register'
        % (SNAPSHOT_CAPTURE, WINDOW_HITS)]


def test_lut_ram_read_beside_a_designed_one_fails():
    result = run_background('memory_mixed.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_hist -> clk_sample at u_eth.builder.background_mixed_TRELLIS_FF_Q/DI: '
        'LUT RAM read of u_correctors.served_table.0.0$DPRAM_COMB0 across domains outside the designed crossings']


def test_one_launch_of_each_class_reaches_the_capture():
    script = load_script()
    sdf = script.read_sdf(os.path.join(BACKGROUND_CASE, 'held_between.sdf'))
    netlist = script.read_netlist(os.path.join(BACKGROUND_CASE, 'netlist.json'))
    database = script.read_database(script.TRELLIS_DB)
    graph = script.Graph(sdf, netlist, database[0])
    classifier = script.Classifier(netlist)
    arrival = graph.propagate(script.ClockArrival(netlist, graph, database), classifier.launch_class)
    tag = ('$gbuf$clk_sample', 'register')
    entry = arrival[graph.pins[tuple(SNAPSHOT_CAPTURE.split('/'))]][tag]
    assert sorted(entry[script.LAUNCHES].values()) == [
        'u_scheduler.snapshot_background_TRELLIS_FF_Q', 'u_window[0].window.dark_count_TRELLIS_FF_Q', WINDOW_HITS]
    assert (entry[script.EARLY_FROM], entry[script.LATE_FROM]) == (
        'u_window[0].window.dark_count_TRELLIS_FF_Q', 'u_scheduler.snapshot_background_TRELLIS_FF_Q')
    # the tables are shared, and a merge never changes one in place
    for launch in entry[script.LAUNCHES].values():
        assert list(arrival[graph.pins[(launch, 'Q')]][tag][script.LAUNCHES].values()) == [launch]


# SWITCH SELECT
# related/related.sdf and the cases beside it are written by
# related/make_case.py. Line 0 takes 2.175 ns with its clk_txc flop one tile
# nearer the spine row; line 1 takes 1.675 ns with its clk_txc flop 17 tiles
# nearer the centre, across a tap boundary. skew.sdf takes line 1 to
# 1.975 ns and setup.sdf gives line 0's clk_txc flop 0.3 ns of set-up.
RELATED_CASE = os.path.join(CASES, 'related')


def run_related(tmp_path, case):
    output = tmp_path / 'timing.json'
    result = run(os.path.join('related', case), '--skip-io', '--clock', 'clk_sample=125', '--clock', 'clk_txc=125',
                 '--json', str(output), report=False, netlist=os.path.join('related', 'netlist.json'))
    data = json.loads(output.read_text()) if output.exists() else None
    return result, {group['capture']: group for group in data['crossings']} if data else None


def test_switch_select_with_skew_and_set_up_inside_the_lag(tmp_path):
    result, groups = run_related(tmp_path, 'related.sdf')
    assert result.returncode == 0, result.stderr
    tile = per_tile_high()
    line0, line1 = groups['u_line[0].line.switch_ff/DI'], groups['u_line[1].line.switch_ff/DI']
    assert line0['bound'] == pytest.approx(2500.0) and line0['status'] == 'ok'
    assert line0['related']['delay'] == pytest.approx(2175.0)
    assert line0['related']['skew'] == pytest.approx(-tile)
    assert line0['judged'] == pytest.approx(2175.0 + tile)
    assert line1['related']['skew'] == pytest.approx(-17 * tile)
    assert line1['judged'] == pytest.approx(1675.0 + 17 * tile)
    assert line1['related']['corner'] == 'high per-tile figure'
    assert ('- `u_line[1].line.switch_ff/DI` from `u_line[1].line.near_ff`: 1.675 ns routed, -0.566 ns of skew, '
            '0.000 ns of set-up, 2.241 ns against the 2.500 ns lag of clk_txc (high per-tile figure)') in result.stdout


def test_switch_select_fails_on_the_skew_across_a_tap(tmp_path):
    # 1.975 ns routed fits the lag at equal arrival, not with 0.566 ns of skew
    result, groups = run_related(tmp_path, 'skew.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_sample -> clk_txc at u_line[1].line.switch_ff/DI: '
        'routed delay with clock skew and set-up above the lag']
    assert groups['u_line[1].line.switch_ff/DI']['judged'] == pytest.approx(1975.0 + 17 * per_tile_high())


def test_switch_select_fails_on_the_set_up_of_its_flop(tmp_path):
    result, groups = run_related(tmp_path, 'setup.sdf')
    assert result.returncode == 1
    assert failed_lines(result) == [
        'sdf_timing: FAIL: crossing clk_sample -> clk_txc at u_line[0].line.switch_ff/DI: '
        'routed delay with clock skew and set-up above the lag']
    line0 = groups['u_line[0].line.switch_ff/DI']
    assert line0['related']['setup'] == pytest.approx(300.0)
    assert line0['judged'] == pytest.approx(2175.0 + per_tile_high() + 300.0)
