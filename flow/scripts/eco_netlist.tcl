source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]
source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]
source [file join $::env(FLOW_ROOT) tools pnr.tcl]

# FUNCTIONAL ECO ON A ROUTED DATABASE
# The database of the frozen layout (ECO_START) takes the cells that its
# netlist needs to compute what the synthesized netlist of the changed RTL
# computes (rectify.py). Logic that then drives nothing comes out, only the
# new cells are placed, and only the nets that changed are routed again.

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $SDC_FILE
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists FASTROUTE_TCL]} {
  source $FASTROUTE_TCL
}
extract_parasitics -ext_model_file $RCX_RULES {*}[extraction_options]
puts [format "eco start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# DIFFERENCE
write_verilog $results/eco_start.v
if {![info exists ECO_IGNORE_PORTS]} {
  set ECO_IGNORE_PORTS {}
}
if {![info exists ECO_IGNORE_PINS]} {
  set ECO_IGNORE_PINS {}
}
set inverter [list INVx2_ASAP7_75t_$PRIMARY_VT A Y]
set probe_options {}
if {[info exists ECO_PROBE_NETLIST]} {
  set probe_options [list --probe $ECO_PROBE_NETLIST --select $ECO_SELECT --choices {*}$ECO_CHOICES]
}
exec python3 [file join $::env(FLOW_ROOT) flow scripts rectify.py] \
  --old $results/eco_start.v --new $results/1_synth.v {*}$probe_options \
  --liberty {*}$SLOW_LIB_FILES {*}$ADDITIONAL_LIBS --inverter $inverter \
  --ignore-ports {*}$ECO_IGNORE_PORTS --ignore-pins {*}$ECO_IGNORE_PINS \
  --tcl $results/eco_edits.tcl --report $reports/eco_rectify.txt >@ stdout 2>@ stderr

# EDITS
set db [ord::get_db]
set block [ord::get_db_block]
set touched_nets [dict create]

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# A constant input gets a tie cell of its own beside the cell.
proc eco_tie {value} {
  lassign $::TIE_CELLS high_master high_pin low_master low_pin
  set master [expr {$value eq "1'b1" ? $high_master : $low_master}]
  set pin [expr {$value eq "1'b1" ? $high_pin : $low_pin}]
  set index [llength $::eco_ties]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$index]
  set net [eco_net eco_tie_net_$index]
  [$inst findITerm $pin] connect $net
  lappend ::eco_ties $inst
  return $net
}
set eco_ties {}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name of $master"
  }
  foreach {pin net_name} $connections {
    if {$net_name in {1'b0 1'b1}} {
      set net [eco_tie $net_name]
    } else {
      set net [$::block findNet $net_name]
    }
    if {$net eq "NULL"} {
      error "eco: $name/$pin: no net $net_name"
    }
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
  return $inst
}

# The sink leaves its old net, whose driving cone may then drive nothing.
proc eco_rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [$::block findNet $net_name]
  dict set ::touched_nets [$old getName] 1
  lappend ::eco_released $old
  set box [$inst getBBox]
  dict set ::eco_sink_places $net_name \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set eco_sink_places [dict create]
set eco_released {}

