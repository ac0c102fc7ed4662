# SETTINGS
# The top's settings give the kit's files. They use names of their own
# (corner, tag), so they are sourced before this session's names are set.
source flow/highworth_l1/settings.tcl
set timing_corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set session [string tolower $timing_corner]
set_thread_count $::env(NUM_CORES)
file mkdir $out

# LIBRARIES
# The banks link to their timing view of this corner, as in the flow's
# finish, so that their ports are timed by the arcs that the top sees.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $::env(BUDGET_BLOCK_LEF)] {
  read_lef $lef
}
set libs(SS) $SLOW_LIB_FILES
set libs(FF) $FAST_LIB_FILES
foreach lib [concat $libs($timing_corner) $::env(BUDGET_BLOCK_LIB)] {
  read_liberty $lib
}

# NETLIST AND PARASITICS
read_verilog $::env(BUDGET_NETLIST)
if {[catch {link_design $::env(BUDGET_DESIGN)} message]} {
  puts $message
  puts "budget-error: $::env(BUDGET_DESIGN) does not link"
  exit 1
}
read_spef $::env(BUDGET_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

set block_instances [get_cells -quiet -filter "ref_name == $::env(BUDGET_BLOCK)" *]
puts "flat-check: block_instances = [llength $block_instances]"

# REFERENCE
# The port budgets count from the clock arrival at this register.
set reference [lindex [at_mean_arrival clk] end]
puts "flat-check: reference_pin = [get_full_name $reference]"
puts "flat-check: reference_early_ps = [get_property $reference arrival_min_rise]"
puts "flat-check: reference_late_ps = [get_property $reference arrival_max_rise]"

# BLOCK CLOCK PINS
foreach inst $block_instances {
  set pin [get_pins [get_full_name $inst]/clk]
  set name [get_full_name $inst]
  puts "flat-check: clock_early_ps/$name = [get_property $pin arrival_min_rise]"
  puts "flat-check: clock_late_ps/$name = [get_property $pin arrival_max_rise]"
}
report_clock_latency -include_internal_latency -digits 1 > [file join $out latency_$session.txt]

# PORT GROUPS
# Paths end at a block's input pins and pass through its output pins, whose
# startpoint is the block's clock pin. The top's own ports start and end them.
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
foreach group $::env(BUDGET_BLOCK_GROUPS) {
  set inputs {}
  set outputs {}
  foreach inst $block_instances {
    foreach pin [get_pins -quiet [get_full_name $inst]/$group] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  incr matched [expr {[llength $inputs] + [llength $outputs]}]
  puts "flat-check: pins/block/$group/input = [llength $inputs]"
  puts "flat-check: pins/block/$group/output = [llength $outputs]"
  if {[llength $inputs]} {
    worst_paths $paths "block $group input" -to $inputs
  }
  if {[llength $outputs]} {
    worst_paths $paths "block $group output" -through $outputs
  }
}
set block_pins 0
foreach inst $block_instances {
  incr block_pins [llength [get_pins -of_objects $inst -filter "direction != internal"]]
}
puts "flat-check: block_pins_unmatched = [expr {$block_pins - [llength $block_instances] - $matched}]"

set matched 0
foreach group $::env(BUDGET_TOP_GROUPS) {
  set inputs [get_ports -quiet -filter "direction == input" $group]
  set outputs [get_ports -quiet -filter "direction == output" $group]
  incr matched [expr {[llength $inputs] + [llength $outputs]}]
  puts "flat-check: pins/top/$group/input = [llength $inputs]"
  puts "flat-check: pins/top/$group/output = [llength $outputs]"
  if {[llength $inputs]} {
    worst_paths $paths "top $group input" -from $inputs
  }
  if {[llength $outputs]} {
    worst_paths $paths "top $group output" -to $outputs
  }
}
close $paths
puts "flat-check: top_ports_unmatched = [expr {[llength [get_ports *]] - 1 - $matched}]"

puts "flat-check: setup_wns_ps = [format %.1f [sta::worst_slack -max]]"
puts "flat-check: hold_wns_ps = [format %.1f [sta::worst_slack -min]]"
puts "flat-check: done = 1"
