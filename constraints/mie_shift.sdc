# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# CORE_CLK PORTS
# scan_en has no case analysis in this mode. It falls before each capture pulse and rises after it on the
# shift clock, so its tree to every SE pin is timed here with the other inputs' budget, together with the
# shift paths into SI and the capture paths into D.
set core_inputs [get_ports -filter "direction == input" {noc_* mc_* core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {noc_* mc_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports -filter "direction == input" {csr_* cfg_rst_n scan_in[7]}]
set cfg_outputs [get_ports -filter "direction == output" {csr_* scan_out[7]}]
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
