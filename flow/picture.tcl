foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the outline, without the supply and signal wires
# that would hide them; where a row is thinner than a pixel no cell is
# drawn, so the placement density stands in for them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
if {$die_width / $::env(PICTURE_WIDTH) > $row_height} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# clock nets named in the setting are drawn over them
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net [$block getNets] {
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern [$net getName]]} { gui::highlight_net [$net getName] 0 }
    }
  }
}

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
