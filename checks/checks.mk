# ============================================================================
# checks.mk  Design checks and the integration run
# ============================================================================

# Logs and results go to a folder for each layout. The layout's folder
# CHECK_BUILD_DIR and its name CHECK_LAYOUT come from tests/tests.mk, which is
# read first, wherever a rule's name needs them.
CHECK_DIR      = build/checks/$(CHECK_LAYOUT)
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
VIEW_PERIODS   = 943 841
VIEW_RUNS      = $(foreach period,$(VIEW_PERIODS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                     check-views-$(mode)-$(corner)-$(period))))
SPARE_TABLE   ?= $(BUILD_DIR)/spares.tsv
SPARE_PLACES  ?= $(BUILD_DIR)/3_2_detail_place.def
SPARE_CHAINS  ?=
USED_SPARES   ?=
CELL_STAGES    = 3_2_detail_place 4_cts 4_4_capture 5_route 5_2_vt 5_3_eco 5_4_eco_capture 6_final
CELL_RUNS      = $(foreach stage,$(CELL_STAGES),check-cells-$(stage))

.PHONY: ci check-layout check-design check-floorplan check-cells check-cells-stages check-clocks check-capture \
        check-views $(CLOCK_RUNS) $(CAPTURE_RUNS) $(VIEW_RUNS) $(CELL_RUNS)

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

# $(call spare_settings,STAGE) names the spare table, the placed stage's DEF
# and the spares that a metal-only change used. The chains stitched at
# placement serve the placed stage, and those stitched again by clock leaf
# every later one, unless SPARE_CHAINS names another table.
spare_settings = SPARE_TABLE=$(SPARE_TABLE) SPARE_PLACE_DEF=$(SPARE_PLACES) USED_SPARES=$(USED_SPARES) \
    SCAN_CHAINS=$(or $(SPARE_CHAINS),$(BUILD_DIR)/$(if $(filter 3_2_detail_place,$(1)),scan_chains_place.tsv,scan_chains.tsv))

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

check-floorplan: $$(PLACED_DB)
	$(call run_check,floorplan,floorplan,DEF_FILE=$(PLACED_DEF) $(call spare_settings,3_2_detail_place))

check-cells: $$(PLACED_DB)
	$(call run_check,cells,cells,DEF_FILE=$(PLACED_DEF) $(call spare_settings,$(basename $(notdir $(PLACED_DEF)))))

# The cell check on the DEF of each stage from detailed placement on, so that
# a spare changed by any stage is seen. A missing DEF fails its stage.
check-cells-stages: $(CELL_RUNS)

$(CELL_RUNS): check-cells-%:
	@echo "== cells, $*"
	$(call run_check,cells,cells_$*,DEF_FILE=$(BUILD_DIR)/$*.def $(call spare_settings,$*))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One run for each mode and corner; make -j6 runs them side by side.
check-clocks: $(CLOCK_RUNS)

$(CLOCK_RUNS): check-clocks-%:
	$(call run_check,clocks,clocks_$*,DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_SPEF) USED_SPARES=$(USED_SPARES) \
	    CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Scan capture
# ----------------------------------------------------------------------------

# Capture is timed on the routed layout at SS and FF, one run each.
check-capture: $(CAPTURE_RUNS)

$(CAPTURE_RUNS): check-capture-%:
	$(call run_check,capture,capture_$*,DEF_FILE=$(CAPTURE_DEF) SPEF_FILE=$(CAPTURE_SPEF) CAPTURE_CORNER=$*)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One run for each mode, corner and grade, against the routed DEF. The grade
# is named by its hi period in ps. VIEWS_DIR selects another set of views,
# and the views are never rebuilt from here.
check-views: $(VIEW_RUNS)

$(VIEW_RUNS): check-views-%:
	$(call run_check,views,views_$*,DEF_FILE=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) \
	    HI_PERIOD_PS=$(word 3,$(subst -, ,$*)))

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The routed netlist is simulated with the kit's cell models, and the layout
# tool reports power at TT from that activity with the routed parasitics.
# The stream window of each mode runs from the first output of frame two to
# the last input of frame three, found by the frame markers. The idle runs
# hold every input still after the reset-exit copy. POWER_DIR selects another
# layout folder than the outline's.
POWER_DIR          ?= $(CHECK_BUILD_DIR)
POWER_NETLIST      ?= $(POWER_DIR)/6_final.v
POWER_DEF          ?= $(POWER_DIR)/6_final.def
POWER_SPEF         ?= $(POWER_DIR)/6_final.spef
POWER_OUT          ?= build/power/$(notdir $(POWER_DIR))
POWER_SRAMS         = rtl/sim/fakeram_256x128.v rtl/sim/fakeram7_64x256.v
POWER_BENCH        ?= tb/ovl_tb.sv
POWER_CASES        ?= tests/cases
POWER_BENCH_ARGS   ?=
POWER_CELLS         = $(POWER_OUT)/cells
POWER_WINDOW_MAX    = 8

POWER_STREAM_hi     = +test=hi_workload +case=stream +figure=hi_mpixels_per_s
POWER_STREAM_lo     = +test=lo_throughput +case=stream +clk_sel=1 +figure=lo_mpixels_per_s
POWER_IDLE_hi       = +clk_sel=0
POWER_IDLE_lo       = +clk_sel=1
POWER_SCOPE_stream  = power_window_tb/bench/dut
POWER_SCOPE_idle    = power_idle_tb/dut

# Every run is made at the hi period of one grade, named by that period in
# ps, with clk_ring at 5.0 ns as in both sign-off windows. Each grade's runs
# are timed by its own constraints and compared with its own limits and
# design file. The limits are the outline's, which differ in the die alone.
POWER_GRADES        = 943 841
POWER_RING_NS       = 5.0
POWER_PERIOD_943    = 0.943
POWER_PERIOD_841    = 0.841
POWER_LIMITS_943    = signoff/$(CHECK_LAYOUT).limits.toml
POWER_LIMITS_841    = signoff/$(CHECK_LAYOUT)_1188.limits.toml
POWER_DESIGN_943    = design.json
POWER_DESIGN_841    = design_1188.json
POWER_STREAM_LOGS   = $(foreach mode,hi lo,$(foreach grade,$(POWER_GRADES),$(POWER_OUT)/stream_$(mode)_$(grade).log))
POWER_IDLE_LOGS     = $(foreach mode,hi lo,$(foreach grade,$(POWER_GRADES),$(POWER_OUT)/idle_$(mode)_$(grade).log))

# $(call power_mode,RUN) and $(call power_grade,RUN) split a run's name
# such as hi_841.
power_mode  = $(word 1,$(subst _, ,$(1)))
power_grade = $(word 2,$(subst _, ,$(1)))

