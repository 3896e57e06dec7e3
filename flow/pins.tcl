set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# west stream: in the gap between triangle stores nearest the middle of the
# west edge, where the input decoder sits
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend stores [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set stores [lsort -integer -index 0 $stores]
set west_low [expr {$core_middle - 10}]
set west_high [expr {$core_middle + 10}]
set best $die_height
foreach lower [lrange $stores 0 end-1] upper [lrange $stores 1 end] {
  set low [expr {[lindex $lower 1] / double($dbu)}]
  set high [expr {[lindex $upper 0] / double($dbu)}]
  set distance [expr {abs(($low + $high) / 2 - $core_middle)}]
  if {$distance < $best} {
    set best $distance
    set west_low $low
    set west_high $high
  }
}
set_io_pin_constraint -pin_names [get_ports {in_valid in_data[*] in_ready}] \
  -region [format "left:%.3f-%.3f" $west_low $west_high]

# east stream and sideband: along the staging column
set east_low $die_height
set east_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set east_low [expr {min($east_low, [[$inst getBBox] yMin] / double($dbu))}]
    set east_high [expr {max($east_high, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set_io_pin_constraint -pin_names [get_ports {out_valid out_data[*] out_ready cp_status[*]}] \
  -region [format "right:%.3f-%.3f" $east_low $east_high]

# clocks at the middle of the south edge, reset, mode and scan along it
set die_width [expr {[$die dx] / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports {clk scan_clk}] \
  -region [format "bottom:%.3f-%.3f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}] \
  -region bottom:*
