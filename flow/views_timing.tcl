source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set corner $::env(CORNERS)
set stem $::env(VIEWS_DIR)/pickaxe_mmu_$corner

# parasitics with the kit's extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef

# The functional constraints with the tree built, less two kinds of line. write_timing_model counts
# the clock port's driving cell into every arc, and the top brings its own drivers. Case analysis
# on scan_en would leave that port without arcs, so it stays free here.
set ::clock_tree_built 1
set file [open $::env(VIEWS_SDC)]
set kept {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} continue
  lappend kept $line
}
close $file
uplevel #0 [join $kept \n]

write_timing_model -scene $corner -library_name pickaxe_mmu_$corner -cell_name pickaxe_mmu $stem.model

# The model gives the cells' area and lists the supply ports as plain inputs. A hard block's area
# is its outline, and its supplies are pg_pins as in the sensor's views.
set file [open $stem.model]
set model [read $file]
close $file
file delete $stem.model

set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDefUnits]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $model "\n\\1area : $area;\n" model]} {
  error "no cell area in the written model"
}

regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [subst {    pin("$name") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pg [subst {    pg_pin("$name") {\n      pg_type : $role;\n      voltage_name : "$name";\n    }\n}]
  if {[string first $pin $model] < 0} {
    error "supply port $name is not a plain input in the written model"
  }
  set model [string map [list $pin $pg] $model]
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
}
regsub {\n(\s*nom_voltage[^\n]*\n)} $model "\n\\1[join $maps \n]\n" model

set file [open $stem.lib w]
puts -nonewline $file $model
close $file
