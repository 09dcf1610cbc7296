rtl/mie_skid.sv
rtl/mie_out_reg.sv
rtl/mie_accept.sv
rtl/mie_pad_start.sv
rtl/mie_match_table.sv
rtl/mie_mac_lines.sv
rtl/mie_read_return.sv
rtl/mie_write_path.sv
rtl/mie.sv
