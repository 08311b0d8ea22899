source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set corner $::env(CORNERS)
set mode $::env(VIEWS_MODE)
read_spef $::env(VIEWS_DIR)/pickaxe_mmu_$corner.spef

# The mode's constraints as sign-off reads them. at_mean_arrival picks the register nearest the
# mean clock arrival of this corner's tree. The port delays are written against that register's
# clock pin, whose latency a reader times at its own corner.
set ::clock_tree_built 1
source $::env(VIEWS_CONSTRAINTS)

set sdc $::env(VIEWS_DIR)/pickaxe_mmu_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc.written

# A derate on a lib cell is written with the cell's library, and the sensor's library has the
# corner in its name. The wildcard of the constraints is put back so that the file reads at every corner.
set file [open $sdc.written]
set constraints [read $file]
close $file
file delete $sdc.written
regsub -all {get_lib_cells \{[^/\}]+/} $constraints "get_lib_cells \{*/" constraints

# write_sdc leaves out the units, so the constraints' own line goes first.
set file [open $::env(VIEWS_CONSTRAINTS)]
set units [regexp -inline -line {^set_units .*$} [read $file]]
close $file
if {$units eq ""} {
  error "no set_units in $::env(VIEWS_CONSTRAINTS)"
}
set file [open $sdc w]
puts $file [lindex $units 0]
puts -nonewline $file $constraints
close $file
