source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-0(?:349|350|352|363|366|367|471|472|473)\].*$} $messages]
foreach message $unmatched {
  lappend failures "$mode: $message"
}
puts "constraints matching nothing: [llength $unmatched]"

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in the
# shift mode the registers behind the gates are untimed here. Sign-off's early run judges that
# mode, and this check covers the functional one.
if {$mode eq "func"} {
  set report [file join $::env(LOG_DIR) ci_unconstrained_$mode.txt]
  check_setup -verbose -unconstrained_endpoints > $report
  set unconstrained 0
  set floating 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "* *" $name] || [string match "*:" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      # scan inputs stay open until the chains are stitched after placement
      incr floating
      continue
    }
    set bounded 0
    if {[llength $pin]} {
      foreach path [find_timing_paths -to $pin -path_delay max] {
        if {[$path slack] < 1e20} {
          set bounded 1
        }
      }
    }
    if {$bounded} {
      # an asynchronous input's endpoint, timed by its set_max_delay alone
      continue
    }
    incr unconstrained
    if {$unconstrained <= 10} {
      lappend failures "$mode: unconstrained endpoint $name"
    }
  }
  close $file
  puts "unconstrained endpoints: $unconstrained, open scan inputs left out: $floating"
}

# macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# every supply pin on a supply net, every supply net whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "unconnected supply pins: $open_supplies"

# Cells are not yet on rows after global placement, so the grid is traced without them.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning}]} {
      lappend failures "supply net [$net getName] is not connected throughout"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "ci checks passed in mode $mode"
