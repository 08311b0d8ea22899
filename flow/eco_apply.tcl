source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# threshold swaps chosen by eco.tcl
set list [open $::env(RESULTS_DIR)/5_eco_swaps.txt]
set swaps 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "no instance $name to swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $list
utl::info FLW 946 "$swaps threshold swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
