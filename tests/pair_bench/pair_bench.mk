# Four-state compares for the locked pair bench, as a patch on a copy of it

PAIR_BENCH_OUT := $(CHECK_OUT)/pair_bench
PAIR_BENCH_PATCH := tests/pair_bench/four_state_compare.patch
PAIR_BENCH_TB := $(PAIR_BENCH_OUT)/tb/pastelle_pair_tb.sv
PAIR_BENCH_CLOSED := $(PAIR_BENCH_OUT)/lp_weight_gates_closed/rtl
PAIR_BENCH_COMPACT_DESIGN := designs/pastelle_pair_compact.json

# The pairs' RTL and sign-off runs, read only when the check runs. A run is
# one word, with a slash for each space.
pair_bench_rtl = $(call json_field,$(1)," ".join(d["files"]))
pair_bench_runs = $(call json_field,$(1)," ".join("/".join(p.split()) for p in d["bench"]["plusargs"]))
PAIR_BENCH_DESIGN_release := design.json
PAIR_BENCH_DESIGN_eco1 := designs/pastelle_pair_eco1.json
PAIR_BENCH_DESIGN_lp := designs/pastelle_pair_lp.json
PAIR_BENCH_RELEASE_FILES = $(call pair_bench_rtl,$(PAIR_BENCH_DESIGN_release))
PAIR_BENCH_LP_FILES = $(call pair_bench_rtl,$(PAIR_BENCH_DESIGN_lp))
PAIR_BENCH_RUNS_release = $(call pair_bench_runs,$(PAIR_BENCH_DESIGN_release))
PAIR_BENCH_RUNS_eco1 = $(call pair_bench_runs,$(PAIR_BENCH_DESIGN_eco1))
PAIR_BENCH_RUNS_lp = $(call pair_bench_runs,$(PAIR_BENCH_DESIGN_lp))
PAIR_BENCH_COMPACT_FILES = $(if $(wildcard $(PAIR_BENCH_COMPACT_DESIGN)),$(call pair_bench_rtl,$(PAIR_BENCH_COMPACT_DESIGN)))
PAIR_BENCH_COMPACT_RUNS = $(if $(wildcard $(PAIR_BENCH_COMPACT_DESIGN)),$(call pair_bench_runs,$(PAIR_BENCH_COMPACT_DESIGN)))

PAIR_BENCH_SIM = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_pair_tb $(BENCH_PERIOD)

