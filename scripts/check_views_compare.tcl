set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)
set exchange $work/compare_${corner}_$mode.flat

# The reset inputs have no budget of their own. They are timed here as inputs of their clock that
# arrive at the mean clock arrival, so that the model's arcs on them are compared too.
set resets {rst_n clk presetn pclk}

# Ports of each interface, matched in this order. A port outside them fails the check.
set interfaces {
  itlb_ itlb_*
  dtlb_ dtlb_*
  hint_ hint_*
  l2_ l2_*
  apb_ apb_*
  pm_ pm_*
  scan {scan_in* scan_out* scan_en}
  resets {rst_n presetn}
}

# A model's slack at a port may be at most this much better than the flat block's, or this much
# worse.
set optimism 1.0
set pessimism 10.0

# The first failures are printed, and all of them go into the report.
set failures {}
proc fail {message} {
  if {[llength $::failures] < 20} { puts "FAIL: $message" }
  lappend ::failures $message
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# the design: the final netlist with its parasitics, or the model in a top of the same ports
if {$side eq "flat"} {
  read_verilog $views/pickaxe_mmu.v
  link_design pickaxe_mmu
  read_spef $views/pickaxe_mmu_$corner.spef
} else {
  set handle [open $views/pickaxe_mmu.v]
  set netlist [read $handle]
  close $handle
  if {![regexp {module pickaxe_mmu\s*\(([^;]*)\);} $netlist -> names]} {
    error "no port list in the netlist"
  }
  set declarations [join [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist] \n]
  set connections {}
  foreach name [regexp -all -inline {[A-Za-z0-9_]+} $names] {
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/views_top_$corner.v
  set handle [open $wrapper w]
  puts $handle "module views_top ($names);\n[string trim $declarations]\n  pickaxe_mmu u_block ([join $connections {, }]);\nendmodule"
  close $handle
  # An early and a late library are read for the shortest and the longest paths. One library, as
  # release 1.0 gave, serves both.
  set models $::env(VIEWS_MODEL)
  if {[llength $models] == 2} {
    read_liberty -min [lindex $models 0]
    read_liberty -max [lindex $models 1]
  } else {
    read_liberty $models
  }
  read_verilog $wrapper
  link_design views_top
}

# The mode's written constraints, one command a line. A port delay against a register's clock
# pin is given as a number, the budget plus that pin's clock arrival on the flat block at this
# corner, so that both designs read the same figures. An exception that names a pin inside the
# block has no place in the model, and is left out of both.
set handle [open $views/pickaxe_mmu_$mode.sdc]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set setting {}
set ports {}
set references {}
set dropped {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} continue
  if {$mode eq "shift" && [regexp {^set_case_analysis .*scan_en} $line]} {
    # OpenSTA stops the clock at every gate whose test enable is held at 1, so scan_en stays free
    # in shift, which leaves the scan ports' arcs as they are.
    lappend dropped $line
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value options pin rest]} {
    set bound [expr {[regexp -- {-min} $options] ? "min" : "max"}]
    lappend references $pin
    lappend ports [list $command $value $options $pin $bound $rest]
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
    dict set clock_reference $clock $pin
  } elseif {[regexp {get_pins} $line]} {
    set kept [regsub -all {\s*\[get_pins \{[^\}]*\}\]} $line ""]
    if {[regexp {\[list\s*\]} $kept]} {
      lappend dropped $line
    } else {
      lappend dropped "the pins of $line"
      lappend ports [list $kept]
    }
  } elseif {[regexp {^set_(max_delay|false_path|input_delay|output_delay) } $line]} {
    lappend ports [list $line]
  } elseif {$side eq "model" && [regexp {^set_timing_derate .*get_lib_cells} $line]} {
    continue
  } else {
    lappend setting $line
  }
}
dict for {port clock} $resets {
  set pin [dict get $clock_reference $clock]
  foreach bound {min max} {
    lappend ports [list set_input_delay 0 "-clock \[get_clocks {$clock}\] -$bound -add_delay " $pin $bound "\[get_ports {$port}\]"]
  }
}

