import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.environ.get('PNR_SUMMARY', os.path.join(ROOT, 'scripts', 'pnr_summary.py'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'pnr_summary')


def seed(tmp_path, number, status='seed/status', timing='seed/timing.json', repairs=None):
    folder = tmp_path / 'pnr' / ('seed%d' % number)
    shutil.copytree(os.path.join(CASES, 'seed'), folder)
    shutil.copy(os.path.join(CASES, status), folder / 'status')
    shutil.copy(os.path.join(CASES, timing), folder / 'timing.json')
    if repairs:
        for name in os.listdir(os.path.join(CASES, repairs)):
            shutil.copy(os.path.join(CASES, repairs, name), folder)
    return folder


def summary(tmp_path, seeds, committed):
    output = tmp_path / 'summary.md'
    command = [sys.executable, SCRIPT, '--pnr', str(tmp_path / 'pnr'),
               '--seeds'] + [str(number) for number in seeds] + [
               '--committed', str(committed), '--out', str(output),
               '--utilization', str(tmp_path / 'absent.txt'), '--netlist', str(tmp_path / 'absent.json')]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=str(tmp_path))
    return result, output


def section(text, number):
    lines = text.splitlines()
    start = lines.index('## Seed %d' % number)
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith('## ')), len(lines))
    return lines[start + 1:end]


def problems(text, number):
    return [line[len('- problem: '):] for line in section(text, number) if line.startswith('- problem: ')]


def verdict(text, number):
    for line in text.splitlines():
        cells = [cell.strip() for cell in line.strip('|').split('|')]
        if cells[0] in ('%d' % number, '%d (committed)' % number):
            return cells[-1]
    raise AssertionError('no table row for seed %d' % number)


def repair_lines(text, number):
    return sorted(line for line in section(text, number)
                  if line.startswith('Hold repair pass ') or line.startswith('After the hold repair'))


# HOLD REPAIR STATUS
# status_repair_3 keeps its ecppack line, so that the repair is the seed's
# only problem.
@pytest.mark.parametrize('status, problem', [
    ('status_no_repair', 'hold repair did not finish'),
    ('status_repair_3', 'hold repair exited with 3'),
], ids=['no_repair_line', 'repair_3'])
def test_unfinished_repair_fails_the_seed(tmp_path, status, problem):
    seed(tmp_path, 1)
    seed(tmp_path, 2, status=status)
    result, _ = summary(tmp_path, [1, 2], 1)
    assert problems(result.stdout, 2) == [problem]
    assert verdict(result.stdout, 2) == 'FAIL'
    assert result.returncode == 1
    assert result.stderr.splitlines() == ['pnr_summary: FAIL: no other seed meets every check']


def test_finished_repair_passes(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2)
    result, _ = summary(tmp_path, [1, 2], 1)
    assert problems(result.stdout, 1) == []
    assert problems(result.stdout, 2) == []
    assert verdict(result.stdout, 1) == 'PASS'
    assert verdict(result.stdout, 2) == 'PASS'
    assert result.returncode == 0, result.stderr


def test_failed_nextpnr_has_no_repair_problem(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2, status='status_nextpnr_1')
    result, _ = summary(tmp_path, [1, 2], 1)
    found = problems(result.stdout, 2)
    assert 'nextpnr exited with 1' in found
    assert not [problem for problem in found if problem.startswith('hold repair')]
    assert verdict(result.stdout, 2) == 'FAIL'


# REPAIR PASSES
def test_repair_pass_lines(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2, repairs='repairs')
    result, _ = summary(tmp_path, [1, 2], 1)
    assert repair_lines(result.stdout, 2) == sorted([
        'Hold repair pass 1: 7 failures with the estimate, 1 covered, 3 lengthened, 2 not repaired; '
        '0 nets moved aside.',
        'Hold repair pass 2: the router failed (repair2-move1.failed).',
        'Hold repair pass 2: 2 failures with the estimate, 1 lengthened, 1 not repaired; 3 nets moved aside.',
        'After the hold repair: 1 failures with the estimate.'])
    assert repair_lines(result.stdout, 1) == []


def test_router_failed_on_both_settings(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2, repairs='router_failed')
    result, _ = summary(tmp_path, [1, 2], 1)
    assert repair_lines(result.stdout, 2) == sorted([
        'Hold repair pass 1: 7 failures with the estimate, 1 covered, 3 lengthened, 2 not repaired; '
        '0 nets moved aside.',
        'Hold repair pass 2: the router failed (repair2-move0.failed).',
        'Hold repair pass 2: the router failed (repair2-move1.failed).',
        'After the hold repair: 2 failures with the estimate.'])


# PNR_HOLD_PASSES may be raised past nine.
def test_tenth_repair_pass(tmp_path):
    folder = seed(tmp_path, 1)
    seed(tmp_path, 2)
    for number in range(1, 11):
        with open(str(folder / ('repair-check%d.json' % number)), 'w') as handle:
            json.dump({'hold_repairs': {'failures': [{'capture': 'q'}] * (12 - number)}}, handle)
        with open(str(folder / ('repair%d.json' % number)), 'w') as handle:
            json.dump({'repairs': [{'status': 'lengthened'}], 'nets_moved': []}, handle)
    with open(str(folder / 'repair-checkfinal.json'), 'w') as handle:
        json.dump({'hold_repairs': {'failures': [{'capture': 'q'}]}}, handle)
    result, _ = summary(tmp_path, [1, 2], 1)
    lines = repair_lines(result.stdout, 1)
    assert 'Hold repair pass 10: 2 failures with the estimate, 1 lengthened; 0 nets moved aside.' in lines
    assert len(lines) == 11


# RELEASE RULE
def test_committed_and_another_seed_pass(tmp_path):
    seed(tmp_path, 1, timing='timing_hold.json')
    seed(tmp_path, 2)
    seed(tmp_path, 3)
    result, output = summary(tmp_path, [1, 2, 3], 2)
    assert result.returncode == 0, result.stderr
    assert 'FAIL' not in result.stderr
    assert verdict(result.stdout, 1) == 'FAIL'
    assert result.stdout.startswith(output.read_text())


def test_committed_seed_fails(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2, timing='timing_hold.json')
    seed(tmp_path, 3)
    result, _ = summary(tmp_path, [1, 2, 3], 2)
    assert result.returncode == 1
    assert result.stderr.splitlines() == ['pnr_summary: FAIL: the committed seed 2 does not meet every check']


def test_only_the_committed_seed_passes(tmp_path):
    seed(tmp_path, 1, timing='timing_hold.json')
    seed(tmp_path, 2)
    seed(tmp_path, 3, timing='timing_hold.json')
    result, _ = summary(tmp_path, [1, 2, 3], 2)
    assert result.returncode == 1
    assert result.stderr.splitlines() == ['pnr_summary: FAIL: no other seed meets every check']
