source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The repaired design with its own extraction, read for every corner. This
# runs in a session of its own: in the round's session, with the base's
# parasitics still loaded, the second round of the base went over the
# machine's 48 GB here (run 16).
log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
source [file join [file dirname [info script]] eco_timing.tcl]
report_eco after
