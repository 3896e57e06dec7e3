source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

# frozen routed database of the base
set base_dir $::env(ECO_BASE_DIR)
log_cmd read_db $base_dir/6_final.odb
log_cmd read_sdc $base_dir/6_final.sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

# A base without signal wires (a placed or clock tree database) can take only
# a placement trial, which stops before the repairs and the route.
set place_only [env_var_equals ECO_PLACE_ONLY 1]
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { !$routed && !$place_only } {
  error "eco: the base has no signal wires, only a placement trial (ECO_PLACE_ONLY=1) can run on it"
}
if { !$place_only } {
  set base_spef $base_dir/6_final.spef
  if { ![file exists $base_spef] } {
    puts "eco: $base_spef is missing, extracting the base design"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set base_spef $::env(OBJECTS_DIR)/6_0_eco_base.spef
    write_spef $base_spef
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $base_spef
  }
}

# patch
set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
foreach key {revision cells nets flops reconnect remove counts} {
  if { ![dict exists $patch $key] } {
    error "eco: $::env(ECO_PATCH) has no $key"
  }
}
set revision [dict get $patch revision]
set expected [dict create \
  added [expr { [llength [dict get $patch cells]] + [llength [dict get $patch flops]] }] \
  removed [llength [dict get $patch remove]] \
  reconnected [llength [dict get $patch reconnect]]]
dict for {key value} $expected {
  if { ![dict exists $patch counts $key] } {
    error "eco: the patch gives no count of $key"
  }
  if { [dict get $patch counts $key] != $value } {
    error "eco: the patch counts $key as [dict get $patch counts $key], its lists hold $value"
  }
}
set budget [expr { [env_var_exists_and_non_empty ECO_BUDGET] ? $::env(ECO_BUDGET) : 300 }]
puts "eco: revision $revision, [dict get $expected added] cells to add,\
  [dict get $expected removed] to remove, [dict get $expected reconnected] pins to reconnect, budget $budget"
if { [dict get $expected added] + [dict get $expected removed] > $budget } {
  error "eco: the patch alone is over the budget of $budget cells"
}

proc is_filler { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                 || [string match DECAP* [$master getName]] }]
}

proc pin_names { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# added, removed, resized and moved cells against the base, fillers and decaps excluded
proc eco_changes { } {
  set added 0
  set resized 0
  set moved 0
  set kept 0
  foreach inst [$::block getInsts] {
    if { [is_filler $inst] } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $::base_masters $name] } {
      incr added
      continue
    }
    incr kept
    if { [dict get $::base_masters $name] ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { [dict get $::base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      incr moved
    }
  }
  set removed [expr { [dict size $::base_masters] - $kept }]
  return [dict create added $added removed $removed resized $resized moved $moved \
    total [expr { $added + $removed + $resized + $moved }]]
}

proc lock_unchanged { } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::base_masters $name]
         && [dict get $::base_masters $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# every unchanged cell is locked, so only new and resized cells move
proc legalize { } {
  set locked [lock_unchanged]
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved [dict get [eco_changes] moved]
  if { $moved > 0 } {
    error "eco: $moved unchanged cells moved in legalization"
  }
}

proc hold_endpoints { corner margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path pin]]
  }
  return [lsort -unique $pins]
}

proc slew_checks { corner } {
  set report $::env(REPORTS_DIR)/6_0_eco_slew_$corner.rpt
  report_check_types -max_slew -max_capacitance -corner $corner -violators \
    -no_line_splits -digits 1 > $report
  set stream [open $report]
  set worst 0.0
  set count 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> value] } {
      incr count
      if { $count == 1 || $value > $worst } {
        set worst $value
      }
    }
  }
  close $stream
  return [list $count $worst]
}

proc report_eco { stage } {
  foreach corner $::env(CORNERS) {
    lassign [slew_checks $corner] slew_count slew_worst
    puts [format "eco %s %s: worst hold slack %.1f ps, %d hold endpoints below 0,\
      %d slew/cap violations (worst %.1f)" $stage $corner \
      [sta::worst_slack -min -corner $corner] \
      [llength [hold_endpoints $corner 0]] $slew_count $slew_worst]
  }
}

if { !$place_only } {
  report_eco before
}

# the base as it stands, fillers removed
remove_fillers
set base_masters [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
  if { [is_filler $inst] } {
    continue
  }
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set base_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set base_pins [$net getName] [pin_names $net]
  }
}

