read_db $::env(FLOW_DIR)/floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set bend_x [expr {$width / 2}]
set bend_y [expr {$height / 2}]
set margin 2.16
set channel 12.0
set gap 1.08

set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set by_name [$inst getName] $inst
  }
}
set macros {}
foreach name [lsort [dict keys $by_name]] {
  set inst [dict get $by_name $name]
  dict lappend macros [[$inst getMaster] getName] $inst
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Every kit macro has all its pins on the west edge on M4, so a macro is only ever mirrored about
# its vertical axis (MY) to face its pins east, and is never turned by 90 degrees.

# TENSOR TABLE
# Two mirrored pairs along the north edge of the west arm, each pair facing a shared pin channel.
set tables [dict get $macros fakeram_256x64]
lassign [macro_size [lindex $tables 0]] table_width table_height
set table_y [expr {$height - $margin - $table_height}]
set pair_width [expr {2 * $table_width + $channel}]
set pair_space [expr {($bend_x - 2 * $pair_width) / 3}]
foreach {west east} $tables pair {0 1} {
  set x [expr {$pair_space + $pair * ($pair_width + $pair_space)}]
  place_macro -macro_name [$west getName] -location [list $x $table_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $table_width + $channel}] $table_y] -orientation R0
}

# KEY POWERS
# At the east end of the arm under the notch, pins facing west into the multiply lanes that it feeds.
set keys [dict get $macros fakeram7_64x256]
lassign [macro_size $keys] keys_width keys_height
place_macro -macro_name [$keys getName] \
  -location [list [expr {$width - $margin - $keys_width}] [expr {($bend_y - $keys_height) / 2}]] -orientation R0

# CONTEXT ACCUMULATORS
# Two stacked columns east of the bend, between the bend and the lanes, facing a channel for mac_accum.
set contexts [dict get $macros fakeregfile_32x46]
lassign [macro_size [lindex $contexts 0]] context_width context_height
set column_x [list [expr {$bend_x + $channel}] [expr {$bend_x + 2 * $channel + $context_width}]]
set column_orient {MY R0}
set column_count [expr {(([llength $contexts] + 1) / 2)}]
set stack_y [expr {($bend_y - $column_count * $context_height - ($column_count - 1) * $gap) / 2}]
foreach inst $contexts index [lsearch -all $contexts *] {
  set column [expr {$index / $column_count}]
  set row [expr {$index % $column_count}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [expr {$stack_y + $row * ($context_height + $gap)}]] \
    -orientation [lindex $column_orient $column]
}

# MAC BUFFERS
# A mirrored pair west of the bend, level with it and clear of the controller port flops.
lassign [dict get $macros fakeregfile_128x64] west_buffer east_buffer
lassign [macro_size $west_buffer] buffer_width buffer_height
set buffer_x [expr {$bend_x - 2 * $channel - 2 * $buffer_width - $channel}]
set buffer_y [expr {min($bend_y - $buffer_height / 2, $table_y - $channel - $buffer_height)}]
place_macro -macro_name [$west_buffer getName] -location [list $buffer_x $buffer_y] -orientation MY
place_macro -macro_name [$east_buffer getName] -location [list [expr {$buffer_x + $buffer_width + $channel}] $buffer_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FLOW_DIR)/macros.odb