foreach line $setting {
  eval $line
}

# The model carries the block's derates in its arcs. The top's derates stay on, as a top's own
# would, and are taken off the model's arcs as the integration notes say.
if {$side eq "model"} {
  foreach bound {early late} {
    set_timing_derate -$bound -cell_delay 1.0 [get_lib_cells */pickaxe_mmu]
    set_timing_derate -$bound -cell_check 1.0 [get_lib_cells */pickaxe_mmu]
  }
}

# Clock arrival at each reference pin. OpenSTA takes the late arrival there for a longest delay,
# whether the port launches or captures, and the early one for a shortest.
proc clock_arrival {pin bound} {
  set vertex [lindex [[sta::get_port_pin_error pin [get_pins $pin]] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $bound]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$bound $found $time]}]
  }
  $paths finish
  if {$found eq ""} { error "no clock arrives at $pin" }
  return $found
}

# the worst slack at each signal port, setup and hold
proc slacks {} {
  set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    foreach {check property} {setup slack_max hold slack_min} {
      dict set found $name $check [get_property $port $property]
    }
  }
  return $found
}

proc port_delays {numeric} {
  foreach entry $::ports {
    if {[llength $entry] == 1} continue
    lassign $entry command value options pin bound rest
    if {!$numeric} {
      eval "$command $value $options -reference_pin \[get_pins {$pin}\] $rest"
      continue
    }
    # The clock reaches the pin late, so a data arrival there is that much later and an output
    # requirement that much later too.
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    eval "$command [format %.4f [expr {$value + $sign * [dict get $::arrival [list $pin $bound]]}]] $options $rest"
  }
}

foreach entry $ports {
  if {[llength $entry] == 1} {
    eval [lindex $entry 0]
  }
}

# The models cut the paths between the clocks, since the block's own constraints bound its
# crossings and a top times each input against the clock of its budget, so the flat block is
# timed without them too. presetn reaches the core's reset synchronizer on clk as well, which only
# the block's own bound covers.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

# On the flat block the port delays are timed as written first, then as numbers, which must give
# the same slacks. Where an exception ignores clock latency, OpenSTA leaves out the reference
# pin's latency as well, so the ports that such an exception names are not held to this.
set latency_free {}
foreach entry $ports {
  if {[llength $entry] == 1 && [regexp -- {-ignore_clock_latency} [lindex $entry 0]]} {
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} [lindex $entry 0]] {
      lappend latency_free $name
    }
  }
}
if {$side eq "flat"} {
  port_delays 0
  set written [slacks]
  set arrival {}
  foreach pin [lsort -unique $references] {
    foreach bound {min max} {
        dict set arrival [list $pin $bound] [clock_arrival $pin $bound]
    }
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
} else {
  set handle [open $exchange]
  set arrival [dict get [read $handle] arrival]
  close $handle
}
port_delays 1
set slack [slacks]

if {$side eq "flat"} {
  set largest 0
  dict for {port checks} $slack {
    if {$port in $latency_free} continue
    dict for {check value} $checks {
      set other [dict get $written $port $check]
      if {$value eq "INF" || $other eq "INF"} {
        if {$value ne $other} { fail "$port $check: $other ps as written, $value ps as numbers" }
        continue
      }
      set largest [expr {max($largest, abs($value - $other))}]
      if {abs($value - $other) > 0.01} {
        fail "$port $check: [format %.3f $other] ps as written, [format %.3f $value] ps as numbers"
      }
    }
  }
  puts "compare $corner $mode: port delays as numbers give the written slacks within [format %.3f $largest] ps"
}

if {$side eq "flat"} {
  set handle [open $exchange w]
  puts $handle [list arrival $arrival slack $slack dropped $dropped]
  close $handle
  puts "compare $corner $mode: flat block timed, [dict size $slack] ports, [llength $dropped] lines of the constraints left out"
  exit [expr {[llength $failures] > 0}]
}

# the scan ports with scan_en held at 1, as a top in shift holds it
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set held [slacks]
  foreach port [dict keys $held] {
    if {![string match scan_* $port] || $port eq "scan_en"} continue
    foreach check {setup hold} {
      if {[dict get $held $port $check] != [dict get $slack $port $check]} {
        fail "$port $check: [dict get $held $port $check] ps with scan_en at 1, [dict get $slack $port $check] ps with it free"
      }
    }
  }
}

