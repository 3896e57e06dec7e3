# the tree is built with M5 wire RC, the layer its trunks use
set_wire_rc -clock -layer M5

# memory clock pins leave the tree builder, which would put them on a tree of
# their own, clocked well before the flops; they join the register tree after it
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins off the tree: [llength $::memory_clock_pins]"
