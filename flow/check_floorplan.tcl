read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {passed item detail} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
}

proc box_microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]

# utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
report [expr {abs($utilization - $::env(TARGET_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}] utilization \
  [format "%.2f%%, target %s +- %s" $utilization $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]

# outline
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dy]) / [$box dx]}]
  report [expr {abs($aspect - $::env(TARGET_ASPECT)) < 0.005}] aspect \
    [format "%s %.4f, target %s (height over width)" $name $aspect $::env(TARGET_ASPECT)]
}

# macros: fixed, inside the core, on the placement grid, apart
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {$lx >= $core_x0 - 1e-6 && $ly >= $core_y0 - 1e-6 && $ux <= $core_x1 + 1e-6 && $uy <= $core_y1 + 1e-6}]
  set off_x [expr {fmod($lx - $core_x0 + 1e-6, $site_width)}]
  set off_y [expr {fmod($ly - $core_y0 + 1e-6, $row_height)}]
  set on_grid [expr {$off_x < 2e-6 && $off_y < 2e-6}]
  report [expr {$legal && $inside && $on_grid}] macro \
    [format "%s fixed %d, inside the core %d, on the site grid %d" $name $legal $inside $on_grid]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_microns [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_microns [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      report 0 macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# orientation: every macro has its pins on the left edge of its master, so
# R0 and MX face west, MY and R180 east
set bank_x {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    lappend bank_x $lx $ux
  }
}
set bank_middle [expr {([tcl::mathfunc::min {*}$bank_x] + [tcl::mathfunc::max {*}$bank_x]) / 2}]
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  return none
}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set wanted east }
    fakeregfile_64x64 { set wanted west }
    fakeregfile_128x64 { set wanted west }
    fakeram_256x64 { set wanted [expr {($lx + $ux) / 2 < $bank_middle ? "east" : "west"}] }
    default { set wanted unknown }
  }
  report [expr {[pin_side $inst] eq $wanted}] orientation \
    "[$inst getName] [$inst getOrient] has its pins [pin_side $inst], wanted $wanted"
}

# channels: from each macro side to the nearest macro or core edge, flush
# (no row in the gap), at least the minimum channel, or under a hard placement blockage
set minimum $::env(MIN_CHANNEL)
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_microns [$blockage getBBox]]
  } else {
    lappend hard [box_microns [$blockage getBBox]]
  }
}
set rows {}
foreach row [$block getRows] {
  lappend rows [box_microns [$row getBBox]]
}
proc holds_row {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 < $x1 - 1e-6 && $rx1 > $x0 + 1e-6 && $ry0 < $y1 - 1e-6 && $ry1 > $y0 + 1e-6} {
      return 1
    }
  }
  return 0
}
proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 1e-6 && $by0 <= $y0 + 1e-6 && $bx1 >= $x1 - 1e-6 && $by1 >= $y1 - 1e-6} {
      return 1
    }
  }
  return 0
}
set channel_faults 0
set mouth_faults 0
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] ax0 ay0 ax1 ay1
  set east [list [expr {$core_x1 - $ax1}] ""]
  set north [list [expr {$core_y1 - $ay1}] ""]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_microns [$other getBBox]] bx0 by0 bx1 by1
    if {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax1 - 1e-6 && $bx0 - $ax1 < [lindex $east 0]} {
      set east [list [expr {$bx0 - $ax1}] $other]
    }
    if {$bx0 < $ax1 && $ax0 < $bx1 && $by0 >= $ay1 - 1e-6 && $by0 - $ay1 < [lindex $north 0]} {
      set north [list [expr {$by0 - $ay1}] $other]
    }
  }
  set west_gap [expr {$ax0 - $core_x0}]
  set south_gap [expr {$ay0 - $core_y0}]
  foreach {side gap neighbour region} [list \
      east [lindex $east 0] [lindex $east 1] [list $ax1 $ay0 [expr {$ax1 + [lindex $east 0]}] $ay1] \
      north [lindex $north 0] [lindex $north 1] [list $ax0 $ay1 $ax1 [expr {$ay1 + [lindex $north 0]}]] \
      west $west_gap "" [list $core_x0 $ay0 $ax0 $ay1] \
      south $south_gap "" [list $ax0 $core_y0 $ax1 $ay0]] {
    set flush [expr {$gap < $row_height || ![holds_row {*}$region]}]
    set wide [expr {$gap >= $minimum - 1e-6}]
    if {!$flush && !$wide && ![covered $hard {*}$region]} {
      set towards [expr {$neighbour eq "" ? "the core edge" : [$neighbour getName]}]
      report 0 channel [format "%s %s to %s is %.2f um, holds rows, yet is neither %s um wide nor blocked" \
        [$inst getName] $side $towards $gap $minimum]
      incr channel_faults
    }
    set master [[$inst getMaster] getName]
    if {$side eq "north" && $neighbour ne "" && $wide && [[$neighbour getMaster] getName] eq $master
        && $master ne "fakeregfile_64x64"} {
      set x [expr {[pin_side $inst] eq "east" ? $ax1 : $ax0}]
      set y [expr {$ay1 + $gap / 2}]
      if {![covered $soft $x $y $x $y]} {
        report 0 channel "no soft blockage at the mouth between [$inst getName] and [$neighbour getName]"
        incr mouth_faults
      }
    }
  }
}
report [expr {$channel_faults == 0}] channel "$channel_faults channels under $minimum um that are neither flush nor blocked"
report [expr {$mouth_faults == 0}] channel "$mouth_faults channel mouths without a soft blockage (stacks aside)"

