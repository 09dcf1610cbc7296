# CLOCK TREE ECO ON THE ROUTED DATABASE
# The tree stage balances the clock tree on placement estimates, and the routes then take a few clock
# wires far from them. On the sixth closure run's routed database two kinds of clock miss were left
# that no flavor swap closes (the specification's clock rows: port registers within 47.15 ps of
# core_clk's mean at every corner, and 60 ps at a clock pin at TT):
# - A late branch: u_csr's response registers hang below a level-5 buffer west of the context macro
#   column whose wire to its two loads east of the column went south round the column's end (about
#   110 um for a span of 49 um), 60.4 ps after the mean at SS.
# - Long leaves: a leaf buffer placed 15 to 40 um from some of its registers, whose wire alone takes
#   their clock pins to 63.7 ps at TT.
# - Early port registers: a register on a port path clocked more than 37 ps before the mean.
# This stage mends these on the repair stage's routed database and extraction, and routes in place only
# the clock nets that it changes:
# - A late branch is fed from an earlier net of the same clock and the same gates: a clock cell on the
#   latest port register's path (a gate or a cell above it among them) moves its input to another net
#   of the tree that has a load within 15 um of it, or within 30 um when no nearer feed fits (below).
# - A long leaf gets a twin: the registers whose clock pins are slow go to a new buffer of the leaf
#   buffer's master, placed at their centroid and fed from the leaf buffer's input net; if all of them
#   are slow, the leaf buffer itself moves to their centroid.
# - An early port register gets a buffer ahead of its clock pin, as the tree stage gives them.
# The other clock cells, the clock gates and every other net keep their masters, places and wires.
# The timing ECO stage (flow/fix.tcl) that follows mends the setup and hold paths that the moved
# arrivals change. The log gives the candidates, the changes, the guide length of each changed net
# against its span, the count of nets routed and the time taken, and the figures after extraction.
read_db $::env(FLOW_DIR)/repair.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/port_rehang.tcl

# Each corner reads the repair stage's extraction under its own name, and the SDC is read again once
# the parasitics are in, as in the timing ECO stage.
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(FLOW_DIR)/repair.spef

# Limits of the specification and this stage's margins.
set port_limit 47.15
set late_threshold 46.0
set early_floor [expr {-$port_limit + 10.0}]
set feed_reach 15000
set feed_reach_wide 30000
set slew_trigger 63.0
set slow_pin 45.0

proc input_iterm {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gates and the root above a clock pin: two nets carry the same clock only if these match.
proc clock_signature {iterm} {
  set cells [clock_path_cells $iterm]
  if {![llength $cells]} {
    return [list {} [[$iterm getNet] getName]]
  }
  set gates [lmap cell $cells {expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell getName] : [continue]}}]
  return [list $gates [[lindex $cells end] getName]]
}

proc report_figures {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  port_spread $label
}

lassign [clock_tree $block] clock_cells clock_nets clock_gates
report_figures "before the tree ECO"

# PIN SIGNATURES
# A net keeps its wires only while every pin on it keeps its instance, master and location.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}
set nets_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

