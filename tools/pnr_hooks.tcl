# Place-and-route hooks, sourced by each flow stage through FLOW_HOOKS

# The router buffers nets into and over hardened blocks and long nets against crosstalk,
# which no limit asks for (sign-off times without coupling). At the top that added about
# 12,800 buffers at global route and 6,132 edges of overflow, so it is off there.
proc hook_loaded {} {
  if {$::design eq "hje"} {
    set_signoff_parts -noise_cures 0
  }
}

# Extraction, repair and incremental routing on a routed database, in one command of the
# router's own
proc hook_repair_routed {hold_margin rules {setup_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
