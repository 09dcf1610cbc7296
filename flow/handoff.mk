# HAND-OFF
# Views of each revision for the top level: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, the
# netlist, the constraints of each mode, the pin order and, for the revision, its ECO script. They are
# written from the routed databases as they stand, and the target fails when one is missing.
HANDOFF_DIR := $(MIE_ROOT)/build/handoff
HANDOFF_THREADS := 4
HANDOFF_RUN = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := ss tt ff
process_of = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

# Revision, database, GDS, netlist, functional and shift constraints, extra files.
HANDOFF_mie := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v \
  $(MIE_ROOT)/constraints/mie_func.sdc $(MIE_ROOT)/constraints/mie_shift.sdc
HANDOFF_mie_eco := $(ECO_DIR)/mie_eco.odb $(ECO_DIR)/mie_eco.gds $(ECO_DIR)/mie_eco.v \
  $(ECO_DIR)/mie_func.sdc $(ECO_DIR)/mie_shift.sdc $(MIE_ROOT)/eco/mie_eco.tcl $(MIE_ROOT)/eco/mie_func_sdc.patch

.PHONY: handoff handoff-mie handoff-mie_eco
handoff: handoff-mie handoff-mie_eco

define handoff_revision
$(HANDOFF_DIR)/$(1)/source.hash: FORCE
	@for file in $$(HANDOFF_$(1)); do test -s $$$$file || { echo "hand-off of $(1): $$$$file is missing"; exit 1; }; done
	$$(call input_hash,$$(HANDOFF_$(1)),$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc: \
  $(HANDOFF_DIR)/$(1)/source.hash
	set -- $$(HANDOFF_$(1)); cp $$$$2 $(HANDOFF_DIR)/$(1)/$(1).gds; cp $$$$3 $(HANDOFF_DIR)/$(1)/$(1).v; \
	  cp $$$$4 $(HANDOFF_DIR)/$(1)/$(1)_func.sdc; cp $$$$5 $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc; \
	  shift 5; for file in "$$$$@"; do cp $$$$file $(HANDOFF_DIR)/$(1)/; done

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_pins.csv &: $(HANDOFF_DIR)/$(1)/source.hash $(MIE_ROOT)/flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cd $(MIE_ROOT) && HANDOFF_DB=$$(word 1,$$(HANDOFF_$(1))) HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	  HANDOFF_PINS=$(HANDOFF_DIR)/$(1)/$(1)_pins.csv $(HANDOFF_RUN) flow/handoff_abstract.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/abstract.log; exit 1; }

# The views read constraints whose clock ports have no driving cell, because write_timing_model counts
# the clock port's driving cell into every arc.
$(HANDOFF_DIR)/$(1)/logs/views.sdc: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc
	@mkdir -p $$(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$$$/\1 [all_inputs -no_clocks]/' $$< > $$@
	grep -q "all_inputs -no_clocks" $$@

$(HANDOFF_DIR)/$(1)/MANIFEST: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_pins.csv $(HANDOFF_DIR)/$(1)/$(1).gds
	cd $(HANDOFF_DIR)/$(1) && commit=$$$$(git -C $(MIE_ROOT) rev-parse HEAD) \
	  && if [ -n "$$$$(git -C $(MIE_ROOT) status --porcelain --untracked-files=no)" ]; then commit="$$$$commit (dirty tree)"; fi \
	  && { echo "$(1) hand-off, written at commit $$$$commit"; echo; \
	       for file in $$$$(ls | grep -v -e '^MANIFEST$$$$' -e '^logs$$$$' -e '^source.hash$$$$'); do \
	         echo "$$$$(sha256sum $$$$file | cut -c1-16)  $$$$file"; done; } > MANIFEST
	@cat $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST
endef

define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(HANDOFF_DIR)/$(1)/source.hash $(MIE_ROOT)/flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cd $(MIE_ROOT) && HANDOFF_DB=$$(word 1,$$(HANDOFF_$(1))) HANDOFF_SPEF=$$@ $(HANDOFF_RUN) flow/handoff_extract.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/extract_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/extract_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(HANDOFF_DIR)/$(1)/logs/views.sdc $(MIE_ROOT)/flow/handoff_views.tcl
	cd $(MIE_ROOT) && HANDOFF_DB=$$(word 1,$$(HANDOFF_$(1))) HANDOFF_PROCESS=$(call process_of,$(2)) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/logs/views.sdc HANDOFF_SPEF=$$< HANDOFF_LIBRARY=$(1)_$(2) HANDOFF_LIB=$$@ \
	  $(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/views_$(2).log; rm -f $$@; exit 1; }
	@if grep -E "^\[ERROR|^Error" $(HANDOFF_DIR)/$(1)/logs/views_$(2).log; then rm -f $$@; exit 1; fi
endef

$(foreach revision,mie mie_eco,$(eval $(call handoff_revision,$(revision))))
$(foreach revision,mie mie_eco,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))))
