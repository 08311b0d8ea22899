source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_START)
source [file join [file dirname [info script]] held_route.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

global_route -start_incremental

# The change's cells take sites from filler and decap cells, which hold no signal, and no other
# cell moves. Each row's cells are indexed once, and the run of fill cells nearest the target
# that is wide enough gives the site.
proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  dict set rows $y [list $row {}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [$box yMin]
  if {[dict exists $rows $y] && [$box getDY] == [[[lindex [dict get $rows $y] 0] getBBox] dy]} {
    lassign [dict get $rows $y] row cells
    lappend cells [list [$box xMin] [$box xMax] $inst]
    dict set rows $y [list $row $cells]
  }
}

# Signal wires run over fill cells on M1 and M2, where a flop has pins and obstructions of its
# own, so a site must also keep the new cell's shapes on M1, V1 and M2 a spacing away from the
# wires already there. The change's cells go between x = 100 and 170 um and y = 90 and 135 um,
# around both crossings' core-side flops, and the wires there are collected once, from the nets
# whose pins span that area and 15 um around it.
set cell_layers {M1 V1 M2}
set spacing [ord::microns_to_dbu 0.018]
set reach [ord::microns_to_dbu 15]
set area [list [ord::microns_to_dbu 100] [ord::microns_to_dbu 90] [ord::microns_to_dbu 170] [ord::microns_to_dbu 135]]

proc overlaps {a b} {
  lassign $a a0 a1 a2 a3
  lassign $b b0 b1 b2 b3
  return [expr {$a0 < $b2 && $b0 < $a2 && $a1 < $b3 && $b1 < $a3}]
}

set wires {}
lassign $area area_left area_bottom area_right area_top
set window [list [expr {$area_left - $reach}] [expr {$area_bottom - $reach}] \
  [expr {$area_right + $reach}] [expr {$area_top + $reach}]]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs] || ![overlaps $window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]]} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 5} {
      lassign $shape layer x0 y0 x1 y1
      if {[lsearch $cell_layers [$layer getName]] >= 0} {
        dict lappend wires [$layer getName] [list $x0 $y0 $x1 $y1]
      }
    } else {
      lassign $shape via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [lsearch $cell_layers [$layer getName]] >= 0} {
          dict lappend wires [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
}

# the master's shapes on the cell layers, placed in a row of the given orientation
proc cell_shapes {master at row_y orient} {
  global cell_layers spacing
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch $cell_layers [$layer getName]] < 0} {
      continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend shapes [list [$layer getName] [expr {$at + [$box xMin] - $spacing}] [expr {$row_y + $y0 - $spacing}] \
      [expr {$at + [$box xMax] + $spacing}] [expr {$row_y + $y1 + $spacing}]]
  }
  return $shapes
}