# scan chains of the base
set chains [dict create]
set chain_of [dict create]
set base_lengths [dict create]
set stream [open $base_dir/scan_chains.txt]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  if { ![regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain order name length] } {
    error "eco: unreadable line in $base_dir/scan_chains.txt: $line"
  }
  if { [$block findInst $name] eq "NULL" } {
    error "eco: scan flop $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $name
  dict set chain_of $name $chain
  dict set base_lengths $chain $length
}
close $stream
dict for {chain members} $chains {
  if { [llength $members] != [dict get $base_lengths $chain] } {
    error "eco: chain $chain lists [llength $members] flops, its length is [dict get $base_lengths $chain]"
  }
}

log_cmd global_route -start_incremental

# nets that the patch and the repairs change are estimated from their
# placement, and the others keep the extracted parasitics
if { !$place_only } {
  est::set_parasitics_src placement
}

# The pin that carries a chain link on the QN net of a flop, the SI of the next
# flop or the scan_out port, or the input of the hold buffers in between. Only
# buffers that drive nothing but the link are followed, so moving that pin
# takes the hold delay of the link along without touching any other load.
proc scan_target { chain index } {
  set members [dict get $::chains $chain]
  if { $index < [llength $members] } {
    return [list iterm [[$::block findInst [lindex $members $index]] findITerm SI]]
  }
  return [list bterm [$::block findBTerm "scan_out\[$chain\]"]]
}

proc scan_link { source target } {
  set link $target
  while { 1 } {
    lassign $link kind pin
    set net [$pin getNet]
    if { $net eq "NULL" } {
      break
    }
    if { $net eq $source } {
      return $link
    }
    set driver "NULL"
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $driver eq "NULL" || $loads != 1 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set link [list iterm [$driver findITerm A]]
  }
  return $target
}

proc move_link { link net } {
  lassign $link kind pin
  if { $kind eq "iterm" } {
    $pin disconnect
  }
  $pin connect $net
}

# The patch spells names as the netlist does (u_lane_gen[1].x), and odb escapes
# the brackets of a flattened name (u_lane_gen\[1\].x) but not those of a bus
# bit at the top level (in_data[3]), so each spelling is tried.
proc odb_name { name } {
  if { [string first "\\" $name] >= 0 } {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_object { kind name } {
  set escaped [odb_name $name]
  foreach spelling [list $name $escaped [regsub {\\\[(\d+)\\\]$} $escaped {[\1]}]] {
    set object [$::block find$kind $spelling]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return "NULL"
}

proc net_of { name } {
  set net [find_object Net $name]
  if { $net eq "NULL" } {
    error "eco: net $name is neither in the design nor created by the patch"
  }
  return $net
}

set touched_nets [dict create]
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched_nets [$net getName] 1
  }
}

# A spare gate that the patch takes into use, and its tie net, are dont_touch,
# which odb enforces on every connect and disconnect. The gate loses the
# attribute for good, the net only while its pin is moved.
proc release { inst } {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    puts "eco: [$inst getName] is taken into use, its dont_touch is cleared"
  }
}

proc rewire { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if { $net ne "NULL" } {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
  }
}

# swept cells; a swept scan flop leaves its chain, which closes over it
set removed_flops 0
foreach name [dict get $patch remove] {
  set inst [find_object Inst $name]
  if { $inst eq "NULL" } {
    error "eco: swept cell $name is not in the design"
  }
  set name [$inst getName]
  if { [dict exists $chain_of $name] } {
    set chain [dict get $chain_of $name]
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $name]
    set link [scan_link [[$inst findITerm QN] getNet] [scan_target $chain [expr { $index + 1 }]]]
    move_link $link [[$inst findITerm SI] getNet]
    dict set chains $chain [lreplace $members $index $index]
    dict unset chain_of $name
    incr removed_flops
    puts "eco: $name leaves chain $chain"
  }
  release $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      rewire $iterm NULL
    }
  }
  odb::dbInst_destroy $inst
}

# new nets and cells
foreach name [dict get $patch nets] {
  if { [find_object Net $name] ne "NULL" } {
    error "eco: new net $name is already in the design"
  }
  odb::dbNet_create $block [odb_name $name]
}

proc create_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name for $name"
  }
  if { [find_object Inst $name] ne "NULL" } {
    error "eco: new cell $name is already in the design"
  }
  return [odb::dbInst_create $::block $master [odb_name $name]]
}

proc attach { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  rewire $iterm [net_of $net_name]
}

