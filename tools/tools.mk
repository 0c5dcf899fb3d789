# Tools of the flow, by step

# synthesis: gatesyn runs tools/synth.tcl, set up by SYNTH_* variables
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Tile synthesis aims at 85% of the period and derates its paths by another
# 5%. Placement timed at the sign-off aim lost about 100 ps against the
# synthesis estimate, mostly on RVT gates of the correction path, and an aim
# of 95% left it 60 ps short.
# A build's settings file may give another aim (tile_synth_aim).
TILE_SYNTH_EFFORT := high
TILE_SYNTH_FIGURES = derate 0.05 aim $(call grade_setting,tile_synth_aim)

# layout: laypnr runs the OpenROAD Tcl of flow/
ROUTER := laypnr
router_flags = -threads $(1) -no_splash -exit
ROUTER_FLAGS = $(call router_flags,$(THREADS))
ROUTER_RUN = $(ROUTER) $(ROUTER_FLAGS)
ROUTER_LONG_RUN = $(ROUTER) $(call router_flags,$(LONG_THREADS))
ROUTER_HOOKS := tools/router_hooks.tcl

# equivalence: gatesyn writes the reference, eqcheck proves the netlist
EQCHECK := eqcheck
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_RUN = EQCHECK=$(EQCHECK) sh $(EQUIV_SCRIPT)

# ------------------------------------------------------------------
# simulation: poppy runs the scan and reset benches of flow/checks.mk
# ------------------------------------------------------------------

SIM := poppy

# $(1) top module, $(2) threads. Four states, every variable starting unknown.
sim_run = $(SIM) sim --threads $(2) --build-threads $(2) --top $(1)

# Netlists run from X on the kit's cell models, with no timing
SIM_NETLIST_FLAGS := -nospecify
