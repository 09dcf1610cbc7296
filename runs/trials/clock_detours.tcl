# Trial script: clock arrivals of a tree-stage database in the tree stage's placement estimate against
# the global route's, with each clock net's span, each SRAM's clock arrival against its target, and the
# global route's guides. Run from the repository root:
#   DETOUR_DB=build/flow/cts.odb DETOUR_OUT=<folder> MIE_ROOT=$PWD openroad -threads 3 -exit runs/trials/clock_detours.tcl
# then python3 runs/trials/clock_detours.py <folder>.
read_db $::env(DETOUR_DB)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/macro_clocks.tcl
set out $::env(DETOUR_OUT)
file mkdir $out
set block [ord::get_db_block]
set tree [clock_tree $block]

# Every input pin on a clock net: its net, place and arrival at SS and FF (nan where there is none).
proc dump {file} {
  global tree
  set f [open $file w]
  foreach net [lindex $tree 1] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq ""} continue
      set values {}
      foreach corner {slow fast} {
        if {[catch {arrival_ps $pin $corner} arrival]} { set arrival nan }
        lappend values $arrival
      }
      lassign [[$iterm getInst] getLocation] x y
      puts $f "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] $x $y [join $values { }]"
    }
  }
  close $f
}

# Each clock net: driver, pin count and half-perimeter of its pins' cells in um.
set f [open $out/nets.txt w]
foreach net [lindex $tree 1] {
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  puts $f "[$net getName] $driver [llength [$net getITerms]] $span"
}
close $f

proc macro_offsets {label} {
  global block
  set mean [mean_clock_arrival core_clk slow]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      if {[catch {arrival_ps [sta_pin $iterm] slow} arrival]} continue
      puts [format "%s: macro %s %+.1f ps after the mean at SS, target %+.1f" $label [$inst getName] \
        [expr {$arrival - $mean}] [macro_clock_target [$inst getName]]]
      break
    }
  }
}

estimate_parasitics -placement
puts [format "placement estimate: hold WNS %.1f ps, setup WNS %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
macro_offsets "placement estimate"
dump $out/placement.txt

# The global route as the global route stage makes it.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route
estimate_parasitics -global_routing
puts [format "global route estimate: hold WNS %.1f ps, setup WNS %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
macro_offsets "global route estimate"
dump $out/global_route.txt
write_guides $out/guides.txt
