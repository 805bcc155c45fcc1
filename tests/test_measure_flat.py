# ---------------------------------------------------------------------------
# test_measure_flat.py  The flat-timing measurement against its bad inputs
# ---------------------------------------------------------------------------
# measure_flat.py judges the summaries of the flat runs against those of the
# top alone. Each case of tests/cases must make it fail for its own reason,
# and the same summaries with that fault mended must pass.

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "measure_flat.py"
CASES = ROOT / "tests" / "cases"


def run(folder, *margins):
    result = subprocess.run([sys.executable, str(SCRIPT), "--flat", str(folder / "flat"),
                             "--top", str(folder / "top"), *margins],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def mended(tmp_path, case, old, new):
    folder = tmp_path / case
    shutil.copytree(CASES / case, folder)
    summary = folder / "flat" / "func_SS.txt"
    summary.write_text(summary.read_text().replace(old, new))
    return folder


def test_negative_setup_fails():
    code, out = run(CASES / "flat")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, func SS setup"


def test_lane_reference_fails():
    code, out = run(CASES / "flat_reference")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, func SS reference"


def test_no_moved_budget_fails(tmp_path):
    folder = mended(tmp_path, "flat_reference", "u_lane0/u_rx_buffer.read_data[22]$_DFFE_PP_",
                    "u_link1.u_deskew.read_ptr[0][0]$_SDFFE_PP0P_")
    summary = folder / "flat" / "func_SS.txt"
    summary.write_text(summary.read_text().replace("core_budgets     644", "core_budgets     0"))
    code, out = run(folder)
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, func SS reference"


def test_missing_run_fails(tmp_path):
    folder = mended(tmp_path, "flat", "-12.4", "12.4")
    (folder / "top" / "shift_FF.txt").unlink()
    code, out = run(folder)
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, shift FF missing"


def test_mended_cases_pass(tmp_path):
    for case, old, new in (("flat", "-12.4", "12.4"),
                           ("flat_reference", "u_lane0/u_rx_buffer.read_data[22]$_DFFE_PP_",
                            "u_link1.u_deskew.read_ptr[0][0]$_SDFFE_PP0P_")):
        code, out = run(mended(tmp_path, case, old, new))
        assert code == 0, out
        assert out.splitlines()[-1] == "flat timing: pass"


def test_margins_fail(tmp_path):
    # The mended case passes at zero; flat setup +12.4 ps and flat hold +2.3
    # ps at FF miss release 3.0's margins of +15 and +4 ps
    code, out = run(mended(tmp_path, "flat", "-12.4", "12.4"), "--min-setup", "15", "--min-hold", "4")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, func SS setup, func FF hold, shift FF hold"


def test_margin_of_top_alone_fails(tmp_path):
    # Flat setup well above the margin; the top alone, at +5.6 ps, is not
    code, out = run(mended(tmp_path, "flat", "-12.4", "30.0"), "--min-setup", "15")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL, func SS setup"


def test_margins_met_pass(tmp_path):
    code, out = run(mended(tmp_path, "flat", "-12.4", "12.4"), "--min-setup", "5", "--min-hold", "2")
    assert code == 0, out
    assert out.splitlines()[-1] == "flat timing: pass"
