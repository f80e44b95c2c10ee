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

# The new buffers are SLVT. Flat timing counts the port budgets from the mean clock arrival
# over the slices' registers too, which lies about 33 ps before the top's own, and with LVT
# buffers the outputs missed it by up to 18 ps (ECO run 19). Their leakage (82 nW each at
# TT, against 8 nW) is under 0.1 mW for all of them.
set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Except the data outputs' repeaters in the channel. Some 400 of them share 48 um of the
# channel, where the static drop is highest, and in SLVT their internal power raised it
# from 0.84% to 1.12% of VDD (ECO run 21), over the top's 1%. The data outputs have the
# margin for LVT there. On release 1.1's base, whose column is 54 um wide and whose M7
# straps therefore stop 6 um further west, BUFx12f there read 1.01% on VDD and 1.05% on
# VSS at the channel, so they are BUFx6f: a repeater's internal power falls with its size,
# while its wire load stays.
set channel_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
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

# The 48 tkeep bits carry two values, each bit a copy of tvalid or of out_second
# (doc/interface.rst), and the base spread them with a buffer tree west of the column, so
# that each copy crossed the band and climbed the column on its own. Outputs whose value
# comes, through buffers only, from one net that eight or more of them share are fanned out
# in the channel instead: a foot buffer on the shared net under the group's pins below the
# slices, one riser up the column, and in the channel a fan buffer for every eight of them
# ahead of their repeaters. The buffers that served only one
# such output are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc net_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The net whose value an output carries, and the buffers on the way that serve this output
# alone
proc port_source {net} {
  set own {}
  set alone 1
  while 1 {
    set driver [net_driver $net]
    if {$driver eq {} || ![is_buffer [$driver getInst]]} {
      return [list $net $own]
    }
    set inst [$driver getInst]
    if {$alone && [net_sinks $net] == 1} {
      lappend own $inst
    } else {
      set alone 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_centre_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc new_buffer {name master input output location} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A removed cell takes its nets along when nothing else is left on them, and gives back
# its input nets
proc remove_cell {inst} {
  upvar #0 removed_cells removed_cells
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
    $iterm disconnect
    drop_wire $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      set inputs [lsearch -all -inline -not -exact $inputs $net]
    }
  }
  dict set removed_cells $inst 1
  odb::dbInst_destroy $inst
  return $inputs
}
set removed_cells {}

# Long wires that run alone up the column get a lane of their own once routed (below)
set lane_nets {}

set foot_y [expr {$band_top - round($macro_halo * $dbu) - 2 * $row_height}]
set sources {}
foreach port [get_ports -filter "direction == output" m_axis_res_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [port_source [$bterm getNet]] source own
  dict lappend sources [$source getId] [list $bterm $own]
}
set fanned {}
set group_drivers {}
set group_sources {}
set wide_nets {}
set removed 0
set fan_size 8
set groups 0
dict for {source_id members} $sources {
  if {[llength $members] < $fan_size} {
    continue
  }
  set source [odb::dbNet_getNet $block $source_id]
  # The long wire to the foot buffer gets a buffer of its own beside the shared net's
  # driver, whose other loads then see none of it. With the driver one size up instead,
  # that wire (14.8 fF against 3.6 fF) took tvalid's own output 43 ps later, and the
  # routed repair did not always put the buffer in.
  set source_driver [[net_driver $source] getInst]
  lappend group_drivers $source_driver
  lappend group_sources $source eco_result_feed_${groups}_buffer
  # The old copies go, wires and all
  set ports {}
  foreach member $members {
    lassign $member bterm own
    drop_wire [$bterm getNet]
    set upstream {}
    foreach inst $own {
      set upstream [remove_cell $inst]
      incr removed
    }
    # then every buffer upstream that no longer drives anything
    while {[llength $upstream] == 1} {
      set driver [net_driver [lindex $upstream 0]]
      if {$driver eq {} || ![is_buffer [$driver getInst]] || [net_sinks [lindex $upstream 0]] > 0} {
        break
      }
      set upstream [remove_cell [$driver getInst]]
      incr removed
    }
    # A port whose net still serves other loads leaves them, with their driver, on a net of
    # their own
    set net [$bterm getNet]
    if {[llength [$net getITerms]] > 0} {
      set rest [odb::dbNet_create $block eco_result_split_${groups}_[llength $ports]_net]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $rest
      }
    }
    lappend ports [list [pin_centre_x $bterm] $bterm]
  }
  set ports [lsort -integer -index 0 $ports]
  set group_x [expr {([lindex $ports 0 0] + [lindex $ports end 0]) / 2}]
  drop_wire $source
  set feed [odb::dbNet_create $block eco_result_feed_${groups}_net]
  new_buffer eco_result_feed_$groups $strong_buffer $source $feed [$source_driver getLocation]
  set riser [odb::dbNet_create $block eco_result_riser_${groups}_net]
  new_buffer eco_result_foot_$groups $strong_buffer $feed $riser [list $group_x $foot_y]
  lappend wide_nets $riser
  lappend lane_nets $riser
  set fans [expr {([llength $ports] + $fan_size - 1) / $fan_size}]
  for {set fan 0} {$fan < $fans} {incr fan} {
    set chunk [lrange $ports [expr {$fan * $fan_size}] [expr {($fan + 1) * $fan_size - 1}]]
    set chunk_x [expr {([lindex $chunk 0 0] + [lindex $chunk end 0]) / 2}]
    set fan_net [odb::dbNet_create $block eco_result_fan_${groups}_${fan}_net]
    new_buffer eco_result_fan_${groups}_$fan $strong_buffer $riser $fan_net \
      [list $chunk_x [expr {$channel_low + ($channel_rows / 2 + $fan) * $row_height}]]
    foreach item $chunk {
      lassign $item pin_x bterm
      set channel_y [expr {$channel_low + ($buffers % $channel_rows) * $row_height}]
      new_buffer eco_result_channel_$buffers $strong_buffer $fan_net [$bterm getNet] \
        [list $pin_x $channel_y]
      lappend fanned $bterm
      incr buffers
    }
  }
  incr groups
}
puts "fanned [llength $fanned] outputs out in the channel in $groups groups, removed $removed buffers"

