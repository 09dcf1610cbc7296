# LAYOUT CHECK
# SLVT share, clock insertion delay, balance and skew on the routed database. The library warnings
# fill the log, so only the result lines are shown.
LAYOUT_DB ?= $(FLOW_DIR)/final.odb
LAYOUT_CHECK_DIR := $(MIE_ROOT)/build/layout_checks

# Runs the check on database $(1), logging to $(2).log, and leaves its exit status in status.
define check_layout
status=0; cd $(MIE_ROOT) && CHECK_DB=$(1) CHECK_SPEF=$(LAYOUT_CHECK_DIR)/$(2).spef \
	  $(OPENROAD_RUN) scripts/check_layout.tcl > $(LAYOUT_CHECK_DIR)/$(2).log 2>&1 || status=$$?
endef

.PHONY: check-layout check-layout-selftest

check-layout:
	test -s $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@$(call check_layout,$(LAYOUT_DB),layout); \
	  grep -E "^(PASS|FAIL|NOTE|slow |fast |check_layout)" $(LAYOUT_CHECK_DIR)/layout.log || true; \
	  if [ $$status -ne 0 ]; then tail -3 $(LAYOUT_CHECK_DIR)/layout.log; exit 1; fi

# The check must reject a missing database, one with most cells on SLVT, one with flops clocked
# straight from the port, one with the core_clk tree behind a chain of buffers and one with a macro
# clocked off its target.
check-layout-selftest:
	test -s $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	rm -f $(LAYOUT_CHECK_DIR)/missing.odb
	@$(call check_layout,$(LAYOUT_CHECK_DIR)/missing.odb,missing); \
	  if [ $$status -eq 0 ]; then echo "check_layout passed without a database"; exit 1; fi
	grep "no database at" $(LAYOUT_CHECK_DIR)/missing.log
	cd $(MIE_ROOT) && TEST_DB=$(LAYOUT_DB) TEST_OUT=$(LAYOUT_CHECK_DIR)/slvt.odb \
	  $(OPENROAD_RUN) tests/cases/swap_to_slvt.tcl > $(LAYOUT_CHECK_DIR)/swap_to_slvt.log 2>&1
	@$(call check_layout,$(LAYOUT_CHECK_DIR)/slvt.odb,slvt); \
	  if [ $$status -eq 0 ]; then echo "check_layout passed a database with most cells on SLVT"; exit 1; fi
	grep "^FAIL SLVT .*, over 28" $(LAYOUT_CHECK_DIR)/slvt.log
	cd $(MIE_ROOT) && TEST_DB=$(LAYOUT_DB) TEST_OUT=$(LAYOUT_CHECK_DIR)/bypassed.odb \
	  $(OPENROAD_RUN) tests/cases/bypass_clock_tree.tcl > $(LAYOUT_CHECK_DIR)/bypass_clock_tree.log 2>&1
	@$(call check_layout,$(LAYOUT_CHECK_DIR)/bypassed.odb,bypassed); \
	  if [ $$status -eq 0 ]; then echo "check_layout passed flops clocked straight from the port"; exit 1; fi
	grep "^FAIL 20 register clock pins reach their port through no clock buffer" $(LAYOUT_CHECK_DIR)/bypassed.log
	grep "^FAIL core_clk flop skew .* over 200" $(LAYOUT_CHECK_DIR)/bypassed.log
	cd $(MIE_ROOT) && TEST_DB=$(LAYOUT_DB) TEST_OUT=$(LAYOUT_CHECK_DIR)/delayed.odb \
	  $(OPENROAD_RUN) tests/cases/delay_core_clk.tcl > $(LAYOUT_CHECK_DIR)/delay_core_clk.log 2>&1
	@$(call check_layout,$(LAYOUT_CHECK_DIR)/delayed.odb,delayed); \
	  if [ $$status -eq 0 ]; then echo "check_layout passed a core_clk tree behind sixteen buffers"; exit 1; fi
	grep "^FAIL core_clk mean insertion delay .* over 450" $(LAYOUT_CHECK_DIR)/delayed.log
	grep -E "^FAIL (slow|fast): core_clk mean .* over 30" $(LAYOUT_CHECK_DIR)/delayed.log
	cd $(MIE_ROOT) && TEST_DB=$(LAYOUT_DB) TEST_OUT=$(LAYOUT_CHECK_DIR)/macro_late.odb \
	  $(OPENROAD_RUN) tests/cases/delay_macro_clock.tcl > $(LAYOUT_CHECK_DIR)/delay_macro_clock.log 2>&1
	@$(call check_layout,$(LAYOUT_CHECK_DIR)/macro_late.odb,macro_late); \
	  if [ $$status -eq 0 ]; then echo "check_layout passed a macro clocked off its target"; exit 1; fi
	grep -E "^FAIL slow: u_mac_pipe.key_powers.* off by more than" $(LAYOUT_CHECK_DIR)/macro_late.log
	@echo "check_layout failed every bad input, as it must"
