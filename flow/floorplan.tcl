set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc on_site {x} {
  global x0 site_width
  return [expr {$x0 + round(($x - $x0) / $site_width) * $site_width}]
}

proc on_row {y} {
  global y0 row_height
  return [expr {$y0 + floor(($y - $y0) / $row_height + 1e-6) * $row_height}]
}

# a macro sits on a row boundary where its M4 pins also land on the M4 tracks,
# the nearest such spot to the one asked for, and at least margin from the
# north and south edges
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_step
set m4_origin [microns $m4_origin]
set m4_step [microns $m4_step]

proc place_on_grid {inst x y orientation {margin 0}} {
  global y0 y1 row_height m4_origin m4_step
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
  set height [microns [$master getHeight]]
  set start [expr {round(($y - $y0) / $row_height)}]
  for {set step 0} {$step < 100} {incr step} {
    foreach direction {-1 1} {
      set candidate [expr {$y0 + ($start + $direction * $step) * $row_height}]
      set offset [expr {fmod($candidate + $pin_centre - $m4_origin + 1e-6, $m4_step)}]
      if {$offset < 2e-6 && $candidate >= $y0 + $margin - 1e-6 && $candidate + $height <= $y1 - $margin + 1e-6} {
        place_macro -macro_name [$inst getName] -location [list $x $candidate] -orientation $orientation -exact
        return
      }
    }
  }
  utl::error FLW 913 "no row and track position for [$inst getName] near $y"
}

# memories, by master
foreach role {store stack bank staging} {
  set found($role) {}
}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend found(store) [list [$inst getName] $inst] }
    fakeregfile_64x64 { lappend found(stack) [list [$inst getName] $inst] }
    fakeram_256x64 { lappend found(bank) [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend found(staging) [list [$inst getName] $inst] }
  }
}
foreach role {store stack bank staging} {
  set $role [lmap pair [lsort -dictionary -index 0 $found($role)] {lindex $pair 1}]
  set master [[lindex [set $role] 0] getMaster]
  set width($role) [microns [$master getWidth]]
  set height($role) [microns [$master getHeight]]
}

set lanes [llength $store]
if {[llength $stack] != $lanes || [llength $bank] != 8 || [llength $staging] != 4} {
  utl::error FLW 910 "expected one store and one stack a lane, 8 banks and 4 staging banks"
}
set channel $::env(MIN_CHANNEL)

# triangle stores, in one column if they fit, else two columns with a channel
# twice the minimum, since the west column's pins face into it
set store_columns 1
if {$lanes * $height(store) + ($lanes - 1) * $channel > $core_height} {
  set store_columns 2
}
set store_rows [expr {($lanes + $store_columns - 1) / $store_columns}]
set store_channel [expr {2 * $channel}]
set store_east [expr {$x0 + $store_columns * $width(store) + ($store_columns - 1) * $store_channel}]

# logic columns: lane logic, lane to bank field, emit queues, packer
set fixed [expr {$store_east - $x0 + $width(stack) + 2 * $width(bank) + $::env(BANK_CHANNEL) + $width(staging)}]
set extra_width [expr {$core_width - $fixed - 4 * $channel}]
if {$extra_width < 0} {
  utl::error FLW 911 "core width $core_width um leaves no room for four logic columns of $channel um"
}
foreach {column share} {lane 0.3 fetch 0.3 emit 0.2 packer 0.2} {
  set logic($column) [expr {$channel + $share * $extra_width}]
}

set x_stack [on_site [expr {$store_east + $logic(lane)}]]
set x_bank_west [on_site [expr {$x_stack + $width(stack) + $logic(fetch)}]]
set x_bank_east [on_site [expr {$x_bank_west + $width(bank) + $::env(BANK_CHANNEL)}]]
set x_staging [on_site [expr {$x_bank_east + $width(bank) + $logic(emit)}]]

# rows of a column are flush with the north and south edges, gaps spread evenly
proc row_gap {count size} {
  global core_height
  if {$count < 2} {
    return 0.0
  }
  return [expr {($core_height - $count * $size) / ($count - 1)}]
}

set store_gap [row_gap $store_rows $height(store)]
set bank_gap [row_gap 4 $height(bank)]
set staging_gap [expr {($core_height - 4 * $height(staging)) / 5}]
foreach {name gap} [list store $store_gap bank $bank_gap staging $staging_gap] {
  if {$gap < $channel && !($name eq "store" && $store_rows == 1)} {
    utl::error FLW 912 "$name rows leave a gap of $gap um, under the $channel um channel"
  }
}

