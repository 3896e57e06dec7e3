source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "%s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_cell_usage -verbose
