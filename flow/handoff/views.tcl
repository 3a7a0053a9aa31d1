# one session a corner, since a view written with several corners loaded
# takes the slow corner's clock-to-output
set corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] load.tcl]
set code [dict get {slow SS typical TT fast FF} $corners]

# power pins on M9
# the chip's grid lands on the top's M9 straps; a database without M9 pins
# gets them here from its own straps, and only this session's copy changes
proc m9_pin_shapes {net layer} {
  set count 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq [$layer getName]} { incr count }
      }
    }
  }
  return $count
}

if {$corners eq "slow"} {
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {[m9_pin_shapes $net $m9] == 0} {
      set term [lindex [$net getBTerms] 0]
      if {$term eq ""} { set term [odb::dbBTerm_create $net $supply] }
      set pin [odb::dbBPin_create $term]
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
            odb::dbBox_create $pin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          }
        }
      }
      $pin setPlacementStatus FIRM
      puts "pins added on the M9 straps of $supply"
    }
    set shapes [m9_pin_shapes $net $m9]
    if {$shapes == 0} {
      error "$supply has no M9 strap to carry its pin"
    }
    puts "power pin $supply: $shapes shapes on M9"
  }

  # the chip routes nothing over the block, so every layer it uses is closed
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

write_timing_model -library_name ${design}_$code $out/${design}_$code.lib
