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
ifeq ($(REVISION),lp)
$(BUILD)/stamps/synth $(PAIR_BUILD)/stamps/synth: $(LP_RTL)/patched
endif

include lp/tests.mk
include lp/tests_spares.mk
include lp/tests_rtl.mk
