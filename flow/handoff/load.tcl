# a level's routed database with the sign-off run's parasitics of one corner
# and the constraints of one mode; the parasitics come first, so that the port
# budgets count from the register with the mean arrival on the extracted tree
set design $::env(HANDOFF_DESIGN)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
# the level's own layout setup, which for the 1.2 GHz grade reads its SLVT cells
source $flow_dir/$::env(HANDOFF_FLOW)/setup.tcl

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
read_constraints 1
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_OUT)
