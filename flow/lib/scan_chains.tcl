# Scan swap and chain stitching on the database

# Plain flops and their scan twins; the kit's scan flop has only QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Synchronizer flops stay plain. They are found by the module they sit in or, in a flat
# netlist, by the instance paths of the synchronizers.
proc is_synchronizer_flop {inst} {
  set module [$inst getModule]
  if {$module ne "NULL" && [lsearch -exact $::scan_excluded_modules [$module getName]] >= 0} {
    return 1
  }
  set name [$inst getName]
  foreach pattern $::scan_excluded_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc plain_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![is_synchronizer_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Extra area of the scan twins, for sizing the core before the swap
proc scan_swap_area_um2 {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0
  foreach inst [plain_flops] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set area [expr {$area + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
  }
  return [expr {double($area) / $dbu / $dbu}]
}

proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [plain_flops] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
    } else {
      set scan_flop [odb::dbInst_create $block $twin $name]
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Clock port of a register, traced back through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a strip of flops as a U: up its west half, down its east half, in bands that
# alternate direction, so that the chain starts and ends near the south edge.
proc order_strip {flops band_height} {
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[location $flop]}]]
  set middle [lindex [lsort -integer [lmap item $sorted {lindex $item 1}]] [expr {[llength $sorted] / 2}]]
  set west {}
  set east {}
  foreach item $sorted {
    if {[lindex $item 1] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set order {}
  foreach {half direction} [list $west increasing $east decreasing] {
    set bands [dict create]
    foreach item $half {
      dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      lappend order {*}[lmap item $band {lindex $item 0}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Removes a tie cell and its net once nothing reads them.
proc remove_unread_tie {net} {
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  if {[llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Hands a scan output port from its tie to the last flop of a chain. A port buffer stays
# and takes the chain on its input.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  remove_unread_tie $old
}

# Stitches the scan flops of each clock domain into its chains, by location.
# domains: clock port and its chain numbers; band_height in microns.
proc stitch_scan_chains {domains scan_in scan_out band_height report} {
  set band [expr {int($band_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members [clock_source $inst] $inst
    }
  }
  set file [open $report w]
  dict for {clock flops} $members {
    if {![dict exists $domains $clock]} {
      error "scan flops on clock '$clock' have no chain"
    }
  }
  dict for {clock chains} $domains {
    set flops [lsort -integer -index 1 [lmap flop [dict get $members $clock] {list $flop {*}[location $flop]}]]
    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set strip [lmap item [lrange $flops $first $last] {lindex $item 0}]
      set order [order_strip $strip $band]
      set chain [lindex $chains $index]
      set net [port_net "$scan_in\[$chain\]"]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
        puts $file "$chain [$flop getName]"
      }
      drive_port "$scan_out\[$chain\]" $net
      puts "chain $chain on $clock: [llength $order] flops"
    }
  }
  close $file
}

# Chain report as written by the stitching: chain number -> flop instances in shift order
proc read_chain_report {path} {
  set block [ord::get_db_block]
  set chains [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "$path names [lindex $line 1], which the database lacks"
    }
    dict lappend chains [lindex $line 0] $inst
  }
  close $file
  return $chains
}

# The input pin that takes a chain's output to its scan_out port: the port buffer's input,
# or the port itself when no buffer stands there. Returned as {iterm ITERM} or {bterm BTERM}.
# The old last flop must reach it through repeaters (setup repair may have put an inverter
# pair or a logic inverter on the way).
proc scan_out_load {name last_flop} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set target [[$last_flop findITerm QN] getNet]
  set net [$bterm getNet]
  set load [list bterm $bterm]
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set load [list iterm [$driver findITerm A]]
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $target} {
      return $load
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "$name is not reached from [$last_flop getName] through repeaters"
}

# Removes buffers and inverters whose outputs reach nothing, until none is left, and the
# nets left without pins. Cells that repair may not touch (the clock tree) stay.
proc remove_unloaded_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach inst $found {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Orders items {payload x y} as a U: up the west half, down the east half, in bands of the
# given height that alternate direction.
proc order_points_u {items band_height} {
  if {[llength $items] < 2} {
    return [lmap item $items {lindex $item 0}]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 1] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set order {}
  foreach {half direction} [list $west increasing $east decreasing] {
    set bands [dict create]
    foreach item $half {
      dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      lappend order {*}[lmap item $band {lindex $item 0}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Flops of one clock leaf from a start point on, each next the nearest one left
proc order_nearest {flops x y} {
  set pending [lmap flop $flops {list $flop {*}[location $flop]}]
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [lindex $pending $index] flop fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $pending $best] flop x y
    lappend order $flop
    set pending [lreplace $pending $best $best]
  }
  return $order
}

# Chains of one clock domain once the tree is built: the flops of each clock leaf net (the
# net at their clock pins) stay together, so that consecutive flops share a leaf buffer
# and see almost no skew. The leaves are dealt to the chains by their centres from west to
# east, in equal numbers of flops (a leaf at a chain's end may be split), and each chain
# visits its leaves as a U, as the stitching at placement does.
proc leaf_chain_order {flops count band_height} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getId] $flop
  }
  set centres {}
  dict for {id members} $leaves {
    set xs [lmap flop $members {lindex [location $flop] 0}]
    set ys [lmap flop $members {lindex [location $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend centres [list [lsort -integer -index 1 [lmap flop $members {list $flop {*}[location $flop]}]] $x $y]
  }
  set centres [lsort -integer -index 1 $centres]
  set total [llength $flops]
  set chains {}
  set parts {}
  set taken 0
  set index 0
  foreach centre $centres {
    lassign $centre members x y
    set members [lmap item $members {lindex $item 0}]
    while {[llength $members]} {
      set last [expr {($index + 1) * $total / $count}]
      set room [expr {$last - $taken}]
      set part [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members $room end]
      set xs [lmap flop $part {lindex [location $flop] 0}]
      set ys [lmap flop $part {lindex [location $flop] 1}]
      lappend parts [list $part [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      incr taken [llength $part]
      if {$taken == $last} {
        lappend chains $parts
        set parts {}
        incr index
      }
    }
  }
  set orders {}
  foreach parts $chains {
    set order {}
    set parts [order_points_u $parts $band_height]
    lassign [location [lindex $parts 0 0]] x y
    set y 0
    foreach part $parts {
      set next [order_nearest $part $x $y]
      lappend order {*}$next
      lassign [location [lindex $next end]] x y
    }
    lappend orders $order
  }
  return $orders
}

# Stitches each domain's chains again once the clock tree is built (leaf_chain_order). The
# chains keep their ports and numbers: each scan_in net goes to its chain's new first flop,
# and each scan_out port, or its buffer, to the new last flop's output. Repeaters that then
# drive nothing are removed.
proc restitch_scan_chains {domains scan_in scan_out band_height old_report report} {
  set band [expr {int($band_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set old [read_chain_report $old_report]
  set ends [dict create]
  dict for {clock chains} $domains {
    foreach chain $chains {
      set flops [dict get $old $chain]
      dict set ends $chain [list [[[lindex $flops 0] findITerm SI] getNet] \
        [scan_out_load "$scan_out\[$chain\]" [lindex $flops end]]]
    }
  }
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members [clock_source $inst] $inst
    }
  }
  set file [open $report w]
  dict for {clock chains} $domains {
    set flops [dict get $members $clock]
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set orders [leaf_chain_order $flops [llength $chains] $band]
    foreach chain $chains order $orders {
      lassign [dict get $ends $chain] net load
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
        puts $file "$chain [$flop getName]"
      }
      lassign $load kind pin
      $pin disconnect
      $pin connect $net
      puts "chain $chain on $clock: [llength $order] flops"
    }
  }
  close $file
  return [remove_unloaded_repeaters]
}