# The rectangles of a net's routed wires and vias, as {layer x0 y0 x1 y1}.
proc shape_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Blockages on the free track pieces beside the wires of the clock nets (of
# signal type CLOCK, gated branches included) whose names match patterns, on
# the routing layers from min_layer to max_layer, tracks deep; returns the
# blockages made.
proc clock_keepouts {block patterns min_layer max_layer tracks} {
  set tech [[ord::get_db] getTech]
  set units [$tech getDbUnitsPerMicron]
  set layers {}
  set in_range 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $min_layer} { set in_range 1 }
    if {$in_range} { lappend layers [$layer getName] }
    if {[$layer getName] eq $max_layer} break
  }
  # Occupied boxes of every shape but the named clock nets, by layer.
  set clock_boxes {}
  array set occupied {}
  foreach net [$block getNets] {
    set clock 0
    if {[$net getSigType] ne "CLOCK"} {
      set patterns_here {}
    } else {
      set patterns_here $patterns
    }
    foreach pattern $patterns_here {
      if {[string match $pattern [$net getName]]} { set clock 1; break }
    }
    # A clock net with a non-default rule keeps its wider spacing from the
    # blockages too, so that the router leaves its wires where they are.
    set rule [expr {$clock ? [$net getNonDefaultRule] : "NULL"}]
    foreach box [shape_boxes $net] {
      set name [lindex $box 0]
      if {$name ni $layers} continue
      if {$clock} {
        set layer [$tech findLayer $name]
        set gap [$layer getSpacing]
        if {$rule ne "NULL"} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > $gap} {
            set gap [$layer_rule getSpacing]
          }
        }
        lappend clock_boxes [concat $box $gap]
      }
      lappend occupied($name) [lrange $box 1 end]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set name [[$sbox getTechLayer] getName]
        if {$name in $layers} {
          lappend occupied($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name $layers {
      lappend occupied($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      lappend occupied([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Bins of 2 um for the search.
  set bin [expr {2 * $units}]
  array set grid {}
  foreach name $layers {
    if {![info exists occupied($name)]} continue
    foreach box $occupied($name) {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          lappend grid($name,$i,$j) $box
        }
      }
    }
  }
  set created {}
  foreach box $clock_boxes {
    lassign $box name x0 y0 x1 y1 gap
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set pitch [$layer getPitch]
    set depth [expr {$width + ($tracks - 1) * $pitch}]
    set end_space [expr {2 * $spacing}]
    set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
    foreach side {-1 1} {
      if {$horizontal} {
        if {$side < 0} {
          set strip [list $x0 [expr {$y0 - $gap - $depth}] $x1 [expr {$y0 - $gap}]]
        } else {
          set strip [list $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $gap + $depth}]]
        }
      } else {
        if {$side < 0} {
          set strip [list [expr {$x0 - $gap - $depth}] $y0 [expr {$x0 - $gap}] $y1]
        } else {
          set strip [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $depth}] $y1]
        }
      }
      lassign $strip sx0 sy0 sx1 sy1
      # Cut the strip along its length where a shape comes within spacing.
      set pieces [list [expr {$horizontal ? [list $sx0 $sx1] : [list $sy0 $sy1]}]]
      set seen {}
      for {set i [expr {($sx0 - $end_space) / $bin}]} {$i <= ($sx1 + $end_space) / $bin} {incr i} {
        for {set j [expr {($sy0 - $end_space) / $bin}]} {$j <= ($sy1 + $end_space) / $bin} {incr j} {
          if {![info exists grid($name,$i,$j)]} continue
          foreach other $grid($name,$i,$j) {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox1 + $spacing <= $sx0 || $ox0 - $spacing >= $sx1} continue
            if {$oy1 + $spacing <= $sy0 || $oy0 - $spacing >= $sy1} continue
            if {$horizontal} {
              set cut [list [expr {$ox0 - $end_space}] [expr {$ox1 + $end_space}]]
            } else {
              set cut [list [expr {$oy0 - $end_space}] [expr {$oy1 + $end_space}]]
            }
            set kept {}
            foreach piece $pieces {
              lassign $piece a b
              lassign $cut c d
              if {$d <= $a || $c >= $b} {
                lappend kept $piece
                continue
              }
              if {$c > $a} { lappend kept [list $a $c] }
              if {$d < $b} { lappend kept [list $d $b] }
            }
            set pieces $kept
          }
        }
      }
      foreach piece $pieces {
        lassign $piece a b
        if {$b - $a < 4 * $width} continue
        if {$horizontal} {
          lappend created [odb::dbObstruction_create $block $layer $a $sy0 $b $sy1]
        } else {
          lappend created [odb::dbObstruction_create $block $layer $sx0 $a $sx1 $b]
        }
      }
    }
  }
  return $created
}

set frozen_cells [get_cells *]
set frozen_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set frozen_names [$inst getName] 1
}
global_route -start_incremental
source $results/eco_edits.tcl
set edited [expr {[llength $eco_cells] + [llength $eco_released]}]
# Blockages of the clock keep-out trial, none unless it is set
set eco_keepouts {}
puts "eco: [llength $eco_cells] cells added, [llength $eco_released] sinks rewired"

