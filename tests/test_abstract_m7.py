"""The abstract writer's M7 obstruction, judged by the LEF check on the small case block."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef_m7"
WRITER = ROOT / "scripts" / "abstract_m7.py"
CHECK = ROOT / "scripts" / "check_lef_m7.py"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True)


def write(tmp_path, cover=CASES / "full.lef", design=CASES / "hje.def"):
    out = tmp_path / "hje.lef"
    result = run(WRITER, "--lef", cover, "--def", design, "--tech-lef", CASES / "tech_m7.lef", "--out", out)
    return result, out


def m7_obstruction(text):
    obs = text.split("  OBS\n", 1)[1]
    block = re.search(r"LAYER M7 DESIGNRULEWIDTH 0.032 ;\n((?:\s*RECT[^\n]*\n)+)", obs)
    assert block, obs
    return [tuple(float(value) for value in line.split()[1:5]) for line in block.group(1).strip().splitlines()]


def test_written_lef_passes_the_check(tmp_path):
    result, out = write(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "3 stripes with 40 of 104 tracks left free" in result.stdout
    check = run(CHECK, "--lef", out, "--def", CASES / "hje.def", "--tech-lef", CASES / "tech_m7.lef")
    assert check.returncode == 0, check.stdout + check.stderr
    assert check.stdout.strip().splitlines()[-1] == "LEF M7 CHECK PASS"


def test_covered_lef_fails_the_check():
    check = run(CHECK, "--lef", CASES / "full.lef", "--def", CASES / "hje.def", "--tech-lef", CASES / "tech_m7.lef")
    assert check.returncode == 1
    assert check.stdout.strip().splitlines()[-1] == "LEF M7 CHECK FAIL"


def test_obstruction_covers_the_kept_tracks_only(tmp_path):
    result, out = write(tmp_path)
    assert result.returncode == 0, result.stderr
    rects = m7_obstruction(out.read_text())
    # Between the first two stripes the kept wires run from 1.024 to 3.040 um; the signal pin
    # at 1.024 to 1.056 um leaves a hole to the south edge, one spacing wide on each side.
    west = sorted(rect for rect in rects if rect[0] < 3.072)
    assert (1.088, 0.0, 3.04, 20.0) in west
    assert (1.024, 0.232, 1.088, 20.0) in west
    assert all(rect[0] >= 1.024 - 1e-9 for rect in rects)
    assert not any(rect[0] < 4.096 and rect[2] > 3.072 for rect in rects)
    assert not any(rect[2] > 6.144 for rect in rects)


def test_other_layers_stay_covered(tmp_path):
    result, out = write(tmp_path)
    text = out.read_text()
    for layer in ("M1", "M4", "M6"):
        assert f"    LAYER {layer} ;\n      RECT 0.000 0.000 6.656 20.000 ;" in text


def test_def_without_stripes_stops(tmp_path):
    result, out = write(tmp_path, design=CASES / "no_m7_blockage.def")
    assert result.returncode == 2
    assert "no M7 stripe" in result.stderr
    assert not out.exists()
