source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set corner $::env(CORNERS)
set stem $::env(VIEWS_DIR)/pickaxe_mmu_$corner
set block [ord::get_db_block]

# parasitics with the kit's extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef

# The functional constraints give the clocks, their propagation and the block's derates, which the
# model's arcs fold in. Their port delays, exceptions, uncertainty, drivers, loads and case
# analysis belong to the top that reads the model, so those commands do nothing while the file is
# read. scan_en stays free, and its arcs and those of the scan inputs serve the shift mode too.
# OpenSTA warns that the two clocks have no common period for every path between them. The
# passes below cut those paths, so the warning stays off.
set ::clock_tree_built 1
suppress_message STA 1010
set skipped {set_input_delay set_output_delay set_max_delay set_false_path set_clock_uncertainty
  set_case_analysis set_driving_cell set_load}
foreach command $skipped {
  rename $command ::views_$command
  proc $command {args} {}
}
proc set_driving_cell {args} {
  set ::boundary_driver $args
}
source $::env(VIEWS_SDC)
foreach command $skipped {
  rename $command {}
  rename ::views_$command $command
}

# ports by role
set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [get_full_name [get_property $clock sources]]
}
set inputs {}
set outputs {}
set supplies {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name [$bterm getSigType]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } elseif {$name ni [dict values $clocks]} {
    lappend inputs $name
  }
}
set clock_ports [get_ports [dict values $clocks]]
set input_ports [get_ports $inputs]
set output_ports [get_ports $outputs]

# The tables' indices. Clock and data slews are those at the block's pins, the load is what the
# top hangs on an output pin outside the block.
set slews {5 10 20 40 80 160}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc number {value} {
  if {$value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

# {clock edge side} -> arrival in ps of each clock's edge at a vertex, for rise or fall there
proc arrivals {pin transition} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $side]
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

# clock insertion: the earliest and latest arrival of each edge at the clock's registers and arrays
proc insertion {clock} {
  set clock_object [sta::find_clock $clock]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach transition {rise fall} {
      dict for {key time} [arrivals $pin $transition] {
        lassign $key name edge side
        if {$name ne $clock || $edge ne $transition} continue
        set time [expr {$time - [$clock_object time $edge] * 1e12}]
        set key [list $edge $side]
        if {[dict exists $found $key]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key]]
        }
        dict set found $key $time
      }
    }
  }
  return $found
}