# lane bands, north to south; a store faces east, its stack faces west
set band [expr {$core_height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$store_columns == 1} {
    set row $lane
    set column 0
  } else {
    set row [expr {$lane * $store_rows / $lanes}]
    set column [expr {$lane % 2}]
  }
  set x [on_site [expr {$x0 + $column * ($width(store) + $store_channel)}]]
  set y [on_row [expr {$y1 - $height(store) - $row * ($height(store) + $store_gap)}]]
  place_on_grid [lindex $store $lane] $x $y MY

  # a stack in an outer band keeps a full channel to the core edge
  set band_middle [expr {$y1 - ($lane + 0.5) * $band}]
  set y [on_row [expr {$band_middle - $height(stack) / 2}]]
  place_on_grid [lindex $stack $lane] $x_stack $y R0 $channel
}

# bank field: the west column faces east and the east column west, into the channel
for {set index 0} {$index < 8} {incr index} {
  set row [expr {$index % 4}]
  set y [on_row [expr {$y1 - $height(bank) - $row * ($height(bank) + $bank_gap)}]]
  if {$index < 4} {
    place_on_grid [lindex $bank $index] $x_bank_west $y MY
  } else {
    place_on_grid [lindex $bank $index] $x_bank_east $y R0
  }
}

# staging banks, facing west towards the emit queues
for {set index 0} {$index < 4} {incr index} {
  set y [on_row [expr {$y1 - ($index + 1) * ($height(staging) + $staging_gap)}]]
  place_on_grid [lindex $staging $index] $x_staging $y R0
}

foreach inst [concat $store $stack $bank $staging] {
  $inst setPlacementStatus FIRM
}

puts [format "columns (um): stores %.2f, lane logic %.2f, stacks %.2f, fetch %.2f, banks %.2f and %.2f, emit %.2f, staging %.2f, packer %.2f" \
  $x0 $store_east $x_stack [expr {$x_stack + $width(stack)}] $x_bank_west $x_bank_east \
  [expr {$x_bank_east + $width(bank)}] $x_staging [expr {$x_staging + $width(staging)}]]
puts [format "row gaps (um): stores %.2f, banks %.2f, staging %.2f" $store_gap $bank_gap $staging_gap]

# soft blockages at the pin-side mouth of each channel between macros of a
# column; the stacks are left out, since lane logic fills the space between them
set mouth [expr {$channel / 4.0}]
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [microns [$box xMax]]
  }
  return [microns [$box xMin]]
}
set columns [list [lrange $bank 0 3] [lrange $bank 4 7] $staging]
for {set column 0} {$column < $store_columns} {incr column} {
  set members {}
  foreach inst $store {
    if {abs([microns [[$inst getBBox] xMin]] - ($x0 + $column * ($width(store) + $store_channel))) < 0.5} {
      lappend members $inst
    }
  }
  lappend columns $members
}
foreach members $columns {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  foreach lower [lrange $ordered 0 end-1] upper [lrange $ordered 1 end] {
    set x [pin_edge $lower]
    set bottom [microns [[$lower getBBox] yMax]]
    set top [microns [[$upper getBBox] yMin]]
    create_blockage -soft -region [list [expr {$x - $mouth}] $bottom [expr {$x + $mouth}] $top]
  }
}

# one third of the M7 tracks, in evenly spread vertical stripes, stays free for
# the buses that pass over the block
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [lsort -integer -unique [$grid getGridX]]
set stripes $::env(M7_RESERVED_STRIPES)
set per_stripe [expr {int(ceil([llength $tracks] * $::env(M7_RESERVED_SHARE) / $stripes))}]
set pitch [expr {[llength $tracks] / double($stripes)}]
set half_track [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {int(round(($stripe + 0.5) * $pitch - $per_stripe / 2.0))}]
  set left [expr {[lindex $tracks $first] - $half_track}]
  set right [expr {[lindex $tracks [expr {$first + $per_stripe - 1}]] + $half_track}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
}
puts [format "M7: %d of %d tracks reserved in %d stripes" \
  [expr {$per_stripe * $stripes}] [llength $tracks] $stripes]
