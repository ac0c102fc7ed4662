source [file join $::env(FLOW_ROOT) flow scripts load.tcl]
source [file join $::env(FLOW_ROOT) flow scripts checks.tcl]
source [file join $::env(FLOW_ROOT) flow scripts corners.tcl]
source [file join $::env(FLOW_ROOT) tools pnr.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $SDC_FILE
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# FILL
# Fill comes after routing and repair, and without the decap cells, whose
# metal can break spacing to the wires.
filler_placement [lsearch -all -inline -glob $FILL_CELLS FILLER*]
global_connect
check_placement -verbose

# EXTRACTION
extract_parasitics -ext_model_file $RCX_RULES
write_spef $results/6_final.spef
extract_parasitics -ext_model_file $RCX_RULES {*}[extraction_options]

# REPORTS
report_clock_latency > $reports/final_latency.txt
report_clock_skew > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
foreach scene [string tolower $REPAIR_CORNERS] {
  report_checks -path_delay max -group_path_count 20 -scenes $scene -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/final_setup_paths_$scene.txt
  report_checks -path_delay min -group_path_count 20 -scenes $scene -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/final_hold_paths_$scene.txt
  puts "scene $scene: setup [format %.1f [sta::worst_slack -max -scene $scene]] ps,\
    hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area
report_tns -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELL SHARES
# Hold buffers and the SLVT flavour have limits of their own, which
# sign-off does not measure.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match $HOLD_BUFFER_NAMES [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cells: %d, area %.1f um2, SLVT %.1f%%, hold buffers %.1f um2 (%.2f%% of the area)" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}] $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# CHECKS
check_constraints
check_supply
check_slack
flow_check hold_wns_ps [format %.1f [sta::worst_slack -min]]
flow_check wiring_faults [wiring_faults]

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
