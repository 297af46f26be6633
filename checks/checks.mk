# ============================================================================
# checks.mk  Design checks and the integration run
# ============================================================================

CHECK_DIR      = build/checks
CHECK_RUN      = $(LAYOUT_RUN)
PLACED_DB      = $(BUILD_DIR)/3_2_detail_place.odb
PLACED_DEF     = $(BUILD_DIR)/3_2_detail_place.def
CLOCK_DEF     ?= $(BUILD_DIR)/4_cts.def
CLOCK_SPEF    ?=
CLOCK_MODES    = hi lo
CLOCK_CORNERS  = SS TT FF
CLOCK_RUNS     = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clocks-$(mode)-$(corner)))
CAPTURE_DEF   ?= $(BUILD_DIR)/6_final.def
CAPTURE_SPEF  ?= $(BUILD_DIR)/6_final.spef
CAPTURE_RUNS   = check-capture-SS check-capture-FF
VIEW_MODES     = hi lo shift
VIEW_CORNERS   = SS TT FF
VIEW_RUNS      = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-views-$(mode)-$(corner)))

.PHONY: ci check-floorplan check-cells check-clocks check-capture check-views \
        $(CLOCK_RUNS) $(CAPTURE_RUNS) $(VIEW_RUNS)

# This file may be read before the flow's variables and targets, so the
# placed database is named in a second expansion and the default goal is
# left to the next target defined.
.SECONDEXPANSION:
checks_default_goal := $(.DEFAULT_GOAL)

# A check prints its own lines and closing count, and its log keeps the rest.
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(3) $(CHECK_RUN) checks/$(1).tcl > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)  |^$(1): ' $(CHECK_DIR)/$(2).log; \
	    if [ $$status -ne 0 ]; then \
	        grep -q '^$(1): ' $(CHECK_DIR)/$(2).log || tail -n 20 $(CHECK_DIR)/$(2).log; \
	        exit 1; \
	    fi
endef

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

check-floorplan: $$(PLACED_DB)
	$(call run_check,floorplan,floorplan,DEF_FILE=$(PLACED_DEF))

check-cells: $$(PLACED_DB)
	$(call run_check,cells,cells,DEF_FILE=$(PLACED_DEF))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One run for each mode and corner; make -j6 runs them side by side.
check-clocks: $(CLOCK_RUNS)

$(CLOCK_RUNS): check-clocks-%:
	$(call run_check,clocks,clocks_$*,DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_SPEF) \
	    CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Scan capture
# ----------------------------------------------------------------------------

# Capture is timed on the routed layout at SS and FF, one session each.
check-capture: $(CAPTURE_RUNS)

$(CAPTURE_RUNS): check-capture-%:
	$(call run_check,capture,capture_$*,DEF_FILE=$(CAPTURE_DEF) SPEF_FILE=$(CAPTURE_SPEF) CAPTURE_CORNER=$*)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One run for each mode and corner, against the routed DEF. VIEWS_DIR selects
# another set of views, and the views are never rebuilt from here.
check-views: $(VIEW_RUNS)

$(VIEW_RUNS): check-views-%:
	$(call run_check,views,views_$*,DEF_FILE=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The routed netlist is simulated with the kit's cell models, and the layout
# tool reports power at TT from that activity with the routed parasitics.
# The stream window of each mode runs from the first output of frame two to
# the last input of frame three, found by the frame markers. The idle runs
# hold every input still after the reset-exit copy. POWER_DIR selects another
# layout.
POWER_DIR          ?= build/flow/ovl
POWER_NETLIST      ?= $(POWER_DIR)/6_final.v
POWER_DEF          ?= $(POWER_DIR)/6_final.def
POWER_SPEF         ?= $(POWER_DIR)/6_final.spef
POWER_OUT          ?= build/power/$(notdir $(POWER_DIR))
POWER_LIMITS        = signoff/ovl.limits.toml
POWER_SRAMS         = rtl/sim/fakeram_256x128.v rtl/sim/fakeram7_64x256.v
POWER_CELLS         = $(POWER_OUT)/cells
POWER_WINDOW_MAX    = 8

POWER_STREAM_hi     = +test=hi_workload +case=stream +figure=hi_mpixels_per_s
POWER_STREAM_lo     = +test=lo_throughput +case=stream +clk_sel=1 +figure=lo_mpixels_per_s
POWER_IDLE_hi       = +clk_sel=0
POWER_IDLE_lo       = +clk_sel=1
POWER_SCOPE_stream  = power_window_tb/bench/dut
POWER_SCOPE_idle    = power_idle_tb/dut

.PHONY: power-hi power-lo power-idle power-fault

# $(call power_command,RUN,MODE,SCOPE,DUMP,SPEF,FOLDER)
power_command = rm -f $(strip $(6))/$(1)_instances.tsv; \
    POWER_MODE=$(2) POWER_LABEL=$(1) DEF_FILE=$(POWER_DEF) SPEF_FILE=$(strip $(5)) VCD_FILE=$(strip $(4)) \
    VCD_SCOPE=$(3) SIM_LOG=$(basename $(strip $(4))).log INSTANCE_FILE=$(strip $(6))/$(1)_instances.tsv \
    $(POWER_RUN) checks/power.tcl > $(strip $(6))/$(1)_power.log 2>&1

# $(call power_report,KIND,MODE)
define power_report
	@echo "== power, $(1) in $(2), $(POWER_DEF)"
	@$(call power_command,$(1)_$(2),$(2),$(POWER_SCOPE_$(1)),$(POWER_OUT)/$(1)_$(2).vcd,$(POWER_SPEF),$(POWER_OUT)); status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)  |^power: ' $(POWER_OUT)/$(1)_$(2)_power.log; \
	    if [ $$status -ne 0 ]; then \
	        grep -q '^power: ' $(POWER_OUT)/$(1)_$(2)_power.log || tail -n 20 $(POWER_OUT)/$(1)_$(2)_power.log; \
	        exit 1; \
	    fi
	@python3 checks/power_table.py $(POWER_OUT)/$(1)_$(2)_instances.tsv --limits $(POWER_LIMITS) \
	    > $(POWER_OUT)/$(1)_$(2)_tables.txt || exit 1; cat $(POWER_OUT)/$(1)_$(2)_tables.txt
