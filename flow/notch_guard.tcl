# NOTCH WALL GUARD
# The detailed router ran signal wires up the last vertical track beside the L's inner wall (x = W/2,
# from the notch's floor at H/2 to the top) and ended them in vias whose enclosure on the layer across
# came within the spacing of the area outside the die. It left three such metal spacing violations on
# M2, M4 and M6 through 64 iterations, and again when the nets were routed in place (run record
# closure_third). A strip of routing obstruction on the vertical layers M3, M5 and M7, 0.1 um wide
# along the wall, keeps that track free. The notch's west pins are on M4 and M6, which the strip
# leaves open.
proc guard_notch_wall {block} {
  set die [$block getDieArea]
  set wall_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set floor_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set width [expr {[$block getDbUnitsPerMicron] / 10}]
  set tech [ord::get_db_tech]
  foreach name {M3 M5 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] [expr {$wall_x - $width}] $floor_y $wall_x [$die yMax]
  }
  puts "notch wall guard: M3, M5 and M7 obstructed 0.1 um wide along x = [expr {$wall_x / double([$block getDbUnitsPerMicron])}] um"
}
