source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RESULTS_DIR)/5_2_route_markers.tcl

if {[llength $markers]} {
  utl::error FLW 965 "[llength $markers] markers that the change made remain: $markers"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the change's constraints, read once its pins exist
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# timing of the changed block on its own extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
utl::info FLW 958 [format "changed: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]
report_checks -path_delay max -through [get_nets u_control.apb_held] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets u_control.apb_held] -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_ports presetn] -to [get_pins {u_control.presetn_first$_DFF_P_/D}] -digits 1
