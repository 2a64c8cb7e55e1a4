# mvpp_tile: sign-off configuration of the scoring tile, hardened once and placed four times
include = "signoff/mvpp_tile.limits.toml"
design = "designs/mvpp_tile.json"

# The routed tile is the variant of the sizing ECO. The base route is
# extracted alone for it (tile_results set on the command line).
[vars]
tile_results = "build/tile-flow/results/ihp-sg13g2/mvpp_tile/eco"

[files]
synth = "build/tile-flow/results/ihp-sg13g2/mvpp_tile/base/1_2_yosys.v"
odb   = "$tile_results/6_final.odb"
gds   = "$tile_results/6_final.gds"

# The top's SRAMs, for the top's testbench that tests the tile where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The tile alone, driven with lane sequences that the feeders never send
[[extra_bench]]
top = "mvpp_tile_tb"
files = ["tb/mvpp_tile_tb.sv"]
plusargs = ["+test=tile", "+test=reset_exchange"]

[[mode]]
name = "func"
sdc = ["constraints/tile/mvpp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/mvpp_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival of each tile
# ----------------------------------------------------------------------------
# Tile-to-tile links: output -max + input -max >= 8.224 + 0.02 (channel)
# + 0.2 (tile roots) = 8.444 ns. The sender, whose register may lie across
# the tile from its port, gets 4.92 ns and the receiver 3.02 ns. The split
# was set for a tile planned 615 um wide and holds for the 687.36 um tile as
# built. Every link output keeps 0.75 ns of minimum delay at the fast
# corner. The receiver counts on 0.55 ns of it, 0.2 ns going to the skew
# between tile roots. The same budgets hold in shift mode.

[[timing.port]]
name = "west_lane*"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "east_return*"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "west_exchange_in*"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "east_exchange_in*"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "west_config*"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "west_reset_n"
input_ns = [0.55, 5.2]

[[timing.port]]
name = "east_lane*"
output_ns = [-0.75, 3.3]

[[timing.port]]
name = "west_return*"
output_ns = [-0.75, 3.3]

[[timing.port]]
name = "west_exchange_out*"
output_ns = [-0.75, 3.3]

[[timing.port]]
name = "east_exchange_out*"
output_ns = [-0.75, 3.3]

[[timing.port]]
name = "east_config*"
output_ns = [-0.75, 3.3]

[[timing.port]]
name = "east_reset_n"
output_ns = [-0.75, 3.3]

# Scan chains and controls: in functional mode 2.5 ns each side bounds every
# crossing of the tile to 3.2 ns. In shift mode a chain input reaches tile 3
# after at most 4 ns in the top and three such crossings (13.7 ns), so 16 ns.

[[timing.port]]
name = "west_scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "east_scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "west_scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "east_scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every port, clock lines included: driven and loaded as by a neighbour
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = [
  "east_clock[3]", "east_scan_out[6]", "east_scan_out[7]",
  "east_lane[300]", "east_lane[301]", "east_lane[302]", "east_lane[303]", "east_lane[304]", "east_lane[305]",
  "east_lane[306]", "east_lane[307]", "east_lane[308]", "east_lane[309]", "east_lane[310]", "east_lane[311]",
  "east_lane[312]", "east_lane[313]", "east_lane[314]", "east_lane[315]", "east_lane[316]", "east_lane[317]",
  "east_lane[318]", "east_lane[319]", "east_lane[320]", "east_lane[321]", "east_lane[322]", "east_lane[323]",
  "east_lane[324]", "east_lane[325]", "east_lane[326]", "east_lane[327]", "east_lane[328]", "east_lane[329]",
  "east_lane[330]", "east_lane[331]", "east_lane[332]", "east_lane[333]", "east_lane[334]", "east_lane[335]",
  "east_lane[336]", "east_lane[337]", "east_lane[338]", "east_lane[339]", "east_lane[340]", "east_lane[341]",
  "east_lane[342]", "east_lane[343]", "east_lane[344]", "east_lane[345]", "east_lane[346]", "east_lane[347]",
  "east_lane[348]", "east_lane[349]", "east_lane[350]", "east_lane[351]", "east_lane[352]", "east_lane[353]",
  "east_lane[354]", "east_lane[355]", "east_lane[356]", "east_lane[357]", "east_lane[358]", "east_lane[359]",
  "east_lane[360]", "east_lane[361]", "east_lane[362]", "east_lane[363]", "east_lane[364]", "east_lane[365]",
  "east_lane[366]", "east_lane[367]", "east_lane[368]", "east_lane[369]", "east_lane[370]", "east_lane[371]",
  "east_lane[372]", "east_lane[373]", "east_lane[374]", "east_lane[375]", "east_lane[376]", "east_lane[377]",
  "east_lane[378]", "east_lane[379]", "east_lane[380]", "east_lane[381]", "east_lane[382]", "east_lane[383]",
  "east_lane[384]", "east_lane[385]", "east_lane[386]", "east_lane[387]", "east_lane[388]", "east_lane[389]",
  "east_lane[390]", "east_lane[391]", "east_lane[392]", "east_lane[393]", "east_lane[394]", "east_lane[395]",
  "east_lane[396]", "east_lane[397]", "east_lane[398]", "east_lane[399]",
]
reason = "lane 3, clock line 3 and the two top scan chains have no tile east of the last one, so the tile ties them low"

[[allow]]
what = "unread_input"
names = ["west_exchange_in[20]"]
reason = "bit 20 is the sweep parity, which only the east buffer uses to pick its bank; the west buffer has one set of rows"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { west_scan_enable = 0, west_scan_mode = 0 }
ports = ["west_scan_in[0]", "west_scan_in[1]", "west_scan_out[0]", "west_scan_out[1]"]
stage = "layout"
reason = "the tile's two chains are stitched after global placement, from west_scan_in[1:0] to west_scan_out[1:0]"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"            # the tile's share of the top's 123.5 mW
max = 16.3                     # 17.75 mW of release 1.2 less 1.56 mW for the sg13g2_buf_4 tree