# LATE BRANCHES
set registers [port_registers $block]
# The SRAM clock feeds are built to each macro's target arrival (flow/macro_clocks.tcl), so no feed
# is taken from a net on a macro's clock path, and no cell above a macro is fed anew.
set macro_paths [dict create]
set macro_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[lsearch -exact $clock_nets [$iterm getNet]] < 0} continue
    dict set macro_paths [[$iterm getNet] getName] 1
    foreach cell [clock_path_cells $iterm] {
      dict set macro_cells [$cell getName] 1
      set input [input_iterm $cell]
      if {[$input getNet] ne "NULL"} {
        dict set macro_paths [[$input getNet] getName] 1
      }
    }
  }
}
puts "nets on the SRAM clock paths: [dict size $macro_paths]"
sta::worst_slack -max
set mean [mean_clock_arrival core_clk slow]
set offsets [port_offsets_at $registers slow $mean]
set handled [dict create]
set feeds 0
while {1} {
  set worst ""
  set worst_offset $late_threshold
  dict for {name offset} $offsets {
    if {$offset > $worst_offset && ![dict exists $handled $name]} {
      set worst $name
      set worst_offset $offset
    }
  }
  if {$worst eq ""} break
  set path [clock_path_cells [dict get $registers $worst]]
  # The port registers below each cell of the path, with their offsets.
  set below [dict create]
  dict for {name clock_pin} $registers {
    if {![dict exists $offsets $name]} continue
    foreach cell [clock_path_cells $clock_pin] {
      if {$cell in $path} {
        dict lappend below [$cell getName] [dict get $offsets $name]
      }
    }
  }
  # Every cell of the path, gates and the cells above them included, with every net of its clock that
  # has a load within reach, is a candidate. The walk goes on above a gate since the delay of a gated
  # branch may lie above it: u_noc_r's gate sits at the west edge below a chain of wire repeaters and of
  # the tree stage's latency-balancing delay buffers (run mended_rtl_third: its registers +59.7 ps at
  # SS, and the nearest earlier net at the gate itself gained 4.1 ps). A feed's gain is the arrival at
  # the cell's input less the arrival at that load, less 0.2 ps for each um between them (the branch
  # that the feed adds, at SS). The candidate chosen is the one that leaves the latest register latest,
  # 8 ps inside the limit or more, while the earliest below the cell stays 10 ps inside on the early
  # side: the least change of arrival that mends the branch, since an earlier clock takes time from the
  # paths that its registers capture. Feeds within feed_reach are tried first; only when none of them
  # fits is a load up to feed_reach_wide away taken (run mended_rtl_second: u_read_return.r0_id[4], 57.1
  # ps after the mean at SS, hangs 65 um west of its leaf buffer behind two wire repeaters, and the
  # nearest earlier net of its gate reaches 23.6 um from the nearer repeater; no feed within 15 um
  # gained anything).
  set chosen ""
  set chosen_offset ""
  foreach reach_limit [list $feed_reach $feed_reach_wide] {
    foreach cell $path {
      # A cell above half of the port registers or more moves the mean with them, and gains nothing.
      if {2 * [llength [dict get $below [$cell getName]]] >= [dict size $offsets]} break
      if {[dict exists $macro_cells [$cell getName]]} continue
      set input [input_iterm $cell]
      set here [iterm_point $input]
      set arrival [arrival_ps_timed [sta_pin $input] slow]
      set signature [clock_signature $input]
      set earliest [tcl::mathfunc::min {*}[dict get $below [$cell getName]]]
      foreach net $clock_nets {
        if {$net eq [$input getNet] || [dict exists $macro_paths [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        # A feed comes from a net of the tree's inner levels, whose loads include clock cells.
        set inner 0
        foreach iterm $loads {
          if {[dict exists $clock_cells [[$iterm getInst] getName]]} {
            set inner 1
          }
        }
        if {!$inner} continue
        # Nets below the cell itself would close a loop.
        if {$cell in [clock_path_cells [lindex $loads 0]]} continue
        if {[clock_signature [lindex $loads 0]] ne $signature} continue
        set best ""
        foreach iterm $loads {
          set reach [distance [iterm_point $iterm] $here]
          if {$reach > $reach_limit} continue
          set gain [expr {$arrival - [arrival_ps_timed [sta_pin $iterm] slow] - 0.2 * $reach / 1000.0}]
          if {$best eq "" || $gain > [lindex $best 0]} {
            set best [list $gain [[$iterm getInst] getName] $reach]
          }
        }
        if {$best eq "" || [lindex $best 0] <= 0} continue
        lassign $best gain load reach
        set offset [expr {$worst_offset - $gain}]
        set fits [expr {$offset <= $port_limit - 8.0 && $earliest - $gain >= $early_floor}]
        puts [format "late branch of %s (%+.1f ps): %s from %s (load %s, %.1f um away), %.1f ps earlier, to %+.1f ps; port registers below from %+.1f ps%s" \
          $worst $worst_offset [$cell getName] [$net getName] $load [expr {$reach / 1000.0}] $gain $offset $earliest \
          [expr {$fits ? "" : ", out of the window"}]]
        if {$fits && ($chosen eq "" || $offset > $chosen_offset)} {
          set chosen [list $cell $net]
          set chosen_offset $offset
        }
      }
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    error [format "late branch of %s (%+.1f ps): no clock cell above it can be fed earlier" $worst $worst_offset]
  }
  lassign $chosen cell net
  set input [input_iterm $cell]
  puts "late branch: [$cell getName] moves from [[$input getNet] getName] to [$net getName]"
  $input disconnect
  $input connect $net
  incr feeds
  dict for {name clock_pin} $registers {
    if {$cell in [clock_path_cells $clock_pin]} {
      dict set handled $name 1
    }
  }
}
puts "late branches fed anew: $feeds"

# LONG LEAVES
# Every net of the tree that clocks registers is looked at, also one whose other loads are clock cells,
# such as a leaf whose wire repeater (from the tree stage's repair of long clock wires) drives a port
# register buffer beside it and registers 40 um away. A net driven by a clock gate is left, since a
# twin fed from the gate's input would lose the gating. Only a net whose loads are all registers moves
# its buffer.
set twins 0
set moved_leaves 0
sta::worst_slack -max
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue
  set all_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set loads {}
  foreach iterm $all_loads {
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || [[$inst getMaster] isBlock] ||
        [string match ICG* [[$inst getMaster] getName]] || ![[$inst getMaster] isSequential]} continue
    lappend loads $iterm
  }
  if {![llength $loads]} continue
  set slews [dict create]
  foreach iterm $loads {
    dict set slews $iterm [get_property [sta_pin $iterm] slew_max]
  }
  if {[tcl::mathfunc::max {*}[dict values $slews]] <= $slew_trigger} continue
  set slow [lmap iterm $loads {expr {[dict get $slews $iterm] > $slow_pin ? $iterm : [continue]}}]
  set x 0
  set y 0
  foreach iterm $slow {
    lassign [iterm_point $iterm] px py
    incr x $px
    incr y $py
  }
  set centroid [list [expr {$x / [llength $slow]}] [expr {$y / [llength $slow]}]]
  set master [$driver getMaster]
  set place [list [expr {[lindex $centroid 0] - [$master getWidth] / 2}] [expr {[lindex $centroid 1] - [$master getHeight] / 2}]]
  if {[llength $slow] == [llength $all_loads]} {
    puts [format "long leaf %s: all %d registers over %.0f ps at SS (worst %.1f ps); its buffer %s moves from %s to %s" \
      [$net getName] [llength $loads] $slow_pin [tcl::mathfunc::max {*}[dict values $slews]] [$driver getName] \
      [$driver getLocation] $place]
    $driver setLocation {*}$place
    incr moved_leaves
    continue
  }
  set name "clkbuf_twin_${twins}_[$driver getName]"
  set twin [odb::dbInst_create $block $master $name]
  $twin setLocation {*}$place
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "clknet_twin_${twins}_[$net getName]"]
  $twin_net setSigType CLOCK
  [input_iterm $twin] connect [[input_iterm $driver] getNet]
  [output_iterm $twin] connect $twin_net
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts [format "long leaf %s: %d of %d registers over %.0f ps at SS (worst %.1f ps) go to %s (%s) at %s" \
    [$net getName] [llength $slow] [llength $loads] $slow_pin [tcl::mathfunc::max {*}[dict values $slews]] $name \
    [$master getName] $place]
  incr twins
}
puts "long leaves: $twins twins added, $moved_leaves leaf buffers moved"

# EARLY PORT REGISTERS
# A port register (the scan chains' heads and tails among them) clocked more than early_floor before
# core_clk's mean at SS or FF gets a BUFx12 ahead of its clock pin, one for each clock net at the
# centroid of its early registers, and a second pass if one is not enough. The tree stage gives early
# port registers such buffers on placement estimates; this step takes those that the routes and the
# steps above leave early. The arrivals are read with the nets that the steps above changed estimated
# from placement and every other net from the extraction.
proc estimate_changed {block nets_before label} {
  set names {}
  dict for {name signature} [net_pins $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    lappend names $name
  }
  set file [open $::env(FLOW_DIR)/tree_estimated_nets.txt w]
  puts $file [join $names \n]
  close $file
  exec python3 $::env(MIE_ROOT)/eco/spef_without.py $::env(FLOW_DIR)/repair.spef \
    $::env(FLOW_DIR)/tree_estimated_nets.txt $::env(FLOW_DIR)/tree_kept.spef >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/tree_kept.spef
  }
  file delete $::env(FLOW_DIR)/tree_kept.spef
  puts "parasitics, $label: [llength $names] changed nets estimated from placement"
}
proc port_extremes {registers} {
  set means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
  set early [dict create]
  set late [dict create]
  foreach corner {slow fast} {
    dict for {name offset} [port_offsets_at $registers $corner [dict get $means $corner]] {
      if {![dict exists $early $name] || $offset < [dict get $early $name]} {
        dict set early $name $offset
      }
      if {![dict exists $late $name] || $offset > [dict get $late $name]} {
        dict set late $name $offset
      }
    }
  }
  return [list $early $late]
}
set early_buffers 0
set delayed [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_changed $block $nets_before "early port registers, pass $pass"
  lassign [port_extremes $registers] early late
  set groups [dict create]
  dict for {name offset} $early {
    if {$offset >= $early_floor} continue
    set clock_pin [dict get $registers $name]
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    dict set delayed $name 1
    puts [format "early port register %s: %+.1f ps at its earliest corner, %+.1f ps at its latest, on %s" $name $offset \
      [dict get $late $name] [[$clock_pin getNet] getName]]
  }
  if {![dict size $groups]} break
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [iterm_point $pin] px py
      incr x $px
      incr y $py
    }
    set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
    # insert_buffer stops (EST-0104) on parasitics read since the last edit, so each one follows an
    # estimate of its own.
    estimate_parasitics -placement
    insert_buffer -load_pins [lmap pin $pins {sta_pin $pin}] -buffer_cell BUFx12_ASAP7_75t_L \
      -location $location -buffer_name clkbuf_early -net_name clknet_early
    set inst [net_driver [[lindex $pins 0] getNet]]
    if {$inst eq "" || ![string match clkbuf_early* [$inst getName]]} {
      error "no early port register buffer drives [[[lindex $pins 0] getNet] getName]"
    }
    [[lindex $pins 0] getNet] setSigType CLOCK
    puts "early port registers on $net: [llength $pins] behind [$inst getName] at $location"
    incr early_buffers
  }
}
if {[dict size $delayed]} {
  estimate_changed $block $nets_before "after the early port registers"
  lassign [port_extremes $registers] early late
  foreach name [dict keys $delayed] {
    puts [format "early port register %s: now %+.1f to %+.1f ps" $name [dict get $early $name] [dict get $late $name]]
  }
}
puts "early port registers: [dict size $delayed] delayed by $early_buffers buffers"