set outputs {}
foreach port [get_ports -filter "direction == output" m_axis_res_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[lsearch -exact $fanned $bterm] >= 0} {
    continue
  }
  lappend outputs [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $bterm]
}
set register_far [expr {round(10.0 * $dbu)}]
set moved_to_registers [llength $moved_cells]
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
  # The base left some of the inverters after the output registers by the old east pins,
  # 20 to 40 um from their register, whose output then crawled over that wire (116 ps
  # from clock to output for tdata[205]). Such an inverter, when it drives only the port,
  # moves beside its register, with the band buffer beside it.
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set source {}
  if {[llength $inputs] == 1 && [llength [$net getITerms]] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    set source [net_driver [[lindex $inputs 0] getNet]]
  }
  set beside_register 0
  if {$source ne {} && [[$source getInst] findITerm CLK] ne "NULL"} {
    lassign [$inst getLocation] x y
    lassign [[$source getInst] getLocation] source_x source_y
    if {abs($x - $source_x) + abs($y - $source_y) > $register_far} {
      $inst setPlacementStatus PLACED
      $inst setLocation $source_x $source_y
      lappend moved_cells $inst
      set beside_register 1
    }
  }
  lassign [$inst getLocation] driver_x driver_y
  if {!$beside_register && $driver_x < $column_left - $far_from_column} {
    set driver_x [expr {($driver_x + $pin_x) / 2}]
    set driver_y [expr {($driver_y + $band_top) / 2}]
  }
  buffer_net $net eco_result_band_$buffers $strong_buffer [list $driver_x $driver_y]
  set channel_y [expr {$channel_low + ($buffers % $channel_rows) * $row_height}]
  buffer_net $net eco_result_channel_$buffers $channel_buffer [list $pin_x $channel_y]
  incr buffers
}
puts "moved [expr {[llength $moved_cells] - $moved_to_registers}] inverters beside their output registers"

