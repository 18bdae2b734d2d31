# Equivalence of the clock-tree netlist with the RTL, through synth.v

EQUIV_STAGE ?= 6_cts

# The checker refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBS = $(shell STAGE_LIST=slow_libs tclsh flow/list.tcl) $(shell STAGE_LIST=macro_libs tclsh flow/list.tcl)
EQUIV_BOXES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
EQUIV_RTL_BUDGET ?= 600
EQUIV_LAYOUT_BUDGET ?= 300
EQUIV_LIB_LIST = [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# Reads past the end of an array hold x in the reference (SV-276), and the
# netlist may put any value there, so x is a don't-care. With a free x no
# relation between the registers was found within 1,200 s
# (runs/020-equivalence.rst).
define equiv_rtl_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(EQUIV_LIB_LIST)
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
constants: {scan_en: 0, test_mode: 0}
hints: ['$(realpath $(BUILD))/synth_hints']
budget_wall_s: $(EQUIV_RTL_BUDGET)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef

define equiv_layout_job
input_paths: ['in/synth.v', 'in/net.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(EQUIV_LIB_LIST)
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $(EQUIV_LAYOUT_BUDGET)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef

export equiv_rtl_job equiv_layout_job

# Run one job in build/equiv/NAME. Exit 0 passes, and exit 2 (no answer) is
# reported open only while signoff/pending lists the step.
equiv_run = cd $(EQUIV_DIR)/$(1) && $(PIN) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log | cut -c1-300; \
  if [ $$status -eq 0 ]; then echo "equivalence, $(1): PASS"; \
  elif [ $$status -eq 2 ] && grep -q '^equivalence ' $(CURDIR)/signoff/pending; then \
    echo "equivalence, $(1): OPEN, no answer within the budget (exit 2), listed in signoff/pending"; \
  else echo "equivalence, $(1): FAIL (exit $$status)"; exit 1; fi

# A known-bad netlist must be found different (exit 1), and no answer fails.
equiv_run_bad = cd $(EQUIV_DIR)/$(1) && $(PIN) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log | cut -c1-300; \
  if [ $$status -eq 1 ]; then echo "equivalence, $(1): FAIL as it must, on $(2)"; \
  else echo "equivalence, $(1): exit $$status on $(2), where a difference was due"; exit 1; fi

.PHONY: equiv equiv-inputs equiv-rtl equiv-layout equiv-bad equiv-synth

equiv: equiv-rtl equiv-layout equiv-bad

equiv-inputs: $(BUILD)/$(EQUIV_STAGE).odb
	@rm -rf build/equiv
	@mkdir -p build/equiv/rtl/in build/equiv/layout/in build/equiv/layout_bad/in build/equiv/rtl_bad/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  --remove-port scan_out -o build/equiv/rtl/in/ref.v --findings build/equiv/rtl/in/findings.txt $(SOURCES) > build/equiv/ref.log 2>&1 \
	  || { tail -5 build/equiv/ref.log; exit 1; }
	STAGE_INPUT=$(BUILD)/$(EQUIV_STAGE).odb NETLIST_OUTPUT=build/equiv/net_with_scan.v $(PNR_RUN) flow/netlist.tcl > build/equiv/netlist.log 2>&1 \
	  || { tail -5 build/equiv/netlist.log; exit 1; }
	python3 tools/drop_scan_out.py $(BUILD)/synth.v build/equiv/rtl/in/net.v
	python3 tools/drop_scan_out.py build/equiv/net_with_scan.v build/equiv/layout/in/net.v
	cp build/equiv/rtl/in/net.v build/equiv/layout/in/synth.v
	echo "$$equiv_rtl_job" > build/equiv/rtl/job.yaml
	echo "$$equiv_layout_job" > build/equiv/layout/job.yaml

equiv-rtl: equiv-inputs
	@$(call equiv_run,rtl)

equiv-layout: equiv-inputs
	@$(call equiv_run,layout)

# One AND2 of each netlist turned into an OR2. The gate decodes weight rows in
# the broadcast unit, and the RTL proof finds the write enable of a weight RAM
# wrong after a run of 26 clocks. Some other gates gave no answer within the
# budget (runs/020-equivalence.rst), which fails the known-bad run too.
# The name holds for the frozen RTL. After a new synthesis the script stops
# if the gate is gone, and another one must be picked and tried.
EQUIV_BAD_GATE ?= _45733_

equiv-bad: equiv-inputs
	cp build/equiv/rtl/in/ref.v build/equiv/rtl/in/ref.v.boxes build/equiv/rtl_bad/in/
	python3 tests/cases/change_one_gate.py build/equiv/rtl/in/net.v build/equiv/rtl_bad/in/net.v $(EQUIV_BAD_GATE)
	cp build/equiv/rtl/job.yaml build/equiv/rtl_bad/
	cp build/equiv/layout/in/synth.v build/equiv/layout_bad/in/
	python3 tests/cases/change_one_gate.py build/equiv/layout/in/net.v build/equiv/layout_bad/in/net.v $(EQUIV_BAD_GATE)
	cp build/equiv/layout/job.yaml build/equiv/layout_bad/
	@$(call equiv_run_bad,rtl_bad,a synthesized netlist with one gate changed)
	@$(call equiv_run_bad,layout_bad,a clock-tree netlist with one gate changed)

space := $(subst ,, )
comma := ,

# The RTL proof alone, of the synthesized netlist, before any layout
# (revision eco1 in CI, whose layout starts from the release's)
equiv-synth: $(BUILD)/synth.v
	@rm -rf build/equiv
	@mkdir -p build/equiv/rtl/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  --remove-port scan_out -o build/equiv/rtl/in/ref.v --findings build/equiv/rtl/in/findings.txt $(SOURCES) > build/equiv/ref.log 2>&1 \
	  || { tail -5 build/equiv/ref.log; exit 1; }
	python3 tools/drop_scan_out.py $(BUILD)/synth.v build/equiv/rtl/in/net.v
	echo "$$equiv_rtl_job" > build/equiv/rtl/job.yaml
	@$(call equiv_run,rtl)
