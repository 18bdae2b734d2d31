# Speed grades. GRADE (make GRADE=1200 ...) names the block and the pair, their
# design files, build folders and flow settings; the clk period comes from the
# block's design file. The 1.067 GHz grade is built exactly as release 1.0.1.

GRADE ?= 1067
GRADES := 1067 1200

ifeq ($(GRADE),1067)
GRADE_SUFFIX :=
PAIR_DESIGN_FILE := design.json
else ifeq ($(GRADE),1200)
GRADE_SUFFIX := _1200
PAIR_DESIGN_FILE := designs/pastelle_pair_1200.json
else
$(error GRADE is one of $(GRADES), not '$(GRADE)')
endif

# Revisions. REVISION=eco1 selects the functional ECO of release 1.2 on top
# of the grade's release build (eco/eco.mk): levels, design files and build
# folders of their own, started from the release's routed database. The
# hand-off keeps the grade's cell name (HANDOFF_CELL).
# REVISION=lp selects release 1.3's revision of the 1.067 GHz block, built for
# power (lp/lp.mk): the eco1 function laid out anew from its own synthesis.
# REVISION=compact selects release 1.4's area derivative of lp: the lp RTL in
# a smaller outline (compact/compact.mk), handed off as its own cell.
REVISION ?=
REVISIONS := eco1 lp compact

ifeq ($(REVISION),)
REVISION_SUFFIX :=
else ifeq ($(REVISION),eco1)
REVISION_SUFFIX := _eco1
PAIR_DESIGN_FILE := designs/pastelle_pair$(GRADE_SUFFIX)_eco1.json
else ifeq ($(REVISION),lp)
ifneq ($(GRADE),1067)
$(error REVISION=lp is a revision of the 1.067 GHz grade only)
endif
REVISION_SUFFIX := _lp
PAIR_DESIGN_FILE := designs/pastelle_pair_lp.json
REVISION_SETTINGS := lp/settings.tcl
REVISION_PAIR_SETTINGS := flow/pair/settings_lp.tcl
else ifeq ($(REVISION),compact)
ifneq ($(GRADE),1067)
$(error REVISION=compact is a revision of the 1.067 GHz grade only)
endif
REVISION_SUFFIX := _compact
PAIR_DESIGN_FILE := designs/pastelle_pair_compact.json
REVISION_SETTINGS := compact/settings.tcl
REVISION_PAIR_SETTINGS := flow/pair/settings_compact.tcl
else
$(error REVISION is empty or one of $(REVISIONS), not '$(REVISION)')
endif

# Revisions built from the lp RTL and laid out by lp's stages
LP_BASED := $(filter lp compact,$(REVISION))

RELEASE_DESIGN := pastelle_sa$(GRADE_SUFFIX)
DESIGN := pastelle_sa$(GRADE_SUFFIX)$(REVISION_SUFFIX)
HANDOFF_CELL := $(if $(filter compact,$(REVISION)),$(DESIGN),$(RELEASE_DESIGN))
ifeq ($(REVISION),eco1)
TARGET_DEF := build/$(DESIGN)/3_repair_shift.def
FLOORPLAN_BUILD := build/$(RELEASE_DESIGN)
endif
PAIR := pastelle_pair$(GRADE_SUFFIX)$(REVISION_SUFFIX)
DESIGN_FILE := designs/$(DESIGN).json
SETTINGS := $(or $(REVISION_SETTINGS),flow/settings$(GRADE_SUFFIX).tcl)
PAIR_SETTINGS := $(or $(REVISION_PAIR_SETTINGS),flow/pair/settings$(GRADE_SUFFIX).tcl)

# Module names stay those of the RTL at both grades; the hand-off of the
# 1.2 GHz grade names its cell pastelle_sa_1200 (flow/handoff.mk).
json_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(1)")); print($(2))')
TOP := $(call json_field,$(DESIGN_FILE),d["top"])
PAIR_TOP := $(call json_field,$(PAIR_DESIGN_FILE),d["top"])

# clk period in ps from the design file's period_ns, for the SDC (constraints
# read CLK_PERIOD_PS, as sign-off's [[mode]] vars give it)
CLK_PERIOD_PS := $(call json_field,$(DESIGN_FILE),"%g" % round(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk") * 1000, 3))
PAIR_CLK_PERIOD_PS := $(call json_field,$(PAIR_DESIGN_FILE),"%g" % round(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk") * 1000, 3))
ifneq ($(CLK_PERIOD_PS),$(PAIR_CLK_PERIOD_PS))
$(error $(DESIGN_FILE) gives clk $(CLK_PERIOD_PS) ps and $(PAIR_DESIGN_FILE) $(PAIR_CLK_PERIOD_PS) ps)
endif
export CLK_PERIOD_PS
