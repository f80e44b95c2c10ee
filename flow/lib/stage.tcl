# Runs one stage of one level; make names them in the environment

# FLOW_DESIGN names the module, which also names the databases. FLOW_CONFIG names the
# settings and stage scripts under flow/, a derivative's where it has its own, and is the
# module's name by default.
set design $::env(FLOW_DESIGN)
set config $design
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  set config $::env(FLOW_CONFIG)
}
set stage $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD)
set build_root [file dirname $build_dir]
set stage_start [clock milliseconds]

source flow/lib/common.tcl
source flow/lib/scan_chains.tcl
source flow/lib/clock_tree.tcl
source flow/$config/setup.tcl

# Hooks of the tool layer, if make names a file of them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

if {[file exists flow/$config/$stage.tcl]} {
  source flow/$config/$stage.tcl
} elseif {[file exists flow/$design/$stage.tcl]} {
  source flow/$design/$stage.tcl
} else {
  source flow/lib/$stage.tcl
}
