set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/5_2_route.odb
# routed hold repair
# placement repair aims at 5 ps of hold on estimated wires, which the
# extracted wires of the routed top do not keep at FF; an ECO made on this top
# must hold 5 ps, so hold is mended here on the extracted wires with a margin
# of 10 ps, keeping the 45 ps of setup from which an ECO may spend 5. Setup at
# SS is repaired only if it is below that.
set eco_stage 5_3_hold
set eco_setup_margin 45
set eco_hold_margin 10
set eco_markers {}
set eco_hold_buffer BUFx2_ASAP7_75t_R
# sizing against the routed wires would also buffer the nets into the slices
set eco_slew_round 0
set top_layer M7
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# incremental routing on the layers and adjustments of the top's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05

# the 1.0 GHz top maps no SLVT, so repair keeps to its own cells
proc allow_slvt {allow} {}
proc slvt_share {} {}
source $flow_dir/grade/eco.tcl
