# The block's timing model of one corner against the block's own timing in the
# model's conditions: this corner's Liberty alone, the routed database with its
# extraction, the functional constraints without set_driving_cell (as
# flow/write_model.tcl writes the model), propagated clock, no derate and no
# clock uncertainty. It compares
#   - each listed output's clock-to-output arc (rise and fall), read at the
#     constraints' load plus the model's pin capacitance, with the latest
#     arrival at the port under the constraints' load,
#   - each listed input's setup and hold constraint (rise and fall) with the
#     period less the setup slack and the negated hold slack, for an input
#     delay of 0,
#   - the clock pin's min and max clock tree path with the earliest and latest
#     clock arrival at the registers' and memories' clock pins.
# A model written with several corners loaded carries the slow corner's
# clock-to-output at the fast one; this check reads the difference.
# Every compared figure prints as PASS or FAIL model; a port, arc or figure
# that cannot be read fails.
source [file dirname [info script]]/view_liberty.tcl

set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set model_lib $::env(MODEL_LIB)
set tolerance $::env(MODEL_TOLERANCE)
set outputs $::env(MODEL_OUTPUTS)
set inputs $::env(MODEL_INPUTS)
set output_load $::env(MODEL_OUTPUT_LOAD)
set failed 0

proc fail {text} {
  global failed
  puts "FAIL model $::corner: $text"
  set failed 1
}

set compared 0
set worst 0.0
set worst_what none
proc compare {what model measured} {
  if {![string is double -strict $model] || ![string is double -strict $measured]} {
    fail "$what: model '$model', block '$measured' not a number"
    return
  }
  set diff [expr {$measured - $model}]
  incr ::compared
  if {abs($diff) > abs($::worst)} {
    set ::worst $diff
    set ::worst_what $what
  }
  set line [format "%s: model %.2f ps, block %.2f ps, difference %+.2f ps" $what $model $measured $diff]
  if {abs($diff) > $::tolerance} {
    fail "$line, over $::tolerance ps"
  } else {
    puts "PASS model $::corner: $line"
  }
}

# the model's text
if {![file readable $model_lib]} {
  puts "FAIL model $corner: $model_lib cannot be read"
  exit 1
}
set in [open $model_lib]
set lib [read $in]
close $in

# the body of one pin group of the model, up to the next pin or bus group
proc pin_body {name} {
  set start [string first "pin(\"$name\") \{" $::lib]
  if {$start < 0} {
    return ""
  }
  set rest [string range $::lib [expr {$start + 1}] end]
  set end [string length $rest]
  foreach mark {"\n    pin(" "\n    bus(" "\n  \}"} {
    set at [string first $mark $rest]
    if {$at >= 0 && $at < $end} {
      set end $at
    }
  }
  return [string range $rest 0 $end]
}

# the timing group of a pin body with the given timing_type
proc timing_group {body type} {
  set mark "timing() \x7b"
  set start [string first $mark $body]
  while {$start >= 0} {
    set next [string first $mark $body [expr {$start + 1}]]
    set end [expr {$next < 0 ? [string length $body] : $next}]
    set group [string range $body $start [expr {$end - 1}]]
    if {[string first "timing_type : $type;" $group] >= 0} {
      return $group
    }
    set start $next
  }
  return ""
}

# the text between the quotes of the first KEY("...") after position start
proc quoted_after {text key start} {
  set at [string first "$key\(\"" $text $start]
  if {$at < 0} {
    return ""
  }
  set from [expr {$at + [string length $key] + 2}]
  set to [string first "\"" $text $from]
  return [string range $text $from [expr {$to - 1}]]
}

# the index and values of a table group NAME(template_1) of a timing group
proc table {group name} {
  set at [string first "$name\(template_1\)" $group]
  if {$at < 0} {
    return ""
  }
  set index [lmap x [split [quoted_after $group index_1 $at] ,] {string trim $x}]
  set values [lmap x [split [quoted_after $group values $at] ,] {string trim $x}]
  if {[llength $index] == 0 || [llength $index] != [llength $values]} {
    return ""
  }
  return [list $index $values]
}

# the one value of a scalar group NAME(scalar) of a timing group
proc scalar {group name} {
  set at [string first "$name\(scalar\)" $group]
  if {$at < 0} {
    return ""
  }
  return [string trim [quoted_after $group values $at]]
}

