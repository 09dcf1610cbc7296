set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/final.odb"}]

set slvt_limit 28.0       ;# SLVT share of cells with a function, percent
set insertion_limit 450.0 ;# mean core_clk arrival at flops, slow corner, ps
set balance_limit 30.0    ;# gap between the core_clk and cfg_clk means, every corner, ps
set skew_limit 200.0      ;# flop arrival spread within one clock, slow corner, ps
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
source $root/flow/libraries.tcl
source $root/flow/physical.tcl
set block [ord::get_db_block]

# VT MIX
# Taps (CORE_WELLTAP), fillers and decaps (CORE_SPACER) are physical only and are not counted. Tie
# cells are.
set flavors {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} ||
      ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    lappend unknown "[$inst getName] ([$master getName], [$master getType])"
    continue
  }
  dict incr flavors $flavor
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known threshold flavor, such as [lindex $unknown 0]"
}
if {!$cells} {
  fail "no standard cells counted"
} else {
  set shares [dict map {flavor count} $flavors { expr {100.0 * $count / $cells} }]
  set summary [format "SLVT %.1f%% of %d cells (LVT %.1f%%, RVT %.1f%%)" \
    [dict get $shares SL] $cells [dict get $shares L] [dict get $shares R]]
  if {[dict get $shares SL] > $slvt_limit} {
    fail "$summary, over $slvt_limit%"
  } else {
    pass $summary
  }
}

# PARASITICS
# A routed database is extracted. One without wires is estimated from placement, with clock wires on
# M5 as the tree was built, which is only good for work before routing.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
if {!$routed} {
  puts "NOTE no net is routed, so parasitics are estimated from placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  if {$unrouted} {
    fail "$unrouted of [expr {$routed + $unrouted}] signal nets have no wires"
  }
  # The extracted values reach the timer only through a SPEF file, which is removed once read.
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "/tmp/check_layout_[pid].spef"}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $root/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
set clocks {core_clk cfg_clk}
set corners {slow fast}
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    error "no clock $clock in the constraints"
  }
}

