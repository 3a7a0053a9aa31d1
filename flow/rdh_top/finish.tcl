source [file join [file dirname [info script]] setup.tcl]

set build $::env(FLOW_BUILD)
read_db $build/5_3_hold.odb
read_constraints 1
set_propagated_clock [all_clocks]

# fill
# every free site gets a plain filler, so the rows' wells and rails run
# unbroken; decap cells are left out, since added after routing their metal
# can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# final views
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $build/6_final.v
report_cell_kinds $build/6_final.cells.rpt
