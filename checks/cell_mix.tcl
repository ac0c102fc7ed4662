# DATABASE
set_thread_count $::env(NUM_CORES)
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_pattern $::env(CELLS_HOLD_PATTERN)

# CELLS BY MASTER
# One row for each master in use: its class, whether it is a block, its area,
# and how many of its instances carry the hold buffers' names.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set hold($name) 0
    set row($name) [list [$master getType] [$master isBlock] \
      [format %.6f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]]
  }
  incr count($name)
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold($name)
  }
}
set file [open $::env(CELLS_TABLE) w]
puts $file "master\tclass\tblock\tarea_um2\tinstances\thold_named"
foreach name [lsort [array names count]] {
  puts $file [join [concat $name $row($name) $count($name) $hold($name)] \t]
}
close $file
puts "cells-check: masters = [array size count]"
puts "cells-check: done = 1"
