source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# constraints with the tree built, scan_en free so that the shift paths are held as well
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
unset_case_analysis [get_ports scan_en]

# parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_drt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set setup_margin 5
set hold_margin 5
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 941 [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  utl::info FLW 942 "no repair needed"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Placed cells are locked for the repair, so that only new and resized cells move.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# pins of every net, to find the nets that the repair rewires
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# A rewired net loses its old wire and is routed again.
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
}
utl::info FLW 943 "$rewired nets rewired by the repair"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -verbose 1

# timing on the rerouted block
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
utl::info FLW 944 [format "after the repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
