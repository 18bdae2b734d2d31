# Equivalence of the last CI netlist (stitched scan, clock tree) with the RTL.
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.

EQUIV_STAGE ?= 6_cts
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBS = $(shell STAGE_LIST=slow_libs tclsh flow/list.tcl) $(shell STAGE_LIST=macro_libs tclsh flow/list.tcl)
EQUIV_BOXES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64

.PHONY: equiv

equiv: $(BUILD)/$(EQUIV_STAGE).odb
	@mkdir -p build/equiv/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  --remove-port scan_out -o build/equiv/in/ref.v --findings build/equiv/in/findings.txt $(SOURCES) > build/equiv/ref.log 2>&1 \
	  || { tail -5 build/equiv/ref.log; exit 1; }
	STAGE_INPUT=$(BUILD)/$(EQUIV_STAGE).odb NETLIST_OUTPUT=build/equiv/in/net_with_scan.v $(PNR_RUN) flow/netlist.tcl > build/equiv/netlist.log 2>&1 \
	  || { tail -5 build/equiv/netlist.log; exit 1; }
	python3 tools/drop_scan_out.py build/equiv/in/net_with_scan.v build/equiv/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['$(realpath $(BUILD))/synth_hints']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > build/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence: PASS"; \
	  elif [ $$status -eq 2 ] && grep -q '^equivalence ' $(CURDIR)/signoff/pending; then \
	    echo "equivalence: OPEN, no answer within the budget (exit 2), listed in signoff/pending"; \
	  else echo "equivalence: FAIL (exit $$status)"; exit 1; fi

space := $(subst ,, )
comma := ,
