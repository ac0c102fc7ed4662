# SETTINGS
source flow/highworth_l1/settings.tcl
set timing_corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set session view_[string tolower $timing_corner]
set_thread_count $::env(NUM_CORES)
file mkdir $out

# LIBRARIES
# The top is one cell of its own timing view here, inside a wrapper that
# gives each of its pins a port, as a chip would see it.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $::env(BUDGET_VIEW_LEF)] {
  read_lef $lef
}
set libs(SS) $SLOW_LIB_FILES
set libs(FF) $FAST_LIB_FILES
foreach lib [concat $libs($timing_corner) $::env(BUDGET_VIEW_LIB)] {
  read_liberty $lib
}
read_verilog $::env(BUDGET_WRAPPER)
if {[catch {link_design $::env(BUDGET_WRAPPER_DESIGN)} message]} {
  puts $message
  puts "budget-error: the wrapper does not link to the view"
  exit 1
}
read_sdc $::env(BUDGET_WRAPPER_SDC)
set_propagated_clock [all_clocks]
puts "flat-check: view_instances = [llength [get_cells -quiet -filter "ref_name == $::env(BUDGET_DESIGN)" *]]"

report_clock_latency -include_internal_latency -digits 1 > [file join $out latency_$session.txt]

# PORT GROUPS
proc worst_paths {file title args} {
  foreach kind {max min} {
    puts $file "=== $title $kind"
    with_output_to_variable text {
      report_checks {*}$args -path_delay $kind -group_path_count 1 -format full_clock_expanded -digits 1
    }
    puts $file $text
  }
}

set paths [open [file join $out paths_$session.txt] w]
set matched 0
foreach group $::env(BUDGET_TOP_GROUPS) {
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  incr matched [expr {[llength $inputs] + [llength $outputs]}]
  puts "flat-check: pins/view/$group/input = [llength $inputs]"
  puts "flat-check: pins/view/$group/output = [llength $outputs]"
  if {[llength $inputs]} {
    worst_paths $paths "view $group input" -from $inputs
  }
  if {[llength $outputs]} {
    worst_paths $paths "view $group output" -to $outputs
  }
}
close $paths
puts "flat-check: view_ports_unmatched = [expr {[llength [get_ports *]] - 1 - $matched}]"
puts "flat-check: done = 1"