# Hold cells that the base's hold repair placed behind a net (instances named hold and a
# number), through combinational cells up to registers, clock gates and macros, at most
# depth cells deep. Each is taken out and its loads join its input net.
proc remove_hold_cells_after {net depth} {
  set removed 0
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$level > $depth || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        continue
      }
      set next [[lindex $outputs 0] getNet]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set loads [lmap load [$next getITerms] {expr {[$load getInst] ne $inst ? $load : [continue]}}]
        remove_cell $inst
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        if {[llength [$next getITerms]] == 0 && [llength [$next getBTerms]] == 0} {
          odb::dbNet_destroy $next
        }
        incr removed
        dict unset seen [$net getId]
        lappend pending [list $net $level]
      } else {
        lappend pending [list $next [expr {$level + 1}]]
      }
    }
  }
  return $removed
}

# tready gets its buffer at the pin, in the strip along the north edge, so that the port's
# driver sees only a short wire, a repeater in the channel, and one at the foot of its track
# below the slices for the base's gates further west.
set strip_y [expr {[$core yMax] - round($eco_strip_height * $dbu / 2)}]
set ready_feeds {}
foreach port [get_ports -filter "direction == input" m_axis_res_*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  drop_wire $net
  set pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  set feed [odb::dbNet_create $block eco_result_input_$buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  set middle [odb::dbNet_create $block eco_result_channel_${buffers}_net]
  set riser [odb::dbNet_create $block eco_result_foot_${buffers}_net]
  new_buffer eco_result_pin_$buffers $strong_buffer $net $middle [list $pin_x $strip_y]
  new_buffer eco_result_channel_$buffers $strong_buffer $middle $riser \
    [list $pin_x [expr {$channel_low + ($buffers % $channel_rows) * $row_height}]]
  new_buffer eco_result_foot_$buffers $strong_buffer $riser $feed [list $pin_x $foot_y]
  # The foot repeater drives the loads of the base's input buffer itself. The base's hold
  # delay cells at the input go too, ahead of the buffer or behind it: the revision's pin
  # lies at the far end of the column, and the routed repair below pads hold again where
  # the new route leaves too little.
  set removed 1
  while {$removed} {
    set removed 0
    foreach iterm [$feed getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [regexp {^HB} [[$inst getMaster] getName]])} {
        set output [[$inst findITerm Y] getNet]
        set loads [lmap load [$output getITerms] {expr {[$load getInst] ne $inst ? $load : [continue]}}]
        remove_cell $inst
        foreach load $loads {
          $load disconnect
          $load connect $feed
        }
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  # The base's hold cells further on, between tready and the registers and clock gates
  # that it reaches, go too: in the base tready's pin lay beside those registers, and here
  # its route down the column comes on top.
  set removed_hold [remove_hold_cells_after $feed 8]
  puts "removed $removed_hold of the base's hold cells behind [get_full_name $port]"
  lappend ready_feeds $feed
  lappend wide_nets $middle $riser
  lappend lane_nets $middle $riser
  incr buffers
}
puts "buffered $buffers result pins"

# The clock gates whose enables tready reaches sit high in the frozen tree and are clocked
# about 170 ps before the registers. Each gets its own copy of the gates between tready and
# its enable, placed beside it and fed by the channel repeater's wire down the column, which
# passes close by; the original gates keep their other loads behind the foot repeater.
# Buffers on the way are passed by. (Run with the copies behind the foot repeater too, the
# path was 11 ps slower.)
proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc single_output {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : {}}]
}

# Paths from a net to clock-gate enables through at most three gates, as lists of
# {gate pin} steps, the shortest for each clock gate
proc enable_paths {net path} {
  upvar #0 enable_paths found
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[is_clock_gate $inst] && $pin eq "ENA"} {
      if {![dict exists $found $inst] || [llength [dict get $found $inst]] > [llength $path]} {
        dict set found $inst $path
      }
      continue
    }
    set output [single_output $inst]
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    # Buffers, and the base's hold delay cells, are passed and not copied: the copies feed
    # only the clock gates' enables, whose hold the routed repair below judges on its own.
    if {[is_buffer $inst] || [regexp {^HB} [[$inst getMaster] getName]]} {
      enable_paths [$output getNet] $path
    } elseif {[llength $path] < 3} {
      enable_paths [$output getNet] [concat $path [list [list $inst $pin]]]
    }
  }
}

