source [file join [file dirname [info script]] scan_chains.tcl]

# The platform estimates clock wires at 51 ohm/um, well above any routing layer. Clock nets are
# routed on M5 to M7 from global routing on, so the tree is estimated with M5.
set_wire_rc -clock -layer M5

# The tree builder would put the arrays on a macro tree of their own, clocked well apart from the
# registers that they exchange data with. Their clock pins are taken off the tree here and joined
# to the register tree of their own channel once it is built.
set ::array_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::array_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 921 "[llength $::array_clock_pins] array clock pins taken off the tree"

# clk trunk from the north pin to taps at the slice feet and across the south band
source [file join [file dirname [info script]] clock_trunk.tcl]
