# HOLD BUFFER TRIM
# Hold repair pads paths by the clock arrivals that it saw at its stage. Once
# the tree and the wires are extracted, many of those buffers pad paths that
# meet hold at every scene by far more than they add, and they cost setup and
# area. This file takes such buffers out again, by the timing of the loaded
# design, which must carry extracted parasitics.
#
# A chain is a run of hold buffers, each the only load of the one before.
# Every path through a chain passes its first input, so the worst early path
# through that pin at a scene bounds what the chain may lose there. From the
# chain's last buffer backwards, a buffer goes while the slack left, less its
# own delay at that scene, stays at or above the margin at every scene.

proc hold_buffer_chains {pattern} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $pattern [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set net [[$current findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match $pattern [$next getName]] || [$next findITerm Y] eq "NULL"} break
      lappend chain $next
      set current $next
    }
    lappend chains $chain
  }
  return $chains
}

# The worst early path through PIN at SCENE, as its slack and a dict of the
# arrival at each pin on it; empty where no timed path passes.
proc worst_early_path {pin scene} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set arrivals {}
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set worst [list $slack $arrivals]
    }
  }
  return $worst
}

# Returns the buffers that may go, given the scenes and the hold margin (ps).
proc hold_buffers_to_trim {pattern scenes margin} {
  set trim {}
  set chains [hold_buffer_chains $pattern]
  set buffers 0
  foreach chain $chains {
    incr buffers [llength $chain]
    set first [get_pins [[lindex $chain 0] getName]/A]
    set timing {}
    foreach scene $scenes {
      set worst [worst_early_path $first $scene]
      if {$worst eq ""} {
        set timing {}
        break
      }
      lappend timing $worst
    }
    if {$timing eq ""} continue
    set spent [lrepeat [llength $scenes] 0.0]
    # A buffer that drives a port stays, since sign-off wants a buffer
    # between logic and every port, and the chain's logic may end there.
    set last [expr {[llength $chain] - 1}]
    set out [[[lindex $chain $last] findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
      incr last -1
    }
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [[lindex $chain $index] getName]
      set delays {}
      set fits 1
      foreach worst $timing used $spent {
        lassign $worst slack arrivals
        if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
          set fits 0
          break
        }
        set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
        if {$slack - $used - $delay < $margin} {
          set fits 0
          break
        }
        lappend delays $delay
      }
      if {!$fits} break
      set spent [lmap used $spent delay $delays { expr {$used + $delay} }]
      lappend trim $name
    }
  }
  puts "hold trim: [llength $trim] of $buffers hold buffers in [llength $chains] chains may go"
  return $trim
}

# Share of the core cells' area taken by instances matching PATTERN.
proc hold_area_share {pattern} {
  set total 0.0
  set hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {[string match $pattern [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [expr {$total > 0 ? 100.0 * $hold / $total : 0.0}]
}

# Takes NAMES out and leaves their nets for the incremental routes: each net
# that kept a pin of a removed buffer loses its wires, so that the routers
# lay it again. NAMES must not be empty, since remove_buffers without names
# strips every buffer of the design.
proc remove_hold_buffers {names} {
  if {![llength $names]} {
    error "remove_hold_buffers needs at least one name"
  }
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  remove_buffers {*}$names
  set cleared 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "hold trim: [llength $names] buffers removed, wires of $cleared nets cleared"
}
