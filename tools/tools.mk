# Tools of the flow and their command lines. Every stage script is plain
# OpenROAD Tcl or a Tcl synthesis script, so a change of tools stays here.

THREADS := 8

# Each run is pinned to its own set of cores; a second run beside it takes
# another set (make CPUS=8-15).
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(PIN) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Placement and routing
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
PNR_RUN = $(PIN) $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# Pictures: the layout tool draws none, so OpenROAD reads the stage DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash -no_init -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Log lines that mean a constraint named nothing or was dropped
SYNTH_UNMATCHED := \[SDC-002\]

# Log lines with the synthesis result and a clock missed by over 15%
SYNTH_RELAXED := FLOW-04[02]
PNR_UNMATCHED := STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]|STA-3294

# Pictures go into runs/ shrunk to a few colours, with the marks of an ECO's
# cells drawn on first where a file of draw commands is given
IMAGE_SHRINK = magick $(1) $(if $(3),-draw "$$(cat $(3))") -resize 600x -colors 16 $(2)

# Four-state simulation for the project checks
SIM_RUN = $(SIM_TOOL) sim

# Two-state random start of one module's state, for seed $(1)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Cell models for netlist simulation, from the functions in the kit's Liberty
CELL_MODELS = yosys -q -p 'read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)'

# Netlist simulation; the generated cell models carry no time unit
SIM_NETLIST_RUN = $(SIM_RUN) --timescale 1ns/1ps --threads $(THREADS)

# Synthesis of the pair around the hardened block
PAIR_SYNTH_SCRIPT := tools/synth_pair.tcl
PAIR_SYNTH_RUN = $(PIN) $(SYNTH_TOOL) $(PAIR_SYNTH_SCRIPT)

# Static timing from a netlist, for the hand-off SDC and its check
STA_TOOL := sta
STA_VERSION := $(shell $(STA_TOOL) -version 2>/dev/null | head -1)
STA_RUN = $(PIN) $(STA_TOOL) -no_splash -no_init -threads $(THREADS) -exit
