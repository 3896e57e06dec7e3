# Test of flow/eco_route.tcl on the platform's small example design (gcd),
# routed by the stock flow: two buffers on two-pin nets in each quarter of the
# die, placed with every other cell locked, their nets unrouted, then the ECO
# route in one group per quarter (ECO_ROUTE_GROUP_UM from the caller). With
# ECO_ROUTE_TEST_BAD=1 the routed result is read back, one new buffer moves a
# micron east onto its neighbours, and the route's check must fail.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set route_script [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set work_dir $::env(OBJECTS_DIR)/eco_route_test
set ::env(ECO_ROUTE_DIR) $work_dir

if { [env_var_equals ECO_ROUTE_TEST_BAD 1] } {
  read_db $::env(RESULTS_DIR)/eco_route_test.odb
  set block [ord::get_db_block]
  set stream [open $work_dir/cells.txt]
  set inst [$block findInst [lindex [split [string trim [read $stream]] \n] 0]]
  close $stream
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + [$block micronsToDbu 1] }] $y
  puts "test: [$inst getName] moved a micron east"
  write_db $::env(RESULTS_DIR)/eco_route_bad.odb
  exit
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
remove_fillers
set die [$block getDieArea]

# two two-pin nets in each quarter of the die
set picked [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0 } {
    continue
  }
  set box [$net getTermBBox]
  set right [expr { ([$box xMin] + [$box xMax]) / 2 > [$die xMin] + [$die dx] / 2 }]
  set top [expr { ([$box yMin] + [$box yMax]) / 2 > [$die yMin] + [$die dy] / 2 }]
  set quarter [expr { $right + 2 * $top }]
  if { [dict exists $picked $quarter] && [llength [dict get $picked $quarter]] >= 2 } {
    continue
  }
  dict lappend picked $quarter $net
}
if { [dict size $picked] != 4 } {
  error "test: nets found in [dict size $picked] quarters of the die, not 4"
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set index 0
set changed {}
set cells {}
dict for {quarter nets} $picked {
  foreach net $nets {
    incr index
    set load {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load $iterm
      }
    }
    insert_buffer -load_pins [get_pins [$load getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name eco_test_buf_$index -net_name eco_test_net_$index
    # insert_buffer may add a number to the names it is given
    set buffer [lindex [lmap inst [$block getInsts] {
      expr { [string match eco_test_buf_${index}* [$inst getName]] ? $inst : [continue] } }] 0]
    lappend cells [$buffer getName]
    lappend changed $net [[$buffer findITerm Y] getNet]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "test: [llength $cells] buffers added, [llength $changed] nets unrouted"

file delete -force $work_dir
file mkdir $work_dir
set stream [open $work_dir/cells.txt w]
puts $stream [join $cells \n]
close $stream
set ::env(ECO_ROUTE_CELLS) $work_dir/cells.txt
source $route_script
write_db $::env(RESULTS_DIR)/eco_route_test.odb
puts "test: the ECO route and its check passed"