set bank_west_edges {}
set bank_east_edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    if {$lx > $bank_middle} {
      lappend bank_west_edges $lx
    } else {
      lappend bank_east_edges $ux
    }
  }
}
set bank_gap [expr {[tcl::mathfunc::min {*}$bank_west_edges] - [tcl::mathfunc::max {*}$bank_east_edges]}]
report [expr {$bank_gap >= $::env(BANK_CHANNEL) - 1e-6}] channel \
  [format "bank field channel %.2f um, at least %s" $bank_gap $::env(BANK_CHANNEL)]

# pins: side and layer
lassign [box_microns $die] die_x0 die_y0 die_x1 die_y1
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match out_* $name] || [string match cp_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    report 0 pins "$name is not placed"
    incr pin_faults
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] lx ly ux uy
      set layer [$box getTechLayer]
      if {$lx <= $die_x0 + 1e-6} {
        set side west
      } elseif {$ux >= $die_x1 - 1e-6} {
        set side east
      } elseif {$ly <= $die_y0 + 1e-6} {
        set side south
      } elseif {$uy >= $die_y1 - 1e-6} {
        set side north
      } else {
        set side inside
      }
      set direction [$layer getDirection]
      set fitting [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {$side ne $wanted || $direction ne $fitting || [$layer getRoutingLevel] > 7} {
        report 0 pins "$name on the $side edge on [$layer getName], wanted the $wanted edge on a [string tolower $fitting] layer up to M7"
        incr pin_faults
      }
    }
  }
}
report [expr {$pin_faults == 0 && $pin_count > 0}] pins "$pin_count signal pins, $pin_faults misplaced"

# routing layers: signals up to M7, M8 and M9 for supplies only
report [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), wanted M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
report [expr {$high_wires == 0}] layers "$high_wires signal wire shapes above M7"

# M7 reserve: tracks wholly inside the M7 obstructions, stripes spread evenly,
# and no supply metal in them
set m7 [$tech findLayer M7]
set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set half [expr {[$m7 getWidth] / 2}]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set reserved 0
foreach track $tracks {
  foreach stripe $stripes {
    lassign $stripe left right bottom top
    if {$track - $half >= $left && $track + $half <= $right && $bottom <= [$die yMin] && $top >= [$die yMax]} {
      incr reserved
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0}]
report [expr {$share >= 1.0 / 3 - 1e-9}] m7 [format "%d of %d M7 tracks reserved (%.1f%%), at least a third" \
  $reserved [llength $tracks] [expr {100 * $share}]]
set centres [lmap stripe $stripes {expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2.0 / $dbu}}]
set even [expr {[llength $centres] >= 2}]
if {$even} {
  set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {abs([lindex $centres $index] - [lindex $centres [expr {$index - 1}]] - $pitch) > 1.0} {
      set even 0
    }
  }
}
report $even m7 "[llength $stripes] stripes, spread evenly across the width"
set supply_in_stripes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] != 7} continue
      foreach stripe $stripes {
        if {[$shape xMin] < [lindex $stripe 1] && [$shape xMax] > [lindex $stripe 0]} {
          incr supply_in_stripes
        }
      }
    }
  }
}
report [expr {$supply_in_stripes == 0}] m7 "$supply_in_stripes supply shapes on M7 inside the reserved stripes"

# registers kept for the early emit change, in every lane
set lanes 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    incr lanes
  }
}
foreach pattern $::env(KEPT_REGISTERS) {
  set seen {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"
        && [regexp {u_lane_gen\[([0-9]+)\]} $name -> lane]} {
      dict incr seen $lane
    }
  }
  set missing {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $seen $lane]} {
      lappend missing $lane
    }
  }
  report [expr {$lanes > 0 && [llength $missing] == 0}] kept \
    "$pattern: registers in [dict size $seen] of $lanes lanes[expr {[llength $missing] ? ", none in lane $missing" : ""}]"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
