source [file join [file dirname [info script]] scan_flops.tcl]

# outline from the synthesized area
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

# Taps, repair, the clock tree and hold buffers add to the synthesized cells, so the outline
# is sized for the area of the finished block.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($macro_area + $cell_area * $::env(FLOORPLAN_CELL_GROWTH)) / $utilization}]

# The margin is four rows, which keeps the rails of the first row in the platform's order.
set row 0.27
set site 0.054
set margin [expr {4 * $row}]

# die height whose core, at the die's aspect, has the area above
set height [expr {(2.0 * $margin * (1.0 + $aspect) + sqrt(pow(2.0 * $margin * (1.0 + $aspect), 2) - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
set core_height [expr {2 * $row * round(($height - 2 * $margin) / (2 * $row))}]
set core_width [expr {$site * round(($aspect * $height - 2 * $margin) / $site)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 903 [format "cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]
