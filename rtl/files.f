rtl/mie_clock_gate.sv
rtl/mie_sram_1rw.sv
rtl/mie_regfile_1r1w.sv
rtl/mie_skid.sv
rtl/mie_out_reg.sv
rtl/mie_sm4_round.sv
rtl/mie_key_expand.sv
rtl/mie_pad_gen.sv
rtl/mie_clmul64.sv
rtl/mie_mac_lanes.sv
rtl/mie_key_powers.sv
rtl/mie_mac_accum.sv
rtl/mie_mac_pipe.sv
rtl/mie_tensor_table.sv
rtl/mie_csr_regs.sv
rtl/mie_csr.sv
rtl/mie_accept.sv
rtl/mie_pad_start.sv
rtl/mie_match_table.sv
rtl/mie_mac_lines.sv
rtl/mie_read_return.sv
rtl/mie_write_path.sv
rtl/mie.sv
