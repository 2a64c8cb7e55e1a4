# ============================================================================
# antenna.mk
# Strict antenna ratios of both levels and its self-test
# ============================================================================

ANTENNA_WORK      ?= build/antenna-strict
ANTENNA_TILE_GDS  ?= build/tile-flow/results/ihp-sg13g2/mvpp_tile/eco/6_final.gds
ANTENNA_TOP_GDS   ?= build/top-flow/results/ihp-sg13g2/mvpp/final/6_final.gds
ANTENNA_TILE_CELL ?= mvpp_tile
ANTENNA_TOP_CELL  ?= mvpp
ANTENNA_TOLERATED ?= 220
ANTENNA_TIMEOUT   ?= 10800
ANTENNA_THREADS   ?= 4
ANTENNA_PYTHON    ?= $(PYTHON_EXE)

# The kit's deck is edited at run time so that a diode or driver counts for
# a layer only when the net up to that layer joins it. Metal ratios from the
# limit of 200 up to ANTENNA_TOLERATED are listed and pass.
ANTENNA_STRICT = $(PYTHON) scripts/antenna_strict.py --tolerated $(ANTENNA_TOLERATED) \
                 --timeout $(ANTENNA_TIMEOUT) --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-tile antenna-strict-top antenna-strict-selftest

# ----------------------------------------------------------------------------
# Final GDS of both levels
# ----------------------------------------------------------------------------

antenna-strict-tile:
	$(ANTENNA_STRICT) tile $(ANTENNA_TILE_GDS) $(ANTENNA_TILE_CELL) $(ANTENNA_WORK)/tile

antenna-strict-top:
	$(ANTENNA_STRICT) top $(ANTENNA_TOP_GDS) $(ANTENNA_TOP_CELL) $(ANTENNA_WORK)/top

# Both levels run side by side, and both finish before the verdict
antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	status=0; \
	$(ANTENNA_STRICT) tile $(ANTENNA_TILE_GDS) $(ANTENNA_TILE_CELL) $(ANTENNA_WORK)/tile > $(ANTENNA_WORK)/tile.log 2>&1 & \
	tile=$$!; \
	$(ANTENNA_STRICT) top $(ANTENNA_TOP_GDS) $(ANTENNA_TOP_CELL) $(ANTENNA_WORK)/top > $(ANTENNA_WORK)/top.log 2>&1 & \
	top=$$!; \
	wait $$tile || status=1; \
	wait $$top || status=1; \
	for level in tile top; do \
	  cat $(ANTENNA_WORK)/$$level.log; \
	  grep -q "^ANTENNA STRICT PASS $$level$$" $(ANTENNA_WORK)/$$level.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test on small layouts
# ----------------------------------------------------------------------------

# An inverter input on a 400 um Metal2 wire (ratio about 331) must fail, and
# pass once an antenna diode joins the wire on Metal2. The same diode joined
# only over Metal3 must fail, as the wire is charged before Metal3 is made.
# A 250 um wire (ratio about 207) is tolerated and passes. A missing GDS, an
# unknown top cell and a time-out must fail.
ANTENNA_SELFTEST = $(ANTENNA_WORK)/selftest
ANTENNA_CASE     = $(ANTENNA_STRICT) $(1) $(ANTENNA_SELFTEST)/$(1).gds antenna_case $(ANTENNA_SELFTEST)/$(1) \
                   > $(ANTENNA_SELFTEST)/$(1).log 2>&1

antenna-strict-selftest:
	@test -n "$(ANTENNA_PYTHON)" || { echo "antenna-strict-selftest: PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(ANTENNA_SELFTEST)
	for case in no-diode no-diode-short diode-metal2 diode-metal3; do \
	  $(ANTENNA_PYTHON) scripts/antenna_case.py $$case $(ANTENNA_SELFTEST)/$$case.gds || exit 1; \
	done

	if $(call ANTENNA_CASE,no-diode); then \
	  echo "antenna-strict-selftest: the wire without a diode passed"; exit 1; \
	fi
	grep -q '^ANTENNA STRICT FAIL no-diode$$' $(ANTENNA_SELFTEST)/no-diode.log
	grep -qE '^  FAIL +Ant\.b +Metal2 +3[0-9][0-9]\.' $(ANTENNA_SELFTEST)/no-diode.log

	$(call ANTENNA_CASE,diode-metal2)
	grep -q '^ANTENNA STRICT PASS diode-metal2$$' $(ANTENNA_SELFTEST)/diode-metal2.log
	grep -qE '^markers +0 ' $(ANTENNA_SELFTEST)/diode-metal2.log

	if $(call ANTENNA_CASE,diode-metal3); then \
	  echo "antenna-strict-selftest: the diode joined over Metal3 passed"; exit 1; \
	fi
	grep -q '^ANTENNA STRICT FAIL diode-metal3$$' $(ANTENNA_SELFTEST)/diode-metal3.log
	grep -qE '^  FAIL +Ant\.b +Metal2 +3[0-9][0-9]\.' $(ANTENNA_SELFTEST)/diode-metal3.log

	$(call ANTENNA_CASE,no-diode-short)
	grep -q '^ANTENNA STRICT PASS no-diode-short$$' $(ANTENNA_SELFTEST)/no-diode-short.log
	grep -qE '^  tolerated +Ant\.b +Metal2 +20[0-9]\.' $(ANTENNA_SELFTEST)/no-diode-short.log

	if $(ANTENNA_STRICT) missing $(ANTENNA_SELFTEST)/missing.gds antenna_case $(ANTENNA_SELFTEST)/missing \
	     > $(ANTENNA_SELFTEST)/missing.log 2>&1; then \
	  echo "antenna-strict-selftest: a missing GDS passed"; exit 1; \
	fi
	grep -q '^FAIL  antenna strict  missing GDS' $(ANTENNA_SELFTEST)/missing.log
	if $(ANTENNA_STRICT) no-cell $(ANTENNA_SELFTEST)/no-diode.gds no_such_cell $(ANTENNA_SELFTEST)/no-cell \
	     > $(ANTENNA_SELFTEST)/no-cell.log 2>&1; then \
	  echo "antenna-strict-selftest: an unknown top cell passed"; exit 1; \
	fi
	grep -q '^FAIL  antenna strict  klayout exited' $(ANTENNA_SELFTEST)/no-cell.log
	if $(ANTENNA_STRICT) --timeout 1 time-out $(ANTENNA_SELFTEST)/no-diode.gds antenna_case \
	     $(ANTENNA_SELFTEST)/time-out > $(ANTENNA_SELFTEST)/time-out.log 2>&1; then \
	  echo "antenna-strict-selftest: a time-out passed"; exit 1; \
	fi
	grep -q '^FAIL  antenna strict  klayout ran past 1 s' $(ANTENNA_SELFTEST)/time-out.log

	@grep -hE '^(  (FAIL|tolerated) |ANTENNA STRICT )' \
	  $(foreach case,no-diode diode-metal2 diode-metal3 no-diode-short,$(ANTENNA_SELFTEST)/$(case).log)
	@echo "antenna-strict-selftest: the bare wire and the diode over Metal3 failed, the diode on Metal2 and the tolerated wire passed, as they should"
