# ECO revision, second step: buffers and sizes for the new routes and budgets, then fill

source eco/setup.tcl

read_lefs
read_libraries {ss ff}
read_db [stage_dir pins]/$design.odb
run_hook loaded
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
unset_dont_use {HB*}
keep_clock_tree

# The same hold margin on the core clock's inputs as the base's timing repair
set ports [get_ports -filter "direction == input" $port_hold_inputs]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $ports

set reports [stage_dir repair]
file mkdir $reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report_checks -path_delay max -corner ss -through [get_ports m_axis_res_*] -group_path_count 5 \
  -fields {slew capacitance fanout} > $reports/result_ss_before.rpt

# Every cell of the base stays where it is while the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# The base placed the last cells of the result paths beside the east-edge pins. With the pins
# gone north, those cells move back beside the logic that feeds them (their first driver
# outside the strip along the east edge), or for tready beside the logic that they feed.
set die_right [[$block getDieArea] xMax]
set east_strip [expr {$die_right - round(10.0 * $dbu)}]
set moved_cells {}

proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          return [$source getInst]
        }
      }
    }
  }
  return {}
}

foreach port [get_ports -filter "direction == output" m_axis_res_*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set chain {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  while {$cell ne {} && [lindex [$cell getLocation] 0] >= $east_strip
         && [llength [[$cell getMaster] getMTerms]] <= 4} {
    lappend chain $cell
    set cell [input_driver $cell]
  }
  if {$cell eq {}} {
    continue
  }
  foreach inst $chain {
    if {[lsearch -exact $moved_cells $inst] < 0} {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[$cell getLocation]
      lappend moved_cells $inst
    }
  }
}
foreach port [get_ports -filter "direction == input" m_axis_res_*] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[lindex [$inst getLocation] 0] < $east_strip} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set load [lindex [lmap sink [[$output getNet] getITerms] {
          expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}
        }] 0]
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[$load getLocation]
        lappend moved_cells $inst
      }
    }
  }
}
puts "moved [llength $moved_cells] cells off the east edge"

# Those cells now drive longer wires to the column, so each takes a stronger size
set stronger {INVx1 INVx3 INVx2 INVx4 BUFx2 BUFx4f BUFx3 BUFx6f}
set resized 0
foreach inst $moved_cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $name -> size flavor] && [dict exists $stronger $size]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $size]$flavor]
    incr resized
  }
}
puts "resized $resized of them"

# Each result output gets a strong buffer beside its driver in the band and a repeater in the
# channel between the slice rows, which halves the route up the column. The port's net then
# joins only the repeater and the pin, and the driver's other loads stay with the driver.
# Where the driver lies far west of the column (the tkeep copies of tvalid and out_second),
# the band buffer goes halfway to the foot of its track instead, so that its two wires are
# alike.
set column_left [expr {[[$block getDieArea] xMax] - round($eco_column_width * $dbu)}]
set far_from_column [expr {round(25.0 * $dbu)}]
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set slices [instances_of $slice_master]
set band_top [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set south_slice_top [expr {$band_top + [[[lindex $slices 0] getMaster] getHeight]}]

# The repeaters are staggered over the channel's rows in turn, so that each sits under its
# own pin's track without crowding its neighbours.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set channel_rows [expr {int(($row_channel - 2 * $macro_halo) * $dbu / $row_height) - 2}]
set channel_low [expr {$south_slice_top + round($macro_halo * $dbu) + $row_height}]
set buffers 0

# A new cell drives the net, and the net's driver and its other loads move to the new
# cell's input net
proc buffer_net {net name master location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set feed [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set outputs {}
foreach port [get_ports -filter "direction == output" m_axis_res_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  lappend outputs [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $bterm]
}
foreach item [lsort -integer -index 0 $outputs] {
  set bterm [lindex $item 1]
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    error "no driver on [$net getName]"
  }
  set pin_x [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {$driver_x < $column_left - $far_from_column} {
    set driver_x [expr {($driver_x + $pin_x) / 2}]
    set driver_y [expr {($driver_y + $band_top) / 2}]
  }
  buffer_net $net eco_result_band_$buffers $strong_buffer [list $driver_x $driver_y]
  set channel_y [expr {$channel_low + ($buffers % $channel_rows) * $row_height}]
  buffer_net $net eco_result_channel_$buffers $strong_buffer [list $pin_x $channel_y]
  incr buffers
}

# tready gets its buffer at the pin, in the strip along the north edge, so that the port's
# driver sees only a short wire, and a repeater in the channel.
set strip_y [expr {[$core yMax] - round($eco_strip_height * $dbu / 2)}]
foreach port [get_ports -filter "direction == input" m_axis_res_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set loads [$net getITerms]
  set feed [odb::dbNet_create $block eco_result_input_$buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  set repeater [odb::dbInst_create $block $strong_buffer eco_result_channel_${buffers}_buffer]
  [$repeater findITerm Y] connect $feed
  set middle [odb::dbNet_create $block eco_result_channel_${buffers}_net]
  [$repeater findITerm A] connect $middle
  $repeater setLocation [$pin_box xMin] [expr {$channel_low + ($buffers % $channel_rows) * $row_height}]
  $repeater setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $strong_buffer eco_result_pin_${buffers}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $middle
  $buffer setLocation [$pin_box xMin] $strip_y
  $buffer setPlacementStatus PLACED
  incr buffers
}
puts "buffered $buffers result pins, two cells each"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
if {![llength [info commands ::hook_repair_routed]]} {
  error "the tool layer gives no repair of a routed database (hook_repair_routed)"
}
hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules
check_antennas -report_file $reports/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage repair
report_stage repair 1
