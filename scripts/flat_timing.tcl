# Flat timing of the engine in one mode and corner, with every slice instance in place

set out $::env(FLAT_OUT)
set start [clock milliseconds]
file mkdir $out
file delete -force $out/results.txt

# Libraries of this corner. The macros have a typical view only.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both netlists, the slice's as the module that the top instantiates
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Cells that no library describes are linked as empty boxes. Only the kit's fill and tap
# cells, which have no timing view, may be among them.
set unlinked 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(FILLER|TAPCELL|DECAP)} [get_property $cell ref_name]]} {
    incr unlinked
  }
}
if {$unlinked} {
  error "$unlinked instances have no library cell"
}

# Slice instances
set slice_module $::env(FLAT_SLICE_MODULE)
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
if {![llength $slices]} {
  error "no instance of $slice_module in $::env(FLAT_TOP)"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical] || ![llength [get_cells -quiet $slice/*]]} {
    error "$slice is not linked to the netlist of $slice_module"
  }
}

# Parasitics: the slice's extraction on each instance, then the top's own nets
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Constraints of the top, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The specification's clock uncertainties, in place of the SDC's
source $::env(FLAT_UNCERTAINTY)

# On-chip variation. The slice's table macros get the derate that the slice's own
# constraints give them, because the top's constraints name only the queue register files.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set cells [get_lib_cells */$macro]
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_check $cells
}

set results [open $out/results.txt w]
proc result {name value} {
  puts $::results [format "%-34s %s" $name $value]
}
result slices [llength $slices]

# Region of a pin or instance: the slice that holds it, or the top
proc region_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# Drivers without parasitics. A driver whose net has no load (an unused adder carry) has
# nothing to extract, so only loaded nets count.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create top 0]
foreach slice $slices {
  dict set unannotated $slice 0
}
set unused_outputs 0
set listing [open $out/unannotated.txt w]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : ""}]
  if {[llength $pin] && ![llength $loads]} {
    incr unused_outputs
    continue
  }
  dict incr unannotated [region_of $name]
  puts $listing $name
}
close $listing
dict for {region count} $unannotated {
  result unannotated_$region $count
}
result unannotated_unused_outputs $unused_outputs

# Slack, in ps
result setup_wns_ps [format %.1f [worst_slack -max]]
result setup_tns_ps [format %.1f [total_negative_slack -max]]
result hold_wns_ps [format %.1f [worst_slack -min]]
result hold_tns_ps [format %.1f [total_negative_slack -min]]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} > $out/hold.rpt

# Paths across a slice boundary. Every slice pin has a register on both sides, so a path
# through a pin other than the clock starts on one side and ends on the other. Paths from
# or to the top's ports (the slices' scan chains) are the port budgets' business and are
# left out of the ranking.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {![get_property $pin is_clock]} {
      lappend boundary $pin
    }
  }
}
result boundary_pins [llength $boundary]
set crossing [open $out/crossing.txt w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1]
  set rows {}
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    if {[string first / $from] < 0 || [string first / $to] < 0} {
      continue
    }
    lappend rows [list [get_property $end slack] $from $to]
  }
  set rows [lsort -real -index 0 $rows]
  set rank 0
  foreach row [lrange $rows 0 9] {
    lassign $row slack from to
    incr rank
    puts $crossing [format "%s %2d %8.1f %-8s %-60s %-8s %s" $check $rank $slack \
      [region_of $from] $from [region_of $to] $to]
  }
  result crossing_${check}_paths $rank
  if {$rank} {
    result crossing_${check}_wns_ps [format %.1f [lindex $rows 0 0]]
  }
}
close $crossing

# Clock skew across the slice boundary, on one worst setup path per endpoint. Both clock
# arrivals are taken at the late derate, so that the tree that the two registers share
# cancels. The setup check's own clock term (early capture plus the reconvergence credit,
# less the late launch) is listed beside it.
set skew_start [clock milliseconds]
set functional {}
foreach pin $boundary {
  if {![string match */scan_* [get_full_name $pin]]} {
    lappend functional $pin
  }
}
result crossing_skew_pins [llength $functional]

