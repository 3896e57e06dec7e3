# Worst setup path at SS into each named endpoint pattern, with every stage's
# cell, its place and the Manhattan distance from the stage before: shows where
# a path spends its time in wire and where in logic.
# Run by make path-detail FINAL_VARIANT=... DETAIL_TO=... (Makefile), or as
#   PLATFORM_DIR=... DETAIL_ODB=.../6_final.odb DETAIL_SDC=constraints/taveta_dmb_func.sdc \
#   DETAIL_TO='pattern ...' openroad -exit flow/path_detail.tcl
# with the brackets of each pattern escaped (u_lane_gen\[2\].u_lane...) and the
# patterns apart by one space. A pattern that matches no pin fails.
set odb $::env(DETAIL_ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_db $odb
set block [ord::get_db_block]
set families {}
set memories {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set memories $name 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    dict set families [dict get {SL SLVT L LVT R RVT} $tag] 1
  }
}
foreach family [dict keys $families] {
  set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${family}_SS_nldm_2*.lib*]
  if {[llength $files] != 5} {
    puts "FAIL liberty: [llength $files] of 5 $family files at SS"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
foreach name [dict keys $memories] {
  read_liberty $lib_dir/$name.lib
}
read_sdc $::env(DETAIL_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $odb].spef

set dbu [$block getDbUnitsPerMicron]
foreach pattern [split $::env(DETAIL_TO) " "] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "FAIL detail: no pin matches $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "detail %s: slack %.1f ps" $pattern [get_property $path slack]]
  set last {}
  set arrival_before 0.0
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    set arrival [get_property $ref arrival]
    set name [get_full_name $pin]
    set inst NULL
    set master port
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      # odb keeps the brackets of flat names escaped, and STA prints them bare
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      }
      set master [get_property $cell ref_name]
    }
    if {$inst eq "NULL"} {
      set where "port"
      set step "-"
    } else {
      lassign [$inst getLocation] x y
      set where [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set step "-"
      if {$last ne ""} {
        set step [format "%.1f um" [expr {(abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / double($dbu)}]]
      }
      set last [list $x $y]
    }
    puts [format "  %-70s %-22s %8.1f ps %+7.1f  %s %s" $name $master \
      $arrival [expr {$arrival - $arrival_before}] $where $step]
    set arrival_before $arrival
  }
}
