# ============================================================================
# sim.mk  Simulator command lines of the project's own checks
# ============================================================================

SIMULATOR  = poppy
SIM_SEED   = 1

# Four-state simulation with the cells' timing left out
# $(call simulate,TOP,INCLUDE_FOLDERS,FILES,PLUSARGS)
simulate   = $(SIMULATOR) sim -nospecify --seed $(SIM_SEED) $(addprefix -I ,$(2)) --top $(1) $(3) $(4)

# Gate-level runs of a routed netlist, on a capped number of threads
# $(call simulate_netlist,TOP,INCLUDE_FOLDERS,FILES,PLUSARGS)
SIM_THREADS      = 4
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4)) --threads $(SIM_THREADS)

# Parameter of the top module
# $(call sim_parameter,NAME=VALUE)
sim_parameter    = -G $(1)
