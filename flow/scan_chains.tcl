set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# synchronizer stages
proc synchronizer_flop {name} {
  expr {[string match *_reset.* $name] || [string match *_sync.* $name]}
}

# scan flops by clock domain
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_flops $root]} {
    utl::error FLW 911 "[$inst getName] is clocked from '$root', on no chain's clock"
  }
  dict lappend domain_flops $root $inst
}

# A synchronizer's first stage is followed on its chain by its own second stage, so that its
# output reaches nothing beyond the synchronizer but the second stage's scan input.
proc chain_units {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set partnered [dict create]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $partnered $name]} {
      continue
    }
    if {[synchronizer_flop $name] && [regexp {^(.*)\.first(\$.*)?$} $name -> stem]} {
      set partner {}
      dict for {other candidate} $by_name {
        if {[string match "$stem.second*" $other] || [string match "$stem.q*" $other]} {
          set partner $candidate
        }
      }
      if {$partner ne {}} {
        dict set partnered [$partner getName] 1
        lappend units [list $inst $partner]
        continue
      }
    }
    lappend units [list $inst]
  }
  return $units
}

# Units go down the west half of the strip and back up the east half, in bands of eight rows
# that alternate direction, so each chain starts and ends near its ports on the north edge.
proc snake_order {units band} {
  if {[llength $units] < 2} {
    return $units
  }
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[unit_location $unit] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach side [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set banded {}
    foreach entry $side {
      lassign $entry x y unit
      set row [expr {$y / $band}]
      set row_key [expr {$direction eq "down" ? -$row : $row}]
      set x_key [expr {$row % 2 ? -$x : $x}]
      lappend banded [list $row_key $x_key $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# no chain ends on a synchronizer
proc safe_tail {units} {
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {![synchronizer_flop [[lindex $unit end] getName]]} {
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  utl::error FLW 912 "a chain holds only synchronizer stages"
}

# Port buffers start just inside the core under their pins, and the tree stage's detailed
# placement legalizes them.
proc place_at_port {block inst bterm} {
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * [$block getDbUnitsPerMicron])}]
  $inst setLocation $x [expr {[$core yMax] - 2 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
}

proc stitch {block buffer_master chain units} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops [concat {*}$units]

  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at_port $block $in_buffer $scan_in
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $net

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  # the RTL ties each scan output low until stitching
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at_port $block $out_buffer $scan_out
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net

  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  utl::info FLW 913 "chain $chain: [llength $flops] flops, $first to $last"
  return [llength $flops]
}

# clk chains, one to each eighth of the flops by x, in the order of their ports along the edge
set units [chain_units [dict get $domain_flops clk]]
set keyed {}
foreach unit $units {
  lappend keyed [list [lindex [unit_location $unit] 0] $unit]
}
set keyed [lsort -integer -index 0 $keyed]
set total [llength [dict get $domain_flops clk]]

set ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend ports [list [port_x $block "scan_in\[$chain\]"] $chain]
}
set ports [lsort -integer -index 0 $ports]

set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken 0
set strip 0
set strip_units {}
foreach entry $keyed {
  lappend strip_units [lindex $entry 1]
  incr taken [llength [lindex $entry 1]]
  if {$taken >= round(double($total) * ($strip + 1) / 8) || $entry eq [lindex $keyed end]} {
    set chain [lindex $ports $strip 1]
    stitch $block $port_buffer $chain [safe_tail [snake_order $strip_units $band]]
    set strip_units {}
    incr strip
  }
}

# the pclk chain
stitch $block $port_buffer 8 [safe_tail [snake_order [chain_units [dict get $domain_flops pclk]] $band]]

global_connect
