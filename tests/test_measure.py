import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "measure"
SCRIPTS = ROOT / "scripts" / "measure"


def measure(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


# ir_sum.py

@pytest.mark.parametrize("tile, top, code, words", [
    ("tile.json", "top.json", 0, "2.288% at 1.25 times full load (target at most 3%): pass"),
    ("tile.json", "top_over.json", 1, "3.262% at 1.25 times full load (target at most 3%): miss"),
    ("tile_over_share.json", "top.json", 0, "tile 0.450% (ir check fail)"),
    ("tile_no_figure.json", "top.json", 2, "has no ir_drop_pct"),
    ("tile_error.json", "top.json", 2, "the ir check in"),
    ("tile_no_check.json", "top.json", 2, "has no ir check"),
    ("truncated.json", "top.json", 2, "is not a report"),
    ("absent.json", "top.json", 2, "No such file"),
    ("top.json", "tile.json", 2, "is not a report on fei_tile"),
])
def test_ir_sum(tile, top, code, words):
    exit_code, output = measure("ir_sum.py", CASES / "ir" / tile, CASES / "ir" / top)
    assert exit_code == code, output
    assert words in output


def test_ir_sum_needs_both_reports():
    exit_code, output = measure("ir_sum.py", CASES / "ir" / "tile.json")
    assert exit_code == 2
    assert "cannot run (usage" in output


# power_ratios.py, reading the reports of runs already made

RUNS = ["tile_workload", "tile_idle", "tile_loaded", "tile_disabled", "top_workload", "top_idle", "top_partial"]


def power_reports(folder, replace=None, drop=None):
    for run in RUNS:
        if run == drop:
            continue
        source = CASES / "power" / (replace[1] if replace and replace[0] == run else f"good_{run}")
        shutil.copytree(source, folder / f"run_{run}")
    database = folder / "final.odb"
    database.write_text("")
    return ["--reports", folder / "run", "--top-database", database]


def test_power_pass(tmp_path):
    exit_code, output = measure("power_ratios.py", *power_reports(tmp_path))
    assert exit_code == 0, output
    assert "measure idle_power: 7.6% of full load (target at most 18%): pass" in output
    assert "measure partial_power: 27.8% of full load (target at most 30%): pass" in output


@pytest.mark.parametrize("run, case, code, words", [
    ("tile_idle", "idle_high", 1, "measure idle_power tiles: 18.6% of full load (target at most 18%): miss"),
    ("tile_disabled", "check_failed", 2, "is fail"),
    ("tile_loaded", "no_figure", 2, "has no workload_ns"),
    ("tile_workload", "unreadable", 2, "cannot be read"),
    ("top_idle", "good_tile_idle", 2, "is not a report on fei_top"),
])
def test_power_bad_report(tmp_path, run, case, code, words):
    exit_code, output = measure("power_ratios.py", *power_reports(tmp_path, replace=(run, case)))
    assert exit_code == code, output
    assert words in output


def test_power_missing_run(tmp_path):
    exit_code, output = measure("power_ratios.py", *power_reports(tmp_path, drop="top_partial"))
    assert exit_code == 2, output
    assert "measure partial_power: cannot run" in output


def test_power_without_top_database(tmp_path):
    arguments = power_reports(tmp_path)
    arguments[-1] = tmp_path / "absent.odb"
    exit_code, output = measure("power_ratios.py", *arguments)
    assert exit_code == 2, output
    assert "measure idle_power tiles: 7.4% of full load" in output
    assert "absent.odb does not exist" in output


# gated_flops.py, reading the kept output of gated_flops.tcl

@pytest.mark.parametrize("log, code, words", [
    ("pass.log", 0, "measure gated_flops: 99.7% of 8201 flops"),
    ("low.log", 1, "(target at least 85%): miss"),
    ("missing_database.log", 2, "cannot run"),
    ("no_clock.log", 2, "cannot run"),
    ("no_verdict.log", 2, "cannot run"),
    ("binary.log", 2, "cannot run"),
    ("absent.log", 2, "cannot run"),
])
def test_gated_flops(log, code, words):
    exit_code, output = measure("gated_flops.py", "build/fei_tile/place.odb", "--log", CASES / "gated" / log)
    assert exit_code == code, output
    assert words in output


# sched_enables.py, reading the kept logs of the bench's runs

@pytest.mark.parametrize("case, code, words", [
    ("pass", 0, "0 enabled cycles idle, at most 0.066% at full load"),
    ("idle_enabled", 1, "2 enabled cycles idle"),
    ("over", 1, "at most 2.021% at full load"),
    ("failed", 2, "run workload did not pass"),
    ("missing_memory", 2, "printed no count for every memory"),
    ("no_traffic", 2, "drove no traffic"),
    ("absent", 2, "No such file"),
])
def test_sched_enables(case, code, words):
    exit_code, output = measure("sched_enables.py", "--logs", CASES / "sched" / case)
    assert exit_code == code, output
    assert words in output