set new_cells {}
foreach cell [dict get $patch cells] {
  set inst [create_cell [dict get $cell name] [dict get $cell master]]
  dict for {pin net_name} [dict get $cell pins] {
    attach $inst $pin $net_name
  }
  lappend new_cells $inst
}

set new_flops {}
foreach flop [dict get $patch flops] {
  set inst [create_cell [dict get $flop name] [dict get $flop master]]
  foreach pin {D QN SI SE CLK} {
    if { [$inst findITerm $pin] eq "NULL" } {
      error "eco: [dict get $flop name] ([dict get $flop master]) is no scan flop, it has no $pin"
    }
  }
  attach $inst D [dict get $flop D]
  attach $inst QN [dict get $flop QN]
  lappend new_flops [list $inst $flop]
}

# reconnections
foreach change [dict get $patch reconnect] {
  set inst [find_object Inst [dict get $change inst]]
  if { $inst eq "NULL" } {
    error "eco: reconnected cell [dict get $change inst] is not in the design"
  }
  release $inst
  attach $inst [dict get $change pin] [dict get $change net]
}

# New cells are placed at the mean of the pins that they connect to, flops
# beside their near cells. A net of more than 20 pins pulls only by its
# driver, to keep a cell on a wide net from landing in the middle of the die.
set located [dict create]
proc cell_point { inst } {
  if { [dict exists $::located [$inst getName]] } {
    return [dict get $::located [$inst getName]]
  }
  if { [$inst isPlaced] } {
    return [inst_center $inst]
  }
  return ""
}

