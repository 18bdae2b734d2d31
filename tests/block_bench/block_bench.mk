# Four-state compares for the locked block and row benches, as patches on copies of them

BLOCK_BENCH_OUT := $(CHECK_OUT)/block_bench
BLOCK_BENCH_BLOCK_PATCH := tests/block_bench/four_state_block.patch
BLOCK_BENCH_ROW_PATCH := tests/block_bench/four_state_row.patch
BLOCK_BENCH_TB := $(BLOCK_BENCH_OUT)/tb/pastelle_sa_tb.sv
BLOCK_BENCH_ROW_TB := $(BLOCK_BENCH_OUT)/tb/pastelle_row_tb.sv
BLOCK_BENCH_COMPACT_DESIGN := designs/pastelle_sa_compact.json

# The blocks' RTL, read only when the check runs
block_bench_rtl = $(call json_field,$(1)," ".join(d["files"]))
BLOCK_BENCH_RELEASE_FILES = $(call block_bench_rtl,designs/pastelle_sa.json)
BLOCK_BENCH_ECO1_FILES = $(call block_bench_rtl,designs/pastelle_sa_eco1.json)
BLOCK_BENCH_LP_FILES = $(call block_bench_rtl,designs/pastelle_sa_lp.json)
BLOCK_BENCH_COMPACT_FILES = $(if $(wildcard $(BLOCK_BENCH_COMPACT_DESIGN)),$(call block_bench_rtl,$(BLOCK_BENCH_COMPACT_DESIGN)))

# The block bench's runs of sign-off, one word each, a slash for a space
BLOCK_BENCH_RUNS = $(call json_field,designs/pastelle_sa.json," ".join("/".join(p.split()) for p in d["bench"]["plusargs"]))
BLOCK_BENCH_SIM_block = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_sa_tb $(BENCH_PERIOD)
BLOCK_BENCH_SIM_row = $(PIN) $(SIM_RUN) --threads $(THREADS) --top pastelle_row_tb
BLOCK_BENCH_VERDICT_block := BENCH
BLOCK_BENCH_VERDICT_row := ROW RESET

