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
  return [list $cells $nets [dict keys $gates]]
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

# Clock gates are held only while repair_timing runs, whose flavor swaps on them moved the arrival of
# whole gated branches by up to 15 ps.
proc hold_clock_gates {block tree value} {
  foreach name [lindex $tree 2] {
    [$block findInst $name] setDoNotTouch $value
  }
}

# CLOCK ARRIVALS
# The worst slack is asked for only to bring the arrivals up to date.
proc arrival_ps {pin corner} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    error "[sta::get_full_name $pin] has no core_clk arrival at the $corner corner"
  }
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# PORT REGISTERS
# The port budgets count from core_clk's mean arrival, and the specification allows a register on a
# port path 47 ps from it at every corner. Port registers clocked more than the threshold early at the
# slow corner get a buffer ahead of their clock pins, one for each leaf net, which makes them about
# 25 ps later, and a second one if that is not enough. Port registers as late move up to the input net of the buffer that drives them, one
# buffer at a time; those hung on a clock gate's own output stay. Registers on port paths are found by
# walking combinational cells from the NoC and controller ports and core_rst_n, forward from inputs
# and backward from outputs.
proc port_cone {block direction} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction || ![string match {noc_*} [$bterm getName]] &&
        ![string match {mc_*} [$bterm getName]] && [$bterm getName] ne "core_rst_n"} continue
    if {[$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

proc port_offsets {port_registers core_mean {names {}}} {
  set offsets [dict create]
  if {![llength $names]} {
    set names [dict keys $port_registers]
  }
  foreach name $names {
    set clock_pin [dict get $port_registers $name]
    if {[catch {arrival_ps [sta_pin $clock_pin] slow} arrival]} continue
    dict set offsets $name [expr {$arrival - $core_mean}]
  }
  return $offsets
}

proc balance_port_registers {block threshold} {
  set core_mean [mean_clock_arrival core_clk slow]
  set port_registers [dict create]
  dict for {name inst} [dict merge [port_cone $block INPUT] [port_cone $block OUTPUT]] {
    if {![string match {*DF*} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set port_registers $name $clock_pin
  }

  # A late register climbs one buffer a pass, up to three.
  set offsets [port_offsets $port_registers $core_mean]
  set before [dict values $offsets]
  set moved [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set climbed 0
    dict for {name offset} $offsets {
      if {$offset <= $threshold} continue
      set clock_pin [dict get $port_registers $name]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      # The parent net's driver must stand near the register: in the third closure run a climb to a
      # buffer about 80 um away put 156 ps of slew on the register's clock pin at TT (limit 60 ps).
      # The wire's delay grows with the square of its length, so the climb stops beyond 40 um.
      set parent ""
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [$iterm getInst]
        }
      }
      if {$parent eq ""} continue
      lassign [$parent getLocation] parent_x parent_y
      lassign [[$clock_pin getInst] getLocation] register_x register_y
      if {abs($parent_x - $register_x) + abs($parent_y - $register_y) > 40 * [$block getDbUnitsPerMicron]} continue
      # The parent net takes at most 16 loads: with the RTL of commit 6cf56de, 159 late registers of
      # the NoC R output climbed onto a few parent nets, whose clock slew then reached 1.1 ns.
      set parent_net [[$driver findITerm A] getNet]
      if {[llength [$parent_net getITerms]] > 16} continue
      $clock_pin disconnect
      $clock_pin connect $parent_net
      dict set moved $name 1
      incr climbed
    }
    if {!$climbed} break
    estimate_parasitics -placement
    set offsets [dict merge $offsets [port_offsets $port_registers $core_mean [dict keys $moved]]]
  }

  # An early register gets a buffer a pass, up to two.
  set delayed [dict create]
  set buffers 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set early [dict create]
    dict for {name offset} $offsets {
      if {$offset < -$threshold} {
        set clock_pin [dict get $port_registers $name]
        dict lappend early [[$clock_pin getNet] getName] $clock_pin
        dict set delayed $name 1
      }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        incr x $px
        incr y $py
      }
      set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
      insert_buffer -load_pins [lmap pin $pins {sta_pin $pin}] -buffer_cell BUFx12_ASAP7_75t_L -location $location \
        -buffer_name clkbuf_port -net_name clknet_port
      estimate_parasitics -placement
      incr buffers
    }
    set offsets [dict merge $offsets [port_offsets $port_registers $core_mean [dict keys $delayed]]]
  }

  set after [dict values [port_offsets $port_registers [mean_clock_arrival core_clk slow]]]
  puts [format "port registers %d: %.1f to %.1f ps off the mean before, %.1f to %.1f after; %d late ones moved\
    up, %d early ones delayed by %d buffers" [dict size $port_registers] [tcl::mathfunc::min {*}$before] \
    [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [dict size $moved] \
    [dict size $delayed] $buffers]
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
