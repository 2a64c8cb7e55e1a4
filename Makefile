# ============================================================================
# Makefile
# Build, test and sign-off entry points for MVPP
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
BUILD       ?= build
TILE_CONFIG := signoff/mvpp_tile.toml
TOP_CONFIG  := signoff/mvpp.toml

.PHONY: all test bench mutants ci-flow signoff release views clean

all: test

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------

-include tests/test.mk
-include tests/scan.mk
-include tests/flat.mk
-include tests/routing.mk
-include tests/power.mk
-include tests/diodes.mk
-include tests/antenna.mk
-include flow/tile.mk
-include flow/top.mk
-include flow/views.mk

# ----------------------------------------------------------------------------
# Functional checks run in CI
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(TILE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_top

MUTANT_CORES ?= 8

mutants:
	$(SIGNOFF) run $(TILE_CONFIG) --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_tile
	$(SIGNOFF) run $(TOP_CONFIG) --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_top

test: model bench xcheck xcheck-selftest shift-entry shift-entry-selftest mutants

# ----------------------------------------------------------------------------
# Flow checks run in CI: the tile through global placement with its
# floorplan check and early sign-off, then the top's synthesis against the
# tile's views from that placement, with early sign-off on its netlist
# ----------------------------------------------------------------------------

TOP_SYNTH_NETLIST = build/top-flow/results/ihp-sg13g2/mvpp/base/1_2_yosys.v

ci-flow:
	$(MAKE) tile-ci
	$(MAKE) tile-abstract TILE_VIEW_SOURCE=3_3_place_gp
	$(MAKE) top-synth
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Full sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

# The tile is built first, and its whole run goes on beside the top's build.
# The hand-off views and the own checks that read only the databases go on
# beside the top's whole run; flat timing and the IR sum read that run's
# extraction and report, so they come last.
# A failing verdict does not stop the rebuild: a level's run, the own checks
# or the views that fail are named in $(BUILD)/signoff-failed, and the
# target fails at its end if any did. Each whole run writes its output to
# $(BUILD)/signoff-<level>.log.
# Failures stand in signoff/pending until they are fixed. SIGNOFF_ARGS may
# add --record, to write both levels' figures to runs/signoff.csv.
SIGNOFF_ARGS ?= -j 12
SIGNOFF_FAILED = $(BUILD)/signoff-failed

OWN_CHECK_ARGS = TILE_CHECK_DB=$(TILE_FINAL)/6_final.odb TOP_CHECK_DB=$(TOP_FINAL)/6_final.odb \
                 CHECK_CHAINS=$(TOP_RESULTS)/mvpp.chains
OWN_CHECKS_LAYOUT = xcheck xcheck-selftest scan-shift scan-shift-selftest scan-shift-top scan-shift-top-selftest \
                    tile-check-floorplan check-floorplan-selftest tile-util-selftest \
                    top-check-floorplan top-check-floorplan-selftest top-util-selftest \
                    top-crossings top-crossings-selftest diode-check diode-check-selftest \
                    antenna-strict antenna-strict-selftest
OWN_CHECKS_SIGNOFF = flat-timing flat-timing-selftest ir-sum ir-sum-selftest \
                     scan-enable-timing scan-enable-timing-selftest

.PHONY: signoff-tile-run signoff-top-run signoff-top-build signoff-beside-top

signoff:
	mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) tile-final
	$(MAKE) tile-eco-parasitics tile-eco
	$(MAKE) tile-abstract TILE_VIEW_SOURCE=6_final TILE_VIEW_RESULTS=$(TILE_FINAL)
	$(MAKE) signoff-tile-run & tile_run=$$!; \
	$(MAKE) signoff-top-build; status=$$?; wait $$tile_run; exit $$status
	$(MAKE) signoff-beside-top & beside=$$!; \
	$(MAKE) signoff-top-run; wait $$beside
	$(MAKE) -k $(OWN_CHECKS_SIGNOFF) $(OWN_CHECK_ARGS) || echo own-checks-signoff >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: no pass on $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

signoff-beside-top:
	$(MAKE) views views-check views-check-selftest || echo views >> $(SIGNOFF_FAILED)
	$(MAKE) -k $(OWN_CHECKS_LAYOUT) $(OWN_CHECK_ARGS) || echo own-checks-layout >> $(SIGNOFF_FAILED)

signoff-tile-run:
	$(SIGNOFF) run $(TILE_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff-mvpp_tile.log 2>&1 \
	  || echo mvpp_tile >> $(SIGNOFF_FAILED)
	tail -n 1 $(BUILD)/signoff-mvpp_tile.log

signoff-top-run:
	$(SIGNOFF) run $(TOP_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff-mvpp.log 2>&1 \
	  || echo mvpp >> $(SIGNOFF_FAILED)
	tail -n 1 $(BUILD)/signoff-mvpp.log

# The top's base route and its four ECO rounds
signoff-top-build:
	$(MAKE) top-finish
	$(MAKE) top-eco-parasitics top-eco
	$(MAKE) top-pins-parasitics top-pins
	$(MAKE) top-trim-parasitics top-trim
	$(MAKE) top-final-parasitics top-final

# The release bars on both levels' databases as built. A release compares
# its figures with runs/signoff.csv, which a run of its own writes first
# (--release and --record are not taken together), and allows no open item. The tile goes first: the top's levels and power
# checks read the tile's report, which the tile's run empties while it runs.
RELEASE_TILE_CONFIG ?= $(TILE_CONFIG)
RELEASE_TOP_CONFIG  ?= $(TOP_CONFIG)

release:
	mkdir -p $(BUILD)
	status=0; \
	for config in $(RELEASE_TILE_CONFIG) $(RELEASE_TOP_CONFIG); do \
	  log=$(BUILD)/release-$$(basename $$config .toml).log; \
	  $(SIGNOFF) run $$config --release $(SIGNOFF_ARGS) > $$log 2>&1 || status=1; \
	  tail -n 1 $$log; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
