# SETTINGS FROM MAKE
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off
# comparison with the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# A later change of the text is built like an earlier run (SYNTH_LIKE, that run's choices.txt),
# so that its netlist can be proved against the earlier netlist's layout.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out_dir/stages
}
report_choices > $out_dir/choices.txt

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
