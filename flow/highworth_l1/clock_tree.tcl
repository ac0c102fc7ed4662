# Each bank has a tree of its own behind its clk pin, and its registers see
# the clock about BANK_CLOCK_LATENCY after that pin. The tree builder would put
# the eight bank pins on one macro tree with no regard to that, so they are
# taken off the clock net and fed by a balanced tree laid here, and the top's
# own registers are then delayed at their root until they see the clock when
# the bank registers do. The top's clock gates are split first, as in the
# bank, so that each copy clocks one compact group of flops directly and its
# enable is timed against nearly the edge of its flops.
set block [ord::get_db_block]
set clock_port [$block findBTerm $CLOCK_PORT]
set clock_net [$clock_port getNet]
set scene [string tolower [lindex $REPAIR_CORNERS 0]]

# GROUPING
# A group is halved along its longer side until no part holds more than the
# limit.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 $half-1] $limit] \
         [split_by_location [lrange $sorted $half end] $limit]
}

proc centre_of {group} {
  set xs [lmap sink $group { lindex $sink 0 }]
  set ys [lmap sink $group { lindex $sink 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
       [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

proc sink_of {term} {
  lassign [$term getAvgXY] found x y
  list $x $y $term
}

# Sets an instance on the row nearest to a point, at a site step.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set cost [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row]
    }
  }
  if {$best eq ""} {
    error "clock tree: no row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Adds a buffer driven by a net, at a point, and returns its output net.
proc add_clock_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  place_near $inst $x $y
  return $out
}

# Lays a buffered wire from one point to another, first along x and then
# along y, with a repeater at every pitch and a buffer at the far end.
proc lay_branch {name master_name net from to pitch} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / double($pitch))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * double($step) / $steps}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0)))}]
    }
    set net [add_clock_buffer ${name}_$step $master_name $net $x $y]
  }
  return $net
}

# Mean clock arrival, midway between early and late, at the rising edge.
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no clock arrival at [lindex $pins 0]"
  }
  return [expr {$sum / $count}]
}

# TRUNK LAYERS
# The bank pins lie up to 730 um from the clock pin. On M6 and M7 a buffered
# trunk covers that in about three quarters of the time that it takes on M5,
# so the tree is built for those layers. With all the trunks of the tree on
# M6 and M7, or on M4 to M7, global routing ended 90 and 147 gcell edges short
# near the bank pins, so the router may use every signal layer for them
# (from the balance on).
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_TRUNK_LAYERS

# GATE COPIES
set gates {}
foreach term [$clock_net getITerms] {
  if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend gates [$term getInst]
  }
}
set gate_master [[ord::get_db] findMaster $CTS_GATE_CELL]
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks [sink_of $term]
    }
  }
  set index 0
  foreach group [split_by_location $sinks $CTS_GATE_FANOUT] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    lassign [centre_of $group] x y
    $copy setLocation [expr {int($x - [$gate_master getWidth] / 2)}] [expr {int($y - [$gate_master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gates: $copies copies of [llength $gates] gates, at most $CTS_GATE_FANOUT flops each"

# BANK CLOCK PINS
set bank_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend bank_pins $term
    $term disconnect
  }
}
if {[llength $bank_pins] != 8} {
  error "clock tree: expected 8 bank clock pins, found [llength $bank_pins]"
}

# REGISTER TREE
clock_tree_synthesis -root_buf $CTS_ROOT_CELL -buf_list $CTS_BUFFER_CELLS \
  {*}[tree_limits $CTS_MAX_SKEW $CTS_MAX_SLEW]
global_connect
set register_roots {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal]} {
    lappend register_roots $term
  }
}

