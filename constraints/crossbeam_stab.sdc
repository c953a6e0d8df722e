source /opt/signoff/sdc.tcl

proc ports {pattern {direction ""}} {
  if {$direction eq ""} {
    set found [get_ports -quiet $pattern]
  } else {
    set found [get_ports -quiet $pattern -filter "direction == $direction"]
  }
  if {![llength $found]} {
    error "constraint names no port: $pattern $direction"
  }
  return $found
}

switch $mode {
  func - flow {
    set clk_period 8.51
    set axil_period 17.02
  }
  shift - capture {
    set clk_period 40.0
    set axil_period 40.0
  }
  default {
    error "unknown mode $mode"
  }
}

# CLOCKS
create_clock -name clk -period $clk_period [ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [ports axil_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# axil_clk is divided from clk on the chip with rising edges aligned, so transfers between
# the two are timed as synchronous. The chip guarantees at most 0.2 ns of skew between the
# two clock pins, which is added to the uncertainty of every transfer between them.
set pin_skew 0.2
foreach {from to} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.255 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $pin_skew}]
}

# MODE
switch $mode {
  func {
    # func: scan and the reset bypass are off
    set_case_analysis 0 [ports test_mode]
    set_case_analysis 0 [ports scan_en]
  }
  shift {
    # shift: chains shift, reset bypass on
    set_case_analysis 1 [ports test_mode]
    set_case_analysis 1 [ports scan_en]
  }
  capture {
    # capture: functional paths under test, reset bypass on
    set_case_analysis 1 [ports test_mode]
    set_case_analysis 0 [ports scan_en]
  }
}

# DRIVERS AND LOADS
# The timing views for integration leave the driver out, see flow/views.tcl.
if {![info exists ::view_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which at_mean_arrival
# takes from the built tree once ::clock_tree_built is set. In shift and capture every
# port has 10 ns. In func the scan ports keep the shift budget scaled to clk (2.13 ns)
# so that they stay constrained. test_mode holds still in every mode and times nothing,
# so it has no delay. scan_en changes only between shift and capture, where the tester
# gives it 30 ns, so the flow times it from the clock edge itself at the clk period.
if {$mode in {func flow}} {
  array set budget {tap 3.4 stream 3.0 warp 4.3 axil 8.5}
  set budget(test) [expr {$clk_period * 10.0 / 40.0}]
} else {
  array set budget {tap 10.0 stream 10.0 warp 10.0 axil 10.0 test 10.0}
}
set core [at_mean_arrival clk]
set bus [at_mean_arrival axil_clk]

# ANALYSIS TAP
set_input_delay {*}$core -max $budget(tap) [ports s_ana_*]
set_input_delay {*}$core -min 0.0 [ports s_ana_*]

# WARP INPUT
set_input_delay {*}$core -max $budget(stream) [ports s_warp_* input]
set_input_delay {*}$core -min 0.0 [ports s_warp_* input]
set_output_delay {*}$core -max $budget(stream) [ports s_warp_tready]
set_output_delay {*}$core -min 0.0 [ports s_warp_tready]

# CORRECTION
set_input_delay {*}$core -max $budget(stream) [ports m_corr_tready]
set_input_delay {*}$core -min 0.0 [ports m_corr_tready]
set_output_delay {*}$core -max $budget(stream) [ports m_corr_* output]
set_output_delay {*}$core -min 0.0 [ports m_corr_* output]

# WARP OUTPUT
set_output_delay {*}$core -max $budget(warp) [ports m_warp_*]
set_output_delay {*}$core -min 0.0 [ports m_warp_*]

# AXI4-LITE
set_input_delay {*}$bus -max $budget(axil) [ports s_axil_* input]
set_input_delay {*}$bus -min 0.0 [ports s_axil_* input]
set_output_delay {*}$bus -max $budget(axil) [ports s_axil_* output]
set_output_delay {*}$bus -min 0.0 [ports s_axil_* output]
set_output_delay {*}$bus -max $budget(axil) [ports irq]
set_output_delay {*}$bus -min 0.0 [ports irq]

# TEST
set_input_delay {*}$core -max $budget(test) [ports scan_in*]
set_input_delay {*}$core -min 0.0 [ports scan_in*]
set_output_delay {*}$core -max $budget(test) [ports scan_out*]
set_output_delay {*}$core -min 0.0 [ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0.0 [ports scan_en]
  set_input_delay {*}$core -min 0.0 [ports scan_en]
}

# RESETS
# rst_n asserts asynchronously and releases through its synchroniser, or drives every
# clk register directly in test_mode. Its spread from the pin is bounded to one clk
# period, and hold is not checked because the release is clocked inside.
set_max_delay 8.51 -ignore_clock_latency -from [ports rst_n]
set_false_path -hold -from [ports rst_n]

# axil_rst_n is handled as rst_n, for the axil_clk registers.
set_max_delay 8.51 -ignore_clock_latency -from [ports axil_rst_n]
set_false_path -hold -from [ports axil_rst_n]
