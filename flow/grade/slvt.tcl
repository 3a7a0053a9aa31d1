# the 1.2 GHz grade's SLVT data cells
# synthesis places SLVT cells on the paths that need them; the kit's setup
# reads only the SLVT buffers of the clock tree, so the grade reads the rest
# of the SLVT libraries of each corner, and layout may use them only where
# setup repair asks for one (allow_slvt), within the plan's SLVT budget
proc read_slvt_cells {corners} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach {corner code} {slow SS typical TT fast FF} {
    if {$corner ni $corners} continue
    foreach lib [list asap7sc7p5t_SEQ_SLVT_${code}_nldm_220123.lib asap7sc7p5t_SIMPLE_SLVT_${code}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_SLVT_${code}_nldm_211120.lib.gz asap7sc7p5t_OA_SLVT_${code}_nldm_211120.lib.gz] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib_dir/$lib
      } else {
        read_liberty $lib_dir/$lib
      }
    }
  }
  set_dont_use [get_lib_cells */*_SL]
}

# SLVT data cells for setup repair; flops, latches and clock gates stay barred
proc allow_slvt {allow} {
  if {$allow} {
    unset_dont_use [get_lib_cells */*_SL]
    set_dont_use [get_lib_cells {*/SDF*_SL */DFF*_SL */DHL*_SL */DLL*_SL */ICG*_SL}]
  } else {
    set_dont_use [get_lib_cells */*_SL]
  }
}

# share of SLVT cells among the placed cells, taps and fill aside
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [[$inst getMaster] isBlock]} continue
    incr all
    if {[string match *_SL $master]} { incr slvt }
  }
  puts [format "slvt: %d of %d cells (%.2f%%)" $slvt $all [expr {100.0 * $slvt / max($all, 1)}]]
  return [expr {100.0 * $slvt / max($all, 1)}]
}
