# SYNTHESIS
# gatesyn runs the synthesis script; its version goes into each stage's stamp.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# laypnr runs the flow's OpenROAD Tcl stage scripts.
PNR_VERSION := $(shell laypnr -version 2>/dev/null | tail -1)
PLACE_ROUTE = laypnr -exit

# EQUIVALENCE
# gatesyn writes the RTL reference and eqcheck proves the netlist against it.
EQUIVALENCE = tools/equivalence.sh

# SIMULATION
SIMULATE = poppy
# The scan shift and reset checks run their generated benches through this wrapper.
SIMULATE_NETLIST = tools/netlist_sim.sh

# BENCH RUNS OUTSIDE SIGN-OFF
# The project's own checks run single bench runs in Poppy through this wrapper.
BENCH_SIMULATE = tools/bench_sim.sh
