# Settings of the ECO revision's steps, on top of the base top's own

set design hje
set build_dir $::env(FLOW_BUILD)
set build_root [file dirname $build_dir]
set stage_start [clock milliseconds]

source flow/lib/common.tcl
source flow/hje/setup.tcl

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Start database and the result port's new places
set base_db $::env(ECO_BASE_DB)
set base_spef $::env(ECO_BASE_SPEF)
set pin_order_file $::env(ECO_PIN_ORDER)
set result_pin_layer M7

# Empty M7 tracks on each side of tready's pin
set ready_lane_tracks 4

# Free M7 tracks left empty at the column's west edge. tready's pin is the second from the
# west, so its lanes and those of the fanned groups' risers, which stand near it, met the
# reserved stripe west of the column, and the wires pushed out of the lanes found no track
# there: runs of release 1.1 ended with shorts on the column's first tracks.
set west_margin_tracks 24

# Setup slack (ps) that the routed repair aims for. Sign-off's extraction reads the long
# single wires in the column up to 10 ps slower than the flow's, and the paths from tready
# through the base's gates move by as much between runs that reroute the column. Aiming at
# 10 ps, release 1.1's first revision read +9.6 ps at sign-off (tready into the beat
# counter), under the aim of staying within 5 ps of release 1.0's +15.4 ps; 16 ps closes
# that gap with the same allowance.
set eco_setup_margin 16

# How much tighter the routed repair takes the result outputs than the revision's SDC, for
# the reference of flat timing (eco/repair.tcl), in ps
set flat_output_lead 40

# The clock tree and the clock gates stay exactly as placed
proc keep_clock_tree {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
    incr count
  }
  puts "kept $count clock nets and their drivers"
}
