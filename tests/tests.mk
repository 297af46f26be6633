# ============================================================================
# tests.mk  Simulation checks of ovl
# ============================================================================

include tools/sim.mk
ifndef LAYOUT_RUN
include tools/flow.mk
endif

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The Makefile reads this file before it names the layout of the outline, and
# rule names need the layout's folders when they are read, so the name is
# worked out here from OUTLINE the same way, unless LAYOUT_NAME is set.
LAYOUT_NAME_base    ?= ovl
LAYOUT_NAME_compact ?= ovl_compact
CHECK_LAYOUT        := $(or $(LAYOUT_NAME),$(LAYOUT_NAME_$(or $(OUTLINE),base)))
CHECK_BUILD_DIR     := build/flow/$(CHECK_LAYOUT)

# The RTL runs serve both outlines and write to SIM_DIR, the netlist runs of
# a layout to a folder of its own below it.
SIM_DIR       ?= build/sim
SIM_LAYOUT_DIR = $(SIM_DIR)/$(CHECK_LAYOUT)
SIM_RTL_DIR   ?= rtl
SCAN_DB       ?= $(CHECK_BUILD_DIR)/6_final.odb
SCAN_TABLE    ?= $(CHECK_BUILD_DIR)/scan_chains.tsv
SCAN_NETLIST  ?= $(SCAN_DIR)/ovl_final.v

