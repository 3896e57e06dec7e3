# Detailed route alone on the machine: the router takes ROUTE_THREADS threads
# in place of the flow's NUM_CORES, since it is the longest stage and runs
# with nothing beside it. Its result repeats only at the same count.
if { ![info exists ::env(ROUTE_THREADS)] || ![string is integer -strict $::env(ROUTE_THREADS)] } {
  error "route_threads.tcl: ROUTE_THREADS is not set to a whole number"
}
set_thread_count $::env(ROUTE_THREADS)
puts "route_threads.tcl: detailed route on [thread_count] threads"
