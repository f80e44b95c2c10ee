# Hold of every scan chain link in shift mode at the fast corner, one JSON path per link.
# Reads SCAN_LINKS_DB (a database after the clock tree), SCAN_LINKS_CHAINS (the chain
# report: chain number and flop name, in shift order) and SCAN_LINKS_SDC (the level's
# shift constraints), and writes SCAN_LINKS_OUT: one line per link with the launch flop,
# the capture flop, the clock nets at both clock pins, the clock gates above each, and the
# worst hold path into the capture flop's scan input as the timer reports it.
# SCAN_LINKS_DERATE=0 writes the same without the on-chip variation derates.

set design $::env(FLOW_DESIGN)
set build_root [file dirname $::env(FLOW_BUILD)]
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$design/setup.tcl

read_lefs
read_libraries {ff}
read_db $::env(SCAN_LINKS_DB)
read_sdc $::env(SCAN_LINKS_SDC)
# With SCAN_LINKS_DERATE=0 the on-chip variation derates are taken off, so that their
# share of each link's skew can be told from the rest.
if {[info exists ::env(SCAN_LINKS_DERATE)] && $::env(SCAN_LINKS_DERATE) eq "0"} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
}
source $::platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# Clock gates between a register's clock pin and its clock port, nearest first
proc clock_gates_above {inst} {
  set gates {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $gates
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $::env(SCAN_LINKS_CHAINS)]
set lines [split [string trim [read $file]] \n]
close $file

set out [open $::env(SCAN_LINKS_OUT) w]
set previous_chain {}
set previous {}
set links 0
foreach line $lines {
  set chain [lindex $line 0]
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain report names $name, which the database lacks"
  }
  if {$chain eq $previous_chain && $previous ne {}} {
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins "[$inst getName]/SI"] -format json -digits 4
    set json [sta::redirect_string_end]
    set launch_net [[[$previous findITerm CLK] getNet] getName]
    set capture_net [[[$inst findITerm CLK] getNet] getName]
    puts $out [format {{"chain": %s, "launch": %s, "capture": %s, "launch_net": %s, "capture_net": %s, "launch_gates": [%s], "capture_gates": [%s], "report": %s}} \
      $chain [json_string [$previous getName]] [json_string [$inst getName]] \
      [json_string $launch_net] [json_string $capture_net] \
      [join [lmap gate [clock_gates_above $previous] {json_string $gate}] ", "] \
      [join [lmap gate [clock_gates_above $inst] {json_string $gate}] ", "] \
      [string map {"\n" " "} [string trim $json]]]
    incr links
  }
  set previous_chain $chain
  set previous $inst
}
close $out
puts "scan links: $links written to $::env(SCAN_LINKS_OUT)"
