set block [ord::get_db_block]

proc clock_buffer_output {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc register_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [clock_buffer_output $inst]
    if {$out ne "NULL"} {
      set found [register_leaves $out]
      if {[llength $found]} {
        lappend leaves {*}$found
      } else {
        lappend leaves [list $inst $net]
      }
    }
  }
  return $leaves
}

# each memory clock pin gets a leaf buffer of its own, driven by the parent of
# a register leaf of its original net, so it sits at the depth of the flops;
# the parent is the one whose driver is nearest the pin, and the new leaf sits
# beside that driver, so that the strong leaf and not the parent drives the wire
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set added 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set parent $root
  set origin [lrange [[lindex [$root getITerms] 0] getAvgXY] 1 2]
  set best ""
  foreach leaf [register_leaves $root] {
    set input [lindex $leaf 1]
    foreach driver [$input getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set parent $input
          set origin [list $dx $dy]
        }
      }
    }
  }

  set name "memory_clock_leaf_$added"
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $output
  $iterm connect $output
  $leaf setLocation {*}$origin
  $leaf setPlacementStatus PLACED
  incr added
}
global_connect
puts "memory clock leaves: $added"

# port budgets count from the registers' mean clock arrival, which exists only
# now; the constraints are read again with the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
