read_db $::env(FLOW_DIR)/macros.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set bend_x [expr {$width / 2}]
set bend_y [expr {$height / 2}]
set corner_space 3000
set pin_length 84
set widest_pitch 480
set group_gap 2

# Pins go in order from start to end along one edge of the L, alternating between two layers that
# run across the edge, each centred on a track of its layer.
proc place_edge_pins {edge start end groups} {
  global block tech bend_x bend_y pin_length widest_pitch group_gap
  switch $edge {
    west        { lassign [list 0       y  1 {M4 M6}] fixed axis inward layers }
    notch_west  { lassign [list $bend_x y -1 {M4 M6}] fixed axis inward layers }
    notch_south { lassign [list $bend_y x -1 {M5 M7}] fixed axis inward layers }
    south       { lassign [list 0       x  1 {M5 M7}] fixed axis inward layers }
  }

  set ports {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
      }]]
      if {![llength $matched]} {
        error "no port matches $pattern"
      }
      lappend members {*}$matched
    }
    lappend ports $members
  }
  set count [llength [concat {*}$ports]]
  set slots [expr {$count + $group_gap * ([llength $ports] - 1)}]
  set direction [expr {$end > $start ? 1 : -1}]
  set pitch [expr {min($widest_pitch, abs($end - $start) / $slots)}]

  set position $start
  set index 0
  foreach members $ports {
    foreach name $members {
      set layer [$tech findLayer [lindex $layers [expr {$index % 2}]]]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
      set origin [lindex $tracks 0]
      set track_pitch [expr {[lindex $tracks 1] - $origin}]
      set centre [expr {$origin + round(($position - $origin) / double($track_pitch)) * $track_pitch}]
      set half [expr {[$layer getWidth] / 2}]
      set inner [expr {$fixed + $inward * $pin_length}]
      set across [lsort -integer [list $fixed $inner]]
      set along [list [expr {$centre - $half}] [expr {$centre + $half}]]
      if {$axis eq "y"} {
        set box [list [lindex $across 0] [lindex $along 0] [lindex $across 1] [lindex $along 1]]
      } else {
        set box [list [lindex $along 0] [lindex $across 0] [lindex $along 1] [lindex $across 1]]
      }
      set bterm [$block findBTerm $name]
      if {[llength [$bterm getBPins]]} {
        error "port $name is in two groups"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
      set position [expr {$position + $direction * $pitch}]
      incr index
    }
    set position [expr {$position + $direction * $group_gap * $pitch}]
  }
}

# NOC AXI4 SLAVE
# North to south on the west edge. The R channel ends at the southwest corner with noc_rready
# outermost, where it stays when the R channel moves to the south edge.
place_edge_pins west [expr {$height - $corner_space}] $corner_space {
  {noc_arid* noc_araddr* noc_arlen* noc_arsize* noc_arburst* noc_aruser* noc_arvalid noc_arready}
  {noc_awid* noc_awaddr* noc_awlen* noc_awsize* noc_awburst* noc_awuser* noc_awvalid noc_awready}
  {noc_wdata* noc_wstrb* noc_wlast noc_wvalid noc_wready}
  {noc_bid* noc_bresp* noc_bvalid noc_bready}
  {noc_rid* noc_rdata* noc_rresp* noc_rlast noc_ruser noc_rvalid noc_rready}
}

# CONTROLLER AXI4 MASTER
# Address and write response channels north to south on the notch's west edge, data channels
# eastward from the bend on its south edge.
place_edge_pins notch_west [expr {$height - $corner_space}] [expr {$bend_y + $corner_space}] {
  {mc_arid* mc_araddr* mc_arlen* mc_arsize* mc_arburst* mc_arvalid mc_arready}
  {mc_awid* mc_awaddr* mc_awlen* mc_awsize* mc_awburst* mc_awvalid mc_awready}
  {mc_bid* mc_bresp* mc_bvalid mc_bready}
}
place_edge_pins notch_south [expr {$bend_x + $corner_space}] [expr {$width - $corner_space}] {
  {mc_rid* mc_rdata* mc_rresp* mc_rlast mc_rvalid mc_rready}
  {mc_wdata* mc_wstrb* mc_wlast mc_wvalid mc_wready}
}

# CLOCKS, CSR, RESETS AND SCAN
# East from W/2 on the south edge, the clocks first at the root of the tree. The west half of this
# edge is left free for the NoC R channel of the floorplan revision.
place_edge_pins south [expr {$bend_x + 100}] [expr {$width - $corner_space}] {
  {core_clk cfg_clk}
  {csr_aw* csr_w* csr_b* csr_ar* csr_r* csr_irq}
  {core_rst_n cfg_rst_n}
  {scan_en scan_in* scan_out*}
}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(FLOW_DIR)/pins.odb
