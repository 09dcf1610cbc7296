# RESET SIMULATION
# Icarus on the netlist of RESET_DB, built as for scan-sim, with both resets held and every input quiet.
# It must fail on a copy of the database whose noc_rvalid flop has its D input open.
RESET_DB ?= $(FLOW_DIR)/final.odb
RESET_DIR := $(MIE_ROOT)/build/reset_sim
RESET_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
RESET_MACRO_MODELS := $(RESET_DIR)/fakeram_256x64.v $(addprefix $(MIE_ROOT)/tb/macros/,fakeram7_64x256.v fakeregfile_32x46.v fakeregfile_128x64.v)

define reset_run
cd $(MIE_ROOT) && SCAN_DB=$(1) SCAN_NETLIST=$(RESET_DIR)/$(2).v $(RESET_OPENROAD) flow/scan_netlist.tcl > $(RESET_DIR)/$(2)_netlist.log 2>&1 \
	  && test -s $(RESET_DIR)/$(2).v \
	  && sed -i -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(RESET_DIR)/$(2).v \
	  && iverilog -g2012 -o $(RESET_DIR)/$(2).vvp -s reset_sim_tb $(MIE_ROOT)/scripts/reset_sim_tb.sv \
	    $(RESET_DIR)/$(2).v $(RESET_DIR)/sequential.v $(CELL_MODELS) $(RESET_MACRO_MODELS) > $(RESET_DIR)/$(2)_compile.log 2>&1 \
	  && vvp -n $(RESET_DIR)/$(2).vvp > $(RESET_DIR)/$(2).log 2>&1
endef

.PHONY: reset-sim
reset-sim:
	test -s $(RESET_DB)
	@mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/netlist* $(RESET_DIR)/open*
	sed '/^\s*specify/,/^\s*endspecify/d' $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(RESET_DIR)/fakeram_256x64.v
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RESET_DIR)/sequential.v
	grep -q "buf #0.1 (QN" $(RESET_DIR)/sequential.v
	$(call reset_run,$(RESET_DB),netlist) && grep -q "^reset sim: passed" $(RESET_DIR)/netlist.log \
	  || { tail -n 5 $(RESET_DIR)/netlist*.log; exit 1; }
	@grep -E "^(PASS|FAIL|note)" $(RESET_DIR)/netlist.log

	cd $(MIE_ROOT) && TEST_DB=$(RESET_DB) TEST_OUT=$(RESET_DIR)/open.odb \
	  $(RESET_OPENROAD) tests/cases/open_valid_flop.tcl > $(RESET_DIR)/open_valid_flop.log 2>&1
	test -s $(RESET_DIR)/open.odb
	if ( $(call reset_run,$(RESET_DIR)/open.odb,open) ); then echo "reset sim passed an open noc_rvalid flop"; exit 1; fi
	grep -q "^FAIL noc_rvalid unknown" $(RESET_DIR)/open.log
	@grep -E "^FAIL" $(RESET_DIR)/open.log
	@echo "reset sim passed the netlist and failed the open noc_rvalid flop, as it must"