proc clear_of_wires {master at row_y orient} {
  global wires
  foreach shape [cell_shapes $master $at $row_y $orient] {
    set layer [lindex $shape 0]
    if {![dict exists $wires $layer]} {
      continue
    }
    foreach wire [dict get $wires $layer] {
      if {[overlaps [lrange $shape 1 end] $wire]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
proc place_near {inst x y} {
  global rows removed area
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign $area area_left area_bottom area_right area_top
  set candidates {}
  dict for {row_y entry} $rows {
    if {$row_y < $area_bottom || $row_y > $area_top} {
      continue
    }
    lassign $entry row cells
    set step [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set run {}
    foreach cell [lsort -integer -index 0 [concat $cells {{1000000000 1000000000 {}}}]] {
      lassign $cell left right member
      if {$member ne {} && [fill_cell $member]
          && ([llength $run] == 0 || [lindex $run end 1] == $left)} {
        lappend run $cell
        continue
      }
      if {[llength $run]} {
        set start [lindex $run 0 0]
        set end [lindex $run end 1]
        set at [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
        for {} {$at + $width <= $end} {incr at $step} {
          if {$at >= $area_left && $at + $width <= $area_right} {
            lappend candidates [list [expr {abs($at - $x) + abs($row_y - $y)}] $row_y $at]
          }
        }
      }
      set run {}
      if {$member ne {} && [fill_cell $member]} {
        set run [list $cell]
      }
    }
  }

  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y at
    if {[clear_of_wires $master $at $row_y [[lindex [dict get $rows $row_y] 0] getOrient]]} {
      set best $candidate
      break
    }
  }
  if {$best eq {}} {
    utl::error FLW 952 "no free site for [$inst getName]"
  }

  lassign $best distance row_y at
  lassign [dict get $rows $row_y] row cells
  set kept {}
  foreach cell $cells {
    lassign $cell left right member
    if {$left < $at + $width && $right > $at} {
      lappend removed [$member getName]
      odb::dbInst_destroy $member
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  lappend kept [list $at [expr {$at + $width}] $inst]
  dict set rows $row_y [list $row $kept]
}

set added {}
proc add_cell {name master x y} {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend added $name
  place_near $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc inverted_output {register} {
  global block
  return [[[$block findInst $register] findITerm QN] getNet]
}

# nets the change joins
set presetn [[[$block findInst {u_apb_reset.first$_DFF_P_}] findITerm D] getNet]
set acknowledge_inverted [inverted_output {u_control.u_reload_crossing.u_acknowledge_sync.q$_SDFF_PN0_}]
set request_inverted [inverted_output {u_control.u_access_crossing.u_request_sync.q$_SDFF_PN0_}]
set touched [list $presetn $acknowledge_inverted $request_inverted]

# presetn seen from the core
# The three flops keep the registers' names from the synthesized patched design, and each stores
# its register's value, as synthesis maps it, so that equivalence matches them one to one. They
# lie between the core-side flops of the reload crossing, near (116, 107) um, and of the
# register-access crossing, near (155, 120) um.
set chain_x 135
set chain_y 114
set stages {}
foreach stage {first second third} {
  lappend stages [add_cell "u_control.presetn_$stage\$_DFF_P_" DFFHQNx1_ASAP7_75t_L $chain_x $chain_y]
}
connect [lindex $stages 0] D $presetn
foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
  set name [regsub {\$_DFF_P_$} [$stage getName] {}]
  set inverted [add_net "${name}_inverted"]
  set value [add_net $name]
  set inverter [add_cell "${name}_inverter" INVx1_ASAP7_75t_L $chain_x $chain_y]
  connect $stage QN $inverted
  connect $inverter A $inverted
  connect $inverter Y $value
  connect $next D $value
  lappend touched $inverted $value
}
set held [add_net u_control.apb_held]
connect [lindex $stages end] QN $held
lappend touched $held

# Each crossing's synchronized level reaches the core only while presetn is seen high. The OR
# gate sits beside the synchronizer's last flop and drives every load of its inverted output but
# the next scan flop's SI pin, which keeps the chain as stitched.
proc gate_level {register level_inverted name} {
  global block held touched
  lassign [[$block findInst $register] getLocation] x y
  set gate [add_cell "${name}_gate" OR2x2_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set seen [add_net "${name}_inverted"]
  foreach load [$level_inverted getITerms] {
    if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SI"} {
      $load disconnect
      $load connect $seen
    }
  }
  connect $gate A $level_inverted
  connect $gate B $held
  connect $gate Y $seen
  lappend touched $seen
}
gate_level {u_control.u_reload_crossing.u_acknowledge_sync.q$_SDFF_PN0_} $acknowledge_inverted \
  u_control.u_reload_crossing.acknowledge_seen
gate_level {u_control.u_access_crossing.u_request_sync.q$_SDFF_PN0_} $request_inverted \
  u_control.u_access_crossing.request_seen

# Each new flop's clock pin joins the clk leaf net whose buffer is nearest. The main tree's leaves
# are the nets below the trunk's taps, named clknet_leaf_*_clock_tap_*.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clock_tap_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
foreach stage $stages {
  lassign [$stage getLocation] x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set leaf [lindex $nearest 1]
  connect $stage CLK $leaf
  lappend touched $leaf
  utl::info FLW 953 [format "%s clocked from %s, whose buffer is %.1f um away" [$stage getName] \
    [$leaf getName] [ord::dbu_to_microns [lindex $nearest 0]]]
}

# fill, supplies and a check of the placement
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILL_*]]
utl::info FLW 954 "[llength $removed] fill cells removed, $added fill cells added: $removed"

# The touched nets lose their wires and are routed again.
set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 955 "[llength $touched] nets to route: [lmap net $touched {$net getName}]"
global_route -end_incremental

# The router's own incremental mode routed every net again on this block (the run record of the
# change). ECO_ROUTE=router repeats that trial, and by default the nets that keep their wires are
# held as fixed shapes for the route.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "router"} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 956 "[drt::detailed_route_num_drvs] routing violations after the change, see 5_eco_drc.rpt"
  }
} else {
  # A held net is a fixed shape to the router, which keeps no corner spacing to it. A route whose
  # check in a later session found markers that the change made is done again from the released
  # database with a blockage a tenth of a micron around each marker on its layer.
  set blockages {}
  if {[info exists ::env(ECO_MARKERS)]} {
    source $::env(ECO_MARKERS)
    set margin 0.1
    foreach marker $markers {
      lassign $marker type layer box sources
      lassign $box left bottom right top
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [ord::microns_to_dbu [expr {$left - $margin}]] [ord::microns_to_dbu [expr {$bottom - $margin}]] \
        [ord::microns_to_dbu [expr {$right + $margin}]] [ord::microns_to_dbu [expr {$top + $margin}]]]
    }
    utl::info FLW 963 "[llength $blockages] blockages around the markers of the first route"
  }

  set held_nets [hold_routed_nets $block]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  release_held_nets $held_nets
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {$violations > 0} {
    utl::error FLW 956 "$violations routing violations after the change, see 5_eco_drc.rpt"
  }
}

if {![design_is_routed]} {
  utl::error FLW 957 "nets left unrouted after the change"
}

# The router's checker sees a held net's shapes as this route saw them, so the change is checked
# in a session of its own, which reads the change's nets and cells from this file.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set handle [open $::env(RESULTS_DIR)/5_2_route_change.tcl w]
puts $handle [list set touched [lmap net $touched {$net getName}]]
puts $handle [list set added $added]
puts $handle [list set area $area]
close $handle
