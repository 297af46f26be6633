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
# Integration run
# ----------------------------------------------------------------------------

ci:
	@bash checks/ci.sh

.DEFAULT_GOAL := $(checks_default_goal)
