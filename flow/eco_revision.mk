# ECO REVISION
# The floorplan revision mie_eco is a script on the routed database of mie, whose RTL, constraints and
# scripts stay as they are. Its constraints are a patched copy, and everything it builds is in ECO_DIR.
ECO_DIR := $(MIE_ROOT)/build/eco
ECO_BASE := $(FLOW_DIR)/final.odb
ECO_BASE_SPEF := $(FLOW_DIR)/final.spef
ECO_BASE_DRC := $(FLOW_DIR)/logs/tree_drc.rpt
# The route in place takes the detailed router's 12 threads, as the flow's detailed route does.
ECO_THREADS := 12
ECO_RUN = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_ENV = MIE_ROOT=$(MIE_ROOT) ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_BASE_DRC=$(ECO_BASE_DRC) \
  ECO_SDC=$(ECO_DIR)/mie_func.sdc

.PHONY: mie-eco
mie-eco: $(ECO_DIR)/mie_eco.gds $(ECO_DIR)/mie_eco.odb $(ECO_DIR)/mie_shift.sdc

# CONSTRAINTS
$(ECO_DIR)/mie_func.sdc: $(MIE_ROOT)/constraints/mie_func.sdc $(MIE_ROOT)/eco/mie_func_sdc.patch
	@mkdir -p $(@D)
	patch -s -p1 -o $@ $< < $(MIE_ROOT)/eco/mie_func_sdc.patch
	grep -q -- "-max 490 .*noc_" $@

$(ECO_DIR)/mie_shift.sdc: $(MIE_ROOT)/constraints/mie_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# DATABASE
# Rebuilt when the hash of the routed database, its parasitics, the script or the constraints changes.
ECO_INPUTS = $(ECO_BASE) $(ECO_BASE_SPEF) $(MIE_ROOT)/eco/mie_eco.tcl $(MIE_ROOT)/eco/spef_without.py $(REPAIR_SCRIPTS) $(ECO_DIR)/mie_func.sdc $(LIBRARY_SCRIPTS)

$(ECO_DIR)/mie_eco.hash: FORCE | $(ECO_DIR)/mie_func.sdc
	$(call input_hash,$(ECO_INPUTS),$(ECO_THREADS))

# Moves, repair and global route first, then the detailed route and fill in a session of its own, which
# can be run again from the globally routed database.
$(ECO_DIR)/mie_eco_groute.odb: $(ECO_DIR)/mie_eco.hash $(ECO_DIR)/mie_func.sdc
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: mie_eco, moves, repair and global route"
	cd $(MIE_ROOT) && $(ECO_ENV) $(ECO_RUN) eco/mie_eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco.log; rm -f $@; exit 1; }
	@if grep -E "^\[ERROR|^Error" $(ECO_DIR)/logs/eco.log; then rm -f $@; exit 1; fi
	@grep -E "^(R pins|R channel|clock tree|ECO cells|ECO nets)" $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/mie_eco_routed.odb: $(ECO_DIR)/mie_eco_groute.odb $(MIE_ROOT)/eco/route.tcl $(MIE_ROOT)/flow/reroute.tcl $(MIE_ROOT)/flow/reroute_restart.tcl \
  $(MIE_ROOT)/flow/notch_guard.tcl $(MIE_ROOT)/eco/held_over_moved.py $(ECO_BASE_DRC)
	@echo "eco: mie_eco, detailed route and fill"
	cd $(MIE_ROOT) && openroad -python -no_init -no_splash -exit eco/held_over_moved.py $< $(ECO_DIR)/held_over_moved.txt \
	  > $(ECO_DIR)/logs/held_over_moved.log 2>&1 || { tail -20 $(ECO_DIR)/logs/held_over_moved.log; rm -f $@; exit 1; }
	cd $(MIE_ROOT) && $(ECO_ENV) $(ECO_RUN) eco/route.tcl > $(ECO_DIR)/logs/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/route.log; rm -f $@; exit 1; }
	@if grep -E "^\[ERROR|^Error" $(ECO_DIR)/logs/route.log; then rm -f $@; exit 1; fi

# PARASITICS
# Extracted in a session of its own, since extraction drops the router's patches from the database
# in memory.
$(ECO_DIR)/mie_eco.spef: $(ECO_DIR)/mie_eco_routed.odb $(MIE_ROOT)/eco/extract.tcl
	cd $(MIE_ROOT) && $(ECO_ENV) $(ECO_RUN) eco/extract.tcl > $(ECO_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/extract.log; rm -f $@; exit 1; }