# Setup and hold of each input against each clock. Each input is launched at 0 ps by the clock,
# and only that clock's registers capture, so the slack at the pin is the worst internal path.
# The setup value is the period less the setup slack, the hold value the hold slack negated.
# Paths between the clocks are cut here, since the block's own constraints bound its crossings
# and a top times each input against the clock of its budget.
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group [get_clocks $clock]}]]
set constraint {}
dict for {clock source} $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock [get_clocks $clock] $input_ports
  foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $slews {
      set_input_transition $data_slew $input_ports
      foreach input $inputs {
        set port [get_ports $input]
        foreach transition {rise fall} {
          set setup [number [get_property $port slack_max_$transition]]
          set hold [number [get_property $port slack_min_$transition]]
          if {$setup ne ""} {
            dict lappend constraint [list $input $clock setup $transition] [expr {$period - $setup}]
          }
          if {$hold ne ""} {
            dict lappend constraint [list $input $clock hold $transition] [expr {-$hold}]
          }
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $input_ports
}

# Arrivals are read from the timing graph, which a change of slew or load leaves stale until
# the search is run again.
proc retime {} {
  sta::find_timing_cmd 0
}

# Paths from an input straight to an output. Their delay counts from the input pin, which has
# no clock.
set pairs {}
foreach path [find_timing_paths -from $input_ports -to $output_ports -unconstrained -path_delay max \
                -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend pairs [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set pairs [lsort -unique $pairs]

# Clock to output at each clock slew and load, the earliest and the latest, and the paths from
# input to output at each input slew and load. OpenSTA reduces a net's parasitics once, with the
# load that its pins have then, so the parasitics are read again after each change of load.
set launch {}
set straight {}
set insertions {}
set_input_transition [lindex $slews 0] $input_ports
foreach load $loads {
  set column [lsearch $loads $load]
  set_load -pin_load $load $output_ports
  read_spef $stem.spef
  foreach clock_slew $slews {
    set row [lsearch $slews $clock_slew]
    set_input_transition $clock_slew $clock_ports
    retime
    if {$column == 0} {
      dict for {clock source} $clocks {
        dict for {key time} [insertion $clock] {
          dict set insertions [list $clock {*}$key $row] $time
        }
      }
    }
    foreach output $outputs {
      set port [get_ports $output]
      foreach transition {rise fall} {
        dict for {key time} [arrivals $port $transition] {
          lassign $key clock edge side
          if {![dict exists $clocks $clock]} continue
          if {$edge ne "rise"} {
            error "$output is launched by the falling edge of $clock"
          }
          dict set launch [list $output $clock $side $transition $row $column] $time
          dict set launch [list $output $clock $side ${transition}_slew $row $column] \
            [get_property $port slew_${side}_$transition]
        }
      }
    }
  }

  foreach data_slew $slews {
    set row [lsearch $slews $data_slew]
    set_input_transition $data_slew $input_ports
    foreach pair $pairs {
      lassign $pair input output
      foreach from {rise fall} {
        foreach to {rise fall} {
          foreach side {min max} {
            set path [lindex [find_timing_paths -${from}_from [get_ports $input] -${to}_to [get_ports $output] \
                                -unconstrained -path_delay $side] 0]
            if {$path eq ""} continue
            dict set straight [list $input $output $from $to $side $row $column] [expr {[[$path path] arrival] * 1e12}]
            dict set straight [list $input $output $from $to $side slew $row $column] \
              [get_property [get_ports $output] slew_${side}_$to]
          }
        }
      }
    }
  }
  set_input_transition [lindex $slews 0] $input_ports
}
puts "views: [llength $inputs] inputs, [llength $outputs] outputs, [llength $pairs] paths from input to output"

# The late library gives an input pin the whole capacitance of its net inside the block, the
# larger of rise and fall. A driver outside sees the far part of that net behind the wire's
# resistance, so that lumped load delays it more than the flat block does, which would make hold
# at the pin look better than it is. The early library gives a data input the lumped load at which
# the constraints' driving cell, and the net after the pin at the slew it then gives, bring an
# edge to the net's first cell as early as that cell and the net with its parasitics do. Clock
# nets are short, and their pins take the whole capacitance, the smaller of rise and fall.
set driver [lindex $boundary_driver [expr {[lsearch $boundary_driver -lib_cell] + 1}]]
set capacitances {}
foreach name [concat $inputs [dict values $clocks]] {
  foreach side {min max} {
    dict set capacitances [list $name $side] [expr {[[sta::find_net $name] capacitance [sta::cmd_scene] $side] * 1e15}]
  }
}

# The first cells on each data input's net, and the earliest arrival at their outputs from each
# transition of the input, which counts the slew that reaches them. A cell with other inputs is
# taken at its input pin instead.
set loads_of {}
foreach name $inputs {
  set members [[sta::find_net $name] pin_iterator]
  while {[$members has_next]} {
    set member [$members next]
    if {[$member is_top_level_port]} continue
    set cell_inputs 0
    set cell_outputs {}
    set cell_pins [[$member instance] pin_iterator]
    while {[$cell_pins has_next]} {
      set cell_pin [$cell_pins next]
      if {[$cell_pin is_pwr_gnd]} continue
      if {[sta::pin_direction $cell_pin] eq "input"} { incr cell_inputs }
      if {[sta::pin_direction $cell_pin] eq "output"} { lappend cell_outputs $cell_pin }
    }
    $cell_pins finish
    if {$cell_inputs == 1 && [llength $cell_outputs]} {
      # each output edge that an edge at the input drives, by the cell's arcs
      set edges {}
      foreach arc_set [[[$member instance] liberty_cell] timing_arc_sets] {
        if {[$arc_set from] eq "NULL" || [[$arc_set from] name] ne [[$member liberty_port] name]} continue
        foreach arc [$arc_set timing_arcs] {
          dict lappend edges [$arc from_edge_name] [$arc to_edge_name]
        }
      }
      foreach cell_pin $cell_outputs { dict lappend loads_of $name [list $cell_pin $edges] }
    } else {
      dict lappend loads_of $name [list $member same]
    }
  }
  $members finish
}
proc load_arrivals {} {
  retime
  set found {}
  dict for {name members} $::loads_of {
    foreach transition {rise fall} {
      set earliest ""
      foreach entry $members {
        lassign $entry member edges
        set edges [expr {$edges eq "same" ? $transition : [dict get $edges $transition]}]
        foreach edge [lsort -unique $edges] {
          dict for {key time} [arrivals $member $edge] {
            if {[lindex $key 2] ne "min" || [lindex $key 1] ne "rise"} continue
            set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
          }
        }
      }
      if {$earliest eq ""} { error "no arrival on the net of $name" }
      dict set found [list $name $transition] $earliest
    }
  }
  return $found
}

# Without derates, which scale both sides alike: the net's own delay at each slew of a ramp at
# the pin, then the driving cell's delay and the net's together. The driving cell goes last,
# since OpenSTA keeps it over a later slew.
unset_timing_derate
set_input_delay 0 -clock [get_clocks [lindex [dict keys $clocks] 0]] $input_ports
set ramp {}
foreach data_slew $slews {
  set_input_transition $data_slew $input_ports
  dict for {key time} [load_arrivals] {
    dict lappend ramp $key $time
  }
}
set_driving_cell {*}$boundary_driver
set driven [load_arrivals]

# The driving cell's tables from its Liberty. OpenSTA drives the cell's input with a step and
# counts its delay beyond that at no load, so its delay into a lumped load is the table at a slew
# of 0 less the table at no load, both extrapolated from the first two rows and columns.
set tables {}
foreach file $::env(${corner}_LIB_FILES) {
  set handle [open $file rb]
  set text [read $handle]
  close $handle
  if {[file extension $file] eq ".gz"} { set text [zlib gunzip $text] }
  set start [string first "cell ($driver)" $text]
  if {$start < 0} continue
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    set pattern [string map [list @ $table] {@ \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
    if {![regexp $pattern $body -> driver_slews driver_loads driver_values]} {
      error "no $table table of $driver in $file"
    }
    dict set tables $table [lmap text [list $driver_slews $driver_loads $driver_values] {
      regexp -all -inline {[-0-9.e]+} $text
    }]
  }
  break
}
if {[dict size $tables] != 4} {
  error "no Liberty of $driver for $corner"
}

# a table at a slew of 0 and the given load, by straight lines through its nearest entries
proc at_step {table load} {
  lassign $table slews loads values
  set columns [llength $loads]
  set column 1
  while {$column < $columns - 1 && $load > [lindex $loads $column]} { incr column }
  set result {}
  foreach row {0 1} {
    set low [lindex $values [expr {$row * $columns + $column - 1}]]
    set high [lindex $values [expr {$row * $columns + $column}]]
    set start [lindex $loads [expr {$column - 1}]]
    lappend result [expr {$low + ($high - $low) * ($load - $start) / ([lindex $loads $column] - $start)}]
  }
  lassign $result near next
  return [expr {$near + ($next - $near) * [lindex $slews 0] / ([lindex $slews 0] - [lindex $slews 1])}]
}

# a list of values over the slews at a given slew, by straight lines
proc over_slews {values slew} {
  set index 1
  while {$index < [llength $::slews] - 1 && $slew > [lindex $::slews $index]} { incr index }
  set start [lindex $::slews [expr {$index - 1}]]
  set low [lindex $values [expr {$index - 1}]]
  set high [lindex $values $index]
  return [expr {$low + ($high - $low) * ($slew - $start) / ([lindex $::slews $index] - $start)}]
}

# The edge's arrival at the net's first cell through a lumped load, rising with the load. The
# load is found by halving the interval from no load to the whole capacitance.
proc through_lumped {name transition load} {
  set delay [expr {[at_step [dict get $::tables cell_$transition] $load] - [at_step [dict get $::tables cell_$transition] 0]}]
  set slew [at_step [dict get $::tables ${transition}_transition] $load]
  return [expr {$delay + [over_slews [dict get $::ramp [list $name $transition]] $slew]}]
}
foreach name $inputs {
  set effective {}
  foreach transition {rise fall} {
    set target [dict get $driven [list $name $transition]]
    set low 0.0
    set high [dict get $capacitances [list $name max]]
    if {[through_lumped $name $transition $high] <= $target} {
      lappend effective $high
      continue
    }
    for {set step 0} {$step < 30} {incr step} {
      set middle [expr {($low + $high) / 2}]
      if {[through_lumped $name $transition $middle] < $target} { set low $middle } else { set high $middle }
    }
    lappend effective $low
  }
  dict set capacitances [list $name min] [tcl::mathfunc::min {*}$effective]
}

proc capacitance {name side} {
  return [format %.3f [dict get $::capacitances [list $name $side]]]
}

proc row {values} {
  set formatted {}
  foreach value $values { lappend formatted [format %.3f $value] }
  return [join $formatted ", "]
}

proc indent {text spaces} {
  set margin [string repeat " " $spaces]
  return "$margin[string map [list "\n" "\n$margin"] [string trimright $text \n]]\n"
}

# a table of one row, or of rows of the given length
proc table {group template values {columns 0}} {
  if {$columns == 0} {
    return "$group ($template) {\n  values (\"[row $values]\");\n}\n"
  }
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows "\"[row [lrange $values $start [expr {$start + $columns - 1}]]]\""
  }
  return "$group ($template) {\n  values ([join $rows ", \\\n    "]);\n}\n"
}

# Each table must be complete. A transition that reaches no register at one index and does at
# another would be a fault of the passes above.
proc complete {values count what} {
  if {[llength $values] != $count || "" in $values} {
    error "incomplete table for $what"
  }
  return $values
}

# a table's entries from a store keyed by row and column at the end of each key
proc gather {store key rows {columns {}}} {
  set values {}
  for {set row 0} {$row < $rows} {incr row} {
    if {$columns eq ""} {
      if {[dict exists $store [list {*}$key $row]]} { lappend values [dict get $store [list {*}$key $row]] }
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      if {[dict exists $store [list {*}$key $row $column]]} {
        lappend values [dict get $store [list {*}$key $row $column]]
      }
    }
  }
  return $values
}

# the library's nominal conditions, from the corner's cell Liberty
set conditions {}
foreach file $::env(${corner}_LIB_FILES) {
  if {![string match *SEQ* $file] || [file extension $file] ne ".lib"} continue
  set handle [open $file]
  set text [read $handle 20000]
  close $handle
  foreach name {nom_process nom_temperature nom_voltage} {
    regexp "$name\\s*:\\s*(\[0-9.\]+)" $text -> value
    dict set conditions $name $value
  }
  break
}
if {[dict size $conditions] != 3} {
  error "no nominal conditions in the $corner cell Liberty"
}

set count [llength $slews]
set header "delay_model : table_lookup;
time_unit : \"1ps\";
capacitive_load_unit (1, ff);
voltage_unit : \"1V\";
current_unit : \"1mA\";
pulling_resistance_unit : \"1kohm\";
leakage_power_unit : \"1pW\";
input_threshold_pct_rise : 50;
input_threshold_pct_fall : 50;
output_threshold_pct_rise : 50;
output_threshold_pct_fall : 50;
slew_lower_threshold_pct_rise : 10;
slew_lower_threshold_pct_fall : 10;
slew_upper_threshold_pct_rise : 90;
slew_upper_threshold_pct_fall : 90;
slew_derate_from_library : 1;
nom_process : [dict get $conditions nom_process];
nom_temperature : [dict get $conditions nom_temperature];
nom_voltage : [dict get $conditions nom_voltage];
"
foreach {name type} $supplies {
  append header "voltage_map ($name, [expr {$type eq "POWER" ? [dict get $conditions nom_voltage] : 0}]);\n"
}
append header "
lu_table_template (constraint) {
  variable_1 : related_pin_transition;
  variable_2 : constrained_pin_transition;
  index_1 (\"[row $slews]\");
  index_2 (\"[row $slews]\");
}
lu_table_template (delay) {
  variable_1 : input_net_transition;
  variable_2 : total_output_net_capacitance;
  index_1 (\"[row $slews]\");
  index_2 (\"[row $loads]\");
}
lu_table_template (insertion) {
  variable_1 : input_net_transition;
  index_1 (\"[row $slews]\");
}
"

# buses, from the ports' names
set buses {}
foreach name [concat $inputs $outputs] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}
dict for {base bits} $buses {
  set bits [lsort -integer $bits]
  append header "type ($base) {
  base_type : array;
  data_type : bit;
  bit_width : [llength $bits];
  bit_from : [lindex $bits end];
  bit_to : 0;
}
"
}

# pins
proc input_pin {name side} {
  global constraint clocks count
  set text "pin ($name) {\n  direction : input;\n  capacitance : [capacitance $name $side];\n"
  dict for {clock source} $clocks {
    foreach check {setup hold} {
      if {![dict exists $constraint [list $name $clock $check rise]]} continue
      set arc "related_pin : \"$source\";\ntiming_type : ${check}_rising;\n"
      foreach transition {rise fall} {
        set values [dict get $constraint [list $name $clock $check $transition]]
        append arc [table ${transition}_constraint constraint \
          [complete $values [expr {$count * $count}] "$check of $name against $clock"] $count]
      }
      append text "  timing () {\n[indent $arc 4]  }\n"
    }
  }
  return "$text}\n"
}

# An output's arcs hold its earliest arrival in the early library and its latest in the late one.
proc output_pin {name side} {
  global launch straight pairs clocks slews loads
  set text "pin ($name) {\n  direction : output;\n  capacitance : 0;\n"
  set rows [llength $slews]
  set columns [llength $loads]
  set size [expr {$rows * $columns}]
  dict for {clock source} $clocks {
    if {![dict exists $launch [list $name $clock $side rise 0 0]]} continue
    set arc "related_pin : \"$source\";\ntiming_type : rising_edge;\n"
    foreach transition {rise fall} {
      set what "$side $transition of $name after $clock"
      append arc [table cell_$transition delay \
        [complete [gather $launch [list $name $clock $side $transition] $rows $columns] $size $what] $columns]
      append arc [table ${transition}_transition delay \
        [complete [gather $launch [list $name $clock $side ${transition}_slew] $rows $columns] $size $what] $columns]
    }
    append text "  timing () {\n[indent $arc 4]  }\n"
  }

  # the sense follows the input transitions that reach each output transition
  foreach pair $pairs {
    lassign $pair input output
    if {$output ne $name} continue
    set reached {}
    foreach to {rise fall} {
      foreach from {rise fall} {
        if {[dict exists $straight [list $input $output $from $to $side 0 0]]} {
          dict lappend reached $to $from
        }
      }
    }
    if {[dict get $reached rise] eq "rise" && [dict get $reached fall] eq "fall"} {
      set sense positive_unate
    } elseif {[dict get $reached rise] eq "fall" && [dict get $reached fall] eq "rise"} {
      set sense negative_unate
    } else {
      error "$input to $output is not unate"
    }
    set arc "related_pin : \"$input\";\ntiming_sense : $sense;\ntiming_type : combinational;\n"
    foreach to {rise fall} {
      set from [dict get $reached $to]
      set what "$input to $output"
      append arc [table cell_$to delay \
        [complete [gather $straight [list $input $output $from $to $side] $rows $columns] $size $what] $columns]
      append arc [table ${to}_transition delay \
        [complete [gather $straight [list $input $output $from $to $side slew] $rows $columns] $size $what] $columns]
    }
    append text "  timing () {\n[indent $arc 4]  }\n"
  }
  return "$text}\n"
}

set die [$block getDieArea]
set microns [$block getDefUnits]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]

proc cell {side} {
  global area supplies clocks insertions count inputs outputs buses
  set text "area : $area;\nis_macro_cell : true;\n"
  foreach {name type} $supplies {
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append text "pg_pin ($name) {\n  voltage_name : $name;\n  pg_type : $role;\n}\n"
  }

  # clock pins with their insertion
  dict for {clock source} $clocks {
    append text "pin ($source) {\n  direction : input;\n  clock : true;\n  capacitance : [capacitance $source $side];\n"
    foreach bound {min max} {
      set arc "timing_sense : positive_unate;\ntiming_type : ${bound}_clock_tree_path;\n"
      foreach edge {rise fall} {
        append arc [table cell_$edge insertion \
          [complete [gather $insertions [list $clock $edge $bound] $count] $count "insertion of $clock"]]
      }
      append text "  timing () {\n[indent $arc 4]  }\n"
    }
    append text "}\n"
  }

  set written {}
  foreach name [concat $inputs $outputs] {
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base
    if {$base in $written} continue
    lappend written $base
    set direction [expr {$name in $inputs ? "input" : "output"}]
    if {[dict exists $buses $base]} {
      set bus "bus_type : $base;\ndirection : $direction;\n"
      foreach bit [lsort -integer -decreasing [dict get $buses $base]] {
        append bus [${direction}_pin "$base\[$bit\]" $side]
      }
      append text "bus ($base) {\n[indent $bus 2]}\n"
    } else {
      append text [${direction}_pin $name $side]
    }
  }
  return $text
}

# The early library serves the shortest paths and the late one the longest. Both hold the same
# setup, hold and insertion, and differ in the arcs that end at an output.
foreach {library side} {early min late max} {
  set handle [open ${stem}_$library.lib w]
  puts $handle "library (pickaxe_mmu_${corner}_$library) {\n[indent $header 2]\n  cell (pickaxe_mmu) {\n[indent [cell $side] 4]  }\n}"
  close $handle
}
