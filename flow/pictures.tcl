set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $::env(FLOW_DIR)/$stage.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set margin [expr {[[$block getCoreArea] xMin] / 1000.0}]
set outline [list 0 0 $width $height]
set pictures $::env(FLOW_DIR)/pictures
file mkdir $pictures

# The viewer has no size until the window has been drawn once.
gui::pause 1000

# UTILIZATION BY REGION
# Standard cells, taps and macros over the placeable area of each region.
proc region_utilization {x1 y1 x2 y2} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax] / 1000.0, $x2) - max([$box xMin] / 1000.0, $x1)}]
    set dy [expr {min([$box yMax] / 1000.0, $y2) - max([$box yMin] / 1000.0, $y1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
}
set east_arm [list [expr {$width / 2}] $margin [expr {$width - $margin}] [expr {$height / 2 - $margin}]]
set west_arm [list $margin $margin [expr {$width / 2}] [expr {$height - $margin}]]
puts [format "utilization: east arm %.1f%%, west arm %.1f%%" \
  [region_utilization {*}$east_arm] [region_utilization {*}$west_arm]]

# LAYOUT
# The supply mesh is hidden so that the cells show. Flops keep their unit's name in the flat netlist,
# so each unit's flops get a highlight colour and a label at their centre.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set units {
  u_mac_pipe     mac_pipe
  u_pad_gen      pad_gen
  u_match_table  match_table
  u_mac_lines    mac_lines
  u_read_return  read_return
  u_csr          csr
  u_tensor_table tensor_table
  u_write_path   write_path
}
set group 0
foreach {prefix label} $units {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
      incr count
    }
  }
  select -type Inst -name $prefix.* -highlight $group
  if {$count} {
    add_label -position [list [expr {$x / $count}] [expr {$y / $count}]] -anchor center -color white -size 14 $label
  }
  incr group
}
gui::clear_selections
save_image -area $outline -width 1200 $pictures/${stage}_layout.png

if {$stage ne "place"} {
  exit
}

# CONGESTION
# RUDY estimate at placement. Bins over macros, the notch and the core margin are left out of the figures.
gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::pause 500
save_image -area $outline -width 1200 $pictures/place_rudy.png
gui::dump_heatmap RUDY $pictures/place_rudy.csv

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
  }
}
set values {}
set east_values {}
set file [open $pictures/place_rudy.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] x1 y1 x2 y2 value
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {$x < $margin || $y < $margin || $x > $width - $margin || $y > $height - $margin} continue
  if {$x > $width / 2 && $y > $height / 2 - $margin} continue
  if {$x < $width / 2 && $y > $height - $margin} continue
  set covered 0
  foreach box $macros {
    lassign $box mx1 my1 mx2 my2
    if {$x > $mx1 && $x < $mx2 && $y > $my1 && $y < $my2} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  lappend values $value
  if {$x > $width / 2} {
    lappend east_values $value
  }
}
close $file
foreach name {whole east_arm} list [list $values $east_values] {
  set sorted [lsort -real $list]
  set count [llength $sorted]
  set over 0
  foreach value $sorted {
    if {$value > 80} {
      incr over
    }
  }
  puts [format "RUDY %s: %d bins, mean %.1f%%, 90th percentile %.1f%%, 99th %.1f%%, max %.1f%%, over 80%% in %.2f%% of bins" \
    $name $count [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {int(0.9 * $count)}]] \
    [lindex $sorted [expr {int(0.99 * $count)}]] [lindex $sorted end] [expr {100.0 * $over / $count}]]
}
