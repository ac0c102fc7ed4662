source [file join [file dirname [info script]] flat_load.tcl]

# ARRIVALS
# Each register and macro clock pin gets the rising edge's early and late
# arrival, derates included. A macro's write clock has no clock-to-output arc,
# so the macros' clock pins are taken from their Liberty as well. A block's
# clock pin is written too, where the timer keeps an arrival on it.
set table [file join $out clock_arrivals.tsv]
set file [open $table w]
puts $file "pin\tcell\tearly_ps\tlate_ps"
set sinks [all_registers -edge_triggered -clock_pins]
foreach lib $ADDITIONAL_LIBS {
  set macro [file rootname [file tail $lib]]
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property [get_property $pin liberty_port] is_clock]
          && ![get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
}
foreach pin $sinks {
  set cell [get_property [get_property $pin instance] ref_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $file "[get_full_name $pin]\t$cell\t$early\t$late"
}
foreach inst $block_instances {
  set pin [get_pins -quiet $inst/$::env(FLAT_CLOCK_PORT)]
  if {$pin eq "" || [catch {
    puts $file "[get_full_name $pin]\tblock_pin\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }]} {
    puts "no arrival at the clock pin of $inst"
  }
}
close $file
puts "flat-check: corner = $timing_corner"
puts "flat-check: clock_pins = [llength $sinks]"
puts "flat-check: done = 1"
