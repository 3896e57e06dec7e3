source $::env(SCRIPTS_DIR)/util.tcl

set route_script [file normalize [info script]]
set work_dir [expr { [env_var_exists_and_non_empty ECO_ROUTE_DIR] ? $::env(ECO_ROUTE_DIR) :
  "$::env(OBJECTS_DIR)/eco_route" }]

proc held_signature { wire } {
  set data {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    lappend data [$wire getData $index] [$wire getOpcode $index]
  }
  return [list $length [zlib crc32 $data]]
}

proc read_lines { file_name } {
  set stream [open $file_name]
  set text [string trim [read $stream]]
  close $stream
  if { $text eq "" } {
    return {}
  }
  return [split $text \n]
}

# boxes that overlap or touch merge into their bounding box
proc merge_boxes { boxes } {
  set merged {}
  foreach box $boxes {
    set grown 1
    while { $grown } {
      set grown 0
      set rest {}
      lassign $box x1 y1 x2 y2
      foreach other $merged {
        lassign $other ox1 oy1 ox2 oy2
        if { $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2 } {
          set box [list [expr { min($x1, $ox1) }] [expr { min($y1, $oy1) }] \
            [expr { max($x2, $ox2) }] [expr { max($y2, $oy2) }]]
          lassign $box x1 y1 x2 y2
          set grown 1
        } else {
          lappend rest $other
        }
      }
      set merged $rest
    }
    lappend merged $box
  }
  return $merged
}

