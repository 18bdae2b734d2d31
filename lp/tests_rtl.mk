# RTL checks of revision lp

# Two syntheses of the lp RTL with different rules for the values that the
# RTL leaves open must give netlists equal register by register. The same
# pair on the eco1 RTL, which reads past the end of its arrays, must differ.
include tools/equiv_settings.mk

# The checker refuses links, so the folder is named by its real path
DEFINED_READS_OUT = $(realpath build)/$(notdir $(CHECK_OUT))/defined_reads
DEFINED_READS_DESIGN := $(if $(LP_BASED),$(DESIGN_FILE),designs/pastelle_sa_lp.json)

.PHONY: check-defined-reads-lp

# Both syntheses and their proof for one RTL: name $(1), design file $(2)
defined_reads_pair = mkdir -p $(DEFINED_READS_OUT)/$(1) && \
  python3 -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))' > $(DEFINED_READS_OUT)/$(1)/sources.txt && \
  $(call synth_setting,$(DEFINED_READS_OUT)/$(1)/a,$(DEFINED_READS_OUT)/$(1)/sources.txt,$(SETTING_UNDEFINED_A)) && \
  $(call synth_setting,$(DEFINED_READS_OUT)/$(1)/b,$(DEFINED_READS_OUT)/$(1)/sources.txt,$(SETTING_UNDEFINED_B)) && \
  $(call equiv_settings_run,$(DEFINED_READS_OUT)/$(1))

check-defined-reads-lp: $(LP_RTL)/patched $(ECO_RTL)/patched
	@test "$(TOP)" = pastelle_sa || { echo "$@: FAIL, top is '$(TOP)'"; exit 1; }
	@test -n "$(realpath build)" || { echo "$@: FAIL, no build folder"; exit 1; }
	@rm -rf $(DEFINED_READS_OUT)
	@$(call defined_reads_pair,lp,$(DEFINED_READS_DESIGN))
	@status=$$(cat $(DEFINED_READS_OUT)/lp/equiv/exit); \
	  if [ "$$status" = 0 ] && grep -q '^points that differ: 0,' $(DEFINED_READS_OUT)/lp/equiv/points.txt; then \
	    echo "defined reads, lp: PASS, $(SETTING_UNDEFINED_A) and $(SETTING_UNDEFINED_B) give equal netlists"; \
	  else cat $(DEFINED_READS_OUT)/lp/equiv/points.txt 2>/dev/null; \
	    echo "defined reads, lp: FAIL (exit $$status), the netlists differ or no answer"; exit 1; fi
	@$(call defined_reads_pair,eco1,designs/pastelle_sa_eco1.json)
	@status=$$(cat $(DEFINED_READS_OUT)/eco1/equiv/exit); \
	  if [ "$$status" = 1 ] && grep -q '^points that differ: [1-9]' $(DEFINED_READS_OUT)/eco1/equiv/points.txt; then \
	    cat $(DEFINED_READS_OUT)/eco1/equiv/points.txt; \
	    echo "defined reads, eco1: FAIL as it must, the netlists differ"; \
	  else echo "defined reads, eco1: exit $$status, where a difference was due"; exit 1; fi