# CLOCK ARRIVALS
# A register's arrival is taken midway between its early and late arrival at the active edge, so the
# derates do not count as skew. The SDC's mean clock arrival is taken the same way.
proc active_edge {vertex} {
  set edge ""
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

proc pin_arrivals {vertex edge} {
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      dict lappend bounds [list $clock $corner] [expr {[$path arrival] - $source}]
    }
    $paths finish
  }
  return [dict map {key times} $bounds {
    expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# The worst slack is asked for only to bring the arrivals up to date.
sta::worst_slack -max
set registers [sta::all_registers -clock_pins]
set arrivals {}
set macro_arrivals {}
set unclocked {}
foreach pin $registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "SRAMs" : "flops"}]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set times [expr {$edge eq "" ? {} : [pin_arrivals $vertex $edge]}]
  if {![dict size $times]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  dict for {key time} $times {
    dict lappend arrivals [list {*}$key $kind] $time
  }
  if {$kind eq "SRAMs"} {
    dict set macro_arrivals [$inst getName] $times
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no propagated clock arrival, such as [lindex $unclocked 0]"
}

set means {}
foreach corner $corners {
  foreach clock $clocks {
    foreach kind {flops SRAMs} {
      set key [list $clock $corner $kind]
      if {![dict exists $arrivals $key]} {
        if {$kind eq "flops"} {
          fail "$corner $clock: no flop has an arrival"
        }
        continue
      }
      set times [dict get $arrivals $key]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set line [format "%s %s: %d %s, mean %.1f ps, min %.1f ps, max %.1f ps" \
        $corner $clock [llength $times] $kind $mean $earliest $latest]
      if {$kind eq "SRAMs"} {
        puts $line
        continue
      }
      set skew [expr {$latest - $earliest}]
      puts [format "%s, skew %.1f ps" $line $skew]
      dict set means $clock $corner $mean
      if {$corner eq "slow"} {
        if {$skew > $skew_limit} {
          fail [format "%s flop skew %.1f ps at the slow corner, over %.0f ps" $clock $skew $skew_limit]
        } else {
          pass [format "%s flop skew %.1f ps at the slow corner" $clock $skew]
        }
      }
    }
  }
}

# INSERTION DELAY AND BALANCE
if {[dict exists $means core_clk slow]} {
  set insertion [dict get $means core_clk slow]
  if {$insertion > $insertion_limit} {
    fail [format "core_clk mean insertion delay %.1f ps at the slow corner, over %.0f ps" $insertion $insertion_limit]
  } else {
    pass [format "core_clk mean insertion delay %.1f ps at the slow corner" $insertion]
  }
}
foreach corner $corners {
  if {![dict exists $means core_clk $corner] || ![dict exists $means cfg_clk $corner]} continue
  set core [dict get $means core_clk $corner]
  set cfg [dict get $means cfg_clk $corner]
  set gap [expr {abs($core - $cfg)}]
  set summary [format "%s: core_clk mean %.1f ps, cfg_clk mean %.1f ps, %.1f ps apart" $corner $core $cfg $gap]
  if {$gap > $balance_limit} {
    fail "$summary, over $balance_limit ps"
  } else {
    pass $summary
  }
}

# SRAM CLOCK TARGETS
# Targets are set at the slow corner against core_clk's mean flop arrival. At the fast corner the
# offset and the tolerance scale with the ratio of the two means.
source $root/flow/macro_clocks.tcl
if {![dict size $macro_arrivals]} {
  fail "no SRAM clock pin has an arrival"
}
dict for {name times} $macro_arrivals {
  if {[catch {macro_clock_target $name} offset]} {
    fail $offset
    continue
  }
  foreach corner $corners {
    if {![dict exists $means core_clk $corner] || ![dict exists $times [list core_clk $corner]]} {
      fail "$name has no core_clk arrival at the $corner corner"
      continue
    }
    set scale [expr {[dict get $means core_clk $corner] / [dict get $means core_clk slow]}]
    set target [expr {[dict get $means core_clk $corner] + $offset * $scale}]
    set arrival [dict get $times [list core_clk $corner]]
    set summary [format "%s: %s clock %.1f ps, target %.1f ps (mean %+.0f)" $corner $name $arrival $target \
      [expr {$offset * $scale}]]
    if {abs($arrival - $target) > $macro_clock_tolerance * $scale} {
      fail [format "%s, off by more than %.1f ps" $summary [expr {$macro_clock_tolerance * $scale}]]
    } else {
      pass $summary
    }
  }
}

# TREE
# Every register clock pin is followed back to its port. Buffers and inverters count as tree levels
# and clock gates are passed through, so a pin with no level is fed from the port directly.
proc tree_levels {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $levels]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || $levels > 64} {
      return [list "" $levels]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr levels
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $master $levels]
    }
  }
  return [list "" $levels]
}

set bypassed 0
set stray 0
set depths {}
foreach pin $registers {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [tree_levels $iterm] source levels
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$source ni $clocks} {
    if {$stray < 5} {
      fail "$name is clocked from [expr {$source eq "" ? "no port" : $source}]"
    }
    incr stray
  } elseif {!$levels} {
    if {$bypassed < 5} {
      fail "$name reaches the $source port through no clock buffer"
    }
    incr bypassed
  } else {
    dict lappend depths $source $levels
  }
}
if {![llength $registers]} {
  fail "no register clock pins found"
} elseif {$bypassed || $stray} {
  fail "$bypassed register clock pins reach their port through no clock buffer, $stray reach no clock port"
} else {
  set summary {}
  foreach clock $clocks {
    if {[dict exists $depths $clock]} {
      lappend summary [format "%s %d to %d" $clock \
        [tcl::mathfunc::min {*}[dict get $depths $clock]] [tcl::mathfunc::max {*}[dict get $depths $clock]]]
    }
  }
  pass "every one of [llength $registers] register clock pins is fed through clock buffers (levels [join $summary {, }])"
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: passed"
