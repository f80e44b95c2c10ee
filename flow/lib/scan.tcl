# Scan swap: every flop but the synchronizers' becomes its scan twin

open_stage floorplan
read_libraries {ss ff}
read_constraints

set swapped [swap_scan_flops scan_en]
puts "$swapped flops swapped to scan flops"

save_stage scan
report_stage scan
