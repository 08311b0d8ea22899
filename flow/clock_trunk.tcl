set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set clock_net [$block findNet clk]

# slices from the 256x64 arrays, two columns each with the channel between them
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set foot [$core yMax]
set channels {}
set column_edges [lsort -integer [dict keys $columns]]
foreach {west east} $column_edges {
  set west_edge [[lindex [dict get $columns $west] 0] getBBox]
  lappend channels [expr {([$west_edge xMax] + $east) / 2}]
  foreach inst [concat [dict get $columns $west] [dict get $columns $east]] {
    set foot [expr {min($foot, [[$inst getBBox] yMin])}]
  }
}
if {[llength $channels] != 4} {
  utl::error FLW 931 "found [llength $channels] slices, expected 4"
}

# Trunk buffers stand on free sites near their targets, and the detailed placement of the tree
# stage moves the movable cells out of their way. Only locked and fixed cells are avoided here.
set ::trunk_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
    set box [$inst getBBox]
    dict lappend ::trunk_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::trunk_rows [dict create]
foreach row [$block getRows] {
  dict lappend ::trunk_rows [lindex [$row getOrigin] 1] $row
}

proc place_trunk_buffer {master name x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best {}
  dict for {row_y rows} $::trunk_rows {
    if {abs($row_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
      continue
    }
    foreach row $rows {
      set site [[$row getSite] getWidth]
      set left [lindex [$row getOrigin] 0]
      set right [expr {$left + $site * [$row getSiteCount] - $width}]
      set start [expr {$left + $site * round(double(min(max($x - $width / 2, $left), $right) - $left) / $site)}]
      for {set step 0} {$step < 400} {incr step} {
        set candidate [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        if {$candidate < $left || $candidate > $right} {
          continue
        }
        set free 1
        if {[dict exists $::trunk_taken $row_y]} {
          foreach span [dict get $::trunk_taken $row_y] {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set cost [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y [$row getOrient]]
          }
          break
        }
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 932 "no free site for $name"
  }
  lassign $best cost left bottom orientation
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::trunk_taken $bottom [list $left [expr {$left + $width}]]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

proc trunk_net {inst} {
  [$inst findITerm Y] getNet
}

# clk sinks, clock gates apart
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {[string match ICG* $master]} {
    lappend gates [list $x $y $iterm]
  } else {
    lappend registers [list $x $y $iterm]
  }
}

# south band taps, one for each quarter of its registers by x
set south_taps 4
set south {}
foreach sink $registers {
  if {[lindex $sink 1] < $foot} {
    lappend south $sink
  }
}
set south [lsort -integer -index 0 $south]
set south_x {}
for {set quarter 0} {$quarter < $south_taps} {incr quarter} {
  set first [expr {[llength $south] * $quarter / $south_taps}]
  set last [expr {[llength $south] * ($quarter + 1) / $south_taps - 1}]
  lappend south_x [lindex $south [expr {($first + $last) / 2}] 0]
}
set south_y [expr {([$core yMin] + $foot) / 2}]
set foot_y [expr {$foot - 3 * $units}]

# root under the clk pin, centre at the foot between the middle slices, one driver for each half
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set west_x [expr {([lindex $channels 0] + [lindex $channels 1]) / 2}]
set east_x [expr {([lindex $channels 2] + [lindex $channels 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

set root [place_trunk_buffer $trunk_master clock_trunk_root $pin_x [expr {[$core yMax] - $units}]]
feed $root $clock_net
set centre [place_trunk_buffer $trunk_master clock_trunk_centre $centre_x $foot_y]
feed $centre [trunk_net $root]
set halves {}
foreach x [list $west_x $east_x] side {west east} {
  set half [place_trunk_buffer $trunk_master clock_trunk_$side $x $foot_y]
  feed $half [trunk_net $centre]
  lappend halves $half
}

# The south band's trees are shallower than the slices', so its taps hang one buffer lower,
# on a driver of their own in each half.
set south_drivers {}
foreach x [list $west_x $east_x] half $halves side {west east} {
  set driver [place_trunk_buffer $trunk_master clock_trunk_south_$side $x $south_y]
  feed $driver [trunk_net $half]
  lappend south_drivers $driver
}

# taps at the foot of each slice and across the south band
set taps [dict create]
foreach x $channels slice {0 1 2 3} {
  set tap [place_trunk_buffer $trunk_master clock_tap_slice_$slice $x $foot_y]
  feed $tap [trunk_net [lindex $halves [expr {$x < $centre_x ? 0 : 1}]]]
  dict set taps clock_tap_slice_$slice $tap
}
foreach x $south_x quarter {0 1 2 3} {
  set tap [place_trunk_buffer $trunk_master clock_tap_south_$quarter $x $south_y]
  feed $tap [trunk_net [lindex $south_drivers [expr {$x < $centre_x ? 0 : 1}]]]
  dict set taps clock_tap_south_$quarter $tap
}

# Clock gates, grouped by where their registers lie, hang on gate taps that stand among those
# registers, since the tree builder moves each gate there. A gate and its tree take about as long
# as a register tap's tree, so gate taps are fed like register taps. Gates whose registers
# reach over 130 um (the miss entries span two slices) have trees about 40 ps deeper, and their
# taps are fed one level higher, from the centre.
set gate_groups {}
foreach sink $gates {
  set gate [[lindex $sink 2] getInst]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set far [expr {$reach > 130 * $units}]
  set group {}
  for {set index 0} {$index < [llength $gate_groups]} {incr index} {
    lassign [lindex $gate_groups $index] group_x group_y group_far
    if {$group_far == $far && abs($group_x - $x) + abs($group_y - $y) < 25 * $units} {
      set group $index
      break
    }
  }
  if {$group eq {}} {
    lappend gate_groups [list $x $y $far {}]
    set group [expr {[llength $gate_groups] - 1}]
  }
  set members [lindex $gate_groups $group 3]
  lappend members [lindex $sink 2]
  lset gate_groups $group 3 $members
}
set gate_tap_names {}
foreach group $gate_groups {
  lassign $group x y far members
  set name clock_tap_gates_[llength $gate_tap_names]
  set tap [place_trunk_buffer $trunk_master $name $x $y]
  if {$far} {
    feed $tap [trunk_net $centre]
  } else {
    feed $tap [trunk_net [lindex $halves [expr {$x < $centre_x ? 0 : 1}]]]
  }
  dict set taps $name $tap
  lappend gate_tap_names $name
  foreach iterm $members {
    $iterm disconnect
    $iterm connect [trunk_net $tap]
  }
  utl::info FLW 935 "$name drives [llength $members] clock gates from [expr {$far ? "the centre" : "its half"}]"
}

# sinks to the tap of their region
proc nearest {x candidates} {
  set best 0
  for {set index 1} {$index < [llength $candidates]} {incr index} {
    if {abs([lindex $candidates $index] - $x) < abs([lindex $candidates $best] - $x)} {
      set best $index
    }
  }
  return $best
}
set moved [dict create]
foreach sink $registers {
  lassign $sink x y iterm
  if {$y < $foot} {
    set tap [dict get $taps clock_tap_south_[nearest $x $south_x]]
  } else {
    set tap [dict get $taps clock_tap_slice_[nearest $x $channels]]
  }
  $iterm disconnect
  $iterm connect [trunk_net $tap]
  dict incr moved [$tap getName]
}
set gated_nets {}
foreach sink $gates {
  lappend gated_nets [[[[lindex $sink 2] getInst] findITerm GCLK] getNet]
}
dict for {name count} $moved {
  utl::info FLW 933 "$name drives $count clk sinks"
}
global_connect

# The trunk keeps to the clock layers at double spacing. At double width its M5 wires left
# 51 rect-only violations on M5 that detailed routing could not clear, so the width stays the
# layer's own.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach inst [list $root $centre {*}$halves {*}$south_drivers {*}[lmap name $gate_tap_names {dict get $taps $name}]] {
  assign_ndr -ndr clock_trunk -net [[trunk_net $inst] getName]
}

# The tree builder works below the taps only, and behind each gate, which it would leave
# unbuffered unless named. The stock list of buffers is repeated here, as CTS_ARGS replaces it.
set tree_nets {}
dict for {name tap} $taps {
  if {![string match clock_tap_gates_* $name]} {
    lappend tree_nets [[trunk_net $tap] getName]
  }
}
foreach net $gated_nets {
  lappend tree_nets [$net getName]
}

# pclk keeps a tree of its own from the builder, its gates included.
set pclk_net [$block findNet pclk]
lappend tree_nets [$pclk_net getName]
foreach iterm [$pclk_net getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets {[join $tree_nets]}"
utl::info FLW 934 "clk trunk of [expr {6 + [dict size $taps]}] buffers, tree built below [llength $tree_nets] nets"