endef

$(POWER_CELLS)/made: $(POWER_NETLIST) tests/netlist_cells.sh tb/kit_cells.sh
	@rm -rf $(POWER_CELLS)
	@mkdir -p $(POWER_OUT)
	@sh tests/netlist_cells.sh $(POWER_CELLS) $(POWER_NETLIST) > /dev/null
	@touch $@

# Each run leaves its log only when the bench passes, and prints its window.
$(POWER_OUT)/stream_%.log: $(POWER_CELLS)/made tests/power_window_tb.sv tb/ovl_tb.sv $(wildcard tests/cases/stream/*)
	@echo "== $* stream simulation, $(POWER_NETLIST)"
	@rm -f $@ $(POWER_OUT)/stream_$*.vcd
	@$(call simulate_netlist,power_window_tb,tests,tests/power_window_tb.sv tb/ovl_tb.sv $(POWER_NETLIST) \
	    $(POWER_SRAMS) $(POWER_CELLS)/*.v,$(POWER_STREAM_$*) +power_vcd=$(POWER_OUT)/stream_$*.vcd) \
	    > $(POWER_OUT)/stream_$*.run 2>&1; sh tests/verdict.sh $(POWER_OUT)/stream_$*.run $$?
	@grep '^WINDOW' $(POWER_OUT)/stream_$*.run
	@mv $(POWER_OUT)/stream_$*.run $@

$(POWER_OUT)/idle_%.log: $(POWER_CELLS)/made tests/power_idle_tb.sv tests/ovl_dut.svh
	@echo "== $* idle simulation, $(POWER_NETLIST)"
	@rm -f $@ $(POWER_OUT)/idle_$*.vcd
	@$(call simulate_netlist,power_idle_tb,tests,tests/power_idle_tb.sv $(POWER_NETLIST) \
	    $(POWER_SRAMS) $(POWER_CELLS)/*.v,$(POWER_IDLE_$*) +power_vcd=$(POWER_OUT)/idle_$*.vcd) \
	    > $(POWER_OUT)/idle_$*.run 2>&1; sh tests/verdict.sh $(POWER_OUT)/idle_$*.run $$?
	@grep '^WINDOW' $(POWER_OUT)/idle_$*.run
	@mv $(POWER_OUT)/idle_$*.run $@

# The hi run's markers must fall within POWER_WINDOW_MAX clocks of the
# sign-off window, so that both measure the same frames.
power-hi: $(POWER_OUT)/stream_hi.log
	@python3 checks/power_window.py $< $(POWER_LIMITS) design.json clk_hi $(POWER_WINDOW_MAX)
	$(call power_report,stream,hi)

power-lo: $(POWER_OUT)/stream_hi.log $(POWER_OUT)/stream_lo.log
	@python3 checks/power_window.py $< $(POWER_LIMITS) design.json clk_hi $(POWER_WINDOW_MAX)
	$(call power_report,stream,lo)

power-idle: $(POWER_OUT)/idle_hi.log $(POWER_OUT)/idle_lo.log
	$(call power_report,idle,hi)
	$(call power_report,idle,lo)

# Each case gives a broken input to one step, which must fail with the
# message named. The target passes only when every case fails. The two
# benches are broken by a parameter and run on the RTL, which is quicker.
POWER_FAULT_DIR     = $(POWER_OUT)/fault
POWER_RTL           = $(wildcard rtl/*.sv) $(POWER_SRAMS)

# $(call power_fault,NAME,COMMAND,LOG,MESSAGE)
define power_fault
	@$(2); status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '$(4)' $(3); then \
	    grep -m 2 -E '$(4)' $(3); \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    tail -n 20 $(3); \
	    echo "   FAIL  $(1): the check did not fail"; exit 1; \
	fi
endef

power-fault: $(POWER_OUT)/stream_hi.log $(POWER_OUT)/idle_hi.log $(POWER_OUT)/idle_lo.log
	@echo "== power checks on broken inputs"
	@mkdir -p $(POWER_FAULT_DIR)
	$(call power_fault,missing_spef, \
	    $(call power_command,fault_spef,hi,$(POWER_SCOPE_idle),$(POWER_OUT)/idle_hi.vcd, \
	        $(POWER_FAULT_DIR)/missing.spef,$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_spef_power.log,^FAIL  fault_spef_inputs)
	$(call power_fault,missing_dump, \
	    $(call power_command,fault_dump,hi,$(POWER_SCOPE_idle),$(POWER_FAULT_DIR)/missing.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_dump_power.log,^FAIL  fault_dump_inputs)
	$(call power_fault,lo_dump_as_hi, \
	    $(call power_command,fault_mode,hi,$(POWER_SCOPE_idle),$(POWER_OUT)/idle_lo.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_mode_power.log,^FAIL  fault_mode_pixel_clock)
	$(call power_fault,dump_scope, \
	    $(call power_command,fault_scope,hi,power_idle_tb,$(POWER_OUT)/idle_hi.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_scope_power.log,^FAIL  fault_scope_activity)
	@awk '/^from_ns/ { $$3 = $$3 + 100 } { print }' $(POWER_LIMITS) > $(POWER_FAULT_DIR)/shifted.limits.toml
	$(call power_fault,shifted_window, \
	    python3 checks/power_window.py $< $(POWER_FAULT_DIR)/shifted.limits.toml design.json clk_hi \
	        $(POWER_WINDOW_MAX) > $(POWER_FAULT_DIR)/window.log 2>&1, \
	    $(POWER_FAULT_DIR)/window.log,^FAIL  power_window)
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_settings.control\tSDFHx1_ASAP7_75t_L\t1e-06\n' \
	    > $(POWER_FAULT_DIR)/cut_instances.tsv
	$(call power_fault,cut_table, \
	    python3 checks/power_table.py $(POWER_FAULT_DIR)/cut_instances.tsv > $(POWER_FAULT_DIR)/table.log 2>&1, \
	    $(POWER_FAULT_DIR)/table.log,cannot be read)
	$(call power_fault,window_never_closes, \
	    $(call simulate,power_window_tb,tests,$(call sim_parameter,LAST_FRAME=4) tests/power_window_tb.sv \
	        tb/ovl_tb.sv $(POWER_RTL) $(POWER_CELLS)/*.v,$(POWER_STREAM_hi)) > $(POWER_FAULT_DIR)/window_tb.log 2>&1; \
	        sh tests/verdict.sh $(POWER_FAULT_DIR)/window_tb.log $$? > /dev/null, \
	    $(POWER_FAULT_DIR)/window_tb.log,^BENCH PASS)
	$(call power_fault,copy_not_seen, \
	    $(call simulate,power_idle_tb,tests,$(call sim_parameter,STATUS_READS=1) tests/power_idle_tb.sv \
	        $(POWER_RTL) $(POWER_CELLS)/*.v,$(POWER_IDLE_hi)) > $(POWER_FAULT_DIR)/idle_tb.log 2>&1; \
	        sh tests/verdict.sh $(POWER_FAULT_DIR)/idle_tb.log $$? > /dev/null, \
	    $(POWER_FAULT_DIR)/idle_tb.log,first copy not completed)

# ----------------------------------------------------------------------------
# Clock gate savings
# ----------------------------------------------------------------------------

# Each gate's registers and tree cells are traced on the gated layout, and
# their power in sign-off's instance table of that layout is set against the
# same registers' power in the table of a layout without the gates, over the
# same window. Both tables come from sign-off runs, named by GATES_BEFORE and
# GATES_AFTER. The three unit gates are in both layouts.
GATES_DEF          ?= $(FINAL_DEF)
GATES_BEFORE       ?=
GATES_AFTER        ?= build/signoff/ovl/power/instances.tsv
GATES_KEPT          = u_plane0_clock_gate u_plane1_clock_gate u_cursor_clock_gate

# The curve FIFO's entries became one packed array when they got their gates.
GATES_FLATTEN       = --flatten u_curve_write.memory=139

.PHONY: gate-savings

gate-savings:
	@test -n "$(GATES_BEFORE)" || { echo "FAIL  gate_savings  GATES_BEFORE names no power table"; exit 1; }
	$(call run_check,gate_banks,gate_banks,DEF_FILE=$(GATES_DEF) BANK_FILE=$(CHECK_DIR)/gate_banks.tsv)
	@python3 checks/gate_savings.py $(CHECK_DIR)/gate_banks.tsv $(GATES_BEFORE) $(GATES_AFTER) $(GATES_FLATTEN) $(GATES_KEPT) \
	    > $(CHECK_DIR)/gate_savings.txt; status=$$?; cat $(CHECK_DIR)/gate_savings.txt; exit $$status

# ----------------------------------------------------------------------------
# Integration run
# ----------------------------------------------------------------------------

ci:
	@bash checks/ci.sh

.DEFAULT_GOAL := $(checks_default_goal)
