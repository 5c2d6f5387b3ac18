# Partition synthesis

set_thread_count $::env(NUM_CORES)

# Read the slow corner and the wires
# The standard cells come first because the first library sets the units (ps, fF).
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)
source $::env(SET_RC_TCL)

# Read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# Keep every register as written so that the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH)

# Constrain and build
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so the
# estimate must not take a clock tree off them.
set_clock_latency 0 [get_clocks clk]
synthesize -stages $::env(SYNTH_STAGES)

# Report and write
set reports $::env(REPORTS_DIR)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
puts "synthesis of $::env(DESIGN_NAME) written to $::env(SYNTH_NETLIST)"