# Copy of RTL folder $(1) in which tests/cases/$(3).sed changes exactly one line of $(2)
pair_bench_case = \
	rm -rf $(PAIR_BENCH_OUT)/$(3) && mkdir -p $(PAIR_BENCH_OUT)/$(3)/rtl && cp $(1)/*.sv $(PAIR_BENCH_OUT)/$(3)/rtl/ && \
	sed -f tests/cases/$(3).sed $(1)/$(2) > $(PAIR_BENCH_OUT)/$(3)/rtl/$(2) || exit 1; \
	diff $(1)/$(2) $(PAIR_BENCH_OUT)/$(3)/rtl/$(2) > $(PAIR_BENCH_OUT)/$(3)/changed.diff; \
	test $$(grep -c '^<' $(PAIR_BENCH_OUT)/$(3)/changed.diff) -eq 1 && test $$(grep -c '^>' $(PAIR_BENCH_OUT)/$(3)/changed.diff) -eq 1 || \
	  { echo "check-pair-bench-patch: FAIL, tests/cases/$(3).sed did not change exactly one line of $(2)"; exit 1; }

# File list $(1).f of RTL $(2) with bench $(3)
pair_bench_list = printf '%s\n' $(2) $(MODEL_FILES) tb/pastelle_model.sv $(3) > $(PAIR_BENCH_OUT)/$(1).f

# Run $(1) with plusargs $(2). A log without the bench's closing verdict
# means the run did not finish, whatever the simulator's exit status.
pair_bench_run = \
	$(PAIR_BENCH_SIM) $(2) -f $(PAIR_BENCH_OUT)/$(1).f > $(PAIR_BENCH_OUT)/$(1).log 2>&1; status=$$?; \
	grep -qE '^BENCH (PASS|FAIL [0-9]+ errors)$$' $(PAIR_BENCH_OUT)/$(1).log || \
	  { tail -5 $(PAIR_BENCH_OUT)/$(1).log; echo "check-pair-bench-patch: FAIL, run $(1) ended without a verdict (exit $$status)"; exit 1; }

# Run $(1) passes, else $(3) is printed
pair_bench_passes = \
	$(call pair_bench_run,$(1),$(2)); \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(PAIR_BENCH_OUT)/$(1).log && ! grep -q '^BENCH FAIL' $(PAIR_BENCH_OUT)/$(1).log || \
	  { grep -m5 '^BENCH FAIL' $(PAIR_BENCH_OUT)/$(1).log; echo "check-pair-bench-patch: FAIL, $(3)"; exit 1; }

# A patched run that must pass
pair_bench_pass = $(call pair_bench_passes,$(1),$(2),the patched bench fails run $(1))

# The locked bench on case $(3): the weakness
pair_bench_locked = \
	$(call pair_bench_passes,$(1),$(2),the locked bench no longer passes $(3)$(comma) so the weakness shown with it is gone)

# The patched bench on a case must fail, with at least one line that starts
# with $(3) after the verdict word; their count goes into $(1).count
pair_bench_caught = \
	$(call pair_bench_run,$(1),$(2)); \
	grep -c '^BENCH FAIL $(3)' $(PAIR_BENCH_OUT)/$(1).log > $(PAIR_BENCH_OUT)/$(1).count; \
	test $$status -ne 0 && grep -qE '^BENCH FAIL [0-9]+ errors$$' $(PAIR_BENCH_OUT)/$(1).log && \
	  test $$(cat $(PAIR_BENCH_OUT)/$(1).count) -gt 0 || \
	  { grep -m5 '^BENCH FAIL' $(PAIR_BENCH_OUT)/$(1).log; \
	    echo "check-pair-bench-patch: FAIL, the patched bench does not report '$(3)' in run $(1)"; exit 1; }

# Every sign-off run of revision $(1) on the patched bench
pair_bench_revision = \
	test -n "$(PAIR_BENCH_RUNS_$(1))" || { echo "check-pair-bench-patch: FAIL, no bench runs in $(PAIR_BENCH_DESIGN_$(1))"; exit 1; }; \
	for run in $(PAIR_BENCH_RUNS_$(1)); do \
	  name=patched_$(1)_$$(echo $$run | tr -d + | tr /= __); \
	  cp $(PAIR_BENCH_OUT)/patched_$(1).f $(PAIR_BENCH_OUT)/$$name.f; \
	  $(call pair_bench_pass,$$name,$$(echo $$run | tr / ' ')); \
	done

# The shortest run that reads each register. Only the commit run reads
# COMMIT while a commit is pending.
PAIR_BENCH_TEST_ID := +test=packet_reset
PAIR_BENCH_TEST_STATUS := +test=packet_reset
PAIR_BENCH_TEST_COMMIT := +test=commit

# The workload run is record 034's case, where the closed gates leave 224
# result beats x
PAIR_BENCH_TEST_CLOSED := +test=workload

.PHONY: check-pair-bench-patch

# For each case the locked bench must pass and the patched bench fail on the
# unknown value, and the patched bench must pass every sign-off run on the
# release, eco1 and lp RTL.
check-pair-bench-patch: $(ECO_RTL)/patched $(LP_RTL)/patched
	@rm -rf $(PAIR_BENCH_OUT) && mkdir -p $(PAIR_BENCH_OUT)/tb

# Patched copy of the bench
	@cp tb/pastelle_pair_tb.sv $(PAIR_BENCH_OUT)/tb/
	@patch -s -p1 -d $(PAIR_BENCH_OUT) < $(PAIR_BENCH_PATCH) || { echo "check-pair-bench-patch: FAIL, the patch does not apply"; exit 1; }
	@! ls $(PAIR_BENCH_OUT)/tb/*.orig $(PAIR_BENCH_OUT)/tb/*.rej 2>/dev/null | grep . || \
	  { echo "check-pair-bench-patch: FAIL, the patch did not apply cleanly"; exit 1; }
	@! cmp -s tb/pastelle_pair_tb.sv $(PAIR_BENCH_TB) || { echo "check-pair-bench-patch: FAIL, the patch changed nothing"; exit 1; }

# Bad copies
	@$(call pair_bench_case,rtl,pastelle_ring.sv,ring_id_bit_unknown)
	@$(call pair_bench_case,rtl,pastelle_ring.sv,ring_commit_status_unknown)
	@$(call pair_bench_case,rtl,pastelle_ring.sv,ring_commit_read_unknown)
	@$(call pair_bench_case,$(LP_RTL),pastelle_sram_64x256.sv,lp_weight_gates_closed)

# File lists
	@for case in ring_id_bit_unknown ring_commit_status_unknown ring_commit_read_unknown; do \
	  for bench in locked patched; do \
	    test $$bench = locked && tb=tb/pastelle_pair_tb.sv || tb=$(PAIR_BENCH_TB); \
	    printf '%s\n' $(patsubst rtl/%,$(PAIR_BENCH_OUT)/$$case/rtl/%,$(PAIR_BENCH_RELEASE_FILES)) $(MODEL_FILES) tb/pastelle_model.sv $$tb \
	      > $(PAIR_BENCH_OUT)/$${bench}_$$case.f; \
	    grep -qx "$(PAIR_BENCH_OUT)/$$case/rtl/pastelle_ring.sv" $(PAIR_BENCH_OUT)/$${bench}_$$case.f || \
	      { echo "check-pair-bench-patch: FAIL, $${bench}_$$case.f does not read the bad copy"; exit 1; }; \
	  done; \
	done
	@$(call pair_bench_list,locked_closed,$(patsubst $(LP_RTL)/%,$(PAIR_BENCH_CLOSED)/%,$(PAIR_BENCH_LP_FILES)),tb/pastelle_pair_tb.sv)
	@$(call pair_bench_list,patched_closed,$(patsubst $(LP_RTL)/%,$(PAIR_BENCH_CLOSED)/%,$(PAIR_BENCH_LP_FILES)),$(PAIR_BENCH_TB))
	@for list in locked_closed patched_closed; do \
	  grep -qx '$(PAIR_BENCH_CLOSED)/pastelle_sram_64x256.sv' $(PAIR_BENCH_OUT)/$$list.f || \
	    { echo "check-pair-bench-patch: FAIL, $$list.f does not read the closed-gate copy"; exit 1; }; \
	done
	@$(call pair_bench_list,patched_release,$(PAIR_BENCH_RELEASE_FILES),$(PAIR_BENCH_TB))
	@$(call pair_bench_list,patched_eco1,$(call pair_bench_rtl,$(PAIR_BENCH_DESIGN_eco1)),$(PAIR_BENCH_TB))
	@$(call pair_bench_list,patched_lp,$(PAIR_BENCH_LP_FILES),$(PAIR_BENCH_TB))
	@grep -qx 'rtl/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_release.f && grep -qx '$(ECO_RTL)/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_eco1.f && \
	  grep -qx '$(LP_RTL)/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_lp.f || { echo "check-pair-bench-patch: FAIL, a pair's RTL list is not the one expected"; exit 1; }

# Compact reads the lp RTL and runs the lp runs, so the lp runs serve it too
	@test -n "$(PAIR_BENCH_COMPACT_FILES)" || { echo "check-pair-bench-patch: FAIL, no RTL list in $(PAIR_BENCH_COMPACT_DESIGN)"; exit 1; }
	@test "$(PAIR_BENCH_COMPACT_FILES)" = "$(PAIR_BENCH_LP_FILES)" || \
	  { echo "check-pair-bench-patch: FAIL, compact no longer reads the lp RTL and needs runs of its own"; exit 1; }
	@test "$(PAIR_BENCH_COMPACT_RUNS)" = "$(PAIR_BENCH_RUNS_lp)" || \
	  { echo "check-pair-bench-patch: FAIL, compact's bench runs are no longer lp's and need runs of their own"; exit 1; }

# Unknown bit 31 of the ID register
	@$(call pair_bench_locked,locked_ring_id_bit_unknown,$(PAIR_BENCH_TEST_ID),the unknown ID register bit)
	@$(call pair_bench_caught,patched_ring_id_bit_unknown,$(PAIR_BENCH_TEST_ID),unknown register read$(comma) address 00 value)

# Unknown commit-pending bit of STATUS while no commit is pending
	@$(call pair_bench_locked,locked_ring_commit_status_unknown,$(PAIR_BENCH_TEST_STATUS),the unknown commit-pending bit of STATUS)
	@$(call pair_bench_caught,patched_ring_commit_status_unknown,$(PAIR_BENCH_TEST_STATUS),unknown register read$(comma) address 01 value)

# Unknown COMMIT read while a commit is pending
	@$(call pair_bench_locked,locked_ring_commit_read_unknown,$(PAIR_BENCH_TEST_COMMIT),the unknown COMMIT read)
	@$(call pair_bench_caught,patched_ring_commit_read_unknown,$(PAIR_BENCH_TEST_COMMIT),unknown register read$(comma) address 03 value)

# Weight RAM clock gates held closed in the lp RTL
	@$(call pair_bench_locked,locked_closed,$(PAIR_BENCH_TEST_CLOSED),the closed weight RAM gates)
	@$(call pair_bench_caught,patched_closed,$(PAIR_BENCH_TEST_CLOSED),unknown result beat)

# Patched bench on each revision
	@$(call pair_bench_revision,release)
	@$(call pair_bench_revision,eco1)
	@$(call pair_bench_revision,lp)

	@echo "pair bench patch: the locked bench passes and the patched bench fails on an unknown ID register bit" \
	  "($$(cat $(PAIR_BENCH_OUT)/patched_ring_id_bit_unknown.count) unknown reads, $(PAIR_BENCH_TEST_ID))," \
	  "an unknown commit-pending bit of STATUS ($$(cat $(PAIR_BENCH_OUT)/patched_ring_commit_status_unknown.count), $(PAIR_BENCH_TEST_STATUS))," \
	  "an unknown COMMIT read while pending ($$(cat $(PAIR_BENCH_OUT)/patched_ring_commit_read_unknown.count), $(PAIR_BENCH_TEST_COMMIT))" \
	  "and the closed weight RAM gates of lp ($$(cat $(PAIR_BENCH_OUT)/patched_closed.count) unknown result beats, $(PAIR_BENCH_TEST_CLOSED))," \
	  "and the patched bench passes the release, eco1 and lp RTL in $(words $(PAIR_BENCH_RUNS_release)), $(words $(PAIR_BENCH_RUNS_eco1)) and $(words $(PAIR_BENCH_RUNS_lp)) sign-off runs" \
	  "(compact reads the lp RTL, so the lp runs are its runs too)"