# Clock pin of the register or macro that launches a startpoint
proc launching_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock] && ![catch {get_timing_edges -from $candidate -to $pin} edges]
        && [llength $edges]} {
      return $candidate
    }
  }
  error "no clock pin of [get_full_name [get_cells -of_objects $pin]] launches [get_full_name $pin]"
}

set ends [find_timing_paths -through $functional -path_delay max -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
set starts [dict create]
foreach end $ends {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  if {[string first / [get_full_name $from]] < 0 || [string first / [get_full_name $to]] < 0} {
    continue
  }
  set launch [launching_clock_pin $from]
  set capture [get_property $end endpoint_clock_pin]
  set launch_late [get_property $launch arrival_max_rise]
  set skew [expr {[get_property $capture arrival_max_rise] - $launch_late}]

  # The path end gives its times in seconds
  set check_term [expr {1e12 * ([$end target_clk_delay] + [$end check_crpr]) - $launch_late}]
  set launch_name [get_full_name $launch]
  set capture_name [get_full_name $capture]
  dict set starts $launch_name 1
  lappend rows [list $skew $check_term [region_of $launch_name] $launch_name [region_of $capture_name] $capture_name]
}

# Listing by size of the skew, either sign
set ranked [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 0])}] {*}$row}]]
set listing [open $out/crossing_skew.txt w]
puts $listing "# skew_ps setup_check_ps launch_region launch_clock_pin capture_region capture_clock_pin"
foreach row $ranked {
  puts $listing [format "%7.1f %7.1f %-8s %-60s %-8s %s" {*}[lrange $row 1 end]]
}
close $listing
result crossing_endpoints [llength $rows]
result crossing_startpoints [dict size $starts]
if {[llength $rows]} {
  set skews [lmap row $rows {lindex $row 0}]
  set terms [lmap row $rows {lindex $row 1}]
  result crossing_skew_max_ps [format %.1f [tcl::mathfunc::max {*}$skews]]
  result crossing_skew_min_ps [format %.1f [tcl::mathfunc::min {*}$skews]]
  result crossing_skew_setup_check_min_ps [format %.1f [tcl::mathfunc::min {*}$terms]]
}
result crossing_skew_ms [expr {[clock milliseconds] - $skew_start}]

# Worst slack of the paths inside each slice, to compare with the slice timed alone
foreach slice $slices {
  set cells [get_cells $slice/*]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $cells -to $cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst [lsort -real [lmap end $ends {get_property $end slack}]]
    if {[llength $worst]} {
      result inside_${slice}_${check}_wns_ps [format %.1f [lindex $worst 0]]
    }
  }
}

# Clock insertion delay at the flops of each region: early and late arrival at the
# clock pins of the rising-edge registers, macros and clock gates left out
foreach clock [lmap item [all_clocks] {get_full_name $item}] {
  set early [dict create]
  set late [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set region [region_of [get_full_name $pin]]
    dict lappend early $region [get_property $pin arrival_min_rise]
    dict lappend late $region [get_property $pin arrival_max_rise]
  }
  foreach region [lsort -dictionary [dict keys $early]] {
    set lows [dict get $early $region]
    set highs [dict get $late $region]
    set middle [expr {([tcl::mathop::+ {*}$lows] + [tcl::mathop::+ {*}$highs]) / (2.0 * [llength $lows])}]
    result latency_${clock}_${region}_flops [llength $lows]
    result latency_${clock}_${region}_min_ps [format %.1f [tcl::mathfunc::min {*}$lows]]
    result latency_${clock}_${region}_max_ps [format %.1f [tcl::mathfunc::max {*}$highs]]
    result latency_${clock}_${region}_mean_ps [format %.1f $middle]
  }
}
report_clock_skew -setup > $out/skew_setup.rpt
report_clock_skew -hold > $out/skew_hold.rpt
report_clock_latency > $out/latency.rpt

result runtime_s [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
close $results
