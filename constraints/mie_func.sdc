# CLOCKS
# cfg_clk is core_clk divided by two outside the block, its rising edges on every other core_clk edge,
# so the two are timed together as related clocks.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 -waveform {0 943} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM and register file views are typical only, so their delays get twice the cell derate.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# NOC AXI4 SLAVE
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" noc_*]
set_input_delay {*}$core -max 396 [get_ports -filter "direction == input" noc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" noc_*]
set_output_delay {*}$core -max 396 [get_ports -filter "direction == output" noc_*]

# CONTROLLER AXI4 MASTER
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mc_*]
set_input_delay {*}$core -max 377 [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core -max 377 [get_ports -filter "direction == output" mc_*]

# CSR AXI4-LITE SLAVE AND INTERRUPT
set_input_delay {*}$cfg -min 0 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$cfg -max 940 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$cfg -min 0 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$cfg -max 940 [get_ports -filter "direction == output" csr_*]

# RESETS
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 377.2 [get_ports core_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -max 754.4 [get_ports cfg_rst_n]

# SCAN
# Functional mode holds the scan enable low, so paths through the scan enable and the scan data pins
# are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# Chains 0 to 6 run on core_clk and chain 7 on cfg_clk.
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 377.2 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 377.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -max 754.4 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -max 754.4 [get_ports {scan_out[7]}]
