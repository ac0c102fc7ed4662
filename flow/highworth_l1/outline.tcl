# The die follows from the bank outline and the strips. Whatever the 1.6 ratio
# adds goes to the west strip when the parts are too narrow for their height,
# or to the spine when they are too low for their width.

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set DIE_ASPECT 1.6
set CORE_MARGIN 2.16                ;# on the 1.08 um step of rows, sites and M1 and M3
set WEST_STRIP 50.0                 ;# request and response ports, arbiter, configuration
set EAST_STRIP 30.0                 ;# fabric arbiter, fill buffer
set SPINE_HEIGHT 130.0              ;# stations, buffers and lanes; 64, 84 and 100 left the routes short of tracks
set BANK_CHANNEL 10.0               ;# plain channel between bank columns, 12 at most
set BANK_STEP 0.144                 ;# bank origins on the M3 and M5 tracks of its pins
set ROW_HEIGHT 0.27
set SITE_WIDTH 0.054

set COLUMN_PITCH [snap_up [expr {$BANK_WIDTH + $BANK_CHANNEL}] $BANK_STEP]
set west_extra 0.0
set spine_extra 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set BANK_X0 [snap_up [expr {$CORE_MARGIN + $WEST_STRIP + $west_extra}] $BANK_STEP]
  set SOUTH_Y $CORE_MARGIN
  set NORTH_Y [expr {$SOUTH_Y + [snap_up [expr {$BANK_HEIGHT + $SPINE_HEIGHT + $spine_extra}] $ROW_HEIGHT]}]
  set die_height [expr {$NORTH_Y + $BANK_HEIGHT + $CORE_MARGIN}]
  set die_width [expr {$BANK_X0 + 3 * $COLUMN_PITCH + $BANK_WIDTH + $EAST_STRIP + $CORE_MARGIN}]
  if {$die_width > $DIE_ASPECT * $die_height} {
    set spine_extra [expr {$spine_extra + [snap_up [expr {$die_width / $DIE_ASPECT - $die_height}] $ROW_HEIGHT]}]
  } else {
    set west_extra [expr {$west_extra + [snap_down [expr {$DIE_ASPECT * $die_height - $die_width}] $BANK_STEP]}]
  }
}

# The height is a multiple of 5 nm, so that the width is a whole number of nm.
set die_height [snap_up $die_height 0.005]
set die_width [expr {round($DIE_ASPECT * $die_height * 1000) / 1000.0}]
set core_urx [expr {$CORE_MARGIN + [snap_down [expr {$die_width - 2 * $CORE_MARGIN}] $SITE_WIDTH]}]
set core_ury [expr {$CORE_MARGIN + [snap_down [expr {$die_height - 2 * $CORE_MARGIN}] $ROW_HEIGHT]}]
set DIE_AREA [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set CORE_AREA [list $CORE_MARGIN $CORE_MARGIN [format %.3f $core_urx] [format %.3f $core_ury]]
set BANK_X0 [format %.3f $BANK_X0]
set NORTH_Y [format %.3f $NORTH_Y]
set COLUMN_PITCH [format %.3f $COLUMN_PITCH]
