MIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(MIE_ROOT)/build/flow
FLOW_THREADS := 8
OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
# The detailed router's stages take 12 threads: at 8 the first detailed route of the third closure run
# took 2 h 7 min at 7.3 cores on average and 31 GB. A stage's thread count is part of its hash, since
# the router's result depends on it.
THREADS_droute := 12
THREADS_repair := 12
THREADS_tree := 12
stage_threads = $(or $(THREADS_$(1)),$(FLOW_THREADS))

export MIE_ROOT
export FLOW_DIR
export FLOW_THREADS

RTL_LIST := $(wildcard $(MIE_ROOT)/rtl/files.f)
MIE_RTL_FILES ?= $(if $(RTL_LIST),$(addprefix $(MIE_ROOT)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))),$(wildcard $(MIE_ROOT)/rtl/*.sv))
export MIE_RTL_FILES

# The platform sets its own DONT_USE_CELLS, so the list is passed on make's command line to win over it.
# DFFHQx4 is the only flop with Q, and it has no scan twin.
ORFS_ARGS = -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MIE_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Each stage runs again when the hash of its inputs changes, not their dates.
define input_hash
	@mkdir -p $(@D)
	@(for file in $(sort $(1)); do echo "$$file"; cat "$$file"; done; echo '$(2)') | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: synth floorplan place cts groute route droute repair tree fix final gds flow-ci check-floorplan check-floorplan-selftest early FORCE
FORCE:

# SYNTHESIS
# The netlist does not depend on the SDC, since config.mk gives ABC its clock period.
SYNTH_INPUTS = $(MIE_RTL_FILES) $(MIE_ROOT)/flow/config.mk

synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/synth.hash: FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(ORFS_ARGS) $(MIE_RTL_FILES))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.hash
	rm -rf $(FLOW_DIR)/orfs
	$(MAKE) $(ORFS_ARGS) synth
	cp $(FLOW_DIR)/orfs/results/asap7/mie/base/1_2_yosys.v $@
	cp $(FLOW_DIR)/orfs/reports/asap7/mie/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt

# PHYSICAL STAGES
# A stage's hash covers the previous stage's output, so an unchanged database stops the rebuild there.
# A stage fails on an SDC name that matches nothing.
SDC_FUNC = $(MIE_ROOT)/constraints/mie_func.sdc
LIBRARY_SCRIPTS = $(MIE_ROOT)/flow/libraries.tcl $(MIE_ROOT)/flow/physical.tcl
REPAIR_SCRIPTS = $(MIE_ROOT)/flow/repair_common.tcl
ROUTE_SCRIPTS = $(MIE_ROOT)/flow/route_common.tcl

define flow_stage
$(FLOW_DIR)/$(1).hash: FORCE | $(2)
	$$(call input_hash,$(2) $(MIE_ROOT)/flow/$(1).tcl $(3),$$(if $$(THREADS_$(1)),threads $$(THREADS_$(1))))

# The hash is set aside while the stage runs and put back once it has passed, so that a stage that is
# stopped after its script has written the database (final, repair, tree and fix write theirs before
# their extraction and reports) runs again when the build is resumed.
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1)"
	@mv $(FLOW_DIR)/$(1).hash $(FLOW_DIR)/$(1).hash.running
	@start=$$$$(date +%s); \
	cd $(MIE_ROOT) && FLOW_THREADS=$$(call stage_threads,$(1)) openroad -no_init -no_splash \
	  -threads $$(call stage_threads,$(1)) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt
	@if grep -E "^\[ERROR|^Error|^\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_DIR)/logs/$(1).log; \
	  then rm -f $$@; exit 1; fi
	@mv $(FLOW_DIR)/$(1).hash.running $(FLOW_DIR)/$(1).hash
endef

$(eval $(call flow_stage,floorplan,$(FLOW_DIR)/1_synth.v,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(MIE_ROOT)/flow/notch_guard.tcl))
$(eval $(call flow_stage,macros,$(FLOW_DIR)/floorplan.odb,))
$(eval $(call flow_stage,pins,$(FLOW_DIR)/macros.odb,))
$(eval $(call flow_stage,power,$(FLOW_DIR)/pins.odb,))
$(eval $(call flow_stage,place,$(FLOW_DIR)/power.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS)))
$(eval $(call flow_stage,cts,$(FLOW_DIR)/place.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(MIE_ROOT)/flow/macro_clocks.tcl))
$(eval $(call flow_stage,groute,$(FLOW_DIR)/cts.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(ROUTE_SCRIPTS)))
$(eval $(call flow_stage,route,$(FLOW_DIR)/groute.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(ROUTE_SCRIPTS)))
$(eval $(call flow_stage,droute,$(FLOW_DIR)/route.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS)))
$(eval $(call flow_stage,repair,$(FLOW_DIR)/droute.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(MIE_ROOT)/flow/reroute.tcl $(MIE_ROOT)/flow/reroute_restart.tcl $(MIE_ROOT)/flow/repair_ports.tcl $(MIE_ROOT)/flow/port_rehang.tcl $(MIE_ROOT)/eco/spef_without.py $(FLOW_DIR)/logs/droute_drc.rpt))
$(eval $(call flow_stage,tree,$(FLOW_DIR)/repair.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(MIE_ROOT)/flow/port_rehang.tcl $(MIE_ROOT)/flow/reroute.tcl $(MIE_ROOT)/flow/reroute_restart.tcl $(MIE_ROOT)/eco/held_over_moved.py $(MIE_ROOT)/eco/spef_without.py $(FLOW_DIR)/repair.spef))
$(eval $(call flow_stage,fix,$(FLOW_DIR)/tree.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS) $(REPAIR_SCRIPTS) $(MIE_ROOT)/flow/port_rehang.tcl $(FLOW_DIR)/tree.spef))
$(eval $(call flow_stage,final,$(FLOW_DIR)/fix.odb,$(SDC_FUNC) $(LIBRARY_SCRIPTS)))

floorplan: $(FLOW_DIR)/power.odb

place: $(FLOW_DIR)/place.odb

cts: $(FLOW_DIR)/cts.odb

groute: $(FLOW_DIR)/groute.odb

route: $(FLOW_DIR)/route.odb

droute: $(FLOW_DIR)/droute.odb

repair: $(FLOW_DIR)/repair.odb

tree: $(FLOW_DIR)/tree.odb

fix: $(FLOW_DIR)/fix.odb

final: $(FLOW_DIR)/final.odb

# GDS
# The flow's own merge streams the routed DEF with the kit's cell layouts. The macros have no layout in
# the kit, so their cells stay empty (GDS_ALLOW_EMPTY), as the kit's own designs have them.
GDS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/mie/base
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@mkdir -p $(GDS_RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/orfs/logs/asap7/mie/base
	cp $(FLOW_DIR)/final.def $(GDS_RESULTS)/6_final.def
	rm -f $(GDS_RESULTS)/6_1_merged.gds $(GDS_RESULTS)/6_final.gds $@
	$(MAKE) $(ORFS_ARGS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@if grep -E "^\[ERROR|^ERROR|Error" $(FLOW_DIR)/logs/gds.log; then exit 1; fi
	cp $(GDS_RESULTS)/6_final.gds $@

# FLOORPLAN AND SCAN CHECK
# Checks take their database as it stands and fail without it, so that running one with other settings,
# such as FLOW_THREADS, never rebuilds the flow under a sign-off run that is reading it.
FLOORPLAN_DB ?= $(FLOW_DIR)/place.odb
check-floorplan:
	test -s $(FLOORPLAN_DB)
	cd $(MIE_ROOT) && CHECK_DB=$(FLOORPLAN_DB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a database with a turned macro, a flow that routes signals on M8 and a broken scan chain.
check-floorplan-selftest:
	test -s $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/tests
	cd $(MIE_ROOT) && TEST_DB=$(FLOW_DIR)/place.odb TEST_OUT=$(FLOW_DIR)/tests/turned_macro.odb \
	  openroad -no_init -no_splash -exit tests/cases/turn_macro.tcl > $(FLOW_DIR)/tests/turn_macro.log 2>&1
	cd $(MIE_ROOT) && if CHECK_DB=$(FLOW_DIR)/tests/turned_macro.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/turned_macro.log 2>&1; \
	  then echo "check_floorplan passed a turned macro"; exit 1; fi
	grep -q "is turned to R90" $(FLOW_DIR)/tests/turned_macro.log
	cd $(MIE_ROOT) && if CHECK_DB=$(FLOW_DIR)/place.odb CHECK_ROUTING=tests/cases/routing_m8.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/routing_m8.log 2>&1; \
	  then echo "check_floorplan passed signal routing on M8"; exit 1; fi
	grep -q "routes signals up to M8" $(FLOW_DIR)/tests/routing_m8.log
	cd $(MIE_ROOT) && TEST_DB=$(FLOW_DIR)/place.odb TEST_OUT=$(FLOW_DIR)/tests/broken_chain.odb \
	  openroad -no_init -no_splash -exit tests/cases/break_chain.tcl > $(FLOW_DIR)/tests/break_chain.log 2>&1
	cd $(MIE_ROOT) && if CHECK_DB=$(FLOW_DIR)/tests/broken_chain.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/broken_chain.log 2>&1; \
	  then echo "check_floorplan passed a broken scan chain"; exit 1; fi
	grep -q "FAIL scan chain [0-7] " $(FLOW_DIR)/tests/broken_chain.log
	@echo "check_floorplan failed every bad input, as it must"

# EARLY SIGN-OFF
early:
	test -s $(FLOW_DIR)/place.odb
	cd $(MIE_ROOT) && signoff run $(or $(SIGNOFF_CONFIG),signoff/mie.toml) --early $(FLOW_DIR)/place.odb

flow-ci: place
	$(MAKE) check-floorplan check-floorplan-selftest

# LAYOUT PICTURES
# The viewer needs a display, so it runs under a virtual one.
pictures:
	test -s $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/logs
	cd $(MIE_ROOT) && xvfb-run -a -s "-screen 0 1920x1200x24" \
	  $(OPENROAD_RUN) -gui flow/pictures.tcl > $(FLOW_DIR)/logs/pictures.log 2>&1
	@if grep -E "^\[ERROR|^Error" $(FLOW_DIR)/logs/pictures.log; then exit 1; fi
	@grep -E "^(utilization|RUDY)" $(FLOW_DIR)/logs/pictures.log
	@for picture in place_layout place_rudy; do test -s $(FLOW_DIR)/pictures/$$picture.png; done

# The routed layout, and the global route's congestion map.
route-pictures:
	test -s $(FLOW_DIR)/final.odb && test -s $(FLOW_DIR)/route.odb
	@mkdir -p $(FLOW_DIR)/logs
	cd $(MIE_ROOT) && PICTURE_STAGE=final xvfb-run -a -s "-screen 0 1920x1200x24" \
	  $(OPENROAD_RUN) -gui flow/pictures.tcl > $(FLOW_DIR)/logs/final_pictures.log 2>&1
	cd $(MIE_ROOT) && xvfb-run -a -s "-screen 0 1920x1200x24" \
	  $(OPENROAD_RUN) -gui flow/route_pictures.tcl > $(FLOW_DIR)/logs/route_pictures.log 2>&1
	@if grep -E "^\[ERROR|^Error" $(FLOW_DIR)/logs/final_pictures.log $(FLOW_DIR)/logs/route_pictures.log; then exit 1; fi
	@for picture in final_layout route_congestion; do test -s $(FLOW_DIR)/pictures/$$picture.png; done

# SCAN SHIFT SIMULATION
# Icarus on the netlist of SCAN_DB with the kit's cell models, mapped to their RVT names. Flop outputs
# get 100 ps in a build copy of the sequential models, because a zero-delay flop behind a clock gate
# or clock buffer would take its neighbour's new value. The SRAM model loses its specify block, which
# Icarus cannot parse.
SCAN_DB ?= $(FLOW_DIR)/place.odb
SCAN_DIR := $(FLOW_DIR)/scan
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
MACRO_MODELS := $(SCAN_DIR)/fakeram_256x64.v $(addprefix $(MIE_ROOT)/tb/macros/,fakeram7_64x256.v fakeregfile_32x46.v fakeregfile_128x64.v)

define scan_shift
cd $(MIE_ROOT) && SCAN_DB=$(1) SCAN_NETLIST=$(SCAN_DIR)/$(2).v $(OPENROAD_RUN) flow/scan_netlist.tcl > $(SCAN_DIR)/$(2)_netlist.log 2>&1 \
	  && sed -i -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_DIR)/$(2).v \
	  && iverilog -g2012 -o $(SCAN_DIR)/$(2).vvp -s scan_shift_tb -I $(SCAN_DIR) $(MIE_ROOT)/scripts/scan_shift_tb.sv \
	    $(SCAN_DIR)/$(2).v $(SCAN_DIR)/sequential.v $(CELL_MODELS) $(MACRO_MODELS) > $(SCAN_DIR)/$(2)_compile.log 2>&1 \
	  && cd $(SCAN_DIR) && vvp -n $(2).vvp > $(2).log 2>&1
endef

.PHONY: pictures route-pictures scan-sim
scan-sim:
	test -s $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	test -s $(FLOW_DIR)/scan_chains.txt
	awk 'BEGIN { print "function automatic int chain_length(input int chain);"; print "  case (chain)" } \
	  { printf "    %d: return %d;\n", $$1, $$3 } END { print "    default: return 0;"; print "  endcase"; print "endfunction" }' \
	  $(FLOW_DIR)/scan_chains.txt > $(SCAN_DIR)/scan_chains.svh
	sed '/^\s*specify/,/^\s*endspecify/d' $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(SCAN_DIR)/fakeram_256x64.v
	sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SCAN_DIR)/sequential.v
	grep -q "buf #0.1 (QN" $(SCAN_DIR)/sequential.v
	$(call scan_shift,$(SCAN_DB),stitched)
	grep -q "^scan shift: passed" $(SCAN_DIR)/stitched.log
	@grep -E "^(PASS|FAIL)" $(SCAN_DIR)/stitched.log
	cd $(MIE_ROOT) && TEST_DB=$(SCAN_DB) TEST_OUT=$(SCAN_DIR)/broken.odb \
	  $(OPENROAD_RUN) tests/cases/break_chain.tcl > $(SCAN_DIR)/break_chain.log 2>&1
	if ( $(call scan_shift,$(SCAN_DIR)/broken.odb,broken) ); then echo "scan shift passed a broken chain"; exit 1; fi
	grep -q "^FAIL chain" $(SCAN_DIR)/broken.log
	@grep -E "^FAIL" $(SCAN_DIR)/broken.log
	@echo "scan shift passed every chain and failed the broken one, as it must"