# A netlist without a change keeps its layout and routes as they are.
if {$edited} {
  # DEAD LOGIC
  # Cells whose outputs no longer reach a pin or a port come out, from the
  # rewired sinks back towards the registers.
  set removed 0
  set queue $eco_released
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[llength [$net getITerms]] > 1} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
          set live 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$other getName] 1
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach other $inputs {
      if {[catch {$other getName}]} continue
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        dict unset touched_nets [$other getName]
        odb::dbNet_destroy $other
      } else {
        lappend queue $other
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  puts "eco: $removed cells that drove nothing removed"
  global_connect

  # PLACEMENT OF THE NEW CELLS
  # A cell that drives a rewired pin goes beside that pin's cell, since it
  # stands in the old path just ahead of it. Each other new cell starts at the
  # mean of the placed cells that it joins, which three passes carry along
  # chains of new cells; only new cells then move.
  set new_insts {}
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $eco_sink_places [$net getName]]} {
          $inst setLocation {*}[dict get $eco_sink_places [$net getName]]
          dict set placed [$inst getName] 1
        }
      }
    }
  }
  set core [$block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set at_sinks [dict keys $placed]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
      if {[$inst getName] in $at_sinks} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set status [$other_inst getPlacementStatus]
          if {$status in {NONE UNPLACED} && ![dict exists $placed [$other_inst getName]]} continue
          set box [$other_inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      } elseif {$pass == 2} {
        $inst setLocation {*}$centre
      } else {
        continue
      }
      dict set placed [$inst getName] 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $new_insts] new cells placed"

  # BUFFERS BEFORE ROUTING
  # A choice's select drives a cell at each changed sink. Nets over the
  # limits of slew, load or fanout are buffered on placement estimates; the
  # frozen cells stay as they are until the repairs on extracted wires.
  set_dont_touch $frozen_cells
  estimate_parasitics -placement
  repair_design
  unset_dont_touch $frozen_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_names [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts [format "eco placed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

  # ROUTING OF THE CHANGED NETS
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # SPACING RULE
  # With ECO_NET_SPACING (layer and spacing pairs, in um), every net without
  # wires, the changed nets and the new ones, takes a rule of wider spacing
  # for its new wires. A trial setting; the committed levels leave it unset.
  if {[info exists ECO_NET_SPACING]} {
    create_ndr -name eco_spacing -spacing $ECO_NET_SPACING
    set spaced 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      assign_ndr -ndr eco_spacing -net [$net getName]
      incr spaced
    }
    puts "eco: $spaced nets without wires take the spacing rule"
  }
  # CLOCK KEEP-OUT
  # With ECO_CLOCK_KEEPOUT set (patterns of clock nets), the free tracks
  # beside each wire of those nets, ECO_CLOCK_KEEPOUT_TRACKS deep (default 1),
  # are blocked while the changed nets are routed and repaired, so that no new
  # wire runs along the tree; the blockages go before the final checks. A
  # track piece that another shape holds, within the layer's spacing, stays
  # open. A trial setting; the committed levels leave it unset.
  # With ECO_CLOCK_KEEPOUT_WIDE (patterns of clock nets, such as the trunks),
  # those nets get ECO_CLOCK_KEEPOUT_WIDE_TRACKS tracks (default 2) beside
  # them. They go first, since later strips stop at blockages already made.
  # A trial setting; the committed levels leave it unset.
  if {[info exists ECO_CLOCK_KEEPOUT_WIDE]} {
    if {![info exists ECO_CLOCK_KEEPOUT_WIDE_TRACKS]} {
      set ECO_CLOCK_KEEPOUT_WIDE_TRACKS 2
    }
    set wide [clock_keepouts $block $ECO_CLOCK_KEEPOUT_WIDE $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER \
      $ECO_CLOCK_KEEPOUT_WIDE_TRACKS]
    puts "eco: [llength $wide] track pieces beside the wide keep-out's nets blocked"
    set eco_keepouts $wide
  }
  if {[info exists ECO_CLOCK_KEEPOUT]} {
    if {![info exists ECO_CLOCK_KEEPOUT_TRACKS]} {
      set ECO_CLOCK_KEEPOUT_TRACKS 1
    }
    lappend eco_keepouts {*}[clock_keepouts $block $ECO_CLOCK_KEEPOUT $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER \
      $ECO_CLOCK_KEEPOUT_TRACKS]
    puts "eco: [llength $eco_keepouts] track pieces beside the clock nets blocked"
  }
  global_route -end_incremental
  set drc_report $reports/eco_drc.rpt
  set stop_file [file join $results detailed_route.stop]
  file delete $stop_file
  detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER {*}[detailed_route_options $DETAILED_ROUTE_SECONDS $stop_file]
  extract_parasitics -ext_model_file $RCX_RULES {*}[extraction_options]
  puts [format "eco routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  report_tns -digits 1

  # REPAIR ON EXTRACTED WIRES
  if {$ROUTED_REPAIR_ROUNDS > 0} {
    repair_on_extracted_wires $ROUTED_REPAIR_ROUNDS $SETUP_SLACK_MARGIN $HOLD_SLACK_MARGIN \
      $RCX_RULES $drc_report
  }
} else {
  global_route -end_incremental
  set drc_report $reports/eco_drc.rpt
}

foreach obstruction $eco_keepouts {
  odb::dbObstruction_destroy $obstruction
}
# ROUTER MARKERS
check_routes $drc_report
set file [open $drc_report]
set markers [string trim [read $file]]
close $file
set violations [regexp -all -line {^\s*violation type:} $markers]
if {$violations == 0 && $markers ne ""} {
  set violations [llength [split $markers \n]]
}

# REPORTS
extract_parasitics -ext_model_file $RCX_RULES {*}[extraction_options]
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_ends.txt

# CHECKS
check_constraints
check_supply
check_slack
flow_check hold_wns_ps [format %.1f [sta::worst_slack -min]]
flow_check router_violations $violations
flow_check wiring_faults [wiring_faults]

write_db $results/5_1_eco.odb
write_def $results/5_1_eco.def
