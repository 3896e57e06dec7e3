source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed design of the base variant
set base_dir $::env(ECO_BASE_DIR)
log_cmd read_db $base_dir/6_final.odb
log_cmd read_sdc $base_dir/6_final.sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the flow extracts once, with the platform's one rule set, and every corner
# reads that file; without it the base is extracted here first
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

source [file join [file dirname [info script]] eco_timing.tcl]

proc cell_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# counts new cells and those whose master changed against an earlier listing
proc count_changes { block before } {
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr added
    } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
  return [list $added $resized]
}

report_eco before

# The repairs run on ECO_REPAIR_THREADS threads where that is set, so that they
# repeat a repair trial on that many threads, and the route on the session's.
set session_threads [thread_count]
if { [env_var_exists_and_non_empty ECO_REPAIR_THREADS] } {
  set_thread_count $::env(ECO_REPAIR_THREADS)
  puts "eco: repairs on $::env(ECO_REPAIR_THREADS) threads"
}

# placement and connectivity before the edits
remove_fillers
set base_masters [cell_masters $block]
foreach inst [$block getInsts] {
  set base_location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set base_pins([$net getName]) [expr { [$net getITermCount] + [$net getBTermCount] }]
}

log_cmd global_route -start_incremental

# the cells that the round's start had changed against the frozen database
# ("kind name" a line, from flow/eco_count.tcl)
set patch_kind [dict create]
if { [env_var_exists_and_non_empty ECO_PATCH_CHANGES] } {
  set stream [open $::env(ECO_PATCH_CHANGES)]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 2 || [lindex $line 0] ni {added removed resized moved} } {
      error "eco: unreadable line in $::env(ECO_PATCH_CHANGES): $line"
    }
    dict set patch_kind [lindex $line 1] [lindex $line 0]
  }
  close $stream
}

# Placement of changed cells on the worst paths, where ECO_REPLACE_PATHS is
# set: the patch placed each new cell from its connections before any timing,
# and a reused spare or a resized base cell stays where it was, so a path
# through them can run back and forth across the die (run 11: eco1's worst
# path at SS crossed about 600 um between its 24 stages). The worst
# ECO_REPLACE_PATHS paths at the first corner, one per endpoint and below
# ECO_REPLACE_SLACK ps by the extraction, are taken from their start; each
# combinational cell on them that the round's start had already changed
# (ECO_PATCH_CHANGES: added, resized or moved, so that a move costs nothing
# more against the frozen database) goes to the median of its pins' far ends,
# where its two neighbours on the path count twice, or halfway between them
# where they are its only connections. Cells already placed on an earlier path
# stay, moves under 5 um are left out, and only the moved cells are then
# legalized, with every other cell locked. A trial on eco1's third round
# (placement estimate, 6 paths) moved 11 cells and raised the worst of those
# endpoints from +37.4 to +103.8 ps, with the design's worst slack by that
# estimate unchanged.
proc path_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" || $db_pin eq "" } {
      continue
    }
    set inst [$db_pin getInst]
    if { [llength $cells] == 0 || [lindex $cells 0] ne $inst } {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}
proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc median_of { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}
set replaced {}
if { [env_var_exists_and_non_empty ECO_REPLACE_PATHS] } {
  if { ![env_var_exists_and_non_empty ECO_PATCH_CHANGES] } {
    error "eco: ECO_REPLACE_PATHS needs ECO_PATCH_CHANGES, the cells that may move"
  }
  set replace_slack [expr { [env_var_exists_and_non_empty ECO_REPLACE_SLACK] ? $::env(ECO_REPLACE_SLACK) : 20 }]
  set first_corner [lindex $::env(CORNERS) 0]
  set dbu [$block getDbUnitsPerMicron]
  set path_ends [find_timing_paths -path_delay max -corner $first_corner -slack_max $replace_slack \
    -group_path_count $::env(ECO_REPLACE_PATHS) -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    puts "eco replace: no path below $replace_slack ps at $first_corner, nothing moves"
  }
  set visited [dict create]
  foreach path_end $path_ends {
    puts [format "eco replace: path to %s, %.1f ps" [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }]]
    set cells [path_cells $path_end]
    for { set index 1 } { $index < [llength $cells] - 1 } { incr index } {
      set inst [lindex $cells $index]
      set name [$inst getName]
      if { [dict exists $visited $name] || [[$inst getMaster] isSequential]
           || ![dict exists $patch_kind $name] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      dict set visited $name 1
      set before [lindex $cells [expr { $index - 1 }]]
      set after [lindex $cells [expr { $index + 1 }]]
      set xs {}
      set ys {}
      foreach neighbour [list $before $after] {
        lassign [cell_center $neighbour] x y
        lappend xs $x $x
        lappend ys $y $y
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst in [list $inst $before $after] } {
            continue
          }
          # a sink's driver, or a driver's sinks
          if { [$iterm isOutputSignal] || [$other isOutputSignal] } {
            lassign [cell_center $other_inst] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if { [llength $xs] == 4 } {
        set target_x [expr { ([lindex $xs 0] + [lindex $xs 2]) / 2 }]
        set target_y [expr { ([lindex $ys 0] + [lindex $ys 2]) / 2 }]
      } else {
        set target_x [median_of $xs]
        set target_y [median_of $ys]
      }
      lassign [cell_center $inst] x y
      if { abs($target_x - $x) + abs($target_y - $y) < 5 * $dbu } {
        continue
      }
      set master [$inst getMaster]
      $inst setOrient R0
      $inst setLocation [expr { $target_x - [$master getWidth] / 2 }] [expr { $target_y - [$master getHeight] / 2 }]
      lappend replaced $inst
      puts [format "eco replace: %s from (%.1f, %.1f) to (%.1f, %.1f)" $name [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }] [expr { $target_x / double($dbu) }] [expr { $target_y / double($dbu) }]]
    }
  }
  if { [llength $replaced] > 0 } {
    set held {}
    foreach inst [$block getInsts] {
      if { $inst ni $replaced && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco replace: [llength $replaced] cells moved on [llength $path_ends] paths"
}

# Clock pins over ECO_CLOCK_SLEW ps by the extraction, where that is set: the
# tree builder can leave a leaf buffer tens of um from some of its sinks (run
# 18: leaves of lane 2's fetch unit with sinks 40 to 85 um away, and the delay
# stage in front of a memory), and those far sinks then miss sign-off's clock
# slew limit. For each buffer that drives such pins, the sinks over the limit
# and every other sink of its net that lies nearer their mean than the buffer
# form a far group. Where the far group is only part of the net, a new buffer
# of the same cell, fed from the buffer's own input net, drives the far group
# from the group's mean, and the buffer keeps its near sinks where it stands.
# Where the far group is the whole net (the delay stage of a memory), the
# buffer moves to the group's mean (a memory's pin, not the memory's middle).
# New and moved buffers are legalized with every other cell locked, and the
# round's route takes their nets. Moving a shared leaf to its far sinks
# instead (run 18's third round) cleared the far pins but gave the near ones
# the long wire, one of them at 81.2 ps, and raised FF skew from 48.6 to
# 68.8 ps; the split leaves every existing sink with a wire no longer than it
# had.
proc pin_slew_ps { pin } {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach rf {rise fall} {
    set value [$vertex slew $rf max]
    if { $value > $slew } {
      set slew $value
    }
  }
  # the vertex gives seconds
  return [expr { $slew < 1e-6 ? $slew * 1e12 : $slew }]
}
# a sink's place: a memory's pin, else the cell's middle
proc sink_center { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [cell_center [$iterm getInst]]
}
proc mean_center { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [sink_center $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { round($sum_x / double([llength $iterms])) }] [expr { round($sum_y / double([llength $iterms])) }]]
}
set clock_prefix [expr { [env_var_exists_and_non_empty ECO_CELL_PREFIX] ? $::env(ECO_CELL_PREFIX) : "eco_hold" }]
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  set clock_limit $::env(ECO_CLOCK_SLEW)
  set clock_drivers [dict create]
  set clock_worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew_ps $pin]
    if { $slew > $clock_worst } {
      set clock_worst $slew
    }
    if { $slew <= $clock_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
        if { [[$driver getMaster] getName] ni {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} } {
          error "eco clock: [get_full_name $pin] at [format %.1f $slew] ps is driven by [$driver getName] ([[$driver getMaster] getName]), which is no clock buffer"
        }
        dict lappend clock_drivers [$driver getName] $iterm
        puts [format "eco clock: %s %.1f ps, driven by %s" [get_full_name $pin] $slew [$driver getName]]
      }
    }
  }
  puts [format "eco clock: worst clock pin slew %.1f ps, %d drivers with pins over the limit of %s ps" \
    $clock_worst [dict size $clock_drivers] $clock_limit]
  set dbu [$block getDbUnitsPerMicron]
  set clock_new {}
  set clock_moved {}
  set split_count 0
  dict for {name far} $clock_drivers {
    set driver [$block findInst $name]
    set out_net {}
    set in_net {}
    foreach iterm [$driver getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set out_net [$iterm getNet]
        set out_term [[$iterm getMTerm] getName]
      } elseif { [$iterm isInputSignal] } {
        set in_net [$iterm getNet]
        set in_term [[$iterm getMTerm] getName]
      }
    }
    lassign [mean_center $far] far_x far_y
    lassign [cell_center $driver] x y
    set sinks {}
    set group {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] eq $driver } {
        continue
      }
      lappend sinks $iterm
      lassign [sink_center $iterm] sx sy
      if { $iterm in $far
           || abs($sx - $far_x) + abs($sy - $far_y) < abs($sx - $x) + abs($sy - $y) } {
        lappend group $iterm
      }
    }
    lassign [mean_center $group] target_x target_y
    set master [$driver getMaster]
    if { [llength $group] == [llength $sinks] } {
      $driver setOrient R0
      $driver setLocation [expr { $target_x - [$master getWidth] / 2 }] [expr { $target_y - [$master getHeight] / 2 }]
      lappend replaced $driver
      lappend clock_moved $driver
      puts [format "eco clock: %s from (%.1f, %.1f) to (%.1f, %.1f), all %d sinks, %d over the limit" $name \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [expr { $target_x / double($dbu) }] [expr { $target_y / double($dbu) }] [llength $sinks] [llength $far]]
      continue
    }
    incr split_count
    set new_name ${clock_prefix}_clock_$split_count
    set new_net [odb::dbNet_create $block ${clock_prefix}_clock_net_$split_count]
    $new_net setSigType CLOCK
    if { [$out_net getNonDefaultRule] ne "NULL" } {
      $new_net setNonDefaultRule [$out_net getNonDefaultRule]
    }
    set buffer [odb::dbInst_create $block $master $new_name]
    [$buffer findITerm $in_term] connect $in_net
    [$buffer findITerm $out_term] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setOrient R0
    $buffer setLocation [expr { $target_x - [$master getWidth] / 2 }] [expr { $target_y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    lappend replaced $buffer
    lappend clock_new $buffer
    puts [format "eco clock: %s (%s) at (%.1f, %.1f) takes %d of %s's %d sinks, %d of them over the limit;\
      %s stays at (%.1f, %.1f)" $new_name [$master getName] \
      [expr { $target_x / double($dbu) }] [expr { $target_y / double($dbu) }] [llength $group] $name \
      [llength $sinks] [llength $far] $name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  if { [llength $clock_new] + [llength $clock_moved] > 0 } {
    set held {}
    foreach inst [$block getInsts] {
      if { $inst ni $replaced && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst [concat $clock_new $clock_moved] {
      lassign [cell_center $inst] x y
      puts [format "eco clock: %s legalized at (%.1f, %.1f)" [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  puts "eco clock: [llength $clock_new] buffers added, [llength $clock_moved] moved"
}

# nets that the repairs change are estimated from their placement and the
# others keep the extracted parasitics; with the routed source, repair_design
# stops on nets whose stored guides miss a pin (RSZ-0074)
est::set_parasitics_src placement

# slew and capacitance
set slew_margin [expr { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 10 }]
set cap_margin [expr { [env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 10 }]
set step_masters [cell_masters $block]
# Slew repair runs only where the extraction shows a violation, because the
# repair times every net from its placement. On eco2's second round that
# estimate put one net over the limit that the extraction passes, and its
# buffer went over the spent budget (run 12).
if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
  log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
} else {
  puts "eco: no slew or capacitance violation by the extraction, slew repair skipped"
}
lassign [count_changes $block $step_masters] slew_buffers slew_resized

# Setup, where ECO_SETUP_MARGIN is set: the timing round on a routed
# revision, whose patch has had no setup repair. The margin is in the
# constraints' time unit (ps).
set setup_buffers 0
set setup_resized 0
# The repair times a net that it touches from its placement, and on eco1 that
# estimate read 38 ps better than the extraction at the worst endpoints (run
# 11), so a round that resized cells on long nets came out of its route far
# below the slack that the repair reported. With ECO_SETUP_PASSES above 1, each
# pass of setup repair is followed by the extraction read again, which gives
# every net whose wire stands (those of resized cells among them) its
# extracted parasitics back, and the passes stop once the worst setup slack so
# read reaches ECO_SETUP_TARGET. The nets of new cells keep their estimate.
# A round that moves cells (ECO_SETUP_MARGIN off) repairs no setup, since the
# repair would time the moved cells' nets by their old wires.
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] && $::env(ECO_SETUP_MARGIN) ne "off" } {
  set step_masters [cell_masters $block]
  set setup_passes [expr { [env_var_exists_and_non_empty ECO_SETUP_PASSES] ? $::env(ECO_SETUP_PASSES) : 1 }]
  set setup_target [expr { [env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 0 }]
  set first_corner [lindex $::env(CORNERS) 0]
  # further options of repair_timing (ECO_SETUP_ARGS). A pin swap leaves the
  # extraction of its nets unreadable (STA-1651), so that they keep the
  # estimate: a round that reads the extraction again skips pin swaps.
  set setup_args [expr { [env_var_exists_and_non_empty ECO_SETUP_ARGS] ? $::env(ECO_SETUP_ARGS) : "" }]
  # With ECO_SIZE_ONLY set, setup repair only resizes cells that the round's
  # start had already changed, which costs nothing more against the frozen
  # database: every other cell is held by dont_touch, and the repair adds no
  # buffer and clones no gate.
  set size_held {}
  if { [env_var_exists_and_non_empty ECO_SIZE_ONLY] } {
    if { [dict size $patch_kind] == 0 } {
      error "eco: ECO_SIZE_ONLY needs ECO_PATCH_CHANGES, the cells that may be resized"
    }
    foreach inst [$block getInsts] {
      if { ![dict exists $patch_kind [$inst getName]] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend size_held $inst
      }
    }
    lappend setup_args -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    puts "eco: setup repair resizes only cells that the start changed, [llength $size_held] other cells held"
  }
  for { set pass 1 } { $pass <= $setup_passes } { incr pass } {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 2000 {*}$setup_args -verbose
    puts [format "eco setup pass %d: worst setup slack %.1f ps as the repair times it" $pass \
      [sta::worst_slack -max -corner $first_corner]]
    if { $setup_passes == 1 } {
      break
    }
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $base_spef
    }
    set restored [sta::worst_slack -max -corner $first_corner]
    puts [format "eco setup pass %d: worst setup slack %.1f ps with the extraction read again, target %s ps,\
      %s" $pass $restored $setup_target [count_changes $block $step_masters]]
    if { $restored >= $setup_target } {
      break
    }
  }
  # a held cell that the repair resized all the same gets its master back, so
  # that the round costs nothing; run 12 set none back
  foreach inst $size_held {
    $inst setDoNotTouch 0
    set master [dict get $step_masters [$inst getName]]
    if { [[$inst getMaster] getName] ne $master } {
      puts "eco: [$inst getName] was resized to [[$inst getMaster] getName] though held, set back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  lassign [count_changes $block $step_masters] setup_buffers setup_resized
  foreach corner $::env(CORNERS) {
    puts [format "eco after setup repair %s: worst setup slack %.1f ps, setup TNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  }
}

# hold, with the library's delay cells where HOLD_DELAY_CELLS names them
# (flow/hold_repair.tcl)
source [file join [file dirname [info script]] hold_repair.tcl]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set step_masters [cell_masters $block]
repair_hold_delay_cells log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

# chains of hold buffers merged into delay cells and spare ones removed, on the
# base's round only (flow/hold_chains.tcl), then the repair again for what
# that leaves short
if { [env_var_exists_and_non_empty ECO_HOLD_CHAINS] } {
  source [file join [file dirname [info script]] hold_chains.tcl]
  hold_chains_merge $block $::env(HOLD_CHAIN_SETUP_FLOOR)
  hold_buffers_trim $block $::env(HOLD_TRIM_SLACK)
  repair_hold_delay_cells log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
}
lassign [count_changes $block $step_masters] hold_buffers hold_resized

# repair_timing leaves some endpoints short (RSZ-0064); each gets a delay cell
# ahead of it, as long as its setup slack can take the cell
set delay_cell [expr { [env_var_exists_and_non_empty ECO_DELAY_CELL] ? $::env(ECO_DELAY_CELL) : "HB1xp67_ASAP7_75t_L" }]
# the names of the delay cells; a revision's round takes a prefix of its own,
# since the frozen base holds cells of the base's round
set prefix [expr { [env_var_exists_and_non_empty ECO_CELL_PREFIX] ? $::env(ECO_CELL_PREFIX) : "eco_hold" }]
set delay_setup_floor 50
set delay_cells 0
for { set round 1 } { $round <= 3 } { incr round } {
  set short {}
  foreach corner $::env(CORNERS) {
    lappend short {*}[hold_endpoints $corner $hold_margin]
  }
  set short [lsort -unique $short]
  if { [llength $short] == 0 } {
    break
  }
  set inserted 0
  foreach pin_name $short {
    set pin [get_pins $pin_name]
    set setup_slack [get_property $pin slack_max]
    if { $setup_slack < $delay_setup_floor } {
      puts "eco: $pin_name left short of hold, $setup_slack ps of setup slack"
      continue
    }
    incr delay_cells
    incr inserted
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -buffer_name ${prefix}_delay_$delay_cells -net_name ${prefix}_delay_net_$delay_cells
  }
  puts "eco: delay round $round, [llength $short] endpoints short, $inserted delay cells"
  if { $inserted == 0 } {
    break
  }
}
foreach corner $::env(CORNERS) {
  puts "eco: $corner has [llength [hold_endpoints $corner $hold_margin]] endpoints below the hold margin"
}

# The cost of the round against the frozen database, where ECO_PATCH_CHANGES
# lists the changed cells of the round's start (the patch or the round before)
# against that database ("kind name" a line, from flow/eco_count.tcl): a new
# cell counts one, a resized or removed cell of the frozen database one unless
# the start had changed it already, and a removed cell that the start added
# gives one back. The round stops before its route when the cost is over
# ECO_BUDGET_LEFT, what the start left of the budget.
if { [env_var_exists_and_non_empty ECO_PATCH_CHANGES] } {
  set cost 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if { ![dict exists $base_masters $name] } {
      incr cost
      puts "eco cost: $name added ([[$inst getMaster] getName])"
    } elseif { [dict get $base_masters $name] ne [[$inst getMaster] getName] && ![dict exists $patch_kind $name] } {
      incr cost
      puts "eco cost: $name resized from [dict get $base_masters $name] to [[$inst getMaster] getName]"
    }
  }
  dict for {name master} $base_masters {
    if { [dict exists $present $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
      continue
    }
    if { ![dict exists $patch_kind $name] } {
      incr cost
      puts "eco cost: $name removed"
    } elseif { [dict get $patch_kind $name] eq "added" } {
      incr cost -1
    }
  }
  set left [expr { [env_var_exists_and_non_empty ECO_BUDGET_LEFT] ? $::env(ECO_BUDGET_LEFT) : 300 }]
  puts "eco: the round changes $cost cells against the frozen database, $left left by the patch"
  if { $cost > $left } {
    error "eco: the round's $cost changed cells are over the $left that the patch left of the budget"
  }
}

set_thread_count $session_threads

# legalize only new, resized and moved cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base_masters $name]
       && [dict get $base_masters $name] eq [[$inst getMaster] getName]
       && $base_location($name) eq [$inst getLocation]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins were added, removed, resized or moved lose their wires
set changed_nets [dict create]
set moved 0
set eco_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base_masters $name] } {
    if { [dict get $base_masters $name] eq [[$inst getMaster] getName]
         && $base_location($name) eq [$inst getLocation] } {
      continue
    }
    if { $base_location($name) ne [$inst getLocation] } {
      incr moved
    }
  }
  lappend eco_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![info exists base_pins($name)]
       || $base_pins($name) != [$net getITermCount] + [$net getBTermCount] } {
    dict set changed_nets $name $net
  }
}
set unrouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $moved existing cells moved, [dict size $changed_nets] nets changed, $unrouted wires removed"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# The changed nets route against the fixed wiring of every other net, in
# scratch sessions cut to boxes around them (flow/eco_route.tcl), which also
# checks the result: changed nets routed without opens, held wires unchanged,
# antennas and design rules around the changed nets. A plain detailed_route
# here rerouted the whole die from its first iteration (run 7b: 69 minutes an
# iteration at 37.3 GB) and stopped on a pin that the round had not touched
# (DRT-1231).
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

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# what was added
set delay_count 0
foreach inst [$block getInsts] {
  if { [string match ${prefix}_delay_* [$inst getName]] } {
    incr delay_count
  }
}
lassign [count_changes $block $base_masters] added resized
puts "eco: slew buffers $slew_buffers, slew resized $slew_resized, setup buffers $setup_buffers,\
  setup resized $setup_resized, hold buffers $hold_buffers,\
  hold resized $hold_resized, delay cells $delay_count ($delay_cell)"
puts "eco: $added cells added and $resized resized in all, fillers excluded"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
