source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
set corner $::env(CORNERS)

# constraints with the tree built, so that port budgets count from it
set ::clock_tree_built 1
source constraints/func.sdc

# parasitics
set spef [file rootname $::env(CLOCK_REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register clock arrivals, the arrays apart
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set values {}
dict for {pin by_corner} $arrivals {
  lappend values [lindex [dict values $by_corner] 0]
}
set count [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]

# registers on port paths
set port_registers {}
set ports [get_ports {itlb_* dtlb_* hint_* l2_*}]
foreach path [find_timing_paths -from [get_ports $ports -filter "direction == input"] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [get_ports $ports -filter "direction == output"] -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {[get_cells -quiet -of_objects $start] ne ""} {
    lappend port_registers [get_full_name [get_cells -of_objects $start]]
  }
}
set port_registers [lsort -unique $port_registers]
set farthest 0.0
set farthest_name ""
set port_count 0
dict for {pin by_corner} $arrivals {
  set name [get_full_name [$pin instance]]
  if {$name in $port_registers} {
    incr port_count
    set distance [expr {abs([lindex [dict values $by_corner] 0] - $mean)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }
}

# array clock pins against the register mean
set array_offsets {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
  if {![dict exists $arrivals $pin]} {
    lappend array_offsets [expr {([lindex [dict values $by_corner] 0] - $mean) * 1e12}]
  }
}

puts [format "corner %s, parasitics %s" $corner $parasitics]
puts [format "clk registers %d, insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
  $count [expr {$earliest * 1e12}] [expr {$mean * 1e12}] [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}]]
puts [format "port registers %d, farthest from the mean %.1f ps (%s)" $port_count [expr {$farthest * 1e12}] $farthest_name]
puts [format "arrays %d, from %+.1f to %+.1f ps against the register mean" [llength $array_offsets] \
  [tcl::mathfunc::min {*}$array_offsets] [tcl::mathfunc::max {*}$array_offsets]]
report_clock_skew -setup
report_clock_skew -hold