.PHONY: power-hi power-lo power-idle power-fault

# $(call power_command,RUN,MODE,GRADE,SCOPE,DUMP,SPEF,FOLDER)
power_command = rm -f $(strip $(7))/$(1)_instances.tsv; \
    POWER_MODE=$(2) POWER_LABEL=$(1) HI_PERIOD_PS=$(strip $(3)) DEF_FILE=$(POWER_DEF) SPEF_FILE=$(strip $(6)) \
    VCD_FILE=$(strip $(5)) VCD_SCOPE=$(4) SIM_LOG=$(basename $(strip $(5))).log \
    INSTANCE_FILE=$(strip $(7))/$(1)_instances.tsv $(POWER_RUN) checks/power.tcl > $(strip $(7))/$(1)_power.log 2>&1

# $(call power_report,KIND,MODE,GRADE)
define power_report
	@echo "== power, $(1) in $(2) at $(3) ps, $(POWER_DEF)"
	@$(call power_command,$(1)_$(2)_$(3),$(2),$(3),$(POWER_SCOPE_$(1)),$(POWER_OUT)/$(1)_$(2)_$(3).vcd,$(POWER_SPEF),$(POWER_OUT)); status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)  |^power: ' $(POWER_OUT)/$(1)_$(2)_$(3)_power.log; \
	    if [ $$status -ne 0 ]; then \
	        grep -q '^power: ' $(POWER_OUT)/$(1)_$(2)_$(3)_power.log || tail -n 20 $(POWER_OUT)/$(1)_$(2)_$(3)_power.log; \
	        exit 1; \
	    fi
	@python3 checks/power_table.py $(POWER_OUT)/$(1)_$(2)_$(3)_instances.tsv --limits $(POWER_LIMITS_$(3)) \
	    > $(POWER_OUT)/$(1)_$(2)_$(3)_tables.txt || exit 1; cat $(POWER_OUT)/$(1)_$(2)_$(3)_tables.txt
endef

# The hi run of each grade must have its markers within POWER_WINDOW_MAX
# clocks of that grade's sign-off window, so that both measure the same
# frames.
# $(call power_window,GRADE)
define power_window
	@python3 checks/power_window.py $(POWER_OUT)/stream_hi_$(1).log $(POWER_LIMITS_$(1)) $(POWER_DESIGN_$(1)) \
	    clk_hi $(POWER_WINDOW_MAX)
endef

$(POWER_CELLS)/made: $(POWER_NETLIST) tests/netlist_cells.sh tb/kit_cells.sh
	@rm -rf $(POWER_CELLS)
	@mkdir -p $(POWER_OUT)
	@sh tests/netlist_cells.sh $(POWER_CELLS) $(POWER_NETLIST) > /dev/null
	@touch $@

