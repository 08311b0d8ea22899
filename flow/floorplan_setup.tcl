source [file join [file dirname [info script]] scan_flops.tcl]

# synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is the one frozen at RTL freeze, which the chip's floorplan holds. It was sized
# from release 1.0's synthesized area and is no longer derived from the netlist, so that a change
# to the RTL keeps the die, the pins and the macro places of the released block.
set margin 1.08
set die_width 240.732
set die_height 150.660
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 903 [format "cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]
