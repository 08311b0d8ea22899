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

# The tree builder moves each clock gate to the middle of its registers, and a gate tap stands
# where the trunk expected them. The miss entries' gates landed up to 35 um from their tap, with
# 90 ps of slew at their clock pins, so each gate tap is moved to the middle of its gates.
foreach tap [$block getInsts] {
  if {![string match clock_tap_gates_* [$tap getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $tap setPlacementStatus PLACED
  $tap setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The tree builder hands each leaf the registers of one region of its H-tree. Where that region
# lies over an array, the leaf is legalised beside the array, and on the closing layout one leaf
# of a miss entry's tree reached registers 77 um away (71.5 ps of clock slew at TT, against 60).
# Each register far from its leaf moves to the nearest leaf of the same tree and depth, which
# keeps its count of buffers from the root.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc tree_buffer {inst} {
  if {$inst eq {}} {
    return 0
  }
  expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]}
}
proc pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set leaf_groups [dict create]
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {[tree_buffer [driver_of $net]]} {
    incr depth
    set net [[[driver_of $net] findITerm A] getNet]
  }
  dict lappend leaf_groups "[$net getName] $depth" $inst
}

# Where every leaf of a region was legalised on the same side of an array, regrouping finds no
# nearer leaf. On the repairs build the miss entries' leaves stood at x 83 um, east of slice 1's
# data array, and reached registers at x 38 um (107.5 ps of clock slew at TT). Such a leaf moves
# onto the register of its own from which the farthest one is nearest, when that shortens its
# reach by 10 um, before the regrouping and again after it. The final detailed placement
# legalises it there.
proc centre_leaves {block least_gain} {
  set centred 0
  set longest 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    set places {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        if {[tree_buffer [$iterm getInst]]} {
          set leaf 0
        }
        lappend places [list $iterm [pin_at $iterm]]
      }
    }
    if {!$leaf || [llength $places] == 0} {
      continue
    }
    set reach_now 0
    foreach place $places {
      set reach_now [expr {max($reach_now, [distance [lindex $place 1] [pin_at $output]])}]
    }
    set best {}
    set best_reach $reach_now
    foreach candidate $places {
      set reach 0
      foreach place $places {
        set reach [expr {max($reach, [distance [lindex $place 1] [lindex $candidate 1]])}]
      }
      if {$reach < $best_reach} {
        set best [lindex $candidate 0]
        set best_reach $reach
      }
    }
    if {$best ne {} && $best_reach < $reach_now - $least_gain} {
      lassign [[$best getInst] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr centred
      set longest [expr {max($longest, $reach_now)}]
    }
  }
  return [list $centred $longest]
}

set units [$block getDbUnitsPerMicron]
set far_register [expr {30 * $units}]
set least_gain [expr {10 * $units}]
set leaf_fanout 24

lassign [centre_leaves $block $least_gain] centred longest_centred
utl::info FLW 925 [format "%d leaves moved among their registers before regrouping, the longest reach before %.1f um" \
  $centred [expr {double($longest_centred) / $units}]]

set regrouped 0
set longest_before 0
set longest_after 0
dict for {group leaves} $leaf_groups {
  set load [dict create]
  set place [dict create]
  set sinks {}
  foreach leaf $leaves {
    set pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
    dict set load $leaf [llength $pins]
    dict set place $leaf [pin_at [$leaf findITerm Y]]
    foreach iterm $pins {
      lappend sinks [list $iterm $leaf]
    }
  }
  foreach sink $sinks {
    lassign $sink iterm leaf
    set at [pin_at $iterm]
    set now [distance $at [dict get $place $leaf]]
    set longest_before [expr {max($longest_before, $now)}]
    if {$now <= $far_register} {
      set longest_after [expr {max($longest_after, $now)}]
      continue
    }
    set best $leaf
    set best_distance $now
    foreach other $leaves {
      set there [distance $at [dict get $place $other]]
      if {$there < $best_distance && [dict get $load $other] < $leaf_fanout} {
        set best $other
        set best_distance $there
      }
    }
    if {$best ne $leaf && $best_distance < $now - $least_gain} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      dict incr load $leaf -1
      dict incr load $best
      incr regrouped
    } else {
      set best_distance $now
    }
    set longest_after [expr {max($longest_after, $best_distance)}]
  }

  # a leaf left without registers is taken out
  foreach leaf $leaves {
    if {[dict get $load $leaf] == 0} {
      set net [[$leaf findITerm Y] getNet]
      foreach iterm [$leaf getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 924 [format "%d registers moved to a nearer leaf of their tree, longest leaf reach %.1f um before, %.1f um after" \
  $regrouped [expr {double($longest_before) / $units}] [expr {double($longest_after) / $units}]]

lassign [centre_leaves $block $least_gain] centred longest_centred
utl::info FLW 926 [format "%d leaves moved among their registers after regrouping, the longest reach before %.1f um" \
  $centred [expr {double($longest_centred) / $units}]]

# Each array's clock pin (25 fF) loads a leaf like fifty flops, which made the first trial
# clock the arrays about 110 ps after their registers. Each array gets a leaf buffer of its own
# instead, beside its clock pin, fed from the net above the leaf of the nearest register.
# Feeding it from higher up the tree clocked the arrays no earlier, because of the longer wire,
# and the load unbalanced the branches above, which took about 700 more hold buffers.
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
  set units [$block getDbUnitsPerMicron]
  if {[$box xMax] >= [[$array getBBox] xMax] - $units} {
    $buffer setLocation [expr {[$box xMax] + $units}] [expr {[$box yMin] - 2 * $units}]
  } else {
    $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth] - $units}] [expr {[$box yMin] - 2 * $units}]
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 922 "[$array getName] clocked from [$feed getName] through [$buffer getName]"
}
global_connect

# Port budgets from the built tree. After a repair to 15 ps of hold margin, the first routed block
# missed hold on a scan input by 1.5 ps once extracted, so port paths are repaired with 20 ps more
# margin than the rest. The constraints written after this stage carry it through global routing.
set ::clock_tree_built 1
set ::port_hold_margin 20
source $::env(FLOW_CONSTRAINTS)

# The functional constraints hold scan_en low, which would leave the scan paths without hold
# repair. It is left free here so that those paths are repaired as well.
unset_case_analysis [get_ports scan_en]

# scan chains in the order of the built tree
source [file join [file dirname [info script]] scan_order.tcl]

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
