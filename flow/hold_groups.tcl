# Hold buffers of a final database grouped by where their chain starts and
# ends: the kind of the final load (as flow/hold_buffers.tcl sorts them), the
# unit of the chain's driver and the unit and pin of its first final load. A
# report for planning the hold-buffer work, not a check. Units come from the
# instance names: a lane's sub-unit (lane.u_fetch), a bank of the crossbar
# (xbar.u_bank_gen[5]), another named unit, "logic" for cells that synthesis
# left without a hierarchical name, and "port" for an input port. A load in
# "logic" is the first gate behind the buffers, not the path's endpoint.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc unit { name } {
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  if {[llength $parts] <= 1} {
    return logic
  }
  set top [lindex $parts 0]
  if {[string match u_lane_gen* $top] && [llength $parts] > 2} {
    return "lane.[lindex $parts 2]"
  }
  if {[string match u_bank_crossbar* $top] && [llength $parts] > 2} {
    return "xbar.[lindex $parts 1]"
  }
  return $top
}

proc is_hold_cell { name } {
  return [expr {[string match hold* $name] || [string match eco_*_delay_* $name]}]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell [$inst getName]]} {
    continue
  }
  incr total
  # the chain's driver: up through hold buffers
  set source unread
  set head $inst
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [input_net $head]
    if {$net eq "NULL"} {
      break
    }
    set drv [driver $net]
    if {$drv eq "NULL"} {
      set source [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
      break
    }
    if {[is_hold_cell [$drv getName]]} {
      set head $drv
      continue
    }
    set source [unit [$drv getName]]
    break
  }
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set loads [final_loads [$output getNet] 0]
    }
  }
  set kind other
  set sink none
  foreach load $loads {
    if {$load eq "port"} {
      set kind port
      set sink port
      break
    }
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
      set kind memory
      set sink [unit [$load_inst getName]]
      break
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      set kind scan
      set sink [unit [$load_inst getName]]
      break
    }
    set sink "[unit [$load_inst getName]]:[[$load getMTerm] getName]"
  }
  dict incr groups "$kind $source -> $sink"
}

set kinds [dict create]
set sources [dict create]
set rows {}
dict for {key count} $groups {
  lappend rows [list $count $key]
  dict incr kinds [lindex $key 0] $count
  dict incr sources "[lindex $key 0] from [lindex $key 1]" $count
}
puts "hold buffers $total"
foreach kind {scan memory port other} {
  puts [format "kind %-7s %5d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
set source_rows {}
dict for {key count} $sources {
  lappend source_rows [list $count $key]
}
foreach row [lsort -integer -decreasing -index 0 $source_rows] {
  puts [format "source %5d  %s" [lindex $row 0] [lindex $row 1]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "group %5d  %s" [lindex $row 0] [lindex $row 1]]
}
