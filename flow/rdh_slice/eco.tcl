set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/6_final.odb

# the last misses of the routed slice: setup at SS and hold at FF, with the
# hold margin that the flat top needs inside a slice
set eco_setup_margin 5
set eco_hold_margin 10
# deck markers (V0.M1.AUX.3), in the slice's own coordinates
set eco_markers {}
set eco_hold_buffer BUFx2_ASAP7_75t_R
# a hold buffer before an SRAM data pin broke its slew limit once routed
set eco_slew_round 1
set top_layer M6
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the slice maps no SLVT at 1.0 GHz, so repair keeps to its own cells
proc allow_slvt {allow} {}
proc slvt_share {} {}
source $flow_dir/grade/eco.tcl
