# Times in ps, capacitances in fF.

# CLOCK
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
create_clock -name clk -period [expr {$sdc_mode eq "shift" ? 10000 : 833}] [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 100 [get_ports in]
set_input_delay -clock clk -min 0 [get_ports in]
set_output_delay -clock clk -max 100 [get_ports out]
set_output_delay -clock clk -min 0 [get_ports out]
