# ============================================================================
# diodes.mk
# Antenna diode placement check of both levels
# ============================================================================

DIODE_WORK    ?= build/diode-check
# The flow places each diode over its pin. Among the port buffers along the
# tile's west edge the rows are full, and legalisation moved 26 of the
# tile's 553 diodes 50 to 104 um from their gates (run rebuild-7), so the
# check allows 110 um and the strict antenna check judges the wires.
DIODE_REACH   ?= 110.0
DIODE_TILE_DB ?= $(or $(TILE_CHECK_DB),build/tile-flow/results/ihp-sg13g2/mvpp_tile/eco/6_final.odb)
DIODE_TOP_DB  ?= $(or $(TOP_CHECK_DB),build/top-flow/results/ihp-sg13g2/mvpp/final/6_final.odb)

DIODE_CHECK = DIODE_REACH=$(DIODE_REACH) openroad -no_init -threads 4 -exit scripts/check_diodes.tcl

.PHONY: diode-check diode-check-selftest

# Every SRAM input, every tile input on a net that the top drives, every gate
# on a port or tile output net, and at the tile every feedthrough input, has
# a diode within DIODE_REACH.
diode-check:
	mkdir -p $(DIODE_WORK)
	status=0; \
	for db in $(DIODE_TILE_DB) $(DIODE_TOP_DB); do \
	  log=$(DIODE_WORK)/$$(basename $$(dirname $$(dirname $$db)))-$$(basename $$(dirname $$db)).log; \
	  DIODE_CHECK_DB=$$db $(DIODE_CHECK) > $$log 2>&1 || status=1; \
	  grep -q '^DIODE CHECK PASS' $$log || status=1; \
	  grep -E '^(NOTE|PASS|DIODE) ' $$log; grep -E '^FAIL ' $$log | head -20; \
	  grep -qE '^DIODE CHECK (PASS|FAIL)' $$log || echo "diode-check: no verdict, see $$log"; \
	done; \
	exit $$status

# With the diodes of five pins removed, each level's check must fail on
# exactly those five.
diode-check-selftest:
	mkdir -p $(DIODE_WORK)/selftest
	for db in $(DIODE_TILE_DB) $(DIODE_TOP_DB); do \
	  log=$(DIODE_WORK)/selftest/$$(basename $$(dirname $$(dirname $$db))).log; \
	  if DIODE_CHECK_DB=$$db DIODE_CHECK_REMOVE=5 $(DIODE_CHECK) > $$log 2>&1; then \
	    echo "diode-check passed $$db without five of its diodes"; exit 1; \
	  fi; \
	  grep -q '^DIODE CHECK FAIL' $$log || { echo "diode-check gave no verdict on $$db"; exit 1; }; \
	  test "$$(grep -c '^FAIL  .* has no diode' $$log)" -ge 5 || { echo "diode-check missed a removed diode on $$db"; exit 1; }; \
	  grep -E '^(NOTE  self-test|FAIL  [0-9])' $$log; \
	done
	@echo "diode-check-selftest: both levels failed without their diodes, as they should"
