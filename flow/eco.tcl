source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The repair reads the extracted parasitics alone, ahead of the constraints, so that the port
# budgets count from the extracted clock arrivals as in sign-off. With parasitics estimated from
# the global routes loaded beside them, every resizer edit stops with EST-0104 (inconsistent
# parasitics state), so the nets that the repair adds count without wires until the extraction
# at the end of this stage.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}

# constraints with the tree built, scan_en free so that the shift paths are held as well
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}
utl::info FLW 941 [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]
report_checks -path_delay min -group_path_count 3 -fields {input_pin} -digits 1

proc footprint {inst} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

# A net's pins with their cells' places and footprints, to find the nets that the repair touches.
# A threshold swap keeps a cell's footprint and pins, so the flavour is left out of the master.
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [connections $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint $inst]
}

# Sign-off limits clock slew to 60 ps at TT and every pin to its Liberty limit. A pin over
# either gets its driver's fastest flavour, which keeps the driver's footprint and every wire.
# On the closing layout seven clock pins behind one gate were at 71 ps at TT and two data pins
# at 327 ps at SS. report_check_types listed none of those clock pins under a clock-path limit,
# so register clock pins are read one by one. Their slowest slew here read 75.8 ps where
# sign-off's TT figure was 71.5, so 60 ps here stands for about 57 at sign-off.
set slow_drivers {}
set clock_slew_limit 60
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      lappend slow_drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
utl::info FLW 950 "[llength [lsort -unique $slow_drivers]] drivers of register clock pins over $clock_slew_limit ps"
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver ne ""} {
        lappend slow_drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
}
set slew_swaps 0
foreach name [lsort -unique $slow_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[regsub {_(R|L)$} $master {_SL} fastest] && [get_lib_cells -quiet */$fastest] ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$fastest] 0]
    incr slew_swaps
  }
}
utl::info FLW 948 "[llength [lsort -unique $slow_drivers]] drivers of pins over their slew limits, $slew_swaps swapped to their fastest flavour"

# Setup misses are repaired by threshold swaps alone, made here rather than by the resizer, whose
# swaps sent the cells' nets through global routing again and dropped their detailed wires. Each
# round takes the cells on every path under the margin one flavour faster.
proc faster {name} {
  if {[regsub {_R$} $name {_L} next] || [regsub {_L$} $name {_SL} next]} {
    return $next
  }
  return ""
}
set setup_margin 5
set setup_swaps 0
for {set round 0} {$round < 6 && [worst max] < $setup_margin} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $cells] {
    set cell [get_cells $name]
    set next [faster [get_property $cell ref_name]]
    if {$next ne "" && ![string match *DFF* $next] && [get_lib_cells -quiet */$next] ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      incr setup_swaps
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 949 [format "%d threshold swaps for setup: worst setup slack %.1f ps" $setup_swaps [worst max]]

global_route -start_incremental

# Hold repair on the extracted wires that sign-off reads too. On the closing layout a 5 ps
# margin took four buffers, and the route of their nets kept one M2 short against a held net
# that the router could not move, so the routed block is repaired to zero and the margins are
# kept before routing.
set hold_margin 0
if {[worst min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
utl::info FLW 942 [format "repaired: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]

# Only new and resized cells move in legalisation. The others are locked, and placed again after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [connections $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 943 "[llength $changed] nets changed by the repair"
global_route -end_incremental

# A wire's rectangles and vias, the router's patches included. The path iterator leaves the
# patches out, so their offsets are read from the wire's raw data (opcode 14) and anchored at the
# point and layer where the decoder meets them.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      incr index 3
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set offsets [lassign $offsets offset]
        lassign $offset left bottom right top
        lappend shapes [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
      }
    }
  }
  return $shapes
}

# The detailed router rips up and routes every regular net again, so each net that keeps its wire
# is held for the run as a special net of fixed shapes. Its wire is detached, and its pins and
# guides are set aside, since the router would look for access to those pins and check the
# guides against them. The nets left regular are the changed ones and any that a move of the
# repair undid, which also loses the net's wire. With none of these the router stops, so it
# runs only when there is a net to route.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
utl::info FLW 944 "[llength $open] nets to route: $open"

if {[llength $open]} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set fixed [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $fixed {*}$shape NONE
    }
    $wire detach
    set pins [$net getITerms]
    foreach pin $pins {
      $pin disconnect
    }
    set guides [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $pins $guides]
  }

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]

  foreach item $held {
    lassign $item net wire pins guides
    $net destroySWires
    $net clearSpecial
    foreach pin $pins {
      $pin connect $net
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
  }

  if {$violations > 0} {
    utl::error FLW 945 "$violations routing violations after the repair, see 5_eco_drc.rpt"
  }
}
if {![design_is_routed]} {
  utl::error FLW 946 "nets left unrouted after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# timing of the written block on its own extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
utl::info FLW 947 [format "extracted after the repair: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst max] [worst min]]

# register clock slew as routed
set slowest 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[get_property $pin slew_max] > $slowest} {
    set slowest [get_property $pin slew_max]
    set slowest_pin [get_full_name $pin]
  }
}
utl::info FLW 952 [format "extracted after the repair: slowest register clock pin %.1f ps at %s" $slowest $slowest_pin]
report_checks -path_delay min -group_path_count 3 -fields {input_pin} -digits 1
