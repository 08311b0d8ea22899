source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_2_route.odb
source [file join [file dirname [info script]] change_markers.tcl]
source $::env(RESULTS_DIR)/5_2_route_change.tcl

# the route's markers, as a list of each one's type, layer, box and shapes
set markers [change_markers $::env(REPORTS_DIR)/5_eco_check.rpt]
set handle [open $::env(RESULTS_DIR)/5_2_route_markers.tcl w]
puts $handle [list set markers $markers]
close $handle
utl::info FLW 962 "[llength $markers] markers that the change made: $markers"
