# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# buffers from repair join the supplies
global_connect
