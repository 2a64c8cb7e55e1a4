# ============================================================================
# mvpp_func.sdc
# Functional-mode constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.474 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in the first
# stage of an mvpp_sync, or in the core configuration register, which loads
# the pclk holding registers only after the synchronized request has risen,
# at least two core cycles after the holding registers last changed. The
# paths are bounded to one core period rather than timed against an edge.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning across unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and released through a
# two-stage mvpp_sync in their own domain, so their paths are bounded to the
# period of that domain instead of being timed against a clock edge.
set_max_delay 8.474 -from [get_ports rst_n]
set_max_delay 20.0 -from [get_ports presetn]

# No hold requirement on an asynchronous input; the bounds above stay.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flow's own SDC sets mvpp_scan_free and leaves both ports free, so that
# shift paths take hold repair at the functional period and their nets are
# sized like any other.
if {![info exists ::mvpp_scan_free]} {
  # functional mode: scan muxes and reset bypasses hold their functional input
  set_case_analysis 0 [get_ports scan_mode]
  # functional mode: every scan flip-flop takes its functional data
  set_case_analysis 0 [get_ports scan_en]

  # The tile model passes both east without a logic function, so their
  # value is restated at the east pins of the tiles that feed another tile.
  set_case_analysis 0 [get_pins {u_tile0/east_scan_mode u_tile1/east_scan_mode u_tile2/east_scan_mode}]
  # restated for the same reason as scan_mode above
  set_case_analysis 0 [get_pins {u_tile0/east_scan_enable u_tile1/east_scan_enable u_tile2/east_scan_enable}]
}

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] mvpp_ports.sdc]

# ----------------------------------------------------------------------------
# Scan ports, clk
# ----------------------------------------------------------------------------

# scan_en and scan_mode are constants in this mode (set above), so their
# input delays time nothing here. The flow's own SDC leaves both free and
# ends their paths with a false path. scan_in carries no data but stays
# timed, with 2.5 ns each way as at the tiles' scan ports, because chain 3
# starts on a falling-edge register and chains 10 and 11 pass three tile
# feedthroughs.
set core [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]

set_input_delay  {*}$core -max 2.5 $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

# Chain 2 ends on the pclk registers, so its output is timed against pclk.
set apb [at_mean_arrival pclk]
set_output_delay {*}$apb -max 2.5 [get_ports {scan_out[2]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[2]}]
