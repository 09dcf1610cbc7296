# CLOCK TREE
# The tree is traced from the clock ports through buffers, inverters and gates, so that repairs can
# hold its buffers, inverters and nets with dont_touch. Left free, repair_design put buffers into
# clock nets and moved the arrival at macros and port registers. The clock gates stay free, since
# repair_design stops (RSZ-3006) where it would buffer the enable net of a held gate.
proc clock_tree {block} {
  set cells [dict create]
  set gates [dict create]
  set nets {}
  foreach port {core_clk cfg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        continue
      }
      if {[dict exists $cells [$inst getName]] || [dict exists $gates [$inst getName]]} continue
      if {[string match ICG* [$master getName]]} {
        dict set gates [$inst getName] 1
      } else {
        dict set cells [$inst getName] "[$master getName] [$inst getLocation]"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

proc hold_clock_tree {block tree value} {
  lassign $tree cells nets
  foreach name [dict keys $cells] {
    [$block findInst $name] setDoNotTouch $value
  }
  foreach net $nets {
    $net setDoNotTouch $value
  }
}

# HOLD AT SINGLE PINS
# Endpoints that repair_timing leaves on hold (RSZ-0064) get slow buffers at their own pins, one a
# round, while their setup slack allows.
proc hold_misses {margin} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [$path pin]
      if {[lsearch -exact $misses $pin] < 0} {
        lappend misses $pin
      }
    }
  }
  return $misses
}

proc mend_hold {margin} {
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    set misses [hold_misses $margin]
    if {![llength $misses]} break
    foreach pin $misses {
      set setup [[lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack]
      if {$setup < 40e-12} {
        puts "hold at [get_full_name $pin] left: [format %.1f [expr {$setup * 1e12}]] ps of setup slack"
        continue
      }
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_mend \
        -net_name hold_mend_net
      incr mended
    }
  }
  puts "hold buffers at single pins: $mended"
  return $mended
}
