# The Liberty of one corner for the cells of the database that is loaded:
# the kit's files of each threshold voltage in use (taps, fillers and decaps
# have no view) and the memories' one typical view, which serves every corner.
# flow/write_model.tcl writes the block's timing models with it, and
# flow/check_model.tcl times the block against them with it.
proc load_view_liberty {corner lib_dir} {
  set block [ord::get_db_block]
  set used {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set memories $name 1
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      puts "FAIL liberty: no threshold voltage in the name of $name"
      exit 1
    }
    dict set used $name [dict get {SL SLVT L LVT R RVT} $tag]
  }
  suppress_message STA 1212
  foreach family [lsort -unique [dict values $used]] {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${family}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 5} {
      puts "FAIL liberty: [llength $files] of 5 $family files at $corner"
      exit 1
    }
    foreach file $files {
      read_liberty $file
    }
  }
  foreach name [dict keys $memories] {
    read_liberty $lib_dir/$name.lib
  }
  set missing {}
  foreach name [concat [dict keys $used] [dict keys $memories]] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL liberty: no $corner view of [llength $missing] masters, [lrange $missing 0 9]"
    exit 1
  }
}