# LEGALIZE
# New and moved clock cells are legalized with every other cell locked, so that only they move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every cell but the changed clock cells must keep its master and place.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {![string match clkbuf_twin_* $name] && ![string match clkbuf_early* $name]} {
      error "the tree ECO added $name"
    }
    incr changed_cells
  } elseif {[dict get $cells_before $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
    if {![dict exists $clock_cells $name]} {
      error "the tree ECO changed $name, which is not a clock cell"
    }
    incr changed_cells
    puts "clock cell $name: [dict get $cells_before $name] to [[$inst getMaster] getName] [$inst getLocation]"
  }
}
set changed {}
dict for {name signature} [net_pins $block] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK" && [lsearch -exact $clock_nets $net] < 0} {
    error "the tree ECO changed net $name, which is not a clock net"
  }
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
puts "tree ECO: $changed_cells clock cells added or moved, [llength $changed] clock nets to route again"

# NOTHING TO MEND
# With no late branch and no long leaf the database goes on as the repair stage wrote it, with its
# extraction and its router's report (which the floorplan revision reads as this stage's), and the
# stage ends with its figures.
if {![llength $changed]} {
  if {$changed_cells} {
    error "the tree ECO changed $changed_cells clock cells and no net"
  }
  puts "tree ECO: no late branch and no long leaf; the repair stage's database and extraction go on"
  write_db $::env(FLOW_DIR)/tree.odb
  file copy -force $::env(FLOW_DIR)/repair.spef $::env(FLOW_DIR)/tree.spef
  file copy -force $::env(FLOW_DIR)/logs/repair_drc.rpt $::env(FLOW_DIR)/logs/tree_drc.rpt
  report_figures "after the tree ECO"
  report_checks -path_delay max -scene slow -digits 1
  report_checks -path_delay min -scene fast -digits 1
  exit
}

