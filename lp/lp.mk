# Revision lp (release 1.3): the 1.067 GHz block built for power. rtl/ stays
# release 1.1's; the lp levels read a copy with eco/preload.patch and the
# revision's own patches applied, each patch opening with its reason.

LP_RTL_DIR := build/lp
LP_RTL := $(LP_RTL_DIR)/rtl
LP_RTL_PATCHES := eco/preload.patch lp/memory_clock_gates.patch lp/defined_reads.patch

.PHONY: lp-rtl
lp-rtl: $(LP_RTL)/patched

# The copy is made anew whenever rtl/ or a patch changes
$(LP_RTL)/patched: $(wildcard rtl/*.sv) $(LP_RTL_PATCHES)
	rm -rf $(LP_RTL) && mkdir -p $(LP_RTL)
	cp rtl/*.sv $(LP_RTL)/
	for patch in $(LP_RTL_PATCHES); do patch -s -p1 -d $(LP_RTL_DIR) < $$patch || exit 1; done
	@! ls $(LP_RTL)/*.orig $(LP_RTL)/*.rej 2>/dev/null | grep . || { echo "lp-rtl: a patch did not apply cleanly"; exit 1; }
	sha256sum $(LP_RTL)/*.sv > $@

$(filter $(LP_RTL)/%,$(SOURCES) $(PAIR_RTL_FILES)): $(LP_RTL)/patched

# Synthesis of the block and the pair stamps the copy, so it must stand first
ifneq ($(LP_BASED),)
$(BUILD)/stamps/synth $(PAIR_BUILD)/stamps/synth: $(LP_RTL)/patched
endif

include lp/tests.mk
include lp/tests_spares.mk
include lp/tests_rtl.mk

# Memory clock gates at placement, after the tree and on the final block:
# every enable must meet, at placement with the gate's clock taken early by
# memory_gate_margin. The same report at placement with 600 ps held back,
# more than any enable has, must fail.
LP_GATES_OUT := $(CHECK_OUT)/gates
gate_report = STAGE_INPUT=$(BUILD)/$(1).odb STAGE_SDC=constraints/func.sdc STAGE_CORNERS="slow fast" $(2) $(PNR_RUN) lp/gate_report.tcl

.PHONY: check-gates-lp
check-gates-lp: check-lp-revision
	$(call need_files,$(BUILD)/5_place.odb $(BUILD)/6_cts.odb $(BUILD)/8_final.odb $(BUILD)/8_final.spef)
	@mkdir -p $(LP_GATES_OUT)
	@for stage in 5_place 6_cts 8_final; do \
	  $(call gate_report,$$stage) > $(LP_GATES_OUT)/$$stage.log 2>&1 || { grep -iE 'error' $(LP_GATES_OUT)/$$stage.log; exit 1; }; \
	done
	@grep -h '^GATE' $(LP_GATES_OUT)/5_place.log | head -1 > $(LP_GATES_OUT)/gates.txt
	@grep -h '^GATE [0-9]' $(LP_GATES_OUT)/5_place.log $(LP_GATES_OUT)/6_cts.log $(LP_GATES_OUT)/8_final.log >> $(LP_GATES_OUT)/gates.txt
	@cat $(LP_GATES_OUT)/gates.txt
	@test $$(grep -c '^GATE [0-9]' $(LP_GATES_OUT)/gates.txt) -eq 24 || { echo "check-gates-lp: FAIL, expected 8 gates at 3 stages"; exit 1; }
	@awk '/^GATE [0-9]/ && ($$4 < 0 || $$5 < 0) { print "check-gates-lp: FAIL, enable of " $$3 " misses at " $$2; bad = 1 } END { exit bad }' $(LP_GATES_OUT)/gates.txt
	@awk '/^GATE 8_final/ && $$11 < 0 { print "check-gates-lp: FAIL, hold at the macro behind " $$3 " misses"; bad = 1 } END { exit bad }' $(LP_GATES_OUT)/gates.txt
	@$(call gate_report,5_place,MEMORY_GATE_MARGIN=600) > $(LP_GATES_OUT)/bad.log 2>&1
	@awk '/^GATE [0-9]/ && $$4 < 0 { found = 1 } END { exit !found }' $(LP_GATES_OUT)/bad.log || \
	  { echo "check-gates-lp passed enables with 600 ps held back"; exit 1; }
	@echo "memory gate check: every enable meets at placement with $$(grep -m1 -o 'memory_gate_margin [0-9]*' lp/settings.tcl | cut -d' ' -f2) ps held back, after the tree and on the final block, hold at the macros meets on the final block, and the check fails with 600 ps held back"
