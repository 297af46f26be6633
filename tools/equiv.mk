# ============================================================================
# equiv.mk  Equivalence of a stage netlist with the RTL
# ============================================================================

EQUIVALENCE     = eqcheck
EQUIV_DIR       = build/equiv/$(LAYOUT_NAME)
EQUIV_DATABASE  = $(BUILD_DIR)/3_2_detail_place.odb
EQUIV_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

EQUIV_LIBERTY   = $(foreach vt,LVT SLVT, \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                  $(EQUIV_LIB_DIR)/fakeram_256x128.lib \
                  $(EQUIV_LIB_DIR)/fakeram7_64x256.lib

empty           :=
space           := $(empty) $(empty)
comma           := ,
EQUIV_LIB_LIST  = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

.PHONY: equiv

# This file may be read before the flow's variables and targets, so the
# stage database is named in a second expansion and the default goal is
# left to the next target defined.
.SECONDEXPANSION:
equiv_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Stage netlist against the RTL
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
equiv: $$(EQUIV_DATABASE)
	@echo "== equiv"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@EQUIV_DATABASE=$(EQUIV_DATABASE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	    $(LAYOUT_RUN) tools/equiv/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	@cp -r $(SYNTH_DIR)/1_stages $(EQUIV_DIR)/in/stages
	@sed "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" tools/equiv/ovl.yaml > $(EQUIV_DIR)/ovl.yaml
	@cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIVALENCE) --config ovl.yaml > run.log 2>&1; \
	    status=$$?; \
	    grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	    if [ $$status -ne 0 ]; then tail -n 20 run.log; echo "equiv: exit $$status"; exit 1; fi

.DEFAULT_GOAL := $(equiv_default_goal)
