# ============================================================================
# mvpp_shift.sdc
# Scan shift constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz from one source, so paths
# between them are timed as synchronous.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Scan mode
# ----------------------------------------------------------------------------

# shift mode: scan muxes and reset bypasses take their test input
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The tile model passes both east without a logic function, so their value
# is restated at the east pins of the tiles that feed another tile.
set_case_analysis 1 [get_pins {u_tile0/east_scan_mode u_tile1/east_scan_mode u_tile2/east_scan_mode}]
# restated for the same reason as scan_mode above
set_case_analysis 1 [get_pins {u_tile0/east_scan_enable u_tile1/east_scan_enable u_tile2/east_scan_enable}]

# The tester holds both resets released while the chains shift, or every
# chain would clear through the reset bypass.
set_case_analysis 1 [get_ports rst_n]
# released for the same reason as rst_n above
set_case_analysis 1 [get_ports presetn]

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

# 40% of the shift period on each side, the share that the candidate stream
# has of the core period. The longest path inside, through three tile
# feedthroughs, takes about 3 ns.
set shift [at_mean_arrival clk]

set_input_delay  {*}$shift -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$shift -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

# Chain 2 ends on the pclk registers, so its output is timed against pclk.
set apb_shift [at_mean_arrival pclk]
set_output_delay {*}$apb_shift -max 16.0 [get_ports {scan_out[2]}]
set_output_delay {*}$apb_shift -min 0.0  [get_ports {scan_out[2]}]

# ----------------------------------------------------------------------------
# Functional paths between the clocks
# ----------------------------------------------------------------------------

# While the chains shift, every flip-flop takes its scan input, and no chain
# passes from a pclk register to a clk register (chain 2 crosses once, from
# clk to pclk). Paths from pclk to clk are functional crossings through the
# synchronizers and carry nothing in this mode; with both clocks from one
# source their hold would count the 2 ns between the two trees' insertion.
# Their setup stays bounded by the shift period.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
