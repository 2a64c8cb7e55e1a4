# ============================================================================
# top.mk
# Top-level implementation targets of the Makefile
# ============================================================================

TOP_WORK    ?= build/top-flow
TOP_CORES   ?= 6
TOP_DESIGN  := flow/top/config.mk
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/mvpp/base
TOP_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(TOP_DESIGN)) \
               WORK_HOME=$(abspath $(TOP_WORK)) NUM_CORES=$(TOP_CORES)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-picture

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place $(abspath $(TOP_RESULTS))/3_6_place_repair_timing.odb

top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

# The GDS merge reads the tile's GDS from its build.
top-finish:
	$(TOP_ORFS) finish

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

top-picture: top-place
	openroad -python -no_init flow/top/picture.py \
	  $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/mvpp_place.png 1400

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Sign-off extracts the routed base database for each corner, the ECO
# script repairs the clock leaves and timing on those parasitics and routes
# the changed nets, and the stock final steps write the ECO variant's
# database, netlist and GDS.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/mvpp/$(TOP_ECO_VARIANT)
TOP_ECO_SOURCE  ?= $(TOP_RESULTS)
TOP_ECO_MODE    ?= full
TOP_ECO_SPEF   ?= $(BUILD)/signoff/top_base/parasitics

.PHONY: top-eco-parasitics top-eco top-pins-parasitics top-pins top-trim-parasitics top-trim \
        top-final-parasitics top-final

top-eco-parasitics:
	$(SIGNOFF) run $(TOP_CONFIG) --only parasitics -D top_results=$(TOP_RESULTS) \
	  --out $(BUILD)/signoff/top_base
	test -s $(TOP_ECO_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef

top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/
	ECO_MODE=$(TOP_ECO_MODE) ECO_SPEF_SLOW=$(abspath $(TOP_ECO_SPEF))/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(abspath $(TOP_ECO_SPEF))/fast_1p32V_m40C.spef \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=eco
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

# A second, electrical ECO round starts from the routed ECO database with
# sign-off's extraction of it, and buffers only the pins still over their
# slew or capacitance limits, and the clock leaves over the clock slew.
TOP_PINS_SPEF ?= $(BUILD)/signoff/top_eco/parasitics

top-pins-parasitics:
	$(SIGNOFF) run $(TOP_CONFIG) --only parasitics \
	  -D top_results=$(TOP_WORK)/results/ihp-sg13g2/mvpp/eco --out $(BUILD)/signoff/top_eco
	test -s $(TOP_PINS_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_PINS_SPEF)/fast_1p32V_m40C.spef

top-pins:
	$(MAKE) top-eco TOP_ECO_VARIANT=pins TOP_ECO_MODE=electrical \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/mvpp/eco TOP_ECO_SPEF=$(TOP_PINS_SPEF)

# A third round repeats the electrical one on sign-off's extraction of the
# second, for the pins that its own buffers and routes pushed over a limit
# (one driver at 321.7 fF in run top-52).
TOP_TRIM_SPEF ?= $(BUILD)/signoff/top_pins/parasitics

top-trim-parasitics:
	$(SIGNOFF) run $(TOP_CONFIG) --only parasitics \
	  -D top_results=$(TOP_WORK)/results/ihp-sg13g2/mvpp/pins --out $(BUILD)/signoff/top_pins
	test -s $(TOP_TRIM_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_TRIM_SPEF)/fast_1p32V_m40C.spef

top-trim:
	$(MAKE) top-eco TOP_ECO_VARIANT=trim TOP_ECO_MODE=electrical \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/mvpp/pins TOP_ECO_SPEF=$(TOP_TRIM_SPEF)

# A fourth round repeats it on sign-off's extraction of the third (one SRAM
# output at 66.72 fF against 64 fF in run rebuild-7). Its variant, final, is
# the top's final database and GDS.
TOP_FINAL_SPEF ?= $(BUILD)/signoff/top_trim/parasitics
TOP_FINAL       = $(TOP_WORK)/results/ihp-sg13g2/mvpp/final

top-final-parasitics:
	$(SIGNOFF) run $(TOP_CONFIG) --only parasitics \
	  -D top_results=$(TOP_WORK)/results/ihp-sg13g2/mvpp/trim --out $(BUILD)/signoff/top_trim
	test -s $(TOP_FINAL_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_FINAL_SPEF)/fast_1p32V_m40C.spef

top-final:
	$(MAKE) top-eco TOP_ECO_VARIANT=final TOP_ECO_MODE=electrical \
	  TOP_ECO_SOURCE=$(TOP_WORK)/results/ihp-sg13g2/mvpp/trim TOP_ECO_SPEF=$(TOP_FINAL_SPEF)
