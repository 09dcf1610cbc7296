# EXTRACTION
# extract_parasitics drops the router's patches from the database in memory, so a routed database is
# extracted in a session of its own.
proc extract_apart {database spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $script >@ stdout 2>@ stderr
}
extract_apart $::env(FLOW_DIR)/droute.odb $::env(FLOW_DIR)/repair_start.spef

# PORT REGISTERS
# Registers on port paths must be clocked within 47.15 ps of core_clk's mean arrival at every corner.
# The port step (flow/repair_ports.tcl) runs on the routed database in a session of its own and writes
# the database that this session repairs; it swaps clock cell flavors only, so every wire stays.
exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::env(MIE_ROOT)/flow/repair_ports.tcl \
  >@ stdout 2>@ stderr

read_db $::env(FLOW_DIR)/repair_ports.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/port_rehang.tcl

# The fanout count of the timer crashes here (sta::max_fanout_violation_count), so violators are
# counted in the report.
proc count_violators {corner check} {
  sta::redirect_string_begin
  report_check_types -scenes $corner $check -violators
  return [regexp -all -line {VIOLATED\)?\s*$} [sta::redirect_string_end]]
}

proc report_figures {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    foreach mode {functional "scan_en free"} {
      if {$mode ne "functional"} {
        unset_case_analysis [get_ports scan_en]
      }
      puts [format "%s, %s, %s: violators of max slew %d, max capacitance %d, max fanout %d" $label $corner $mode \
        [count_violators $corner -max_slew] [count_violators $corner -max_capacitance] \
        [count_violators $corner -max_fanout]]
      report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -digits 1
    }
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Every net keeps its extraction, which the port step's and the repair's flavor swaps leave valid. Both
# corners read the same SPEF, each under its own corner (read once for both, fast-corner hold came out
# 6 ps off), and the SDC is read again once the parasitics are in, since the port budgets count from the
# register nearest the mean clock arrival when it is read.
set start_spef $::env(FLOW_DIR)/repair_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
port_spread "after the port step"
report_figures "after the port step"

# MISSES
proc violators {} {
  set count 0
  foreach corner {slow fast} {
    foreach check {-max_slew -max_capacitance -max_fanout} {
      incr count [count_violators $corner $check]
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {slow fast} {
    foreach check {-max_slew -max_capacitance} {
      incr count [count_violators $corner $check]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# CLOCK TREE
set tree [clock_tree $block]
lassign $tree clock_cells clock_nets
hold_clock_tree $block $tree 1
puts "clock tree: [dict size $clock_cells] cells and [llength $clock_nets] nets held"

# FLAVOR SWAPS
# Setup and slew misses are mended first by swapping cells between the R, L and SL flavors of one cell,
# which share their layout, so that no wire changes: repair_timing's flavor move for setup, and the SL
# flavor for the driver of each net over the slew limit. Any other change of master stops the stage.
# What is left then goes to the buffered repair.
# Hold is a miss below the margin that the buffered repair works to (sta::worst_slack gives ps).
set hold_margin 5.0
proc misses {} {
  return [list [expr {min([sta::worst_slack -scene slow -max], [sta::worst_slack -scene fast -max]) < 0}] \
    [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min]) < $::hold_margin}] \
    [violators]]
}

# Drivers of the pins over the slew limit, in both modes and at both corners.
proc slew_drivers {} {
  set drivers {}
  foreach corner {slow fast} {
    foreach mode {functional shift} {
      if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
      }
      sta::redirect_string_begin
      report_check_types -scenes $corner -max_slew -violators
      set text [sta::redirect_string_end]
      set_case_analysis 0 [get_ports scan_en]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line match name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          error "slew report names pin $name, which the timer does not find"
        }
        # The database's own names: the timer's full names escape brackets differently, and
        # findInst gave NULL for one in run mended_rtl_third.
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set inst [[sta::sta_to_db_inst [$driver instance]] getName]
          if {$inst ni $drivers} {
            lappend drivers $inst
          }
        }
      }
    }
  }
  return $drivers
}

proc swap_slew_drivers {block tree} {
  set swapped 0
  foreach name [slew_drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slew driver $name is not in the database"
    }
    if {[dict exists [lindex $tree 0] $name] || $name in [lindex $tree 2]} {
      puts "slew driver $name is in the clock tree and stays"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master match base]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [string match *DFF* $base] || [string match SDF* $base]} continue
    $inst swapMaster $faster
    puts "slew driver $name: $master to [$faster getName]"
    incr swapped
  }
  return $swapped
}

lassign [misses] setup_miss hold_miss electrical
set flavors_before [dict create]
foreach inst [$block getInsts] {
  dict set flavors_before [$inst getName] [[$inst getMaster] getName]
}
# The swaps and the buffered repair run with no global route in the session; the changed nets get
# their guides from one global route after the repair. Inside an incremental global route, which
# takes the route stage's guides as its routes, repair_timing stopped at its first update of it in the
# fifth closure run (GRT-0703, no segment connects to the pin position), with or without the guides
# and wires of the changed nets destroyed and the new cells legalized first.
if {$setup_miss} {
  hold_clock_gates $block $tree 1
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_last_gasp \
    -skip_buffer_removal -skip_size_down -repair_tns 100
  hold_clock_gates $block $tree 0
}
if {$electrical} {
  swap_slew_drivers $block $tree
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $flavors_before $name]} {
    error "the flavor swaps added $name"
  }
  set before [dict get $flavors_before $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $before {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $after {}]} {
    error "the flavor swaps changed $name from $before to $after"
  }
  incr swapped
}
puts "flavor swaps: $swapped cells"
lassign [misses] setup_miss hold_miss electrical
report_figures "after flavor swaps"
set buffered [expr {$setup_miss || $hold_miss || $electrical}]
if {!$buffered} {
  puts "repair: no miss is left after the flavor swaps, so no cell is added or moved"
}

