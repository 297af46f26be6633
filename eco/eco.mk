# ============================================================================
# eco.mk  Patched sources and layout of ECO 1
# ============================================================================

ECO_DIR       = build/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_SYNTH     = $(ECO_DIR)/synth
ECO_FLOW      = $(ECO_DIR)/flow
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_REPORTS   = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/final_$(mode)_$(corner)_summary.rpt))
ECO_VIEWS     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(ECO_FLOW)/views/ovl_$(mode)_$(corner).lib)) \
                $(ECO_FLOW)/views/ovl.gds

.PHONY: eco-src eco-synth eco-layout eco-final eco-gds eco-views eco-picture eco-bench eco-checks eco-signoff

# Each ECO step keeps its log in the ECO's own folder.
define eco_step
	@mkdir -p $(ECO_FLOW)/logs
	@echo "== eco $(1)"
	@$(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The locked RTL, model, bench and cases are copied and patched, so the base
# keeps building from the files as they stand.
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/sim/*.v tb/* model/*.py) $(shell find tests/cases -type f)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests model $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "== apply $$patch_file"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Patched RTL synthesized again
# ----------------------------------------------------------------------------

# Sign-off proves the ECO netlist against this netlist and the patched RTL.
eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_SRC)/patched $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)/reports
	$(call eco_step,synth,BUILD_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" $(SYNTHESIS_RUN))

# ----------------------------------------------------------------------------
# Metal-only change on the base
# ----------------------------------------------------------------------------

eco-layout: $(ECO_FLOW)/6_final.odb

# Netlist edit on the base's final database, by query with the nearest spares
$(ECO_FLOW)/7_1_patched.odb: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.tsv eco/apply.tcl $(SETTINGS)
	$(call eco_step,7_1_apply,ECO_FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) eco/apply.tcl)

# Touched nets routed in a scratch session that holds every other net
$(ECO_FLOW)/7_2_scratch.def: $(ECO_FLOW)/7_1_patched.odb eco/route.tcl $(SETTINGS)
	$(call eco_step,7_2_route,ECO_FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) eco/route.tcl)

$(ECO_FLOW)/7_3_spliced.def: $(ECO_FLOW)/7_2_scratch.def eco/splice.py
	$(call eco_step,7_3_splice,python3 eco/splice.py $(ECO_FLOW)/7_1_patched.def $< $(ECO_FLOW)/touched_nets.txt $@)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/7_3_spliced.def eco/finish.tcl $(SETTINGS)
	$(call eco_step,7_4_finish,ECO_FLOW_DIR=$(ECO_FLOW) $(LAYOUT_RUN) eco/finish.tcl)

# ----------------------------------------------------------------------------
# Reports, GDS, views and picture of the ECO layout
# ----------------------------------------------------------------------------

eco-final: $(ECO_REPORTS)

$(ECO_FLOW)/reports/final_%_summary.rpt: $(ECO_FLOW)/6_final.odb flow/report.tcl $(SDC_FILES)
	$(call eco_step,final_$*,BUILD_DIR=$(ECO_FLOW) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	    REPORT_CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT_RUN) flow/report.tcl)

eco-gds: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/gds.py
	$(call eco_step,6_gds,BUILD_DIR=$(ECO_FLOW) $(GDS_RUN) flow/gds.py)

eco-views: $(ECO_VIEWS)

$(ECO_FLOW)/views/ovl_%.lib: $(ECO_FLOW)/6_final.odb flow/views.tcl $(SDC_FILES)
	$(call eco_step,views_$*,BUILD_DIR=$(ECO_FLOW) VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	    VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT_RUN) flow/views.tcl)

$(ECO_FLOW)/views/ovl.gds: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(ECO_FLOW)/views
	cp $< $@

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

# The patched testbench on the patched RTL, as integration runs it
eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/ovl_eco.toml --only design,bench --out $(ECO_DIR)/bench

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------

# The spare rules hold for the spares that the ECO left unused, and the chain
# table, netlist and views are the ECO layout's own.
ECO_CHECKS    = $(ECO_DIR)/checks
ECO_USED      = $(ECO_FLOW)/spares_used.tsv
ECO_CHAINS    = $(ECO_FLOW)/scan_chains.tsv
ECO_SETTINGS  = CHECK_DIR=$(ECO_CHECKS) USED_SPARES=$(ECO_USED) SPARE_CHAINS=$(ECO_CHAINS)

eco-checks: $(ECO_FLOW)/6_final.odb $(ECO_VIEWS)
	$(MAKE) check-floorplan PLACED_DEF=$(ECO_FLOW)/6_final.def $(ECO_SETTINGS)
	$(MAKE) check-cells PLACED_DEF=$(ECO_FLOW)/6_final.def $(ECO_SETTINGS)
	$(MAKE) check-clocks CLOCK_DEF=$(ECO_FLOW)/6_final.def CLOCK_SPEF=$(ECO_FLOW)/6_final.spef $(ECO_SETTINGS)
	$(MAKE) check-capture CAPTURE_DEF=$(ECO_FLOW)/6_final.def CAPTURE_SPEF=$(ECO_FLOW)/6_final.spef $(ECO_SETTINGS)
	$(MAKE) check-views FINAL_DEF=$(ECO_FLOW)/6_final.def VIEWS_DIR=$(ECO_FLOW)/views $(ECO_SETTINGS)
	$(MAKE) sim_scan_shift SCAN_DB=$(ECO_FLOW)/6_final.odb SCAN_TABLE=$(ECO_CHAINS) SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) sim_switching SIM_RTL_DIR=$(ECO_SRC)/rtl SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) power-lo power-idle POWER_DIR=$(ECO_FLOW) POWER_OUT=$(ECO_DIR)/power \
	    POWER_BENCH=$(ECO_SRC)/tb/ovl_tb.sv POWER_CASES=$(ECO_SRC)/tests/cases \
	    POWER_BENCH_ARGS=+case_dir=$(ECO_SRC)/tests/cases

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

# The rerouted nets must be exactly those that the script lists as touched,
# whose count the configuration holds as a goal.
eco-signoff: eco-gds eco-views eco-final eco-synth
	@listed=$$(wc -l < $(ECO_FLOW)/touched_nets.txt); \
	    goal=$$(sed -n '/figure = "nets_rerouted"/,/^max/s/^max *= *//p' signoff/ovl_eco.toml); \
	    if [ "$$listed" != "$$goal" ]; then \
	        echo "eco: $$listed nets touched, the configuration's goal is $$goal"; exit 1; \
	    fi
	$(SIGNOFF) run signoff/ovl_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The placed base with its spare clusters, and the ECO layout with the spares
# that it used
eco-picture: runs/ovl_spares.png runs/ovl_eco.png

runs/ovl_spares.png: $(BUILD_DIR)/3_2_detail_place.odb flow/picture.tcl
	$(call run_step,spares_picture,HIGHLIGHT='spare_*' DEF_FILE=$(BUILD_DIR)/3_2_detail_place.def \
	    IMAGE_FILE=$(CURDIR)/$(BUILD_DIR)/spares.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(BUILD_DIR)/spares.png $@

runs/ovl_eco.png: $(ECO_FLOW)/6_final.odb flow/picture.tcl
	$(call eco_step,eco_picture,HIGHLIGHT="$$(tail -n +2 $(ECO_USED) | cut -f1 | tr '\n' ' ')" \
	    DEF_FILE=$(ECO_FLOW)/6_final.def IMAGE_FILE=$(CURDIR)/$(ECO_FLOW)/eco.png $(PICTURE_RUN) flow/picture.tcl)
	$(PICTURE_SCALE) $(ECO_FLOW)/eco.png $@
