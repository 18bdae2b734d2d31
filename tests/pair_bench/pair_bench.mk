# Four-state result compares for the locked pair bench, as a patch on a copy of it

PAIR_BENCH_OUT := $(CHECK_OUT)/pair_bench
PAIR_BENCH_PATCH := tests/pair_bench/four_state_compare.patch
PAIR_BENCH_TB := $(PAIR_BENCH_OUT)/tb/pastelle_pair_tb.sv
PAIR_BENCH_CASE := tests/cases/lp_weight_gates_closed.sed
PAIR_BENCH_CLOSED := $(PAIR_BENCH_OUT)/weight_gates_closed/rtl
PAIR_BENCH_COMPACT_DESIGN := designs/pastelle_pair_compact.json

# The pairs' RTL, read only when the check runs
pair_bench_rtl = $(call json_field,$(1)," ".join(d["files"]))
PAIR_BENCH_LP_FILES = $(call pair_bench_rtl,designs/pastelle_pair_lp.json)
PAIR_BENCH_COMPACT_FILES = $(if $(wildcard $(PAIR_BENCH_COMPACT_DESIGN)),$(call pair_bench_rtl,$(PAIR_BENCH_COMPACT_DESIGN)))

# The workload run is record 034's case, where the closed gates leave 224
# result beats x, and it takes seconds
PAIR_BENCH_TEST := +test=workload
PAIR_BENCH_SIM = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_pair_tb $(BENCH_PERIOD) $(PAIR_BENCH_TEST)

# File list $(1).f of RTL $(2) with bench $(3)
pair_bench_list = printf '%s\n' $(2) $(MODEL_FILES) tb/pastelle_model.sv $(3) > $(PAIR_BENCH_OUT)/$(1).f

# Run $(1) on its file list. A log without the bench's closing verdict means
# the run did not finish, whatever the simulator's exit status.
pair_bench_run = \
	$(PAIR_BENCH_SIM) -f $(PAIR_BENCH_OUT)/$(1).f > $(PAIR_BENCH_OUT)/$(1).log 2>&1; status=$$?; \
	grep -qE '^BENCH (PASS|FAIL [0-9]+ errors)$$' $(PAIR_BENCH_OUT)/$(1).log || \
	  { tail -5 $(PAIR_BENCH_OUT)/$(1).log; echo "check-pair-bench-patch: FAIL, run $(1) ended without a verdict (exit $$status)"; exit 1; }

# A patched run that must pass
pair_bench_pass = \
	$(call pair_bench_run,$(1)); \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(PAIR_BENCH_OUT)/$(1).log && ! grep -q 'BENCH FAIL' $(PAIR_BENCH_OUT)/$(1).log || \
	  { grep -m5 'BENCH FAIL' $(PAIR_BENCH_OUT)/$(1).log; echo "check-pair-bench-patch: FAIL, the patched bench fails run $(1)"; exit 1; }

.PHONY: check-pair-bench-patch

# The locked bench must still pass the lp RTL with the three weight RAM clock
# gates held closed, and the patched bench must fail it on unknown result
# beats and pass the release, eco1 and lp RTL.
check-pair-bench-patch: $(ECO_RTL)/patched $(LP_RTL)/patched
	@rm -rf $(PAIR_BENCH_OUT) && mkdir -p $(PAIR_BENCH_OUT)/tb