# A copy's other inputs come from registers beside the original gates. Where their driver
# lies far from the clock gate, a small buffer beside the driver takes the long wire, so
# that the original paths see no more load than before.
set side_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set side_buffers {}
set side_far [expr {round(10.0 * $dbu)}]
proc side_input {net gate} {
  upvar #0 side_buffers side_buffers side_buffer side_buffer
  if {[dict exists $side_buffers [$net getName]]} {
    return [dict get $side_buffers [$net getName]]
  }
  set driver [net_driver $net]
  lassign [$gate getLocation] gate_x gate_y
  if {$driver ne {}} {
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $::side_far} {
      set name eco_ready_side_[dict size $side_buffers]
      set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
      drop_wire $net
      new_buffer $name $side_buffer $net $output [list $x $y]
      dict set side_buffers [$net getName] $output
      return $output
    }
  }
  drop_wire $net
  return $net
}

set copies 0
foreach feed $ready_feeds {
  set enable_paths {}
  enable_paths $feed {}
  set riser [[[[net_driver $feed] getInst] findITerm A] getNet]
  dict for {gate path} $enable_paths {
    set input $riser
    foreach step $path {
      lassign $step inst pin
      # in SLVT, like the buffers before them
      set master [$inst getMaster]
      set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]]
      if {$fast ne "NULL"} {
        set master $fast
      }
      set copy [odb::dbInst_create $block $master eco_ready_copy_$copies]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$name eq $pin} {
          [$copy findITerm $name] connect $input
        } elseif {[$iterm isOutputSignal]} {
          set output [odb::dbNet_create $block eco_ready_copy_${copies}_net]
          [$copy findITerm $name] connect $output
        } else {
          [$copy findITerm $name] connect [side_input $net $gate]
        }
      }
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      set input $output
      incr copies
    }
    # The clock gate itself stays as it is: only its enable's net changes
    set enable [$gate findITerm ENA]
    drop_wire [$enable getNet]
    $gate setDoNotTouch 0
    $enable disconnect
    $enable connect $input
    $gate setDoNotTouch 1
    puts "[$gate getName]: own copy of [llength $path] gates"
  }
}

# The registers behind the fanned groups (tvalid and out_second) also feed logic near by
# and, since the copies above, a buffer for them: those loads move behind a buffer of their
# own, so that the register drives only the shared net's driver and that buffer. The same
# goes for the shared net itself, whose driver then sees only the feed buffer and that
# buffer. On release 1.4's base out_second's shared net also carried three of the base's
# gates (18.3 fF), and tkeep's outputs read -4.1 ps in flat timing.
proc move_loads_apart {net keep} {
  upvar #0 isolated isolated block block side_buffer side_buffer
  set others [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && $iterm ne $keep ? $iterm : [continue]}
  }]
  if {[llength $others] < 2} {
    return
  }
  set rest [odb::dbNet_create $block eco_result_apart_${isolated}_net]
  drop_wire $net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $rest
  }
  new_buffer eco_result_apart_$isolated $side_buffer $net $rest [[[net_driver $net] getInst] getLocation]
  incr isolated
}

set isolated 0
foreach driver $group_drivers {
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      move_loads_apart [$input getNet] $input
    }
  }
}
foreach {source feed} $group_sources {
  move_loads_apart $source [[$block findInst $feed] findITerm A]
}
puts "$isolated shared nets' other loads moved behind a buffer"

# The long wires that one net alone takes up the column (tready's two and the risers) get a
# rule of three times the spacing on M6 and M7, to cut their coupling to the bus around
# them. The router keeps at least the next track clear beside them (their neighbours run
# 128 nm away, centre to centre, where the bus has them at 64 nm) but not the full spacing;
# a rule of twice the width was drawn at the default width.
create_ndr -name eco_result_spaced -spacing {M6:M7 *3}
foreach net $wide_nets {
  assign_ndr -ndr eco_result_spaced -net [$net getName]
}
puts "[llength $wide_nets] nets kept apart"