proc pin_points { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || ($pins > 20 && ![$other isOutputSignal]) } {
        continue
      }
      set point [cell_point [$other getInst]]
      if { $point ne "" } {
        lappend points $point
      }
    }
    foreach bterm [$net getBTerms] {
      if { $pins > 20 && [$bterm getIoType] ne "INPUT" } {
        continue
      }
      set box [$bterm getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $points
}

proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

set unplaced_flops {}
foreach entry $new_flops {
  lassign $entry inst flop
  set points {}
  foreach name [dict get $flop near] {
    set near [find_object Inst $name]
    if { $near eq "NULL" || ![$near isPlaced] } {
      error "eco: near cell $name of [$inst getName] is not a placed cell of the design"
    }
    lappend points [inst_center $near]
  }
  if { [llength $points] == 0 } {
    set points [pin_points $inst]
  }
  if { [llength $points] == 0 } {
    # a flop among new cells only (a new counter, say) is placed with them
    puts "eco: [$inst getName] has neither near cells nor placed neighbours, placed with the new cells"
    lappend unplaced_flops $inst
    continue
  }
  dict set located [$inst getName] [mean_point $points]
}

# cells fed only by other new cells are placed once those are
set pending [concat $new_cells $unplaced_flops]
while { [llength $pending] } {
  set waiting {}
  foreach inst $pending {
    set points [pin_points $inst]
    if { [llength $points] } {
      dict set located [$inst getName] [mean_point $points]
    } else {
      lappend waiting $inst
    }
  }
  if { [llength $waiting] == [llength $pending] } {
    error "eco: [llength $waiting] new cells reach no placed cell, first [[lindex $waiting 0] getName]"
  }
  set pending $waiting
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst [concat $new_cells $unplaced_flops] {
    dict set located [$inst getName] [mean_point [pin_points $inst]]
  }
}

set core [$block getCoreArea]
proc place_at { inst point } {
  set master [$inst getMaster]
  set x [expr { [lindex $point 0] - [$master getWidth] / 2 }]
  set y [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  set x [expr { max([$::core xMin], min($x, [$::core xMax] - [$master getWidth])) }]
  set y [expr { max([$::core yMin], min($y, [$::core yMax] - [$master getHeight])) }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  place_at $inst [dict get $located [$inst getName]]
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  place_at $inst [dict get $located [$inst getName]]
}

# clock leaves: nets of the tree that clock flops, followed through buffers,
# inverters and delay cells; a clock gate ends the free-running tree
proc clock_leaves { root } {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { [$master isSequential] } {
        lappend sinks $inst
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { [llength $sinks] } {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# the leaf net whose nearest sink, of the given master where one is named, is nearest
proc nearest_leaf { leaves point master } {
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      if { $master ne "" && [[$sink getMaster] getName] ne $master } {
        continue
      }
      set d [distance $point [inst_center $sink]]
      if { $best eq "NULL" || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

set clock_root "NULL"
foreach inst [$block getInsts] {
  if { [string match *u_clock_mux*u_mux [$inst getName]] } {
    set clock_root [[$inst findITerm Y] getNet]
  }
}
if { $clock_root eq "NULL" } {
  error "eco: clock mux output not found"
}
set free_leaves [clock_leaves $clock_root]

# clock, scan enable and chain of every new flop; each joins the chain of its
# nearest scan flop right after it, and takes that flop's scan enable net
set dbu [$block getDbUnitsPerMicron]
foreach entry $new_flops {
  lassign $entry inst flop
  set name [$inst getName]
  set point [dict get $located $name]
  set kind [dict get $flop clock kind]
  if { $kind eq "gated" } {
    set gate [find_object Inst [dict get $flop clock icg]]
    if { $gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
      error "eco: [dict get $flop clock icg] of $name is no clock gate of the design"
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if { $gated_net eq "NULL" } {
      error "eco: clock gate [$gate getName] of $name drives nothing"
    }
    set leaf [nearest_leaf [clock_leaves $gated_net] $point ""]
  } elseif { $kind eq "free" } {
    set leaf [nearest_leaf $free_leaves $point [[$inst getMaster] getName]]
    if { $leaf eq "NULL" } {
      puts "eco: no free-running [[$inst getMaster] getName] for $name, the nearest free-running flop sets its leaf"
      set leaf [nearest_leaf $free_leaves $point ""]
    }
  } else {
    error "eco: $name has clock kind $kind, neither free nor gated"
  }
  if { $leaf eq "NULL" } {
    error "eco: no $kind clock leaf found for $name"
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf

  # The flop before it in its chain is the nearest base scan flop on the same
  # clock leaf, so that the new link sees no skew; only where the leaf has no
  # scan flop is it the nearest one on any leaf.
  set anchor ""
  set anchor_distance 0
  foreach same_leaf {1 0} {
    dict for {member chain} $chain_of {
      if { ![dict exists $base_masters $member] } {
        continue
      }
      set member_inst [$block findInst $member]
      if { $same_leaf && [[$member_inst findITerm CLK] getNet] ne $leaf } {
        continue
      }
      set d [distance $point [inst_center $member_inst]]
      if { $anchor eq "" || $d < $anchor_distance } {
        set anchor $member
        set anchor_distance $d
      }
    }
    if { $anchor ne "" } {
      break
    }
  }
  set anchor_inst [$block findInst $anchor]
  set enable [[$anchor_inst findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable

  set chain [dict get $chain_of $anchor]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $anchor]
  set source [[$anchor_inst findITerm QN] getNet]
  set link [scan_link $source [scan_target $chain [expr { $index + 1 }]]]
  move_link $link [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $source
  touch $source
  dict set chains $chain [linsert $members [expr { $index + 1 }] $name]
  dict set chain_of $name $chain
  puts [format "eco: %s (%s) on clock leaf %s, after %s in chain %d, %.2f um away, %s" \
    $name $kind [$leaf getName] $anchor $chain [expr { double($anchor_distance) / $dbu }] \
    [expr { $same_leaf ? "on the same leaf" : "on another leaf" }]]
}

# chain listing of the revision
set new_count [llength $new_flops]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain order instance length"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set order 0
  foreach name $members {
    puts $listing "$chain $order $name [llength $members]"
    incr order
  }
  lappend lengths [llength $members]
  if { [llength $members] != [dict get $base_lengths $chain] } {
    puts "eco: chain $chain from [dict get $base_lengths $chain] to [llength $members] flops"
  }
}
close $listing

# The base chains differ in length by at most one. A revision keeps every base
# flop in its chain, and a chain grows only by the new flops that joined it, so
# the lengths may then differ by at most one plus the flops added or swept.
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
set allowed [expr { 1 + $new_count + $removed_flops }]
puts "eco: chain lengths $lengths, spread $spread, allowed $allowed\
  ($new_count flops added and $removed_flops swept)"
if { $spread > $allowed } {
  error "eco: chain lengths differ by $spread, more than $allowed"
}

# every net that the patch touched has exactly one driver if it has loads,
# and a net left with no pins at all goes
set dangling 0
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers + $loads == 0 } {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  } elseif { $drivers != 1 && $loads > 0 } {
    error "eco: net $name has $drivers drivers for $loads loads after the patch"
  } elseif { $loads == 0 } {
    incr dangling
    puts "eco: net $name drives nothing after the patch"
  }
}
puts "eco: [dict size $touched_nets] nets touched by the patch, $dangling drive nothing"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize
set changes [eco_changes]
puts "eco: after the patch $changes"
if { $place_only } {
  if { [grt::have_routes] } {
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
  }
  global_connect
  write_db $::env(RESULTS_DIR)/6_0_eco_place.odb
  puts "eco: placement trial written, repairs and detailed route skipped"
  exit
}

# slew and capacitance
set slew_margin [expr { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 10 }]
set cap_margin [expr { [env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 10 }]
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
set changes [eco_changes]
puts "eco: after slew repair $changes"

# Hold repair may add buffers up to what is left of the budget. Its limit is a
# share of all instances, so the count left is turned into that share.
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set left [expr { $budget - [dict get $changes total] }]
if { $left > 0 } {
  set share [expr { 100.0 * $left / [llength [$block getInsts]] }]
  log_cmd repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [format %.4f $share] -verbose
} else {
  puts "eco: no budget left for hold repair"
}

# delay cells where hold repair fell short
set delay_cell [expr { [env_var_exists_and_non_empty ECO_DELAY_CELL] ? $::env(ECO_DELAY_CELL) : "HB1xp67_ASAP7_75t_L" }]
set delay_setup_floor 50
set delay_cells 0
for { set round 1 } { $round <= 3 } { incr round } {
  set short {}
  foreach corner $::env(CORNERS) {
    lappend short {*}[hold_endpoints $corner $hold_margin]
  }
  set short [lsort -unique $short]
  set left [expr { $budget - [dict get [eco_changes] total] }]
  if { [llength $short] == 0 || $left <= 0 } {
    break
  }
  set inserted 0
  foreach pin_name $short {
    set pin [get_pins $pin_name]
    set setup_slack [get_property $pin slack_max]
    if { $inserted >= $left } {
      puts "eco: $pin_name left short of hold, the budget is spent"
      continue
    }
    if { $setup_slack < $delay_setup_floor } {
      puts "eco: $pin_name left short of hold, $setup_slack ps of setup slack"
      continue
    }
    incr delay_cells
    incr inserted
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -buffer_name eco_${revision}_delay_$delay_cells -net_name eco_${revision}_delay_net_$delay_cells
  }
  puts "eco: delay round $round, [llength $short] endpoints short, $inserted delay cells"
  if { $inserted == 0 } {
    break
  }
}
foreach corner $::env(CORNERS) {
  puts "eco: $corner has [llength [hold_endpoints $corner $hold_margin]] endpoints below the hold margin"
}

legalize
set changes [eco_changes]
puts "eco: after hold repair $changes"
if { [dict get $changes total] > $budget } {
  error "eco: [dict get $changes total] cells changed, over the budget of $budget"
}

# nets whose pins changed, and the nets of new and resized cells, lose their wires
set changed_nets $touched_nets
set eco_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base_masters $name] && [dict get $base_masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  lappend eco_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $base_pins $name] || [dict get $base_pins $name] ne [pin_names $net]) } {
    dict set changed_nets $name 1
  }
}
set unrouted 0
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [dict size $changed_nets] nets changed, $unrouted wires removed"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# The changed nets route against the fixed wiring of every other net, in
# scratch sessions cut to boxes around them (flow/eco_route.tcl), which also
# checks the result: changed nets routed without opens, held wires unchanged,
# antennas and design rules around the changed nets. A plain detailed_route
# reroutes the whole die from its first iteration on this design.
if { ![env_var_exists_and_non_empty ECO_ROUTE_DIR] } {
  set ::env(ECO_ROUTE_DIR) $::env(OBJECTS_DIR)/eco_route
}
# the new, resized and moved cells, whose neighbours' pin-access shapes the
# route looks at
file mkdir $::env(ECO_ROUTE_DIR)
set stream [open $::env(ECO_ROUTE_DIR)/cells.txt w]
puts $stream [join $eco_cells \n]
close $stream
set ::env(ECO_ROUTE_CELLS) $::env(ECO_ROUTE_DIR)/cells.txt
set eco_block $block
source [file join [file dirname [info script]] eco_route.tcl]
set block $eco_block

# fill and write
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set changes [eco_changes]
puts "eco: revision $revision, [dict get $expected added] cells added by the patch,\
  [dict get $expected removed] swept, [dict get $expected reconnected] pins reconnected,\
  $new_count flops in the chains, $delay_cells delay cells ($delay_cell)"
puts "eco: against the base $changes, budget $budget"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
