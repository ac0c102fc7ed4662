# Times in ps, capacitances in fF.

# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow's own run has no
# such variable and times the functional clock with scan_en and test_mode left
# free, so that shift paths behind the clock gates get hold repair too.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en and test_mode are held low in functional mode and high in scan shift.
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
} else {
  # scan_en and test_mode switch only in test, which sign-off times at 10 ns.
  # The flow leaves them free for hold repair behind the clock gates and the
  # reset bypass, but their setup at 833 ps is no requirement of any mode.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written without the driving cells, which a model would
# otherwise count into every arc.
if {![info exists sdc_for_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
proc port_budget {ports input output} {
  upvar outside outside sdc_mode sdc_mode
  if {$sdc_mode eq "shift"} {
    set input 2000
    set output 2000
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# REQUEST PORTS
port_budget {req0_* req1_*} 300 330
# Port 1 takes no configuration packets, and loads and stores ignore the byte
# offset, so nothing reads req1_addr[5:0]. Against the mean arrival of a
# built tree the timer counts an input without loads as an unconstrained
# endpoint, so these six bits keep their budget against the clock alone.
set unread_inputs [get_ports {req1_addr[0] req1_addr[1] req1_addr[2] req1_addr[3] req1_addr[4] req1_addr[5]}]
set_input_delay -clock clk -max [expr {$sdc_mode eq "shift" ? 2000 : 300}] $unread_inputs
set_input_delay -clock clk -min 0 $unread_inputs

# RESPONSE PORTS
port_budget {rsp0_* rsp1_*} 300 330

# FABRIC REQUEST AND FILL RETURN
port_budget {fab_req_* fab_fill_*} 450 450

# TEST
port_budget {scan_en test_mode scan_in* scan_out*} 300 330

# RESET
# rst_n asserts asynchronously and is released through the two reset
# synchronisers, the west one and the one beside the fabric ports, so it has
# no clocked budget. Its paths to the set and clear pins of both are held to
# one period from the pin.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronised, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# In scan shift, test_mode selects rst_n in place of each synchroniser's
# second stage, so rst_n is the only source of the reset registers' D pins
# (control_rst_n and the bank stations' bank_rst_n and column_rst_n). A path
# delay counts only from a startpoint with an arrival: the zero input delay
# gives rst_n one, so that the one-period bound above reaches those D pins.
# The functional mode has no such path and keeps rst_n without a budget.
if {$sdc_mode eq "shift"} {
  set_input_delay -clock clk -max 0 [get_ports rst_n]
  set_input_delay -clock clk -min 0 [get_ports rst_n]
}
# The ready and valid outputs must fall within one period (833 ps) of rst_n
# falling, without a clock edge. A max delay to an output port is timed with
# the port's output delay subtracted, but that budget counts from a clock edge,
# which an asynchronous assertion does not have, so the bound is written as the
# period plus the port's output budget. One period is enough because the
# receivers are in reset too.
foreach {ports budget} {
  {req0_ready req1_ready rsp0_valid rsp1_valid} 330
  {fab_req_valid fab_fill_credit} 450
} {
  if {$sdc_mode eq "shift"} {
    set budget 2000
  }
  set_max_delay [expr {833 + $budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports $ports]
}