# Patched copy of the bench
	@cp tb/pastelle_pair_tb.sv $(PAIR_BENCH_OUT)/tb/
	@patch -s -p1 -d $(PAIR_BENCH_OUT) < $(PAIR_BENCH_PATCH) || { echo "check-pair-bench-patch: FAIL, the patch does not apply"; exit 1; }
	@! ls $(PAIR_BENCH_OUT)/tb/*.orig $(PAIR_BENCH_OUT)/tb/*.rej 2>/dev/null | grep . || \
	  { echo "check-pair-bench-patch: FAIL, the patch did not apply cleanly"; exit 1; }
	@! cmp -s tb/pastelle_pair_tb.sv $(PAIR_BENCH_TB) || { echo "check-pair-bench-patch: FAIL, the patch changed nothing"; exit 1; }

# lp copy with the weight RAM gates closed
	@mkdir -p $(PAIR_BENCH_CLOSED) && cp $(LP_RTL)/*.sv $(PAIR_BENCH_CLOSED)/
	@sed -f $(PAIR_BENCH_CASE) $(LP_RTL)/pastelle_sram_64x256.sv > $(PAIR_BENCH_CLOSED)/pastelle_sram_64x256.sv
	@test $$(diff $(LP_RTL)/pastelle_sram_64x256.sv $(PAIR_BENCH_CLOSED)/pastelle_sram_64x256.sv | grep -c '^>') -eq 1 || \
	  { echo "check-pair-bench-patch: FAIL, $(PAIR_BENCH_CASE) did not change exactly one line"; exit 1; }

# File lists
	@$(call pair_bench_list,locked_closed,$(patsubst $(LP_RTL)/%,$(PAIR_BENCH_CLOSED)/%,$(PAIR_BENCH_LP_FILES)),tb/pastelle_pair_tb.sv)
	@$(call pair_bench_list,patched_closed,$(patsubst $(LP_RTL)/%,$(PAIR_BENCH_CLOSED)/%,$(PAIR_BENCH_LP_FILES)),$(PAIR_BENCH_TB))
	@$(call pair_bench_list,patched_release,$(call pair_bench_rtl,design.json),$(PAIR_BENCH_TB))
	@$(call pair_bench_list,patched_eco1,$(call pair_bench_rtl,designs/pastelle_pair_eco1.json),$(PAIR_BENCH_TB))
	@$(call pair_bench_list,patched_lp,$(PAIR_BENCH_LP_FILES),$(PAIR_BENCH_TB))
	@for list in locked_closed patched_closed; do \
	  grep -qx '$(PAIR_BENCH_CLOSED)/pastelle_sram_64x256.sv' $(PAIR_BENCH_OUT)/$$list.f || \
	    { echo "check-pair-bench-patch: FAIL, $$list.f does not read the closed-gate copy"; exit 1; }; \
	done
	@grep -qx 'rtl/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_release.f && grep -qx '$(ECO_RTL)/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_eco1.f && \
	  grep -qx '$(LP_RTL)/pastelle_sa.sv' $(PAIR_BENCH_OUT)/patched_lp.f || { echo "check-pair-bench-patch: FAIL, a pair's RTL list is not the one expected"; exit 1; }

# Compact reads the lp RTL, so the lp run serves it too
	@test -n "$(PAIR_BENCH_COMPACT_FILES)" || { echo "check-pair-bench-patch: FAIL, no RTL list in $(PAIR_BENCH_COMPACT_DESIGN)"; exit 1; }
	@test "$(PAIR_BENCH_COMPACT_FILES)" = "$(PAIR_BENCH_LP_FILES)" || \
	  { echo "check-pair-bench-patch: FAIL, compact no longer reads the lp RTL and needs a run of its own"; exit 1; }

# Locked bench on the closed gates: the weakness
	@$(call pair_bench_run,locked_closed); \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(PAIR_BENCH_OUT)/locked_closed.log && ! grep -q 'BENCH FAIL' $(PAIR_BENCH_OUT)/locked_closed.log || \
	  { grep -m5 'BENCH FAIL' $(PAIR_BENCH_OUT)/locked_closed.log; \
	    echo "check-pair-bench-patch: FAIL, the locked bench no longer passes the closed weight RAM gates, so the weakness shown here is gone"; exit 1; }

# Patched bench on the closed gates
	@$(call pair_bench_run,patched_closed); \
	grep -c '^BENCH FAIL unknown result beat' $(PAIR_BENCH_OUT)/patched_closed.log > $(PAIR_BENCH_OUT)/unknown_beats.txt; \
	test $$status -ne 0 && grep -qE '^BENCH FAIL [0-9]+ errors$$' $(PAIR_BENCH_OUT)/patched_closed.log && \
	  test $$(cat $(PAIR_BENCH_OUT)/unknown_beats.txt) -gt 0 || \
	  { echo "check-pair-bench-patch: FAIL, the patched bench reports no unknown result beat with the weight RAM gates closed"; exit 1; }

# Patched bench on each revision
	@$(call pair_bench_pass,patched_release)
	@$(call pair_bench_pass,patched_eco1)
	@$(call pair_bench_pass,patched_lp)

	@echo "pair bench patch: with the weight RAM clock gates held closed in the lp RTL the locked bench passes and the patched bench fails on $$(cat $(PAIR_BENCH_OUT)/unknown_beats.txt) unknown result beats ($(PAIR_BENCH_TEST)), and the patched bench passes the release, eco1 and lp RTL (compact reads the lp RTL, so the lp run is its run too)"
