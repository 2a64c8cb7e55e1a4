# mvpp: the motion vector post-processor top level, with four mvpp_tile instances
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[timing]
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.474              # 118 MHz core clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cand_*"                # candidate stream from the abutting estimator
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vec_*"                 # vector stream to the interpolator
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"                 # APB, timed against pclk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"                     # every other port, clocks and resets included, in every mode
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop, down to the tile pins

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # top grid on Metal5, TopMetal1 and TopMetal2

[[goal]]
figure = "bench_field_cycles"  # from the workload's FIGURE field_cycles line
max = 236000                   # one field within 2 ms at 118 MHz

[[goal]]
figure = "die_area_um2"        # bounding box of the L at 52% utilization in the tiles and in the column
max = 8385000                  # tiles 694.9 um wide; column (1,533,707 um2 of SRAM + 421,360 um2 of cells, run top-pins) / 52% = 2,316.7 x 1,622.9 um
