proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# stack every instance of a macro master upward from the core's south edge,
# in name order, flush with the west or east core edge, with a gap between
# neighbours
proc stack_macros {master edge orient {gap 0.0}} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y $core_lly
  foreach inst [instances_of $master] {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {$edge eq "west" ? $core_llx : $core_urx - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $gap}]
  }
  return $y
}