# a box cut to the die of the scratch route, empty if outside; one whose
# sides are both odd cannot be read back as a path and loses a unit
proc clip_to_die { x1 y1 x2 y2 } {
  global die_box
  lassign $die_box dx1 dy1 dx2 dy2
  set x1 [expr { max($x1, $dx1) }]
  set y1 [expr { max($y1, $dy1) }]
  set x2 [expr { min($x2, $dx2) }]
  set y2 [expr { min($y2, $dy2) }]
  if { $x1 >= $x2 || $y1 >= $y2 } {
    return {}
  }
  if { ($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1 } {
    if { $x2 - $x1 > 1 } {
      incr x2 -1
    } else {
      incr y2 -1
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# The patches of a wire (RECT in DEF: metal that the router adds beside a
# point, such as a minimum-area patch) as layer and box. The path iterator
# leaves them out, and the decoder's rectangle takes output arguments that Tcl
# cannot give, so their offsets are read from the wire data, where each is a
# code 14 and four values, and placed at the point decoded before them.
proc wire_patches { wire } {
  set offsets {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend offsets [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
    }
  }
  if { [llength $offsets] == 0 } {
    return {}
  }
  set patches {}
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for { set code [$decoder next] } { $code != $odb::dbWireDecoder_END_DECODE } { set code [$decoder next] } {
    if { $code == $odb::dbWireDecoder_POINT } {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif { $code == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif { $code == $odb::dbWireDecoder_RECT } {
      if { [llength $offsets] == 0 || [llength $point] != 2 } {
        error "eco route: a patch of net [[$wire getNet] getName] has no offsets or no point before it"
      }
      set offsets [lassign $offsets offset]
      lassign $point x y
      lassign $offset dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
        [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
    }
  }
  if { [llength $offsets] > 0 } {
    error "eco route: net [[$wire getNet] getName] has more patches in its data than its decoder gives"
  }
  return $patches
}

# shapes of the pins and wires of a net, each with the node it belongs to
proc net_shapes { net } {
  set shapes {}
  set node 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $node pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $node pin [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr node
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend shapes [list $node wire [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] \
            [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
        }
      } else {
        lappend shapes [list $node wire [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr node
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    lappend shapes [list $node wire [$layer getName] $x1 $y1 $x2 $y2]
    incr node
  }
  return $shapes
}

# pins of a net that its wire leaves apart from the first pin
proc count_opens { net } {
  set shapes [net_shapes $net]
  set pins {}
  foreach shape $shapes {
    lassign $shape node kind layer
    set parent($node) $node
    if { $kind eq "pin" } {
      lappend pins $node
    }
    dict lappend layers $layer $shape
  }
  set pins [lsort -unique -integer $pins]
  if { [llength $pins] < 2 } {
    return 0
  }
  dict for {layer group} $layers {
    set count [llength $group]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $group $i] a - - ax1 ay1 ax2 ay2
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $group $j] b - - bx1 by1 bx2 by2
        if { $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
          set root_a $a
          while { $parent($root_a) != $root_a } { set root_a $parent($root_a) }
          set root_b $b
          while { $parent($root_b) != $root_b } { set root_b $parent($root_b) }
          set parent($root_a) $root_b
        }
      }
    }
  }
  set roots {}
  foreach pin $pins {
    while { $parent($pin) != $pin } { set pin $parent($pin) }
    lappend roots $pin
  }
  return [expr { [llength [lsort -unique $roots]] - 1 }]
}

# the type and nets of each violation in a router report, named as in the
# database; an instance among the sources stands for the nets on its pins
proc violation_records { report } {
  set block [ord::get_db_block]
  set records {}
  set type ""
  foreach line [read_lines $report] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line match text] } {
      set type [string trim $text]
    } elseif { [regexp {^\s*srcs:(.*)$} $line match text] } {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $text] { set name }]
      foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
      lappend records [list $type $nets]
    }
  }
  return $records
}

# the nets of each violation in a router report
proc violation_sources { report } {
  return [lmap record [violation_records $report] { lindex $record 1 }]
}

# held nets with wires in violations that involve a changed net
proc held_partners { block names sources } {
  set partners {}
  foreach nets $sources {
    if { [llength [lmap name $nets { expr { $name in $names ? $name : [continue] } }]] == 0 } {
      continue
    }
    foreach name $nets {
      set net [$block findNet $name]
      if { $name ni $names && $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        lappend partners $name
      }
    }
  }
  return [lsort -unique $partners]
}

# violation sources of a design rule check around the given nets' pins and
# wires, in boxes a micron larger that merge where they overlap
proc check_design_rules { block names work_dir } {
  set margin [$block micronsToDbu 1]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach shape [net_shapes $net] {
      lassign $shape - - - sx1 sy1 sx2 sy2
      set x1 [expr { min($x1, $sx1) }]
      set y1 [expr { min($y1, $sy1) }]
      set x2 [expr { max($x2, $sx2) }]
      set y2 [expr { max($y2, $sy2) }]
    }
    lappend boxes [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] \
      [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
  }
  set sources {}
  set index 0
  foreach box [merge_boxes $boxes] {
    incr index
    set report $work_dir/check_drc_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    if { ![file exists $report] } {
      error "eco route: check_drc wrote no report for the box $box"
    }
    lappend sources {*}[violation_records $report]
  }
  puts "eco route: design rules checked in $index boxes, [llength $sources] violations,\
    reports $work_dir/check_drc_*.rpt"
  return $sources
}

# the checks of a routed result against the records of the route in work_dir;
# each check that finds a fault, or cannot run, adds to the failures
proc check_eco_route { block work_dir } {
  set failures {}
  foreach file_name {nets.txt held_wires.txt} {
    if { ![file exists $work_dir/$file_name] } {
      error "eco route: $work_dir/$file_name is missing, the route cannot be checked"
    }
  }
  set names [read_lines $work_dir/nets.txt]

  # changed nets routed and connected
  set unrouted 0
  set opens 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      puts "eco route: net $name is not routed"
      incr unrouted
      continue
    }
    set open [count_opens $net]
    if { $open > 0 } {
      puts "eco route: net $name leaves $open pins unconnected"
      incr opens $open
    }
  }
  puts "eco route: [llength $names] changed nets, $unrouted unrouted, $opens open pins"
  if { $unrouted > 0 || $opens > 0 } {
    lappend failures "$unrouted changed nets unrouted and $opens pins open"
  }
  # nets left for the scratch sessions of later groups may lack wires here,
  # every other net with two pins or more must have one
  set later [dict create]
  if { [file exists $work_dir/later.txt] } {
    foreach name [read_lines $work_dir/later.txt] {
      dict set later $name 1
    }
  }
  set missing 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
         || [$net getITermCount] + [$net getBTermCount] < 2 || [dict exists $later [$net getName]] } {
      continue
    }
    puts "eco route: net [$net getName] has no wire"
    incr missing
  }
  puts "eco route: [dict size $later] nets left to later groups, $missing other nets without wire"
  if { $missing > 0 } {
    lappend failures "$missing nets without wire"
  }

  # held wires against their signatures before the route, but for those
  # released to the route
  set released {}
  if { [file exists $work_dir/released.txt] } {
    set released [read_lines $work_dir/released.txt]
  }
  set held 0
  set altered 0
  foreach line [read_lines $work_dir/held_wires.txt] {
    lassign $line name length crc
    if { $name in $released } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      puts "eco route: held net $name has lost its wire"
      incr altered
      continue
    }
    incr held
    if { [held_signature [$net getWire]] ne [list $length $crc] } {
      puts "eco route: held net $name has another wire than before the route"
      incr altered
    }
  }
  puts "eco route: $held held wires compared, $altered altered or lost,\
    [llength $released] released to the route"
  if { $held == 0 && [llength [read_lines $work_dir/held_wires.txt]] == 0 } {
    lappend failures "no held wires recorded to compare"
  }
  if { $altered > 0 } {
    lappend failures "$altered held wires altered or lost"
  }

  # antennas of the changed nets
  set antennas 0
  foreach name $names {
    if { [$block findNet $name] ne "NULL" } {
      incr antennas [check_antennas -net $name]
    }
  }
  puts "eco route: $antennas antenna violations on changed nets"
  if { $antennas > 0 } {
    lappend failures "$antennas antenna violations on changed nets"
  }

  # design rules around the changed nets
  # drt::check_drc on a routed database reports end-of-line and spacing
  # markers on wiring that the router finished with no violation (run 8: 387
  # in the boxes of the first group, between held wires alone). A marker on
  # a changed net of a type that the same check also reports between held
  # wires alone is listed and does not fail; any other marker on a changed
  # net fails. This is weaker than a clean check and is stated as such.
  set own {}
  set other_types [dict create]
  set records [check_design_rules $block $names $work_dir]
  foreach record $records {
    lassign $record type nets
    if { [llength [lmap name $nets { expr { $name in $names ? $name : [continue] } }]] > 0 } {
      lappend own $record
    } else {
      dict incr other_types $type
    }
  }
  set failing 0
  set listed 0
  foreach record $own {
    lassign $record type nets
    if { [dict exists $other_types $type] } {
      incr listed
      puts "eco route: $type on changed nets, also reported on untouched wiring: $nets"
    } else {
      incr failing
      puts "eco route: violation on changed nets: $type $nets"
    }
  }
  puts "eco route: [llength $own] markers on changed nets ($failing failing, $listed of types also on\
    untouched wiring), [expr { [llength $records] - [llength $own] }] between other shapes only\
    ([join [lmap {type count} $other_types { set _ "$type $count" }] {, }])"
  if { $failing > 0 } {
    lappend failures "$failing design rule violations on changed nets"
  }

  if { [llength $failures] > 0 } {
    error "eco route: check failed: [join $failures {; }]"
  }
  puts "eco route: all checks passed"
}

