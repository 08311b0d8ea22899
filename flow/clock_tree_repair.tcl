set block [ord::get_db_block]

proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [string match ICG* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Each array's clock pin (25 fF) loads a leaf like fifty flops, which made the first trial
# clock the arrays about 110 ps after their registers. Each array gets a leaf buffer of its own
# instead, fed from the net above the leaf of the nearest register.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::array_clock_pins {
  lassign $entry array root
  set pin [$array findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    lappend nearest [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  set feed {}
  foreach candidate [lsort -integer -index 0 $nearest] {
    set leaf [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[clock_source $leaf] ne $root || [$leaf getName] eq $root} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
      }
    }
    break
  }
  if {$feed eq {}} {
    utl::error FLW 923 "no register leaf of $root found for [$array getName]"
  }
  set name [string map {. _ / _ \\ {} [ _ ] _} [$array getName]]
  set buffer [odb::dbInst_create $block $clock_buffer "clock_buffer_$name"]
  $buffer setLocation [expr {[$box xMin] - 4 * [$block getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 922 "[$array getName] clocked from [$feed getName] through [$buffer getName]"
}
global_connect

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

# The functional constraints hold scan_en low, which would leave the scan paths without hold
# repair. It is left free here so that those paths are repaired as well.
unset_case_analysis [get_ports scan_en]

# With its case analysis gone, scan_en is a net of 6,638 pins that no stage has buffered yet.
# Global routing's repair would buffer it with an incremental route after every buffer, which
# took over ten minutes without an end in the first trial, so it is buffered here.
estimate_parasitics -placement
repair_design_helper

report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper -setup -setup_margin 10
repair_timing_helper -hold -hold_margin 15

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
