# spare gates for the late changes, in every lane band and in the bank channel

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_pattern {u_lane_gen\\?\[([0-9]+)\\?\]\.}
set gate_kinds {NAND2x1 NOR2x1 NAND3x1 AND2x2 INVx2 BUFx4 AOI22x1 OAI22x1 AO22x1 XOR2x1}

set cells 0
set lane_cells [dict create]
set store_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeram7_64x256"} {
      incr store_count
    }
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    lassign [$inst getLocation] x y
    dict lappend lane_cells $lane [list $y $x]
  }
}

set gates [expr {round($::env(SPARE_SHARE) * $cells)}]
set clusters [expr {int(ceil($gates / double([llength $gate_kinds])))}]
set regions [expr {$store_count + 1}]
set per_region [expr {int(ceil($clusters / double($regions)))}]

# a cluster sits at a quantile of its lane's own cells, sorted north to south
set sites {}
for {set lane 0} {$lane < $store_count} {incr lane} {
  if {![dict exists $lane_cells $lane]} {
    utl::error FLW 930 "no placed cells found for lane $lane"
  }
  set ordered [lsort -integer -index 0 [dict get $lane_cells $lane]]
  for {set index 0} {$index < $per_region} {incr index} {
    set pick [lindex $ordered [expr {int(($index + 0.5) * [llength $ordered] / $per_region)}]]
    lappend sites [list lane$lane $index [lindex $pick 1] [lindex $pick 0]]
  }
}

# bank channel: between the two columns of pyramid banks, spread north to south
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set banks [lsort -integer -unique $banks]
set channel_x [expr {([lindex $banks 1] + [lindex $banks 2]) / 2}]
set core [$block getCoreArea]
for {set index 0} {$index < $per_region} {incr index} {
  set y [expr {[$core yMin] + int(($index + 0.5) * [$core dy] / $per_region)}]
  lappend sites [list bank $index $channel_x $y]
}

set clock_net "NULL"
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux*u_mux [$inst getName]]} {
    set clock_net [[$inst findITerm Y] getNet]
  }
}
if {$clock_net eq "NULL"} {
  utl::error FLW 931 "clock mux output not found"
}

set created 0
set untouchable {}
foreach site $sites {
  lassign $site region index x y
  set prefix spare_${region}_$index
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low

  set members [list $tie]
  foreach kind $gate_kinds {
    set gate [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] ${prefix}_$kind]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $gate
    incr created
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # the spare flop stays free of dont_touch, which would stop the tree builder
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_flop]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $low
  }
  [$flop findITerm CLK] connect $clock_net
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend untouchable {*}$members $low
}

global_connect

# dont_touch only once the supplies are on, since global_connect skips such cells
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts "spares: $created gates and [llength $sites] flops in [llength $sites] clusters, for $cells cells"
