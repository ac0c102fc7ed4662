source [file join $::env(FLOW_ROOT) flow scripts platform.tcl]
set block $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)

# ABSTRACT
read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
read_lef $views/$block.lef

# TIMING
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_liberty $views/${block}_SS.lib

# MACRO
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "$views/$block.lef holds no macro $block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "macro %s: class %s, %.3f x %.3f um, %.1f um2" \
  $block [$master getType] $width $height [expr {$width * $height}]]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
puts "LEF pins: [llength $lef_pins] signal, [llength $supply_pins] supply ([join $supply_pins {, }])"

# LIBERTY CELL
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
  error "[llength $cells] Liberty cells named $block"
}
set cell [lindex $cells 0]
puts "Liberty cell: [get_full_name $cell]"

# LIBERTY PINS
# get_lib_pins gives each bus and each of its bits, so buses are counted
# apart and only bits and single pins are matched against the LEF.
set lib_pins {}
set buses 0
set directions {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  if {[$pin is_bus]} {
    incr buses
  } else {
    lappend lib_pins [get_name $pin]
    dict incr directions [get_property $pin direction]
  }
}
set counts [lmap {direction count} $directions { string cat "$count $direction" }]
puts "Liberty pins: [llength $lib_pins] ([join $counts {, }]), $buses buses"
foreach name $lef_pins {
  set in_lef($name) 1
}
foreach name $lib_pins {
  set in_lib($name) 1
}
set lef_only {}
foreach name $lef_pins {
  if {![info exists in_lib($name)]} {
    lappend lef_only $name
  }
}
set lib_only {}
foreach name $lib_pins {
  if {![info exists in_lef($name)]} {
    lappend lib_only $name
  }
}
puts "pins in the LEF alone: [llength $lef_only] [lrange $lef_only 0 9]"
puts "pins in the Liberty alone: [llength $lib_only] [lrange $lib_only 0 9]"

# TIMING ARCS
# report_lib_cell is not used: it stops the tool (signal 11) at the clock
# tree path arcs of a timing model, which have no related pin.
set arcs 0
set roles {}
set arc_sets [$cell timing_arc_sets]
foreach arc_set $arc_sets {
  incr arcs [llength [$arc_set timing_arcs]]
  dict incr roles [$arc_set role]
}
puts "timing arcs: $arcs in [llength $arc_sets] arc sets"
dict for {role count} $roles {
  puts "  $role: $count"
}
