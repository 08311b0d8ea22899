source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

# Extraction rewrites the wires of this session's database and drops the router's patches, so it
# runs in a session of its own, and the repair reads the parasitics from the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
