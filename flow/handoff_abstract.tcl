read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set bend_x [expr {$width / 2}]
set bend_y [expr {$height / 2}]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PIN ORDER
# Signal pins only, since the supply comes in over the M9 straps. One row a pin, numbered along its edge from the edge's west or south end. Positions are the pin's
# centre in micrometres.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
      lassign [list west $y] edge along
    } elseif {[$box yMin] == 0} {
      lassign [list south $x] edge along
    } elseif {[$box xMax] == $width} {
      lassign [list east $y] edge along
    } elseif {[$box yMax] == $height} {
      lassign [list north $x] edge along
    } elseif {[$box xMax] == $bend_x || [$box xMin] == $bend_x} {
      lassign [list notch_west $y] edge along
    } elseif {[$box yMax] == $bend_y || [$box yMin] == $bend_y} {
      lassign [list notch_south $x] edge along
    } else {
      error "pin [$bterm getName] is on no edge"
    }
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y [$bterm getIoType]]
  }
}

set file [open $::env(HANDOFF_PINS) w]
puts $file "name,direction,edge,layer,x_um,y_um,order"
foreach edge {west south notch_west notch_south east north} {
  set order 0
  foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y direction
    incr order
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name [string tolower $direction] $edge $layer \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $order]
  }
}
close $file
puts "pins: [llength $rows]"
