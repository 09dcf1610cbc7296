set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/flow/place.odb"}]
set routing_settings [expr {[info exists ::env(CHECK_ROUTING)] ? $::env(CHECK_ROUTING) : "$root/flow/physical.tcl"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "$root/signoff/mie.limits.toml"}]

set target_utilization 50.0
set utilization_tolerance 3.0
set keep_out 2000
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set bend_x [expr {$width / 2}]
set bend_y [expr {$height / 2}]

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}
set outline [lsort -unique $outline]
set expected [list [list 0 0] [list $width 0] [list $width $bend_y] [list $bend_x $bend_y] [list $bend_x $height] [list 0 $height]]
if {$outline ne [lsort -unique $expected] || $width != 2 * $height} {
  fail "outline is not the L of W = 2H with the northeast notch: $outline"
} else {
  pass "outline is an L of [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
}

# UTILIZATION
# The core is the L inset by the core margin on every side. Fillers and decaps, which close the rows
# after routing, are not counted.
set margin [[$block getCoreArea] xMin]
set core_area [expr {double($width - 2 * $margin) * ($bend_y - 2 * $margin) + double($bend_x - 2 * $margin) * $bend_y}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $utilization_tolerance $target_utilization]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

# MACROS
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected 12"
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is turned to $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height ||
      ([$box xMax] > $bend_x && [$box yMax] > $bend_y)} {
    fail "macro $name lies outside the L"
  }
}
pass "[llength $macros] macros checked for orientation and outline"

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $keep_out && [$cell xMin] < [$box xMax] + $keep_out &&
        [$cell yMax] > [$box yMin] - $keep_out && [$cell yMin] < [$box yMax] + $keep_out} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell within [expr {$keep_out / 1000.0}] um of a macro"
}

# PINS
# Each interface is held to its edge of the L, and the west half of the south edge stays empty.
proc pin_edge {bterm} {
  global width height bend_x bend_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == 0} { return west }
  if {[$box yMin] == 0} { return [expr {[$box xMin] >= $bend_x ? "south_east" : "south_west"}] }
  if {[$box xMax] == $bend_x && [$box yMin] >= $bend_y} { return notch_west }
  if {[$box yMax] == $bend_y && [$box xMin] >= $bend_x} { return notch_south }
  return inside
}
set sides {
  {noc_*}                                                  west
  {mc_ar* mc_aw* mc_b*}                                    notch_west
  {mc_r* mc_w*}                                            notch_south
  {csr_* core_clk cfg_clk core_rst_n cfg_rst_n scan_*}     south_east
}
set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    incr unplaced
    continue
  }
  set want ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $want eq ""} {
        set want $edge
      }
    }
  }
  set layer [layer_number [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
  if {$want eq "" || [pin_edge $bterm] ne $want || $layer < 4 || $layer > 7} {
    if {$misplaced < 5} {
      fail "port $name is on [pin_edge $bterm] M$layer, expected $want on M4 to M7"
    }
    incr misplaced
  }
}
set rready_y [[[lindex [[$block findBTerm noc_rready] getBPins] 0] getBBox] yMin]
foreach bterm [$block getBTerms] {
  if {[string match noc_r* [$bterm getName]] && [[[lindex [$bterm getBPins] 0] getBBox] yMin] < $rready_y} {
    fail "noc_rready is not at the corner end of the R pins ([$bterm getName] is nearer)"
  }
  if {[string match noc_r* [$bterm getName]] && [[[lindex [$bterm getBPins] 0] getBBox] yMin] > $bend_y} {
    fail "NoC R pin [$bterm getName] is not in the south half of the west edge"
  }
}
if {$misplaced || $unplaced} {
  fail "$misplaced ports off their edge, $unplaced without a pin"
} else {
  pass "every port on its interface's edge, on M4 to M7"
}

# SCAN
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {$plain < 5} {
      fail "flop or latch [$inst getName] ($master) has no scan input"
    }
    incr plain
  } elseif {[regexp {^SDF} $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
if {$plain || !$scan || $loose} {
  fail "$scan scan flops, $plain plain flops or latches, $loose scan pins unconnected"
} else {
  pass "$scan flops, every one a scan flop with SE and SI connected"
}

# SCAN CHAINS
# Each chain is followed from its scan_in, through buffers, from every flop's QN to the next SI,
# until it reaches its own scan_out. Chains 0 to 6 must hold only core_clk flops, chain 7 only cfg_clk.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return [clock_port [$inst findITerm A]]
    }
    return $master
  }
  return "none"
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$input ne "NULL" && [llength [scan_loads $input]]} {
    set stitched 1
  }
}
if {$stitched} {
  set visited {}
  set chain_faults 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "core_clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set ending ""
    while {$net ne "NULL"} {
      set reached [scan_loads $net]
      if {[llength $reached] != 1} {
        set ending "[llength $reached] scan loads after $length flops"
        break
      }
      lassign [lindex $reached 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          set ending "ends on $object"
        }
        break
      }
      if {[dict exists $visited [$object getName]]} {
        set ending "meets [$object getName] a second time"
        break
      }
      dict set visited [$object getName] $chain
      dict set domains [clock_port [$object findITerm CLK]] 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set ending "stops at an unconnected QN after $length flops"
    }
    if {$ending ne ""} {
      fail "scan chain $chain $ending"
      incr chain_faults
    } elseif {[dict keys $domains] ne [list $want]} {
      fail "scan chain $chain of $length flops is clocked from [lsort [dict keys $domains]], expected $want"
      incr chain_faults
    } else {
      puts "scan chain $chain: $want, $length flops"
    }
  }
  if {[dict size $visited] != $scan} {
    fail "[dict size $visited] of $scan scan flops are on a chain"
  } elseif {!$chain_faults} {
    pass "8 scan chains (7 on core_clk, 1 on cfg_clk) hold all $scan scan flops, none across a domain"
  }
} else {
  puts "NOTE scan chains are not stitched in this database"
}

# ROUTING LAYERS
if {![file exists $limits_file] || ![file exists $routing_settings]} {
  error "missing $limits_file or $routing_settings"
}
set limits [read [open $limits_file]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M\d+)"} $limits -> top_supply_layer]} {
  error "no routing layers in $limits_file"
}
set settings [read [open $routing_settings]]
if {![regexp -- {set_routing_layers\s+-signal\s+(M\d+)-(M\d+)} $settings -> bottom_signal top_signal]} {
  error "no set_routing_layers -signal in $routing_settings"
}
if {[layer_number $top_signal] != [layer_number $top_layer]} {
  fail "the flow routes signals up to $top_signal, the top signal layer is $top_layer"
} else {
  pass "signals routed on $bottom_signal to $top_signal"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail "no supply mesh on $layer"
  }
}
foreach layer [dict keys $supply_layers] {
  if {[layer_number $layer] > [layer_number $top_supply_layer]} {
    fail "supply wires on $layer, above $top_supply_layer"
  }
}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        fail "$name pin on [[$box getTechLayer] getName], expected $top_supply_layer"
      }
    }
  }
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set high 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^M\d+$} [$layer getName]] && [layer_number [$layer getName]] > [layer_number $top_layer]} {
      set high 1
    }
  }
  incr high_signal $high
}
if {$high_signal} {
  fail "$high_signal signal nets wired above $top_layer"
}
pass "supply on [lsort [dict keys $supply_layers]], pins on $top_supply_layer"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
