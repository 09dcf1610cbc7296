set route_changed_script [file normalize [info script]]

# WIRES AS TEXT
# A wire is carried between databases as a list of lines that name its layers, vias and pins.
set wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set odb::dbWireDecoder_$name] $name
}

proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines {}
  while {1} {
    set op [dict get $::wire_opcodes [$decoder next]]
    switch $op {
      END_DECODE {
        break
      }
      PATH {
        lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend lines [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      RULE {
        set last [lindex $lines end]
        lset lines end [linsert $last end [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      POINT {
        lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend lines [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend lines [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      TECH_VIA {
        lappend lines [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      RECT {
        # The decoder returns a patch's offsets only by reference, so they are read from the wire's data.
        set index [$decoder getJunctionId]
        while {$index >= 0 && ([$wire getOpcode $index] & 31) != 14} {
          incr index -1
        }
        if {$index < 0} {
          error "patch of [[$wire getNet] getName] not found in its wire data"
        }
        lappend lines [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend lines [list bterm [[$decoder getBTerm] getName]]
      }
      default {
        error "[[$wire getNet] getName] has a wire element ($op) that is not carried over"
      }
    }
  }
  return $lines
}

# Junction numbers differ between databases, so wires are compared with each one replaced by its rank.
proc wire_shape {lines} {
  set ranks [dict create]
  set shape {}
  foreach line $lines {
    switch [lindex $line 0] {
      point - via - techvia {
        dict set ranks [lindex $line 1] [dict size $ranks]
        lset line 1 {}
      }
      junction {
        lset line 1 [dict get $ranks [lindex $line 1]]
      }
    }
    lappend shape $line
  }
  return $shape
}

proc wire_from_text {net lines} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach line $lines {
    set values [lassign $line kind]
    switch $kind {
      path - junction {
        if {$kind eq "path"} {
          lassign $values layer_name type rule_name
          set start [$tech findLayer $layer_name]
        } else {
          lassign $values source layer_name type rule_name
          set start [dict get $junctions $source]
        }
        if {$rule_name eq ""} {
          $encoder newPath $start $type
        } else {
          set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $layer_name]]
          $encoder newPath $start $type $rule
        }
      }
      point {
        lassign $values source x y extension
        if {$extension eq ""} {
          dict set junctions $source [$encoder addPoint $x $y]
        } else {
          dict set junctions $source [$encoder addPoint $x $y $extension]
        }
      }
      techvia {
        lassign $values source name
        dict set junctions $source [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $values source name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "via $name of [$net getName] is not in the database"
        }
        dict set junctions $source [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        lassign $values inst_name pin_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
}

# ROUTING AREA
# The scratch block keeps only what lies within a margin of the changed nets' guides, in tiles of a
# micron, so that the router's passes over the die find empty windows elsewhere.
set route_tile 1000

proc mark_area {boxes margin} {
  set tiles [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $margin) / $::route_tile}]} {$i <= ($x2 + $margin) / $::route_tile} {incr i} {
      for {set j [expr {($y1 - $margin) / $::route_tile}]} {$j <= ($y2 + $margin) / $::route_tile} {incr j} {
        dict set tiles $i,$j 1
      }
    }
  }
  return $tiles
}

proc touches {tiles x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::route_tile}]} {$i <= $x2 / $::route_tile} {incr i} {
    for {set j [expr {$y1 / $::route_tile}]} {$j <= $y2 / $::route_tile} {incr j} {
      if {[dict exists $tiles $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

proc inside {tiles x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::route_tile}]} {$i <= $x2 / $::route_tile} {incr i} {
    for {set j [expr {$y1 / $::route_tile}]} {$j <= $y2 / $::route_tile} {incr j} {
      if {![dict exists $tiles $i,$j]} {
        return 0
      }
    }
  }
  return 1
}

proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The path iterator leaves out the router's patches, which are placed from the wire's text.
  set tech [[[[$wire getNet] getBlock] getDataBase] getTech]
  set layer ""
  set x ""
  foreach line [wire_text $wire] {
    switch [lindex $line 0] {
      path {
        set layer [$tech findLayer [lindex $line 1]]
        set x ""
      }
      junction {
        set layer ""
      }
      point {
        lassign [lrange $line 2 3] x y
      }
      via - techvia {
        set x ""
      }
      rect {
        if {$layer eq "" || $x eq ""} {
          error "patch of [[$wire getNet] getName] follows no point on a known layer"
        }
        lassign [lrange $line 1 4] x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

# HELD NETS
# Every shape of a held net within the area becomes a special wire, which the router takes as a fixed
# obstacle.
proc hold_net {net tiles} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach box [wire_boxes $wire] {
      if {![touches $tiles {*}[lrange $box end-3 end]]} continue
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x1 y1
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {$x1 - [$origin xMin]}] [expr {$y1 - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special {*}$box NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# SCRATCH SESSION
# Runs in an openroad session of its own, from the LEFs and the edited block's DEF.
proc route_changed_scratch {directory} {
  set file [open $directory/inputs.tcl]
  set inputs [read $file]
  close $file
  foreach lef [dict get $inputs lefs] {
    read_lef $lef
  }
  read_def $directory/edited.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  $block setMinRoutingLayer [[$tech findLayer [dict get $inputs bottom_layer]] getRoutingLevel]
  $block setMaxRoutingLayer [[$tech findLayer [dict get $inputs top_layer]] getRoutingLevel]
  read_guides $directory/changed.guide
  set start [clock seconds]

  set changed [dict create]
  set guides {}
  foreach name [dict get $inputs nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the DEF"
    }
    dict set changed $name 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [dict get $inputs margin]
  set tiles [mark_area $guides $margin]

  # CROP
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![touches $tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set cropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![touches $tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          odb::dbSBox_destroy $box
          incr cropped
        }
      }
    }
  }

  # The die shrinks to the kept tiles, on the global route's cells, since the router's first passes
  # visit every window of the die, empty or not.
  set columns [lsort -integer -unique [lmap tile [dict keys $tiles] {lindex [split $tile ,] 0}]]
  set rows [lsort -integer -unique [lmap tile [dict keys $tiles] {lindex [split $tile ,] 1}]]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set x1 [lindex $grid_x [expr {max(0, [lsearch -bisect -integer $grid_x [expr {[lindex $columns 0] * $::route_tile}]])}]]
  set y1 [lindex $grid_y [expr {max(0, [lsearch -bisect -integer $grid_y [expr {[lindex $rows 0] * $::route_tile}]])}]]
  set x2 [expr {min([$die xMax], ([lindex $columns end] + 1) * $::route_tile)}]
  set y2 [expr {min([$die yMax], ([lindex $rows end] + 1) * $::route_tile)}]
  set x2 [lindex [concat [lmap x $grid_x {expr {$x >= $x2 ? $x : [continue]}}] [$die xMax]] 0]
  set y2 [lindex [concat [lmap y $grid_y {expr {$y >= $y2 ? $y : [continue]}}] [$die yMax]] 0]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  $block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
  $grid resetGrid
  $grid addGridPatternX $x1 [llength [lmap x $grid_x {expr {$x >= $x1 && $x <= $x2 ? $x : [continue]}}]] $step_x
  $grid addGridPatternY $y1 [llength [lmap y $grid_y {expr {$y >= $y1 && $y <= $y2 ? $y : [continue]}}]] $step_y
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {![touches $tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  puts "route_changed: die cut to ($x1 $y1) ($x2 $y2)"

  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold_net $net $tiles
    incr held
  }
  puts "route_changed: [dict size $tiles] tiles kept, $removed instances and $cropped supply shapes\
    removed, $held nets held as special wires in [expr {[clock seconds] - $start}] s"

  eval [dict get $inputs settings]
  detailed_route -output_drc $directory/drc.rpt {*}[dict get $inputs options]

  # Every new shape must stay a tile clear of the kept area's edge, since nothing was removed nearer.
  set file [open $directory/wires.txt w]
  set unrouted 0
  set outside 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
      }
      continue
    }
    foreach box [wire_boxes [$net getWire]] {
      lassign [lrange $box end-3 end] x1 y1 x2 y2
      if {![inside $tiles [expr {$x1 - $::route_tile}] [expr {$y1 - $::route_tile}] \
        [expr {$x2 + $::route_tile}] [expr {$y2 + $::route_tile}]]} {
        incr outside
        puts "route_changed: $name reaches the edge of the kept area near ($x1 $y1)"
      }
    }
    puts $file [list $name [wire_text [$net getWire]]]
  }
  close $file
  puts "route_changed: $unrouted changed nets left without wires, $outside shapes at the edge of the kept area"
}

# ROUTE CHANGED NETS
# Routes the nets named in the file, one to a line, on the current block, and leaves every other wire
# exactly as it is. A detailed route in the session that holds the routed block passes over the whole die
# and rips up untouched nets, so the route runs in a scratch session in which every other net is fixed.
# The changed nets need their guides from global_route. Returns the names of all nets routed, which are
# also written to routed_nets.txt in the folder.
proc route_changed {nets_file directory {settings {}} {options {-droute_end_iter 4 -verbose 1}} {margin 5000}
  {band 60000}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set start [clock seconds]
  file mkdir $directory
  set file [open $nets_file]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed net $name is not in the block"
    }
    if {[$net isSpecial]} {
      error "changed net $name is special"
    }
  }

  set lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/[$tech getName].lef]
  foreach lib [[ord::get_db] getLibs] {
    lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/[$lib getName].lef
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      error "no LEF $lef for the scratch route"
    }
  }

  # GROUPS
  # The router's memory grows with the area that it passes over (12 GB at a third of a pass over half
  # the die), so the nets are routed in bands of the given width, one after the other. Each band's
  # scratch block holds the wires of the bands before it. A net goes to the band of its centre.
  set spans {}
  foreach name $names {
    set x1 ""
    set x2 ""
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
      set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
    }
    if {$x1 eq ""} {
      set x1 0
      set x2 0
    }
    lappend spans [list $name $x1 $x2]
  }
  set bands [dict create]
  foreach span $spans {
    lassign $span name x1 x2
    dict lappend bands [expr {($x1 + $x2) / 2 / $band}] $name
  }
  set groups [lmap key [lsort -integer [dict keys $bands]] {dict get $bands $key}]

  set routed {}
  set index 0
  foreach group $groups {
    incr index
    puts "route_changed: band $index of [llength $groups], [llength $group] nets"
    lappend routed {*}[route_group $group $directory/band_$index $lefs $settings $options $margin]
  }
  set file [open $directory/routed_nets.txt w]
  puts $file [join $routed \n]
  close $file
  puts "route_changed: [llength $names] changed and [expr {[llength $routed] - [llength $names]}] held nets\
    routed in [llength $groups] bands in [expr {[clock seconds] - $start}] s"
  return $routed
}

# A held net that the router finds in the way (a violation that it cannot clear) loses its wire and is
# routed with the changed nets in another attempt.
proc route_group {names directory lefs settings options margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set start [clock seconds]
  set changed [dict create]
  foreach name $names {
    dict set changed $name [$block findNet $name]
  }

  for {set attempt 1} {1} {incr attempt} {
    set run $directory/attempt_$attempt
    file mkdir $run

    # SCRATCH INPUTS
    set file [open $run/inputs.tcl w]
    puts $file [dict create lefs $lefs nets [dict keys $changed] settings $settings options $options \
      margin $margin bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
      top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
    close $file
    write_def $run/edited.def

    # Guides of the changed nets only, in write_guides' format.
    set file [open $run/changed.guide w]
    set missing 0
    dict for {name net} $changed {
      set guides [$net getGuides]
      if {![llength $guides]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
          incr missing
          puts "route_changed: $name has no guides"
        }
        continue
      }
      puts $file "$name\n("
      foreach guide $guides {
        set box [$guide getBox]
        puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
      }
      puts $file ")"
    }
    close $file
    if {$missing} {
      error "$missing nets to route have no guides: run global_route first"
    }

    # SCRATCH ROUTE
    set script $run/scratch.tcl
    set file [open $script w]
    puts $file "source $::route_changed_script"
    puts $file "route_changed_scratch $run"
    close $file
    set log $run/scratch.log
    set failed [catch {
      exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script > $log 2>@1
    } message]
    set file [open $log]
    set output [read $file]
    close $file
    if {$failed || [regexp -line {^\[ERROR} $output]} {
      puts [join [lrange [split $output \n] end-20 end] \n]
      error "scratch route failed ($log): $message"
    }
    set violations ""
    foreach line [split $output \n] {
      regexp {Number of violations = ([0-9]+)} $line -> violations
    }
    if {$violations eq ""} {
      error "scratch route reported no violation count ($log)"
    }
    if {![regexp {route_changed: ([0-9]+) changed nets left without wires, ([0-9]+) shapes} $output -> \
      unrouted outside]} {
      error "scratch route did not finish ($log)"
    }
    if {$unrouted || $outside} {
      error "scratch route left $unrouted nets without wires and $outside shapes at the edge of its area ($log)"
    }
    puts "route_changed: attempt $attempt, [dict size $changed] nets, $violations violations,\
      [expr {[clock seconds] - $start}] s"
    if {$violations == 0} break

    # HELD NETS IN THE WAY
    set file [open $run/drc.rpt]
    set report [read $file]
    close $file
    set blocked {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      if {![dict exists $changed $name] && $name ni $blocked && [$block findNet $name] ne "NULL"
        && ![[$block findNet $name] isSpecial]} {
        lappend blocked $name
      }
    }
    if {![llength $blocked] || $attempt == 3} {
      error "scratch route left $violations violations ($run/drc.rpt)"
    }
    puts "route_changed: [llength $blocked] held nets in the way lose their wires: [lrange $blocked 0 19]"
    foreach name $blocked {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set changed $name $net
    }
  }

  # SPLICE
  set file [open $run/wires.txt]
  set spliced 0
  while {[gets $file line] >= 0} {
    lassign $line name lines
    set net [dict get $changed $name]
    wire_from_text $net $lines
    if {[wire_shape [wire_text [$net getWire]]] ne [wire_shape $lines]} {
      error "wire of $name differs from the scratch route's after the splice"
    }
    incr spliced
  }
  close $file
  puts "route_changed: [llength $names] changed and [expr {[dict size $changed] - [llength $names]}] held nets\
    routed, $spliced wires spliced in [expr {[clock seconds] - $start}] s"
  return [dict keys $changed]
}
