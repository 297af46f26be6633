# ============================================================================
# tests.mk  Simulation checks of ovl
# ============================================================================

include tools/sim.mk
ifndef LAYOUT_RUN
include tools/flow.mk
endif

SIM_DIR       ?= build/sim
SIM_RTL_DIR   ?= rtl
SCAN_DB       ?= build/flow/ovl/6_final.odb
SCAN_TABLE    ?= build/flow/ovl/scan_chains.tsv
SCAN_NETLIST  ?= $(SIM_DIR)/scan/ovl_final.v

SIM_CELLS      = $(SIM_DIR)/cells
SIM_RTL        = $(wildcard $(SIM_RTL_DIR)/*.sv) $(SIM_RTL_DIR)/sim/fakeram_256x128.v \
                 $(SIM_RTL_DIR)/sim/fakeram7_64x256.v
SCAN_DIR       = $(SIM_DIR)/scan
LATENCY_LIMIT  = 36

.PHONY: sim_checks sim_switching sim_reset_x sim_gated_reset sim_latency sim_scan_shift sim_always \
        fault_gated_reset

sim_checks: sim_switching sim_reset_x sim_gated_reset sim_latency sim_scan_shift

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------

$(SIM_CELLS)/made: tb/kit_cells.sh $(wildcard rtl/*.sv)
	@rm -rf $(SIM_CELLS)
	@sh tb/kit_cells.sh $(SIM_CELLS) > /dev/null
	@touch $@

# ----------------------------------------------------------------------------
# Switching between HI and LO
# ----------------------------------------------------------------------------

sim_switching: $(SIM_CELLS)/made
	@echo "== switching simulation"
	@$(call simulate,switching_tb,tests,tests/switching_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v) \
	    > $(SIM_DIR)/switching.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/switching.log $$?

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_X_FILES = tests/reset_x_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v

sim_reset_x: $(SIM_CELLS)/made
	@echo "== four-state reset simulation"
	@$(call simulate,reset_x_tb,tests,$(RESET_X_FILES),+clk_sel=0 +vid_still) \
	    > $(SIM_DIR)/reset_x_hi_vid_still.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/reset_x_hi_vid_still.log $$?
	@$(call simulate,reset_x_tb,tests,$(RESET_X_FILES),+clk_sel=1 +hi_still) \
	    > $(SIM_DIR)/reset_x_lo_hi_still.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/reset_x_lo_hi_still.log $$?
	@$(call simulate,reset_x_tb,tests,$(RESET_X_FILES),+clk_sel=0) \
	    > $(SIM_DIR)/reset_x_hi.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/reset_x_hi.log $$?

# ----------------------------------------------------------------------------
# Reset values behind the clock gates
# ----------------------------------------------------------------------------

GATED_FILES = tests/gated_reset_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v

sim_gated_reset: $(SIM_CELLS)/made
	@echo "== gated reset simulation"
	@$(call simulate,gated_reset_tb,tests,$(GATED_FILES)) \
	    > $(SIM_DIR)/gated_reset.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/gated_reset.log $$?

# Each copy of the RTL inverts the reset term of one gate enable, which no
# port shows. The target passes only when the check fails on both copies.
GATED_FAULT_DIR = $(SIM_DIR)/bad/gated_reset
CURSOR_FAULT    = s/cursor_enable | rst;/cursor_enable | ~rst;/
PLANE_FAULT     = s/plane_enable | {2{rst}};/plane_enable | {2{~rst}};/

# $(call gated_fault,NAME,SED_EXPRESSION)
define gated_fault
	@rm -rf $(GATED_FAULT_DIR)/$(1) $(GATED_FAULT_DIR)/$(1).log
	@mkdir -p $(GATED_FAULT_DIR)
	@cp -r $(SIM_RTL_DIR) $(GATED_FAULT_DIR)/$(1)
	@sed -i '$(2)' $(GATED_FAULT_DIR)/$(1)/ovl_settings.sv
	@if cmp -s $(SIM_RTL_DIR)/ovl_settings.sv $(GATED_FAULT_DIR)/$(1)/ovl_settings.sv; then \
	    echo "   FAIL  $(1): the fault matched no line of ovl_settings.sv"; exit 1; \
	fi
	@$(call simulate,gated_reset_tb,tests,tests/gated_reset_tb.sv $(GATED_FAULT_DIR)/$(1)/*.sv \
	    $(GATED_FAULT_DIR)/$(1)/sim/fakeram_256x128.v $(GATED_FAULT_DIR)/$(1)/sim/fakeram7_64x256.v \
	    $(SIM_CELLS)/*.v) > $(GATED_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(GATED_FAULT_DIR)/$(1).log)" = "TEST FAIL" ]; then \
	    grep -m 4 'at the end of the pixel reset' $(GATED_FAULT_DIR)/$(1).log; \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    tail -n 20 $(GATED_FAULT_DIR)/$(1).log; \
	    echo "   FAIL  $(1): the check did not fail on the broken copy"; exit 1; \
	fi
endef

fault_gated_reset: $(SIM_CELLS)/made
	@echo "== gated reset simulation on broken RTL"
	$(call gated_fault,cursor_gate,$(CURSOR_FAULT))
	$(call gated_fault,plane_gate,$(PLANE_FAULT))

# ----------------------------------------------------------------------------
# Latency in both modes
# ----------------------------------------------------------------------------

LATENCY_FILES = tests/latency_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v

sim_latency: $(SIM_CELLS)/made
	@echo "== latency in hi and lo"
	@$(call simulate,latency_tb,tests,$(LATENCY_FILES),+clk_sel=0) \
	    > $(SIM_DIR)/latency_hi.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/latency_hi.log $$?
	@$(call simulate,latency_tb,tests,$(LATENCY_FILES),+clk_sel=1) \
	    > $(SIM_DIR)/latency_lo.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/latency_lo.log $$?
	@sh tests/latency_compare.sh $(SIM_DIR)/latency_hi.log $(SIM_DIR)/latency_lo.log $(LATENCY_LIMIT)

# ----------------------------------------------------------------------------
# Scan shift on the routed netlist
# ----------------------------------------------------------------------------

# The chains are stitched again after the clock tree, so the routed database
# and the chain table of that stage are simulated. The netlist is written
# afresh on every run from the database as it stands, and a stale database is
# not built again from here.
$(SCAN_DIR)/ovl_final.v: tests/write_netlist.tcl sim_always | $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	@NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$@ $(LAYOUT_RUN) tests/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

$(SCAN_DIR)/scan_chains.svh: tests/scan_chains.py sim_always | $(SCAN_TABLE)
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan_chains.py $(SCAN_TABLE) $@

$(SCAN_DIR)/cells/made: $(SCAN_NETLIST) tests/netlist_cells.sh tb/kit_cells.sh
	@rm -rf $(SCAN_DIR)/cells
	@sh tests/netlist_cells.sh $(SCAN_DIR)/cells $(SCAN_NETLIST) > /dev/null
	@touch $@

sim_scan_shift: $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells/made
	@echo "== scan shift simulation"
	@$(call simulate,scan_shift_tb,$(SCAN_DIR) tests,tests/scan_shift_tb.sv $(SCAN_NETLIST) \
	    $(SIM_RTL_DIR)/sim/fakeram_256x128.v $(SIM_RTL_DIR)/sim/fakeram7_64x256.v $(SCAN_DIR)/cells/*.v) \
	    > $(SIM_DIR)/scan_shift.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/scan_shift.log $$?

sim_always:
