# Run record utilization_attempts, attempt 3. Run as:
#   DB=build/flow/final.odb SPEF=build/flow/final.spef MIE_ROOT=$PWD \
#   openroad -no_init -no_splash -threads 2 -exit runs/trials/util_downsize.tcl
# Area recovery on the routed database: data cells are sized down where the slack allows, on the routed
# database's extraction; the area and slack after are estimates (wires as routed, new pin positions not
# rerouted). Nothing is written.
read_db $::env(DB)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set block [ord::get_db_block]
proc logic_area {} {
  set a 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [regexp {^(FILLER|DECAP)} [$m getName]]} continue
    set a [expr {$a + [$m getWidth] * double([$m getHeight]) / 1e6}]
  }
  return $a
}
proc figures {label} {
  puts [format "%s: cell area %.1f um2; setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF" $label \
    [logic_area] [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min]]
}
figures before
set before [logic_area]
# repair_timing -recover_power stops with signal 11 in the global router's callback on this database,
# so the cells are sized down here, one at a time, with guards as in the timing ECO stage.
set db [ord::get_db]
set setup0 [sta::worst_slack -scene slow -max]
set tns0 [sta::total_negative_slack -scene slow -max]
set hold0 [sta::worst_slack -scene fast -min]
proc smaller_masters {name} {
  # FUNCxSIZE_ASAP7_75t_FLAVOR -> the same function and flavor at each smaller allowed size, largest first.
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> func size flavor]} { return {} }
  set here [[[ord::get_db] findMaster $name] getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach m [$lib getMasters] {
      set n [$m getName]
      if {![regexp "^${func}x(\[0-9p\]+f?)_ASAP7_75t_${flavor}\$" $n]} continue
      if {[$m getWidth] >= $here} continue
      set lc [sta::find_liberty_cell $n]
      if {$lc eq "" || [string match {*x1p*} $n] || [string match {*xp*} $n]} continue
      lappend found [list $n [$m getWidth]]
    }
  }
  return [lmap f [lsort -integer -decreasing -index 1 $found] {lindex $f 0}]
}
array set options {}
set tried 0
set kept 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$inst isDoNotTouch]} continue
  set name [$m getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL|SDF|DFF|ICG)} $name]} continue
  set clock 0
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  if {![info exists options($name)]} { set options($name) [smaller_masters $name] }
  foreach smaller $options($name) {
    incr tried
    $inst swapMaster [$db findMaster $smaller]
    if {[sta::worst_slack -scene slow -max] >= min($setup0, 2.0) - 0.05
        && [sta::total_negative_slack -scene slow -max] >= $tns0 - 0.05
        && [sta::worst_slack -scene fast -min] >= min($hold0, 1.0) - 0.05} {
      incr kept
      break
    }
    $inst swapMaster [$db findMaster $name]
  }
}
puts "tried $tried swaps, kept $kept"
figures after
puts [format "recovered %.1f um2" [expr {$before - [logic_area]}]]
report_check_types -max_slew -max_capacitance -violators