SIM_CELLS      = $(SIM_DIR)/cells
SIM_RTL        = $(wildcard $(SIM_RTL_DIR)/*.sv) $(SIM_RTL_DIR)/sim/fakeram_256x128.v \
                 $(SIM_RTL_DIR)/sim/fakeram7_64x256.v
SCAN_DIR       = $(SIM_LAYOUT_DIR)/scan
LATENCY_LIMIT  = 36

.PHONY: sim_checks sim_rtl sim_switching sim_reset_x sim_gated_reset sim_latency sim_scan_shift sim_always \
        fault_switching fault_gated_reset sim_cursor_copy fault_cursor_copy check-settings fault_settings \
        sim_curve_reset sim_clock_mux

# The RTL runs, and the scan shift on the layout that OUTLINE names
sim_checks: sim_rtl sim_scan_shift

sim_rtl: sim_switching sim_clock_mux sim_reset_x sim_gated_reset sim_cursor_copy sim_curve_reset sim_latency

# ----------------------------------------------------------------------------
# Setting bits checked by the cases
# ----------------------------------------------------------------------------

# Every bit of every setting of the register map must be loaded at 0 and at 1
# by a frame-start copy of some case, with a frame compared at the east port.
check-settings:
	@echo "== setting bits checked at both values"
	@python3 tests/setting_coverage.py

# A copy of the cases in which settings_sweep has lost its writes to
# CSC_POST_OFF[0] of plane 1 (0x20C), the register of the mutant that the
# case was made for. The target passes only when the check fails on the copy
# and lists that register.
SETTINGS_FAULT_DIR = $(SIM_DIR)/bad/settings
SETTINGS_FAULT     = ^01.{22}0000020c$$

fault_settings:
	@echo "== setting bits on a copy of the cases without the sweep's writes to P1 CSC_POST_OFF[0]"
	@rm -rf $(SETTINGS_FAULT_DIR) $(SETTINGS_FAULT_DIR).log
	@mkdir -p $(SETTINGS_FAULT_DIR)
	@cp -r tests/cases/. $(SETTINGS_FAULT_DIR)/
	@grep -v -E '$(SETTINGS_FAULT)' tests/cases/settings_sweep/ring.hex > $(SETTINGS_FAULT_DIR)/settings_sweep/ring.hex
	@removed=$$(grep -c -E '$(SETTINGS_FAULT)' tests/cases/settings_sweep/ring.hex); \
	if [ "$$removed" -eq 0 ]; then \
	    echo "   FAIL  the fault matched no line of ring.hex"; exit 1; \
	fi; \
	echo "   $$removed writes to 0x20c removed from settings_sweep/ring.hex"
	@python3 tests/setting_coverage.py $(SETTINGS_FAULT_DIR)/* > $(SETTINGS_FAULT_DIR).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'P1 CSC_POST_OFF\[0\]' $(SETTINGS_FAULT_DIR).log; then \
	    grep -E 'CSC_POST_OFF|checked at both' $(SETTINGS_FAULT_DIR).log; \
	    echo "   pass  post_offset_writes: the check fails, exit status $$status"; \
	else \
	    tail -n 20 $(SETTINGS_FAULT_DIR).log; \
	    echo "   FAIL  post_offset_writes: the check did not fail on the broken copy"; exit 1; \
	fi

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

# One run at each grade, each at its own hi period and held to half that
# period, 471.5 ps at 1.06 GHz and 420.5 ps at 1.188 GHz.
SWITCHING_FILES   = tests/switching_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v
SWITCHING_943     = +period_ns=0.943 +shortest_phase_ps=471.5
SWITCHING_841     = +period_ns=0.841 +shortest_phase_ps=420.5

sim_switching: $(SIM_CELLS)/made
	@echo "== switching simulation at 1.06 GHz, hi at 0.943 ns"
	@$(call simulate,switching_tb,tests,$(SWITCHING_FILES),$(SWITCHING_943)) \
	    > $(SIM_DIR)/switching_943.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/switching_943.log $$?
	@echo "== switching simulation at 1.188 GHz, hi at 0.841 ns"
	@$(call simulate,switching_tb,tests,$(SWITCHING_FILES),$(SWITCHING_841)) \
	    > $(SIM_DIR)/switching_841.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/switching_841.log $$?

# Each case runs the bench with a bound that is not its grade's, and must
# fail with the message named: the 1.188 GHz run held to the 1.06 GHz bound,
# whose hi phases of 420.5 ps break it, and a run that names no grade. The
# target passes only when every case fails.
SWITCHING_FAULT_DIR = $(SIM_DIR)/bad/switching

# $(call switching_fault,NAME,PLUSARGS,MESSAGE)
define switching_fault
	@rm -f $(SWITCHING_FAULT_DIR)/$(1).log
	@mkdir -p $(SWITCHING_FAULT_DIR)
	@$(call simulate,switching_tb,tests,$(SWITCHING_FILES),$(2)) > $(SWITCHING_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(SWITCHING_FAULT_DIR)/$(1).log)" = "TEST FAIL" ] \
	    && grep -q -E '$(3)' $(SWITCHING_FAULT_DIR)/$(1).log; then \
	    grep -m 2 -E '$(3)' $(SWITCHING_FAULT_DIR)/$(1).log | cut -c 1-160; \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    tail -n 20 $(SWITCHING_FAULT_DIR)/$(1).log; \
	    echo "   FAIL  $(1): the check did not fail on the wrong bound"; exit 1; \
	fi
endef

fault_switching: $(SIM_CELLS)/made
	@echo "== switching simulation against the wrong grade's bound"
	$(call switching_fault,bound_943_at_841,+period_ns=0.841 +shortest_phase_ps=471.5,phase of 420.5 ps)
	$(call switching_fault,no_grade,,must both be given)

# ----------------------------------------------------------------------------
# Glitch-free mux alone
# ----------------------------------------------------------------------------

# Random select changes, reversals and pixel resets after a change, one run
# at each grade, each held to half its own hi period
CLOCK_MUX_FILES = tests/clock_mux_tb.sv $(SIM_RTL_DIR)/ovl_clock_mux.sv $(SIM_CELLS)/*.v

sim_clock_mux: $(SIM_CELLS)/made
	@echo "== clock mux under random select and resets at 1.06 GHz"
	@$(call simulate,clock_mux_tb,tests,$(CLOCK_MUX_FILES),$(SWITCHING_943)) \
	    > $(SIM_DIR)/clock_mux_943.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/clock_mux_943.log $$?
	@echo "== clock mux under random select and resets at 1.188 GHz"
	@$(call simulate,clock_mux_tb,tests,$(CLOCK_MUX_FILES),$(SWITCHING_841)) \
	    > $(SIM_DIR)/clock_mux_841.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/clock_mux_841.log $$?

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

# Each copy of the RTL breaks the reset term of one kind of gate enable. The
# unit gates' terms are inverted, which no port shows, and the other gates
# lose theirs. The target passes only when the check fails on every copy.
GATED_FAULT_DIR  = $(SIM_DIR)/bad/gated_reset
CURSOR_FAULT     = s/cursor_enable | rst;/cursor_enable | ~rst;/
PLANE_FAULT      = s/plane_enable | {2{rst}};/plane_enable | {2{~rst}};/
COPY_FAULT       = s/copy_clock_enable = load | rst;/copy_clock_enable = load;/
RING_FAULT       = s/ | settings_reset),/),/
ADDRESS_FAULT    = s/address_write | data_write | ring_rst/address_write | data_write/
WRITE_FAULT      = s/write_valid | (|queue_valid) | rst;/write_valid | (|queue_valid);/
STAGING_FAULT    = s/) || ring_rst),/)),/
WRITE_DATA_FAULT = s/pop | pixel_link_reset/pop/

# $(call gated_fault,NAME,SED_EXPRESSION[,FILE]), FILE being ovl_settings.sv
# unless given
define gated_fault
	@rm -rf $(GATED_FAULT_DIR)/$(1) $(GATED_FAULT_DIR)/$(1).log
	@mkdir -p $(GATED_FAULT_DIR)
	@cp -r $(SIM_RTL_DIR) $(GATED_FAULT_DIR)/$(1)
	@sed -i '$(2)' $(GATED_FAULT_DIR)/$(1)/$(or $(3),ovl_settings.sv)
	@if cmp -s $(SIM_RTL_DIR)/$(or $(3),ovl_settings.sv) $(GATED_FAULT_DIR)/$(1)/$(or $(3),ovl_settings.sv); then \
	    echo "   FAIL  $(1): the fault matched no line of $(or $(3),ovl_settings.sv)"; exit 1; \
	fi
	@$(call simulate,gated_reset_tb,tests,tests/gated_reset_tb.sv $(GATED_FAULT_DIR)/$(1)/*.sv \
	    $(GATED_FAULT_DIR)/$(1)/sim/fakeram_256x128.v $(GATED_FAULT_DIR)/$(1)/sim/fakeram7_64x256.v \
	    $(SIM_CELLS)/*.v) > $(GATED_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(GATED_FAULT_DIR)/$(1).log)" = "TEST FAIL" ]; then \
	    grep -m 4 -E 'at the end of the|times in a reset' $(GATED_FAULT_DIR)/$(1).log; \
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
	$(call gated_fault,copy_gate,$(COPY_FAULT))
	$(call gated_fault,ring_gate,$(RING_FAULT),ovl_ring_node.sv)
	$(call gated_fault,address_gate,$(ADDRESS_FAULT),ovl_curve_write.sv)
	$(call gated_fault,cursor_write_gate,$(WRITE_FAULT),ovl_cursor.sv)
	$(call gated_fault,staging_gate,$(STAGING_FAULT),ovl_curve_write.sv)
	$(call gated_fault,write_data_gate,$(WRITE_DATA_FAULT),ovl_curve_write.sv)

# ----------------------------------------------------------------------------
# Cursor words across a copy that turns the cursor off
# ----------------------------------------------------------------------------

CURSOR_COPY_FILES = tests/cursor_copy_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v

sim_cursor_copy: $(SIM_CELLS)/made
	@echo "== cursor copy simulation"
	@$(call simulate,cursor_copy_tb,tests,$(CURSOR_COPY_FILES)) \
	    > $(SIM_DIR)/cursor_copy.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/cursor_copy.log $$?

# Each copy of the RTL breaks the cursor buffer's own clock, one by dropping
# the queue pop from its gate enable and one by clocking the macro from the
# cursor read path's gated clock. The target passes only when the check fails
# on both copies.
CURSOR_FAULT_DIR = $(SIM_DIR)/bad/cursor_copy
POP_FAULT        = s/buffer_read_enable | buffer_write_enable | pixel_reset;/buffer_read_enable | pixel_reset;/
BUFFER_FAULT     = /ovl_sram_64x256 u_cursor_buffer (/,/);/s/(clk_cursor_buffer)/(clk_cursor)/

# $(call cursor_fault,NAME,SED_EXPRESSION)
define cursor_fault
	@rm -rf $(CURSOR_FAULT_DIR)/$(1) $(CURSOR_FAULT_DIR)/$(1).log
	@mkdir -p $(CURSOR_FAULT_DIR)
	@cp -r $(SIM_RTL_DIR) $(CURSOR_FAULT_DIR)/$(1)
	@sed -i '$(2)' $(CURSOR_FAULT_DIR)/$(1)/ovl.sv
	@if cmp -s $(SIM_RTL_DIR)/ovl.sv $(CURSOR_FAULT_DIR)/$(1)/ovl.sv; then \
	    echo "   FAIL  $(1): the fault matched no line of ovl.sv"; exit 1; \
	fi
	@$(call simulate,cursor_copy_tb,tests,tests/cursor_copy_tb.sv $(CURSOR_FAULT_DIR)/$(1)/*.sv \
	    $(CURSOR_FAULT_DIR)/$(1)/sim/fakeram_256x128.v $(CURSOR_FAULT_DIR)/$(1)/sim/fakeram7_64x256.v \
	    $(SIM_CELLS)/*.v) > $(CURSOR_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(CURSOR_FAULT_DIR)/$(1).log)" = "TEST FAIL" ]; then \
	    grep -m 4 -E 'queued at the load|positions mismatch|cursor SRAM word' $(CURSOR_FAULT_DIR)/$(1).log; \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    tail -n 20 $(CURSOR_FAULT_DIR)/$(1).log; \
	    echo "   FAIL  $(1): the check did not fail on the broken copy"; exit 1; \
	fi
endef

fault_cursor_copy: $(SIM_CELLS)/made
	@echo "== cursor copy simulation on broken RTL"
	$(call cursor_fault,buffer_pop,$(POP_FAULT))
	$(call cursor_fault,buffer_clock,$(BUFFER_FAULT))

# ----------------------------------------------------------------------------
# Ring reset of the curve FIFO
# ----------------------------------------------------------------------------

# The curve write unit alone, at 1.06 GHz and 200 MHz, with one of its
# synchronizers a clk_pix late in each ring reset.
CURVE_RESET_FILES = tests/curve_reset_tb.sv $(SIM_RTL) $(SIM_CELLS)/*.v

sim_curve_reset: $(SIM_CELLS)/made
	@echo "== curve FIFO ring reset simulation"
	@$(call simulate,curve_reset_tb,tests,$(CURVE_RESET_FILES)) \
	    > $(SIM_DIR)/curve_reset.log 2>&1; sh tests/verdict.sh $(SIM_DIR)/curve_reset.log $$?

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
# afresh on every run from the database as it stands. A stale database is
# not built again from here, and a missing one fails the run.
$(SCAN_DIR)/ovl_final.v: tests/write_netlist.tcl sim_always
	@test -f $(SCAN_DB) || { echo "   FAIL  $(SCAN_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@NETLIST_DB=$(SCAN_DB) NETLIST_FILE=$@ $(LAYOUT_RUN) tests/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

$(SCAN_DIR)/scan_chains.svh: tests/scan_chains.py sim_always
	@test -f $(SCAN_TABLE) || { echo "   FAIL  $(SCAN_TABLE) is missing"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@python3 tests/scan_chains.py $(SCAN_TABLE) $@

$(SCAN_DIR)/cells/made: $(SCAN_NETLIST) tests/netlist_cells.sh tb/kit_cells.sh
	@rm -rf $(SCAN_DIR)/cells
	@sh tests/netlist_cells.sh $(SCAN_DIR)/cells $(SCAN_NETLIST) > /dev/null
	@touch $@

sim_scan_shift: $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells/made
	@echo "== scan shift simulation, $(SCAN_DB)"
	@$(call simulate,scan_shift_tb,$(SCAN_DIR) tests,tests/scan_shift_tb.sv $(SCAN_NETLIST) \
	    $(SIM_RTL_DIR)/sim/fakeram_256x128.v $(SIM_RTL_DIR)/sim/fakeram7_64x256.v $(SCAN_DIR)/cells/*.v) \
	    > $(SIM_LAYOUT_DIR)/scan_shift.log 2>&1; sh tests/verdict.sh $(SIM_LAYOUT_DIR)/scan_shift.log $$?

sim_always:
