read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set limit $::env(HOLD_BUFFER_LIMIT)

# Repair names its hold buffers hold<N>, and the ECO rounds name the delay
# cells that they add for hold <prefix>_delay_<N> (eco_hold_delay_1,
# eco_eco1_r1_delay_1). Each is sorted by the pin that its chain of hold
# cells finally drives: a scan input, a memory input, an output port or any
# other functional pin.
proc is_hold_cell { name } {
  return [expr {[string match hold* $name] || [string match eco_*_delay_* $name]}]
}

proc final_loads { net depth } {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold_cell [$inst getName]] && $depth < 100} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[final_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads port
  }
  return $loads
}

set counts [dict create scan 0 memory 0 port 0 other 0 unloaded 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell [$inst getName]]} {
    continue
  }
  incr total
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set loads [final_loads [$output getNet] 0]
    }
  }
  set kind [expr {[llength $loads] ? "other" : "unloaded"}]
  foreach load $loads {
    if {$load eq "port"} {
      set kind port
      break
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      set kind memory
      break
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      set kind scan
      break
    }
  }
  dict incr counts $kind
}

puts "hold buffers $total: scan links [dict get $counts scan], memory inputs [dict get $counts memory],\
  output ports [dict get $counts port], other functional paths [dict get $counts other],\
  unloaded [dict get $counts unloaded]"
if {[dict get $counts unloaded]} {
  puts "FAIL hold-buffers: [dict get $counts unloaded] hold buffers drive nothing"
  exit 1
}
if {$total >= $limit} {
  puts "MISS hold-buffers $total hold buffers, limit below $limit (scan links [dict get $counts scan],\
    memory inputs [dict get $counts memory], output ports [dict get $counts port], other [dict get $counts other])"
  exit 1
}
puts "PASS hold-buffers $total hold buffers, limit below $limit"