# The base cells that the steps above removed leave the list of locked cells
set locked [lmap inst $locked {expr {[dict exists $removed_cells $inst] ? [continue] : $inst}}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

# tready's two long wires and the fanned groups' risers, once routed, get a lane of their
# own: four empty M7 tracks on each side where they cross the slices, since the bus's wires two tracks away made up three
# quarters of tready's capacitance. M7 blockages keep the lanes while the wires that lay
# in them are routed again, and go once the router is done, so that the column keeps no
# blockage. (A spacing rule that wide instead sent tready's riser round by the column's
# east edge, through 46 um of M6, since the bus's wires below the channel had filled the
# tracks beside it.)
proc m7_runs {net min_length} {
  set runs {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"
        && [$shape yMax] - [$shape yMin] >= $min_length} {
      lappend runs [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
    }
  }
  return $runs
}

set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set rule_gap [expr {3 * [$m7 getSpacing] + $half_width}]
set lane_blockages {}
set lanes {}

# The router may move a lane's own wire while it routes the others out of the lane, so
# this goes round until no lane has a foreign wire in it.
for {set round 1} {$round <= 4} {incr round} {
  foreach net $lane_nets {
    foreach run [m7_runs $net [expr {round(20.0 * $dbu)}]] {
      if {[dict exists $lanes $run]} {
        continue
      }
      dict set lanes $run [$net getName]
      lassign $run lane_x low high
      foreach side {-1 1} {
        set near [expr {$lane_x + $side * $rule_gap}]
        set far [expr {$lane_x + $side * ($ready_lane_tracks * $track_pitch + $half_width)}]
        lappend lane_blockages [odb::dbObstruction_create $block $m7 \
          [expr {min($near, $far)}] $low [expr {max($near, $far)}] $high]
      }
      puts [format "%s: lane at x %.3f um from y %.1f to %.1f um" [$net getName] \
        [expr {double($lane_x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  global_route -start_incremental
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $lane_nets $net] >= 0} {
      continue
    }
    set crosses 0
    foreach run [m7_runs $net 0] {
      lassign $run x low high
      foreach blockage $lane_blockages {
        set box [$blockage getBBox]
        if {$x > [$box xMin] - $half_width && $x < [$box xMax] + $half_width
            && $high > [$box yMin] && $low < [$box yMax]} {
          set crosses 1
        }
      }
    }
    if {$crosses} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "round $round: $rerouted nets routed again out of the lanes"
  global_route -end_incremental
  if {$rerouted == 0} {
    break
  }
  detailed_route -output_drc $reports/drc_lanes.rpt -verbose 1
}

if {![llength [info commands ::hook_repair_routed]]} {
  error "the tool layer gives no repair of a routed database (hook_repair_routed)"
}
# The routed repair leaves the lanes' nets and their cells alone. In one trial it routed
# tready's riser again 18 tracks east of its lane, beside the bus.
set lane_cells {}
foreach net $lane_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    lappend lane_cells [get_cells [[$iterm getInst] getName]]
  }
}
set_dont_touch $lane_cells
# Flat timing of the engine (make flat-timing-eco) takes the port budgets' reference from
# the mean clock arrival over the slices' registers too. On the result outputs that reads
# tighter than this session does: on tdata[101] of release 1.1's first revision the
# reference arrived 15.5 ps earlier and its reconvergence credit was 24.2 ps smaller
# (flat -22.8 ps, here +16.9 ps). The repair therefore sees those outputs that much
# tighter.
set result_outputs [get_ports -filter "direction == output" m_axis_res_*]
set_output_delay {*}[at_mean_arrival clk] -max \
  [expr {0.55 * [get_property [get_clocks clk] period] + $flat_output_lead}] $result_outputs
hook_repair_routed $hold_margin $platform_dir/rcx_patterns.rules $eco_setup_margin
unset_dont_touch $lane_cells
foreach net $lane_nets {
  unset_dont_touch [get_nets [$net getName]]
}

foreach blockage $lane_blockages {
  odb::dbObstruction_destroy $blockage
}

# The repair's last incremental route can leave violations in the column (28 on M6, V6 and
# M7 on release 1.4's base), so the router goes on once more from its wires.
detailed_route -output_drc $reports/drc_repair.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

save_stage repair
report_stage repair 1
