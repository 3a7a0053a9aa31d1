source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set tree_built [expr {$stage ne "3_place"}]
read_db $build/$stage.odb
read_constraints $tree_built
set_upper_layer_rc
if {$tree_built} { set_propagated_clock [all_clocks] }

estimate_parasitics -placement
report_stage_timing $build/$stage.$::env(SIGNOFF_MODE).timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.$::env(SIGNOFF_MODE).limits.rpt
