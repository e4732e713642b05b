# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: tools/synth.tcl, set up by the SYNTH_* variables of the environment
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION = gatesyn --version

# Warnings of the synthesis log that mean an SDC command failed or matched nothing
SYNTH_SDC_WARNINGS = ^Warning: \[SDC-

# Place and route, as OPENROAD_EXE of OpenROAD-flow-scripts, and for scripts on its databases
PNR_EXE = /usr/local/bin/laypnr
PNR_SCRIPT = $(PNR_EXE) -exit -no_init

# Options of the layout tool's own for the flow's stages: the clock tree's skew bound (time units) and the
# detailed router's time limit (seconds)
pnr_cts_args = -max_skew $(1)
pnr_route_args = -droute_time_limit $(1) -verbose 1

# Hook of the top's routing stage: setup and hold repair on extracted wires, with the layout tool's own command
export TOP_ROUTE_REPAIR_TCL := $(abspath $(TOOLS_DIR))/route_repair.tcl

# Hook of the top's first ECO round: setup repair on the routed wires, with the layout tool's own command
ECO_ROUTED_REPAIR_TCL := $(abspath $(TOOLS_DIR))/eco_routed_repair.tcl

# Simulation
SIMULATE = poppy sim

# Equivalence of a layout netlist with the RTL: tools/equivalence.sh with the job tools/eqcheck/NAME.yaml
EQUIVALENCE_RUN = $(TOOLS_DIR)/equivalence.sh
EQUIVALENCE_JOBS = $(TOOLS_DIR)/eqcheck
