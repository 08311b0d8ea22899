set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set sensor [[$block findInst u_sensor] getBBox]

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}]
}

proc stripes {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

# join the sensor's VSS strap to the main VSS straps of its row on both sides
set vss [$block findNet VSS]
set island {}
set main {}
foreach box [stripes $vss $m8] {
  if {[inside $box $sensor]} {
    lappend island $box
  } else {
    lappend main $box
  }
}
if {[llength $island] != 1} {
  utl::error FLW 920 "expected one VSS strap over the sensor, found [llength $island]"
}
set island [lindex $island 0]
set bridge_wire [lindex [$vss getSWires] 0]
set bridges 0
foreach side {left right} {
  set nearest ""
  foreach box $main {
    if {[$box yMin] > [$island yMin] && [$box yMax] < [$island yMax]} {
      if {$side eq "left" && [$box xMax] < [$island xMin] && ($nearest eq "" || [$box xMax] > [$nearest xMax])} {
        set nearest $box
      }
      if {$side eq "right" && [$box xMin] > [$island xMax] && ($nearest eq "" || [$box xMin] < [$nearest xMin])} {
        set nearest $box
      }
    }
  }
  if {$nearest eq ""} {
    continue
  }
  if {$side eq "left"} {
    odb::dbSBox_create $bridge_wire $m8 [$nearest xMax] [$nearest yMin] [$island xMin] [$nearest yMax] STRIPE
  } else {
    odb::dbSBox_create $bridge_wire $m8 [$island xMax] [$nearest yMin] [$nearest xMin] [$nearest yMax] STRIPE
  }
  incr bridges
}
if {!$bridges} {
  utl::error FLW 921 "no main VSS strap in line with the sensor's VSS strap"
}

# The dedicated bump lands on the VDD_SNS M9 strap, which becomes the block's VDD_SNS pin.
set sensor_supply [$block findNet VDD_SNS]
set strap [lindex [stripes $sensor_supply $m9] 0]
set pin [odb::dbBTerm_create $sensor_supply VDD_SNS]
$pin setSigType POWER
$pin setIoType INOUT
set shape [odb::dbBPin_create $pin]
odb::dbBox_create $shape $m9 [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
$shape setPlacementStatus FIRM
utl::info FLW 922 "sensor VSS joined to the main grid in $bridges places, VDD_SNS pin on M9"
