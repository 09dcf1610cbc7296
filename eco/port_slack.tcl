read_db $::env(SLACK_DB)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLACK_SPEF)
}
# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the parasitics are in, and they after it, for the loads that it sets.
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLACK_SPEF)
}

# DESIGN
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}

# NOC CHANNELS
# Worst slack of the paths from each channel's inputs and to its outputs.
proc worst {ports direction corner} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set result {}
  foreach {label group option} [list in $inputs -from out $outputs -to] {
    if {![llength $group]} continue
    set paths [find_timing_paths $option $group -path_delay $direction -scene $corner -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend result "$label $slack"
  }
  return [join $result ", "]
}
foreach channel {ar aw w b r} {
  puts "noc_$channel setup: [worst noc_$channel* max slow], hold: [worst noc_$channel* min fast]"
}
puts "noc setup: [worst noc_* max slow], hold: [worst noc_* min fast]"
