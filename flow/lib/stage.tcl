# Runs one stage of one level; make names them in the environment

set design $::env(FLOW_DESIGN)
set stage $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD)
set build_root [file dirname $build_dir]
set stage_start [clock milliseconds]

source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
source flow/lib/clock_tree.tcl
source flow/$design/setup.tcl

# Hooks of the tool layer, if make names a file of them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

if {[file exists flow/$design/$stage.tcl]} {
  source flow/$design/$stage.tcl
} else {
  source flow/lib/$stage.tcl
}
