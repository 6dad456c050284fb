# ============================================================================
# tools.mk  Commands of the site's synthesis, layout, simulation and proof tools
# ============================================================================

# Threads for every tool, pinned so that runs repeat
THREADS        ?= 4

# Synthesis (tools/synth.tcl reads its words from the environment)
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_RUN       = gatesyn $(SYNTH_SCRIPT)

# Floorplan to finish: OpenROAD commands and Tcl, one stage script a run
PNR_RUN         = laypnr -threads $(THREADS) -no_splash -exit

# Settings of the router's own, sourced by the top's floorplan stage
ROUTER_TOP_HOOK = tools/router_top.tcl

# Estimates from the extraction rules, sourced by every top stage
ESTIMATE_HOOK   = tools/estimates.tcl

# Simulation and equivalence
SIM_RUN         = poppy
EQUIV_RUN       = eqcheck

# Versions for tools/README.rst
TOOL_VERSIONS   = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
