# ============================================================================
# mvpp_tile_ports.sdc
# Port budgets, drivers and derates of the scoring tile
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with port_drivers 0, because write_timing_model
# would count the driving cell into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {west_lane[*] east_return[*] west_exchange_in[*]
                             east_exchange_in[*] west_config[*] west_reset_n}]
set link_outputs [get_ports {east_lane[*] west_return[*] west_exchange_out[*]
                             east_exchange_out[*] east_config[*] east_reset_n}]
set scan_inputs  [get_ports {west_scan_in[*] east_scan_in[*]
                             west_scan_enable west_scan_mode}]
set scan_outputs [get_ports {west_scan_out[*] east_scan_out[*]
                             east_scan_enable east_scan_mode}]
set line_inputs  [get_ports {west_clock[1] west_clock[2] west_clock[3]}]
set line_outputs [get_ports {east_clock[0] east_clock[1] east_clock[2]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Tile-to-tile links
# ----------------------------------------------------------------------------

# Both tiles count from their own mean clock arrival, and tile roots may
# differ by 0.2 ns. A link fits 8.474 - 0.25 = 8.224 ns when output -max plus
# input -max is at least 8.224 + 0.02 (channel) + 0.2 (roots) = 8.444 ns.
# The sender may cross the whole tile after its register, so it gets
# the larger share: 8.224 - 3.3 = 4.92 ns to its port, against 3.02 ns from
# the port to the edge register of the receiver.
#
# Hold: every link output keeps at least 0.75 ns of delay after the mean
# arrival at the fast corner, built from delay cells inside the tile. The
# receiver counts on 0.55 ns of it, 0.2 ns going to the skew between roots.
set_input_delay  {*}$outside -max  5.20 $link_inputs
set_input_delay  {*}$outside -min  0.55 $link_inputs
set_output_delay {*}$outside -max  3.30 $link_outputs
set_output_delay {*}$outside -min -0.75 $link_outputs

# ----------------------------------------------------------------------------
# Scan chains and controls
# ----------------------------------------------------------------------------

# The budgets come from the mode's own SDC.
set_input_delay  {*}$outside -max $scan_input_max  $scan_inputs
set_input_delay  {*}$outside -min 0.0              $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min 0.0              $scan_outputs

# ----------------------------------------------------------------------------
# Clock lines of the tiles to the east
# ----------------------------------------------------------------------------

# Lines 1 to 3 reach no register here. Each crosses the tile through one
# repeater, and the top matches its own line delays to that crossing, so the
# crossing is bounded from both sides instead of being timed against clk.
set_max_delay 0.60 -from $line_inputs -to $line_outputs
set_min_delay 0.10 -from $line_inputs -to $line_outputs
