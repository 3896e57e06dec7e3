# Hold repair with the library's delay cells. The platform's dont-use list
# (*xp*) bars the HB delay cells with the other xp67 cells, so repair_timing
# strings BUFx2_ASAP7_75t_L buffers of 12 to 14 ps at FF, two to five in a row
# on 1,341 of the frozen base's 3,740 chains (run 16). Here the cells of
# HOLD_DELAY_CELLS are freed for one hold repair only, and repair_timing takes
# among them the one that gives the most hold delay for its area. Where that
# cell does not fit an endpoint's setup slack, the endpoint is left short, and
# a second hold repair with the delay cells barred again places buffers there.
# Setup repair and slew repair never see the delay cells. With
# HOLD_DELAY_CELLS empty, the repair is the stock one.

# the masters of the hold cells (named hold*) and how many of each
proc hold_cell_masters { block } {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  return $counts
}

# args: the command that repairs hold, such as repair_timing_helper -hold
proc repair_hold_delay_cells { args } {
  set block [ord::get_db_block]
  set cells {}
  if { [info exists ::env(HOLD_DELAY_CELLS)] } {
    set cells $::env(HOLD_DELAY_CELLS)
  }
  if { [llength $cells] == 0 } {
    {*}$args
    puts "hold repair: hold cells by master [hold_cell_masters $block]"
    return
  }
  # every corner's library holds each cell
  set lib_cells {}
  foreach cell $cells {
    set found [get_lib_cells -quiet $cell]
    if { [llength $found] == 0 } {
      error "hold repair: no library cell $cell (HOLD_DELAY_CELLS)"
    }
    lappend lib_cells {*}$found
  }
  unset_dont_use $lib_cells
  {*}$args
  set_dont_use $lib_cells
  puts "hold repair: after the pass with delay cells, hold cells by master [hold_cell_masters $block]"
  {*}$args
  puts "hold repair: after the pass with buffers, hold cells by master [hold_cell_masters $block]"
}
