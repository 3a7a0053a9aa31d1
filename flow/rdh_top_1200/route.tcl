source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/5_1_grt.odb
read_constraints 1
set_propagated_clock [all_clocks]

# detailed route
# signal wires start on M2, as global route does: the router's M1 wires
# over cell pins left a V0 narrower than its M1 (V0.M1.AUX.3) in two runs
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/5_2_route.drc.rpt -droute_time_limit 3000
check_antennas -report_file $build/5_2_route.antenna.rpt
save_stage 5_2_route
