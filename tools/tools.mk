# versions in use
SYNTH_VERSION = gatesyn 0.19.0
PNR_VERSION = 0.25.0 laypnr
SIM_VERSION = poppy 2026-12-14
EQUIV_VERSION = eqcheck 0.14.0

# synthesis: tools/synth.tcl OUT_DIR, from the project's root
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route: a flow/ script with OpenROAD commands
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads 8
# per-net layer range for the metal ECO's rerouted nets
NET_LAYERS_HOOK = tools/net_layers.tcl

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck

# the installed tools must be the versions above
.PHONY: tool-versions
tool-versions:
	@test "$$($(SYNTH) --version | cut -d' ' -f1-2)" = "$(SYNTH_VERSION)" || (echo "synthesis is not $(SYNTH_VERSION)"; exit 1)
	@test "$$($(PNR) -version | cut -d' ' -f1-2)" = "$(PNR_VERSION)" || (echo "place and route is not $(PNR_VERSION)"; exit 1)
	@test "$$($(SIM) --version | cut -d' ' -f1-2)" = "$(SIM_VERSION)" || (echo "simulation is not $(SIM_VERSION)"; exit 1)
	@test "$$($(EQUIV) --version | cut -d' ' -f1-2)" = "$(EQUIV_VERSION)" || (echo "equivalence is not $(EQUIV_VERSION)"; exit 1)
	@echo "tool versions match tools/tools.mk"

# four-state runs of the testbench: tools/four_state.sh OUT_DIR [RTL_ROOT]
FOUR_STATE_RUN = tools/four_state.sh
