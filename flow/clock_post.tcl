# port budgets count from the registers' mean clock arrival, which exists only
# now; the constraints are read again with the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set ::flow_scripts [file dirname [file normalize [info script]]]
source $::flow_scripts/scan_order.tcl
estimate_parasitics -placement
source $::flow_scripts/clock_balance.tcl
estimate_parasitics -placement

# setup first, then hold with the library's delay cells (flow/hold_repair.tcl)
source $::flow_scripts/hold_repair.tcl
repair_timing_helper -setup
repair_hold_delay_cells repair_timing_helper -hold
detailed_placement
check_placement -verbose
