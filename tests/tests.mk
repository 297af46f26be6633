# ============================================================================
# tests.mk  Simulation checks of ovl
# ============================================================================

include tools/sim.mk
ifndef LAYOUT_RUN
include tools/flow.mk
endif

SIM_DIR       ?= build/sim
SIM_RTL_DIR   ?= rtl
PLACED_DB     ?= build/flow/ovl/3_2_detail_place.odb
SCAN_TABLE    ?= build/flow/ovl/scan_chains.tsv
SCAN_NETLIST  ?= $(SIM_DIR)/scan/ovl_placed.v

SIM_CELLS      = $(SIM_DIR)/cells
SIM_RTL        = $(wildcard $(SIM_RTL_DIR)/*.sv) $(SIM_RTL_DIR)/sim/fakeram_256x128.v \
                 $(SIM_RTL_DIR)/sim/fakeram7_64x256.v
SCAN_DIR       = $(SIM_DIR)/scan
LATENCY_LIMIT  = 36

.PHONY: sim_checks sim_switching sim_reset_x sim_latency sim_scan_shift sim_always

sim_checks: sim_switching sim_reset_x sim_latency sim_scan_shift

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
# Scan shift on the placed netlist
# ----------------------------------------------------------------------------

# The netlist is written afresh on every run from the placed database as it
# stands. A stale database is not placed again from here; make place does that.
$(SCAN_DIR)/ovl_placed.v: tests/write_netlist.tcl sim_always | $(PLACED_DB)
	@mkdir -p $(SCAN_DIR)
	@PLACED_DB=$(PLACED_DB) NETLIST_FILE=$@ $(LAYOUT_RUN) tests/write_netlist.tcl \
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
