# ============================================================================
# flow.mk  Tools of the implementation flow and their commands
# ============================================================================

THREADS        = 8

# Synthesis
SYNTHESIS      = gatesyn
SYNTHESIS_RUN  = $(SYNTHESIS) tools/synth.tcl

# Floorplan, placement and routing, with the repair options of the layout
# tool's own that flow/settings.tcl takes from the hook file
LAYOUT         = laypnr
LAYOUT_HOOKS   = $(CURDIR)/tools/layout_hooks.tcl
LAYOUT_RUN     = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# GDS merge with KLayout's Python module
GDS_RUN        = $(PYTHON_EXE)

# Pictures
PICTURE        = openroad
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit
PICTURE_SCALE  = convert -resize 1000x -colors 64

# Power reports, on fewer threads than the flow
POWER_THREADS  = 4
POWER_RUN      = $(LAYOUT) -no_init -no_splash -threads $(POWER_THREADS) -exit

# Sign-off
SIGNOFF        = signoff

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A second synthesis of the same design, whose cells carry the names of their
# units, and its table against the flat run. The table is written straight
# into doc/. The flow's variables are set after this file is read, so they are
# named in a second expansion, and the default goal is left to the next target
# defined.
UNITS_DIR            = build/units
UNITS_REPORT_DIR     = $(UNITS_DIR)/reports
UNITS_TABLE          = doc/cells_by_unit.rst
SYNTHESIS_UNITS_RUN  = $(SYNTHESIS) tools/synth_units.tcl

.PHONY: synth-units

.SECONDEXPANSION:
flow_default_goal := $(.DEFAULT_GOAL)

synth-units: $(UNITS_TABLE)

# A constraint that matches nothing (SDC-002) fails the run, because the
# kept modules would then time another design than the flow's.
$(UNITS_TABLE): $$(RTL_FILES) $$(SDC_FILES) $$(SYNTH_DIR)/1_synth.v \
                tools/synth_units.tcl tools/cells_by_unit.py
	@mkdir -p $(UNITS_REPORT_DIR)
	@echo "== synth_units"
	@UNITS_DIR=$(UNITS_DIR) $(SYNTHESIS_UNITS_RUN) > $(UNITS_DIR)/synth_units.log 2>&1 \
	    || { tail -n 30 $(UNITS_DIR)/synth_units.log; exit 1; }
	@if grep 'SDC-002' $(UNITS_DIR)/synth_units.log; then exit 1; fi
	@python3 tools/cells_by_unit.py $(UNITS_REPORT_DIR)/synth_cells.tsv \
	    $(UNITS_REPORT_DIR)/synth_cells.txt $(UNITS_REPORT_DIR)/synth_results.txt \
	    $(SYNTH_DIR)/reports/synth_cells.txt $@

.DEFAULT_GOAL := $(flow_default_goal)
