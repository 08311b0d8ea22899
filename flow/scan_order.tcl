set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc synchronizer_pair {first second} {
  set name [$first getName]
  if {![string match *_reset.* $name] && ![string match *_sync.* $name]} {
    return 0
  }
  if {![regexp {^(.*)\.first(\$.*)?$} $name -> stem]} {
    return 0
  }
  set other [$second getName]
  expr {[string match "$stem.second*" $other] || [string match "$stem.q*" $other]}
}

# clock nets from the source down to a leaf
proc clock_path {net} {
  set path {}
  while {$net ne "NULL" && [lsearch -exact $path [$net getName]] < 0} {
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc unit_point {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {unit} {
  [[[lindex $unit 0] findITerm CLK] getNet] getName
}

proc clock_arrival {unit} {
  get_property [get_pins "[[lindex $unit 0] getName]/CLK"] arrival_min_rise
}

# Units of one leaf go nearest first from where the chain stands.
proc walk_leaf {units point} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance {}
    set index 0
    foreach unit $units {
      lassign [unit_point $unit] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set point [unit_point $unit]
    set units [lreplace $units $best $best]
  }
  return $ordered
}

# Leaves below a clock net in chain order. The branch holding the chain's first unit comes
# first and the one holding its last unit comes last, the others from latest to earliest.
proc order_leaves {net} {
  set items {}
  if {[dict exists $::leaf_units $net]} {
    lappend items [list leaf $net [dict get $::leaf_arrival $net]]
  }
  if {[dict exists $::below $net]} {
    foreach child [dict get $::below $net] {
      lappend items [list branch $child [dict get $::branch_arrival $child]]
    }
  }
  set items [lsort -real -decreasing -index 2 $items]
  set first {}
  set middle {}
  set last {}
  foreach item $items {
    lassign $item kind name
    set holds_first [expr {$kind eq "leaf" ? $name eq $::first_leaf : [dict exists $::first_branches $name]}]
    set holds_last [expr {$kind eq "leaf" ? $name eq $::last_leaf : [dict exists $::last_branches $name]}]
    if {$holds_first} {
      lappend first $item
    } elseif {$holds_last} {
      lappend last $item
    } else {
      lappend middle $item
    }
  }
  set leaves {}
  foreach item [concat $first $middle $last] {
    lassign $item kind name
    if {$kind eq "leaf"} {
      lappend leaves $name
    } else {
      lappend leaves {*}[order_leaves $name]
    }
  }
  return $leaves
}

proc chain_flops {block chain} {
  set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set flops {}
  while {[set flop [scan_load $net]] ne {}} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc leaf_changes {flops} {
  set changes 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# The chains were stitched by location before the tree was built, so most neighbours sat on
# different leaves and often on different gated clocks, while a shift path from QN to SI has
# only about 18 ps of hold slack at the fast corner before any skew. Each chain keeps its flops,
# its first and last unit and its ports, and is stitched again in the order of the built tree.
# The units of a leaf go together, the leaves of a branch go together, and within a branch the
# later clocked leaves go first, so that a neighbour on another leaf is mostly clocked no later
# than the flop that feeds it. The order reads the tree's clock arrivals, so this runs after
# the constraints have set the clocks propagated.
estimate_parasitics -placement

for {set chain 0} {[$block findInst "scan_in_buffer_$chain"] ne "NULL"} {incr chain} {
  set flops [chain_flops $block $chain]
  set out_net [[[$block findInst "scan_out_buffer_$chain"] findITerm A] getNet]
  if {[llength $flops] < 3 || [[[lindex $flops end] findITerm QN] getNet] ne $out_net} {
    utl::error FLW 951 "chain $chain does not run from scan_in_buffer_$chain to scan_out_buffer_$chain"
  }

  # units as stitched, synchronizer stages kept together
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne {} && [synchronizer_pair $flop $next]} {
      lappend units [list $flop $next]
      incr index
    } else {
      lappend units [list $flop]
    }
  }
  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]

  # the chain's leaves, their clock arrivals and the branches above them
  set ::leaf_units [dict create]
  set arrivals [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend ::leaf_units [leaf_of $unit] $unit
  }
  foreach unit $units {
    dict lappend arrivals [leaf_of $unit] [clock_arrival $unit]
  }
  set ::leaf_arrival [dict create]
  dict for {leaf values} $arrivals {
    dict set ::leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set ::below [dict create]
  set branch_arrivals [dict create]
  set roots {}
  dict for {leaf arrival} $::leaf_arrival {
    set path [clock_path [$block findNet $leaf]]
    if {[lindex $path end] ne $leaf} {
      utl::error FLW 952 "clock path of $leaf does not end on it"
    }
    set parent {}
    foreach net [lrange $path 0 end-1] {
      dict lappend branch_arrivals $net $arrival
      if {$parent eq {}} {
        lappend roots $net
      } elseif {![dict exists $::below $parent] || $net ni [dict get $::below $parent]} {
        dict lappend ::below $parent $net
      }
      set parent $net
    }
    if {$parent eq {}} {
      lappend roots $leaf
    } elseif {![dict exists $::below $parent] || $leaf ni [dict get $::below $parent]} {
      dict lappend ::below $parent $leaf
    }
  }
  set ::branch_arrival [dict create]
  dict for {net values} $branch_arrivals {
    dict set ::branch_arrival $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  # a leaf that also feeds further buffers is a branch as well
  dict for {leaf arrival} $::leaf_arrival {
    if {![dict exists $::branch_arrival $leaf]} {
      dict set ::branch_arrival $leaf $arrival
    }
  }
  set ::first_leaf [leaf_of $first_unit]
  set ::last_leaf [leaf_of $last_unit]
  set ::first_branches [dict create]
  foreach net [clock_path [$block findNet $::first_leaf]] {
    dict set ::first_branches $net 1
  }
  set ::last_branches [dict create]
  foreach net [clock_path [$block findNet $::last_leaf]] {
    dict set ::last_branches $net 1
  }

  # units in tree order
  set ordered [list $first_unit]
  set point [unit_point $first_unit]
  foreach root [lsort -unique $roots] {
    foreach leaf [order_leaves $root] {
      if {![dict exists $::leaf_units $leaf]} {
        continue
      }
      foreach unit [walk_leaf [dict get $::leaf_units $leaf] $point] {
        lappend ordered $unit
        set point [unit_point $unit]
      }
      dict unset ::leaf_units $leaf
    }
  }
  lappend ordered $last_unit
  set order [concat {*}$ordered]
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    utl::error FLW 953 "chain $chain: the new order holds [llength [lsort -unique $order]] of [llength $flops] flops"
  }

  # stitch again
  set before [leaf_changes $flops]
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set net [[$launch findITerm QN] getNet]
    set input [$capture findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  set flops [chain_flops $block $chain]
  if {$flops ne $order || [[[lindex $flops end] findITerm QN] getNet] ne $out_net} {
    utl::error FLW 954 "chain $chain was not stitched again as ordered"
  }
  utl::info FLW 955 "chain $chain: [llength $flops] flops on [dict size $::leaf_arrival] leaves,\
    [leaf_changes $flops] neighbours on different leaves, $before before"
}
