include = "signoff/mie_eco.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/mie_eco.odb"
gds = "build/eco/mie_eco.gds"

# MODES
# The functional constraints are the base revision's, patched to the NoC budgets of the revision.

[[mode]]
name = "func"
sdc = ["build/eco/mie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/mie_shift.sdc"]

# FROZEN DESIGN
# The revision starts from the routed database of mie and keeps everything but the NoC R pins.

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = [
  # moved to the west half of the south edge
  "noc_rid*", "noc_rdata*", "noc_rresp*", "noc_rlast", "noc_ruser", "noc_rvalid", "noc_rready",
  # in place, with a moved R pin as their new neighbour along the edge
  "core_clk", "noc_bready",
  # the registers below u_read_return.u_s_gate, whose enable the late NoC input noc_rready now reaches
  # through its gate chain built twice, with the input held at 0 and at 1, and an AO22 that selects
  "u_read_return.s_data", "u_read_return.s_id", "u_read_return.s_resp",
]
reason = "the floorplan revision moves the NoC R channel from the west edge to the west half of the south edge, so core_clk and noc_bready, which stay in place, get new neighbours along their edges; noc_rready, now at the southwest corner, reaches the enable of u_read_return.u_s_gate through a Shannon expansion (eco_split_* cells: its gate chain copied with the input at 0 and at 1, an inverter and an AO22 beside the gate), so the logic of the registers below that gate (s_data, s_id, s_resp) differs in structure from the base's; equiv and rtl prove the revision's netlist equal to the frozen RTL"

# TOUCHED CELLS
# At most 2,000 instances are added or moved. Sizes, removals and rerouted nets are recorded.

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 2000

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# MACROS

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# POWER

[power]
workload = "test=workload"

# CONSTANT OUTPUTS AND UNREAD INPUTS

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "constant_output"
names = ["mc_araddr[0]", "mc_araddr[1]", "mc_araddr[2]", "mc_araddr[3]", "mc_araddr[4]", "mc_araddr[5]",
         "mc_awaddr[0]", "mc_awaddr[1]", "mc_awaddr[2]", "mc_awaddr[3]", "mc_awaddr[4]", "mc_awaddr[5]"]
reason = "every controller burst is a 1 KB chunk or a 64-byte MAC line, so addresses are 64-byte aligned"

[[allow]]
what = "constant_output"
names = ["mc_arsize[0]", "mc_arsize[1]", "mc_arsize[2]", "mc_awsize[0]", "mc_awsize[1]", "mc_awsize[2]",
         "mc_arburst[0]", "mc_arburst[1]", "mc_awburst[0]", "mc_awburst[1]",
         "mc_arlen[0]", "mc_arlen[1]", "mc_arlen[6]", "mc_arlen[7]",
         "mc_awlen[0]", "mc_awlen[1]", "mc_awlen[6]", "mc_awlen[7]"]
reason = "controller bursts are INCR of 16-byte beats, 64 beats for a chunk or 4 for a MAC line, so AxLEN is 63 or 3"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]",
         "csr_arprot[0]", "csr_arprot[1]", "csr_arprot[2]", "csr_awprot[0]", "csr_awprot[1]", "csr_awprot[2]",
         "csr_wstrb[0]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "registers are 32-bit words written whole, and the register map ignores the byte offset, protection and strobes"
