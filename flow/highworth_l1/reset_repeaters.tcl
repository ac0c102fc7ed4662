# rst_n crosses the die to the east synchroniser and the gates of the fabric
# outputs, which must fall within one period of the pin. Repair buffers a net
# into reset pins in short steps and stops well short of that, so the east
# loads get a planned chain of strong buffers along the middle of the spine,
# kept from later repairs. The west loads stay on the pin's own net.
set block [ord::get_db_block]
set reset_port [$block findBTerm $RESET_PORT]
set reset_net [$reset_port getNet]
lassign [$reset_port getFirstPinLocation] found pin_x pin_y
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

# EAST LOADS
set east_loads {}
set sum_x 0
set sum_y 0
foreach term [$reset_net getITerms] {
  lassign [$term getAvgXY] found x y
  if {$x > $middle_x} {
    lappend east_loads $term
    incr sum_x $x
    incr sum_y $y
  }
}
if {[llength $east_loads] == 0} {
  error "reset repeaters: $RESET_PORT has no load in the east half"
}
set target_x [expr {$sum_x / [llength $east_loads]}]
set target_y [expr {$sum_y / [llength $east_loads]}]

# CHAIN
# The first repeater stands just inside the pin, since the port's own driver
# is weak. The rest share the way to the loads in equal steps, so the last
# step ends at the loads.
set master [[ord::get_db] findMaster $RESET_REPEATER_CELL]
set start_x [expr {$pin_x + [ord::microns_to_dbu $RESET_REPEATER_INSET]}]
set distance [expr {abs($target_x - $start_x) + abs($target_y - $pin_y)}]
set count [expr {max(1, int(ceil($distance / double([ord::microns_to_dbu $RESET_REPEATER_PITCH]))))}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set net $reset_net
set reset_repeaters {}
for {set index 0} {$index < $count} {incr index} {
  set fraction [expr {double($index) / $count}]
  set x [expr {round($start_x + $fraction * ($target_x - $start_x))}]
  set y [expr {round($pin_y + $fraction * ($target_y - $pin_y))}]
  set best {}
  foreach row $rows {
    lassign $row row_y row_xmin row_xmax site orient
    if {$x < $row_xmin || $x + [$master getWidth] > $row_xmax} continue
    set cost [expr {abs($row_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $row_xmin $site $orient]
    }
  }
  if {$best eq ""} {
    error "reset repeaters: no row at x $x"
  }
  lassign $best cost row_y row_xmin site orient
  set inst [odb::dbInst_create $block $master reset_repeater_$index]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block reset_repeater_${index}_out]
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation [expr {$row_xmin + (($x - $row_xmin) / $site) * $site}] $row_y
  $inst setPlacementStatus FIRM
  lappend reset_repeaters $inst
}
foreach term $east_loads {
  $term disconnect
  $term connect $net
}
foreach inst $reset_repeaters {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
global_connect
puts [format "reset repeaters: %d %s over %.0f um to %d east loads of %s" $count $RESET_REPEATER_CELL \
  [ord::dbu_to_microns $distance] [llength $east_loads] $RESET_PORT]
