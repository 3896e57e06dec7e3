# Chains of hold buffers become one or two delay cells. Repair strings
# BUFx2_ASAP7_75t_L cells (12 to 14 ps each at FF), because the platform's
# dont-use list bars the library's delay cells along with its other xp67
# cells. A delay cell gives the delay of two or three of those buffers in one
# cell: HB3xp67 27 to 31 ps and HB4xp67 32 to 40 ps at FF, at a load of 0.7 to
# 1.4 fF. Their slow-corner delay is 10 to 15 ps longer than that of the
# buffers that they replace, so a chain is left as it is where its end has
# less than HOLD_CHAIN_SETUP_FLOOR ps of setup slack. The first cell of a
# chain keeps its name and takes the delay cell, at the chain's middle; the
# others go. The hold repair that follows makes up any shortfall.
proc hold_chain_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# the one hold buffer that the output of inst drives, where that is its only load
proc hold_chain_next { inst } {
  set output [hold_chain_output $inst]
  if { $output eq "NULL" } {
    return NULL
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [$net getBTermCount] == 0 && [string match hold* [[lindex $loads 0] getName]] } {
    return [lindex $loads 0]
  }
  return NULL
}

# The output of kept takes over the output net of last, and the cells from
# after kept to last go with their nets. This is done by connection and not by
# remove_buffers, whose net merge the incremental global router of the round
# cannot follow (GRT-0703).
proc hold_chain_bypass { kept last } {
  set block [ord::get_db_block]
  set final_net [[hold_chain_output $last] getNet]
  set inst [hold_chain_next $kept]
  set kept_output [hold_chain_output $kept]
  set first_net [$kept_output getNet]
  $kept_output disconnect
  set gone {}
  while { $inst ne "NULL" } {
    lappend gone $inst
    if { $inst eq $last } {
      break
    }
    set inst [hold_chain_next $inst]
  }
  set nets [list $first_net]
  foreach inst $gone {
    set output [hold_chain_output $inst]
    if { $inst ne $last } {
      lappend nets [$output getNet]
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  $kept_output connect $final_net
  foreach net $nets {
    if { [$net getITermCount] + [$net getBTermCount] != 0 } {
      error "hold chains: net [$net getName] still has pins after its chain was bypassed"
    }
    odb::dbNet_destroy $net
  }
}

proc hold_chains_merge { block setup_floor } {
  set cells_by_length {
    2 {HB3xp67_ASAP7_75t_L}
    3 {HB4xp67_ASAP7_75t_L}
    4 {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    5 {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  }

  # linear chains, each from a hold buffer that no single-load hold buffer drives
  set followers [dict create]
  set chains {}
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      set next [hold_chain_next $inst]
      if { $next ne "NULL" } {
        dict set followers [$next getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] || [dict exists $followers [$inst getName]] } {
      continue
    }
    set chain [list $inst]
    set next [hold_chain_next $inst]
    while { $next ne "NULL" } {
      lappend chain $next
      set next [hold_chain_next $next]
    }
    if { [llength $chain] >= 2 } {
      lappend chains $chain
    }
  }

  set merged 0
  set held 0
  set names {}
  set moves {}
  set rewires {}
  foreach chain $chains {
    set length [llength $chain]
    set last [lindex $chain end]
    set last_output [hold_chain_output $last]
    set setup_slack [get_property [get_pins [$last getName]/[[$last_output getMTerm] getName]] slack_max]
    if { $setup_slack < $setup_floor } {
      incr held
      continue
    }
    set masters [dict get $cells_by_length [expr { min($length, 5) }]]

    # the chain's middle
    set x 0
    set y 0
    foreach inst $chain {
      set box [$inst getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach inst [lrange $chain 0 [expr { [llength $masters] - 1 }]] master $masters {
      lappend moves [list [$inst getName] $master [expr { $x / $length }] [expr { $y / $length }]]
    }
    foreach inst [lrange $chain [llength $masters] end] {
      lappend names [$inst getName]
    }
    lappend rewires [list [[lindex $chain [expr { [llength $masters] - 1 }]] getName] [$last getName]]
    incr merged
  }

  foreach move $moves {
    lassign $move name master x y
    replace_cell [get_cells $name] $master
    set inst [$block findInst $name]
    set db_master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr { $x - [$db_master getWidth] / 2 }] [expr { $y - [$db_master getHeight] / 2 }]
  }
  foreach rewire $rewires {
    lassign $rewire kept_name last_name
    hold_chain_bypass [$block findInst $kept_name] [$block findInst $last_name]
  }
  puts "hold chains: [llength $chains] chains of two or more hold buffers, $merged merged into\
    [llength $moves] delay cells, [llength $names] buffers removed, $held held for setup slack under $setup_floor ps"
}

# A single hold buffer whose output still has HOLD_TRIM_SLACK ps of hold slack
# at every corner goes, and its loads join its input net: the route lengthened
# its path after repair had judged it by the placement, and the buffer's own
# 12 to 14 ps at FF are no longer needed. A buffer that drives a port stays.
proc hold_buffers_trim { block slack_floor } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L" } {
      continue
    }
    set output [hold_chain_output $inst]
    if { $output eq "NULL" || [[$output getNet] getBTermCount] > 0 } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_min]
    if { $slack < $slack_floor } {
      continue
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    if { $input_net eq "NULL" } {
      continue
    }
    set output_net [$output getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        $iterm disconnect
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "hold chains: $removed single hold buffers removed with $slack_floor ps of hold slack or more"
}
