# ============================================================================
# Makefile  Implementation flow of ovl
# ============================================================================

include tools/flow.mk
include tools/equiv.mk
-include tests/tests.mk checks/checks.mk

DESIGN        = ovl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Two outlines of the one synthesized netlist: base, 337.5 x 135.0 um, and
# compact, 305.1 x 122.04 um. Synthesis runs once, into the base's folder, and
# every stage from the floorplan on builds the outline that OUTLINE names in
# a folder of its own, named after its layout. The module is ovl in both.
OUTLINES            = base compact
OUTLINE            ?= base
LAYOUT_NAME_base    = ovl
LAYOUT_NAME_compact = ovl_compact
LAYOUT_NAME         = $(LAYOUT_NAME_$(OUTLINE))
ifeq ($(LAYOUT_NAME),)
$(error OUTLINE is one of $(OUTLINES), not '$(OUTLINE)')
endif
SYNTH_DIR     = build/flow/$(DESIGN)
BUILD_DIR     = build/flow/$(LAYOUT_NAME)

RTL_FILES     = $(wildcard rtl/*.sv)
SDC_FILE      = constraints/ovl_hi.sdc
SDC_FILES     = $(wildcard constraints/*.sdc)
SETTINGS      = flow/settings.tcl tools/layout_hooks.tcl

# The layout is closed at the hi period of the 1.188 GHz grade, and signed
# off at both grades.
HI_PERIOD_PS ?= 841

export PLATFORM_DIR BUILD_DIR SYNTH_DIR OUTLINE RTL_FILES SDC_FILE THREADS HI_PERIOD_PS

# Each step keeps its log beside its results and fails with its last lines.
# A third argument names another folder than the outline's.
define run_step
	@mkdir -p $(or $(3),$(BUILD_DIR))/reports $(or $(3),$(BUILD_DIR))/logs
	@echo "== $(1)$(if $(3),, ($(OUTLINE)))"
	@$(2) > $(or $(3),$(BUILD_DIR))/logs/$(1).log 2>&1 || { tail -n 30 $(or $(3),$(BUILD_DIR))/logs/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place review picture spares-picture routed-picture clean
.PHONY: cts route final gds views signoff hold-breakdown

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/1_synth.v

$(SYNTH_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call run_step,1_synth,BUILD_DIR=$(SYNTH_DIR) $(SYNTHESIS_RUN),$(SYNTH_DIR))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_3_pdn.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(SYNTH_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/scan.tcl $(SETTINGS)
	$(call run_step,2_1_floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_pins.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/pins.tcl $(SETTINGS)
	$(call run_step,2_2_pins,$(LAYOUT_RUN) flow/pins.tcl)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_pins.odb flow/pdn.tcl $(SETTINGS)
	$(call run_step,2_3_pdn,$(LAYOUT_RUN) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_2_detail_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_3_pdn.odb flow/place.tcl flow/scan.tcl $(SETTINGS)
	$(call run_step,3_place,$(LAYOUT_RUN) flow/place.tcl)

# Spare-cell clusters, then detailed placement
$(BUILD_DIR)/3_2_detail_place.odb: $(BUILD_DIR)/3_1_global_place.odb flow/spares.tcl $(SETTINGS)
	$(call run_step,3_2_spares,$(LAYOUT_RUN) flow/spares.tcl)

picture: runs/$(LAYOUT_NAME)_placed.png

runs/$(LAYOUT_NAME)_placed.png: $(BUILD_DIR)/3_2_detail_place.odb flow/picture.tcl
	$(call run_step,picture,DEF_FILE=$(BUILD_DIR)/3_2_detail_place.def IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/placed.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(BUILD_DIR)/placed.png $@

# The placed layout with its spare clusters highlighted
spares-picture: runs/$(LAYOUT_NAME)_spares.png

runs/$(LAYOUT_NAME)_spares.png: $(BUILD_DIR)/3_2_detail_place.odb flow/picture.tcl
	$(call run_step,spares_picture,HIGHLIGHT='spare_*' DEF_FILE=$(BUILD_DIR)/3_2_detail_place.def \
	    IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/spares.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(BUILD_DIR)/spares.png $@

# The placed layout on global routes, before the clock tree: placed timing,
# overflow and congestion map, and timing on the global routes
review: $(BUILD_DIR)/reports/review_setup.rpt

$(BUILD_DIR)/reports/review_setup.rpt: $(BUILD_DIR)/3_2_detail_place.odb flow/review.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,3_3_review,$(LAYOUT_RUN) flow/review.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_4_capture.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_2_detail_place.odb flow/cts.tcl flow/scan.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,4_cts,$(LAYOUT_RUN) flow/cts.tcl)

$(BUILD_DIR)/4_4_capture.odb: $(BUILD_DIR)/4_cts.odb flow/capture.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,4_capture,$(LAYOUT_RUN) flow/capture.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_4_capture.odb flow/route.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,5_route,$(LAYOUT_RUN) flow/route.tcl)

# ----------------------------------------------------------------------------
# Hold buffers by endpoint class
# ----------------------------------------------------------------------------

# Each hold buffer of the routed database is traced to the endpoints that it
# delays, and each endpoint's hold slack is read in every mode at both corners
# at three points: at the tree stage before its hold repair (placement
# estimates), on the global routes that the routing stage's repair reads, and
# on the routed layout's extraction, where the hold buffers' own delay is
# taken off. Capture has its own repair after the tree stage's, so its tree
# point is that stage's result. Each buffer's stage of insertion comes from
# the stage databases.
HOLD_DIR      = $(BUILD_DIR)/hold
HOLD_MODES    = hi lo shift capture
HOLD_POINTS   = tree grt routed
HOLD_SCENES   = $(foreach point,$(HOLD_POINTS),$(foreach mode,$(HOLD_MODES),$(foreach corner,SS FF, \
                    $(HOLD_DIR)/slack_$(point)_$(mode)_$(corner).tsv)))
HOLD_STAGES   = 4_3_setup_repaired 4_cts 4_4_capture 5_1_grt 5_3_eco 5_4_eco_capture
SRAM_LABELS   = u_cursor_buffer.u_macro=cursor_buffer \
                $(foreach unit,p0_eotf p1_eotf oetf,$(foreach channel,r g b,u_$(unit)_$(channel).u_macro=$(unit)_$(channel)))

hold_stage_tree       = $(if $(filter capture,$(1)),4_cts,4_3_setup_repaired)
hold_stage_grt        = 4_4_capture
hold_stage_routed     = 6_final
hold_parasitics_tree   = placement
hold_parasitics_grt    = global_route
hold_parasitics_routed = extracted
hold_word             = $(word $(2),$(subst _, ,$(1)))

hold-breakdown: $(BUILD_DIR)/reports/hold_breakdown.txt

$(HOLD_DIR)/classes.tsv: $(BUILD_DIR)/6_final.odb flow/hold_classes.tcl
	@mkdir -p $(HOLD_DIR)
	$(call run_step,hold_classes,HOLD_STAGE=6_final HOLD_CLASSES=$@ $(LAYOUT_RUN) flow/hold_classes.tcl)

$(HOLD_DIR)/slack_%.tsv: $(HOLD_DIR)/classes.tsv flow/hold_slack.tcl $(SDC_FILES)
	$(call run_step,hold_slack_$*,HOLD_MODE=$(call hold_word,$*,2) HOLD_CORNER=$(call hold_word,$*,3) \
	    HOLD_STAGE=$(call hold_stage_$(call hold_word,$*,1),$(call hold_word,$*,2)) \
	    HOLD_PARASITICS=$(hold_parasitics_$(call hold_word,$*,1)) \
	    HOLD_CLASSES=$< HOLD_SLACK=$@ $(LAYOUT_RUN) flow/hold_slack.tcl)

$(BUILD_DIR)/reports/hold_breakdown.txt: $(HOLD_DIR)/classes.tsv $(HOLD_SCENES) flow/hold_table.py
	python3 flow/hold_table.py --classes $< --slack-dir $(HOLD_DIR) \
	    --stages $(foreach stage,$(HOLD_STAGES),$(BUILD_DIR)/$(stage).def) --macros $(SRAM_LABELS) > $@.part
	mv $@.part $@
	@cat $@

# ----------------------------------------------------------------------------
# Final database and reports
# ----------------------------------------------------------------------------

MODES         = hi lo shift
CORNERS       = SS TT FF
FINAL_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD_DIR)/reports/final_$(mode)_$(corner)_summary.rpt))

final: $(FINAL_REPORTS)

# Data-path SLVT cells back to LVT where the routed slack allows
$(BUILD_DIR)/5_2_vt.odb: $(BUILD_DIR)/5_route.odb flow/vt.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,5_2_vt,$(LAYOUT_RUN) flow/vt.tcl)

# Hold on the routed layout's extraction
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_vt.odb flow/eco.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,5_3_eco,$(LAYOUT_RUN) flow/eco.tcl)

# Scan capture hold on the routed layout's extraction
$(BUILD_DIR)/5_4_eco_capture.odb: $(BUILD_DIR)/5_3_eco.odb flow/eco_capture.tcl $(SETTINGS) $(SDC_FILES)
	$(call run_step,5_4_eco_capture,$(LAYOUT_RUN) flow/eco_capture.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_4_eco_capture.odb flow/final.tcl $(SETTINGS)
	$(call run_step,6_final,$(LAYOUT_RUN) flow/final.tcl)

# Timing of one mode at one corner, each in a run of its own
$(BUILD_DIR)/reports/final_%_summary.rpt: $(BUILD_DIR)/6_final.odb flow/report.tcl $(SDC_FILES)
	$(call run_step,final_$*,REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT_RUN) flow/report.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	$(call run_step,6_gds,$(GDS_RUN) flow/gds.py)

routed-picture: runs/$(LAYOUT_NAME)_routed.png

runs/$(LAYOUT_NAME)_routed.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	$(call run_step,routed_picture,DEF_FILE=$(BUILD_DIR)/6_final.def IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/routed.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(BUILD_DIR)/routed.png $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty for each mode and corner and constraints for each mode, at the hi
# period of each grade, which ends their names (ovl_hi_SS_943.lib,
# ovl_hi_841.sdc). Each Liberty view is written by a run of its own with one
# corner loaded, and the constraints of a mode and grade in its SS run. The
# abstract has a run of its own. The kit has one set of extraction rules
# (rcx_patterns.rules), so the final layout is extracted once, every corner
# is timed with that one SPEF, and it is handed off once under the rules'
# name.
VIEWS_DIR     = $(BUILD_DIR)/views
VIEW_MODES    = hi lo shift
VIEW_PERIODS  = 943 841
VIEW_TIMING   = $(foreach period,$(VIEW_PERIODS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS), \
                    $(VIEWS_DIR)/ovl_$(mode)_$(corner)_$(period).lib)))
VIEW_SPEF     = $(VIEWS_DIR)/ovl_rcx_patterns.spef
VIEW_FILES    = $(VIEW_TIMING) $(VIEWS_DIR)/ovl.lef $(VIEWS_DIR)/ovl.v $(VIEW_SPEF) $(VIEWS_DIR)/ovl.gds

views: $(VIEW_FILES)

$(VIEWS_DIR)/ovl_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl $(SDC_FILES)
	$(call run_step,views_$*,VIEW_KIND=timing VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	    VIEW_CORNER=$(word 2,$(subst _, ,$*)) HI_PERIOD_PS=$(word 3,$(subst _, ,$*)) $(LAYOUT_RUN) flow/views.tcl)

$(VIEWS_DIR)/ovl.lef: $(BUILD_DIR)/6_final.odb flow/views.tcl
	$(call run_step,views_abstract,VIEW_KIND=abstract $(LAYOUT_RUN) flow/views.tcl)

$(VIEWS_DIR)/ovl.v: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.v $@

$(VIEW_SPEF): $(BUILD_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.spef $@

$(VIEWS_DIR)/ovl.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of the layout at each grade, each into its own folder,
# then the project's own checks on its placed layout, on every stage from
# detailed placement on and on its final layout. The chains are stitched
# again after the clock tree, so the netlist of that stage is proved equal to
# the RTL as well.
FINAL_DEF     = $(BUILD_DIR)/6_final.def
FINAL_SPEF    = $(BUILD_DIR)/6_final.spef
SIGNOFF_DIR   = build/signoff

# RELEASE=1 applies sign-off's release bars, under which nothing may be open.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

# Sign-off configurations by outline, named after the layout and the grade
SIGNOFF_CONFIGS_base    = ovl ovl_1188
SIGNOFF_CONFIGS_compact = ovl_compact ovl_compact_1188
SIGNOFF_CONFIGS         = $(SIGNOFF_CONFIGS_$(OUTLINE))
SIGNOFF_THREADS         = 7

# Each run records its peak memory, summed over its processes, and its time
# beside its folder (build/signoff/NAME.usage). The two runs of an outline go
# side by side only where their peaks in the table of measured runs leave at
# least the margin below on this machine, and one at a time otherwise, or
# where a peak has not been measured.
SIGNOFF_PEAKS           = runs/signoff_memory.tsv
SIGNOFF_MARGIN_GB       = 6

.PHONY: signoff-runs layouts all $(addprefix layout-,$(OUTLINES)) $(addprefix check-layout-,$(OUTLINES))

signoff-%:
	@mkdir -p $(SIGNOFF_DIR)
	python3 flow/measure.py --label $* --out $(SIGNOFF_DIR)/$*.usage -- \
	    $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$*

signoff-runs:
	@memory=$$(awk '/^MemTotal:/ {printf "%.1f", $$2 / 1048576}' /proc/meminfo); \
	for outline in $(OUTLINES); do \
	    case $$outline in base) set -- $(SIGNOFF_CONFIGS_base);; compact) set -- $(SIGNOFF_CONFIGS_compact);; esac; \
	    first=$$(awk -v run=$$1 '$$1 == run {print $$2}' $(SIGNOFF_PEAKS)); \
	    second=$$(awk -v run=$$2 '$$1 == run {print $$2}' $(SIGNOFF_PEAKS)); \
	    if [ -n "$$first" ] && [ -n "$$second" ] && \
	       awk -v a=$$first -v b=$$second -v m=$$memory -v k=$(SIGNOFF_MARGIN_GB) 'BEGIN {exit !(a + b + k <= m)}'; then \
	        echo "== sign-off of $$1 and $$2 side by side: peaks $$first + $$second GB, machine $$memory GB"; \
	        $(MAKE) -j 2 --output-sync=target signoff-$$1 signoff-$$2 || exit 1; \
	    else \
	        echo "== sign-off of $$1, then $$2: peaks '$$first' + '$$second' GB, machine $$memory GB"; \
	        $(MAKE) signoff-$$1 || exit 1; \
	        $(MAKE) signoff-$$2 || exit 1; \
	    fi; \
	done
	@cat $(foreach config,$(SIGNOFF_CONFIGS_base) $(SIGNOFF_CONFIGS_compact),$(SIGNOFF_DIR)/$(config).usage) | sort -u -r

# Both layouts with their views, side by side after the one synthesis, then
# the four sign-offs, then the project's own checks of the design and of
# each layout.
LAYOUT_THREADS          = 7

layouts: synth
	$(MAKE) -j 2 --output-sync=target $(addprefix layout-,$(OUTLINES))

$(addprefix layout-,$(OUTLINES)): layout-%:
	$(MAKE) OUTLINE=$* THREADS=$(LAYOUT_THREADS) final gds views

all: layouts

# The checks of the design build the kit's cell models that both layouts'
# checks share, so they run first, and the two layouts' checks then go side
# by side.
CHECK_THREADS           = 4

$(addprefix check-layout-,$(OUTLINES)): check-layout-%:
	$(MAKE) OUTLINE=$* THREADS=$(CHECK_THREADS) check-layout

signoff: layouts
	$(MAKE) signoff-runs
	$(MAKE) check-design
	$(MAKE) -j 2 --output-sync=target $(addprefix check-layout-,$(OUTLINES))

clean:
	rm -rf $(BUILD_DIR)

.DEFAULT_GOAL := all