# GLOBAL ROUTE
# Guides for the changed nets from a global route of the whole die, as the repair stage makes them;
# every other net keeps its wires. A changed net whose guides run far beyond its span is reported.
set_global_routing_layer_adjustment M2-M7 0.25
global_route
foreach net $changed {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  puts [format "guides of %s: %.1f um for a span of %.1f um" [$net getName] [expr {$length / 1000.0}] \
    [expr {$span / 1000.0}]]
}

# DETAILED ROUTE
# Held nets with Metal1 or Metal2 wires over the added and moved cells (eco/held_over_moved.py, as the
# floorplan revision finds them) are routed with the changed nets, round the new pins.
write_db $::env(FLOW_DIR)/tree_groute.odb
exec openroad -python -no_init -no_splash -exit $::env(MIE_ROOT)/eco/held_over_moved.py \
  $::env(FLOW_DIR)/tree_groute.odb $::env(FLOW_DIR)/tree_held_over.txt >@ stdout 2>@ stderr
set file [open $::env(FLOW_DIR)/tree_held_over.txt]
set held_over [split [string trim [read $file]] \n]
close $file
set to_route $changed
foreach name $held_over {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held net $name over a changed cell is not in the database"
  }
  if {$net ni $to_route} {
    lappend to_route $net
  }
}
puts "route in place: [llength $held_over] held nets over added or moved cells"
source $::env(MIE_ROOT)/flow/reroute.tcl
source $::env(MIE_ROOT)/flow/reroute_restart.tcl
set file [open $::env(FLOW_DIR)/tree_nets.txt w]
puts $file [join [lmap net $to_route {$net getName}] \n]
close $file
set left [route_nets_restarting $block $to_route $::env(FLOW_DIR)/logs/tree_drc.rpt]
puts "detailed route: [llength $changed] changed clock nets and [llength $held_over] held nets over changed cells, $left violations left"

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

write_db $::env(FLOW_DIR)/tree.odb

# EXTRACTION AND FIGURES
# The routed database is extracted in a session of its own (extract_parasitics drops the router's
# patches from the database in memory), and the figures are read from that extraction.
set script $::env(FLOW_DIR)/tree_extract.tcl
set file [open $script w]
puts $file "read_db $::env(FLOW_DIR)/tree.odb"
puts $file "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
puts $file "write_spef $::env(FLOW_DIR)/tree.spef"
close $file
exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $script >@ stdout 2>@ stderr
read_extraction $::env(FLOW_DIR)/tree.spef
report_figures "after the tree ECO"
sta::worst_slack -max
foreach net $changed {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta_pin $iterm]
    puts [format "after the tree ECO: %s on %s, clock %.1f ps at SS, slew %.1f ps" [sta::get_full_name $pin] \
      [$net getName] [arrival_ps_timed $pin slow] [get_property $pin slew_max]]
  }
}
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
