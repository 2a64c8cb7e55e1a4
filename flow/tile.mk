# ============================================================================
# tile.mk
# Tile implementation targets of the Makefile
# ============================================================================

TILE_WORK     ?= build/tile-flow
TILE_CORES    ?= 6
TILE_DESIGN   := flow/tile/config.mk
TILE_RESULTS   = $(TILE_WORK)/results/ihp-sg13g2/mvpp_tile/base
TILE_VIEWS     = $(TILE_WORK)/views
TILE_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TILE_DESIGN)) \
                 WORK_HOME=$(abspath $(TILE_WORK)) NUM_CORES=$(TILE_CORES)

# A flow setting as config.mk and the platform give it
TILE_SETTING   = $(shell MAKEFLAGS= $(TILE_ORFS) --eval='tile-setting-%: ; @echo $$($$*)' tile-setting-$(1))

.PHONY: tile-synth tile-floorplan tile-place tile-gp tile-cts tile-final tile-eco-parasitics tile-eco \
        tile-abstract tile-early tile-check-floorplan check-floorplan-selftest tile-util-selftest \
        tile-picture tile-ci

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-gp:
	$(TILE_ORFS) $(abspath $(TILE_RESULTS))/3_3_place_gp.odb

tile-place:
	$(TILE_ORFS) place

tile-cts:
	$(TILE_ORFS) cts

tile-final:
	$(TILE_ORFS) finish

# ----------------------------------------------------------------------------
# ECO on the routed tile
# ----------------------------------------------------------------------------

# Sign-off's extraction of the routed tile, then its setup repaired by
# sizing in the variant eco, the tile's final database and GDS
TILE_ECO_SPEF = $(BUILD)/signoff/tile_base/parasitics
TILE_FINAL    = $(TILE_WORK)/results/ihp-sg13g2/mvpp_tile/eco

tile-eco-parasitics:
	$(SIGNOFF) run $(TILE_CONFIG) --only parasitics -D tile_results=$(TILE_RESULTS) \
	  --out $(BUILD)/signoff/tile_base
	test -s $(TILE_ECO_SPEF)/slow_1p08V_125C.spef
	test -s $(TILE_ECO_SPEF)/fast_1p32V_m40C.spef

tile-eco:
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_RESULTS)/mvpp_tile.pins \
	  $(TILE_RESULTS)/mvpp_tile.chains $(TILE_FINAL)/
	ECO_SPEF_SLOW=$(abspath $(TILE_ECO_SPEF))/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(abspath $(TILE_ECO_SPEF))/fast_1p32V_m40C.spef \
	  $(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/tile/eco.tcl) RUN_LOG_NAME_STEM=eco
	test -s $(TILE_FINAL)/6_1_fill.odb
	cp $(TILE_FINAL)/6_1_fill.sdc $(TILE_FINAL)/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(TILE_FINAL)/6_final.gds

# Any other stage or clean target of the flow, as tile-orfs-clean_place
tile-orfs-%:
	$(TILE_ORFS) $*

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One openroad session for each corner, slow first
TILE_VIEW_SOURCE  ?= 3_place
TILE_VIEW_RESULTS ?= $(TILE_RESULTS)

# The flow's run target hides the session's exit status, so each view is
# removed first and must exist afterwards.
tile-abstract:
	for corner in slow fast typ; do \
	  rm -f $(TILE_VIEWS)/mvpp_tile_$$corner.lib; \
	  VIEW_CORNER=$$corner VIEW_OUT=$(abspath $(TILE_VIEWS)) \
	  VIEW_DB=$(abspath $(TILE_VIEW_RESULTS))/$(TILE_VIEW_SOURCE).odb \
	  $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner; \
	  test -s $(TILE_VIEWS)/mvpp_tile_$$corner.lib || exit 1; \
	done
	test -s $(TILE_VIEWS)/mvpp_tile.lef
	cp $(TILE_RESULTS)/mvpp_tile.pins $(TILE_VIEWS)/mvpp_tile.pins
	if [ -s $(TILE_VIEW_RESULTS)/6_final.gds ]; then \
	  cp $(TILE_VIEW_RESULTS)/6_final.gds $(TILE_VIEWS)/mvpp_tile.gds; \
	else \
	  rm -f $(TILE_VIEWS)/mvpp_tile.gds; \
	fi

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