read_db $odb
load_view_liberty $corner $::env(PLATFORM_DIR)/lib/NLDM
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $odb].spef
# the model's arcs are nominal
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk] period]
# a full timing update first; with a SPEF read and no update, a pin property
# query crashed openroad on the routed database (flow/report_clock.tcl)
report_worst_slack -max

proc arrival {path_end} {
  if {$path_end eq ""} {
    return ""
  }
  set points [get_property $path_end points]
  return [get_property [lindex $points end] arrival]
}

# the value of a one-axis table at x, linear between its points and beyond its
# ends, as a timing engine reads it
proc table_at {index values x} {
  set n [llength $index]
  set i 0
  while {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# the model's output pin capacitance
proc pin_capacitance {body} {
  if {![regexp {capacitance : ([-0-9.eE]+);} $body -> value]} {
    return ""
  }
  return $value
}

# outputs: the latest arrival at the port with the constraints' load on it,
# against the model read where a chip's timing reads it, at that load plus the
# model's pin capacitance (the block's wire to the port, which write_timing_model
# gives as the pin's capacitance). The loads stay as the constraints set them,
# since the timing engine does not take a changed port load into a net with
# extracted parasitics in the same way (a port load above the net's extracted
# capacitance replaced the net).
set output_ports [get_ports $outputs]
if {[llength $output_ports] == 0} {
  fail "no output port matches $outputs"
}
foreach object $output_ports {
  set port [get_full_name $object]
  set body [pin_body $port]
  set group [timing_group $body rising_edge]
  set pin_cap [pin_capacitance $body]
  if {$group eq "" || $pin_cap eq ""} {
    fail "$port has no rising_edge arc or no capacitance in the model"
    continue
  }
  set load [expr {$output_load + $pin_cap}]
  foreach {edge arc} {rise cell_rise fall cell_fall} {
    set tab [table $group $arc]
    if {$tab eq ""} {
      fail "$port has no $arc table"
      continue
    }
    lassign $tab index values
    set end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    compare "$port $arc at [format %.2f $load] fF" [table_at $index $values $load] [arrival $end]
  }
}

# inputs: setup and hold constraint for an input delay of 0
set input_ports [get_ports $inputs]
if {[llength $input_ports] == 0} {
  fail "no input port matches $inputs"
}
set_input_delay 0 -clock clk $input_ports
foreach object $input_ports {
  set port [get_full_name $object]
  set body [pin_body $port]
  foreach {type delay} {setup_rising max hold_rising min} {
    set group [timing_group $body $type]
    if {$group eq ""} {
      fail "$port has no $type arc in the model"
      continue
    }
    foreach {edge constraint} {rise rise_constraint fall fall_constraint} {
      set model [scalar $group $constraint]
      set end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
      if {$end eq ""} {
        fail "$port $type $constraint: no path from the port"
        continue
      }
      set slack [get_property $end slack]
      if {$delay eq "max"} {
        set measured [expr {$period - $slack}]
      } else {
        set measured [expr {-$slack}]
      }
      compare "$port $type $constraint" $model $measured
    }
  }
}

# the clock pin: the earliest and latest rising clock arrival at the clock
# pins of the flops and memories (the clock gates belong to the tree)
set body [pin_body clk]
set low ""
set high ""
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {!([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {![regexp -nocase {^[rw]?clk$} [$mterm getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      fail "clock pin [$inst getName]/[$mterm getName] has no clock"
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "clock pin [$inst getName]/[$mterm getName] has no arrival"
      continue
    }
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
    incr count
  }
}
puts "model $corner: $count flop and memory clock pins"
foreach {type measured} [list min_clock_tree_path $low max_clock_tree_path $high] {
  set group [timing_group $body $type]
  if {$group eq ""} {
    fail "clk has no $type arc in the model"
    continue
  }
  compare "clk $type cell_rise" [scalar $group cell_rise] $measured
}

puts [format "model %s: %d figures compared, largest difference %+.2f ps (%s)" $corner $compared $worst $worst_what]
if {$failed} {
  puts "FAIL model $corner: [file tail $model_lib] does not match the block"
  exit 1
}
puts "PASS model $corner: [file tail $model_lib] matches the block within $tolerance ps"
