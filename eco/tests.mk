# Checks of revision eco1: preload reads in the pair bench, and the directed preload bench

ECO_CHECK_OUT := $(CHECK_OUT)/eco1
ECO_ACTIVITY_OUT := $(ECO_CHECK_OUT)/activity
ECO_ACTIVITY_CHECKS := $(ECO_ACTIVITY_OUT)/tb/pastelle_activity_checks.sv
ECO_PRELOAD_READS := 24,0,0
ECO_PRELOAD_LINE := $(subst $(comma),$(comma) ,$(ECO_PRELOAD_READS))
ECO_PRELOAD_OUT := $(ECO_CHECK_OUT)/preload
ECO_PRELOAD_TB := eco/pastelle_preload_tb.sv
ECO_PRELOAD_RUNS := split reset full gaps other_scale busy
ECO_PRELOAD_RUN = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_preload_tb $(BENCH_PERIOD)

.PHONY: check-activity-eco1 check-preload-eco1 check-eco1-revision

check-eco1-revision:
	@test "$(REVISION)" = eco1 || { echo "$(MAKECMDGOALS): FAIL, run with REVISION=eco1"; exit 1; }

# The activity checker with the eco1 counts, patched into a copy
$(ECO_ACTIVITY_CHECKS): tb/pastelle_activity_checks.sv eco/activity_checks.patch
	rm -rf $(ECO_ACTIVITY_OUT)/tb && mkdir -p $(ECO_ACTIVITY_OUT)/tb
	cp tb/pastelle_activity_checks.sv $(ECO_ACTIVITY_OUT)/tb/
	patch -s -p1 -d $(ECO_ACTIVITY_OUT) < eco/activity_checks.patch
	@! ls $(ECO_ACTIVITY_OUT)/tb/*.orig $(ECO_ACTIVITY_OUT)/tb/*.rej 2>/dev/null | grep . || { echo "$@: the patch did not apply cleanly"; exit 1; }

# Bad input $(1) at eco1: sed script tests/cases/stuck_$(1).sed on the eco1 copy of
# $(2).sv, whose workload run must print the FAIL line of enable $(3) in idle cycles, as
# check-activity requires of the release's RTL (the pair's three surviving mutants)
eco_activity_bad = \
	rm -rf $(ECO_ACTIVITY_OUT)/$(1) && mkdir -p $(ECO_ACTIVITY_OUT)/$(1)/rtl && cp $(ECO_RTL)/*.sv $(ECO_ACTIVITY_OUT)/$(1)/rtl/ && \
	sed -f tests/cases/stuck_$(1).sed $(ECO_RTL)/$(2).sv > $(ECO_ACTIVITY_OUT)/$(1)/rtl/$(2).sv && \
	! cmp -s $(ECO_RTL)/$(2).sv $(ECO_ACTIVITY_OUT)/$(1)/rtl/$(2).sv || { echo "check-activity-eco1: stuck_$(1).sed changed nothing"; exit 1; }; \
	sed 's|^$(ECO_RTL)/|$(ECO_ACTIVITY_OUT)/$(1)/rtl/|' $(ECO_ACTIVITY_OUT)/eco1.f > $(ECO_ACTIVITY_OUT)/$(1)/files.f; \
	grep -q '^$(ECO_ACTIVITY_OUT)/$(1)/rtl/$(2).sv$$' $(ECO_ACTIVITY_OUT)/$(1)/files.f || \
	  { echo "check-activity-eco1: the stuck_$(1) copy is not in the file list"; exit 1; }; \
	$(ACTIVITY_RUN) -f $(ECO_ACTIVITY_OUT)/$(1)/files.f +test=workload +preload_reads=$(ECO_PRELOAD_READS) > $(ECO_ACTIVITY_OUT)/$(1).log 2>&1; \
	grep 'ACTIVITY FAIL $(ACTIVITY_UNIT) $(3) cycles while idle: [1-9][0-9]*, expected 0' $(ECO_ACTIVITY_OUT)/$(1).log || \
	  { echo "check-activity-eco1 passed $(1) stuck at 1"; exit 1; }

# Both runs on the eco1 RTL must give the eco1 counts in both instances. The same runs on
# release 1.1's RTL must fail on the weight RAM 0 count, and the workload run on eco1
# copies with each of the pair's three surviving mutants put in must fail on its enable.
check-activity-eco1: check-eco1-revision $(ECO_RTL)/patched $(ECO_ACTIVITY_CHECKS)
	@mkdir -p $(ECO_ACTIVITY_OUT)
	printf '%s\n' $(PAIR_RTL_FILES) $(MODEL_FILES) tb/pastelle_model.sv tb/pastelle_pair_tb.sv $(ECO_ACTIVITY_CHECKS) > $(ECO_ACTIVITY_OUT)/eco1.f
	sed 's|^$(ECO_RTL)/|rtl/|' $(ECO_ACTIVITY_OUT)/eco1.f > $(ECO_ACTIVITY_OUT)/release.f
	@test $$(grep -c '^$(ECO_RTL)/' $(ECO_ACTIVITY_OUT)/eco1.f) -gt 0 && ! grep -q '^$(ECO_RTL)/' $(ECO_ACTIVITY_OUT)/release.f || \
	  { echo "check-activity-eco1: FAIL, the pair's RTL list does not name $(ECO_RTL)"; exit 1; }
	@for run in $(ACTIVITY_RUNS); do \
	  log=$(ECO_ACTIVITY_OUT)/$$run.log; \
	  $(ACTIVITY_RUN) -f $(ECO_ACTIVITY_OUT)/eco1.f +test=$$run +preload_reads=$(ECO_PRELOAD_READS) > $$log 2>&1 || \
	    { grep -E 'ACTIVITY|BENCH|rror' $$log; echo "check-activity-eco1: FAIL in run $$run"; exit 1; }; \
	  grep -E '^ACTIVITY|preload reads' $$log; \
	  grep -q 'BENCH PASS' $$log && test $$(grep -c '^ACTIVITY PASS' $$log) -eq 2 && \
	    test $$(grep -c 'preload reads outside centroids checked against $(ECO_PRELOAD_LINE)$$' $$log) -eq 2 && \
	    ! grep -q 'ACTIVITY FAIL' $$log || { echo "check-activity-eco1: FAIL in run $$run"; exit 1; }; \
	done
	@for run in $(ACTIVITY_RUNS); do \
	  log=$(ECO_ACTIVITY_OUT)/release_$$run.log; \
	  $(ACTIVITY_RUN) -f $(ECO_ACTIVITY_OUT)/release.f +test=$$run +preload_reads=$(ECO_PRELOAD_READS) > $$log 2>&1; \
	  grep -q 'BENCH PASS' $$log || { grep -E 'BENCH|rror' $$log; echo "check-activity-eco1: release 1.1 run $$run did not complete"; exit 1; }; \
	  grep -E 'ACTIVITY FAIL $(ACTIVITY_UNIT) weight RAM 0 preload reads outside centroids: [0-9]+, expected $(firstword $(subst $(comma), ,$(ECO_PRELOAD_READS)))' $$log || \
	    { echo "check-activity-eco1: release 1.1 passed the eco1 count in run $$run"; exit 1; }; \
	done
	@$(call eco_activity_bad,fetch_valid,pastelle_mac_array,accumulator enable)
	@$(call eco_activity_bad,weight_enable,pastelle_mlp,weight RAM 1 read)
	@$(call eco_activity_bad,index_write,pastelle_fill,index RF write)
	@echo "activity check eco1: preload reads $(ECO_PRELOAD_LINE) in both instances in runs $(ACTIVITY_RUNS), release 1.1 fails on the weight RAM 0 count, and eco1 fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1"

# Every directed run on the eco1 RTL, then the split run on a copy whose preload is
# no longer held in a cycle that writes the held scale's RAM, which must fail
ECO_PRELOAD_BAD := preload_write_unheld

check-preload-eco1: check-eco1-revision $(ECO_RTL)/patched
	@mkdir -p $(ECO_PRELOAD_OUT)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tb/pastelle_model.sv $(ECO_PRELOAD_TB) > $(ECO_PRELOAD_OUT)/files.f
	@for run in $(ECO_PRELOAD_RUNS); do \
	  log=$(ECO_PRELOAD_OUT)/$$run.log; \
	  $(ECO_PRELOAD_RUN) -f $(ECO_PRELOAD_OUT)/files.f +test=$$run > $$log 2>&1 && \
	    test "$$(tail -1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log || \
	    { grep -E 'BENCH|rror' $$log; echo "check-preload-eco1: FAIL in run $$run"; exit 1; }; \
	  grep -E '^(load watched|[0-9]+ centroids taken)' $$log; \
	done
	rm -rf $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD) && mkdir -p $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl
	cp $(ECO_RTL)/*.sv $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl/
	sed -f tests/cases/$(ECO_PRELOAD_BAD).sed $(ECO_RTL)/pastelle_parameters.sv > $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl/pastelle_parameters.sv
	@! cmp -s $(ECO_RTL)/pastelle_parameters.sv $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl/pastelle_parameters.sv || \
	  { echo "check-preload-eco1: $(ECO_PRELOAD_BAD).sed changed nothing"; exit 1; }
	sed 's|^$(ECO_RTL)/|$(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl/|' $(ECO_PRELOAD_OUT)/files.f > $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/files.f
	@grep -q '^$(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/rtl/pastelle_parameters.sv' $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/files.f || \
	  { echo "check-preload-eco1: the bad copy is not in the file list"; exit 1; }
	@if $(ECO_PRELOAD_RUN) -f $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD)/files.f +test=split > $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD).log 2>&1; then \
	  echo "check-preload-eco1: the split run passed with $(ECO_PRELOAD_BAD).sed"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD).log
	@grep -q 'BENCH FAIL [0-9]* weight RAM 0 reads after the last parameter half row, expected 12' $(ECO_PRELOAD_OUT)/$(ECO_PRELOAD_BAD).log
	@echo "preload check eco1: pass in runs $(ECO_PRELOAD_RUNS), and the split run fails with $(ECO_PRELOAD_BAD).sed"
