# ============================================================================
# sim.mk  Simulator command lines of the project's own checks
# ============================================================================

SIMULATOR  = poppy
SIM_SEED   = 1

# Four-state simulation with the cells' timing left out
# $(call simulate,TOP,INCLUDE_FOLDERS,FILES,PLUSARGS)
simulate   = $(SIMULATOR) sim -nospecify --seed $(SIM_SEED) $(addprefix -I ,$(2)) --top $(1) $(3) $(4)