TILE_CHECK_DB      ?= $(TILE_RESULTS)/3_place.odb
TILE_CHECK_TARGETS ?= flow/tile/targets.tcl
TILE_CHECK          = CHECK_TARGETS=$(TILE_CHECK_TARGETS) \
                 MIN_ROUTING_LAYER=$(call TILE_SETTING,MIN_ROUTING_LAYER) \
                 MAX_ROUTING_LAYER=$(call TILE_SETTING,MAX_ROUTING_LAYER) \
                 openroad -no_init -exit scripts/check_floorplan.tcl

tile-check-floorplan:
	CHECK_DB=$(TILE_CHECK_DB) $(TILE_CHECK)

# The check must fail on a tile whose east_lane[5] is two tracks off the
# west pin that it meets in the east neighbour.
check-floorplan-selftest:
	mkdir -p $(TILE_WORK)/selftest
	CASE_DB_IN=$(TILE_CHECK_DB) CASE_DB_OUT=$(TILE_WORK)/selftest/bad_pins.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad_pins.tcl
	if CHECK_DB=$(TILE_WORK)/selftest/bad_pins.odb $(TILE_CHECK) \
	     > $(TILE_WORK)/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; \
	fi
	grep -q "FAIL  pin pairs" $(TILE_WORK)/selftest/check.log
	@echo "check-floorplan-selftest: the moved pin failed the pin pair check as it should"

# The check must fail on the routed cells over the first tile's core,
# 716.64 um wide, where they filled 49.7%.
tile-util-selftest:
	mkdir -p $(TILE_WORK)/selftest
	{ cat flow/tile/targets.tcl; echo 'set targets(regions) {{core_716 4.80 3.78 721.44 797.58}}'; } \
	  > $(TILE_WORK)/selftest/targets_716.tcl
	if $(MAKE) --no-print-directory tile-check-floorplan TILE_CHECK_TARGETS=$(TILE_WORK)/selftest/targets_716.tcl \
	     > $(TILE_WORK)/selftest/util.log 2>&1; then \
	  echo "check_floorplan passed a tile under 51.5%"; exit 1; \
	fi
	grep "util core_716" $(TILE_WORK)/selftest/util.log
	grep -q "^FAIL  util core_716 " $(TILE_WORK)/selftest/util.log
	grep -q "^ *[0-9.]*% is under 51.5%" $(TILE_WORK)/selftest/util.log
	@echo "tile-util-selftest: the wide core failed the utilization check as it should"

TILE_EARLY_DB ?= $(TILE_RESULTS)/3_place.odb

tile-early:
	$(SIGNOFF) run signoff/mvpp_tile.toml --early $(TILE_EARLY_DB) --out $(TILE_WORK)/early

# Tile through global placement, with the checks that CI holds it to
tile-ci: tile-gp
	$(MAKE) tile-check-floorplan check-floorplan-selftest tile-early \
	  TILE_CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb \
	  TILE_EARLY_DB=$(TILE_RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

TILE_PICTURE_DB ?= $(TILE_RESULTS)/3_place.odb

tile-picture:
	PICTURE_DB=$(TILE_PICTURE_DB) PICTURE_BOXES=$(TILE_WORK)/placement.boxes \
	  openroad -no_init -exit scripts/placement_boxes.tcl
	klayout -zz -r scripts/placement_picture.py -rd boxes=$(TILE_WORK)/placement.boxes \
	  -rd png=$(TILE_WORK)/placement.png -rd width=500
