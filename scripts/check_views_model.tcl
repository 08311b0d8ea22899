set corner $::env(VIEWS_CORNER)
set early $::env(VIEWS_DIR)/pickaxe_mmu_${corner}_early.lib
set late $::env(VIEWS_DIR)/pickaxe_mmu_${corner}_late.lib
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# One table of a pin's timing group in the Liberty text, as a flat list of numbers row by row.
proc table {text pin type related name} {
  set start [string first "pin ($pin) \{" $text]
  if {$start < 0} { return {} }
  set body [string range $text $start end]
  if {[regexp -indices {\n\s*(?:pin|bus) \(} $body match]} {
    set body [string range $body 0 [lindex $match 0]]
  }
  foreach timing [lrange [split [string map [list "timing () \{" \x01] $body] \x01] 1 end] {
    if {![regexp "timing_type : $type;" $timing] || ![regexp "related_pin : \"$related\";" $timing]} continue
    set pattern [string map [list @ $name] {@ \(\w+\) \{\s*values \(([^;]*)\);}]
    if {![regexp $pattern $timing -> values]} { return {} }
    return [regexp -all -inline {[-0-9.]+} $values]
  }
  return {}
}

proc near {a b} { expr {abs($a - $b) < 0.01} }

# Both libraries are read in the units of the block's constraints, and OpenSTA warns of any other.
sta::redirect_string_begin
read_liberty -min $early
read_liberty -max $late
set_units -time ps -capacitance fF
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {Warning|Error} $line]} { fail "$line" }
}
set texts {}
foreach {side file} [list early $early late $late] {
  set handle [open $file]
  dict set texts $side [read $handle]
  close $handle
}

# the block with one input and one output wired out for either clock, and a reset
set wrapper [file join [pwd] views_top_$corner.v]
set handle [open $wrapper w]
puts $handle "module views_top (clk, pclk, reset, request, response, ready, select, error);
  input clk, pclk, reset, request, select;
  output response, ready, error;
  pickaxe_mmu u_block (.clk(clk), .pclk(pclk), .rst_n(reset), .itlb_req_valid(request),
                       .itlb_rsp_valid(response), .itlb_req_ready(ready), .apb_psel(select),
                       .apb_pslverr(error));
endmodule"
close $handle
read_verilog $wrapper
link_design views_top
file delete $wrapper

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports request]
set_input_delay 0 -clock pclk [get_ports select]
set_output_delay 0 -clock clk [get_ports {response ready}]
set_output_delay 0 -clock pclk [get_ports error]

# Slews and loads on the tables' third index, so that every figure is a table entry. A top's
# derate on every cell and net stays off the block's arcs by a derate of 1 on the model.
set slew 20
set load 5.76
set position 2
set columns 7
set_input_transition $slew [all_inputs]
set_load -pin_load $load [all_outputs]
foreach bound {early late} {
  set_timing_derate -$bound -cell_delay [expr {$bound eq "early" ? 0.95 : 1.05}]
  set_timing_derate -$bound -net_delay [expr {$bound eq "early" ? 0.95 : 1.05}]
  set_timing_derate -$bound -cell_delay 1.0 [get_lib_cells */pickaxe_mmu]
  set_timing_derate -$bound -cell_check 1.0 [get_lib_cells */pickaxe_mmu]
}

proc entry {values row column columns} {
  return [lindex $values [expr {$row * $columns + $column}]]
}

# setup from the late library and hold from the early one, against the clock on the same index
foreach {port pin clock period} {request itlb_req_valid clk 1111 select apb_psel pclk 10000} {
  foreach {check side library} {setup max late hold min early} {
    set worst {}
    foreach transition {rise fall} {
      set values [table [dict get $texts $library] $pin ${check}_rising $clock ${transition}_constraint]
      if {[llength $values] != 36} {
        fail "no $check table from $clock on $pin in the $library library"
        continue
      }
      lappend worst [entry $values $position $position 6]
    }
    if {[llength $worst] != 2} continue
    set worst [tcl::mathfunc::max {*}$worst]
    set expected [expr {$side eq "max" ? $period - $worst : -$worst}]
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
      fail "OpenSTA finds no $side path from $port"
      continue
    }
    set slack [get_property $path slack]
    if {![near $slack $expected]} {
      fail "$pin $check: slack $slack ps, the $library library gives $expected"
    } else {
      puts "model $corner: $pin $check [format %.2f $worst] ps against $clock, from the $library library"
    }
  }
}

# clock to output, the latest from the late library and the earliest from the early one
proc output_arrival {port side} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
  if {$path eq ""} { return "" }
  return [expr {[$path data_arrival_time] * 1e12}]
}

foreach {port pin clock} {response itlb_rsp_valid clk error apb_pslverr pclk} {
  foreach {side library pick} {max late max min early min} {
    set values {}
    foreach transition {rise fall} {
      set table [table [dict get $texts $library] $pin rising_edge $clock cell_$transition]
      if {[llength $table] != 42} {
        fail "no clock-to-output table from $clock on $pin in the $library library"
        continue
      }
      lappend values [entry $table $position $position $columns]
    }
    if {[llength $values] != 2} continue
    set expected [tcl::mathfunc::$pick {*}$values]
    set arrival [output_arrival $port $side]
    if {$arrival eq ""} {
      fail "OpenSTA finds no $side path to $port"
    } elseif {![near $arrival $expected]} {
      fail "$pin $side clock to output: $arrival ps, the $library library gives $expected"
    } else {
      puts "model $corner: $pin [format %.2f $arrival] ps after $clock at $load fF for $side paths, from the $library library"
    }
  }
}

# the reset's path straight to a ready output, by both libraries
foreach {side library pick} {max late max min early min} {
  set values {}
  foreach transition {rise fall} {
    set table [table [dict get $texts $library] itlb_req_ready combinational rst_n cell_$transition]
    if {[llength $table] == 42} {
      lappend values [entry $table $position $position $columns]
    }
  }
  if {[llength $values] != 2} {
    fail "no path from rst_n to itlb_req_ready in the $library library"
    continue
  }
  set expected [tcl::mathfunc::$pick {*}$values]
  set path [lindex [find_timing_paths -from [get_ports reset] -to [get_ports ready] -unconstrained -path_delay $side] 0]
  set arrival [expr {$path eq "" ? "" : [$path data_arrival_time] * 1e12}]
  if {$arrival eq "" || ![near $arrival $expected]} {
    fail "rst_n to itlb_req_ready $side: '$arrival' ps, the $library library gives $expected"
  } else {
    puts "model $corner: rst_n to itlb_req_ready [format %.2f $arrival] ps for $side paths, from the $library library"
  }
}

# Without the derate of 1 the top's derate would land on the arcs. That the figures move then
# shows that the derates above were read.
set before [output_arrival response max]
unset_timing_derate
foreach bound {early late} {
  set_timing_derate -$bound -cell_delay [expr {$bound eq "early" ? 0.95 : 1.05}]
}
set after [output_arrival response max]
if {$after eq "" || [near $before $after]} {
  fail "a top's derate on the model leaves itlb_rsp_valid at $after ps"
} else {
  puts "model $corner: a top's derate left on the model would move itlb_rsp_valid from [format %.2f $before] to [format %.2f $after] ps"
}

if {$failures} {
  puts "model $corner: $failures failures"
  exit 1
}
