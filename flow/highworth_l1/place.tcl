# BANK PIN EDGES
# Each bank takes some 2,300 wires along its 151 um pin edge, on M3 and M5
# over the edge and on M7 above it. Cells packed against the edge leave
# global routing short of vertical tracks there, so a soft blockage keeps the
# global placer's density low in a band of the spine along every pin edge.
set block [ord::get_db_block]
set band [ord::microns_to_dbu $BANK_EDGE_BAND]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l1_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set guide [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
  } else {
    set guide [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  }
  $guide setSoft
  $guide setMaxDensity $BANK_EDGE_DENSITY
}

# FIRST PLACEMENT AND SCAN
# The first placement only gives the flops their places for stitching; the
# second goes on from it with the chains in place.
global_placement -density $PLACE_DENSITY
source $PORT_REGISTER_TCL
source $RESET_REPEATER_TCL
source $SCAN_STITCH_TCL

# CLOCK GATES
# The clock tree splits every clock gate into copies that stand among their
# own flops, so an enable is due at about the edge of those flops. Without a
# latency on the gates, placement and repair would time each enable against
# the earlier edge of a gate ahead of a whole subtree, which no copy sees, and
# take the clock as out of reach.
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  }
}
set_clock_latency 0 $gate_pins
puts "clock gates: [llength $gate_pins] timed at the edge of their flops"

set placement_options [list -incremental -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# The port registers and reset repeaters were held only for the second
# placement; the legaliser may now move them by a site or two. Soft
# blockages guide only the global placer, and DEF holds none that also has a
# density, so they go before anything is written.
foreach inst [concat $port_registers $reset_repeaters] {
  $inst setPlacementStatus PLACED
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
