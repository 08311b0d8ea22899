set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# The core's M8 straps stop at every array, which left each array fed only along the M9 straps
# that cross it. M8 straps are drawn across each array here and joined to those M9 straps, so
# that the arrays are fed laterally from their neighbours' straps as well. Both arrays have their
# M4 pin rows at a 0.768 um pitch, VSS at the bottom edge and VDD 0.384 um above. Each strap lies
# in the gap below a pin row of its own net, 0.052 um clear of the pads that the rows' stacks
# leave on M8, so no stack is lost and no new via crosses M5 to M7 over an array.
set row_pitch [expr {round(0.768 * $units)}]
set strap_width [expr {round(0.24 * $units)}]
set strap_centres [dict create VDD [expr {round(0.24 * $units)}] VSS [expr {round(0.624 * $units)}]]

# The straps stop 0.1 um inside the array, clear of the core's M8 straps, which end 0.04 um
# outside it. The core's M8 straps of a net end at the last M9 strap of that net in each
# channel. A strap that lies partly across the end of a core strap of its own net within 9 um
# is drawn out to overlap that end by 0.1 um, which joins the array's M8 to the channel's. Without these
# joins the array's straps met the core's only through M9, and the drop on VSS at the walk cache
# was 2.7 % where straps continuous across the field gave 1.2 %.
set end_gap [expr {round(0.1 * $units)}]
set ::join_overlap [expr {round(0.1 * $units)}]
set ::join_reach [expr {round(9.0 * $units)}]
set ::spacing [expr {round(0.04 * $units)}]
set ::join_strap_height [expr {round(0.3 * $units)}]
set ::join_strap_length [expr {round(1.0 * $units)}]

proc core_straps {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# A join runs to the nearest end of a core strap of the strap's own net. It is drawn only where
# every shape of its own net that it meets steps by none or by at least the layer's 40 nm minimum
# feature, and no other shape of either net stands within 40 nm of it. A first version that
# checked the target strap alone left steps of 26 to 38 nm against stack pads on the way, which the
# deck marks (M8.L.1).
proc join_end {side strap_bottom strap_top array_edge own other} {
  set target {}
  foreach core $own {
    lassign $core left bottom right top
    if {$top - $bottom < $::join_strap_height || $right - $left < $::join_strap_length} {
      continue
    }
    set end [expr {$side eq "west" ? $right : $left}]
    set distance [expr {$side eq "west" ? $array_edge - $end : $end - $array_edge}]
    if {$distance < 0 || $distance > $::join_reach} {
      continue
    }
    if {min($top, $strap_top) - max($bottom, $strap_bottom) < $::spacing} {
      continue
    }
    if {$target eq {} || $distance < [lindex $target 0]} {
      set target [list $distance $end]
    }
  }
  if {$target eq {}} {
    return {}
  }
  set end [lindex $target 1]
  set reach [expr {$side eq "west" ? $end - $::join_overlap : $end + $::join_overlap}]
  set low [expr {min($reach, $array_edge)}]
  set high [expr {max($reach, $array_edge)}]

  foreach shape $own {
    lassign $shape left bottom right top
    if {$right + $::spacing <= $low || $left - $::spacing >= $high || $top + $::spacing <= $strap_bottom || $bottom - $::spacing >= $strap_top} {
      continue
    }
    if {$left >= $low && $right <= $high && $bottom >= $strap_bottom && $top <= $strap_top} {
      continue
    }
    if {$right <= $low || $left >= $high || $top <= $strap_bottom || $bottom >= $strap_top} {
      return {}
    }
    foreach step [list [expr {abs($bottom - $strap_bottom)}] [expr {abs($top - $strap_top)}]] {
      if {$step > 0 && $step < $::spacing} {
        return {}
      }
    }
  }
  foreach shape $other {
    lassign $shape left bottom right top
    if {$right + $::spacing > $low && $left - $::spacing < $high && $top + $::spacing > $strap_bottom && $bottom - $::spacing < $strap_top} {
      return {}
    }
  }
  return $reach
}

proc m9_straps {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $found
}

# M8 to M9 via for one crossing, two rows of fourteen cuts
set cut_size [expr {round(0.04 * $units)}]
set cut_spacing [expr {round(0.074 * $units)}]
set columns 14
set rows 2
set via_width [expr {$columns * $cut_size + ($columns - 1) * $cut_spacing}]
set via_height [expr {$rows * $cut_size + ($rows - 1) * $cut_spacing}]
set params [odb::dbViaParams]
$params setBottomLayer $m8
$params setCutLayer [$tech findLayer V8]
$params setTopLayer $m9
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing $cut_spacing
$params setYCutSpacing $cut_spacing
$params setNumCutCols $columns
$params setNumCutRows $rows
$params setXBottomEnclosure 0
$params setYBottomEnclosure [expr {($strap_width - $via_height) / 2}]
$params setXTopEnclosure [expr {(round(1.6 * $units) - $via_width) / 2}]
$params setYTopEnclosure [expr {($strap_width - $via_height) / 2}]
set via [$block findVia array_strap_via8_9]
if {$via eq "NULL"} {
  set via [odb::dbVia_create $block array_strap_via8_9]
  $via setViaParams $params
}

# straps and their vias, array by array
set core [dict create]
foreach name {VDD VSS} {
  dict set core $name [core_straps [$block findNet $name] $m8]
}
set straps 0
set vias 0
set joins 0
foreach name {VDD VSS} other_name {VSS VDD} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set crossings [m9_straps $net $m9]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] + $end_gap}]
    set right [expr {[$box xMax] - $end_gap}]
    for {set centre [expr {[$box yMin] + [dict get $strap_centres $name]}]} {$centre + $strap_width / 2 <= [$box yMax]} {incr centre $row_pitch} {
      set bottom [expr {$centre - $strap_width / 2}]
      set top [expr {$bottom + $strap_width}]
      set west [join_end west $bottom $top [$box xMin] [dict get $core $name] [dict get $core $other_name]]
      set east [join_end east $bottom $top [$box xMax] [dict get $core $name] [dict get $core $other_name]]
      odb::dbSBox_create $wire $m8 [expr {$west eq {} ? $left : $west}] $bottom [expr {$east eq {} ? $right : $east}] $top STRIPE
      incr straps
      incr joins [expr {($west ne {}) + ($east ne {})}]
      foreach crossing $crossings {
        lassign $crossing strap_left strap_right
        if {$strap_left >= $left && $strap_right <= $right} {
          odb::dbSBox_create $wire $via [expr {($strap_left + $strap_right) / 2}] $centre STRIPE
          incr vias
        }
      }
    }
  }
}
utl::info FLW 924 "$straps M8 straps across the arrays, joined to M9 by $vias vias and to the core's M8 at $joins ends"
