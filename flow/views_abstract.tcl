read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# every M9 shape lies within a supply pin
foreach net [$block getNets] {
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} { lappend pins $box }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set covered 0
      foreach pin $pins {
        if {[$pin xMin] <= [$box xMin] && [$pin yMin] <= [$box yMin] && [$pin xMax] >= [$box xMax] && [$pin yMax] >= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} { error "[$net getName] has an M9 shape outside its pins" }
    }
  }
}

set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# M9 carries only the supply straps, which are the block's VDD, VSS and VDD_SNS pins. The bloated
# obstruction would cover them on their own layer and hide them from the top's grid.
set file [open $lef.full]
set abstract [read $file]
close $file
file delete $lef.full
if {![regsub {\n    LAYER M9 ;\n(     RECT[^\n]*\n)+} $abstract "\n" abstract]} {
  error "no M9 obstruction in the written abstract"
}

set file [open $lef w]
puts -nonewline $file $abstract
close $file
