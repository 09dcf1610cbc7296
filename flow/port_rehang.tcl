# PORT REGISTERS ON THE ROUTED TREE
# The specification allows a register on a port path 47.15 ps (5% of the period) from core_clk's mean
# arrival at every corner. The tree stage balances port registers on placement estimates; on the
# routed tree a few still stand apart, such as the registers of u_read_return's gated branch placed far
# from their leaf buffer behind wire repeaters. The repair stage's port step (flow/repair_ports.tcl)
# swaps the clock cells above the late ones to a faster flavor. Needs repair_common.tcl (arrival_ps,
# sta_pin, mean_clock_arrival, port_cone).

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The registers at the scan ports: the scan chains' heads and tails are timed against scan_in and
# scan_out in the func mode too, so the specification's port-register row counts them (on the sixth
# closure run's tree ECO the last register of chains 4 and 5 was 57.4 ps after the mean at SS). They
# are found through the cells between port and register. The tree stage's balance
# (balance_port_registers in repair_common.tcl) takes the NoC, controller and reset cones alone; the
# repair stage's port step, the tree ECO stage and the timing ECO stage take this whole set.
proc scan_port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in*} $name] && ![string match {scan_out*} $name] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lreplace $nets end end]
      foreach iterm [$net getITerms] {
        if {[string match {scan_in*} $name] ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
          if {[string match {scan_in*} $name] ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc port_registers {block} {
  set registers [dict create]
  dict for {name inst} [dict merge [port_cone $block INPUT] [port_cone $block OUTPUT] [scan_port_registers $block]] {
    if {![string match {*DF*} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set registers $name $clock_pin
  }
  return $registers
}

# A register's core_clk arrival as the timer holds it, with no update: the caller brings the timing up to
# date once (sta::worst_slack) before a batch of these. After the first clock cell swap each update that
# arrival_ps makes took about 0.18 s even with nothing changed, so a round of the swap step, which reads
# 2,665 registers at two corners, took 16 to 22 minutes in the fifth closure run, against seconds here.
proc arrival_ps_timed {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    error "[sta::get_full_name $pin] has no core_clk arrival at the $corner corner"
  }
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}

# Offsets from core_clk's mean at one corner; registers without a core_clk arrival are left out.
proc port_offsets_at {port_registers corner {mean {}}} {
  if {$mean eq ""} {
    set mean [mean_clock_arrival core_clk $corner]
  }
  sta::worst_slack -max
  set offsets [dict create]
  dict for {name clock_pin} $port_registers {
    if {[catch {arrival_ps_timed [sta_pin $clock_pin] $corner} arrival]} continue
    dict set offsets $name [expr {$arrival - $mean}]
  }
  return $offsets
}

# The clock cells from a clock pin up to the clock port, nearest first.
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend cells $driver
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return $cells
}

# Late port registers that no other net takes get a faster clock path: the clock cells above them
# are swapped to the SL flavor, which has the same layout, so that no wire changes, the nearest cell
# first. A register is late when it is beyond the threshold at SS or at FF (the third closure run's
# trial with SS alone left FF at +41.2 ps). A cell is swapped only while every port register below it
# stays 10 ps inside the limit on the early side at both corners, and one swap at a time, each timed
# before the next. Returns the swapped cells.
proc speed_late_port_registers {block threshold limit {max_swaps 24}} {
  set port_registers [port_registers $block]
  set swapped {}
  set tried [dict create]
  set setup_floor [sta::worst_slack -scene slow -max]
  set hold_floor [sta::worst_slack -scene fast -min]
  for {set round 0} {$round < $max_swaps} {incr round} {
    # The latest of each register's offsets at SS and FF, and the earliest, for the early side.
    set slow [port_offsets_at $port_registers slow]
    set fast [port_offsets_at $port_registers fast]
    set offsets [dict create]
    set early [dict create]
    dict for {name offset} $slow {
      set other [expr {[dict exists $fast $name] ? [dict get $fast $name] : $offset}]
      dict set offsets $name [expr {max($offset, $other)}]
      dict set early $name [expr {min($offset, $other)}]
    }
    set worst ""
    set worst_offset $threshold
    dict for {name offset} $offsets {
      if {$offset > $worst_offset} {
        set worst $name
        set worst_offset $offset
      }
    }
    if {$worst eq ""} break
    # The port registers below each clock cell on the worst one's path.
    set path [clock_path_cells [dict get $port_registers $worst]]
    set below [dict create]
    dict for {name clock_pin} $port_registers {
      if {![dict exists $offsets $name]} continue
      foreach cell [clock_path_cells $clock_pin] {
        if {$cell in $path} {
          dict lappend below [$cell getName] [dict get $early $name]
        }
      }
    }
    set chosen ""
    foreach cell $path {
      set name [$cell getName]
      if {[dict exists $tried $name]} continue
      # A cell above half of the port registers or more moves the mean with them, and gains nothing.
      if {2 * [llength [dict get $below $name]] >= [dict size $offsets]} continue
      set master [[$cell getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master match base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      if {[tcl::mathfunc::min {*}[dict get $below $name]] < -$limit + 10.0} continue
      set chosen $cell
      break
    }
    if {$chosen eq ""} {
      puts [format "port register %s at %+.1f ps: no clock cell above it can be swapped" $worst $worst_offset]
      break
    }
    dict set tried [$chosen getName] 1
    set before [$chosen getMaster]
    $chosen swapMaster $faster
    # A swap that gains the register less than 1 ps at its worst corner is taken back.
    set clock_pin [dict get $port_registers $worst]
    set after [expr {max([arrival_ps [sta_pin $clock_pin] slow] - [mean_clock_arrival core_clk slow],
                         [arrival_ps [sta_pin $clock_pin] fast] - [mean_clock_arrival core_clk fast])}]
    if {$after > $worst_offset - 1.0} {
      $chosen swapMaster $before
      puts [format "port register %s at %+.1f ps: %s to %s gains %.1f ps, taken back" $worst $worst_offset \
        [$chosen getName] [$faster getName] [expr {$worst_offset - $after}]]
      continue
    }
    # A swap also clocks every other register below the cell earlier, which takes time from the paths
    # that they capture: in the fifth closure run the step's 14 swaps, four of them on the ungated tree
    # above the late branch, took the setup WNS at SS from -18.6 to -46.9 ps, and the repair stage ended
    # at -29.0 ps. A swap that lowers the setup WNS at SS or the hold WNS at FF by more than 1 ps, below
    # what they were before the step, is taken back.
    set setup [sta::worst_slack -scene slow -max]
    set hold [sta::worst_slack -scene fast -min]
    if {$setup < min($setup_floor, 0.0) - 1.0 || $hold < min($hold_floor, 0.0) - 1.0} {
      $chosen swapMaster $before
      puts [format "port register %s at %+.1f ps: %s to %s takes setup WNS to %.1f ps and hold WNS to %.1f ps, taken back" \
        $worst $worst_offset [$chosen getName] [$faster getName] $setup $hold]
      continue
    }
    lappend swapped $chosen
    puts [format "port register %s at %+.1f ps: %s from %s to %s (%d port registers below it), now %+.1f ps; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $worst \
      $worst_offset [$chosen getName] [$before getName] [$faster getName] [llength [dict get $below [$chosen getName]]] $after \
      $setup $hold]
  }
  foreach corner {slow fast} {
    set offsets [dict values [port_offsets_at $port_registers $corner]]
    puts [format "port registers after %d clock cell swaps, %s: %.1f to %.1f ps off the mean" [llength $swapped] \
      $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $swapped
}

# The spread of the port registers about core_clk's mean at both corners, for the log.
proc port_spread {label} {
  set port_registers [port_registers [ord::get_db_block]]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    # Registers of cfg_clk behind core_rst_n have no core_clk arrival.
    set offsets [dict values [port_offsets_at $port_registers $corner $mean]]
    puts [format "port registers %s, %s: %d, %.1f to %.1f ps off the mean of %.1f ps" $label $corner [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}
