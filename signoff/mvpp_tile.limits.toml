# mvpp_tile: the scoring tile, hardened once and placed four times in mvpp
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the tile estimate of 17,000 cells

[timing]
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.474              # 118 MHz core clock
uncertainty_ns = [0.05, 0.25]  # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% static drop

[routing]
top_layer = "Metal4"           # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"    # tile grid on Metal5

[[goal]]
figure = "die_area_um2"        # outline at 52% utilization: 282,881 um2 of routed cells (run tile-corner-rc)
max = 557000                   # over 52% gives a 685.3 x 793.8 um core, a 694.9 x 801.4 um die
