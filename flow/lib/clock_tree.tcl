# Procedures for the clock stages of both levels

proc is_buffer_master {name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $name]
}

proc is_register_master {name} {
  return [regexp {^(SDF|DFF)} $name]
}

# Clock pins of the macros of the given masters, taken off their nets. Returns a list of
# {iterm net} pairs for attach_to_register_tree.
proc detach_macro_clocks {masters pin_names} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Nets of the tree below a root net that drive register clock pins and are reached through
# buffers and inverters alone, so never behind a clock gate
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer_master $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_register_master $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Detached macro clock pins within a span of each other (a mirrored pair, say) get one
# buffer of their own, placed at their centre and driven from the net that feeds the
# nearest register leaf buffer. The macros then see the same number of tree stages as the
# registers, with a short wire instead of a leaf that is already loaded and may lie far off.
# With levels above 0 the buffer is fed that many tree stages above the leaves, which
# clocks the macros earlier than the registers.
proc attach_to_register_tree {detached span cell {levels 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups {}
  foreach entry $detached {
    lassign $entry iterm root
    lassign [iterm_centre $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_root group_x group_y pins
      if {$group_root eq $root && abs($group_x - $x) + abs($group_y - $y) <= $span * $dbu} {
        lset groups $index 3 [concat $pins [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $root $x $y [list $iterm]]
    }
  }

  set leaves_by_root {}
  set count 0
  foreach group $groups {
    lassign $group root
    set pins [lindex $group 3]
    set xs [lmap iterm $pins {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $pins {lindex [iterm_centre $iterm] 1}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set id [$root getId]
    if {![dict exists $leaves_by_root $id]} {
      dict set leaves_by_root $id [lmap net [register_leaf_nets $root] {leaf_driver $net}]
    }
    set best {}
    set best_distance {}
    foreach driver [dict get $leaves_by_root $id] {
      if {$driver eq {}} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set feed $root
    if {$best ne {}} {
      foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set feed [$iterm getNet]
        }
      }
    }
    for {set level 0} {$level < $levels && $feed ne $root} {incr level} {
      set driver [leaf_driver $feed]
      if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set feed [$iterm getNet]
        }
      }
    }
    set names {}
    foreach iterm $pins {
      $iterm connect $feed
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock_buf_${count}_ -net_name macro_clock_${count}_
    incr count
  }
  return $count
}

# Shared hold padding: each net into the macros' data inputs gets one buffer for its
# macro pins and, ahead of that buffer, delay cells until those pins meet the hold margin
# at the fast corner. Done per pin, the macros' hold takes about five cells an input.
# Loads other than the macros stay on the undelayed net.
proc pad_macro_inputs {masters clock_pins drive_cell delay_cell margin most_cells} {
  set nets {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pins} {
          continue
        }
        dict lappend nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set inserted 0
  set index 0
  dict for {net_name pin_names} $nets {
    set pins [get_pins $pin_names]
    set driver {}
    for {set step 0} {$step < $most_cells} {incr step} {
      set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
      if {$worst >= $margin} {
        break
      }
      # The first cell is a buffer that drives the fan-out; delay cells go in ahead of it.
      if {$driver eq {}} {
        set driver [insert_buffer -buffer_cell $drive_cell -load_pins $pins \
          -buffer_name hold_drive_${index}_ -net_name hold_drive_${index}_]
        if {[catch {$driver getName} driver_name]} {
          set driver_name [get_full_name $driver]
        }
        set driver_input [get_pins -of_objects [get_cells $driver_name] -filter "direction == input"]
      } else {
        insert_buffer -buffer_cell $delay_cell -load_pins $driver_input \
          -buffer_name hold_pad_${index}_ -net_name hold_pad_${index}_
      }
      incr inserted
      incr index
    }
  }
  return $inserted
}

# Buffers, inverters and clock gates of the tree below a root net
proc clock_tree_cells {root} {
  set cells {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || !([is_buffer_master $master] || [string match ICG* $master])} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Tree cells are fixed in place and kept from repair, so that later stages and the ECO
# leave the tree as built.
proc freeze_clock_tree {root} {
  set cells [clock_tree_cells $root]
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
  return [llength $cells]
}