# Copy of RTL folder $(1) in which tests/cases/$(3).sed changes exactly one line of $(2)
block_bench_case = \
	rm -rf $(BLOCK_BENCH_OUT)/$(3) && mkdir -p $(BLOCK_BENCH_OUT)/$(3)/rtl && cp $(1)/*.sv $(BLOCK_BENCH_OUT)/$(3)/rtl/ && \
	sed -f tests/cases/$(3).sed $(1)/$(2) > $(BLOCK_BENCH_OUT)/$(3)/rtl/$(2) || exit 1; \
	diff $(1)/$(2) $(BLOCK_BENCH_OUT)/$(3)/rtl/$(2) > $(BLOCK_BENCH_OUT)/$(3)/changed.diff; \
	test $$(grep -c '^<' $(BLOCK_BENCH_OUT)/$(3)/changed.diff) -eq 1 && test $$(grep -c '^>' $(BLOCK_BENCH_OUT)/$(3)/changed.diff) -eq 1 || \
	  { echo "check-block-bench-patch: FAIL, tests/cases/$(3).sed did not change exactly one line of $(2)"; exit 1; }

# File list $(1).f of RTL $(2) with bench $(3)
block_bench_list = printf '%s\n' $(2) $(MODEL_FILES) tb/pastelle_model.sv $(3) > $(BLOCK_BENCH_OUT)/$(1).f

# Run $(1) of bench $(2) (block or row) with plusargs $(3). A log without the
# bench's closing verdict means the run did not finish, whatever the
# simulator's exit status.
block_bench_run = \
	$(BLOCK_BENCH_SIM_$(2)) $(3) -f $(BLOCK_BENCH_OUT)/$(1).f > $(BLOCK_BENCH_OUT)/$(1).log 2>&1; status=$$?; \
	grep -qE '^$(BLOCK_BENCH_VERDICT_$(2)) (PASS|FAIL [0-9]+ errors)$$' $(BLOCK_BENCH_OUT)/$(1).log || \
	  { tail -5 $(BLOCK_BENCH_OUT)/$(1).log; echo "check-block-bench-patch: FAIL, run $(1) ended without a verdict (exit $$status)"; exit 1; }

# Run $(1) passes, else $(4) is printed
block_bench_passes = \
	$(call block_bench_run,$(1),$(2),$(3)); \
	test $$status -eq 0 && grep -qx '$(BLOCK_BENCH_VERDICT_$(2)) PASS' $(BLOCK_BENCH_OUT)/$(1).log && \
	  ! grep -q '^$(BLOCK_BENCH_VERDICT_$(2)) FAIL' $(BLOCK_BENCH_OUT)/$(1).log || \
	  { grep -m5 '^$(BLOCK_BENCH_VERDICT_$(2)) FAIL' $(BLOCK_BENCH_OUT)/$(1).log; echo "check-block-bench-patch: FAIL, $(4)"; exit 1; }

# A patched run that must pass
block_bench_pass = $(call block_bench_passes,$(1),$(2),$(3),the patched bench fails run $(1))

# The locked bench on case $(4): the weakness
block_bench_locked = \
	$(call block_bench_passes,$(1),$(2),$(3),the locked bench no longer passes $(4)$(comma) so the weakness shown with it is gone)

# The patched bench on a case must fail, with at least one line that starts
# with $(4) after the verdict word; their count goes into $(1).count
block_bench_caught = \
	$(call block_bench_run,$(1),$(2),$(3)); \
	grep -c '^$(BLOCK_BENCH_VERDICT_$(2)) FAIL $(4)' $(BLOCK_BENCH_OUT)/$(1).log > $(BLOCK_BENCH_OUT)/$(1).count; \
	test $$status -ne 0 && grep -qE '^$(BLOCK_BENCH_VERDICT_$(2)) FAIL [0-9]+ errors$$' $(BLOCK_BENCH_OUT)/$(1).log && \
	  test $$(cat $(BLOCK_BENCH_OUT)/$(1).count) -gt 0 || \
	  { grep -m5 '^$(BLOCK_BENCH_VERDICT_$(2)) FAIL' $(BLOCK_BENCH_OUT)/$(1).log; \
	    echo "check-block-bench-patch: FAIL, the patched bench does not report '$(4)' in run $(1)"; exit 1; }

.PHONY: check-block-bench-patch

# For each case the locked bench must pass and the patched bench fail on the
# unknown value, and the patched benches must pass the release, eco1 and lp RTL.
check-block-bench-patch: $(ECO_RTL)/patched $(LP_RTL)/patched
	@rm -rf $(BLOCK_BENCH_OUT) && mkdir -p $(BLOCK_BENCH_OUT)/tb

# Patched copies of both benches
	@cp tb/pastelle_sa_tb.sv tb/pastelle_row_tb.sv $(BLOCK_BENCH_OUT)/tb/
	@for patch in $(BLOCK_BENCH_BLOCK_PATCH) $(BLOCK_BENCH_ROW_PATCH); do \
	  patch -s -p1 -d $(BLOCK_BENCH_OUT) < $$patch || { echo "check-block-bench-patch: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@! ls $(BLOCK_BENCH_OUT)/tb/*.orig $(BLOCK_BENCH_OUT)/tb/*.rej 2>/dev/null | grep . || \
	  { echo "check-block-bench-patch: FAIL, a patch did not apply cleanly"; exit 1; }
	@! cmp -s tb/pastelle_sa_tb.sv $(BLOCK_BENCH_TB) && ! cmp -s tb/pastelle_row_tb.sv $(BLOCK_BENCH_ROW_TB) || \
	  { echo "check-block-bench-patch: FAIL, a patch changed nothing"; exit 1; }

# Bad copies
	@$(call block_bench_case,rtl,pastelle_ring.sv,ring_id_bit_unknown)
	@$(call block_bench_case,rtl,pastelle_ring.sv,ring_commit_status_unknown)
	@$(call block_bench_case,rtl,pastelle_ring.sv,ring_commit_read_unknown)
	@$(call block_bench_case,$(LP_RTL),pastelle_sram_64x256.sv,lp_weight_gates_closed)

# File lists
	@for case in ring_id_bit_unknown ring_commit_status_unknown ring_commit_read_unknown; do \
	  for bench in locked patched; do \
	    test $$bench = locked && tb=tb/pastelle_sa_tb.sv || tb=$(BLOCK_BENCH_TB); \
	    printf '%s\n' $(patsubst rtl/%,$(BLOCK_BENCH_OUT)/$$case/rtl/%,$(BLOCK_BENCH_RELEASE_FILES)) $(MODEL_FILES) tb/pastelle_model.sv $$tb \
	      > $(BLOCK_BENCH_OUT)/$${bench}_$$case.f; \
	    grep -qx "$(BLOCK_BENCH_OUT)/$$case/rtl/pastelle_ring.sv" $(BLOCK_BENCH_OUT)/$${bench}_$$case.f || \
	      { echo "check-block-bench-patch: FAIL, $${bench}_$$case.f does not read the bad copy"; exit 1; }; \
	  done; \
	done
	@$(call block_bench_list,locked_closed,$(patsubst $(LP_RTL)/%,$(BLOCK_BENCH_OUT)/lp_weight_gates_closed/rtl/%,$(BLOCK_BENCH_LP_FILES)),tb/pastelle_sa_tb.sv)
	@$(call block_bench_list,patched_closed,$(patsubst $(LP_RTL)/%,$(BLOCK_BENCH_OUT)/lp_weight_gates_closed/rtl/%,$(BLOCK_BENCH_LP_FILES)),$(BLOCK_BENCH_TB))
	@$(call block_bench_list,row_locked_closed,$(patsubst $(LP_RTL)/%,$(BLOCK_BENCH_OUT)/lp_weight_gates_closed/rtl/%,$(BLOCK_BENCH_LP_FILES)),tb/pastelle_row_tb.sv)
	@$(call block_bench_list,row_patched_closed,$(patsubst $(LP_RTL)/%,$(BLOCK_BENCH_OUT)/lp_weight_gates_closed/rtl/%,$(BLOCK_BENCH_LP_FILES)),$(BLOCK_BENCH_ROW_TB))
	@for list in locked_closed patched_closed row_locked_closed row_patched_closed; do \
	  grep -qx '$(BLOCK_BENCH_OUT)/lp_weight_gates_closed/rtl/pastelle_sram_64x256.sv' $(BLOCK_BENCH_OUT)/$$list.f || \
	    { echo "check-block-bench-patch: FAIL, $$list.f does not read the closed-gate copy"; exit 1; }; \
	done
	@$(call block_bench_list,patched_release,$(BLOCK_BENCH_RELEASE_FILES),$(BLOCK_BENCH_TB))
	@$(call block_bench_list,patched_eco1,$(BLOCK_BENCH_ECO1_FILES),$(BLOCK_BENCH_TB))
	@$(call block_bench_list,patched_lp,$(BLOCK_BENCH_LP_FILES),$(BLOCK_BENCH_TB))
	@$(call block_bench_list,row_patched_release,$(BLOCK_BENCH_RELEASE_FILES),$(BLOCK_BENCH_ROW_TB))
	@$(call block_bench_list,row_patched_eco1,$(BLOCK_BENCH_ECO1_FILES),$(BLOCK_BENCH_ROW_TB))
	@$(call block_bench_list,row_patched_lp,$(BLOCK_BENCH_LP_FILES),$(BLOCK_BENCH_ROW_TB))
	@for bench in patched row_patched; do \
	  grep -qx 'rtl/pastelle_sa.sv' $(BLOCK_BENCH_OUT)/$${bench}_release.f && grep -qx '$(ECO_RTL)/pastelle_sa.sv' $(BLOCK_BENCH_OUT)/$${bench}_eco1.f && \
	    grep -qx '$(LP_RTL)/pastelle_sa.sv' $(BLOCK_BENCH_OUT)/$${bench}_lp.f || \
	    { echo "check-block-bench-patch: FAIL, an RTL list of $$bench is not the one expected"; exit 1; }; \
	done

# Compact reads the lp RTL, so the lp runs serve it too
	@test -n "$(BLOCK_BENCH_COMPACT_FILES)" || { echo "check-block-bench-patch: FAIL, no RTL list in $(BLOCK_BENCH_COMPACT_DESIGN)"; exit 1; }
	@test "$(BLOCK_BENCH_COMPACT_FILES)" = "$(BLOCK_BENCH_LP_FILES)" || \
	  { echo "check-block-bench-patch: FAIL, compact no longer reads the lp RTL and needs runs of its own"; exit 1; }

# Unknown bit 31 of the ID register
	@$(call block_bench_locked,locked_ring_id_bit_unknown,block,+test=workload,the unknown ID register bit)
	@$(call block_bench_caught,patched_ring_id_bit_unknown,block,+test=workload,unknown register read$(comma) address 00 value)

# Unknown commit-pending bit of STATUS while no commit is pending
	@$(call block_bench_locked,locked_ring_commit_status_unknown,block,+test=workload,the unknown commit-pending bit of STATUS)
	@$(call block_bench_caught,patched_ring_commit_status_unknown,block,+test=workload,unknown register read$(comma) address 01 value)

# Unknown COMMIT read while a commit is pending, which only the hazards run reads
	@$(call block_bench_locked,locked_ring_commit_read_unknown,block,+test=hazards,the unknown COMMIT read)
	@$(call block_bench_caught,patched_ring_commit_read_unknown,block,+test=hazards,unknown register read$(comma) address 03 value)

# Weight RAM clock gates held closed in the lp RTL, in both benches
	@$(call block_bench_locked,locked_closed,block,+test=workload,the closed weight RAM gates)
	@$(call block_bench_caught,patched_closed,block,+test=workload,unknown result beat)
	@$(call block_bench_locked,row_locked_closed,row,,the closed weight RAM gates in the row)
	@$(call block_bench_caught,row_patched_closed,row,,unknown result beat)

# Patched benches on each revision
	@test -n "$(BLOCK_BENCH_RUNS)" || { echo "check-block-bench-patch: FAIL, no bench runs in designs/pastelle_sa.json"; exit 1; }
	@for revision in release eco1 lp; do \
	  for run in $(BLOCK_BENCH_RUNS); do \
	    name=patched_$${revision}_$$(echo $$run | tr -d + | tr /= __); \
	    cp $(BLOCK_BENCH_OUT)/patched_$$revision.f $(BLOCK_BENCH_OUT)/$$name.f; \
	    $(call block_bench_pass,$$name,block,$$(echo $$run | tr / ' ')); \
	  done; \
	  $(call block_bench_pass,row_patched_$$revision,row,); \
	  cp $(BLOCK_BENCH_OUT)/row_patched_$$revision.f $(BLOCK_BENCH_OUT)/row_patched_$${revision}_random.f; \
	  $(call block_bench_pass,row_patched_$${revision}_random,row,$(call SIM_RANDOM_START,1,pastelle_sa)); \
	done

	@echo "block bench patch: the locked bench passes and the patched bench fails on an unknown ID register bit" \
	  "($$(cat $(BLOCK_BENCH_OUT)/patched_ring_id_bit_unknown.count) unknown reads), an unknown commit-pending bit of STATUS" \
	  "($$(cat $(BLOCK_BENCH_OUT)/patched_ring_commit_status_unknown.count)), an unknown COMMIT read while pending" \
	  "($$(cat $(BLOCK_BENCH_OUT)/patched_ring_commit_read_unknown.count)) and the closed weight RAM gates of lp" \
	  "($$(cat $(BLOCK_BENCH_OUT)/patched_closed.count) unknown result beats, row bench $$(cat $(BLOCK_BENCH_OUT)/row_patched_closed.count))," \
	  "and the patched block bench in its $(words $(BLOCK_BENCH_RUNS)) sign-off runs and the row bench, from an unknown and from a random start, pass the release, eco1 and lp RTL (compact reads the lp RTL, so the lp runs are its runs too)"
