set corner $::env(VIEWS_CORNER)
set library $::env(VIEWS_DIR)/pickaxe_mmu_$corner.lib
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# One timing group of a pin in the Liberty text: its tables by name, each a list of numbers.
proc group {text pin type related} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} { return {} }
  set body [string range $text $start [string first "\n    \}\n" $text $start]]
  foreach timing [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
    if {![regexp "timing_type : $type;" $timing] || ![regexp "related_pin : \"$related\";" $timing]} continue
    set tables {}
    foreach {-> name values} [regexp -all -inline {(\w+)\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]*)"\)} $timing] {
      dict set tables $name [split [string map {" " ""} $values] ,]
    }
    foreach {-> values} [regexp -all -inline {index_1\("([^"]*)"\)} $timing] {
      dict set tables index [split [string map {" " ""} $values] ,]
    }
    return $tables
  }
  return {}
}

proc near {a b} { expr {abs($a - $b) < 0.01} }

# The model is read in the units of the block's constraints, and OpenSTA warns of any other.
sta::redirect_string_begin
read_liberty $library
set_units -time ps -capacitance fF
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {Warning|Error} $line]} { fail "pickaxe_mmu_$corner.lib: $line" }
}
set file [open $library]
set text [read $file]
close $file

# the block with two inputs and two outputs wired out, one of each for either clock
set wrapper [file join [pwd] views_top_$corner.v]
set file [open $wrapper w]
puts $file "module views_top (clk, pclk, request, response, select, error);
  input clk, pclk, request, select;
  output response, error;
  pickaxe_mmu u_block (.clk(clk), .pclk(pclk), .itlb_req_valid(request), .itlb_rsp_valid(response),
                       .apb_psel(select), .apb_pslverr(error));
endmodule"
close $file
read_verilog $wrapper
link_design views_top
file delete $wrapper

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports request]
set_input_delay 0 -clock pclk [get_ports select]
set_output_delay 0 -clock clk [get_ports response]
set_output_delay 0 -clock pclk [get_ports error]

# Ports and clock ports without delay leave the Liberty's own numbers in each check. With ideal
# clocks OpenSTA would take the block's insertion delay out of its arcs instead.
foreach {port pin clock period} {request itlb_req_valid clk 1111 select apb_psel pclk 10000} {
  foreach {type side} {setup_rising max hold_rising min} {
    set tables [group $text $pin $type $clock]
    if {![dict exists $tables rise_constraint] || ![dict exists $tables fall_constraint]} {
      fail "no $type arc from $clock on $pin in the Liberty"
      continue
    }
    set worst [tcl::mathfunc::max {*}[dict get $tables rise_constraint] {*}[dict get $tables fall_constraint]]
    set expected [expr {$side eq "max" ? $period - $worst : -$worst}]
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
      fail "OpenSTA finds no $side path from $port"
      continue
    }
    set slack [get_property $path slack]
    if {![near $slack $expected]} {
      fail "$pin $type: slack $slack ps, the Liberty gives $expected"
    } else {
      puts "model $corner: $pin $type [format %.2f $worst] ps against $clock"
    }
  }
}

# clock to output at a load on the tables' own index
foreach {port pin clock period} {response itlb_rsp_valid clk 1111 error apb_pslverr pclk 10000} {
  set tables [group $text $pin rising_edge $clock]
  if {![dict exists $tables cell_rise] || ![dict exists $tables index]} {
    fail "no clock-to-output arc from $clock on $pin in the Liberty"
    continue
  }
  # OpenSTA counts the driving pin's own capacitance into the load.
  set load [lindex [dict get $tables index] 2]
  set own [get_property [get_lib_pins pickaxe_mmu_$corner/pickaxe_mmu/$pin] capacitance]
  set_load [expr {$load - $own}] [get_ports $port]
  set expected [tcl::mathfunc::max [lindex [dict get $tables cell_rise] 2] [lindex [dict get $tables cell_fall] 2]]
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    fail "OpenSTA finds no path to $port"
    continue
  }
  set arrival [expr {$period - [get_property $path slack]}]
  if {![near $arrival $expected]} {
    fail "$pin clock to output: $arrival ps at $load fF, the Liberty gives $expected"
  } else {
    puts "model $corner: $pin [format %.2f $arrival] ps after $clock at $load fF"
  }
}

if {$failures} {
  puts "model $corner: $failures failures"
  exit 1
}
