# Procedures shared by the stages of both levels

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set vt_flavors {LVT SLVT}
set corner_tags {ss SS ff FF tt TT}
set cell_families {AO INVBUF OA SEQ SIMPLE}

# Repair adds no flops, no clock gates and none of the cells that the kit's rows crowd on.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# Hold repair may use the kit's delay cells, which the list above bars, but only the two
# that give the most delay per area: at FF, HB4xp67 gives about 34 ps for 0.102 um2 and
# HB3xp67 26 ps for 0.087 um2, where HB1xp67 gives 12.7 ps for 0.058 um2 and BUFx2 14 ps
# for 0.073 um2 (10 ps input slew, 0.72 fF load).
set hold_delay_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc allow_hold_cells {} {
  unset_dont_use $::hold_delay_cells
}

# Setup slack (ps) that the repair steps before routing aim for, and whether global route's
# hold repair also keeps to the longest delay cells; a level's setup may change both.
set repair_setup_margin 0
set residue_hold_long_cells 0
# Inputs whose hold is left to the routed repair, which takes every delay cell
set late_hold_inputs {}

# Hold repair of the clock stage, where the scan links and the macro inputs are padded, with
# those delay cells alone: buffers are barred while it runs, since it otherwise takes BUFx2
# for most ends (14 ps a cell against 26 to 34). Later stages mend the residue with every
# delay cell (flow/lib/groute.tcl).
proc repair_hold {margin} {
  set late [get_ports -quiet $::late_hold_inputs]
  if {[llength $late]} {
    set_false_path -hold -from $late
  }
  set_dont_use {BUF*}
  allow_hold_cells
  repair_timing -hold -hold_margin $margin
  unset_dont_use {BUF*}
  set_dont_use $::dont_use_cells
  allow_hold_cells
  if {[llength $late]} {
    unset_path_exceptions -hold -from $late
  }
}

proc cell_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt $::vt_flavors {
    foreach family $::cell_families {
      lappend files {*}[lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]]
    }
  }
  return $files
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libraries $corner] $::macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc stage_dir {stage} {
  return $::build_dir/$stage
}

proc open_stage {stage} {
  read_db [stage_dir $stage]/$::design.odb
  run_hook loaded
}

# Runs hook_NAME where the tool layer defines one
proc run_hook {name} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name
  }
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
  write_verilog $dir/$::design.v
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
}

# Cells and their areas
proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc cell_area_um2 {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc macro_area_um2 {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Standard cells (taps and tree included, fill and decap excluded) over the core less macros
proc plan_utilization {} {
  return [expr {[cell_area_um2] / ([core_area_um2] - [macro_area_um2])}]
}

# Cells, taps and macros over the core, as sign-off counts it
proc signoff_utilization {} {
  return [expr {([cell_area_um2] + [macro_area_um2]) / [core_area_um2]}]
}

proc cell_counts {} {
  set counts [dict create cells 0 taps 0 buffers 0 flops 0 slvt 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[is_filler $master]} {
      continue
    }
    dict incr counts cells
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

proc report_stage {stage {timing 0}} {
  set file [open [stage_dir $stage]/summary.txt w]
  set counts [cell_counts]
  dict for {key value} $counts {
    puts $file [format "%-22s %d" $key $value]
  }
  puts $file [format "%-22s %.3f" slvt_share \
    [expr {double([dict get $counts slvt]) / max(1, [dict get $counts cells])}]]
  puts $file [format "%-22s %.1f" cell_area_um2 [cell_area_um2]]
  puts $file [format "%-22s %.1f" macro_area_um2 [macro_area_um2]]
  puts $file [format "%-22s %.1f" core_area_um2 [core_area_um2]]
  puts $file [format "%-22s %.3f" plan_utilization [plan_utilization]]
  puts $file [format "%-22s %.3f" signoff_utilization [signoff_utilization]]
  if {$timing} {
    puts $file [format "%-22s %.1f" setup_wns_ss_ps [worst_slack -max -corner ss]]
    puts $file [format "%-22s %.1f" setup_tns_ss_ps [total_negative_slack -max -corner ss]]
    puts $file [format "%-22s %.1f" hold_wns_ff_ps [worst_slack -min -corner ff]]
    puts $file [format "%-22s %.1f" hold_tns_ff_ps [total_negative_slack -min -corner ff]]
  }
  puts $file [format "%-22s %.0f" runtime_s [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  close $file
  puts [exec cat [stage_dir $stage]/summary.txt]
}

# Rounding to a grid, in microns
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc instances_of_path {master_name pattern} {
  return [lmap inst [instances_of $master_name] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
}