# TIMING ECO AND TIMING
# The flow's timing ECO (flow/fix.tcl), flavor swaps of data cells with no clock cell swapped, since the
# revision keeps the base's tree; it moves no cell and changes no wire, so the extraction above stays
# valid. The NoC slack is then read at the revision's budgets.
$(ECO_DIR)/mie_eco.odb: $(ECO_DIR)/mie_eco_routed.odb $(ECO_DIR)/mie_eco.spef $(MIE_ROOT)/flow/fix.tcl \
  $(MIE_ROOT)/flow/macro_clocks.tcl $(MIE_ROOT)/flow/port_rehang.tcl $(REPAIR_SCRIPTS) $(LIBRARY_SCRIPTS) $(MIE_ROOT)/eco/port_slack.tcl
	cd $(MIE_ROOT) && FIX_DB=$(ECO_DIR)/mie_eco_routed.odb FIX_SPEF=$(ECO_DIR)/mie_eco.spef \
	  FIX_SDC=$(ECO_DIR)/mie_func.sdc FIX_OUT=$@ FIX_DEF=$(ECO_DIR)/mie_eco.def FIX_CLOCK=0 \
	  $(ECO_RUN) flow/fix.tcl > $(ECO_DIR)/logs/fix.log 2>&1 || { tail -20 $(ECO_DIR)/logs/fix.log; rm -f $@; exit 1; }
	@if grep -E "^\[ERROR|^Error" $(ECO_DIR)/logs/fix.log; then rm -f $@; exit 1; fi
	@grep -E "^(before|after|timing ECO)" $(ECO_DIR)/logs/fix.log
	cd $(MIE_ROOT) && SLACK_DB=$@ SLACK_SDC=$(ECO_DIR)/mie_func.sdc SLACK_SPEF=$(ECO_DIR)/mie_eco.spef \
	  $(ECO_RUN) eco/port_slack.tcl > $(ECO_DIR)/logs/slack.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/slack.log; rm -f $@; exit 1; }
	@grep -E "^(slow|fast|noc)" $(ECO_DIR)/logs/slack.log

# GDS
# The flow's own merge, as for mie, in a work folder of the revision.
ECO_GDS_RESULTS := $(ECO_DIR)/orfs/results/asap7/mie/base
ECO_ORFS_ARGS = -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MIE_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_DIR)/orfs \
  NUM_CORES=$(ECO_THREADS)

$(ECO_DIR)/mie_eco.gds: $(ECO_DIR)/mie_eco.odb
	@mkdir -p $(ECO_GDS_RESULTS) $(ECO_DIR)/orfs/logs/asap7/mie/base
	cp $(ECO_DIR)/mie_eco.def $(ECO_GDS_RESULTS)/6_final.def
	rm -f $(ECO_GDS_RESULTS)/6_1_merged.gds $(ECO_GDS_RESULTS)/6_final.gds $@
	$(MAKE) $(ECO_ORFS_ARGS) GDS_ALLOW_EMPTY='fake.*' do-gds > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@if grep -E "^\[ERROR|^ERROR|Error" $(ECO_DIR)/logs/gds.log; then exit 1; fi
	cp $(ECO_GDS_RESULTS)/6_final.gds $@

# PICTURES
# The southwest corner of both revisions, with the R output register highlighted. The viewer needs a
# display, so it runs under a virtual one.
.PHONY: mie-eco-pictures
mie-eco-pictures:
	test -s $(FLOW_DIR)/final.odb && test -s $(ECO_DIR)/mie_eco.odb
	@mkdir -p $(ECO_DIR)/pictures $(ECO_DIR)/logs
	for revision in mie mie_eco; do \
	  database=$$([ $$revision = mie ] && echo $(FLOW_DIR)/final.odb || echo $(ECO_DIR)/mie_eco.odb); \
	  cd $(MIE_ROOT) && PICTURE_DB=$$database PICTURE_DIR=$(ECO_DIR)/pictures PICTURE_NAME=$${revision}_southwest \
	    xvfb-run -a -s "-screen 0 1920x1200x24" $(ECO_RUN) -gui eco/picture.tcl > $(ECO_DIR)/logs/picture_$$revision.log 2>&1 \
	    || exit 1; \
	  test -s $(ECO_DIR)/pictures/$${revision}_southwest.png || exit 1; \
	done
