# Checks of revision lp: memory clock pulses and activity in the pair bench

LP_ACTIVITY_OUT := $(CHECK_OUT)/activity_lp
LP_ACTIVITY_CHECKS := $(LP_ACTIVITY_OUT)/tb/pastelle_activity_checks.sv
LP_ACTIVITY_PATCHES := eco/activity_checks.patch lp/activity_checks.patch
LP_MEMORY_CLOCKS := 8

.PHONY: check-activity-lp check-lp-revision

# Revision compact has the lp RTL and stages, so these checks serve it too
check-lp-revision:
	@test -n "$(LP_BASED)" || { echo "$(MAKECMDGOALS): FAIL, run with REVISION=lp or REVISION=compact"; exit 1; }

# The activity checker with the eco1 counts and the memory clock checks, patched into a copy
$(LP_ACTIVITY_CHECKS): tb/pastelle_activity_checks.sv $(LP_ACTIVITY_PATCHES)
	rm -rf $(LP_ACTIVITY_OUT)/tb && mkdir -p $(LP_ACTIVITY_OUT)/tb
	cp tb/pastelle_activity_checks.sv $(LP_ACTIVITY_OUT)/tb/
	for patch in $(LP_ACTIVITY_PATCHES); do patch -s -p1 -d $(LP_ACTIVITY_OUT) < $$patch || exit 1; done
	@! ls $(LP_ACTIVITY_OUT)/tb/*.orig $(LP_ACTIVITY_OUT)/tb/*.rej 2>/dev/null | grep . || { echo "$@: a patch did not apply cleanly"; exit 1; }

# Bad input $(1): sed script tests/cases/$(1).sed on the lp copy of $(2).sv. Its workload
# run must print at least $(4) FAIL lines of the west instance that match $(3).
lp_activity_bad = \
	rm -rf $(LP_ACTIVITY_OUT)/$(1) && mkdir -p $(LP_ACTIVITY_OUT)/$(1)/rtl && cp $(LP_RTL)/*.sv $(LP_ACTIVITY_OUT)/$(1)/rtl/ && \
	sed -f tests/cases/$(1).sed $(LP_RTL)/$(2).sv > $(LP_ACTIVITY_OUT)/$(1)/rtl/$(2).sv && \
	! cmp -s $(LP_RTL)/$(2).sv $(LP_ACTIVITY_OUT)/$(1)/rtl/$(2).sv || { echo "check-activity-lp: $(1).sed changed nothing"; exit 1; }; \
	sed 's|^$(LP_RTL)/|$(LP_ACTIVITY_OUT)/$(1)/rtl/|' $(LP_ACTIVITY_OUT)/lp.f > $(LP_ACTIVITY_OUT)/$(1)/files.f; \
	grep -q '^$(LP_ACTIVITY_OUT)/$(1)/rtl/$(2).sv$$' $(LP_ACTIVITY_OUT)/$(1)/files.f || \
	  { echo "check-activity-lp: the $(1) copy is not in the file list"; exit 1; }; \
	$(ACTIVITY_RUN) -f $(LP_ACTIVITY_OUT)/$(1)/files.f +test=workload +preload_reads=$(ECO_PRELOAD_READS) > $(LP_ACTIVITY_OUT)/$(1).log 2>&1; \
	grep -E 'ACTIVITY FAIL $(ACTIVITY_UNIT) ($(3)): [1-9][0-9]*, expected 0 ' $(LP_ACTIVITY_OUT)/$(1).log; \
	test $$(grep -cE 'ACTIVITY FAIL $(ACTIVITY_UNIT) ($(3)): [1-9][0-9]*, expected 0 ' $(LP_ACTIVITY_OUT)/$(1).log) -ge $(4) || \
	  { echo "check-activity-lp passed $(1)"; exit 1; }

# Both runs on the lp RTL must give the eco1 counts and a memory clock pulse in
# exactly the enabled cycles, in both instances. The workload run must fail on
# an lp copy whose 256x128 SRAM clock gate is held open, and on lp copies with
# each of the pair's three surviving mutants put in.
check-activity-lp: check-lp-revision $(LP_RTL)/patched $(LP_ACTIVITY_CHECKS)
	@mkdir -p $(LP_ACTIVITY_OUT)
	printf '%s\n' $(PAIR_RTL_FILES) $(MODEL_FILES) tb/pastelle_model.sv tb/pastelle_pair_tb.sv $(LP_ACTIVITY_CHECKS) > $(LP_ACTIVITY_OUT)/lp.f
	@grep -q '^$(LP_RTL)/pastelle_sram_256x128.sv$$' $(LP_ACTIVITY_OUT)/lp.f || \
	  { echo "check-activity-lp: FAIL, the pair's RTL list does not name $(LP_RTL)"; exit 1; }
	@for run in $(ACTIVITY_RUNS); do \
	  log=$(LP_ACTIVITY_OUT)/$$run.log; \
	  $(ACTIVITY_RUN) -f $(LP_ACTIVITY_OUT)/lp.f +test=$$run +preload_reads=$(ECO_PRELOAD_READS) > $$log 2>&1 || \
	    { grep -E 'ACTIVITY|BENCH|rror' $$log; echo "check-activity-lp: FAIL in run $$run"; exit 1; }; \
	  grep -E '^ACTIVITY|preload reads outside centroids checked| clock [0-9]+ pulses' $$log; \
	  grep -q 'BENCH PASS' $$log && test $$(grep -c '^ACTIVITY PASS' $$log) -eq 2 && \
	    test $$(grep -c 'preload reads outside centroids checked against $(ECO_PRELOAD_LINE)$$' $$log) -eq 2 && \
	    test $$(grep -cE ' clock [0-9]+ pulses in [0-9]+ enabled cycles$$' $$log) -eq $$((2 * $(LP_MEMORY_CLOCKS))) && \
	    ! grep -q 'ACTIVITY FAIL' $$log || { echo "check-activity-lp: FAIL in run $$run"; exit 1; }; \
	done
	@$(call lp_activity_bad,lp_gate_open,pastelle_sram_256x128,coordinate RAM clock pulses (while idle|in cycles without enable),2)
	@$(call lp_activity_bad,stuck_fetch_valid,pastelle_mac_array,accumulator enable cycles while idle,1)
	@$(call lp_activity_bad,stuck_weight_enable,pastelle_mlp,weight RAM 1 read cycles while idle,1)
	@$(call lp_activity_bad,stuck_index_write,pastelle_fill,index RF write cycles while idle,1)
	@echo "activity check lp: memory clocks pulse in exactly their enabled cycles and preload reads are $(ECO_PRELOAD_LINE) in both instances in runs $(ACTIVITY_RUNS), and lp fails with the 256x128 SRAM clock gate held open and with fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1"