# BANK TREE
# An H from the middle of the bank pins: the trunk runs from the clock pin to
# the centre, splits west and east to the middle of each pair of columns, and
# again to each column, where one buffer in the spine feeds the column's two
# bank pins. Every bank pin is thus the same distance from the centre.
set columns {}
foreach term $bank_pins {
  lassign [sink_of $term] x y
  dict lappend columns [expr {round([ord::dbu_to_microns $x] / 10.0)}] [list $x $y $term]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "clock tree: bank clock pins stand in [llength $column_keys] columns, not 4"
}
set taps {}
foreach key $column_keys {
  set pins [dict get $columns $key]
  lappend taps [centre_of $pins]
}
set west [centre_of [lrange $taps 0 1]]
set east [centre_of [lrange $taps 2 3]]
set centre [centre_of [list $west $east]]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root [list [expr {$pin_x + [ord::microns_to_dbu $CLOCK_ROOT_INSET]}] $pin_y]
set pitch [ord::microns_to_dbu $BANK_CLOCK_PITCH]

set bank_root_net [add_clock_buffer clock_bank_root $BANK_CLOCK_CELL $clock_net {*}$root]
set centre_net [lay_branch clock_bank_trunk $BANK_CLOCK_CELL $bank_root_net $root $centre $pitch]
set half_nets [list \
  [lay_branch clock_bank_west $BANK_CLOCK_CELL $centre_net $centre $west $pitch] \
  [lay_branch clock_bank_east $BANK_CLOCK_CELL $centre_net $centre $east $pitch]]
foreach key $column_keys tap $taps index {0 1 2 3} {
  set half_net [lindex $half_nets [expr {$index / 2}]]
  set half [expr {$index < 2 ? $west : $east}]
  set column_net [lay_branch clock_bank_column$index $BANK_CLOCK_CELL $half_net $half $tap $pitch]
  foreach pin [dict get $columns $key] {
    [lindex $pin 2] connect $column_net
  }
}
global_connect

# BALANCE
# The top's registers should see the clock when the bank registers do, that
# is BANK_CLOCK_LATENCY after the bank pins. Whichever side is early gets
# buffers at its root, one at a time, until the gap is under half of what the
# last buffer moved it. The trunks are priced on the layers that the router
# will have, since a balance on M6 and M7 alone left the bank pins some
# 50 ps late after global routing, and 50,000 hold buffers on their inputs.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTE_LAYERS
set_propagated_clock [all_clocks]
set bank_clock_pins [lmap term $bank_pins { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }]
set register_pins {}
set index 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [string match ICG* [[$inst cell] name]]} continue
  if {$index % $CLOCK_SAMPLE_STEP == 0} {
    lappend register_pins $pin
  }
  incr index
}
set bank_roots [list [[$block findInst clock_bank_root] findITerm A]]
set delays 0
set step $CLOCK_BALANCE_TOLERANCE
set last_gap ""
while {1} {
  estimate_parasitics -placement
  set bank_arrival [mean_arrival $bank_clock_pins $scene]
  set register_arrival [mean_arrival $register_pins $scene]
  set gap [expr {$bank_arrival + $BANK_CLOCK_LATENCY - $register_arrival}]
  puts [format "clock balance: bank pins %.1f ps, top registers %.1f ps, gap %.1f ps after %d delay buffers" \
    $bank_arrival $register_arrival $gap $delays]
  if {$last_gap ne ""} {
    set step [expr {max($CLOCK_BALANCE_TOLERANCE, abs($last_gap - $gap))}]
  }
  if {abs($gap) <= $step / 2 || ($last_gap ne "" && $gap * $last_gap < 0)} {
    break
  }
  if {$delays >= $CLOCK_DELAY_LIMIT} {
    puts "clock balance: stopped at $CLOCK_DELAY_LIMIT delay buffers"
    break
  }
  set last_gap $gap
  set delay_net [add_clock_buffer clock_delay_$delays $CLOCK_DELAY_CELL $clock_net {*}$root]
  set delay_input [[$block findInst clock_delay_$delays] findITerm A]
  if {$gap > 0} {
    set roots $register_roots
    set register_roots [list $delay_input]
  } else {
    set roots $bank_roots
    set bank_roots [list $delay_input]
  }
  foreach term $roots {
    $term disconnect
    $term connect $delay_net
  }
  incr delays
}
global_connect
foreach pin $bank_clock_pins {
  puts [format "clock balance: %s at %.1f ps" [get_full_name $pin] [mean_arrival [list $pin] $scene]]
}
