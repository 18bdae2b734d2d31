# Spare cells of the routed lp block, and a copy with one group taken out.
# The grid and limits are those of lp/spares.tcl.

SPARES_OUT := $(CHECK_OUT)/spares
SPARES_RULE := --columns 7 --rows 14 --least-fill 0.2 --distance 20 --share 0.8 1.6
SPARES_CHECK = $(PIN) python3 lp/check_spares.py --lef $(GDS_LEFS) $(SPARES_RULE) --def

.PHONY: check-spares-lp
check-spares-lp:
ifeq ($(LP_BASED),)
	@echo "$@: FAIL, the check reads an lp or compact layout and runs with REVISION=lp or REVISION=compact"; exit 1
endif
	$(call need_files,$(FINAL_DEF))
	@mkdir -p $(SPARES_OUT)
	$(SPARES_CHECK) $(FINAL_DEF) > $(SPARES_OUT)/spares.log 2>&1; \
	  status=$$?; grep -E '^(FAULT|SPARES)' $(SPARES_OUT)/spares.log || cat $(SPARES_OUT)/spares.log; \
	  test $$status -eq 0 && grep -q '^SPARES PASS' $(SPARES_OUT)/spares.log
	$(PIN) python3 tests/cases/remove_spare_group.py $(FINAL_DEF) $(SPARES_OUT)/missing_group.def spare_9_1 > $(SPARES_OUT)/missing_group.log 2>&1 \
	  || { cat $(SPARES_OUT)/missing_group.log; exit 1; }
	@if $(SPARES_CHECK) $(SPARES_OUT)/missing_group.def > $(SPARES_OUT)/spares_bad.log 2>&1; then \
	  echo "spare check passed a layout without group spare_9_1"; exit 1; fi
	@grep -q '^FAULT grid cell 9_1 has no spare group' $(SPARES_OUT)/spares_bad.log || { cat $(SPARES_OUT)/spares_bad.log; exit 1; }
	@grep '^SPARES FAIL' $(SPARES_OUT)/spares_bad.log
	@echo "spare check: fails on a layout without group spare_9_1"
