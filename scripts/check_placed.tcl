# Checks of a placed database in one mode: constraints, macros and supplies

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Every pattern in a query of the constraints must find something. OpenSTA would only warn
# and go on with what the other patterns found.
proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [unchecked_$command {*}$options $pattern]]} {
        fault "constraint query '$command $options $pattern' matches nothing"
      }
    }
  }
  return [unchecked_$command {*}$args]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  interp alias {} $command {} checked_query $command
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# Unconstrained endpoints, ports without a budget, unclocked registers and loops
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
}
if {[string trim $gaps] ne ""} {
  fault "timing gaps:\n$gaps"
}

# Macros: placed and fixed, inside the core, upright or mirrored, on the manufacturing grid
# and clear of each other
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault "macro $name is turned [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name box
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and $other overlap"
    }
  }
}

# Supplies: every supply pin on a supply net, and each supply net one connected grid
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {[llength $supply_nets] < 2} {
  fault "the block has [llength $supply_nets] supply nets"
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_pins
      if {$open_pins <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  fault "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net} message]} {
    fault "supply net $net: $message"
  }
}

if {[llength $faults]} {
  puts "check_placed: [llength $faults] faults in $::env(CHECK_DB)"
  exit 1
}
puts "check_placed: $::env(CHECK_DB) passes with [llength $macros] macros and supplies [join $supply_nets {, }]"
