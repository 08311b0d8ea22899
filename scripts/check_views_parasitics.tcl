set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $views/pickaxe_mmu.v
link_design pickaxe_mmu

# Every driver with a load is annotated. The tree builder's dummy loads drive nothing.
read_spef $views/pickaxe_mmu_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found} $annotation -> count listed]} {
  fail "no annotation report: $annotation"
  set listed {}
}
set unloaded 0
set missing {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics in pickaxe_mmu_$corner.spef, first [lrange $missing 0 4]"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  fail "$partial drivers with partial parasitics in pickaxe_mmu_$corner.spef"
}

# The mode's constraints stand alone. Nothing that they could source is at hand, and none of the
# flow's variables is set.
rename source source_file
proc source {args} { error "sources [lindex $args end]" }
sta::redirect_string_begin
set error [catch {read_sdc $views/pickaxe_mmu_$mode.sdc} message]
set messages [sta::redirect_string_end]
rename source {}
rename source_file source
if {$error} {
  fail "pickaxe_mmu_$mode.sdc: $message"
}
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} { fail "pickaxe_mmu_$mode.sdc: $line" }
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk pclk}} {
  fail "pickaxe_mmu_$mode.sdc gives the clocks {$clocks}, expected clk and pclk"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { fail "pickaxe_mmu_$mode.sdc leaves [get_name $clock] ideal" }
}
set scan_enable [dict get {func 0 shift 1} $mode]
set held [sta::pin_sim_logic_value [sta::find_pin scan_en]]
if {$held ne $scan_enable} {
  fail "pickaxe_mmu_$mode.sdc holds scan_en at '$held', expected $scan_enable"
}

# one port path timed with all of them
set path [lindex [find_timing_paths -from [get_ports itlb_req_valid] -path_delay max] 0]
if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
  fail "no timed path from itlb_req_valid in mode $mode"
}

if {$failures} {
  puts "parasitics $corner, $mode: $failures failures"
  exit 1
}
puts "parasitics $corner: every loaded driver annotated, $unloaded without a load; constraints $mode: read alone, clocks [join $clocks { and }] propagated, scan_en at $scan_enable, itlb_req_valid timed"
