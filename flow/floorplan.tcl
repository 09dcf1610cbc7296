set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
source $::env(MIE_ROOT)/flow/libraries.tcl
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design mie
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The kit's SDFH has the DFFHQN pins plus SE and SI, so each flop is rebuilt in place under its own name.
# Until the chains are stitched by location, every SI takes its own flop's QN.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"

# OUTLINE
# The die is an L of W = 2H with the notch [W/2, W] x [H/2, H] at the northeast. H was sized at RTL
# freeze for 50% utilization of that RTL's cells, 5% growth in placement allowed, and is kept since:
# the later RTL runs at about 52%.
set height 149.04
set width [expr {2 * $height}]
set notch_y [expr {$height / 2}]
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($height - 2 * $margin) * ($height / 2) + (2 * $height - 2 * $margin) * ($height / 2 - 2 * $margin)}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2 (%.1f%% utilization), H %.2f um, W %.2f um" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $height $width]

set die [list 0 0  $width 0  $width $notch_y  $height $notch_y  $height $height  0 $height]
set core [list $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$height - $margin}] [expr {$notch_y - $margin}] \
  [expr {$height - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
source $::env(MIE_ROOT)/flow/notch_guard.tcl
guard_notch_wall $block

write_db $::env(FLOW_DIR)/floorplan.odb
