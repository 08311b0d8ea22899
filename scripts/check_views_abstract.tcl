set views $::env(VIEWS_DIR)
set corners {SS TT FF}
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# both macros in an otherwise empty design
read_lef $::env(TECH_LEF)
read_lef $views/pickaxe_mmu.lef
read_lef $views/td_sensor.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner -min $views/pickaxe_mmu_${corner}_early.lib
  read_liberty -corner $corner -max $views/pickaxe_mmu_${corner}_late.lib
  read_liberty -corner $corner $views/td_sensor_[string tolower $corner].lib
}
set wrapper [file join [pwd] views_top.v]
set file [open $wrapper w]
puts $file "module views_top ();\n  pickaxe_mmu u_block ();\n  td_sensor u_sensor ();\nendmodule"
close $file
read_verilog $wrapper
link_design views_top
file delete $wrapper

set block [ord::get_db_block]
set master [[$block findInst u_block] getMaster]
if {![$master isBlock]} {
  fail "pickaxe_mmu is not a block macro"
}

# outline and obstructions
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $microns}]
set height [expr {double([$master getHeight]) / $microns}]
set blocked {}
foreach obstruction [$master getObstructions] {
  dict incr blocked [[$obstruction getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $blocked $layer]} {
    fail "no obstruction on $layer"
  }
}

# A pin's layers and whether it reaches the outline.
proc shapes {mterm} {
  set layers {}
  set edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      set master [$mterm getMaster]
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
        set edge 1
      }
    }
  }
  list [lsort -unique $layers] $edge
}

# pins of the abstract
set supplies {VDD POWER VSS GROUND VDD_SNS POWER}
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lassign [shapes $mterm] layers edge
  if {[dict exists $supplies $name]} {
    if {[$mterm getSigType] ne [dict get $supplies $name]} {
      fail "$name is [$mterm getSigType], expected [dict get $supplies $name]"
    }
    if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
      fail "supply pin $name on [join $layers], expected M9 or M8"
    }
    dict unset supplies $name
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    fail "unexpected supply pin $name"
    continue
  }
  if {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M[4-7]$}]]} {
    fail "signal pin $name on [join $layers], expected M4 to M7"
  }
  if {!$edge} {
    fail "signal pin $name does not reach the outline"
  }
  dict set signals $name [string tolower [$mterm getIoType]]
}
foreach name [dict keys $supplies] {
  fail "no supply pin $name"
}

# Each port's arcs by their related pin and role, from one corner's library. A clock port's
# insertion delay is an arc of its own, with the port at both ends.
proc arcs {cell} {
  set found {}
  foreach set [$cell timing_arc_sets] {
    set to [[$set to] name]
    set from [expr {[$set from] eq "NULL" ? $to : [[$set from] name]}]
    dict lappend found $to "$from:[$set role]"
  }
  return $found
}

# A cell's ports, buses by their bits.
proc bits {cell} {
  set found {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend found [$members next] }
      $members finish
    } else {
      lappend found $port
    }
  }
  $ports finish
  return $found
}

# Outputs that the netlist ties to a constant have no arc at all.
set clocks {clk pclk}
set file [open $views/pickaxe_mmu.v]
set constant {}
foreach {-> net} [regexp -all -inline {TIE(?:LO|HI)x\w+\s+\S+\s*\(\.[LH]\(([^)]+)\)\);} [read $file]] {
  if {[dict exists $signals $net]} { lappend constant $net }
}
close $file

foreach library_name [concat {*}[lmap corner $corners {list ${corner}_early ${corner}_late}]] {
  set corner $library_name
  set library [sta::find_liberty pickaxe_mmu_$library_name]
  if {$library eq "NULL"} {
    fail "no library pickaxe_mmu_$library_name"
    continue
  }
  set cell [$library find_liberty_cell pickaxe_mmu]
  set arcs [arcs $cell]
  set ports {}
  foreach port [bits $cell] {
    set name [$port name]
    if {[$port is_pwr_gnd]} {
      if {![dict exists {VDD 1 VSS 1 VDD_SNS 1} $name]} {
        fail "$corner: unexpected supply port $name"
      }
      continue
    }
    dict set ports $name 1
    set direction [get_property $port direction]
    if {![dict exists $signals $name]} {
      fail "$corner: port $name is not in the abstract"
      continue
    }
    if {$direction ne [dict get $signals $name]} {
      fail "$corner: $name is $direction, the abstract has [dict get $signals $name]"
    }
    # An output's own wire is inside its clock-to-output tables, so only inputs have capacitance.
    if {$direction eq "input" && !([get_property $port capacitance] > 0)} {
      fail "$corner: $name has no pin capacitance"
    }
    set own [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name in $clocks} {
      foreach role {{min clock tree path} {max clock tree path}} {
        if {"$name:$role" ni $own} { fail "$corner: clock $name has no $role arc" }
      }
    } elseif {$direction eq "input"} {
      foreach role {setup hold} {
        if {"clk:$role" ni $own && "pclk:$role" ni $own} { fail "$corner: input $name has no $role arc" }
      }
    } elseif {$name in $constant} {
      if {[llength $own]} { fail "$corner: output $name is tied in the netlist and has arcs" }
    } elseif {"clk:Reg Clk to Q" ni $own && "pclk:Reg Clk to Q" ni $own} {
      fail "$corner: output $name has no clock-to-output arc"
    }
  }
  foreach name [dict keys $signals] {
    if {![dict exists $ports $name]} { fail "$corner: abstract pin $name is not in the library" }
  }
}

# the sensor's abstract and libraries agree on its pins
set sensor [[$block findInst u_sensor] getMaster]
set pins {}
foreach mterm [$sensor getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { dict set pins [$mterm getName] [string tolower [$mterm getIoType]] }
}
foreach corner $corners {
  set library [sta::find_liberty td_sensor_[string toupper $corner]]
  if {$library eq "NULL"} {
    fail "no library td_sensor_$corner"
    continue
  }
  set cell [$library find_liberty_cell td_sensor]
  set ports {}
  foreach port [bits $cell] {
    if {![$port is_pwr_gnd]} { dict set ports [$port name] [get_property $port direction] }
  }
  if {[lsort -stride 2 $ports] ne [lsort -stride 2 $pins]} {
    fail "$corner: the sensor's library pins differ from its abstract"
  }
}

if {$failures} {
  puts "abstract: $failures failures"
  exit 1
}
puts "abstract: pickaxe_mmu $width x $height um, [dict size $signals] signal pins, supplies on M9 or M8, obstructions on M1 to M8"
puts "abstract: early and late Liberty at [join $corners {, }] with the abstract's pins and arcs on each, [llength $constant] tied outputs without"
puts "abstract: td_sensor's abstract and Liberty agree"
