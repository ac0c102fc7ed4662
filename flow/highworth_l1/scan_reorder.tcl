# The chains were stitched by location before the tree, so neighbours in a
# chain often hang on different leaves, and their shift paths took most of
# the 29,000 hold buffers of the first tree. They are stitched again here by
# the same rules as at placement, with each flop counted at the middle of its
# leaf, so that the flops of one leaf follow each other and most shift paths
# see no skew.
set block [ord::get_db_block]

# OLD LINKS
# Repairs may have put buffers or inverters on the old links. Those that
# drive nothing once the scan inputs are free go.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
    [$inst findITerm SI] disconnect
  }
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1_bank"} {
    regexp {bank\D*(\d+)} [$inst getName] -> index
    dict set banks $index $inst
    [$inst findITerm "scan_in\[0\]"] disconnect
  }
}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  [[$block findInst scan_end_$chain] findITerm A] disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}

# LEAVES
# A flop is counted at the middle of its leaf, with its own place added at a
# thousandth of its weight so that the order within a leaf follows the rows.
set leaves {}
foreach flop $flops {
  set box [$flop getBBox]
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
    [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
dict for {leaf members} $leaves {
  set count [llength $members]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
  foreach member $members {
    lassign $member flop x y
    lappend placed [list $flop [expr {$centre_x + $x / 1000}] [expr {$centre_y + $y / 1000}] $x $y]
  }
}

# SHARE OUT
set by_height [lsort -integer -index 2 $placed]
set half [expr {[llength $by_height] / 2}]
set shares {}
foreach row {0 1} part [list [lrange $by_height 0 $half-1] [lrange $by_height $half end]] {
  set by_x [lsort -integer -index 1 $part]
  set count [llength $by_x]
  for {set column 0} {$column < 4} {incr column} {
    dict set shares [expr {$row * 4 + $column}] \
      [lrange $by_x [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  }
}

# CHAIN ENDS
# As at placement, each chain begins and ends with the flops of the west
# share nearest to its ports, by their own places.
set heads {}
set tails {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set west_share [expr {$chain < 4 ? 0 : 4}]
  foreach port_name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] list_name {heads tails} {
    lassign [[$block findBTerm $port_name] getFirstPinLocation] found x y
    set measured [lmap flop [dict get $shares $west_share] {
      list [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}] $flop
    }]
    set chosen [lmap item [lrange [lsort -integer -index 0 $measured] 0 $SCAN_PORT_FLOPS-1] { lindex $item 1 }]
    dict set $list_name $chain [lmap flop $chosen { lindex $flop 0 }]
    set kept {}
    foreach flop [dict get $shares $west_share] {
      if {$flop ni $chosen} {
        lappend kept $flop
      }
    }
    dict set shares $west_share $kept
  }
}

# A flop whose output nothing reads gets a net for the chain.
proc output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $term connect $net
  }
  return [$term getNet]
}

# ORDER AND CONNECT
# Columns and turns as at placement, counted by the leaves' middles.
set strip [ord::microns_to_dbu $SCAN_STRIP_WIDTH]
set total 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set share [dict get $shares $chain]
  set west [lindex [lsort -integer -index 1 $share] 0 1]
  set columns {}
  foreach flop $share {
    lassign $flop inst x y
    dict lappend columns [expr {($x - $west) / $strip}] [list $inst $y]
  }
  set into_bank {}
  set out_of_bank {}
  set turn 0
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lmap item [lsort -integer -index 1 [dict get $columns $column]] { lindex $item 0 }]
    if {$column % 2 == 0} {
      lappend into_bank {*}[expr {$turn % 2 ? [lreverse $members] : $members}]
      incr turn
    } else {
      set out_of_bank [concat [expr {$turn % 2 ? [lreverse $members] : $members}] $out_of_bank]
    }
  }
  set into_bank [concat [dict get $heads $chain] $into_bank]
  set out_of_bank [concat $out_of_bank [lreverse [dict get $tails $chain]]]
  set ordered [concat $into_bank $out_of_bank]
  set bank [dict get $banks $chain]

  # scan_in[k], flops, bank chain 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $into_bank {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [$bank findITerm "scan_in\[0\]"] connect $net

  # bank chain 1, flops, end cell
  set net [[$bank findITerm "scan_out\[1\]"] getNet]
  foreach inst $out_of_bank {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set end [$block findInst scan_end_$chain]
  set cell [expr {[llength $ordered] % 2 ? "INVx2_ASAP7_75t_$PRIMARY_VT" : "BUFx2_ASAP7_75t_$PRIMARY_VT"}]
  if {[[$end getMaster] getName] ne $cell} {
    $end swapMaster [[ord::get_db] findMaster $cell]
  }
  [$end findITerm A] connect $net
  incr total [llength $ordered]
}
global_connect
puts "scan reorder: $total top flops on [dict size $leaves] leaves, $removed cells of the old links removed"
flow_check scan_flops_unchained [expr {[llength $flops] - $total}]
