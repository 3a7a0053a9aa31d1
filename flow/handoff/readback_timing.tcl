# the top's hand-off netlist, parasitics and constraints of one mode, timed
# at one corner, with the slices by their hand-off timing views
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty [file dirname $views]/rdh_slice/rdh_slice_$corner.lib
read_verilog $views/rdh_top.v
link_design rdh_top
read_spef $views/rdh_top_$corner.spef
report_parasitic_annotation
read_sdc $views/rdh_top_$mode.sdc
if {$mode eq "shift"} {
  # the analyzer passes no edge through a clock gate whose test enable is
  # held at 1, which leaves the gated registers unclocked; scan_en is freed
  # and no path starts at it, as in flat timing
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
check_setup -verbose

# the analysis that sign-off runs: on-chip variation, with recovery, removal
# and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded

# the kit's Liberty is in ps, the figures are in ns
puts "FIGURE readback_setup_${mode}_${corner}_ns [format %.6f [expr {[worst_slack -max] / 1000.0}]]"
puts "FIGURE readback_hold_${mode}_${corner}_ns [format %.6f [expr {[worst_slack -min] / 1000.0}]]"
puts "READBACK FINISHED"
