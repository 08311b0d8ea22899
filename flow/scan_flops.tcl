# OpenROAD's scan_replace crashes on this kit, and dbInst swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name as its scan twin. The scan enable is joined
# here and the scan inputs are left for chain stitching after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr replaced
}

if {[llength $refused]} {
  utl::error FLW 901 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
utl::info FLW 902 "$replaced flops replaced by scan flops"
