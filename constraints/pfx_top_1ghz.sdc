# Times in ps, capacitances in fF (the ASAP7 libraries' units)

# MODE
# The layout flow sets no mode and leaves scan_en and test_mode free, so that
# shift paths get hold repair too. Sign-off names func or shift.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1000
  set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Shift mode holds the scan enable high, which also opens every clock gate,
# and bypasses the reset synchronizers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# Functional mode never bypasses the reset synchronizers.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The budgets hold in functional mode; shift times only the chains.
source /opt/signoff/sdc.tcl
if {$mode ne "shift"} {
  set core_edge [at_mean_arrival clk]
  set reg_edge [at_mean_arrival reg_clk]

  # hit input, west: 530 of 1,176 ps at 850 MHz; the dispatcher is adjacent
  # and runs on the same clock
  set hit_inputs [get_ports {hit_tvalid hit_tdata[*] hit_tuser[*] hit_tdest[*] hit_tlast}]
  set hit_outputs [get_ports {hit_tready hit_lane_ready[*]}]
  set_input_delay {*}$core_edge -max 451 $hit_inputs
  set_input_delay {*}$core_edge -min 0 $hit_inputs
  set_output_delay {*}$core_edge -max 451 $hit_outputs
  set_output_delay {*}$core_edge -min 0 $hit_outputs

  # feature output, east: 640 of 1,176 ps at 850 MHz; the chip puts a
  # register stage with a skid buffer on the feature route in its own channel
  # (doc/integration.rst), so that the block keeps this share
  set_input_delay {*}$core_edge -max 545 [get_ports feat_ready]
  set_input_delay {*}$core_edge -min 0 [get_ports feat_ready]
  set_output_delay {*}$core_edge -max 545 [get_ports {feat_valid feat_data[*]}]
  set_output_delay {*}$core_edge -min 0 [get_ports {feat_valid feat_data[*]}]

  # register port, south
  set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_input_delay {*}$reg_edge -max 2500 $reg_inputs
  set_input_delay {*}$reg_edge -min 0 $reg_inputs
  set_output_delay {*}$reg_edge -max 2500 $reg_outputs
  set_output_delay {*}$reg_edge -min 0 $reg_outputs
} else {
  set functional_inputs [get_ports {hit_tvalid hit_tdata[*] hit_tuser[*] hit_tdest[*] hit_tlast feat_ready
                                    reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set functional_outputs [get_ports {hit_tready hit_lane_ready[*] feat_valid feat_data[*] reg_ack reg_rdata[*]}]
  set_max_delay -ignore_clock_latency -from $functional_inputs $clk_period ;# held steady while the chains shift
  set_false_path -hold -from $functional_inputs ;# held steady while the chains shift
  set_max_delay -ignore_clock_latency -to $functional_outputs $clk_period ;# not sampled while the chains shift
}

# TEST PORTS
# The tester holds scan_en and test_mode for many cycles around each change
# and shifts at a tenth of the core clock, so the test ports get a bound of
# one period on their wires and logic and no hold check.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_max_delay -ignore_clock_latency -from $test_inputs $clk_period ;# static or slow tester inputs
set_false_path -hold -from $test_inputs ;# the tester holds them past each edge
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $clk_period ;# sampled by the tester a period later

# RESETS
# Both resets are asynchronous at the pins and enter a synchronizer in their
# own domain (or, in shift, the reset nets through the bypass). The bound
# keeps the wires short; hold has no meaning for them.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $clk_period ;# asynchronous reset inputs
set_false_path -hold -from $reset_ports ;# no hold check on an asynchronous input

# REGISTER BRIDGE CROSSINGS
# Only the request and acknowledge levels pass through synchronizers. The
# command (reg_clk) is held while the request is high and is taken into clk
# after the synchronized request; the read data (clk) is held while the
# acknowledge is high and taken into reg_clk after the synchronized
# acknowledge. Each of these paths gets one clk period, well inside the two
# cycles of synchronizer latency that qualify it; hold does not apply.
set crossing_bound 1000

set request_sync [get_pins u_reg_bridge.u_request_sync.stage*/D]
set command_capture [get_pins {u_reg_bridge.access_write*/D u_reg_bridge.access_address*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync $crossing_bound ;# request level into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $command_capture $crossing_bound ;# held command, qualified by the request
set_false_path -hold -from [get_clocks reg_clk] -to [concat $request_sync $command_capture] ;# asynchronous clocks, no common edge

set acknowledge_sync [get_pins u_reg_bridge.u_acknowledge_sync.stage*/D]
set read_capture [get_pins u_reg_bridge.reg_rdata*/D]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync $crossing_bound ;# acknowledge level into its synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $read_capture $crossing_bound ;# held read data, qualified by the acknowledge
set_false_path -hold -from [get_clocks clk] -to [concat $acknowledge_sync $read_capture] ;# asynchronous clocks, no common edge
