# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]

# A VDD and VSS pair of M9 straps is centred on every slice channel and on every gap between
# slices, eight pairs to a slice, so that the narrow rows there reach both nets. Offsets given
# to pdngen are to strap centres.
set channels {}
foreach west [$block getInsts] {
  if {[[$west getMaster] getName] ne "fakeram_256x64" || [$west getOrient] ne "MY"} {
    continue
  }
  foreach east [$block getInsts] {
    if {[$east getMaster] eq [$west getMaster] && [$east getOrient] eq "R0" && [[$east getBBox] yMin] == [[$west getBBox] yMin] \
        && [[$east getBBox] xMin] > [[$west getBBox] xMax] && [[$east getBBox] xMin] - [[$west getBBox] xMax] < 20 * $units} {
      lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $units}]
    }
  }
}
set channels [lsort -real -unique $channels]
set strap_pitch [expr {0.002 * round(([lindex $channels 1] - [lindex $channels 0]) / 8 / 0.002)}]
set first_pair [expr {[lindex $channels 0] - $core_left - $strap_pitch * floor(([lindex $channels 0] - $core_left - 2.2) / $strap_pitch)}]
set strap_offset [expr {$first_pair - 1.3}]

# The bump lattice has a VDD column whose pad overhangs the west edge, with no strap of the pair
# pattern under it, so one more VDD strap is put there, at least 1 um clear of the first pair. The
# lattice is the chip's 40 um pitch, placed from the VDD_SNS bump over the sensor's strap.
set sensor [[$block findInst u_sensor] getBBox]
set sensor_left [expr {double([$sensor xMin]) / $units}]
set pair_center [expr {$core_left + $first_pair + $strap_pitch * round(($sensor_left + 6.0 - $core_left - $first_pair) / $strap_pitch)}]
set sensor_strap [expr {$pair_center - 1.3}]
set west_pad_edge [expr {$sensor_strap - 40.0 * floor(($sensor_strap + 8.0) / 40.0) + 8.0}]
set west_strap [expr {($core_left + 0.8 + min($west_pad_edge, $core_left + $strap_offset - 2.6)) / 2}]
set west_strap_offset [expr {$west_strap - $core_left}]

# Every via array is cut at a pitch of 0.114 um. The default arrays break the deck's V6 spacing
# and its M8 to M9 via rule, which only sign-off sees.
set cut_pitch 0.114

# The via stacks from the rails to the M9 straps are two cuts wide. A stack as wide as its
# strap took 44 % of the M3, M5 and M7 tracks, and detailed routing failed on M3 shorts.
set stack_columns 2

# rails and their via stacks to M9
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid rails -layer M9 -width 1.6 -pitch 40.0 -offset $west_strap_offset -number_of_straps 1 -nets {VDD}
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

# Each M8 strap is centred on a rail of its own net and is narrow enough to pass between the
# other net's via stacks, so it runs unbroken under the M9 straps of both nets. A pitch of 1.62 um,
# three rail pairs, is the closest at which the VDD and VSS straps stay evenly spaced, each on a
# rail of its own net, and 0.40 um leaves 50 nm to the other net's stack pads.
# The last pair stops short of the core's top edge. A VSS strap centred on that edge was clipped
# to half its width, and the top rail's stack pad and via then stood 11 nm proud of it, which the
# deck marks (M8.L.1, V8.W.1).
set core_height [expr {double([$core yMax] - [$core yMin]) / $units}]
set mesh_pairs [expr {int(floor(($core_height - 1.08 - 0.25) / 1.62)) + 1}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.40 -spacing 0.41 -pitch 1.62 -offset 0.27 -starts_with POWER -number_of_straps $mesh_pairs -nets {VDD VSS}
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -pitch 40.0 -offset $west_strap_offset -number_of_straps 1 -nets {VDD}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch

# arrays, from their M4 pins to the M9 straps
# pdngen builds no stack through a layer on which its grid has straps, so the arrays' M8 straps
# are drawn by array_straps.tcl once the grid is built.
define_pdn_grid -name arrays -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {0 0 0 0}
add_pdn_connect -grid arrays -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

# The sensor has its own grid, which keeps the main straps 1 um clear of it. Its VSS strap is
# centred on a main VSS strap row, which sensor_supply.tcl joins to it afterwards. Its VDD_SNS
# M9 strap takes the place of the main VDD strap of the pair over the slice 1 and 2 boundary.
set sensor_bottom [expr {double([$sensor yMin]) / $units}]
set sensor_middle [expr {double([$sensor yMin] + [$sensor yMax]) / 2 / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set vss_row [expr {$core_bottom + 1.08 + 1.62 * round(($sensor_middle - $core_bottom - 1.08) / 1.62)}]

define_pdn_grid -name sensor -voltage_domains CORE -macro -instances {^u_sensor$} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset [expr {$vss_row - 3.6 - $sensor_bottom}] -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -pitch 12.0 -offset [expr {$sensor_strap - $sensor_left}] -number_of_straps 1 -nets {VDD_SNS}
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch $cut_pitch
