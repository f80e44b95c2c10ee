"""Unit tests of the abstract LEF's M7 check on a small hand-written block."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef_m7"
SCRIPT = ROOT / "scripts" / "check_lef_m7.py"


def check(lef, design=CASES / "hje.def", tech=CASES / "tech_m7.lef", *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(lef), "--def", str(design),
                             "--tech-lef", str(tech), *extra], capture_output=True, text=True)
    return result


def variant(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


# Verdicts on the case LEFs

def test_good_lef_passes():
    result = check(CASES / "good.lef")
    assert result.returncode == 0, result.stdout + result.stderr
    assert last_line(result) == "LEF M7 CHECK PASS"
    assert "reserved stripes: 3," in result.stdout
    assert "reserved tracks: 40 of 104" in result.stdout
    assert "M7 OBS rects: 2, M7 pin shapes: 3" in result.stdout
    assert "to an obstruction: 0.096 um, needs 0.072" in result.stdout
    assert "to a pin: 0.032 um, needs 0.032" in result.stdout
    assert "supply pin shapes under EXCEPTPGNET obstructions, allowed: 2" in result.stdout


def test_full_area_obstruction_fails():
    result = check(CASES / "full.lef")
    assert result.returncode == 1
    assert last_line(result) == "LEF M7 CHECK FAIL"
    assert "M7 OBS over a reserved stripe: 3" in result.stdout
    assert "M7 OBS over a pin: 3" in result.stdout
    assert "M7 OBS too near a reserved track: 40" in result.stdout
    assert "and 20 more" in result.stdout


def test_obstruction_on_a_stripe_fails():
    result = check(CASES / "on_stripe.lef")
    assert result.returncode == 1
    assert "M7 OBS over a reserved stripe: 1" in result.stdout
    assert "covers the stripe (3.072 0.000 4.096 20.000)" in result.stdout


def test_obstruction_one_track_short_fails_on_clearance():
    result = check(CASES / "short.lef")
    assert result.returncode == 1
    assert "M7 OBS over a reserved stripe: 0" in result.stdout
    assert "M7 OBS too near a reserved track: 1" in result.stdout
    assert "is 0.032 um from the reserved track at x 3.088, needs 0.072" in result.stdout
    assert last_line(result) == "LEF M7 CHECK FAIL"


def test_signal_pin_under_obstruction_fails():
    result = check(CASES / "pin_under.lef")
    assert result.returncode == 1
    assert "M7 OBS over a pin: 1" in result.stdout
    assert "pin result[1] (2.000 0.000 2.032 0.200)" in result.stdout


def test_supply_pin_under_plain_obstruction_fails(tmp_path):
    lef = variant(tmp_path, "good.lef", "LAYER M7 EXCEPTPGNET ;", "LAYER M7 ;")
    result = check(lef)
    assert result.returncode == 1
    assert "M7 OBS over a pin: 2" in result.stdout
    assert "pin VDD (5.304 0.000 5.848 20.000)" in result.stdout


def test_wide_pin_beside_a_stripe_fails(tmp_path):
    lef = variant(tmp_path, "good.lef", "RECT 1.024 0.000 1.056 0.200", "RECT 1.024 0.000 1.080 0.200")
    result = check(lef)
    assert result.returncode == 1
    assert "M7 pin too near a reserved track: 1" in result.stdout
    assert "pin result[0] (1.024 0.000 1.080 0.200) at LEF line 31 is 0.032 um" in result.stdout


# Obstruction's own width and spacing

@pytest.mark.parametrize("option, code", [("DESIGNRULEWIDTH 0.032", 0), ("SPACING 0.03", 0),
                                          ("SPACING 0.05", 1), ("DESIGNRULEWIDTH 0.04", 1)])
def test_layer_options_set_the_spacing(tmp_path, option, code):
    text = (CASES / "short.lef").read_text()
    old = "    LAYER M7 ;\n      RECT 1.088 0.000 3.040 20.000 ;"
    assert old in text
    lef = tmp_path / "short.lef"
    lef.write_text(text.replace(old, old.replace("LAYER M7 ;", "LAYER M7 %s ;" % option)))
    result = check(lef)
    assert result.returncode == code, result.stdout + result.stderr
    assert last_line(result) == "LEF M7 CHECK %s" % ("PASS" if code == 0 else "FAIL")


def test_spacing_comes_from_the_technology(tmp_path):
    tech = variant(tmp_path, "tech_m7.lef", "WIDTH 0.033 0.072 ;", "WIDTH 0.033 0.1 ;")
    result = check(CASES / "good.lef", CASES / "hje.def", tech)
    assert result.returncode == 1
    assert "to an obstruction: 0.096 um, needs 0.100" in result.stdout


def test_plus_form_of_the_column_blockage_is_not_a_stripe(tmp_path):
    design = variant(tmp_path, "no_m7_blockage.def", "- LAYER M7 EXCEPTPGNET RECT", "- LAYER M7 + EXCEPTPGNET RECT")
    result = check(CASES / "good.lef", design)
    assert result.returncode == 2
    assert "no reserved M7 stripe" in result.stderr


# Inputs that cannot be judged

def test_design_without_m7_blockage_cannot_be_judged():
    result = check(CASES / "good.lef", CASES / "no_m7_blockage.def")
    assert result.returncode == 2
    assert "no reserved M7 stripe" in result.stderr
    assert last_line(result) == "LEF M7 CHECK FAIL"


def test_truncated_lef_cannot_be_judged():
    result = check(CASES / "truncated.lef")
    assert result.returncode == 2
    assert "ends inside MACRO hje" in result.stderr


def test_missing_file_cannot_be_judged(tmp_path):
    result = check(tmp_path / "absent.lef")
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_other_macro_cannot_be_judged():
    result = check(CASES / "good.lef", CASES / "hje.def", CASES / "tech_m7.lef", "--macro", "hje_eco")
    assert result.returncode == 2
    assert "no MACRO hje_eco" in result.stderr


def test_lef_without_obs_cannot_be_judged(tmp_path):
    text = (CASES / "good.lef").read_text()
    start, end = text.index("  OBS\n"), text.index("END hje")
    lef = tmp_path / "bare.lef"
    lef.write_text(text[:start] + text[end:])
    result = check(lef)
    assert result.returncode == 2
    assert "has no OBS" in result.stderr


def test_design_without_m7_tracks_cannot_be_judged(tmp_path):
    design = variant(tmp_path, "hje.def", "TRACKS X 16 DO 104 STEP 64 LAYER M7 ;", "")
    result = check(CASES / "good.lef", design)
    assert result.returncode == 2
    assert "no TRACKS X line for M7" in result.stderr


def test_technology_without_spacing_table_cannot_be_judged(tmp_path):
    table = "  SPACINGTABLE\n    PARALLELRUNLENGTH 0.0\n    WIDTH 0.0 0.032\n    WIDTH 0.033 0.072 ;\n"
    tech = variant(tmp_path, "tech_m7.lef", table, "")
    result = check(CASES / "good.lef", CASES / "hje.def", tech)
    assert result.returncode == 2
    assert "no SPACINGTABLE PARALLELRUNLENGTH" in result.stderr


def test_unreadable_obstruction_line_cannot_be_judged(tmp_path):
    lef = variant(tmp_path, "good.lef", "RECT 1.088 0.000 2.976 20.000 ;", "RECT 1.088 0.000 2.976 ;")
    result = check(lef)
    assert result.returncode == 2
    assert "line 50: cannot read RECT" in result.stderr


def test_other_design_size_cannot_be_judged(tmp_path):
    lef = variant(tmp_path, "good.lef", "SIZE 6.656 BY 20.000", "SIZE 9.728 BY 20.000")
    result = check(lef)
    assert result.returncode == 2
    assert "the DEF's die 6.656 x 20.000 um" in result.stderr