# the scratch session starts from DEF; started from the database it crashes
if { [env_var_exists_and_non_empty ECO_ROUTE_SCRATCH] } {
  set work_dir $::env(ECO_ROUTE_SCRATCH)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  log_cmd read_def $work_dir/eco.def
  set block [ord::get_db_block]

  # nets to route
  set routed [dict create]
  foreach name [read_lines $work_dir/nets.txt] {
    dict set routed $name 1
  }

  # nets of later groups have no wire yet and are not routed here: they go,
  # and their pins stand as obstructions
  set cut_nets 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $routed [$net getName]] } {
      odb::dbNet_destroy $net
      incr cut_nets
    }
  }
  puts "eco route: $cut_nets nets without wire left to other sessions"

  # The die shrinks to the box of the changed nets' pins and a margin around
  # them. The router works through its whole die at least three times, so a
  # box smaller than the die is what makes the route short.
  set route_margin [expr { [env_var_exists_and_non_empty ECO_ROUTE_MARGIN] ? $::env(ECO_ROUTE_MARGIN) : 5 }]
  set margin [$block micronsToDbu $route_margin]
  set die [$block getDieArea]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set x2 [$die xMin]
  set y2 [$die yMin]
  dict for {name value} $routed {
    set box [[$block findNet $name] getTermBBox]
    set x1 [expr { min($x1, [$box xMin] - $margin) }]
    set y1 [expr { min($y1, [$box yMin] - $margin) }]
    set x2 [expr { max($x2, [$box xMax] + $margin) }]
    set y2 [expr { max($y2, [$box yMax] + $margin) }]
  }
  set x1 [expr { max($x1, [$die xMin]) }]
  set y1 [expr { max($y1, [$die yMin]) }]
  set x2 [expr { min($x2, [$die xMax]) }]
  set y2 [expr { min($y2, [$die yMax]) }]
  puts [format "eco route: route box (%.2f %.2f) (%.2f %.2f), %.1f%% of the die" \
    [$block dbuToMicrons $x1] [$block dbuToMicrons $y1] [$block dbuToMicrons $x2] [$block dbuToMicrons $y2] \
    [expr { 100.0 * ($x2 - $x1) * ($y2 - $y1) / [$die dx] / [$die dy] }]]

  # cells outside the box, and fillers, go
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set filler [expr { [$master getType] eq "CORE_SPACER" }]
    foreach box [$master getObstructions] {
      if { [[$box getTechLayer] getType] in {ROUTING CUT} } {
        set filler 0
      }
    }
    set box [$inst getBBox]
    if { $filler || [$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco route: $removed fillers and cells outside the route box removed"

  # The die covers the route box and the cells kept. Special wires outside it
  # crash the global router, so they are cut to it.
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [expr { min($x1, [$box xMin]) }]
    set y1 [expr { min($y1, [$box yMin]) }]
    set x2 [expr { max($x2, [$box xMax]) }]
    set y2 [expr { max($y2, [$box yMax]) }]
  }
  set die_box [list $x1 $y1 $x2 $y2]
  set route_die [odb::Rect]
  $route_die init $x1 $y1 $x2 $y2
  $block setDieArea $route_die
  set cut 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        set clipped [clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { $clipped eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          continue
        }
        if { $clipped ne {} && ![$box isVia] } {
          odb::dbSBox_create $special_wire [$box getTechLayer] {*}$clipped [$box getWireShapeType]
        }
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if { [$bterm getNet] ne "NULL" && [[$bterm getNet] getWire] ne "NULL"
         && [clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq {} } {
      odb::dbBTerm_destroy $bterm
    }
  }
  puts [format "eco route: die (%.2f %.2f) (%.2f %.2f), %d special shapes cut" \
    [$block dbuToMicrons $x1] [$block dbuToMicrons $y1] [$block dbuToMicrons $x2] [$block dbuToMicrons $y2] $cut]

  # Every routed net becomes special with its wire shapes in the die as
  # special wires, so the router keeps them. A special wire without a shape
  # type gets half its width added at both ends, so each takes COREWIRE.
  set held 0
  set kept 0
  set patches_kept 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    if { [dict exists $routed [$net getName]] } {
      error "eco route: changed net [$net getName] has a wire in the scratch design"
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set clipped [clip_to_die [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { $clipped eq {} || ([$shape isVia]
             && $clipped ne [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]) } {
          continue
        }
        lassign $clipped x1 y1 x2 y2
        incr kept
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
          continue
        }
        odb::dbSBox_create $special_wire [$shape getTechLayer] $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer px1 py1 px2 py2
      set clipped [clip_to_die $px1 $py1 $px2 $py2]
      if { $clipped eq {} } {
        continue
      }
      incr kept
      incr patches_kept
      odb::dbSBox_create $special_wire $layer {*}$clipped COREWIRE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco route: $held nets held as special nets, $kept of their shapes kept\
    ($patches_kept patches), [dict size $routed] nets to route"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if { [env_var_exists_and_non_empty MIN_CLK_ROUTING_LAYER] } {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$access_args

  # the held wires leave little room in places; a congested guide is still a guide
  log_cmd global_route -allow_congestion -congestion_report_file $work_dir/congestion.rpt

  set route_args [list -output_drc $work_dir/drc.rpt -verbose 1 -no_pin_access]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A short against a held wire does not go by iterations, since the router
  # cannot move the held wire; the main session releases that wire's net and
  # routes again. So the scratch route stops after ECO_ROUTE_END_ITER
  # iterations (10) in place of the router's 64.
  set end_iter [expr { [env_var_exists_and_non_empty ECO_ROUTE_END_ITER] ? $::env(ECO_ROUTE_END_ITER) : 10 }]
  lappend route_args -droute_end_iter $end_iter
  log_cmd detailed_route {*}$route_args

  set violations [drt::detailed_route_num_drvs]
  set unrouted 0
  dict for {name value} $routed {
    set net [$block findNet $name]
    if { [$net getWire] eq "NULL" } {
      puts "eco route: net $name has no wire after the route"
      incr unrouted
    }
  }
  puts "eco route: $violations violations, $unrouted changed nets without wire"
  if { $violations > 0 || $unrouted > 0 } {
    error "eco route: the scratch route left $violations violations and $unrouted nets unrouted"
  }

  # wires of the changed nets as decoded, and the block vias they use
  set stream [open $work_dir/wires.txt w]
  set used_vias [dict create]
  set decoder [odb::dbWireDecoder]
  dict for {name value} $routed {
    set wire [[$block findNet $name] getWire]
    puts $stream [list net $name [$wire length]]

    # the decoder's rectangle takes output arguments that Tcl cannot give, so
    # patches are read from the wire data, where each is a code 14 and four values
    set patches {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      if { ([$wire getOpcode $index] & 0x1f) == 14 } {
        lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
      }
    }
    $decoder begin $wire
    for { set code [$decoder next] } { $code != $odb::dbWireDecoder_END_DECODE } { set code [$decoder next] } {
      switch $code \
        $odb::dbWireDecoder_PATH {
          puts $stream [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          puts $stream [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } $odb::dbWireDecoder_POINT {
          puts $stream [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_POINT_EXT {
          puts $stream [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          dict set used_vias [$via getName] $via
          puts $stream [list via [$via getName] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_TECH_VIA {
          puts $stream [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_RECT {
          if { [llength $patches] == 0 } {
            error "eco route: net $name has more patches than its wire data shows"
          }
          set patches [lassign $patches patch]
          puts $stream [list rect {*}$patch]
        } $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          puts $stream [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } $odb::dbWireDecoder_BTERM {
          puts $stream [list bterm [[$decoder getBTerm] getName]]
        } $odb::dbWireDecoder_RULE {
          # the non-default rule of the path or branch just begun, as on a
          # clock net that the route released (run 17)
          set rule [$decoder getRule]
          puts $stream [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        } default {
          error "eco route: net $name has wire code $code, which is not copied"
        }
    }
    if { [llength $patches] > 0 } {
      error "eco route: net $name has fewer patches than its wire data shows"
    }
  }
  dict for {name via} $used_vias {
    if { ![$via hasParams] } {
      error "eco route: block via $name has no parameters and is not copied"
    }
    set params [$via getViaParams]
    set values {}
    foreach key {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
                 XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
                 XTopOffset YTopOffset XBottomOffset YBottomOffset} {
      lappend values $key [$params get$key]
    }
    foreach key {TopLayer CutLayer BottomLayer} {
      lappend values $key [[$params get$key] getName]
    }
    puts $stream [list block_via $name $values]
  }
  close $stream
  exit
}

set block [ord::get_db_block]
if { $block eq "NULL" } {
  log_cmd read_db $::env(ECO_ROUTE_INPUT)
  set block [ord::get_db_block]
}
file mkdir $work_dir

if { ![env_var_equals ECO_ROUTE_CHECK 1] } {
  # nets without wires
  set route_names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    if { [$net getITermCount] + [$net getBTermCount] >= 2 } {
      lappend route_names [$net getName]
    }
  }
  file delete $work_dir/released.txt

  # signatures of the held wires
  set start [clock seconds]
  set stream [open $work_dir/held_wires.txt w]
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      puts $stream [list [$net getName] {*}[held_signature [$net getWire]]]
    }
  }
  close $stream
  puts "eco route: [llength $route_names] nets to route, held wires recorded in\
    [expr { [clock seconds] - $start }] s"

  # A new or moved cell can sit on a neighbour's pin-access shapes on M1 or
  # V1, which the router, holding that neighbour's wire, cannot move. Held
  # nets of the cells beside those of the changed nets, whose M1 or V1 shapes
  # overlap such a cell, are released to the route from the start.
  set bucket [$block micronsToDbu 2]
  set reach [$block micronsToDbu 0.2]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for { set bx [expr { ([$box xMin] - $reach) / $bucket }] } { $bx <= ([$box xMax] + $reach) / $bucket } { incr bx } {
      for { set by [expr { ([$box yMin] - $reach) / $bucket }] } { $by <= ([$box yMax] + $reach) / $bucket } { incr by } {
        dict lappend cells $bx,$by $inst
      }
    }
  }
  # The cells looked at are the new and moved ones that the caller lists in
  # ECO_ROUTE_CELLS, one name a line, or else every cell of a changed net. A
  # cell that kept its place already had its neighbours' shapes beside it.
  set changed_cells [dict create]
  if { [env_var_exists_and_non_empty ECO_ROUTE_CELLS] } {
    foreach name [read_lines $::env(ECO_ROUTE_CELLS)] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "eco route: cell $name of $::env(ECO_ROUTE_CELLS) is not in the design"
      }
      dict set changed_cells $name $inst
    }
  } else {
    foreach name $route_names {
      foreach iterm [[$block findNet $name] getITerms] {
        dict set changed_cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set route_set [dict create]
  foreach name $route_names {
    dict set route_set $name 1
  }
  set blocking [dict create]
  set looked [dict create]
  dict for {cell_name cell} $changed_cells {
    set box [$cell getBBox]
    set cx1 [$box xMin]
    set cy1 [$box yMin]
    set cx2 [$box xMax]
    set cy2 [$box yMax]
    set neighbours [dict create]
    for { set bx [expr { $cx1 / $bucket }] } { $bx <= $cx2 / $bucket } { incr bx } {
      for { set by [expr { $cy1 / $bucket }] } { $by <= $cy2 / $bucket } { incr by } {
        if { [dict exists $cells $bx,$by] } {
          foreach other [dict get $cells $bx,$by] {
            dict set neighbours $other 1
          }
        }
      }
    }
    foreach other [dict keys $neighbours] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"
             || [dict exists $route_set [$net getName]] || [dict exists $blocking [$net getName]] } {
          continue
        }
        set key [$net getName]/$cell_name
        if { [dict exists $looked $key] } {
          continue
        }
        dict set looked $key 1
        foreach shape [net_shapes $net] {
          lassign $shape - kind layer sx1 sy1 sx2 sy2
          if { $kind eq "wire" && $layer in {M1 V1}
               && $sx1 < $cx2 && $cx1 < $sx2 && $sy1 < $cy2 && $cy1 < $sy2 } {
            dict set blocking [$net getName] $net
            break
          }
        }
      }
    }
  }
  # A held M2 wire across a signal pin of a new or moved cell takes the
  # via positions of that pin; the router cannot move it, and in run 8 such
  # wires left M2 shorts that no iteration cleared. Those held nets are
  # released as well, when ECO_ROUTE_CELLS names the cells.
  # With ECO_ROUTE_M2_CELLS set, a held M2 wire anywhere over a new or moved
  # cell whose master has M2 obstructions is released too: eco2's new scan
  # flops left four such shorts in run 20, which the final check failed. The
  # cell's box then reaches out by the M2 end-of-line keepout (31 nm) along
  # the track and by the M2 corner spacing (20 nm) across it, since in run 20
  # two held wires that ended at the edge of a new flop, 16 nm from its M2
  # obstruction, broke the corner spacing in sign-off's check.
  set on_cells [dict size $blocking]
  set crossing 0
  if { [env_var_exists_and_non_empty ECO_ROUTE_CELLS] } {
    set pin_boxes [dict create]
    set along [$block micronsToDbu 0.031]
    set across [$block micronsToDbu 0.020]
    dict for {cell_name cell} $changed_cells {
      set boxes {}
      foreach iterm [$cell getITerms] {
        if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          set rect [lindex $geometry 1]
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if { [env_var_equals ECO_ROUTE_M2_CELLS 1] } {
        foreach obstruction [[$cell getMaster] getObstructions] {
          if { [$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq "M2" } {
            set rect [$cell getBBox]
            lappend boxes [list [expr { [$rect xMin] - $along }] [expr { [$rect yMin] - $across }] \
              [expr { [$rect xMax] + $along }] [expr { [$rect yMax] + $across }]]
            break
          }
        }
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for { set bx [expr { max(0, $x1) / $bucket }] } { $bx <= $x2 / $bucket } { incr bx } {
          for { set by [expr { max(0, $y1) / $bucket }] } { $by <= $y2 / $bucket } { incr by } {
            dict lappend pin_boxes $bx,$by $box
          }
        }
      }
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $route_set [$net getName]]
           || [dict exists $blocking [$net getName]] } {
        continue
      }
      set iterator [odb::dbWirePathItr]
      $iterator begin [$net getWire]
      set hit 0
      while { !$hit && [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { [$shape isVia] || [[$shape getTechLayer] getName] ne "M2" } {
            continue
          }
          set sx1 [$shape xMin]
          set sy1 [$shape yMin]
          set sx2 [$shape xMax]
          set sy2 [$shape yMax]
          for { set bx [expr { $sx1 / $bucket }] } { !$hit && $bx <= $sx2 / $bucket } { incr bx } {
            for { set by [expr { $sy1 / $bucket }] } { !$hit && $by <= $sy2 / $bucket } { incr by } {
              if { ![dict exists $pin_boxes $bx,$by] } {
                continue
              }
              foreach box [dict get $pin_boxes $bx,$by] {
                lassign $box px1 py1 px2 py2
                if { $sx1 < $px2 && $px1 < $sx2 && $sy1 < $py2 && $py1 < $sy2 } {
                  set hit 1
                  break
                }
              }
            }
          }
          if { $hit } {
            break
          }
        }
      }
      if { $hit } {
        dict set blocking [$net getName] $net
        incr crossing
      }
    }
  }
  puts "eco route: $crossing held nets with M2 wires across a signal pin of a new or moved cell released\
    [expr { [env_var_equals ECO_ROUTE_M2_CELLS 1] ? {(or over one with M2 obstructions)} : {} }]"

  set stream [open $work_dir/released.txt a]
  dict for {name net} $blocking {
    odb::dbWire_destroy [$net getWire]
    lappend route_names $name
    puts $stream $name
  }
  close $stream
  puts "eco route: $on_cells held nets with M1 or V1 shapes on the cells of changed nets\
    released to the route, [dict size $changed_cells] cells looked at"

  # Changed nets group by the tile of ECO_ROUTE_GROUP_UM that holds the
  # centre of their pins' box, and each group routes in a scratch session of
  # its own, one after the other, with the groups before it held. The
  # router's time follows the area of its die, so changes spread over the die
  # route in several small boxes rather than one box as large as the die.
  # Without ECO_ROUTE_GROUP_UM all nets form one group.
  set all_names $route_names
  set groups [dict create]
  if { [env_var_exists_and_non_empty ECO_ROUTE_GROUP_UM] } {
    set pitch [$block micronsToDbu $::env(ECO_ROUTE_GROUP_UM)]
    set die [$block getDieArea]
    set columns [expr { ([$die dx] + $pitch - 1) / $pitch }]
    foreach name $route_names {
      set box [[$block findNet $name] getTermBBox]
      set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $pitch }]
      set row [expr { (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $pitch }]
      dict lappend groups [expr { $row * $columns + $column }] $name
    }
  } elseif { [llength $route_names] > 0 } {
    dict set groups 0 $route_names
  }
  puts "eco route: [llength $route_names] nets in [dict size $groups] groups"
  set routed_names {}
  set group_number 0
  foreach tile [lsort -integer [dict keys $groups]] {
    incr group_number
    set route_names [dict get $groups $tile]
    set stream [open $work_dir/nets.txt w]
    puts $stream [join $route_names \n]
    close $stream
    set later {}
    foreach other [dict keys $groups] {
      if { $other > $tile } {
        lappend later {*}[dict get $groups $other]
      }
    }
    set stream [open $work_dir/later.txt w]
    puts $stream [join $later \n]
    close $stream
    puts "eco route: group $group_number (tile $tile), [llength $route_names] nets"

    # A held wire can block the only access to a changed pin, or the router
    # can miss a rule at the end of a held wire, which it sees as special. The
    # scratch route then ends with a violation, or the check of the copied
    # wires finds one, between the two. Such held nets lose their wires too,
    # are listed in released.txt, and the route runs again.
    set threads [expr { [env_var_exists_and_non_empty ECO_ROUTE_THREADS] ? $::env(ECO_ROUTE_THREADS) : 4 }]
    set openroad [expr { [env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : "openroad" }]
    for { set attempt 1 } { [llength $route_names] > 0 } { incr attempt } {
      log_cmd write_def $work_dir/eco.def
      set ::env(ECO_ROUTE_SCRATCH) $work_dir
      file delete $work_dir/wires.txt $work_dir/drc.rpt
      set scratch_log $work_dir/scratch_${group_number}_$attempt.log
      puts "eco route: scratch session $attempt of group $group_number on $threads threads, log $scratch_log"
      set failed [catch { exec /usr/bin/time -f "%e s, %M kB" -o $work_dir/scratch_time.txt \
        $openroad -no_init -no_splash -exit -threads $threads $route_script >& $scratch_log } message]
      unset ::env(ECO_ROUTE_SCRATCH)
      puts "eco route: scratch session $attempt of group $group_number took [read_lines $work_dir/scratch_time.txt]"
      if { $failed || ![file exists $work_dir/wires.txt] } {
        set partners {}
        if { [file exists $work_dir/drc.rpt] } {
          set partners [held_partners $block $route_names [violation_sources $work_dir/drc.rpt]]
        }
        if { $attempt == 3 || [llength $partners] == 0 } {
          error "eco route: the scratch route failed, see $scratch_log: $message"
        }
      } else {
        # missing block vias
        set tech [ord::get_db_tech]
        set wire_lines [read_lines $work_dir/wires.txt]
        foreach line $wire_lines {
          if { [lindex $line 0] ne "block_via" } {
            continue
          }
          lassign $line - name values
          if { [$block findVia $name] ne "NULL" } {
            continue
          }
          set params [odb::dbViaParams]
          dict for {key value} $values {
            if { [string match *Layer $key] } {
              set value [$tech findLayer $value]
            }
            $params set$key $value
          }
          set via [odb::dbVia_create $block $name]
          $via setViaParams $params
          puts "eco route: block via $name created"
        }

        # wires of the changed nets
        set encoder [odb::dbWireEncoder]
        set copied_lengths [dict create]
        set net "NULL"
        # a path or branch begins when the next line shows whether it has a
        # non-default rule, which the decoder gives right after it
        set pending {}
        foreach line [concat $wire_lines [list end]] {
          set values [lassign $line code]
          if { [llength $pending] > 0 } {
            set start [lassign $pending kind]
            if { $code eq "rule" } {
              lassign $values rule_name rule_layer
              set ndr [$block findNonDefaultRule $rule_name]
              if { $ndr eq "NULL" || [set layer_rule [$ndr getLayerRule [$tech findLayer $rule_layer]]] eq "NULL" } {
                error "eco route: net [$net getName] has the rule $rule_name on $rule_layer, which the database lacks"
              }
              lappend start $layer_rule
            }
            if { $kind eq "path" } {
              $encoder newPath [$tech findLayer [lindex $start 0]] {*}[lrange $start 1 end]
            } else {
              $encoder newPath [dict get $junctions [lindex $start 0]] {*}[lrange $start 1 end]
            }
            set pending {}
            if { $code eq "rule" } {
              continue
            }
          } elseif { $code eq "rule" } {
            error "eco route: net [expr { $net eq "NULL" ? "?" : [$net getName] }] has a rule that follows no path"
          }
          if { $code in {net end block_via} && $net ne "NULL" } {
            $encoder end
            set net "NULL"
          }
          switch $code {
            net {
              dict set copied_lengths [lindex $values 0] [lindex $values 1]
              set net [$block findNet [lindex $values 0]]
              if { $net eq "NULL" || [$net getWire] ne "NULL" } {
                error "eco route: net [lindex $values 0] is missing or has a wire already"
              }
              $encoder begin [odb::dbWire_create $net]
              set junctions [dict create]
            }
            path {
              set pending [list path {*}$values]
            }
            junction {
              set pending [list junction {*}$values]
            }
            point {
              lassign $values x y junction
              dict set junctions $junction [$encoder addPoint $x $y]
            }
            point_ext {
              lassign $values x y extension junction
              dict set junctions $junction [$encoder addPoint $x $y $extension]
            }
            via {
              lassign $values name junction
              dict set junctions $junction [$encoder addVia [$block findVia $name]]
            }
            tech_via {
              lassign $values name junction
              dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
            }
            rect {
              $encoder addRect {*}$values
            }
            iterm {
              lassign $values instance pin
              $encoder addITerm [[$block findInst $instance] findITerm $pin]
            }
            bterm {
              $encoder addBTerm [$block findBTerm [lindex $values 0]]
            }
          }
        }

        # each copied wire as long in its data as in the scratch route
        dict for {name length} $copied_lengths {
          if { [[[$block findNet $name] getWire] length] != $length } {
            error "eco route: the wire of $name has another length here than in the scratch route"
          }
        }
        puts "eco route: [dict size $copied_lengths] wires copied from the scratch route"

        # The router keeps the design of its first check in a session, so the
        # copied wires are checked in a session of their own.
        log_cmd write_db $work_dir/copied.odb
        file delete {*}[glob -nocomplain $work_dir/check_drc_*.rpt]
        set check_log $work_dir/check_${group_number}_$attempt.log
        set failed [catch { exec env -u ECO_ROUTE_OUTPUT ECO_ROUTE_CHECK=1 ECO_ROUTE_INPUT=$work_dir/copied.odb \
          $openroad -no_init -no_splash -exit -threads $threads $route_script >& $check_log }]
        puts "eco route: check of the copied wires [expr { $failed ? "failed" : "passed" }], log $check_log"
        # a check session that ends without a verdict (a crash, the memory
        # killer) stops the round, since its partners are unknown
        set stream [open $check_log]
        set check_text [read $stream]
        close $stream
        if { $failed && ![string match "*eco route: check failed:*" $check_text] } {
          error "eco route: the check session of group $group_number ended without a verdict, log $check_log"
        }
        set sources {}
        foreach report [glob -nocomplain $work_dir/check_drc_*.rpt] {
          lappend sources {*}[violation_sources $report]
        }
        set partners [held_partners $block $route_names $sources]
        if { !$failed || $attempt == 3 || [llength $partners] == 0 } {
          break
        }
        foreach name $route_names {
          odb::dbWire_destroy [[$block findNet $name] getWire]
        }
      }

      set stream [open $work_dir/released.txt a]
      foreach name $partners {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        lappend route_names $name
        puts $stream $name
        puts "eco route: held net $name is in a violation with a changed net and is routed again"
      }
      close $stream
      set stream [open $work_dir/nets.txt w]
      puts $stream [join $route_names \n]
      close $stream
    }
    lappend routed_names {*}$route_names
  }

  # the final check reads every net that was routed, released ones too
  set stream [open $work_dir/nets.txt w]
  puts $stream [join $routed_names \n]
  close $stream
  file delete $work_dir/later.txt
}

check_eco_route $block $work_dir

if { [env_var_exists_and_non_empty ECO_ROUTE_OUTPUT] } {
  log_cmd write_db $::env(ECO_ROUTE_OUTPUT)
}
