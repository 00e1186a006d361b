import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.environ.get('SDF_MERGE', os.path.join(ROOT, 'scripts', 'sdf_merge.py'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'sdf', 'merge')


def merge(tmp_path, cells, routes):
    output = tmp_path / 'merged.sdf'
    command = [sys.executable, SCRIPT, '--cells', os.path.join(CASES, cells),
               '--routes', os.path.join(CASES, routes), '--out', str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result, output


def read(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def test_routed_delays_from_the_repair_pass(tmp_path):
    # repair.sdf lists its cells and connections in another order, and
    # next_LUT4 has another cell delay there
    result, output = merge(tmp_path, 'first.sdf', 'repair.sdf')
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ['sdf_merge: 4 connections, 2 with new routed delays']
    assert output.read_text() == read('merged.sdf')


def test_same_routes_change_nothing(tmp_path):
    result, output = merge(tmp_path, 'first.sdf', 'first.sdf')
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ['sdf_merge: 4 connections, 0 with new routed delays']
    assert output.read_text() == read('first.sdf')


@pytest.mark.parametrize('cells, routes', [
    ('first.sdf', 'repair_missing.sdf'),
    ('first.sdf', 'repair_extra.sdf'),
    ('first.sdf', 'repair_twice.sdf'),
    ('first_unrouted.sdf', 'repair_unrouted.sdf'),
    ('first.sdf', 'repair_cells.sdf'),
    ('first.sdf', 'repair_unreadable.sdf'),
    ('first_unreadable.sdf', 'repair.sdf'),
    ('first_unreadable.sdf', 'repair_unreadable.sdf'),
    ('first.sdf', 'absent.sdf'),
], ids=['missing', 'extra', 'twice', 'unrouted', 'cells', 'routes_unreadable',
        'cells_unreadable', 'both_unreadable', 'absent'])
def test_refused(tmp_path, cells, routes):
    result, _ = merge(tmp_path, cells, routes)
    assert result.returncode == 2
    assert result.stderr.startswith('sdf_merge: ERROR: ')
    assert 'connections' not in result.stdout
