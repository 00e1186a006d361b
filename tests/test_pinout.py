import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "scripts" / "check_pinout.py"
CASES = ROOT / "tests" / "cases" / "pinout"
LPF = ROOT / "constraints" / "otdr.lpf"
PORTS = ROOT / "constraints" / "ports.csv"
DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEVICE_FILES = DATABASE / "ECP5" / "LFE5U-85F"


def run_checker(*arguments):
    result = subprocess.run([sys.executable, str(CHECKER), *map(str, arguments)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def mutate(source, destination, edits):
    text = source.read_text()
    for old, new in edits:
        if old is None:
            text = new
            continue
        if old not in text:
            pytest.fail(f"edit target not found in {source.name}: {old!r}")
        text = text.replace(old, new)
    destination.write_text(text)
    return destination


# REAL PLAN

def test_real_plan_passes():
    code, output = run_checker()
    assert code == 0, output
    assert "otdr.lpf: 54 ports, 54 placed, 9 channels, 0 failures" in output


def test_positional_lpf_is_checked():
    code, output = run_checker(CASES / "bad_ball.lpf")
    assert code == 1, output
    assert "FAIL: gate_p[5]: ball E21 does not exist in CABGA381" in output


def test_frequency_in_kilohertz_passes(tmp_path):
    lpf = mutate(LPF, tmp_path / "otdr.lpf",
                 [('FREQUENCY PORT "clk_cal" 24.576 MHZ;', 'FREQUENCY PORT "clk_cal" 24576 KHZ;')])
    code, output = run_checker("--lpf", lpf)
    assert code == 0, output


# COMMITTED BAD CASES

CASE_FILES = [
    ("bad_ball.lpf", "gate_p[5]: ball E21 does not exist in CABGA381"),
    ("lvds_output_cd.lpf", "gate_p[2]: LVDS output on ball L3 (PIO C, bank 6); true LVDS outputs exist only "
                           "on the A pin of an A/B pair in banks 2, 3, 6 and 7"),
    ("clk_ref_no_pll.lpf", "clk_ref: ball U17 (no dual function) does not have function ^[UL][LR]C_GPLL[01]T_IN$"),
    ("clk_ref_complement.lpf", "clk_ref: ball T17 (LRC_GPLL0C_IN) does not have function "
                               "^[UL][LR]C_GPLL[01]T_IN$"),
    ("complement_in_use.lpf", "det_p[6]: complement ball R17 of the LVDS pair is used by clk_ref"),
    ("laser_en_pullup.lpf", "laser_en: PULLMODE UP, planned DOWN"),
    ("unparsable.lpf", "LPF line 128: cannot parse 'LOCATE COMP \"led[2]\" AT \"D9\"'"),
    ("chain_on_dsp_row.csv", "DET6: chain row 58 is not a PLC row"),
]


@pytest.mark.parametrize("name, expected", CASE_FILES, ids=[name for name, _ in CASE_FILES])
def test_case_file_fails(name, expected):
    path = CASES / name
    option = "--ports" if path.suffix == ".csv" else "--lpf"
    code, output = run_checker(option, path)
    assert code == 1, output
    assert f"FAIL: {expected}" in output, output


# EDITED COPIES

LED3_IOBUF = 'IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8;'
DET0_LOCATE = 'LOCATE COMP "det_p[0]" SITE "A3";'
LAST_IOBUF = 'IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 PULLMODE=UP;\n'

MUTATIONS = [
    # LPF syntax
    ("unsupported_statement", "lpf", [(LED3_IOBUF, LED3_IOBUF + "\nBLOCK RESETPATHS;")],
     "unsupported statement 'BLOCK RESETPATHS'"),
    ("empty_statement", "lpf", [(LED3_IOBUF, LED3_IOBUF + "\n;")], "empty statement"),
    ("statement_runs_on", "lpf", [(LED3_IOBUF, LED3_IOBUF + '\nLOCATE COMP "led[3]" SITE "E9"')],
     "cannot parse 'LOCATE COMP \"led[3]\" SITE \"E9\" LOCATE COMP \"flash_cs_n\""),
    ("unclosed_statement", "lpf", [(LAST_IOBUF, LAST_IOBUF + '\nLOCATE COMP "led[3]" SITE "E9"')],
     "statement not closed by ';'"),
    ("unbalanced_quotes", "lpf", [('LOCATE COMP "led[3]" SITE', 'LOCATE COMP "led[3] SITE')],
     "unbalanced quotes"),
    ("iobuf_syntax", "lpf", [(LED3_IOBUF, LED3_IOBUF.replace("IOBUF PORT", "IOBUF COMP"))],
     "cannot parse 'IOBUF COMP"),
    ("attribute_syntax", "lpf", [(LED3_IOBUF, LED3_IOBUF.replace("PULLMODE=NONE", "PULLMODE NONE"))],
     "cannot parse attribute 'PULLMODE'"),
    ("illegal_value", "lpf", [(LED3_IOBUF, LED3_IOBUF.replace("PULLMODE=NONE", "PULLMODE=WEAK"))],
     "PULLMODE=WEAK is not a legal value"),
    ("unknown_attribute", "lpf", [(LED3_IOBUF, LED3_IOBUF.replace("DRIVE=8", "DRIVE=8 BANK_VCC=3.3"))],
     "unknown IOBUF attribute BANK_VCC"),
    ("attribute_twice", "lpf", [(LED3_IOBUF, LED3_IOBUF.replace("DRIVE=8", "DRIVE=8 DRIVE=8"))],
     "DRIVE given twice"),
    ("attribute_conflict", "lpf", [(LED3_IOBUF, LED3_IOBUF + '\nIOBUF PORT "led[3]" DRIVE=4;')],
     "led[3]: DRIVE set to both 8 and 4"),
    ("frequency_syntax", "lpf", [('"clk_ref" 25 MHZ;', '"clk_ref" 25 MEGAHERTZ;')], "cannot parse frequency"),
    ("frequency_on_net", "lpf", [('FREQUENCY PORT "clk_ref"', 'FREQUENCY NET "clk_ref"')],
     "cannot parse 'FREQUENCY NET"),

    # ports and counts
    ("missing_locate", "lpf", [('LOCATE COMP "led[3]" SITE "E9";\n', "")],
     "led[3]: 0 LOCATE statements (lines none), expected 1"),
    ("second_locate", "lpf", [('LOCATE COMP "led[3]" SITE "E9";', 'LOCATE COMP "led[3]" SITE "E9";\n'
                                                                  'LOCATE COMP "led[3]" SITE "B8";')],
     "led[3]: 2 LOCATE statements"),
    ("missing_io_type", "lpf", [('IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 PULLMODE=NONE;',
                                 'IOBUF PORT "eth_mdc" PULLMODE=NONE;')],
     "eth_mdc: 0 IO_TYPE settings (lines none), expected 1"),
    ("unknown_port", "lpf", [('"led[3]"', '"led[4]"')],
     "led[4]: constrained in the LPF but not a top-level port"),
    ("ball_twice", "lpf", [('LOCATE COMP "led[1]" SITE "A8";', 'LOCATE COMP "led[1]" SITE "A7";')],
     "ball A7 used by led[0], led[1]"),

    # banks and standards
    ("wrong_bank", "lpf", [('LOCATE COMP "eth_mdc" SITE "B16";', 'LOCATE COMP "eth_mdc" SITE "B8";')],
     "eth_mdc: ball B8 is in bank 0, planned bank 1"),
    ("wrong_io_type", "lpf", [('IOBUF PORT "led[0]" IO_TYPE=LVCMOS33', 'IOBUF PORT "led[0]" IO_TYPE=LVCMOS25')],
     "led[0]: IO_TYPE LVCMOS25, planned LVCMOS33"),
    ("io_type_against_vccio", "lpf", [('IOBUF PORT "led[0]" IO_TYPE=LVCMOS33',
                                       'IOBUF PORT "led[0]" IO_TYPE=LVCMOS25')],
     "led[0]: LVCMOS25 needs VCCIO 2.5 V, bank 0 is planned at 3.3 V"),
    ("bank_vccio_conflict", "ports", [("eth_mdc,out,LVCMOS25,1,2.5,", "eth_mdc,out,LVCMOS25,1,3.3,")],
     "bank 1 planned at both 2.5 V and 3.3 V"),
    ("bank_without_vccio", "ports", [(",LVCMOS33,8,3.3,", ",LVCMOS33,0,3.3,")],
     "flash_cs_n: ball R2 is in bank 8, which has no planned VCCIO"),

    # LVDS pairs
    ("lvds_complement_side", "lpf", [(DET0_LOCATE, 'LOCATE COMP "det_p[0]" SITE "B3";')],
     "det_p[0]: LVDS on PIO D of ball B3, the complement side; use the A or C pin of the pair"),
    ("lvds_unbonded_complement", "lpf", [('SITE "N17";', 'SITE "T16";')],
     "gate_p[6]: complement of ball T16 is not bonded in CABGA381"),
    ("input_on_ab_pair", "lpf", [('SITE "G16";', 'SITE "K16";')],
     "det_p[4]: planned on PIO C, ball K16 is PIO A"),
    ("diffresistor_on_output", "lpf", [('IOBUF PORT "trig_p" IO_TYPE=LVDS;',
                                        'IOBUF PORT "trig_p" IO_TYPE=LVDS DIFFRESISTOR=100;')],
     "trig_p: DIFFRESISTOR is for LVDS inputs only"),
    ("lvds_input_top_bank", "lpf", [(DET0_LOCATE, 'LOCATE COMP "det_p[0]" SITE "D10";')],
     "det_p[0]: LVDS input on ball D10 in bank 0; LVDS input buffers exist only in banks 2, 3, 6 and 7"),
    ("diffresistor_top_bank", "lpf", [(DET0_LOCATE, 'LOCATE COMP "det_p[0]" SITE "D10";')],
     "det_p[0]: bank 0 has no on-die differential termination"),
    ("pullmode_on_lvds", "lpf", [('IOBUF PORT "sync_p" IO_TYPE=LVDS DIFFRESISTOR=100;',
                                  'IOBUF PORT "sync_p" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=DOWN;')],
     "sync_p: PULLMODE on an LVDS pin"),

    # functions and attributes
    ("rxc_off_pclk", "lpf", [('SITE "B12";', 'SITE "C12";')],
     "eth_rxc: ball C12 (PCLKC1_0) does not have function ^PCLKT1_0$"),
    ("cal_off_pclk", "lpf", [('SITE "B11";', 'SITE "C11";')],
     "clk_cal: ball C11 (PCLKC0_0) does not have function ^PCLKT0_0$"),
    ("flash_cs_off_csspin", "lpf", [('SITE "R2";', 'SITE "T2";')],
     "flash_cs_n: ball T2 (SN/CSN) does not have function ^CSSPIN$"),
    ("pull_missing", "lpf", [('IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8;',
                              'IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33 DRIVE=8;')],
     "reconfig_n: PULLMODE not set, planned UP"),
    ("drive_on_lvcmos25", "lpf", [('IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;',
                                   'IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST DRIVE=8;')],
     "eth_txc: DRIVE on LVCMOS25 is dropped by nextpnr-ecp5"),
    ("slewrate_on_input", "lpf", [('IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;',
                                   'IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;')],
     "eth_rx_ctl: SLEWRATE on an input"),

    # clock frequencies
    ("frequency_value", "lpf", [('"clk_cal" 24.576 MHZ;', '"clk_cal" 25 MHZ;')],
     "clk_cal: FREQUENCY 25 MHz, planned 24.576 MHz"),
    ("frequency_missing", "lpf", [('FREQUENCY PORT "eth_rxc" 125 MHZ;\n', "")],
     "eth_rxc: 0 FREQUENCY statements, expected 1"),
    ("frequency_not_clock", "lpf", [(LED3_IOBUF, LED3_IOBUF + '\nFREQUENCY PORT "eth_mdc" 2.5 MHZ;')],
     "eth_mdc: FREQUENCY given but not a planned clock input"),

    # channels and chain strips
    ("gate_outside_group", "lpf", [('SITE "C4";', 'SITE "E4";')],
     "DET0: gate_p[0] (row 17) is not in the pin group of det_p[0] (row 14)"),
    ("input_not_on_side", "lpf", [(DET0_LOCATE, 'LOCATE COMP "det_p[0]" SITE "D10";')],
     "DET0: det_p[0] is not on the left or right side"),
    ("chain_not_beside", "ports", [(",DET0,16", ",DET0,30")],
     "DET0: chain row 30 is not beside the pin rows 14-16 of det_p[0]"),
    ("chain_shared", "ports", [(",DET4,19", ",DET4,16")], "chain row 16 is shared by DET0, DET4"),
    ("chain_missing", "ports", [(",DET7,88", ",DET7,")], "DET7: det_p[7] has no chain row"),
    ("chain_without_channel", "ports", [("led[0],out,LVCMOS33,0,3.3,,,,,,", "led[0],out,LVCMOS33,0,3.3,,,,,,5")],
     "led[0]: chain row given without a channel"),
    ("channel_incomplete", "ports", [("trig_p,out,LVDS,6,2.5,A,,,,SYNC,", "trig_p,out,LVDS,6,2.5,A,,,,,")],
     "SYNC: needs one input and one gate or trigger output"),

    # plan table
    ("ports_columns", "ports", [("chain_row\n", "strip_row\n")], "columns ["),
    ("ports_duplicate", "ports", [("led[0],out,LVCMOS33,0,3.3,,,,,,\n",
                                   "led[0],out,LVCMOS33,0,3.3,,,,,,\nled[0],out,LVCMOS33,0,3.3,,,,,,\n")],
     "port led[0] listed twice"),
    ("ports_bad_number", "ports", [("led[0],out,LVCMOS33,0,", "led[0],out,LVCMOS33,zero,")],
     "cannot parse row for led[0]"),
    ("ports_bad_regex", "ports", [("^PCLKT0_0$", "^PCLKT0_0($")], "cannot parse row for clk_cal"),
    ("ports_bad_direction", "ports", [("led[0],out,", "led[0],output,")], "led[0] has direction 'output'"),
    ("ports_unknown_standard", "ports", [("led[0],out,LVCMOS33", "led[0],out,SSTL15")],
     "led[0] has unknown I/O standard 'SSTL15'"),
    ("ports_bad_pio", "ports", [("det_p[0],in,LVDS,7,2.5,C", "det_p[0],in,LVDS,7,2.5,B")],
     "det_p[0] has planned PIO 'B', expected A, C or empty"),
    ("ports_bad_pull", "ports", [("laser_en,out,LVCMOS33,0,3.3,,,DOWN", "laser_en,out,LVCMOS33,0,3.3,,,WEAK")],
     "laser_en has planned pull 'WEAK'"),
    ("ports_empty", "ports", [(None, "port,direction,io_type,bank,vccio,pio,function,pull,frequency_mhz,"
                                     "channel,chain_row\n")],
     "no ports listed"),
]


@pytest.mark.parametrize("target, edits, expected", [case[1:] for case in MUTATIONS],
                         ids=[case[0] for case in MUTATIONS])
def test_edited_copy_fails(tmp_path, target, edits, expected):
    if target == "lpf":
        option, path = "--lpf", mutate(LPF, tmp_path / "otdr.lpf", edits)
    else:
        option, path = "--ports", mutate(PORTS, tmp_path / "ports.csv", edits)
    code, output = run_checker(option, path)
    assert code == 1, output
    assert expected in output, output


def test_missing_lpf_fails(tmp_path):
    code, output = run_checker("--lpf", tmp_path / "absent.lpf")
    assert code == 1
    assert "FAIL: file missing:" in output


# DEVICE DATABASE

def fake_database(root, iodb=None, tilegrid=None):
    device = root / "ECP5" / "LFE5U-85F"
    device.mkdir(parents=True)
    (device / "iodb.json").write_text(json.dumps(iodb) if iodb is not None
                                      else (DEVICE_FILES / "iodb.json").read_text())
    (device / "tilegrid.json").write_text(json.dumps(tilegrid) if tilegrid is not None
                                          else (DEVICE_FILES / "tilegrid.json").read_text())
    return root


def test_missing_database_fails(tmp_path):
    code, output = run_checker("--database", tmp_path)
    assert code == 1
    assert "FAIL: Trellis database file missing:" in output


def test_missing_package_fails(tmp_path):
    iodb = json.loads((DEVICE_FILES / "iodb.json").read_text())
    del iodb["packages"]["CABGA381"]
    code, output = run_checker("--database", fake_database(tmp_path, iodb=iodb))
    assert code == 1
    assert "no package CABGA381" in output


def test_ball_without_metadata_fails(tmp_path):
    iodb = json.loads((DEVICE_FILES / "iodb.json").read_text())
    iodb["pio_metadata"] = [entry for entry in iodb["pio_metadata"]
                            if (entry["col"], entry["row"], entry["pio"]) != (126, 92, "C")]
    code, output = run_checker("--database", fake_database(tmp_path, iodb=iodb))
    assert code == 1
    assert "ball U16 has no pio_metadata entry" in output


def test_tilegrid_without_logic_fails(tmp_path):
    code, output = run_checker("--database", fake_database(tmp_path, tilegrid={}))
    assert code == 1
    assert "no PLC2 tiles found" in output


def test_strip_across_a_hole_fails(tmp_path):
    tilegrid = json.loads((DEVICE_FILES / "tilegrid.json").read_text())
    del tilegrid["R16C40:PLC2"]
    code, output = run_checker("--database", fake_database(tmp_path, tilegrid=tilegrid))
    assert code == 1
    assert "DET0: strip columns 2-66 of row 16 include non-PLC columns [40]" in output



# STRIPS IN THE TOP LEVEL
def strip_mismatches(text):
    match = re.search(r"function automatic int chain_row\(int chain\);(.*?)endfunction", text, re.S)
    if not match:
        return ["otdr_top has no chain_row function"]
    body = match.group(1)
    table = {int(chain): int(row) for chain, row in re.findall(r"^\s*(\d+):\s*return (\d+);", body, re.M)}
    default = re.search(r"default:\s*return (\d+);", body)
    places = [table.get(chain, int(default.group(1)) if default else None) for chain in range(9)]
    if None in places:
        return ["chain_row gives no row for some chain"]
    with open(PORTS, newline="") as handle:
        rows = {row["channel"]: int(row["chain_row"]) for row in csv.DictReader(handle) if row["chain_row"]}
    channels = [f"DET{n}" for n in range(8)] + ["SYNC"]
    return [f"{channel}: strip on row {row}, planned {rows[channel]}"
            for channel, row in zip(channels, places) if row != rows[channel]]


def test_top_level_strips_follow_the_plan():
    assert strip_mismatches((ROOT / "rtl" / "otdr_top.sv").read_text()) == []


def test_a_strip_off_its_planned_row_fails():
    text = (ROOT / "rtl" / "otdr_top.sv").read_text()
    assert "0:       return 16;" in text
    assert strip_mismatches(text.replace("0:       return 16;", "0:       return 15;")) == [
        "DET0: strip on row 15, planned 16"]
    assert strip_mismatches(text.replace("default: return 55;", "default: return 54;")) == [
        "SYNC: strip on row 54, planned 55"]
    assert strip_mismatches("module otdr_top; endmodule") == ["otdr_top has no chain_row function"]


# PIN PLAN OF RELEASE 1.0
FREEZE = ROOT / "scripts" / "check_pin_freeze.py"


def run_freeze(lpf, ports, reference=None):
    command = [sys.executable, str(FREEZE), "--lpf", str(lpf), "--ports", str(ports)]
    if reference is not None:
        command += ["--reference", str(reference)]
    return subprocess.run(command, capture_output=True, text=True)


def test_pin_plan_equals_release_1_0():
    result = run_freeze(LPF, PORTS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_moved_pin_fails_the_freeze(tmp_path):
    moved = tmp_path / "otdr.lpf"
    text = LPF.read_text()
    assert 'LOCATE COMP "clk_cal" SITE "B11";' in text
    moved.write_text(text.replace('LOCATE COMP "clk_cal" SITE "B11";', 'LOCATE COMP "clk_cal" SITE "B12";'))
    result = run_freeze(moved, PORTS)
    assert result.returncode == 1
    assert 'SITE "B11"' in result.stdout and 'SITE "B12"' in result.stdout


def test_changed_iobuf_fails_the_freeze(tmp_path):
    changed = tmp_path / "otdr.lpf"
    text = LPF.read_text()
    old = 'IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25 PULLMODE=NONE;'
    assert old in text
    changed.write_text(text.replace(old, 'IOBUF PORT "clk_ref" IO_TYPE=LVCMOS25 PULLMODE=DOWN;'))
    assert run_freeze(changed, PORTS).returncode == 1


def test_changed_ports_row_fails_the_freeze(tmp_path):
    rows = PORTS.read_text().splitlines()
    rows[1] = rows[1].replace(",7,", ",6,", 1)
    changed = tmp_path / "ports.csv"
    changed.write_text("\n".join(rows) + "\n")
    assert run_freeze(LPF, changed).returncode == 1


def test_added_locate_fails_the_freeze(tmp_path):
    added = tmp_path / "otdr.lpf"
    added.write_text(LPF.read_text() + 'LOCATE COMP "spare" SITE "A2";\n')
    assert run_freeze(added, PORTS).returncode == 1


def test_missing_reference_fails(tmp_path):
    result = run_freeze(LPF, PORTS, tmp_path / "none.txt")
    assert result.returncode != 0 and "no reference" in result.stderr


def test_empty_reference_fails(tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing\n")
    result = run_freeze(LPF, PORTS, empty)
    assert result.returncode != 0
