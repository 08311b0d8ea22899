source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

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

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
utl::info FLW 941 [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]
report_checks -path_delay min -group_path_count 3 -fields {input_pin} -digits 1

# A detailed route of the whole block again for a few changed nets rerouted every net here and
# broke down, so the routed block is repaired by threshold swaps alone. A cell's flavours share
# their footprint and pins, so no wire changes. Each round slows the buffers that drive a hold
# miss's endpoint, and the buffers in front of them, by one flavour (SLVT to LVT to RVT).
# Extraction drops the router's patches from this session's database, so the swaps are written
# out and applied to the routed database by eco_apply.tcl.
proc slower {name} {
  if {[regsub {_SL$} $name {_L} next]} {
    return $next
  }
  if {[regsub {_L$} $name {_R} next]} {
    return $next
  }
  return ""
}

set hold_margin 5
set swaps 0
set list [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
for {set round 0} {$round < 10 && [worst min] < $hold_margin} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        break
      }
      set target [slower $master]
      if {$target ne "" && [get_lib_cells -quiet */$target] ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
        puts $list "[get_full_name $cell] $target"
        incr swaps
        incr changed
        break
      }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 942 [format "%d threshold swaps: worst setup slack %.1f ps, worst hold slack %.1f ps" $swaps [worst max] [worst min]]
close $list
