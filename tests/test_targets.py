"""Unit tests of the engine target checks on small layouts and sign-off outputs."""

import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "targets"
sys.path.insert(0, str(ROOT / "scripts"))

import targets  # noqa: E402


def verdicts(results):
    """TARGET lines by name, as (value, limit, verdict)."""
    found = {}
    for line in results.lines:
        words = line.split()
        if words[0] == "TARGET":
            found[words[1]] = tuple(words[2:5])
    return found


def copy_case(tmp_path, name):
    shutil.copytree(CASES / name, tmp_path / name)
    return tmp_path / name


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def variant(tmp_path, name, old, new):
    path = tmp_path / name
    shutil.copy(CASES / name, path)
    edit(path, old, new)
    return path


def slice_layout(def_path):
    return targets.read_layout("hje_slice", str(def_path), [str(CASES / "cells.lef")],
                               str(CASES / "slice_settings.tcl"))


def top_layout(def_path):
    return targets.read_layout("hje", str(def_path), [str(CASES / "cells.lef")],
                               str(CASES / "top_settings.tcl"))


# IR drop

def run_ir(slice_dir, top_dir):
    results = targets.Results()
    targets.check_ir(results, str(slice_dir), str(top_dir))
    return verdicts(results)


def test_ir_sums_slice_and_top_at_the_slice_pins():
    found = run_ir(CASES / "signoff_slice", CASES / "signoff_top")
    assert found["ir_VDD_mv"] == ("15.00", "<=21.00", "PASS")
    assert found["ir_VSS_mv"] == ("14.00", "<=21.00", "PASS")
    assert found["ir_top_own_VDD_mv"] == ("10.00", "<=21.00", "PASS")
    assert found["ir_top_own_VSS_mv"] == ("9.00", "<=21.00", "PASS")


