set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
# the last misses of the routed level: setup at SS and hold at FF, each with
# the margin that the grade aims at
set eco_setup_margin 5
set eco_hold_margin 3
# deck markers (V0.M1.AUX.3) in the top
set eco_markers {}
set top_layer M7
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# the merger's port registers capture m_axis_tready, whose budget counts from
# the core clock's mean arrival, but their clock gate's tree reaches them
# about 77 ps before that mean; a buffer after the gate moves them later, by
# less than the hold slack of m_axis_tready into them at FF and the setup
# slack of their paths to the detection stream's outputs at SS
set eco_port_clock_buffer BUFx4f_ASAP7_75t_SL
proc eco_level_changes {} {
  global eco_port_clock_buffer
  set net [get_nets -of_objects [get_pins u_merger.u_port_gate.u_icg/GCLK]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  insert_buffer -buffer_cell $eco_port_clock_buffer -net [get_full_name $net] -load_pins $loads \
    -buffer_name eco_port_clock -net_name eco_port_clock_net
  puts "eco: $eco_port_clock_buffer after u_merger.u_port_gate, before [llength $loads] loads"
}
source $flow_dir/grade/eco.tcl
