# SRAM CLOCK TARGETS
# Arrival at each macro's clock pins at the slow corner, in ps after core_clk's mean flop arrival. The
# plan's clock section derives each value from the paths that the macro launches and captures.
set macro_clock_targets {
  u_mac_pipe.key_powers.*            50
  u_tensor_table.g_desc*            -20
  u_tensor_table.g_version*          40
  u_mac_lines.u_fetched.*           -60
  u_mac_lines.u_coalescing.*        -40
  u_mac_pipe.accumulator.g_pad*     -40
  u_mac_pipe.accumulator.g_sum*       0
}

# Allowed gap between a macro's arrival and its target, slow corner.
set macro_clock_tolerance 25.0

proc macro_clock_target {name} {
  foreach {pattern offset} $::macro_clock_targets {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  error "no clock target for macro $name"
}
