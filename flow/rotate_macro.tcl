read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0, its pins now face the west edge"
    break
  }
}
write_db $::env(ROTATED_ODB)
