"""scripts/boundary_agreement.py on hand-written slack files (tests/cases/boundary)"""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "boundary"


def run(views, margins="margins.tcl", flat="flat.txt"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "boundary_agreement.py"),
                             str(CASES / flat), str(CASES / views), str(CASES / margins)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_agreeing_views_pass():
    code, output = run("views.txt")
    assert code == 0, output
    assert "6 pin checks compared, 0 failures" in output
    assert "core_clk budgets count from top_reg/CLK in both" in output
    # the table gives each port's range of views - flat
    assert any(line.startswith("y output") and "hold" in line and "-1.5 to   -1.5" in line
               for line in output.splitlines()), output


@pytest.mark.parametrize("views, words", [
    ("views_hold_better.txt", "u_tile0/y hold: the views read 12.0 ps, flat timing 3.0 ps, 9.0 ps better (margin 8 ps)"),
    ("views_setup_better.txt", "u_tile0/a[0] setup: the views read 51.0 ps, flat timing 40.0 ps, 11.0 ps better (margin 10 ps)"),
    ("views_other_reference.txt", "core_clk: flat timing counts budgets from top_reg/CLK, the views' timing from other_reg/CLK"),
    ("views_missing_pin.txt", "1 pins only in flat timing: u_tile0/a[1]"),
    ("views_timed_only.txt", "u_tile0/z hold: timed only in the views"),
])
def test_disagreements_fail(views, words):
    code, output = run(views)
    assert code == 1, output
    assert f"FAIL {words}" in output, output


@pytest.mark.parametrize("views, margins, words", [
    ("views_unreadable.txt", "margins.tcl", "'-' is not a slack"),
    ("views.txt", "margins_no_hold.tcl", "no eco_hold_margin"),
    ("views.txt", "missing.tcl", "No such file"),
    ("README.rst", "margins.tcl", "cannot read"),
])
def test_unreadable_inputs_fail(views, margins, words):
    code, output = run(views, margins)
    assert code == 1, output
    assert words in output, output
