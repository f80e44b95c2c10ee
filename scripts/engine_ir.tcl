# Static drop of the supply nets over a layout given as one DEF (scripts/engine_ir.py writes
# the flat engine's): every instance at the power that IR_POWERS gives it, each net fed at
# the points of its own sources file, at the typical corner's supply. Writes the voltage of
# each instance pin of each net.
#
# Environment: IR_LEFS, IR_LIBS (a library of the kit, for its units), IR_RC (the kit's layer and via resistances, as a script of
# set_layer_rc commands), IR_DEF, IR_POWERS (instance and watts, a tab between), IR_NETS,
# IR_SOURCES_<net> for each, IR_SUPPLY (volts), IR_OUT (folder)

set out $::env(IR_OUT)
set start [clock milliseconds]
file mkdir $out

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# The kit's LEF gives no resistance. The layers and cuts take the kit's own values, which
# the flow also gives its databases. Its script gives them in the libraries' units, so a
# library is read first. Each layer that the grid uses must then have a value in ohms a
# square (a cut's in ohms) of the size that the flow's databases hold.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
source $::env(IR_RC)
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  set resistance [[[ord::get_db_tech] findLayer $name] getResistance]
  set range [expr {[string match V* $name] ? {1 100} : {0.01 10}}]
  if {!($resistance >= [lindex $range 0] && $resistance <= [lindex $range 1])} {
    error "resistance of $name is $resistance, outside [lindex $range 0] to [lindex $range 1]"
  }
  puts "resistance of $name: $resistance"
}

set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every instance with a supply pin on the net needs a power; none may be left to the
# analysis's own estimate, which would take default activity.
set powers [dict create]
set file [open $::env(IR_POWERS)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  dict set powers $name $watts
}
close $file

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net $::env(IR_NETS) {
  # The database keeps the DEF's escapes in a name; the power reports don't.
  set missing {}
  set count 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      if {[dict exists $powers $name] && [dict get $powers $name] > 0} {
        lappend missing "$name (not on $net)"
      }
      continue
    }
    if {![dict exists $powers $name]} {
      lappend missing $name
      continue
    }
    set watts [dict get $powers $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr count
  }
  if {[llength $missing]} {
    error "[llength $missing] instances have no power, for example [lrange $missing 0 4]"
  }
  puts [format "%d instances on %s, %.3f mW" $count $net [expr {$total * 1e3}]]

  file delete -force $out/$net.voltage.csv $out/$net.errors.txt
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES_$net) -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt -enable_em
  if {[file exists $out/$net.errors.txt] && [file size $out/$net.errors.txt] > 0} {
    error "the grid of $net is not connected: $out/$net.errors.txt"
  }
  if {![file exists $out/$net.voltage.csv]} {
    error "no voltages were written for $net"
  }
  puts [format "analysis of %s done at %.0f s" $net [expr {([clock milliseconds] - $start) / 1000.0}]]
}
