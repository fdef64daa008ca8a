"""scripts/check_line_ends.py on small layouts drawn here, in nanometres"""
import pathlib
import re
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_line_ends.py"
M3_WIRE = [(0, 0, 18, 1000)]


def draw(path, m2, m3=M3_WIRE, child=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for number, boxes in ((20, m2), (30, m3)):
        layer = layout.layer(number, 0)
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
    if child:
        cell = layout.create_cell("child")
        layer = layout.layer(20, 0)
        for box in child:
            cell.shapes(layer).insert(db.Box(*box))
        for x in (0, 10000):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    layout.write(str(path))
    return path


def run(tmp_path, gds):
    report = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, str(CHECK), str(gds), str(report)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_legal_gaps_pass(tmp_path):
    # long sides 18 nm apart, line ends 31 nm apart, a line end 25 nm from a long side,
    # and line ends on adjacent tracks 20 nm apart corner to corner
    gds = draw(tmp_path / "legal.gds", [(0, 0, 1000, 18), (0, 36, 1000, 54), (1031, 0, 2000, 18),
                                        (2000, 100, 3000, 118), (3025, -200, 3200, 400),
                                        (0, 600, 1000, 618), (1012, 634, 2000, 652)])
    code, output = run(tmp_path, gds)
    assert code == 0, output
    assert "LINE END CHECK PASSED" in output


# each case: M2 boxes and the marker that must be printed
BROKEN = {
    "line end near a long side": ([(0, 0, 1000, 18), (1020, -200, 1200, 200)], r"M2\.S\.2 20\.0 nm < 25 nm"),
    "close line ends": ([(0, 0, 1000, 18), (1028, 0, 2000, 18)], r"M2\.S\.4 28\.0 nm < 31 nm"),
    "30 nm wires end to end": ([(0, 0, 1000, 30), (1026, 0, 2000, 30)], r"M2\.S\.3 26\.0 nm < 27 nm"),
    "18 and 30 nm wires end to end": ([(0, 0, 1000, 18), (1029, -6, 2000, 24)], r"M2\.S\.5 29\.0 nm < 31 nm"),
    # 10 nm apart along the wires and 12 nm across, 15.6 nm corner to corner
    "close corners": ([(0, 0, 1000, 18), (1010, 30, 2000, 48)], r"M2\.S\.6 1[56]\.\d nm < 20 nm"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_close_gaps_fail(tmp_path, case):
    boxes, marker = BROKEN[case]
    code, output = run(tmp_path, draw(tmp_path / "broken.gds", boxes))
    assert code == 1, output
    assert re.search(marker, output), output


def test_every_placement_of_a_cell_counts(tmp_path):
    gds = draw(tmp_path / "child.gds", [], child=[(0, 0, 1000, 18), (1028, 0, 2000, 18)])
    code, output = run(tmp_path, gds)
    assert code == 1, output
    assert "2 gaps under the rule" in output
    assert "(11.000, 0.000)" in output


def test_missing_layer_fails(tmp_path):
    gds = draw(tmp_path / "bare.gds", [(0, 0, 1000, 18)], m3=[])
    code, output = run(tmp_path, gds)
    assert code == 1, output
    assert "M3: no shapes" in output


def test_unreadable_file_fails(tmp_path):
    path = tmp_path / "broken.gds"
    path.write_text("not a layout\n")
    code, output = run(tmp_path, path)
    assert code != 0, output
