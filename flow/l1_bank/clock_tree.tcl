# The bank splits its clock gates before the tree is built. Nine in ten
# flops sit behind 47 clock gates, and 15 of them clock one wide register
# each, spread over the whole width of the register band. On those, the tree
# builder clocked every gate about 250 ps ahead of its flops and the flops
# 345 ps behind the clock pin, against a budget of 230 ps. Each gate is split
# here into copies that clock one compact group of flops, so that the tree
# below a gate is one cell. The macros' clock pins are taken off before the
# tree and hung on the register tree after it, since the tree builder would
# give them a tree of their own.

# GROUPING
# A group is halved along its longer side until no part holds more than the
# limit, which gives compact groups of nearly equal size.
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

proc move_sinks {group net} {
  foreach sink $group {
    set term [lindex $sink 2]
    $term disconnect
    $term connect $net
  }
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm $CLOCK_PORT] getNet]

# GATE COPIES
# Every copy takes the gate's clock, enable and test enable, and keeps the
# gate's name with a number. All gates become CTS_GATE_CELL, which drives a
# group of flops without a buffer.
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
      move_sinks $group $net
      incr copies
    }
    lassign [centre_of $group] x y
    $copy setLocation [expr {int($x - [$gate_master getWidth] / 2)}] [expr {int($y - [$gate_master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}

puts "clock gates: $copies copies of [llength $gates] gates, at most $CTS_GATE_FANOUT flops each"

# MACRO CLOCK PINS
set macro_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend macro_pins $term
    $term disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $CTS_ROOT_CELL -buf_list $CTS_BUFFER_CELLS \
  {*}[tree_limits $CTS_MAX_SKEW $CTS_MAX_SLEW]
global_connect

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own on the ungated tree, so that it sees
# about the same edge as the registers beside it. A net that clocks gates
# feeds the buffer directly, one gate delay being about one buffer delay; a
# net that clocks flops feeds it from the input of its driver. With
# CLOCK_MACRO_FEED set to flops, only nets that clock flops feed macros: the
# tree builder hangs gates at every depth, and tag way 3, fed near the root,
# came 73 ps ahead of the registers.
set ungated {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend ungated $net
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
set leaves {}
foreach net $ungated {
  set driver ""
  set clocks ""
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[string match ICG* [$master getName]]} {
      set clocks gates
    } elseif {$clocks eq "" && [$master isSequential] && ![$master isBlock]} {
      set clocks flops
    }
  }
  if {$driver eq "" || $clocks eq ""} continue
  if {[info exists CLOCK_MACRO_FEED] && $CLOCK_MACRO_FEED eq "flops" && $clocks ne "flops"} continue
  lassign [sink_of [$driver findITerm Y]] x y
  set feed [expr {$clocks eq "gates" ? $net : [[$driver findITerm A] getNet]}]
  lappend leaves [list $x $y $feed]
}
set index 0
foreach term $macro_pins {
  lassign [sink_of $term] x y
  set feed ""
  set best_distance inf
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set feed [lindex $leaf 2]
      set best_distance $distance
    }
  }
  set master [[ord::get_db] findMaster $CTS_MACRO_CELL]
  set buffer [odb::dbInst_create $block $master clock_macro_$index]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clock_macro_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
puts "clock tree: $index macros on the register tree"
