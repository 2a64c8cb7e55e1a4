# ============================================================================
# config.mk
# Implementation settings of the scoring tile
# ============================================================================

TILE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT     := $(abspath $(TILE_FLOW)/../..)
FLOW_COMMON := $(PROJECT)/flow/common
export TILE_FLOW FLOW_COMMON

include $(FLOW_COMMON)/orfs.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = mvpp_tile
export DESIGN_NICKNAME    = mvpp_tile
export VERILOG_FILES      = $(addprefix $(PROJECT)/, \
  $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          $(PROJECT)/designs/mvpp_tile.json))
export SDC_FILE           = $(PROJECT)/constraints/tile/mvpp_tile_flow.sdc
export FLOW_SDC           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height carries 577 west pins at 1.26 um. The width follows from the
# routed cells, antenna diodes included, which take less area the wider the
# core: 283,668 um2 in a core 670.08 um wide (53.33%, run rebuild-7) and
# 277,777 um2 in one 681.60 um wide (51.34%, run tile-wide). Between the
# two, a core of 1,412 sites (677.76 um) holds about 279,740 um2, 52.0% of
# its 793.80 um height; run rebuild-8 routed 52.10%. The die adds 4.80 um
# each side for the pins: 687.36 x 801.36 um.
export DIE_AREA           = 0 0 687.36 801.36
export CORE_AREA          = 4.80 3.78 682.56 797.58
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan_post.tcl
export IO_CONSTRAINTS     = $(TILE_FLOW)/pins.tcl
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl
export FASTROUTE_TCL      = $(TILE_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_post.tcl

# Signals on Metal2 to Metal4 above the Metal1 rails; the grid owns Metal5
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal4
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(TILE_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_COMMON)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# At 50 um between buffers the tree took 702 sg13g2_buf_8 for 1,697
# flip-flops (run tile-52, 16,558 um2). At 100 um the builder drives the 16
# leaf buffers of a lane's gated tree from one buffer, which cts_post.tcl
# splits to the kit's fanout limit of 8.
#
# The tree is built of sg13g2_buf_4. With sg13g2_buf_8 its 538 buffers and
# 135 dummy loads took 4.48 of the tile's 17.75 mW on the workload (run
# power-base-tile). With sg13g2_buf_4 the buffers took 3.0 mW in place of
# 4.6 on the same placement (run power-tree-a, global route), for 0.43 ns
# more insertion delay and the same 2nd to 98th percentile spread.
export CTS_BUF_DISTANCE       = 100
export CTS_BUF_LIST           = sg13g2_buf_4
export POST_CTS_TCL           = $(TILE_FLOW)/cts_post.tcl

# Estimates scaled to sign-off's slow and fast wire capacitance, and a hold
# margin of 0.08 ns, which the long link outputs need at the fast corner.
export LAYER_PARASITICS_FILE  = $(FLOW_COMMON)/layer_rc.tcl
export HOLD_SLACK_MARGIN      = 0.08

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break M1.b.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
