set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lef_files [list $platform/lef/asap7_tech_1x_201209.lef]

# cell and SRAM views of one corner, or of several as named corners; the
# SRAMs have a typical view only, which serves every corner
proc read_kit {vts macros {corners slow}} {
  global platform kit_lef_files
  set tags [dict create LVT L RVT R SLVT SL]
  set lib_dir $platform/lib/NLDM
  set libs [dict create slow {} typical {} fast {}]
  foreach vt $vts {
    lappend kit_lef_files $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
    foreach {corner code} {slow SS typical TT fast FF} {
      dict lappend libs $corner \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    }
  }

  # SLVT buffers serve the clock tree alone and are barred elsewhere
  lappend kit_lef_files $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach {corner code} {slow SS typical TT fast FF} {
    dict lappend libs $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${code}_nldm_220122.lib.gz
  }

  foreach macro $macros {
    lappend kit_lef_files $platform/lef/$macro.lef
    foreach corner {slow typical fast} {
      dict lappend libs $corner $lib_dir/$macro.lib
    }
  }
  foreach lef $kit_lef_files {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [dict get $libs $corners] {
      read_liberty $lib
    }
  }
  set_dont_use [get_lib_cells */*_SL]
}

# the session reads the constraints of the mode that SIGNOFF_MODE names
proc read_constraints {{tree_built 0}} {
  global platform
  set ::clock_tree_built $tree_built
  tee -variable ::constraint_messages [list read_sdc $::env(SDC_FILE)]
  source $platform/setRC.tcl
  # the platform's clock wire figure is 51 ohm/um; the trunk and leaves run on M5
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  set build $::env(FLOW_BUILD)
  write_db $build/$name.odb
  write_def $build/$name.def
}