set handle [open $exchange]
set flat [read $handle]
close $handle
set flat_slack [dict get $flat slack]

proc interface {port} {
  foreach {name patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $name }
    }
  }
  return ""
}

# difference port by port, then the worst of each interface
set report [open $::env(VIEWS_REPORT) w]
puts $report [format "%-28s %-6s %12s %12s %10s" port check model flat difference]
set worst {}
foreach port [lsort -dictionary [dict keys $flat_slack]] {
  set group [interface $port]
  if {$group eq ""} {
    fail "$port belongs to no interface"
    continue
  }
  if {![dict exists $slack $port]} {
    fail "$port is not a pin of the model"
    continue
  }
  foreach check {setup hold} {
    set model [dict get $slack $port $check]
    set block [dict get $flat_slack $port $check]
    if {$model eq "INF" && $block eq "INF"} {
      puts $report [format "%-28s %-6s %12s %12s %10s" $port $check INF INF unconstrained]
      dict set worst [list $group $check unconstrained] 1
      continue
    }
    if {$model eq "INF" || $block eq "INF"} {
      fail "$port $check: $model ps through the model, $block ps flat"
      continue
    }
    set difference [expr {$model - $block}]
    puts $report [format "%-28s %-6s %12.2f %12.2f %10.2f" $port $check $model $block $difference]
    foreach {key test} [list [list $group $check most] {$difference > $old} [list $group $check least] {$difference < $old}] {
      if {[dict exists $worst $key]} {
        set old [lindex [dict get $worst $key] 0]
        if {![expr $test]} continue
      }
      dict set worst $key [list $difference $port]
    }
    if {$difference > $optimism} {
      fail "$port $check: [format %.2f $model] ps through the model, [format %.2f $block] ps flat, [format %.2f $difference] better"
    } elseif {$difference < -$pessimism} {
      fail "$port $check: [format %.2f $model] ps through the model, [format %.2f $block] ps flat, [format %.2f [expr {-$difference}]] worse"
    }
  }
}
close $report

foreach {group patterns} $interfaces {
  foreach check {setup hold} {
    if {[dict exists $worst [list $group $check most]]} {
      lassign [dict get $worst [list $group $check most]] most most_port
      lassign [dict get $worst [list $group $check least]] least least_port
      puts [format "compare %s %s: %-7s %-5s model minus flat from %+7.2f (%s) to %+7.2f ps (%s)" \
              $corner $mode $group $check $least $least_port $most $most_port]
    } elseif {[dict exists $worst [list $group $check unconstrained]]} {
      puts [format "compare %s %s: %-7s %-5s unconstrained in both" $corner $mode $group $check]
    }
  }
}
foreach line [dict get $flat dropped] {
  puts "compare $corner $mode: left out of both: $line"
}

if {[llength $failures]} {
  set report [open $::env(VIEWS_REPORT) a]
  foreach message $failures { puts $report "FAIL: $message" }
  close $report
  if {[llength $failures] > 20} {
    puts "FAIL: [expr {[llength $failures] - 20}] more, in $::env(VIEWS_REPORT)"
  }
  puts "compare $corner $mode: [llength $failures] checks outside +$optimism and -$pessimism ps"
  exit 1
}
puts "compare $corner $mode: every port within +$optimism and -$pessimism ps of the flat block"
