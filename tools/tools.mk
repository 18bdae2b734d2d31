# Tools of the flow and their command lines. Every stage script is plain
# OpenROAD Tcl or a Tcl synthesis script, so a change of tools stays here.

THREADS := 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Placement and routing
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
PNR_RUN = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# Pictures: the layout tool draws none, so OpenROAD reads the stage DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Log lines that mean a constraint named nothing or was dropped
SYNTH_UNMATCHED := \[SDC-002\]

# Log lines with the synthesis result and a clock missed by over 15%
SYNTH_RELAXED := FLOW-04[02]
PNR_UNMATCHED := STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]|STA-3294

# Pictures go into runs/ shrunk to a few colours
IMAGE_SHRINK = magick $(1) -resize 600x -colors 16 $(2)
