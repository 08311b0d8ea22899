set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {double([$die yMax]) / $units}]
set core_left [expr {double([$core xMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set center [expr {double([$die xMin] + [$die xMax]) / 2 / $units}]

# every bit of a port, lowest bit first
proc port_bits {block name} {
  set bits {}
  set prefix "$name\["
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[string first $prefix $bterm_name] == 0} {
      lappend bits [list [string range $bterm_name [string length $prefix] end-1] $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 910 "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# a pin on the nearest track of its layer, M5 and M7 in turn
proc place_edge_pin {block name index x y} {
  set units [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer [lindex {M5 M7} [expr {$index % 2}]]]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set origin [expr {double([lindex $tracks 0]) / $units}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
  set x [expr {$origin + $pitch * round(($x - $origin) / $pitch)}]
  set width [expr {double([$layer getWidth]) / $units}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list $width 0.3] -force_to_die_boundary
}

# south edge, in the order frozen by the neighbours, west to east
set south_signals {
  itlb_req_valid itlb_req_ready itlb_req_va itlb_req_asid itlb_req_id
  itlb_rsp_valid itlb_rsp_id itlb_rsp_ra itlb_rsp_ra_par itlb_rsp_attr itlb_rsp_attr_par itlb_rsp_status
  dtlb_req_valid dtlb_req_ready dtlb_req_va dtlb_req_asid dtlb_req_id
  dtlb_rsp_valid dtlb_rsp_id dtlb_rsp_ra dtlb_rsp_ra_par dtlb_rsp_attr dtlb_rsp_attr_par dtlb_rsp_status
  hint_req_valid hint_req_ready hint_req_vpn hint_req_pages hint_req_asid
  hint_rsp_valid hint_rsp_ready hint_rsp_frame hint_rsp_frame_par hint_rsp_status
  l2_req_valid l2_req_ready l2_req_addr l2_req_addr_par l2_req_id
  l2_rsp_valid l2_rsp_id l2_rsp_data l2_rsp_data_par l2_rsp_err
}
set south_pins {}
foreach signal $south_signals {
  lappend south_pins {*}[port_bits $block $signal]
}
set south_pitch [expr {$core_width / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  place_edge_pin $block $name $index [expr {$core_left + ($index + 0.5) * $south_pitch}] 0
  incr index
}

# north edge: APB west of the centre, clocks and resets at it, sensor port and scan east of it
set north_pitch 1.0
set west_pins {}
foreach signal {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} {
  lappend west_pins {*}[port_bits $block $signal]
}
set middle_pins {clk rst_n pclk presetn}
set east_pins {}
foreach signal {pm_valid pm_temp pm_droop scan_en scan_in scan_out} {
  lappend east_pins {*}[port_bits $block $signal]
}
set index 0
set x [expr {$center - ([llength $middle_pins] / 2.0 + [llength $west_pins]) * $north_pitch}]
foreach name [concat $west_pins $middle_pins $east_pins] {
  place_edge_pin $block $name $index $x $die_top
  set x [expr {$x + $north_pitch}]
  incr index
}

# every port has a place
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[$bterm getSigType] ni {POWER GROUND} && (![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER})} {
    utl::error FLW 911 "port [$bterm getName] has no place on either edge"
  }
}
