set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libs [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)]

set_thread_count $::env(THREADS)

# libraries, slow corner first so that it sets the units
read_liberty {*}$libs
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# register policy
# registers keep their source names and polarity so that the equivalence
# check and the register-level sign-off checks pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/ends.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
