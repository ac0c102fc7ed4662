# MACROS BY QUERY
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set data_macros [macros_of fakeram_256x128]
set tag_macros [macros_of fakeregfile_64x64]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
  error "expected 8 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

# GEOMETRY
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set data_master [[lindex $data_macros 0] getMaster]
set tag_master [[lindex $tag_macros 0] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]

# CHANNELS AND BAND
# The register band along the north edge takes what the core height leaves
# after two macro rows, and the pin channel what the width leaves after the
# macros and the control column.
set channel [expr {($core_x1 - $core_x0 - 4 * $data_width - 2 * $tag_width - $CONTROL_WIDTH) / 2}]
set pair_width [expr {2 * $data_width + $channel}]
set lower_y $core_y0
set upper_y [expr {$core_y0 + $data_height + $MACRO_ROW_GAP}]
set gap_middle [expr {$core_y0 + $data_height + $MACRO_ROW_GAP / 2}]
set band_height [expr {$core_y1 - $upper_y - $data_height}]
puts [format "floorplan: pin channel %.2f um, register band %.2f um" $channel $band_height]
if {$channel < $MIN_CHANNEL || $band_height < $MIN_BAND} {
  error "the outline leaves too little room: channel $channel um, band $band_height um"
}

# SNAPPING
# Macros snap to the M5 and site pitches in x and to M4 tracks in y, and stay
# inside the core.
proc snap {value step low high size} {
  set snapped [expr {round($value / $step) * $step}]
  if {$snapped < $low} { set snapped [expr {ceil($low / $step) * $step}] }
  if {$snapped + $size > $high} { set snapped [expr {floor(($high - $size) / $step) * $step}] }
  return $snapped
}
proc snap_location {x y width height} {
  list [snap $x 0.432 $::core_x0 $::core_x1 $width] [snap $y 0.048 $::core_y0 $::core_y1 $height]
}

# DATA MACROS
# Data macro m, the m-th by name, holds slice m % 4 of sector m / 4, so each facing pair is the
# two sectors of one 128-bit slice and shares one pin channel, in which the
# read select and the store merge of that slice sit. Pair column 0 is west
# and 1 is east; slices 0 and 2 take the upper row. Sector 0 stands on the
# left of its channel with its pins turned right (MY), and sector 1 on the
# right (R0). An upper row mirrored about x, with its address pins at the row
# gap beside the tags, lost 100 to 300 ps at global routing.
foreach inst $data_macros index {0 1 2 3 4 5 6 7} {
  set slice [expr {$index % 4}]
  set sector [expr {$index / 4}]
  set column [expr {$slice / 2}]
  set upper [expr {$slice % 2 == 0}]
  set column_x [expr {$column == 0 ? $core_x0 : $core_x1 - $pair_width}]
  set x [expr {$column_x + $sector * ($data_width + $channel)}]
  set y [expr {$upper ? $upper_y : $lower_y}]
  set orientation [lindex {MY R0} $sector]
  place_macro -macro_name [$inst getName] -location [snap_location $x $y $data_width $data_height] -orientation $orientation
}

# TAG MACROS
# Ways 0 and 1 stand at the west side of the control column and ways 2 and 3
# at the east, one below and one above the row gap, with their pins towards
# the control logic.
set control_x0 0
set control_x1 $core_x1
foreach inst $data_macros {
  set box [$inst getBBox]
  if {[microns [$box xMin]] < ($core_x0 + $core_x1) / 2} {
    set control_x0 [expr {max($control_x0, [microns [$box xMax]])}]
  } else {
    set control_x1 [expr {min($control_x1, [microns [$box xMin]])}]
  }
}
set control_x0 [expr {ceil(($control_x0 + $MACRO_ROWS_HALO_X) / 0.432) * 0.432}]
set control_x1 [expr {floor(($control_x1 - $MACRO_ROWS_HALO_X) / 0.432) * 0.432}]

# A tag macro's M4 bars take its 11 mA only where a strap of their net
# crosses them, and the drop is read at the middle of each bar. Each tag
# macro moves from the column's edge towards the logic until a VDD and VSS
# strap pair stands over its middle.
set strap_pair_middle [expr {$core_x0 + $M5_STRAP_OFFSET + ($M5_STRAP_WIDTH + $M5_STRAP_SPACING) / 2}]
proc under_strap_pair {x toward_east} {
  set pairs [expr {($x + $::tag_width / 2 - $::strap_pair_middle) / $::M5_STRAP_PITCH}]
  set pairs [expr {$toward_east ? ceil($pairs) : floor($pairs)}]
  expr {$::strap_pair_middle + $pairs * $::M5_STRAP_PITCH - $::tag_width / 2}
}

foreach inst $tag_macros way {0 1 2 3} {
  set east [expr {$way >= 2}]
  set upper [expr {$way % 2}]
  set x [under_strap_pair [expr {$east ? $control_x1 - $tag_width : $control_x0}] [expr {!$east}]]
  set y [expr {$upper ? $gap_middle + $TAG_GAP / 2 : $gap_middle - $TAG_GAP / 2 - $tag_height}]
  set orientation [lindex {MY R0 R180 MX} [expr {$east + 2 * $upper}]]
  place_macro -macro_name [$inst getName] -location [snap_location $x $y $tag_width $tag_height] -orientation $orientation
}

# FIXING
foreach inst [concat $data_macros $tag_macros] {
  $inst setPlacementStatus FIRM
}
