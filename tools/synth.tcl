set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold flavour, macros last
read_liberty $::env(SYNTH_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty $::env(SYNTH_MACRO_LIBS)
}

# DFFHQx4 and DFFLQx4 have no scan twin, so plain flops must map to DFFHQN for the later swap to SDFH
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

set_reset_inputs $::env(SYNTH_RESETS)

# registers pair by name with the RTL for the sign-off equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages guide the equivalence check, and leave the netlist unchanged
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# reports beside the netlist
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]
report_results
report_cell_usage > $reports/synth_cells.rpt
report_worst_slack -max -digits 1 > $reports/synth_slack.rpt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $reports/synth_paths.rpt
write_netlist $netlist
