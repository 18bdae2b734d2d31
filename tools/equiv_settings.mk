# Two syntheses of one RTL that differ in one setting, and their equivalence
# register by register. A value that the RTL leaves open, such as a read past
# the end of an array (SV-276), is filled by each synthesis in its own way,
# so the two netlists differ at the registers behind it.

# The rule for such values (read_rtl -undefined) of each synthesis. On the
# eco1 RTL free and fixed fill the scale reads of the weight rows, the shift
# and the result data differently.
SETTING_UNDEFINED_A ?= free
SETTING_UNDEFINED_B ?= fixed
SETTING_THREADS ?= 3
SETTING_BUDGET ?= 300

# Synthesis of the sources listed in file $(2) into folder $(1) with rule
# $(3), by tools/synth.tcl on the platform of tools/synth_setting.tcl
synth_setting = rm -rf $(1) && mkdir -p $(1) && \
  SYNTH_PLATFORM=tools/synth_setting.tcl SYNTH_THREADS=$(SETTING_THREADS) SYNTH_UNDEFINED=$(3) \
  SYNTH_DIR=$(1) SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES="$$(cat $(2))" \
  $(SYNTH_RUN) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; echo "synthesis in $(1) failed"; exit 1; }; \
  test -s $(1)/synth.v || { echo "synthesis in $(1) wrote no netlist"; exit 1; }

# Every register paired by name, from the first frame, in every mode. The
# two runs may infer clock gates in different places (seen on u_fill), so a
# library clock gate counts as the enable of its flops.
define equiv_settings_job
input_paths: ['in/a.v', 'in/b.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(EQUIV_LIB_LIST)
registers: paired
clock: ['clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
budget_wall_s: $(SETTING_BUDGET)
threads: $(SETTING_THREADS)
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'equiv.log'
endef
export equiv_settings_job

# Proof of $(1)/a/synth.v against $(1)/b/synth.v in $(1)/equiv, where $(1)
# is a real path, because the checker refuses links. The checker's exit code
# goes to $(1)/equiv/exit and the differing points to $(1)/equiv/points.txt.
equiv_settings_run = rm -rf $(1)/equiv && mkdir -p $(1)/equiv/in && \
  cp $(1)/a/synth.v $(1)/equiv/in/a.v && cp $(1)/b/synth.v $(1)/equiv/in/b.v && \
  echo "$$equiv_settings_job" > $(1)/equiv/job.yaml && \
  { cd $(1)/equiv && $(PIN) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > $(1)/equiv/exit; } && \
  tail -1 $(1)/equiv/run.log | cut -c1-300 && \
  { test ! -s $(1)/equiv/report.json || python3 $(CURDIR)/tools/equiv_points.py $(1)/equiv/report.json > $(1)/equiv/points.txt; }
