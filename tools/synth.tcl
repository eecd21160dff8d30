set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first Liberty sets the units (ps, fF), so the macros' views (ns, pF) come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# REGISTERS
# Registers that are constant or equal from reset on stay, under their own names and polarity, so that the
# sign-off check of the RTL can follow them and a scan flop swapped in for one keeps its function.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_checks -path_count 5

write_netlist $out/$top.v
