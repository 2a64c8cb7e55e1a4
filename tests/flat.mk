# ============================================================================
# flat.mk
# Flat timing of both levels and its self-test
# ============================================================================

FLAT_WORK         ?= build/flat-timing
FLAT_TOP_RESULTS  ?= build/top-flow/results/ihp-sg13g2/mvpp/final
FLAT_TILE_RESULTS ?= build/tile-flow/results/ihp-sg13g2/mvpp_tile/eco
FLAT_TOP_SIGNOFF  ?= build/signoff/mvpp
FLAT_TILE_SIGNOFF ?= build/signoff/mvpp_tile
FLAT_SDC          ?= constraints/top/mvpp_func.sdc

FLAT_TIMING = FLAT_SDC=$(FLAT_SDC) \
              FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_TILE_RESULTS=$(FLAT_TILE_RESULTS) \
              FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(FLAT_TILE_SIGNOFF) \
              sta -no_init -threads 4 -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest

# Setup, hold and skew at the slow and the fast corner, one session each, and
# the hold of every link between the levels at the fast corner. Both corners
# run before the verdict.
flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_WORK=$(FLAT_WORK) $(FLAT_TIMING) \
	    > $(FLAT_WORK)/$$corner.log 2>&1 || status=1; \
	  grep -q '^FLAT TIMING PASS' $(FLAT_WORK)/$$corner.log || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|FLAT) ' $(FLAT_WORK)/$$corner.log \
	    || echo "flat-timing: $$corner gave no verdict, see $(FLAT_WORK)/$$corner.log"; \
	done; \
	exit $$status

# The same fast-corner run with tile 2's clock line 0 made 2 ns late must fail
# on skew and on hold into tile 2 from its west neighbour. The run without
# the delay must pass those links, and its skew must be lower by over 1 ns, so
# that the failures are known to come from the delay.
FLAT_SELFTEST = $(FLAT_WORK)/selftest
FLAT_SKEW     = awk '$$2 == "skew" {print $$4}'

flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	FLAT_CORNER=fast FLAT_WORK=$(FLAT_SELFTEST) $(FLAT_TIMING) > $(FLAT_SELFTEST)/base.log 2>&1 || true
	grep -q '^FLAT TIMING ' $(FLAT_SELFTEST)/base.log
	! grep -q '^FAIL  link hold  u_tile1 -> u_tile2 ' $(FLAT_SELFTEST)/base.log
	if FLAT_CORNER=fast FLAT_WORK=$(FLAT_SELFTEST) FLAT_CLOCK_DELAY="u_tile2 2.0" \
	     $(FLAT_TIMING) > $(FLAT_SELFTEST)/late.log 2>&1; then \
	  echo "flat-timing-selftest: the late clock passed"; exit 1; \
	fi
	grep -q '^NOTE  self-test: clock wire to u_tile2/' $(FLAT_SELFTEST)/late.log
	grep -q '^FAIL  link hold  u_tile1 -> u_tile2 ' $(FLAT_SELFTEST)/late.log
	grep -q '^FAIL  skew fast' $(FLAT_SELFTEST)/late.log
	test -n "$$($(FLAT_SKEW) $(FLAT_SELFTEST)/base.log)"
	$(FLAT_SKEW) $(FLAT_SELFTEST)/late.log | \
	  awk -v base=$$($(FLAT_SKEW) $(FLAT_SELFTEST)/base.log) '{exit !($$1 > base + 1.0)}'
	@echo "flat-timing-selftest: the late clock failed skew and link hold as it should"

# ----------------------------------------------------------------------------
# Scan enable timing
# ----------------------------------------------------------------------------

# The flat design in the shift mode with scan_en released, at both corners.
# The tester changes scan_en within SCAN_ENABLE_WINDOW (ns after a rising
# edge of clk at its port), and every scan enable pin must meet setup to the
# next edge and hold to this one.
SCAN_ENABLE_WORK   ?= build/scan-enable
SCAN_ENABLE_WINDOW ?= 4 12
SCAN_ENABLE_TIMING  = FLAT_SDC=constraints/top/mvpp_shift.sdc \
                      FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_TILE_RESULTS=$(FLAT_TILE_RESULTS) \
                      FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(FLAT_TILE_SIGNOFF) \
                      sta -no_init -threads 4 -exit scripts/flat_timing.tcl

.PHONY: scan-enable-timing scan-enable-timing-selftest

scan-enable-timing:
	mkdir -p $(SCAN_ENABLE_WORK)
	status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_WORK=$(SCAN_ENABLE_WORK) FLAT_SCAN_ENABLE="$(SCAN_ENABLE_WINDOW)" \
	    $(SCAN_ENABLE_TIMING) > $(SCAN_ENABLE_WORK)/$$corner.log 2>&1 || status=1; \
	  grep -q '^SCAN ENABLE TIMING PASS' $(SCAN_ENABLE_WORK)/$$corner.log || status=1; \
	  grep -E '^(PASS|FAIL|NOTE|SCAN|      ) ' $(SCAN_ENABLE_WORK)/$$corner.log \
	    || echo "scan-enable-timing: $$corner gave no verdict, see $(SCAN_ENABLE_WORK)/$$corner.log"; \
	done; \
	exit $$status

# A change 45 ns after the edge, past the next one, must fail setup
scan-enable-timing-selftest:
	mkdir -p $(SCAN_ENABLE_WORK)/selftest
	if FLAT_CORNER=slow FLAT_WORK=$(SCAN_ENABLE_WORK)/selftest FLAT_SCAN_ENABLE="0 45" \
	     $(SCAN_ENABLE_TIMING) > $(SCAN_ENABLE_WORK)/selftest/late.log 2>&1; then \
	  echo "scan-enable-timing-selftest: the late change passed"; exit 1; \
	fi
	grep -q '^FAIL  scan_en setup slow' $(SCAN_ENABLE_WORK)/selftest/late.log
	grep -q '^SCAN ENABLE TIMING FAIL slow' $(SCAN_ENABLE_WORK)/selftest/late.log
	@echo "scan-enable-timing-selftest: the late change failed setup as it should"
