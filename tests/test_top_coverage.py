import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN = os.environ.get('TOP_RUN', os.path.join(ROOT, 'tests', 'top', 'run.sh'))
SUMMARY = os.path.join(ROOT, 'tests', 'top', 'coverage_summary.py')
RTL_FILE = os.path.join(ROOT, 'rtl', 'cdc', 'cdc_sync.sv')
BENCH_FILE = os.path.join(ROOT, 'tests', 'top', 'tb_top.sv')

# STAND-IN VERILATOR
# Writes a bench that passes its case and, when built with --coverage-line,
# copies <test>.dat from STUB_COVERAGE, if there is one, to the file its
# plusarg names. run.sh starts each case in build/top/<test>, so the bench
# knows its test by its folder.
VERILATOR = r'''#!/usr/bin/env bash
folder= output= top= coverage=0
while [ $# -gt 0 ]; do
  case "$1" in
    -Mdir) folder="$2"; shift ;;
    -o) output="$2"; shift ;;
    --top-module) top="$2"; shift ;;
    --coverage-line) coverage=1 ;;
  esac
  shift
done
echo "$top $coverage" >> "$STUB_LOG"
mkdir -p "$folder"
if [ "$top" = tb_support ]; then
  printf '#!/usr/bin/env bash\necho "20 passed, 0 failed"\n' > "$folder/$output"
else
  cat > "$folder/$output" <<EOF
#!/usr/bin/env bash
for arg in "\$@"; do
  case "\$arg" in
    +verilator+coverage+file+*)
      data="\$STUB_COVERAGE/\$(basename "\$PWD").dat"
      [ $coverage = 1 ] && [ -f "\$data" ] && cp "\$data" "\${arg#+verilator+coverage+file+}" ;;
  esac
done
echo "1 passed, 0 failed"
echo "- Verilator: \\\$finish at 20ms; walltime 1.000 s"
EOF
fi
chmod +x "$folder/$output"
'''


def point(path, line, count):
    return "C '\x01f\x02%s\x01l\x02%d\x01n\x020\x01t\x02line\x01page\x02v_line/unit\x01o\x02block\x01S\x02%s" \
           "\x01h\x02tb_top.dut' %d\n" % (path, line, line, count)


def data(covered, total, path=RTL_FILE):
    return '# SystemC::Coverage-3\n' + ''.join(point(path, line, int(line <= covered))
                                              for line in range(1, total + 1))


def run_top(tmp_path, coverage, cases='default_table late_sync', enabled=True):
    stubs = tmp_path / 'bin'
    stubs.mkdir(exist_ok=True)
    (stubs / 'verilator').write_text(VERILATOR)
    (stubs / 'verilator').chmod(0o755)
    folder = tmp_path / 'coverage'
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    for test, text in coverage.items():
        (folder / (test + '.dat')).write_text(text)
    environment = dict(os.environ, PATH='%s:%s' % (stubs, os.environ['PATH']), STUB_COVERAGE=str(folder),
                       STUB_LOG=str(tmp_path / 'builds.txt'), TB_OUT=str(tmp_path / 'top'), TB_CASES=cases,
                       TB_JOBS='2')
    if enabled:
        environment['TB_COVERAGE'] = '1'
    else:
        environment.pop('TB_COVERAGE', None)
    result = subprocess.run(['bash', RUN], capture_output=True, text=True, timeout=300, env=environment)
    return result, result.stdout.strip().splitlines()


@pytest.fixture(autouse=True)
def tools():
    if shutil.which('verilator_coverage') is None:
        pytest.fail('verilator_coverage is not on the PATH')


def test_coverage_over_the_bar_passes(tmp_path):
    result, lines = run_top(tmp_path, {'default_table': data(19, 20), 'late_sync': data(18, 20)})
    assert result.returncode == 0, result.stdout
    assert 'PASS coverage: 19 of 20 lines, 95.0 %, at least 90 %' in lines
    assert lines[-1] == '4 passed, 0 failed'
    assert (tmp_path / 'builds.txt').read_text().splitlines().count('tb_top 1') == 1


def test_coverage_under_the_bar_fails(tmp_path):
    result, lines = run_top(tmp_path, {'default_table': data(17, 20), 'late_sync': data(3, 20)})
    assert result.returncode == 1
    assert 'FAIL coverage: RTL line coverage: 17 of 20 lines, 85.0 %, under 90 % (exit 1)' in lines
    assert lines[-1] == '3 passed, 1 failed'


def test_coverage_just_under_the_bar_fails(tmp_path):
    # 899 of 1,000 lines prints as 89.9 %, and 8,999 of 10,000 would print as 90.0 %
    result, lines = run_top(tmp_path, {'default_table': data(899, 1000), 'late_sync': data(899, 1000)})
    assert result.returncode == 1
    assert 'FAIL coverage: RTL line coverage: 899 of 1000 lines, 89.9 %, under 90 % (exit 1)' in lines


def test_coverage_without_rtl_points_fails(tmp_path):
    result, lines = run_top(tmp_path, {'default_table': data(20, 20, BENCH_FILE),
                                       'late_sync': data(20, 20, BENCH_FILE)})
    assert result.returncode == 1
    assert 'FAIL coverage: coverage: no line points of the RTL in the data (exit 1)' in lines
    assert lines[-1] == '3 passed, 1 failed'


def test_coverage_with_a_case_missing_its_data_fails(tmp_path):
    result, _ = run_top(tmp_path, {'default_table': data(20, 20), 'late_sync': data(20, 20)})
    assert result.returncode == 0, result.stdout

    # late_sync's file of the first run must not stand in for this one
    result, lines = run_top(tmp_path, {'default_table': data(20, 20)})
    assert result.returncode == 1
    assert 'FAIL coverage: no data from late_sync' in lines
    assert lines[-1] == '3 passed, 1 failed'


def test_coverage_summary_that_crashes_fails(tmp_path):
    broken = data(20, 20).replace('\x01S\x025\x01', '\x01S\x02five\x01')
    result, lines = run_top(tmp_path, {'default_table': broken, 'late_sync': data(20, 20)})
    assert result.returncode == 1
    assert "FAIL coverage: ValueError: invalid literal for int() with base 10: 'five' (exit 1)" in lines


def test_coverage_of_no_case_fails(tmp_path):
    result, lines = run_top(tmp_path, {}, cases='no_such_case')
    assert result.returncode == 1
    assert 'FAIL coverage: no case ran, so there is no line coverage' in lines


def test_run_without_coverage_leaves_it_out(tmp_path):
    result, lines = run_top(tmp_path, {}, enabled=False)
    assert result.returncode == 0, result.stdout
    assert not [line for line in lines if 'coverage' in line]
    assert lines[-1] == '3 passed, 0 failed'
    assert 'tb_top 0' in (tmp_path / 'builds.txt').read_text().splitlines()


def test_summary_needs_its_bar(tmp_path):
    path = tmp_path / 'coverage.dat'
    path.write_text(data(20, 20))
    result = subprocess.run(['python3', SUMMARY, str(path), os.path.join(ROOT, 'rtl')], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 2 and '--minimum' in result.stderr
    result = subprocess.run(['python3', SUMMARY, str(tmp_path / 'absent.dat'), os.path.join(ROOT, 'rtl'),
                             '--minimum', '90'], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and 'coverage: no data in' in result.stdout
