"""add_min_delay_arcs (flow/scripts/views_arcs.tcl) on small Liberty texts, with the
timer's gaps given by tests/cases/views/run.tcl"""
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"


def run(case):
    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is not installed"
    result = subprocess.run([tclsh, str(CASES / "run.tcl"), str(ROOT / "flow" / "scripts" / "views_arcs.tcl"),
                             str(CASES / case)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def tables(text):
    return {name: values for name, values in
            re.findall(r'(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{\s*'
                       r'index_1\("[^"]+"\);\s*values\("([^"]+)"\)', text)}


def test_one_arc_gets_a_lowered_copy():
    code, output = run("one_arc.lib")
    assert code == 0, output
    assert "arcs 1 worst 13.0" in output
    groups = output.split("timing() {")
    assert len(groups) == 3, output
    first, second = groups[1], groups[2]
    assert "when" not in first
    assert 'when : "clk";' in second
    assert tables(first) == {"cell_rise": "100.00000,110.00000", "rise_transition": "8.00000,12.00000",
                             "cell_fall": "101.00000,111.00000", "fall_transition": "7.00000,11.00000"}
    # lowered by the gap at each load, and never below zero
    assert tables(second) == {"cell_rise": "90.00000,98.00000", "rise_transition": "7.00000,10.00000",
                              "cell_fall": "90.00000,98.00000", "fall_transition": "6.50000,0.00000"}


@pytest.mark.parametrize("case, words", [
    ("two_arcs.lib", "output q has 2 clocked arcs"),
    ("no_fall_table.lib", "the clocked arc of q has no cell_fall table"),
])
def test_bad_views_fail(case, words):
    code, output = run(case)
    assert code == 2, output
    assert words in output
