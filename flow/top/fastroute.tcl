# ============================================================================
# fastroute.tcl
# Global routing layers and capacity adjustments
# ============================================================================

# Signals stay on Metal2 to Metal5. The global router also lists TopMetal1,
# with no capacity, because it closes the top routing layer over any macro
# that obstructs the layer below it; with Metal5 on top, every SRAM would
# lose its Metal5 tracks, which the column needs. The detailed router gets
# Metal5 as its top layer from route_layers.tcl.
#
# Clock nets start on Metal4. The tree and the tile clock lines are built
# for the resistance of Metal4 and Metal5 (0.6 to 0.7 ohm/um); on Metal2 and
# Metal3 (1.5 to 2.5 ohm/um) the top's registers spread over 1.7 ns at the
# slow corner instead of 0.8 ns.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal2 is crowded by cell pins; leave it most of the slack.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15

# Horizontal wires over an SRAM have Metal5 alone. With the antenna
# diodes in place, 60 rounds at an adjustment of 0.15 left 20 Metal5 edges
# there one to three tracks over (x 1,200 to 1,700 um, y 300 to 450 um);
# at 0.05 the clock tree database routes without overflow in 22 rounds.
set_global_routing_layer_adjustment Metal5 0.05
