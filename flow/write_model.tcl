set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

read_db $odb

# this corner's Liberty only
source [file dirname [info script]]/view_liberty.tcl
load_view_liberty $corner $lib_dir

# write_timing_model counts the driver of the clock port into every arc, so the
# constraints come without set_driving_cell. It sets the port delays, loads and
# derates aside itself, and the arcs are nominal.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $odb].spef

set lib $::env(VIEW_DIR)/taveta_dmb_$corner.lib
write_timing_model -library_name taveta_dmb_$corner -cell_name taveta_dmb $lib.body

set out [open $lib w]
puts $out "/* $::env(VIEW_NOTE) */"
set in [open $lib.body]
fcopy $in $out
close $in
close $out
file delete $lib.body
puts "timing model $corner: [file tail $lib]"