def test_ir_fails_when_the_levels_add_past_the_limit(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    # 19 mV at a slice pin passes alone and fails with the slice's own 3 mV
    edit(top / "ir" / "VDD.voltage.csv", "u_slice3,VDD,M1,18.0000,16.0000,0.691000",
          "u_slice3,VDD,M1,18.0000,16.0000,0.681000")
    found = run_ir(CASES / "signoff_slice", top)
    assert found["ir_VDD_mv"] == ("22.00", "<=21.00", "FAIL")
    assert found["ir_VSS_mv"][2] == "PASS"


def test_ir_fails_at_a_top_cell_past_the_limit(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    edit(top / "ir" / "VSS.voltage.csv", "u_buf0,VSS,M1,6.0000,1.0000,0.005000",
          "u_buf0,VSS,M1,6.0000,1.0000,0.025000")
    found = run_ir(CASES / "signoff_slice", top)
    assert found["ir_top_own_VSS_mv"] == ("25.00", "<=21.00", "FAIL")


def test_ir_fails_on_a_missing_rail(tmp_path):
    slice_dir = copy_case(tmp_path, "signoff_slice")
    (slice_dir / "ir" / "VSS.voltage.csv").unlink()
    found = run_ir(slice_dir, CASES / "signoff_top")
    assert found["ir_VSS_mv"] == ("missing", "<=21.00", "FAIL")
    assert found["ir_top_own_VSS_mv"][2] == "FAIL"
    assert found["ir_VDD_mv"][2] == "PASS"


def test_ir_fails_without_the_supply_voltage(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    (top / "ir" / "VDD.log").write_text("SCRIPT FINISHED\n")
    assert run_ir(CASES / "signoff_slice", top)["ir_VDD_mv"][2] == "FAIL"


def test_ir_fails_on_an_analysis_at_another_supply(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    edit(top / "ir" / "VDD.log", "7.00e-01", "7.70e-01")
    assert run_ir(CASES / "signoff_slice", top)["ir_VDD_mv"] == ("missing", "<=21.00", "FAIL")


def test_ir_fails_when_a_slice_is_not_in_the_top_file(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    edit(top / "ir" / "VDD.voltage.csv", "u_slice3,VDD,M1,18.0000,16.0000,0.691000\n", "")
    found = run_ir(CASES / "signoff_slice", top)
    assert found["ir_VDD_mv"] == ("missing", "<=21.00", "FAIL")


def test_ir_fails_on_an_unreadable_voltage(tmp_path):
    top = copy_case(tmp_path, "signoff_top")
    edit(top / "ir" / "VSS.voltage.csv", "0.010000", "n/a")
    assert run_ir(CASES / "signoff_slice", top)["ir_VSS_mv"][2] == "FAIL"


# Slice layout

def run_slice(def_path, signoff_dir=CASES / "signoff_slice"):
    results = targets.Results()
    targets.check_slice(results, slice_layout(def_path), str(signoff_dir))
    return verdicts(results), results.lines


def test_slice_utilization_and_slvt_pass():
    found, lines = run_slice(CASES / "slice.def")
    # 150 um2 of cells and 1.5 um2 of taps over 18 x 18 um less one 6 x 6 um macro
    assert found["slice_utilization_pct"] == ("52.6", "52+-1", "PASS")
    assert found["slvt_share_slice_pct"] == ("27.3", "<=35", "PASS")
    assert any("sign-off's utilisation_pct 74.1%" in line for line in lines)


def test_slice_utilization_fails_on_a_sparse_core(tmp_path):
    path = variant(tmp_path, "slice.def", "- u_buf5 BUFx4_ASAP7_75t_L + PLACED ( 1000 7000 ) N ;\n", "")
    edit(path, "- u_buf4 BUFx4_ASAP7_75t_L + PLACED ( 11000 4000 ) N ;\n", "")
    found, _ = run_slice(path)
    assert found["slice_utilization_pct"] == ("42.2", "52+-1", "FAIL")


def test_slice_utilization_fails_past_one_point(tmp_path):
    # A second tap takes the slice to 53.1%, which two points would have allowed
    path = variant(tmp_path, "slice.def", "- FILLER_0 FILLERxp5_ASAP7_75t_L",
                   "- TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 16000 4000 ) N ;\n- FILLER_0 FILLERxp5_ASAP7_75t_L")
    found, _ = run_slice(path)
    assert found["slice_utilization_pct"] == ("53.1", "52+-1", "FAIL")


def test_slice_utilization_leaves_out_fill_and_decap(tmp_path):
    # Two more fill cells would add 10 points if they were counted
    path = variant(tmp_path, "slice.def", "- DECAP_0 DECAPx1_ASAP7_75t_L",
                   "- FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 14000 16000 ) N ;\n- DECAP_0 DECAPx1_ASAP7_75t_L")
    found, _ = run_slice(path)
    assert found["slice_utilization_pct"][0] == "52.6"


def test_slice_utilization_fails_without_a_clock_tree(tmp_path):
    path = variant(tmp_path, "slice.def", "- clk ( PIN clk ) ( clock_buf A ) ;",
                   "- clk ( PIN clk ) ( clock_buf A ) ( u_buf0 A ) ( u_buf1 A ) ( u_buf2 A ) ( u_buf3 A ) ;")
    found, _ = run_slice(path)
    assert found["slice_utilization_pct"] == ("missing", "52+-1", "FAIL")


def test_slice_slvt_share_fails_past_the_limit(tmp_path):
    path = variant(tmp_path, "slice.def", "- u_buf0 BUFx4_ASAP7_75t_L", "- u_buf0 INVx1_ASAP7_75t_SL")
    edit(path, "- u_buf1 BUFx4_ASAP7_75t_L", "- u_buf1 INVx1_ASAP7_75t_SL")
    found, _ = run_slice(path)
    assert found["slvt_share_slice_pct"] == ("45.5", "<=35", "FAIL")


def test_slice_layout_fails_without_a_lef_for_a_cell(tmp_path):
    path = variant(tmp_path, "slice.def", "- u_buf0 BUFx4_ASAP7_75t_L", "- u_buf0 NAND2x1_ASAP7_75t_L")
    with pytest.raises(targets.InputError):
        slice_layout(path)


# Engine layout

def run_engine(def_path):
    results = targets.Results()
    targets.check_engine(results, top_layout(def_path), str(def_path))
    return verdicts(results), results.lines


def test_engine_targets_pass():
    found, _ = run_engine(CASES / "top.def")
    assert found["slice_channel_max_um"] == ("2.00", "<=12", "PASS")
    assert found["engine_aspect"] == ("1.200", "1.0..1.3", "PASS")
    assert found["slvt_share_top_pct"] == ("25.0", "<=35", "PASS")
    # 8 blockages of 16 tracks over 384 tracks, with the straps and the wire between them
    assert found["m7_reserved_pct"] == ("33.33", ">=33.3", "PASS")


def test_engine_channel_fails_past_12_um(tmp_path):
    path = variant(tmp_path, "top.def", "- u_slice2 hje_slice + FIXED ( 1000 13000 ) N ;",
                   "- u_slice2 hje_slice + FIXED ( 1000 23500 ) N ;")
    edit(path, "- u_slice3 hje_slice + FIXED ( 13000 13000 ) N ;", "- u_slice3 hje_slice + FIXED ( 13000 23500 ) N ;")
    found, _ = run_engine(path)
    assert found["slice_channel_max_um"] == ("12.50", "<=12", "FAIL")


def test_engine_channel_fails_on_overlapping_slices(tmp_path):
    path = variant(tmp_path, "top.def", "- u_slice1 hje_slice + FIXED ( 13000 5000 ) N ;",
                   "- u_slice1 hje_slice + FIXED ( 10000 5000 ) N ;")
    assert run_engine(path)[0]["slice_channel_max_um"][2] == "FAIL"


def test_engine_channel_fails_without_four_slices(tmp_path):
    path = variant(tmp_path, "top.def", "- u_slice3 hje_slice", "- u_slice3 fakeregfile_64x64")
    assert run_engine(path)[0]["slice_channel_max_um"] == ("missing", "<=12", "FAIL")


def test_engine_aspect_fails_outside_the_range(tmp_path):
    path = variant(tmp_path, "top.def", "DIEAREA ( 0 0 ) ( 24576 20480 ) ;", "DIEAREA ( 0 0 ) ( 24576 25600 ) ;")
    assert run_engine(path)[0]["engine_aspect"] == ("0.960", "1.0..1.3", "FAIL")


def test_engine_slvt_share_fails_past_the_limit(tmp_path):
    path = variant(tmp_path, "top.def", "- u_buf0 BUFx4_ASAP7_75t_L", "- u_buf0 INVx1_ASAP7_75t_SL")
    assert run_engine(path)[0]["slvt_share_top_pct"] == ("50.0", "<=35", "FAIL")


def test_m7_fails_with_a_strap_in_a_reserved_stripe(tmp_path):
    path = variant(tmp_path, "top.def", "STRIPE ( 5120 0 ) ( 5120 20480 )", "STRIPE ( 3584 0 ) ( 3584 20480 )")
    found, lines = run_engine(path)
    # The strap covers 3.312 to 3.856 um and so takes the ten tracks from 3.280 to 3.856 um
    assert found["m7_reserved_pct"] == ("30.73", ">=33.3", "FAIL")
    assert any("10 of them crossed" in line for line in lines)


def test_m7_fails_with_a_signal_wire_in_a_reserved_stripe(tmp_path):
    path = variant(tmp_path, "top.def", "+ ROUTED M7 ( 2560 3000 ) ( * 9000 ) ;", "+ ROUTED M7 ( 3600 3000 ) ( * 9000 ) ;")
    found, lines = run_engine(path)
    assert found["m7_reserved_pct"] == ("33.07", ">=33.3", "FAIL")
    assert any("1 of them crossed" in line for line in lines)


def test_m7_fails_with_too_few_blockages(tmp_path):
    path = variant(tmp_path, "top.def", "- LAYER M7 RECT ( 21504 0 ) ( 22528 20480 ) ;\n", "")
    assert run_engine(path)[0]["m7_reserved_pct"] == ("29.17", ">=33.3", "FAIL")


def test_m7_leaves_out_blockages_short_of_the_full_height(tmp_path):
    path = variant(tmp_path, "top.def", "- LAYER M7 RECT ( 21504 0 ) ( 22528 20480 ) ;",
                   "- LAYER M7 RECT ( 21504 5000 ) ( 22528 20480 ) ;")
    assert run_engine(path)[0]["m7_reserved_pct"][2] == "FAIL"


def test_m7_fails_a_track_short_of_a_third(tmp_path):
    # 128 reserved tracks of 386 are 0.67 of a track short of a third
    path = variant(tmp_path, "top.def", "TRACKS X 16 DO 384 STEP 64 LAYER M7 ;", "TRACKS X 16 DO 386 STEP 64 LAYER M7 ;")
    assert run_engine(path)[0]["m7_reserved_pct"] == ("33.16", ">=33.3", "FAIL")


def test_m7_fails_without_tracks(tmp_path):
    path = variant(tmp_path, "top.def", "TRACKS X 16 DO 384 STEP 64 LAYER M7 ;\n", "")
    assert run_engine(path)[0]["m7_reserved_pct"] == ("missing", ">=33.3", "FAIL")


# Flat timing

def run_flat(path):
    results = targets.Results()
    targets.check_flat(results, str(path))
    return verdicts(results), results.lines


def test_flat_skew_and_insertion_pass():
    found, lines = run_flat(CASES / "flat_summary.txt")
    # The largest crossing skew is -47.5 ps at ss, and the top's mean is 9 ps off slice 0's at ff
    assert found["flat_clock_skew_ps"] == ("47.5", "<=80", "PASS")
    assert found["flat_insertion_offset_ps"] == ("9.0", "<=80", "PASS")
    assert any("worst at ss from u_pick1.probe_tuple[83]$_DFF_P_/CLK" in line for line in lines)
    # At ss the latest slice register is at 393 ps and the earliest top register at 330 ps
    assert any(line.startswith("INFO flat_clock_skew_all_pairs_ps 63.0 ") for line in lines)


def test_flat_skew_fails_on_an_early_capture(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_skew_min_ps_func_ff -21.0", "crossing_skew_min_ps_func_ff -85.0")
    found, _ = run_flat(path)
    assert found["flat_clock_skew_ps"] == ("85.0", "<=80", "FAIL")
    assert found["flat_insertion_offset_ps"][2] == "PASS"


def test_flat_skew_fails_on_a_late_capture(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_skew_max_ps_func_ss 31.0", "crossing_skew_max_ps_func_ss 80.5")
    assert run_flat(path)[0]["flat_clock_skew_ps"] == ("80.5", "<=80", "FAIL")


def test_flat_skew_judges_the_functional_mode_only(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_skew_min_ps_shift_ss -47.5", "crossing_skew_min_ps_shift_ss -95.0")
    assert run_flat(path)[0]["flat_clock_skew_ps"] == ("47.5", "<=80", "PASS")


def test_flat_all_pairs_spread_is_not_judged(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "latency_u_slice2_min_ff_ps 190.0", "latency_u_slice2_min_ff_ps 150.0")
    found, lines = run_flat(path)
    assert found["flat_clock_skew_ps"] == ("47.5", "<=80", "PASS")
    assert any(line.startswith("INFO flat_clock_skew_all_pairs_ps 90.0 u_slice2 at ff") for line in lines)


def test_flat_skew_fails_without_a_crossing_line(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_skew_min_ps_func_ff -21.0\n", "")
    found, lines = run_flat(path)
    assert found["flat_clock_skew_ps"] == ("missing", "<=80", "FAIL")
    assert any("crossing_skew_min_ps_func_ff" in line for line in lines)
    assert found["flat_insertion_offset_ps"][2] == "PASS"


def test_flat_skew_fails_without_a_corner(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_endpoints_func_ff 1468\n", "")
    assert run_flat(path)[0]["flat_clock_skew_ps"] == ("missing", "<=80", "FAIL")


def test_flat_skew_fails_without_crossing_endpoints(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "crossing_endpoints_func_ss 1468", "crossing_endpoints_func_ss 0")
    assert run_flat(path)[0]["flat_clock_skew_ps"] == ("missing", "<=80", "FAIL")


def test_flat_insertion_fails_past_the_budget(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "latency_u_slice1_mean_ss_ps 363.0", "latency_u_slice1_mean_ss_ps 450.0")
    edit(path, "latency_u_slice1_max_ss_ps 391.0", "latency_u_slice1_max_ss_ps 470.0")
    found, _ = run_flat(path)
    assert found["flat_insertion_offset_ps"] == ("90.0", "<=80", "FAIL")
    assert found["flat_clock_skew_ps"][2] == "PASS"


def test_flat_fails_on_a_missing_summary(tmp_path):
    found, _ = run_flat(tmp_path / "summary.txt")
    assert found["flat_clock_skew_ps"] == ("missing", "<=80", "FAIL")
    assert found["flat_insertion_offset_ps"] == ("missing", "<=80", "FAIL")


def test_flat_insertion_fails_without_a_slice_figure(tmp_path):
    path = variant(tmp_path, "flat_summary.txt", "latency_u_slice3_mean_ff_ps 210.0\n", "")
    found, _ = run_flat(path)
    assert found["flat_insertion_offset_ps"] == ("missing", "<=80", "FAIL")
    assert found["flat_clock_skew_ps"][2] == "PASS"


def test_flat_fails_on_a_summary_without_figures(tmp_path):
    path = tmp_path / "summary.txt"
    path.write_text("setup_wns_func_ss_ps 25.5\nverdict FLAT PASS\n")
    found, _ = run_flat(path)
    assert found["flat_clock_skew_ps"][2] == "FAIL"
    assert found["flat_insertion_offset_ps"][2] == "FAIL"


# Probe latency

def run_latency(log, signoff_dir=CASES / "signoff_top"):
    results = targets.Results()
    targets.check_latency(results, str(log), str(signoff_dir))
    return verdicts(results), results.lines


def latency_log(tmp_path, figure, verdict):
    return variant(tmp_path, "probe_latency.log", "FIGURE probe_pop_to_record_cycles 7\nLATENCY PASS\n",
                   figure + verdict)


def test_probe_latency_passes():
    found, _ = run_latency(CASES / "probe_latency.log")
    assert found["probe_pop_to_record_cycles"] == ("7", "<=8", "PASS")


def test_port_to_port_figure_is_shown_and_not_judged():
    # The sign-off bench's 15 cycles from ingest to the result port pass the target
    found, lines = run_latency(CASES / "probe_latency.log")
    assert found["probe_pop_to_record_cycles"][2] == "PASS"
    assert "probe_latency_cycles" not in found
    assert any(line.startswith("INFO probe_port_to_port_cycles 15 ") for line in lines)


def test_port_to_port_figure_may_be_missing(tmp_path):
    found, lines = run_latency(CASES / "probe_latency.log", tmp_path)
    assert found["probe_pop_to_record_cycles"][2] == "PASS"
    assert any(line.startswith("INFO probe_port_to_port_cycles missing") for line in lines)


def test_probe_latency_fails_past_8_cycles(tmp_path):
    path = latency_log(tmp_path, "FIGURE probe_pop_to_record_cycles 9\n", "LATENCY FAIL\n")
    assert run_latency(path)[0]["probe_pop_to_record_cycles"] == ("9", "<=8", "FAIL")


def test_probe_latency_judges_the_figure_and_not_the_verdict_alone(tmp_path):
    path = latency_log(tmp_path, "FIGURE probe_pop_to_record_cycles 9\n", "LATENCY PASS\n")
    assert run_latency(path)[0]["probe_pop_to_record_cycles"] == ("9", "<=8", "FAIL")


def test_probe_latency_fails_on_a_failed_bench(tmp_path):
    # A wrong record or contention fails the bench while the figure itself is in range
    path = latency_log(tmp_path, "FIGURE probe_pop_to_record_cycles 7\n", "LATENCY FAIL\n")
    found, lines = run_latency(path)
    assert found["probe_pop_to_record_cycles"] == ("7", "<=8", "FAIL")
    assert any("LATENCY FAIL instead of one LATENCY PASS" in line for line in lines)


def test_probe_latency_fails_without_a_verdict(tmp_path):
    path = latency_log(tmp_path, "FIGURE probe_pop_to_record_cycles 7\n", "")
    assert run_latency(path)[0]["probe_pop_to_record_cycles"] == ("7", "<=8", "FAIL")


def test_probe_latency_fails_without_the_figure(tmp_path):
    # A slice that sends no record gives no figure
    path = latency_log(tmp_path, "latency: FAIL a slice gave no latency figure\n", "LATENCY FAIL\n")
    assert run_latency(path)[0]["probe_pop_to_record_cycles"] == ("missing", "<=8", "FAIL")


def test_probe_latency_fails_on_a_missing_log(tmp_path):
    found, lines = run_latency(tmp_path / "probe_latency.log")
    assert found["probe_pop_to_record_cycles"] == ("missing", "<=8", "FAIL")
    assert any("make probe-latency must run first" in line for line in lines)


# Whole script

def arguments(**changes):
    values = {
        "--slice-signoff": CASES / "signoff_slice",
        "--top-signoff": CASES / "signoff_top",
        "--slice-def": CASES / "slice.def",
        "--top-def": CASES / "top.def",
        "--slice-lef": CASES / "cells.lef",
        "--top-lef": CASES / "cells.lef",
        "--slice-settings": CASES / "slice_settings.tcl",
        "--top-settings": CASES / "top_settings.tcl",
        "--flat": CASES / "flat_summary.txt",
        "--latency-log": CASES / "probe_latency.log",
    }
    values.update(changes)
    return [str(item) for pair in values.items() for item in pair]


def test_main_passes_on_good_inputs(tmp_path, capsys):
    out = tmp_path / "targets.txt"
    assert targets.main(arguments(**{"--out": out})) == 0
    lines = [line for line in capsys.readouterr().out.splitlines() if line.startswith("TARGET")]
    assert len(lines) == 13
    assert all(line.endswith(" PASS") for line in lines)
    assert out.read_text().splitlines()[-1] == "all targets passed"


def test_main_fails_on_a_missing_layout(tmp_path, capsys):
    status = targets.main(arguments(**{"--top-def": tmp_path / "hje.def"}))
    output = capsys.readouterr().out
    assert status == 1
    assert "TARGET engine_aspect missing 1.0..1.3 FAIL" in output
    assert "TARGET m7_reserved_pct missing >=33.3 FAIL" in output
    assert "4 targets failed" in output


def test_main_fails_on_a_missing_latency_log(tmp_path, capsys):
    status = targets.main(arguments(**{"--latency-log": tmp_path / "probe_latency.log"}))
    output = capsys.readouterr().out
    assert status == 1
    assert "TARGET probe_pop_to_record_cycles missing <=8 FAIL" in output
    assert "1 targets failed" in output
