read_db $::env(HANDOFF_DB)

# LIBERTY OF ONE CORNER
# Each view is written in a session that holds its corner alone: with several loaded, every view
# gets the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(HANDOFF_PROCESS)
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${process}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the parasitics are in, and they after it, for the loads that it sets.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK ARRIVALS
# Insertion delay and spread at the flops of each clock at this corner. A flop's arrival is taken
# midway between its early and late arrival, so that the derates do not count as spread.
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend bounds $clock [$path arrival]
      }
    }
    $paths finish
  }
  dict for {clock times} $bounds {
    dict lappend arrivals $clock [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
}
dict for {clock times} $arrivals {
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock %s at %s: %d flops, mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
    $clock $::env(HANDOFF_PROCESS) [llength $times] $mean $low $high [expr {$high - $low}]]
}
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name mie $::env(HANDOFF_LIB)
