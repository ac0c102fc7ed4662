# The output registers of the wide ports are drawn into the spine by the lanes
# that feed them, which leaves a long wire and a short output budget behind
# them. After the first global placement each port's last register, with the
# inverter or gate that drives the pin and the synchroniser behind a gated
# output, is set in a band beside its pins and held there while the second
# placement arranges the rest around it.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 0.270]

# CELLS BEHIND THE PORTS
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return $inputs
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Back from a port through buffers and inverters to a register. A gate is
# taken with the registers behind its inputs, and one level of gates more,
# which reaches the synchroniser behind a gated ready or valid.
proc cells_behind {net levels} {
  set inst [net_driver $net]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found [list $inst]
  if {[is_register $inst]} {
    return $found
  }
  set inputs [signal_inputs $inst]
  if {[llength $inputs] == 1} {
    return [concat $found [cells_behind [lindex $inputs 0] $levels]]
  }
  if {$levels > 0} {
    foreach input $inputs {
      lappend found {*}[cells_behind $input [expr {$levels - 1}]]
    }
  }
  return $found
}

# Forward from an input port through buffers and inverters, and through
# the given number of levels of gates, up to the registers and clock gates,
# which stay where they are. These are the gates that a late input, such as
# a ready that stops a port's output register, must pass in its own cycle.
proc cells_ahead {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    lappend found $inst
    if {$output eq ""} continue
    if {[llength [signal_inputs $inst]] == 1} {
      lappend found {*}[cells_ahead $output $levels]
    } elseif {$levels > 1} {
      lappend found {*}[cells_ahead $output [expr {$levels - 1}]]
    }
  }
  return $found
}

# TARGETS
# Each cell goes to the mean height of the pins that it serves. A cell that
# serves both edges stays where the placer put it.
lassign $CORE_AREA core_llx core_lly core_urx core_ury
set claims {}
if {[info exists PORT_INPUT_GROUPS]} {
  foreach group $PORT_INPUT_GROUPS {
    lassign $group pattern inset levels
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      set west [expr {$pin_x < [ord::microns_to_dbu [expr {($core_llx + $core_urx) / 2}]]}]
      set ahead [lsort -unique [cells_ahead [$bterm getNet] $levels]]
      puts "port inputs: [$bterm getName] leads to [llength $ahead] gates: [lmap inst $ahead { $inst getName }]"
      foreach inst $ahead {
        dict lappend claims $inst [list $west $inset $pin_y]
      }
    }
  }
}
foreach group $PORT_REGISTER_GROUPS {
  lassign $group pattern inset
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set west [expr {$pin_x < [ord::microns_to_dbu [expr {($core_llx + $core_urx) / 2}]]}]
    foreach inst [lsort -unique [cells_behind [$bterm getNet] 2]] {
      dict lappend claims $inst [list $west $inset $pin_y]
    }
  }
}

# PACKING
# Cells are laid side by side in the rows nearest their height, outwards from
# the inset, in site steps. The legaliser settles what overlaps the taps.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set rows [lsort -integer -index 2 $rows]
set orders {}
dict for {inst list} $claims {
  set west [lindex $list 0 0]
  if {[llength [lsort -unique [lmap claim $list { lindex $claim 0 }]]] > 1} {
    continue
  }
  set inset [lindex $list 0 1]
  set height [expr {round([::tcl::mathop::+ {*}[lmap claim $list { lindex $claim 2 }]] / double([llength $list]))}]
  lappend orders [list $inst $west $inset $height]
}
set cursors {}
set moved {}
foreach order [lsort -integer -index 3 $orders] {
  lassign $order inst west inset height
  set edge [ord::microns_to_dbu [expr {$west ? $core_llx + $inset : $core_urx - $inset}]]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach entry $rows {
    lassign $entry row row_llx row_lly row_urx
    if {$edge < $row_llx || $edge > $row_urx} {
      continue
    }
    set key [list $west [$row getName] $row_lly]
    set used [expr {[dict exists $cursors $key] ? [dict get $cursors $key] : 0}]
    if {$used + $width > [ord::microns_to_dbu $PORT_REGISTER_BAND]} {
      continue
    }
    set cost [expr {abs($row_lly + $row_height / 2 - $height) + $used}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $key $used $row_llx $row_urx]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best cost row key used row_llx row_urx
  set site [[$row getSite] getWidth]
  if {$west} {
    set x [expr {$edge + $used}]
  } else {
    set x [expr {$edge - $used - $width}]
  }
  set x [expr {$row_llx + (($x - $row_llx) / $site) * $site}]
  dict set cursors $key [expr {$used + $width + $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend moved $inst
}
set port_registers $moved
puts [format "port registers: %d cells beside their pins, %d left where they were" \
  [llength $moved] [expr {[dict size $claims] - [llength $moved]}]]
