# Platform of tools/synth.tcl for a synthesis with two settings from the
# environment: the thread count, and the rule for the values that the RTL
# leaves open (free, fixed, simulated, yosys63 or yosys68)

source flow/platform.tcl
set thread_count $::env(SYNTH_THREADS)

# Options of read_rtl hold for the files of every later call
read_rtl -undefined $::env(SYNTH_UNDEFINED)