# Each run leaves its log only when the bench passes, and prints its window.
$(POWER_STREAM_LOGS): $(POWER_OUT)/stream_%.log: $(POWER_CELLS)/made tests/power_window_tb.sv $(POWER_BENCH) \
                      $(wildcard $(POWER_CASES)/stream/*)
	@echo "== $(call power_mode,$*) stream simulation at $(call power_grade,$*) ps, $(POWER_NETLIST)"
	@rm -f $@ $(POWER_OUT)/stream_$*.vcd
	@$(call simulate_netlist,power_window_tb,tests,tests/power_window_tb.sv $(POWER_BENCH) $(POWER_NETLIST) \
	    $(POWER_SRAMS) $(POWER_CELLS)/*.v,$(POWER_STREAM_$(call power_mode,$*)) \
	    +period_ns=$(POWER_PERIOD_$(call power_grade,$*)) +ring_ns=$(POWER_RING_NS) $(POWER_BENCH_ARGS) \
	    +power_vcd=$(POWER_OUT)/stream_$*.vcd) > $(POWER_OUT)/stream_$*.run 2>&1; sh tests/verdict.sh $(POWER_OUT)/stream_$*.run $$?
	@grep '^WINDOW' $(POWER_OUT)/stream_$*.run
	@mv $(POWER_OUT)/stream_$*.run $@

$(POWER_IDLE_LOGS): $(POWER_OUT)/idle_%.log: $(POWER_CELLS)/made tests/power_idle_tb.sv tests/ovl_dut.svh
	@echo "== $(call power_mode,$*) idle simulation at $(call power_grade,$*) ps, $(POWER_NETLIST)"
	@rm -f $@ $(POWER_OUT)/idle_$*.vcd
	@$(call simulate_netlist,power_idle_tb,tests,tests/power_idle_tb.sv $(POWER_NETLIST) \
	    $(POWER_SRAMS) $(POWER_CELLS)/*.v,$(POWER_IDLE_$(call power_mode,$*)) \
	    +period_ns=$(POWER_PERIOD_$(call power_grade,$*)) +power_vcd=$(POWER_OUT)/idle_$*.vcd) \
	    > $(POWER_OUT)/idle_$*.run 2>&1; sh tests/verdict.sh $(POWER_OUT)/idle_$*.run $$?
	@grep '^WINDOW' $(POWER_OUT)/idle_$*.run
	@mv $(POWER_OUT)/idle_$*.run $@

power-hi: $(POWER_OUT)/stream_hi_943.log $(POWER_OUT)/stream_hi_841.log
	$(call power_window,943)
	$(call power_window,841)
	$(call power_report,stream,hi,943)
	$(call power_report,stream,hi,841)

power-lo: $(POWER_OUT)/stream_hi_943.log $(POWER_OUT)/stream_hi_841.log \
          $(POWER_OUT)/stream_lo_943.log $(POWER_OUT)/stream_lo_841.log
	$(call power_window,943)
	$(call power_window,841)
	$(call power_report,stream,lo,943)
	$(call power_report,stream,lo,841)

power-idle: $(POWER_IDLE_LOGS)
	$(call power_report,idle,hi,943)
	$(call power_report,idle,hi,841)
	$(call power_report,idle,lo,943)
	$(call power_report,idle,lo,841)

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

power-fault: $(POWER_OUT)/stream_hi_943.log $(POWER_OUT)/stream_hi_841.log $(POWER_OUT)/idle_hi_943.log \
             $(POWER_OUT)/idle_hi_841.log $(POWER_OUT)/idle_lo_943.log
	@echo "== power checks on broken inputs"
	@mkdir -p $(POWER_FAULT_DIR)
	$(call power_fault,missing_spef, \
	    $(call power_command,fault_spef,hi,943,$(POWER_SCOPE_idle),$(POWER_OUT)/idle_hi_943.vcd, \
	        $(POWER_FAULT_DIR)/missing.spef,$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_spef_power.log,^FAIL  fault_spef_inputs)
	$(call power_fault,missing_dump, \
	    $(call power_command,fault_dump,hi,943,$(POWER_SCOPE_idle),$(POWER_FAULT_DIR)/missing.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_dump_power.log,^FAIL  fault_dump_inputs)
	$(call power_fault,lo_dump_as_hi, \
	    $(call power_command,fault_mode,hi,943,$(POWER_SCOPE_idle),$(POWER_OUT)/idle_lo_943.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_mode_power.log,^FAIL  fault_mode_pixel_clock)
	$(call power_fault,grade_dump, \
	    $(call power_command,fault_grade,hi,943,$(POWER_SCOPE_idle),$(POWER_OUT)/idle_hi_841.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_grade_power.log,^FAIL  fault_grade_pixel_clock)
	$(call power_fault,dump_scope, \
	    $(call power_command,fault_scope,hi,943,power_idle_tb,$(POWER_OUT)/idle_hi_943.vcd, \
	        $(POWER_SPEF),$(POWER_FAULT_DIR)), \
	    $(POWER_FAULT_DIR)/fault_scope_power.log,^FAIL  fault_scope_activity)
	@awk '/^from_ns/ { $$3 = $$3 + 100 } { print }' $(POWER_LIMITS_943) > $(POWER_FAULT_DIR)/shifted.limits.toml
	$(call power_fault,shifted_window, \
	    python3 checks/power_window.py $(POWER_OUT)/stream_hi_943.log $(POWER_FAULT_DIR)/shifted.limits.toml \
	        $(POWER_DESIGN_943) clk_hi $(POWER_WINDOW_MAX) > $(POWER_FAULT_DIR)/window.log 2>&1, \
	    $(POWER_FAULT_DIR)/window.log,^FAIL  power_window)
	$(call power_fault,grade_window, \
	    python3 checks/power_window.py $(POWER_OUT)/stream_hi_841.log $(POWER_LIMITS_943) \
	        $(POWER_DESIGN_943) clk_hi $(POWER_WINDOW_MAX) > $(POWER_FAULT_DIR)/grade_window.log 2>&1, \
	    $(POWER_FAULT_DIR)/grade_window.log,^FAIL  power_window)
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
# Power in scan shift
# ----------------------------------------------------------------------------

# The shift bench fills every chain of the layout's own chain table with
# random bits, then dumps one more chain length of random shift at clk_scan,
# 10 ns, and the layout tool reports power at TT in mode shift. The run is
# made at the grade that the layout is closed at, whose clk_hi period the
# shift constraints also define. Shift power has no limit, so the target
# fails only when a step cannot run or a figure or table is missing.
POWER_SHIFT_GRADE    = 841
POWER_SHIFT_PERIOD   = $(POWER_PERIOD_$(POWER_SHIFT_GRADE))
POWER_SHIFT_LABEL    = shift_$(POWER_SHIFT_GRADE)
POWER_SHIFT_CHAINS  ?= $(POWER_DIR)/scan_chains.tsv
POWER_SHIFT_INCLUDE  = $(POWER_OUT)/shift
POWER_SHIFT_LOG      = $(POWER_OUT)/$(POWER_SHIFT_LABEL).log
POWER_SHIFT_VCD      = $(POWER_OUT)/$(POWER_SHIFT_LABEL).vcd
POWER_SHIFT_REPORT   = $(POWER_OUT)/$(POWER_SHIFT_LABEL)_power.log
POWER_SHIFT_TABLES   = $(POWER_OUT)/$(POWER_SHIFT_LABEL)_tables.txt
POWER_SHIFT_FILES    = tests/power_shift_tb.sv $(POWER_NETLIST) $(POWER_SRAMS) $(POWER_CELLS)/*.v
POWER_SCOPE_shift    = power_shift_tb/dut

# Lines that the report and the tables must hold
POWER_SHIFT_FIGURES  = total_mw macro_mw logic_mw flop_toggle_share
POWER_SHIFT_GROUPS   = Sequential Combinational Clock Macro Total
POWER_SHIFT_TITLES   = Totals_in_mW Logic_power_by_unit Logic_power_by_kind

.PHONY: power-shift power-shift-fault

# $(call power_shift_sections,REPORT,TABLES,LABEL) fails on every line or
# table of the lists above that is missing.
define power_shift_sections
missing=""; \
for figure in $(POWER_SHIFT_FIGURES); do \
    grep -q "^INFO  $(3)_$$figure " $(1) || missing="$$missing $(3)_$$figure"; \
done; \
for group in $(POWER_SHIFT_GROUPS); do \
    grep -q "^$$group  " $(1) || missing="$$missing $$group"; \
done; \
for title in $(POWER_SHIFT_TITLES); do \
    grep -q "^$$(echo $$title | tr _ ' '):$$" $(2) || missing="$$missing $$title"; \
done; \
if [ -n "$$missing" ]; then printf '%-4s  %-36s %s\n' FAIL $(3)_sections "missing:$$missing"; exit 1; fi; \
printf '%-4s  %-36s %s\n' PASS $(3)_sections "every figure, power group and table present"
endef

$(POWER_SHIFT_INCLUDE)/scan_chains.svh: $(POWER_SHIFT_CHAINS) tests/scan_chains.py
	@mkdir -p $(@D)
	@python3 tests/scan_chains.py $< $@

# The log is left only when the bench passes, and prints its window.
$(POWER_SHIFT_LOG): $(POWER_CELLS)/made $(POWER_SHIFT_INCLUDE)/scan_chains.svh tests/power_shift_tb.sv \
                    tests/ovl_dut.svh
	@echo "== scan shift simulation at $(POWER_SHIFT_GRADE) ps, $(POWER_NETLIST), $(POWER_SHIFT_CHAINS)"
	@rm -f $@ $(POWER_SHIFT_VCD)
	@$(call simulate_netlist,power_shift_tb,$(POWER_SHIFT_INCLUDE) tests,$(POWER_SHIFT_FILES), \
	    +period_ns=$(POWER_SHIFT_PERIOD) +power_vcd=$(POWER_SHIFT_VCD)) > $(POWER_OUT)/$(POWER_SHIFT_LABEL).run 2>&1; \
	    sh tests/verdict.sh $(POWER_OUT)/$(POWER_SHIFT_LABEL).run $$?
	@grep '^WINDOW' $(POWER_OUT)/$(POWER_SHIFT_LABEL).run
	@mv $(POWER_OUT)/$(POWER_SHIFT_LABEL).run $@

power-shift: $(POWER_SHIFT_LOG)
	@echo "== power, scan shift at $(POWER_SHIFT_GRADE) ps, $(POWER_DEF)"
	@$(call power_command,$(POWER_SHIFT_LABEL),shift,$(POWER_SHIFT_GRADE),$(POWER_SCOPE_shift),$(POWER_SHIFT_VCD), \
	    $(POWER_SPEF),$(POWER_OUT)); status=$$?; \
	    grep -E '^(PASS|FAIL|INFO)  |^power: ' $(POWER_SHIFT_REPORT); \
	    if [ $$status -ne 0 ]; then \
	        grep -q '^power: ' $(POWER_SHIFT_REPORT) || tail -n 20 $(POWER_SHIFT_REPORT); \
	        exit 1; \
	    fi
	@grep -E '^(Group|Sequential|Combinational|Clock|Macro|Total) ' $(POWER_SHIFT_REPORT) || true
	@python3 checks/power_table.py $(POWER_OUT)/$(POWER_SHIFT_LABEL)_instances.tsv > $(POWER_SHIFT_TABLES) || exit 1; \
	    cat $(POWER_SHIFT_TABLES)
	@$(call power_shift_sections,$(POWER_SHIFT_REPORT),$(POWER_SHIFT_TABLES),$(POWER_SHIFT_LABEL))

# Each case gives a broken input to one step of power-shift, which must fail
# with the message named. The target passes only when every case fails. The
# report reads the bench log named as its dump, with .log in place of .vcd,
# so each broken dump gets a copy of the log and the broken log a link to
# the dump.
POWER_SHIFT_FAULT    = $(POWER_OUT)/fault_shift
POWER_SHIFT_CUT      = BEGIN { FS = "\t" } NR == FNR { if ($$1 == "0" && $$3 + 0 > last) last = $$3 + 0; next } \
                       FNR == 1 || $$1 != "0" || $$3 + 0 != last
POWER_SHIFT_STILL    = { print } /^\$$dumpvars/ { dumping = 1 } dumping && /^\$$end/ { exit }

# $(call power_shift_fault_report,NAME,DUMP,SCOPE)
power_shift_fault_report = $(call power_command,fault_$(1),shift,$(POWER_SHIFT_GRADE),$(3),$(2),$(POWER_SPEF), \
    $(POWER_SHIFT_FAULT))

power-shift-fault: $(POWER_SHIFT_LOG)
	@echo "== power in scan shift on broken inputs"
	@mkdir -p $(POWER_SHIFT_FAULT)/cut
	@awk '$(POWER_SHIFT_CUT)' $(POWER_SHIFT_CHAINS) $(POWER_SHIFT_CHAINS) > $(POWER_SHIFT_FAULT)/cut_chains.tsv
	@python3 tests/scan_chains.py $(POWER_SHIFT_FAULT)/cut_chains.tsv $(POWER_SHIFT_FAULT)/cut/scan_chains.svh
	$(call power_fault,chain_table, \
	    $(call simulate_netlist,power_shift_tb,$(POWER_SHIFT_FAULT)/cut tests,$(POWER_SHIFT_FILES), \
	        +period_ns=$(POWER_SHIFT_PERIOD)) > $(POWER_SHIFT_FAULT)/cut.log 2>&1; \
	        sh tests/verdict.sh $(POWER_SHIFT_FAULT)/cut.log $$? > /dev/null, \
	    $(POWER_SHIFT_FAULT)/cut.log,chain 0. shift [0-9]+: scan_out)
	@: > $(POWER_SHIFT_FAULT)/empty.vcd
	@cp $(POWER_SHIFT_LOG) $(POWER_SHIFT_FAULT)/empty.log
	$(call power_fault,empty_dump, \
	    $(call power_shift_fault_report,empty,$(POWER_SHIFT_FAULT)/empty.vcd,$(POWER_SCOPE_shift)), \
	    $(POWER_SHIFT_FAULT)/fault_empty_power.log,^FAIL  fault_empty_inputs)
	@awk '$(POWER_SHIFT_STILL)' $(POWER_SHIFT_VCD) > $(POWER_SHIFT_FAULT)/still.vcd
	@cp $(POWER_SHIFT_LOG) $(POWER_SHIFT_FAULT)/still.log
	$(call power_fault,no_changes, \
	    $(call power_shift_fault_report,still,$(POWER_SHIFT_FAULT)/still.vcd,$(POWER_SCOPE_shift)), \
	    $(POWER_SHIFT_FAULT)/fault_still_power.log,^FAIL  fault_still_activity)
	$(call power_fault,dump_scope, \
	    $(call power_shift_fault_report,scope,$(POWER_SHIFT_VCD),power_shift_tb), \
	    $(POWER_SHIFT_FAULT)/fault_scope_power.log,^FAIL  fault_scope_activity)
	@sed 's/^WINDOW \([0-9]*\) flops, [0-9]* toggles/WINDOW \1 flops, 1000 toggles/' $(POWER_SHIFT_LOG) \
	    > $(POWER_SHIFT_FAULT)/count.log
	@ln -sf $(abspath $(POWER_SHIFT_VCD)) $(POWER_SHIFT_FAULT)/count.vcd
	$(call power_fault,toggle_count, \
	    $(call power_shift_fault_report,count,$(POWER_SHIFT_FAULT)/count.vcd,$(POWER_SCOPE_shift)), \
	    $(POWER_SHIFT_FAULT)/fault_count_power.log,^FAIL  fault_count_flop_toggles)
	@sed '/^Clock /d' $(POWER_SHIFT_REPORT) > $(POWER_SHIFT_FAULT)/report.log
	@sed '/^Logic power by kind:/d' $(POWER_SHIFT_TABLES) > $(POWER_SHIFT_FAULT)/tables.txt
	$(call power_fault,missing_sections, \
	    ( $(call power_shift_sections,$(POWER_SHIFT_FAULT)/report.log,$(POWER_SHIFT_FAULT)/tables.txt,$(POWER_SHIFT_LABEL)) ) \
	        > $(POWER_SHIFT_FAULT)/sections.log 2>&1, \
	    $(POWER_SHIFT_FAULT)/sections.log,missing: Clock Logic_power_by_kind)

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
GATES_AFTER        ?= build/signoff/$(CHECK_LAYOUT)/power/instances.tsv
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
# Spare rules on broken copies
# ----------------------------------------------------------------------------

# Each case copies a layout to SPARE_FAULT_DIR, breaks one spare rule in the
# copy and runs the check on it, which must fail on that rule. A target
# passes only when the check fails on every copy.
SPARE_FAULT_DIR      = build/checks_spares/$(CHECK_LAYOUT)
SPARE_FINAL          = $(BUILD_DIR)/6_final.def
SPARE_PLACED         = $(BUILD_DIR)/3_2_detail_place.def
SPARE_FINAL_CHAINS   = $(BUILD_DIR)/scan_chains.tsv
SPARE_PLACED_CHAINS  = $(BUILD_DIR)/scan_chains_place.tsv
SPARE_FINAL_CHECK    = SPARE_TABLE=$(SPARE_TABLE) SPARE_PLACE_DEF=$(SPARE_PLACES) SCAN_CHAINS=$(SPARE_FINAL_CHAINS) USED_SPARES=
SPARE_PLACED_CHECK   = SPARE_TABLE=$(SPARE_TABLE) SPARE_PLACE_DEF=$(SPARE_PLACES) SCAN_CHAINS=$(SPARE_PLACED_CHAINS) USED_SPARES=
SPARE_CLOCK_CHECK    = CLOCK_MODE=hi CLOCK_CORNER=SS SPEF_FILE=$(BUILD_DIR)/6_final.spef USED_SPARES=
SPARE_EDIT_RUN       = python3 $(SPARE_FAULT_DIR)/spare_edit.py

.PHONY: fault_spares fault_spare_cells fault_spare_floorplan fault_spare_clocks fault_spare_used

# The copies are edited as text by the script below. An edit moves a pin to
# a net (by name, or @INSTANCE/PIN for the net that holds that pin), shifts
# a cell or places it against another, turns it, swaps a master, deletes
# cells, adds a repair buffer or an empty net, moves a block pin (= keeps a
# coordinate) or grows the die. chain.N.P names the flop at place P of chain
# N in the table given with --chains. An edit that finds nothing stops the
# script.
define SPARE_EDIT
import fnmatch
import re
import sys

arguments = sys.argv[1:]
chains = {}
if arguments[0] == "--chains":
    with open(arguments[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[(row["chain"], row["position"])] = row["instance"]
    arguments = arguments[2:]
source, target, edits = arguments[0], arguments[1], arguments[2:]
with open(source) as handle:
    text = handle.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def def_name(name):
    match = re.fullmatch(r"chain\.(\d+)\.(\d+)", name)
    if match:
        name = chains[match.groups()]
    return name.replace("[", "\\[").replace("]", "\\]")


def section(name):
    start = text.index("\n" + name + " ")
    return start, text.index("\nEND " + name, start)


def component(name):
    start, end = section("COMPONENTS")
    pattern = r"^    - " + re.escape(def_name(name)) + r" (\S+) .*?\( (-?\d+) (-?\d+) \).*\n"
    match = re.compile(pattern, re.M).search(text, start, end)
    if not match:
        sys.exit(f"spare edit: no component {name}")
    return match


def pin_text(reference):
    name, pin = reference.rsplit("/", 1)
    return f"( {def_name(name)} {pin} )"


def net_end(reference):
    if reference.startswith("@"):
        start, end = section("SPECIALNETS")[0], section("NETS")[1]
        found = text.find(pin_text(reference[1:]), start, end)
        if found < 0:
            sys.exit(f"spare edit: no net holds {reference[1:]}")
        header = text.rindex("\n    - ", 0, found) + 7
        return re.compile(r"\S+").match(text, header).end()
    for name in ("SPECIALNETS", "NETS"):
        start, end = section(name)
        match = re.compile(r"^    - " + re.escape(reference) + r"(?=[ \n])", re.M).search(text, start, end)
        if match:
            return match.end()
    sys.exit(f"spare edit: no net {reference}")


def insert(position, addition):
    global text
    text = text[:position] + addition + text[position:]


def replace_line(match, line):
    global text
    text = text[:match.start()] + line + text[match.end():]


for edit in edits:
    operation, *fields = edit.split(":")
    if operation == "move":
        pin, net = fields
        component(pin.rsplit("/", 1)[0])
        text = text.replace(" " + pin_text(pin), "")
        insert(net_end(net), " " + pin_text(pin))
    elif operation in ("shift", "at"):
        match = component(fields[0])
        anchor = component(fields[1]) if operation == "at" else match
        x = int(anchor.group(2)) + round(float(fields[-2]) * scale)
        y = int(anchor.group(3)) + round(float(fields[-1]) * scale)
        replace_line(match, re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", match.group(0), count=1))
    elif operation == "master":
        match = component(fields[0])
        replace_line(match, match.group(0).replace(f" {match.group(1)} ", f" {fields[1]} ", 1))
    elif operation == "delete":
        start, end = section("COMPONENTS")
        kept, removed = [], []
        for line in text[start:end].split("\n"):
            if line.startswith("    - ") and fnmatch.fnmatchcase(line.split()[1], fields[0]):
                removed.append(line.split()[1])
            else:
                kept.append(line)
        if not removed:
            sys.exit(f"spare edit: no component matches {fields[0]}")
        text = text[:start] + "\n".join(kept) + text[end:]
        for name in removed:
            text = re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    elif operation == "buffer":
        name, master, near = fields
        match = component(near)
        line = f"    - {name} {master} + SOURCE TIMING + PLACED ( {match.group(2)} {match.group(3)} ) N ;\n"
        insert(text.index("\n", section("COMPONENTS")[0] + 1) + 1, line)
    elif operation == "net":
        insert(text.index("\n", section("NETS")[0] + 1) + 1, f"    - {fields[0]} + USE SIGNAL ;\n")
    elif operation == "orient":
        match = component(fields[0])
        replace_line(match, re.sub(r"\) \S+ ;", f") {fields[1]} ;", match.group(0), count=1))
    elif operation == "pin":
        start, end = section("PINS")
        pattern = r"^    - " + re.escape(fields[0]) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
        match = re.compile(pattern, re.M | re.S).search(text, start, end)
        if not match:
            sys.exit(f"spare edit: no pin {fields[0]}")
        x, y = [match.group(index + 1) if value == "=" else str(round(float(value) * scale))
                for index, value in enumerate(fields[1:3])]
        text = text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]
    elif operation == "die":
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        right = int(match.group(3)) + round(float(fields[0]) * scale)
        top = int(match.group(4)) + round(float(fields[1]) * scale)
        replace_line(match, f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {right} {top} )")
    else:
        sys.exit(f"spare edit: unknown edit {edit}")

for name in ("COMPONENTS", "NETS"):
    start, end = section(name)
    count = len(re.findall(r"^    - ", text[start:end], re.M))
    replace_line(re.compile(r"\n" + name + r" \d+ ;").match(text, start), f"\n{name} {count} ;")

with open(target, "w") as handle:
    handle.write(text)
endef

$(SPARE_FAULT_DIR):
	@mkdir -p $@

$(SPARE_FAULT_DIR)/spare_edit.py: checks/checks.mk | $(SPARE_FAULT_DIR)
	$(file >$@,$(SPARE_EDIT))

# $(call spare_fault,NAME,CHECK,RECORD,SETTINGS) runs CHECK on a broken
# input, which must end with a miss of RECORD.
define spare_fault
	@$(4) $(CHECK_RUN) checks/$(2).tcl > $(SPARE_FAULT_DIR)/bad_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '^FAIL  $(3) ' $(SPARE_FAULT_DIR)/bad_$(1).log; then \
	    grep -m 1 -E '^FAIL  $(3) ' $(SPARE_FAULT_DIR)/bad_$(1).log | cut -c 1-180; \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    grep -E '^FAIL  |^$(2): ' $(SPARE_FAULT_DIR)/bad_$(1).log | tail -n 20; \
	    echo "   FAIL  $(1): the check did not fail on the broken copy"; exit 1; \
	fi
endef

# $(call spare_case,NAME,CHECK,RECORD,SOURCE,CHAINS,EDITS,SETTINGS) breaks a
# copy of SOURCE by EDITS and runs CHECK on it.
define spare_case
	@$(SPARE_EDIT_RUN) --chains $(5) $(4) $(SPARE_FAULT_DIR)/bad_$(1).def $(6)
	$(call spare_fault,$(1),$(2),$(3),DEF_FILE=$(SPARE_FAULT_DIR)/bad_$(1).def $(7))
endef

fault_spares: fault_spare_cells fault_spare_floorplan fault_spare_clocks fault_spare_used

# Cell check on the final layout
SPARE_HOLD_EDITS     = buffer:hold900000:BUFx2_ASAP7_75t_L:spare_c10_nand0 net:hold_net900000 \
                       move:hold900000/A:spare_c10_low move:hold900000/Y:hold_net900000 \
                       move:spare_c10_nand0/A:hold_net900000
SPARE_TABLE_FAULT    = s/\tspare_c13_xor0\tXOR2x1_ASAP7_75t_L/\tspare_c13_xor0\tXNOR2x1_ASAP7_75t_L/

fault_spare_cells: $(SPARE_FAULT_DIR)/spare_edit.py
	@echo "== spare rules of the cell check on broken copies of $(SPARE_FINAL)"
	$(call spare_case,moved,cells,spare_places,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    shift:spare_c07_nand1:0.216:0,$(SPARE_FINAL_CHECK))
	$(call spare_case,master,cells,spare_masters,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    master:spare_c07_nand2:NAND2x2_ASAP7_75t_L,$(SPARE_FINAL_CHECK))
	$(call spare_case,missing,cells,spare_instances,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    delete:spare_c15_xor0,$(SPARE_FINAL_CHECK))
	$(call spare_case,rail,cells,spare_ties,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c08_inv0/A:VSS,$(SPARE_FINAL_CHECK))
	$(call spare_case,other_cluster,cells,spare_tie_nets,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c08_inv1/A:spare_c09_low,$(SPARE_FINAL_CHECK))
	$(call spare_case,functional,cells,spare_ties,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c08_nand0/A:@chain.0.100/D,$(SPARE_FINAL_CHECK))
	$(call spare_case,output,cells,spare_outputs,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c08_buf0/Y:@chain.0.101/D,$(SPARE_FINAL_CHECK))
	$(call spare_case,hold_buffer,cells,spare_hold_repair,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    $(SPARE_HOLD_EDITS),$(SPARE_FINAL_CHECK))
	$(call spare_case,scan_input,cells,spare_scan_chains,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c11_flop1/SI:@chain.1.100/SI,$(SPARE_FINAL_CHECK))
	$(call spare_case,clock,cells,spare_clock_trees,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c12_flop0/CLK:@chain.13.100/CLK,$(SPARE_FINAL_CHECK))
	@cp $(SPARE_FINAL_CHAINS) $(SPARE_FAULT_DIR)/bad_chain_table.tsv
	@printf '0\tclk_pix\t9999\tspare_c11_flop0\t0\n' >> $(SPARE_FAULT_DIR)/bad_chain_table.tsv
	$(call spare_fault,chain_table,cells,spare_scan_chains, \
	    DEF_FILE=$(SPARE_FINAL) $(SPARE_FINAL_CHECK) SCAN_CHAINS=$(SPARE_FAULT_DIR)/bad_chain_table.tsv)
	@sed '$(SPARE_TABLE_FAULT)' $(SPARE_TABLE) > $(SPARE_FAULT_DIR)/bad_spare_table.tsv
	$(call spare_fault,spare_table,cells,spare_table, \
	    DEF_FILE=$(SPARE_FINAL) $(SPARE_FINAL_CHECK) SPARE_TABLE=$(SPARE_FAULT_DIR)/bad_spare_table.tsv)
	@printf 'u_ring_node.word_valid\n' > $(SPARE_FAULT_DIR)/bad_used_spares.txt
	$(call spare_fault,used_unknown,cells,used_spares, \
	    DEF_FILE=$(SPARE_FINAL) $(SPARE_FINAL_CHECK) USED_SPARES=$(SPARE_FAULT_DIR)/bad_used_spares.txt)

# Floorplan check on the placed layout. While the placed layout itself misses
# a limit, the case of that limit cannot tell the broken copy apart, and only
# its log shows the cluster that it broke. Cluster c17 stands nearest to the
# point of the core farthest from any cluster.
SPARE_GRID_FAULT     = BEGIN { FS = OFS = "\t" } $$1 == "c28" { $$3 = sprintf("%.3f", $$3 - 12) } { print }

fault_spare_floorplan: $(SPARE_FAULT_DIR)/spare_edit.py
	@echo "== spare rules of the floorplan check on broken copies of $(SPARE_PLACED)"
	$(call spare_case,cluster_cell,floorplan,spare_clusters,$(SPARE_PLACED),$(SPARE_PLACED_CHAINS), \
	    delete:spare_c15_xor0,$(SPARE_PLACED_CHECK))
	$(call spare_case,halo,floorplan,spare_keep_outs,$(SPARE_PLACED),$(SPARE_PLACED_CHAINS), \
	    at:spare_c00_inv0:u_p0_eotf_b.u_macro:-1.0:10.0,$(SPARE_PLACED_CHECK))
	$(call spare_case,far,floorplan,spare_grid_distance,$(SPARE_PLACED),$(SPARE_PLACED_CHAINS), \
	    shift:spare_c20_nand0:8.0:0,$(SPARE_PLACED_CHECK))
	$(call spare_case,coverage,floorplan,spare_coverage,$(SPARE_PLACED),$(SPARE_PLACED_CHAINS), \
	    delete:spare_c17_*,$(SPARE_PLACED_CHECK))
	@awk '$(SPARE_GRID_FAULT)' $(SPARE_TABLE) > $(SPARE_FAULT_DIR)/bad_grid.tsv
	$(call spare_fault,grid,floorplan,spare_grid_pitch, \
	    DEF_FILE=$(SPARE_PLACED) $(SPARE_PLACED_CHECK) SPARE_TABLE=$(SPARE_FAULT_DIR)/bad_grid.tsv)

# Clock check on the final layout with its parasitics, which lack only the
# moved pins
fault_spare_clocks: $(SPARE_FAULT_DIR)/spare_edit.py
	@echo "== spare rule of the clock check on a broken copy of $(SPARE_FINAL)"
	$(call spare_case,clock_sink,clocks,hi_ss_spare_sinks,$(SPARE_FINAL),$(SPARE_FINAL_CHAINS), \
	    move:spare_c12_flop0/CLK:@chain.13.100/CLK,$(SPARE_CLOCK_CHECK))

# A spare flop and a spare gate of cluster c30 connected as a metal-only
# change connects them: the flop on a ring leaf and stitched into chain 12
# ahead of place 100, the gate between a register input and the flop. With
# USED_SPARES naming both, each check must miss nothing beyond the unbroken
# layout's own misses, and without it each must miss more.
SPARE_USED_EDITS     = move:spare_c30_flop0/SI:@chain.12.100/SI net:used_stitch move:chain.12.100/SI:used_stitch \
                       move:spare_c30_flop0/QN:used_stitch move:spare_c30_flop0/CLK:@chain.12.100/CLK \
                       net:used_data move:spare_c30_nand0/A:@chain.12.100/D move:spare_c30_nand0/Y:used_data \
                       move:spare_c30_flop0/D:used_data
SPARE_USED_LIST      = $(SPARE_FAULT_DIR)/used_spares.tsv

# $(call spare_used,NAME,CHECK,SOURCE,SETTINGS,COPY_SETTINGS)
define spare_used
	@$(4) DEF_FILE=$(3) $(CHECK_RUN) checks/$(2).tcl > $(SPARE_FAULT_DIR)/used_$(1)_base.log 2>&1; \
	$(5) DEF_FILE=$(SPARE_FAULT_DIR)/bad_used_$(1).def USED_SPARES=$(SPARE_USED_LIST) $(CHECK_RUN) checks/$(2).tcl \
	    > $(SPARE_FAULT_DIR)/used_$(1)_listed.log 2>&1; \
	$(5) DEF_FILE=$(SPARE_FAULT_DIR)/bad_used_$(1).def $(CHECK_RUN) checks/$(2).tcl \
	    > $(SPARE_FAULT_DIR)/used_$(1)_unlisted.log 2>&1; \
	for run in base listed unlisted; do \
	    grep -q '^$(2): ' $(SPARE_FAULT_DIR)/used_$(1)_$$run.log || { tail -n 20 $(SPARE_FAULT_DIR)/used_$(1)_$$run.log; \
	        echo "   FAIL  $(1): the $$run run did not finish"; exit 1; }; \
	    grep -E '^FAIL  ' $(SPARE_FAULT_DIR)/used_$(1)_$$run.log | awk '{ print $$2 }' | sort > $(SPARE_FAULT_DIR)/used_$(1)_$$run.misses; \
	done; \
	grep -E '^(PASS|FAIL|INFO)  .*used' $(SPARE_FAULT_DIR)/used_$(1)_listed.log | cut -c 1-180; \
	extra=$$(comm -13 $(SPARE_FAULT_DIR)/used_$(1)_base.misses $(SPARE_FAULT_DIR)/used_$(1)_unlisted.misses | tr '\n' ' '); \
	if cmp -s $(SPARE_FAULT_DIR)/used_$(1)_base.misses $(SPARE_FAULT_DIR)/used_$(1)_listed.misses && [ -n "$$extra" ]; then \
	    echo "   pass  $(1): with the used spares listed the misses are the layout's own ($$(wc -l < $(SPARE_FAULT_DIR)/used_$(1)_base.misses)), without them $$extra"; \
	else \
	    grep -E '^FAIL  ' $(SPARE_FAULT_DIR)/used_$(1)_listed.log | cut -c 1-180; \
	    echo "   FAIL  $(1): listed misses $$(tr '\n' ' ' < $(SPARE_FAULT_DIR)/used_$(1)_listed.misses), unlisted extra misses $$extra"; exit 1; \
	fi
endef

fault_spare_used: $(SPARE_FAULT_DIR)/spare_edit.py
	@echo "== spares used by a metal-only change, $(SPARE_FINAL) and $(SPARE_PLACED)"
	@printf 'instance\tmaster\tcluster\tfunction\nspare_c30_flop0\tSDFHx1_ASAP7_75t_L\tc30\tregister\nspare_c30_nand0\tNAND2x1_ASAP7_75t_L\tc30\tgate\n' \
	    > $(SPARE_USED_LIST)
	@cp $(SPARE_FINAL_CHAINS) $(SPARE_FAULT_DIR)/used_chains.tsv
	@printf '12\tclk_ring\t100\tspare_c30_flop0\t0\n' >> $(SPARE_FAULT_DIR)/used_chains.tsv
	@$(SPARE_EDIT_RUN) --chains $(SPARE_FINAL_CHAINS) $(SPARE_FINAL) $(SPARE_FAULT_DIR)/bad_used_cells.def $(SPARE_USED_EDITS)
	@ln -sf bad_used_cells.def $(SPARE_FAULT_DIR)/bad_used_clocks.def
	@$(SPARE_EDIT_RUN) --chains $(SPARE_PLACED_CHAINS) $(SPARE_PLACED) $(SPARE_FAULT_DIR)/bad_used_floorplan.def $(SPARE_USED_EDITS)
	$(call spare_used,cells,cells,$(SPARE_FINAL),$(SPARE_FINAL_CHECK), \
	    $(SPARE_FINAL_CHECK) SCAN_CHAINS=$(SPARE_FAULT_DIR)/used_chains.tsv)
	$(call spare_used,clocks,clocks,$(SPARE_FINAL),$(SPARE_CLOCK_CHECK),$(SPARE_CLOCK_CHECK))
	$(call spare_used,floorplan,floorplan,$(SPARE_PLACED),$(SPARE_PLACED_CHECK),$(SPARE_PLACED_CHECK))

# ----------------------------------------------------------------------------
# Every check of a layout, and of the design
# ----------------------------------------------------------------------------

# check-layout runs every project check of the layout that OUTLINE names, on
# its placed, tree and routed stages: floorplan, cells on every stage,
# equivalence of the placed and the tree netlist, clocks on the routed DEF
# and SPEF, capture, views, scan shift on the routed netlist, power at both
# grades, and the hold buffers by endpoint class. check-design runs the
# checks of the RTL and the cases, which serve both outlines. Each step runs
# whatever the others gave, and the target fails at the end when any step
# failed. Both are meant for a layout built to its hand-off views, as make
# signoff leaves it, since a step whose inputs are stale builds them.
CHECK_HOLD_JOBS     ?= 4
CHECK_LAYOUT_FAILED  = $(CHECK_DIR)/failed_steps
CHECK_DESIGN_FAILED  = build/checks/failed_design_steps

# $(call check_step,NAME,TARGETS,LIST) runs TARGETS and adds NAME to the
# file LIST when they fail.
define check_step
	@echo "== $(1)"; $(MAKE) --no-print-directory $(2) || echo $(1) >> $(3)
endef

# $(call check_steps_end,TITLE,LIST)
define check_steps_end
	@if [ -s $(2) ]; then \
	    echo "$(1): failed $$(tr '\n' ' ' < $(2))"; exit 1; \
	fi; \
	echo "$(1): every step passed"
endef

check-layout:
	@echo "== every check of $(LAYOUT_NAME), outline $(OUTLINE)"
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_LAYOUT_FAILED)
	$(call check_step,floorplan,check-floorplan,$(CHECK_LAYOUT_FAILED))
	$(call check_step,cells,check-cells,$(CHECK_LAYOUT_FAILED))
	$(call check_step,cells_stages,check-cells-stages,$(CHECK_LAYOUT_FAILED))
	$(call check_step,equiv_placed,equiv,$(CHECK_LAYOUT_FAILED))
	$(call check_step,equiv_tree,equiv EQUIV_DATABASE=$(BUILD_DIR)/4_2_tree_timed.odb \
	    EQUIV_DIR=build/equiv/$(LAYOUT_NAME)_tree,$(CHECK_LAYOUT_FAILED))
	$(call check_step,clocks,check-clocks CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF),$(CHECK_LAYOUT_FAILED))
	$(call check_step,capture,check-capture,$(CHECK_LAYOUT_FAILED))
	$(call check_step,views,check-views,$(CHECK_LAYOUT_FAILED))
	$(call check_step,scan_shift,sim_scan_shift,$(CHECK_LAYOUT_FAILED))
	$(call check_step,power_stream,power-hi power-lo,$(CHECK_LAYOUT_FAILED))
	$(call check_step,power_idle,power-idle,$(CHECK_LAYOUT_FAILED))
	$(call check_step,power_shift,power-shift,$(CHECK_LAYOUT_FAILED))
	$(call check_step,hold_breakdown,-j $(CHECK_HOLD_JOBS) THREADS=2 hold-breakdown,$(CHECK_LAYOUT_FAILED))
	$(call check_steps_end,check-layout of $(LAYOUT_NAME),$(CHECK_LAYOUT_FAILED))

check-design:
	@mkdir -p $(dir $(CHECK_DESIGN_FAILED))
	@rm -f $(CHECK_DESIGN_FAILED)
	$(call check_step,simulations,sim_rtl,$(CHECK_DESIGN_FAILED))
	$(call check_step,settings,check-settings,$(CHECK_DESIGN_FAILED))
	$(call check_steps_end,check-design,$(CHECK_DESIGN_FAILED))

# ----------------------------------------------------------------------------
# Floorplan targets on broken copies
# ----------------------------------------------------------------------------

# Each case breaks one floorplan target in a copy of the placed DEF of the
# layout that OUTLINE names, and the floorplan check must miss that target on
# the copy while it meets it on the layout itself. The target passes only
# when every case does. The edits name instances and ports alone, and every
# place that they give lies off its target on both outlines.
FLOORPLAN_FAULT_DIR  = $(CHECK_DIR)/fault_floorplan
FLOORPLAN_CHECK      = $(call spare_settings,3_2_detail_place)

.PHONY: fault_floorplan

# $(call floorplan_fault,NAME,RECORD,EDITS)
define floorplan_fault
	@$(SPARE_EDIT_RUN) $(PLACED_DEF) $(FLOORPLAN_FAULT_DIR)/bad_$(1).def $(3)
	@DEF_FILE=$(FLOORPLAN_FAULT_DIR)/bad_$(1).def $(FLOORPLAN_CHECK) $(CHECK_RUN) checks/floorplan.tcl \
	    > $(FLOORPLAN_FAULT_DIR)/bad_$(1).log 2>&1; status=$$?; \
	if ! grep -q -E '^PASS  $(2) ' $(FLOORPLAN_FAULT_DIR)/layout.log; then \
	    grep -E '^(PASS|FAIL)  $(2) ' $(FLOORPLAN_FAULT_DIR)/layout.log | cut -c 1-180; \
	    echo "   FAIL  $(1): the layout itself does not meet $(2), so the case cannot tell"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q -E '^FAIL  $(2) ' $(FLOORPLAN_FAULT_DIR)/bad_$(1).log; then \
	    grep -m 1 -E '^FAIL  $(2) ' $(FLOORPLAN_FAULT_DIR)/bad_$(1).log | cut -c 1-180; \
	    echo "   pass  $(1): the check fails, exit status $$status"; \
	else \
	    grep -E '^FAIL  |^floorplan: ' $(FLOORPLAN_FAULT_DIR)/bad_$(1).log | tail -n 20; \
	    echo "   FAIL  $(1): the check did not miss $(2) on the broken copy"; exit 1; \
	fi
endef

fault_floorplan: $(SPARE_FAULT_DIR)/spare_edit.py $$(PLACED_DB)
	@echo "== floorplan targets on broken copies of $(PLACED_DEF)"
	@rm -rf $(FLOORPLAN_FAULT_DIR)
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@DEF_FILE=$(PLACED_DEF) $(FLOORPLAN_CHECK) $(CHECK_RUN) checks/floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/layout.log 2>&1; \
	    grep '^floorplan: ' $(FLOORPLAN_FAULT_DIR)/layout.log || { tail -n 20 $(FLOORPLAN_FAULT_DIR)/layout.log; exit 1; }
	$(call floorplan_fault,die_one_row_taller,outline_die,die:0:0.27)
	$(call floorplan_fault,macro_turned,orientation_u_oetf_g,orient:u_oetf_g.u_macro:S)
	$(call floorplan_fault,cursor_buffer_west,cursor_north_east,shift:u_cursor_buffer.u_macro:-6.0:0)
	$(call floorplan_fault,row_end,curve_row_end,shift:u_oetf_b.u_macro:-2.0:0)
	$(call floorplan_fault,output_south,pin_sides,pin:out_valid:150.0:0.012)
	$(call floorplan_fault,input_beside_row,pin_band_west,pin:in_p0_data[0]:=:40.0)
	$(call floorplan_fault,output_beside_cursor,pin_band_east,pin:out_rgb[0]:=:100.0)
	$(call floorplan_fault,clock_off_centre,pin_clock_centre,pin:clk_hi:20.0:=)

# ----------------------------------------------------------------------------
# Integration run
# ----------------------------------------------------------------------------

ci:
	@bash checks/ci.sh

.DEFAULT_GOAL := $(checks_default_goal)