# PIN SIGNATURES
# A net keeps its wires only while every pin on it keeps its instance, master and location.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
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

set nets_before [net_pins]

# New and resized cells are legalized with every unchanged cell locked, so that only they move.
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net whose pins changed since nets_before are destroyed; the route in place routes
# those nets again. Returns how many lost their wires.
proc drop_changed_wires {block nets_before} {
  set dropped 0
  dict for {name signature} [net_pins] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
    set net [$block findNet $name]
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "wires and guides of $dropped changed nets destroyed"
  return $dropped
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Nets that are constant under the scan enable's case analysis are skipped by repair_design, yet the
# shift mode times them, so the case analysis is lifted while it runs.
if {$buffered} {
  # The repair estimates the nets that it changes from placement; every other net keeps the extracted
  # parasitics, read again after the estimate.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
  }
  report_figures "extracted parasitics read again"
  set start [clock seconds]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  # In the fifth closure run repair_design put three of its wire repeaters inside macros, where the
  # incremental global route reaches no pin, and repair_timing's first update of it stopped there
  # (GRT-0703, no segment connects to the pin position); so new cells are legalized after each repair.
  # A net that a repair changed keeps routed wires that no longer reach its new pins; they go before
  # each next repair, so that the incremental global route routes it afresh.
  legalize_changed $block $cells_before
  drop_changed_wires $block $nets_before
  hold_clock_gates $block $tree 1
  repair_timing -setup -skip_pin_swap -repair_tns 100
  legalize_changed $block $cells_before
  drop_changed_wires $block $nets_before
  repair_timing -hold -hold_margin $hold_margin
  hold_clock_gates $block $tree 0
  legalize_changed $block $cells_before
  drop_changed_wires $block $nets_before
  mend_hold 0
  puts "repair [expr {[clock seconds] - $start}] s"

  # LEGALIZE
  legalize_changed $block $cells_before
  check_placement -verbose
}

foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || "[[$inst getMaster] getName] [$inst getLocation]" ne [dict get $clock_cells $name]} {
    error "clock tree cell $name was changed by the repair"
  }
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# CHANGED NETS
# A net whose pins changed instance, master or place loses its wires; the global route below gives it
# new guides.
set changed {}
dict for {name signature} [net_pins] {
  set net [$block findNet $name]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $signature} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "repair: $added cells added, $resized resized, [llength $changed] nets to route again"
if {[llength $changed]} {
  # Guides for the changed nets, from a global route of the whole die as the global route stage makes
  # it; the held nets keep their wires.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
}

# DETAILED ROUTE
# The changed nets, and the nets at the violations that the detailed route stage left, are routed in
# place with every other wire held (flow/reroute.tcl), restarted from clean wires after a DRT-1231
# (flow/reroute_restart.tcl). The log gives the count of nets and the time.
source $::env(MIE_ROOT)/flow/reroute.tcl
source $::env(MIE_ROOT)/flow/reroute_restart.tcl
set violating [violation_nets $block $::env(FLOW_DIR)/logs/droute_drc.rpt]
puts "repair: [llength $violating] nets at the detailed route's violations: [lmap net $violating {$net getName}]"
set to_route $changed
foreach net $violating {
  if {$net ni $to_route} {
    lappend to_route $net
  }
}
set file [open $::env(FLOW_DIR)/repair_nets.txt w]
puts $file [join [lmap net $to_route {$net getName}] \n]
close $file
if {[llength $to_route]} {
  set left [route_nets_restarting $block $to_route $::env(FLOW_DIR)/logs/repair_drc.rpt]
  puts "detailed route: [llength $changed] changed nets and [llength $violating] at violations, $left violations left"
} else {
  puts "detailed route: no net to route"
  close [open $::env(FLOW_DIR)/logs/repair_drc.rpt w]
}

# ANTENNAS
# The kit's LEF gives no antenna rules, so the check is expected to find nothing; it runs regardless.
check_antennas -report_file $::env(FLOW_DIR)/logs/repair_antennas.rpt

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

write_db $::env(FLOW_DIR)/repair.odb

# REPORTS
# The closing figures come from the extraction of the database written, read as at the start: each
# corner under its own name, then the SDC again. Read with the start's extraction still in the timer,
# run mended_rtl_third's closing report gave a launch clock of -626.1 ps on its worst path (setup
# +124.2 ps, hold -51.2 ps) where the tree ECO stage's reading of the same database gave -0.6 and
# +7.7 ps; the timer's state behind that figure was not traced further.
extract_apart $::env(FLOW_DIR)/repair.odb $::env(FLOW_DIR)/repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/repair.spef
}
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/repair.spef
}
report_design_area
port_spread "after repair"
report_figures "after repair"
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
