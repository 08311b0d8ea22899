# The router's checker over the change's area, in a session that read the routed database, so
# that every net is regular to it. A short or a spacing marker between a net or cell of the change
# and another shape is one that the change made. Markers on one net alone and end-of-line markers
# are left out: the checker gives them on the released block's wires too, where sign-off's routing
# and DRC checks pass.
proc change_markers {report} {
  global area touched added
  drt::check_drc -box $area -output_file $report
  set markers {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set sources [lmap source [split [string trim $sources] " "] {string map {\\ ""} $source}]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
          left bottom right top layer]} {
      continue
    }
    set ours {}
    foreach source $sources {
      if {([regexp {^net:(.*)$} $source -> name] && $name in $touched)
          || ([regexp {^inst:(.*)$} $source -> name] && $name in $added)} {
        lappend ours $source
      }
    }
    if {[llength $ours] && [llength $sources] > 1 && $type in {Short {Corner Spacing} {Metal Spacing}}} {
      lappend markers [list $type $layer [list $left $bottom $right $top] $sources]
    }
  }
  close $handle
  return $markers
}
