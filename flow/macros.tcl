set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Locations fall on a 0.432 um grid, a whole number of sites and of M4 and M5 tracks, so the
# arrays' M4 pins and the sensor's M5 pins land on tracks. A step back keeps them in the core.
proc on_grid {value low high} {
  set value [expr {0.432 * round($value / 0.432)}]
  if {$value < $low} {
    set value [expr {$value + 0.432}]
  }
  if {$value > $high} {
    set value [expr {$value - 0.432}]
  }
  return $value
}

proc size_of {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc place_fixed {block name x y orientation} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[$block findInst $name] getMaster]
  set x [on_grid $x [expr {double([$core xMin]) / $units}] [expr {double([$core xMax] - [$master getWidth]) / $units}]]
  set y [on_grid $y [expr {double([$core yMin]) / $units}] [expr {double([$core yMax] - [$master getHeight]) / $units}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  return [list $x $y]
}

# rows of the slices, from the north edge down
set north_band 8.0
set row_gap 20.0
set channel 16.0
lassign [size_of fakeram_256x64] array_width array_height
set tag_bottom [expr {$core_top - $north_band - $array_height}]
set data_bottom [expr {$tag_bottom - $row_gap - $array_height}]

# The outer slices are flush with the core's sides, where rows would be too narrow for cells,
# and the width left over goes to the three gaps between slices.
set slice_width [expr {2 * $array_width + $channel}]
set slice_gap [expr {($core_width - 4 * $slice_width) / 3}]
set slice_pitch [expr {$slice_width + $slice_gap}]

# Each slice is a channel with its west way mirrored, so both arrays face it with their pins.
# The slice is named u_slice_<s> or, from a generate loop, g_slice[<s>].u_slice.
foreach inst [$block getInsts] {
  if {![regexp {^u_translate\.(?:u_slice_|g_slice\\\[)(\d)(?:\\\]\.u_slice)?\.u_(tag|data)_(\d)\.u_ram$} [$inst getName] -> slice kind side]} {
    continue
  }
  set center [expr {$core_left + $slice * $slice_pitch + $slice_width / 2}]
  set y [expr {$kind eq "tag" ? $tag_bottom : $data_bottom}]
  if {$side == 0} {
    place_fixed $block [$inst getName] [expr {$center - $channel / 2 - $array_width}] $y MY
  } else {
    place_fixed $block [$inst getName] [expr {$center + $channel / 2}] $y R0
  }
}

# The walk cache sits at the top of the south band, under the backs of slice 2's east way and
# slice 3's west way, so that it blocks neither slice's channel and faces its own.
lassign [size_of fakeram7_128x64] cache_width cache_height
set cache_bottom [expr {$data_bottom - 4.0 - $cache_height}]
place_fixed $block u_walk.u_walk_cache.u_tag.u_ram [expr {$core_left + 2 * $slice_pitch + $array_width + $channel}] $cache_bottom MY
place_fixed $block u_walk.u_walk_cache.u_data.u_ram [expr {$core_left + 3 * $slice_pitch}] $cache_bottom R0

# sensor in the gap between the rows, on the boundary of slices 1 and 2
lassign [size_of td_sensor] sensor_width sensor_height
lassign [place_fixed $block u_sensor [expr {$core_left + 2 * $slice_pitch - $slice_gap / 2 - $sensor_width / 2}] \
  [expr {$data_bottom + $array_height + $row_gap / 2 - $sensor_height / 2}] R0] sensor_x sensor_y

# Sensor keep-out and routing blockage. The halo makes the tap step cut the rows 3 um clear of
# the sensor, so that not even an end cap lands in the keep-out. Above and below, it reaches the
# arrays, so that no sliver of row is left in the gap. drop_sensor_halo.tcl removes it after.
set keep_out 3.0
set left [expr {round($sensor_x * $units)}]
set bottom [expr {round($sensor_y * $units)}]
set right [expr {round(($sensor_x + $sensor_width) * $units)}]
set top [expr {round(($sensor_y + $sensor_height) * $units)}]
set margin [expr {round($keep_out * $units)}]
set reach [expr {round(max($keep_out, ($row_gap - $sensor_height) / 2 + 0.5) * $units)}]
odb::dbBox_create [$block findInst u_sensor] $margin $reach $margin $reach
odb::dbBlockage_create $block [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
# The router lets a wire's edge reach a few nanometres into an obstruction at its corner, so the
# obstructions on M1 to M4 stand 0.2 um clear of the sensor on every side.
set clear [expr {round(0.2 * $units)}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {$left - $clear}] \
    [expr {$bottom - $clear}] [expr {$right + $clear}] [expr {$top + $clear}]
}
