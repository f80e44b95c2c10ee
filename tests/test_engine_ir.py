"""Unit tests of the engine-wide drop steps on small hand-written layouts."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "engine_ir"
SCRIPT = ROOT / "scripts" / "engine_ir.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def flatten(tmp_path, top="top.def", slices=2):
    out = tmp_path / "engine.def"
    result = run("flatten", "--top-def", CASES / top, "--slice-def", CASES / "block.def",
                 "--slice-master", "blk", "--slices", slices, "--out", out)
    return result, out


def test_flatten_places_each_copy(tmp_path):
    result, out = flatten(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # Components: the top's own, and each block's shifted by its instance's place
    assert "- u_slice0 " not in text and "- u_slice1 " not in text
    assert "- u_slice0.inv0 INVx1 + SOURCE DIST + PLACED ( 2300 10270 ) FS ;" in text
    assert "- u_slice1.g_ram\\[0\\].u_ram ram + FIXED ( 22000 12000 ) N ;" in text
    assert "COMPONENTS 5 ;" in text
    # Supply wiring: shifted, with the block's vias renamed and defined
    assert "NEW M6 288 + SHAPE STRIPE ( 21100 11000 ) ( 37900 11000 )" in text
    assert "( 21000 10000 ) ( 38000 * ) slice_via12" in text
    assert "- slice_via12 + VIARULE M2_M1" in text
    assert "( 5000 11000 ) via67" in text
    # Only the supply pins, and the slices' outlines for the summary
    assert (tmp_path / "engine.def.slices").read_text().split("\n")[1] == "u_slice1 21000 10000 38000 18000"


def test_flatten_fails_on_wrong_count(tmp_path):
    result, _ = flatten(tmp_path, slices=4)
    assert result.returncode != 0
    assert "2 instances of blk" in result.stderr


def test_flatten_fails_on_turned_block(tmp_path):
    top = tmp_path / "turned.def"
    top.write_text((CASES / "top.def").read_text().replace("( 21000 10000 ) N", "( 21000 10000 ) FS"))
    shutil.copy(CASES / "block.def", tmp_path / "block.def")
    result = run("flatten", "--top-def", top, "--slice-def", CASES / "block.def", "--slice-master", "blk",
                 "--slices", 2, "--out", tmp_path / "engine.def")
    assert result.returncode != 0
    assert "only N is handled" in result.stderr


def test_powers_add_macros_and_copy_blocks(tmp_path):
    flatten(tmp_path)
    out = tmp_path / "powers.tsv"
    result = run("powers", "--top-tsv", CASES / "top_power.tsv", "--slice-tsv", CASES / "block_power.tsv",
                 "--slices-file", tmp_path / "engine.def.slices", "--limits", CASES / "limits.toml", "--out", out)
    assert result.returncode == 0, result.stderr
    rows = dict(line.split("\t") for line in out.read_text().splitlines())
    assert float(rows["buf0"]) == pytest.approx(0.001)
    assert float(rows["u_slice1.g_ram[0].u_ram"]) == pytest.approx(0.005)
    assert float(rows["u_slice0.inv0"]) == pytest.approx(0.0005)
    assert "u_slice0" not in rows
    assert "12.00 mW in all" in result.stdout


def test_powers_fail_on_unread_value(tmp_path):
    flatten(tmp_path)
    bad = tmp_path / "bad.tsv"
    bad.write_text((CASES / "block_power.tsv").read_text().replace("0.0005", "n/a"))
    result = run("powers", "--top-tsv", CASES / "top_power.tsv", "--slice-tsv", bad,
                 "--slices-file", tmp_path / "engine.def.slices", "--limits", CASES / "limits.toml",
                 "--out", tmp_path / "powers.tsv")
    assert result.returncode != 0
    assert "unread power" in result.stderr


def test_sources_follow_the_pins(tmp_path):
    out = tmp_path / "VDD.sources"
    result = run("sources", "--def", CASES / "top.def", "--net", "VDD", "--layer", "M7", "--step", 7,
                 "--volts", 0.7, "--out", out)
    assert result.returncode == 0, result.stderr
    points = [line.split(",") for line in out.read_text().splitlines()]
    assert len(points) == 5
    assert points[0] == ["5.0000", "1.0000", "0.5440", "0.7"]
    assert points[-1] == ["5.0000", "29.0000", "0.5440", "0.7"]
    missing = run("sources", "--def", CASES / "top.def", "--net", "VDD", "--layer", "M6", "--volts", 0.7,
                  "--out", out)
    assert missing.returncode != 0


def summary(tmp_path, limit, voltage=CASES / "VDD.voltage.csv"):
    flatten(tmp_path)
    return run("summary", "--def", tmp_path / "engine.def", "--slices-file", tmp_path / "engine.def.slices",
               "--rail", f"VDD:power:{voltage}", "--supply", 0.7, "--limit-pct", limit,
               "--map", tmp_path / "map.png", "--out", tmp_path / "summary.txt")


def test_summary_finds_the_worst_pin(tmp_path):
    result = summary(tmp_path, 3)
    assert result.returncode != 0
    assert "FAIL drop/VDD: 30.00 mV (4.29%" in result.stdout
    assert "in u_slice1, 1.0 um from its west edge and 2.0 um from its south edge" in result.stdout
    assert (tmp_path / "map.png").read_bytes()[:4] == b"\x89PNG"


def test_summary_passes_within_the_limit(tmp_path):
    result = summary(tmp_path, 5)
    assert result.returncode == 0, result.stderr
    assert "pass drop/VDD: 30.00 mV" in result.stdout


def test_summary_fails_on_a_cut_line(tmp_path):
    bad = tmp_path / "bad.csv"
    bad.write_text((CASES / "VDD.voltage.csv").read_text().replace("0.695000", "0.69x"))
    result = summary(tmp_path, 5, voltage=bad)
    assert result.returncode != 0
    assert "unread line" in result.stderr
