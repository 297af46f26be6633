# ============================================================================
# Makefile  Implementation flow of ovl
# ============================================================================

include tools/flow.mk

DESIGN        = ovl
BUILD_DIR     = build/flow/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES     = $(wildcard rtl/*.sv)
SDC_FILE      = constraints/ovl_hi.sdc
SDC_FILES     = $(wildcard constraints/*.sdc)
SETTINGS      = flow/settings.tcl

export PLATFORM_DIR BUILD_DIR RTL_FILES SDC_FILE THREADS

# Each step keeps its log beside its results and fails with its last lines.
define run_step
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@echo "== $(1)"
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place picture clean
.PHONY: cts route final gds views signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call run_step,1_synth,$(SYNTHESIS_RUN))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_3_pdn.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/scan.tcl $(SETTINGS)
	$(call run_step,2_1_floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_pins.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/pins.tcl $(SETTINGS)
	$(call run_step,2_2_pins,$(LAYOUT_RUN) flow/pins.tcl)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_pins.odb flow/pdn.tcl $(SETTINGS)
	$(call run_step,2_3_pdn,$(LAYOUT_RUN) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_2_detail_place.odb

$(BUILD_DIR)/3_2_detail_place.odb: $(BUILD_DIR)/2_3_pdn.odb flow/place.tcl flow/scan.tcl $(SETTINGS)
	$(call run_step,3_place,$(LAYOUT_RUN) flow/place.tcl)

picture: runs/ovl_placed.png

runs/ovl_placed.png: $(BUILD_DIR)/3_2_detail_place.odb flow/picture.tcl
	$(call run_step,picture,DEF_FILE=$(BUILD_DIR)/3_2_detail_place.def IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/placed.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(BUILD_DIR)/placed.png $@

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

cts route final gds views signoff:
	@echo "make $@: this stage of the flow is not written yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD_DIR)
