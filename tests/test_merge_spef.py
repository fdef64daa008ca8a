"""scripts/merge_spef.py on a chip with one block (tests/cases/spef), and the
joined parasitics read in OpenSTA as flat timing reads them"""
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spef"


def merge(tmp_path, top="top.spef", tile="tile.spef"):
    out_top, out_tile = tmp_path / "top.spef", tmp_path / "tile.spef"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "merge_spef.py"), str(CASES / top),
                             str(CASES / tile), "blk", str(out_top), str(out_tile)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out_top, out_tile


def wire_caps(top_spef, tile_spef):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not installed"
    libs = sorted((pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM")
                  .glob("asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*"))
    assert libs, "the ASAP7 buffer Liberty is not under $FLOW_HOME"
    env = dict(os.environ, LIB=str(libs[0]), TOP_SPEF=str(top_spef), BLOCK_SPEF=str(tile_spef))
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(CASES / "net_caps.tcl")],
                            capture_output=True, text=True, timeout=120, env=env)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    caps = dict(re.findall(r"^wire (\S+) ([0-9.]+)$", output, re.M))
    assert len(caps) == 4, output
    return {net: float(value) for net, value in caps.items()}


# the block's own capacitance of each net (couplings counted on both nets)
# plus the chip's, in fF
JOINED = {"u_blk/q[0]": 3.5 + 0.3, "u_blk/q[1]": 3.5 + 0.3, "u_blk/d": 1.2 + 0.5, "u_blk/mid": 3.4}


def test_joined_nets_carry_both_levels(tmp_path):
    code, output, top, tile = merge(tmp_path)
    assert code == 0, output
    assert "3 block pins joined to their port nets (3 port nets in the block)" in output
    text = top.read_text()
    assert '*PROGRAM "scripts/merge_spef.py"' in text
    # the block's driver is named through the instance, its port node and the
    # chip's pin node are one inner node
    assert "*I u_blk/drv0:Y O *D BUFx2_ASAP7_75t_R" in text
    assert "*10:q[0]" not in text and "\nq[0] " not in text
    assert "*D_NET *11 0.0038" in text
    # the block's file keeps only the net inside it, its coupling grounded
    inner = tile.read_text()
    assert "*D_NET *3 0.0034" in inner and "*D_NET *2 " not in inner and "*D_NET *5 " not in inner
    caps = wire_caps(top, tile)
    assert caps == pytest.approx(JOINED), caps


def test_unjoined_read_loses_a_coupling():
    # the fault that the join removes: read as they are, the net whose
    # coupling names the other net's node first loses it
    caps = wire_caps(CASES / "top.spef", CASES / "tile.spef")
    assert caps != pytest.approx(JOINED), caps


@pytest.mark.parametrize("top, tile, words", [
    ("top.spef", "tile_two_ports.spef", "net *5 reaches ports d, q[1]"),
    ("top.spef", "tile_bad_cap.spef", "cannot read '2 *2:1 0.002x'"),
    ("top_no_block.spef", "tile.spef", "no net reaches a blk pin"),
    ("top.spef", "README.rst", "not a SPEF file"),
    ("top.spef", "missing.spef", "No such file"),
])
def test_bad_inputs_fail(tmp_path, top, tile, words):
    code, output, out_top, out_tile = merge(tmp_path, top, tile)
    assert code == 1, output
    assert words in output, output
    assert not out_top.exists() and not out_tile.exists()
