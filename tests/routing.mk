# ============================================================================
# routing.mk
# Floorplan and channel crossing checks of the top
# ============================================================================

TOP_CHECK_WORK    ?= build/topcheck
TOP_CHECK_RESULTS ?= build/top-flow/results/ihp-sg13g2/mvpp/base
TOP_CHECK_DB      ?= $(TOP_CHECK_RESULTS)/3_place.odb
TOP_CROSSINGS_DB  ?= $(TOP_CHECK_RESULTS)/../final/6_final.odb
TOP_CHECK_TARGETS ?= flow/top/targets.tcl

# A flow setting as the top's config.mk and the platform give it
TOP_CHECK_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath flow/top/config.mk) \
                     WORK_HOME=$(abspath $(TOP_CHECK_WORK)/orfs)
TOP_CHECK_SETTING  = $(shell MAKEFLAGS= $(TOP_CHECK_ORFS) --eval='top-setting-%: ; @echo $$($$*)' top-setting-$(1))

.PHONY: top-check-floorplan top-check-floorplan-selftest top-util-selftest top-crossings top-crossings-selftest

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

TOP_CHECK = CHECK_TARGETS=$(TOP_CHECK_TARGETS) \
            MIN_ROUTING_LAYER=$(call TOP_CHECK_SETTING,MIN_ROUTING_LAYER) \
            MAX_ROUTING_LAYER=$(call TOP_CHECK_SETTING,MAX_ROUTING_LAYER) \
            openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

top-check-floorplan:
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_CHECK)

# The check must fail on a top with u_vector1 mirrored, cand_tdata[0] off
# the face to the notch, u_tile3 moved east and two flip-flops of chain 0
# swapped in the chain order. The chain file is CHECK_CHAINS where given,
# since the ECO variants' folders have none.
TOP_CHECK_BAD = $(TOP_CHECK_WORK)/selftest/bad_top

top-check-floorplan-selftest:
	mkdir -p $(TOP_CHECK_WORK)/selftest
	rm -f $(TOP_CHECK_BAD).odb $(TOP_CHECK_BAD).chains
	CASE_DB_IN=$(TOP_CHECK_DB) CASE_DB_OUT=$(TOP_CHECK_BAD).odb \
	CASE_CHAINS_IN=$(or $(CHECK_CHAINS),$(dir $(TOP_CHECK_DB))mvpp.chains) CASE_CHAINS_OUT=$(TOP_CHECK_BAD).chains \
	  openroad -no_init -threads 4 -exit tests/cases/floorplan_bad_top.tcl
	test -s $(TOP_CHECK_BAD).odb
	test -s $(TOP_CHECK_BAD).chains
	if CHECK_DB=$(TOP_CHECK_BAD).odb CHECK_CHAINS=$(TOP_CHECK_BAD).chains \
	     $(TOP_CHECK) > $(TOP_CHECK_BAD).log 2>&1; then \
	  echo "check_floorplan passed a bad top"; exit 1; \
	fi
	grep -q "^FAIL  macros" $(TOP_CHECK_BAD).log
	grep -qF "u_vector1/u_macro is MX, not R0" $(TOP_CHECK_BAD).log
	grep -q "^FAIL  pin edges" $(TOP_CHECK_BAD).log
	grep -qF "cand_tdata[0] is off every edge, not on the notch edge" $(TOP_CHECK_BAD).log
	grep -q "^FAIL  tile row" $(TOP_CHECK_BAD).log
	grep -qF "channel u_tile2 to u_tile3 is 15.12 um" $(TOP_CHECK_BAD).log
	grep -q "^FAIL  chain file" $(TOP_CHECK_BAD).log
	grep -qF "chain from scan_in[0] has" $(TOP_CHECK_BAD).log
	@echo "top-check-floorplan-selftest: the SRAM, pin, tile and chain faults failed as they should"

# The check must fail on the routed top over a column 2,220.00 um wide,
# which its cells fill to over 52.5% (53% for the 2,285.28 um column at
# 51.72%).
top-util-selftest:
	mkdir -p $(TOP_CHECK_WORK)/selftest
	{ cat flow/top/targets.tcl; echo 'set targets(regions) {{column_2220 0.00 0.00 2220.00 1622.88}}'; } \
	  > $(TOP_CHECK_WORK)/selftest/targets_2220.tcl
	if $(MAKE) --no-print-directory top-check-floorplan TOP_CHECK_TARGETS=$(TOP_CHECK_WORK)/selftest/targets_2220.tcl \
	     > $(TOP_CHECK_WORK)/selftest/util.log 2>&1; then \
	  echo "check_floorplan passed a column over 52.5%"; exit 1; \
	fi
	grep "util column_2220" $(TOP_CHECK_WORK)/selftest/util.log
	grep -q "^FAIL  util column_2220 " $(TOP_CHECK_WORK)/selftest/util.log
	grep -q "^ *[0-9.]*% is not under 52.5%" $(TOP_CHECK_WORK)/selftest/util.log
	@echo "top-util-selftest: the narrow column failed the utilization check as it should"

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------

TOP_CROSSINGS = CROSSINGS_TARGETS=$(TOP_CHECK_TARGETS) \
                openroad -no_init -threads 4 -exit scripts/check_crossings.tcl

top-crossings:
	CROSSINGS_DB=$(TOP_CROSSINGS_DB) $(TOP_CROSSINGS)

# The check must fail on a routed top with a jog in one link of channel 0
# and two vias in another.
top-crossings-selftest:
	mkdir -p $(TOP_CHECK_WORK)/selftest
	rm -f $(TOP_CHECK_WORK)/selftest/crossing_jog.odb
	CASE_DB_IN=$(TOP_CROSSINGS_DB) CASE_DB_OUT=$(TOP_CHECK_WORK)/selftest/crossing_jog.odb \
	  openroad -no_init -threads 4 -exit tests/cases/crossing_jog.tcl
	test -s $(TOP_CHECK_WORK)/selftest/crossing_jog.odb
	if CROSSINGS_DB=$(TOP_CHECK_WORK)/selftest/crossing_jog.odb \
	     $(TOP_CROSSINGS) > $(TOP_CHECK_WORK)/selftest/crossings.log 2>&1; then \
	  echo "check_crossings passed a bad top"; exit 1; \
	fi
	grep -q "^FAIL  straight" $(TOP_CHECK_WORK)/selftest/crossings.log
	grep -q "in channel 0: a jog on Metal3" $(TOP_CHECK_WORK)/selftest/crossings.log
	grep -q "in channel 0: a via Metal3 to Metal4" $(TOP_CHECK_WORK)/selftest/crossings.log
	grep -q "^CROSSINGS FAIL" $(TOP_CHECK_WORK)/selftest/crossings.log
	@echo "top-crossings-selftest: the jog and the vias failed the straight crossing check as they should"
