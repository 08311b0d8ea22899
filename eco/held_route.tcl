# The released block's routed-block stage holds its nets the same way. Its copy in flow/eco.tcl
# stays as released, because the scripts that build the block are frozen.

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
# guides are set aside, since the router would look for access to those pins and check the guides
# against them.
proc hold_routed_nets {block} {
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
  return $held
}

proc release_held_nets {held} {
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
}
