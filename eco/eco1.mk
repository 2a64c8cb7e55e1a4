# ============================================================================
# eco1.mk
# ECO 1: release 1.2 from release 1.1's databases
# ============================================================================

ECO1_WORK  ?= $(BUILD)/eco1
ECO1_TREE   = $(ECO1_WORK)/tree
ECO1_FILES  = rtl tb tests designs flow constraints model

.PHONY: eco1-tree

# ----------------------------------------------------------------------------
# Patched copy of the tree
# ----------------------------------------------------------------------------

# Release 1.1's files stay as they are. The RTL and testbench changes of the
# ECO are applied to a fresh copy, and a patch that no longer applies stops
# the build.
eco1-tree:
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r $(ECO1_FILES) $(ECO1_TREE)/
	for patch in eco/eco1/*.patch; do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_TREE) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

ECO1_TILE_WORK    = $(ECO1_WORK)/tile-flow
ECO1_TILE_RESULTS = $(ECO1_TILE_WORK)/results/ihp-sg13g2/mvpp_tile/base
ECO1_TILE_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(ECO1_TREE))/flow/tile/config.mk \
                    WORK_HOME=$(abspath $(ECO1_TILE_WORK)) NUM_CORES=$(TILE_CORES)

.PHONY: eco1-tile-synth eco1-tile-netlist

# The patched RTL, synthesized by release 1.1's script. Yosys names source
# files as it was given them, so it runs from the tree, as release 1.1's
# synthesis ran from the project.
eco1-tile-synth:
	rm -rf $(ECO1_TILE_WORK)
	cd $(ECO1_TREE) && $(ECO1_TILE_ORFS) synth

# ABC maps the whole flattened tile afresh from the patched RTL, so the
# resynthesized netlist shares little structure with release 1.1's, and
# sign-off's equivalence left the weighted sums undecided against it. The
# ECO's netlist is therefore release 1.1's synthesized netlist with the
# same two gates that the layout ECO adds.
eco1-tile-netlist:
	@test -s $(TILE_RESULTS)/1_2_yosys.v || { echo "eco1-tile-netlist: no release 1.1 netlist in $(TILE_RESULTS)"; exit 1; }
	rm -f $(ECO1_TILE_RESULTS)/eco1_synth.v
	ECO_SYNTH_IN=$(abspath $(TILE_RESULTS))/1_2_yosys.v ECO_SYNTH_OUT=$(abspath $(ECO1_TILE_RESULTS))/eco1_synth.v \
	  $(ECO1_TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/synth_patch.tcl) RUN_LOG_NAME_STEM=eco1_synth
	test -s $(ECO1_TILE_RESULTS)/eco1_synth.v

.PHONY: eco1-tile

# The ECO script edits a copy of release 1.1's routed tile, and the stock
# final steps write its database, netlist and GDS.
eco1-tile:
	@test -s $(TILE_RESULTS)/6_final.odb || { echo "eco1-tile: no release 1.1 tile in $(TILE_RESULTS)"; exit 1; }
	@test -s $(ECO1_TILE_RESULTS)/1_2_yosys.v || { echo "eco1-tile: run eco1-tile-synth first"; exit 1; }
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(ECO1_TILE_RESULTS)/
	cp $(TILE_RESULTS)/mvpp_tile.chains $(TILE_RESULTS)/mvpp_tile.pins $(ECO1_TILE_RESULTS)/
	rm -f $(ECO1_TILE_RESULTS)/6_1_fill.odb
	$(ECO1_TILE_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/tile_eco.tcl) RUN_LOG_NAME_STEM=eco1
	test -s $(ECO1_TILE_RESULTS)/6_1_fill.odb
	cp $(ECO1_TILE_RESULTS)/6_1_fill.sdc $(ECO1_TILE_RESULTS)/6_final.sdc
	$(ECO1_TILE_ORFS) do-6_report do-gds

.PHONY: eco1-tile-abstract

eco1-tile-abstract:
	$(MAKE) tile-abstract TILE_WORK=$(ECO1_TILE_WORK) TILE_VIEW_SOURCE=6_final

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's routed database stays as release 1.1 built it. Only its GDS is
# merged again, with the ECO tile's.
ECO1_TOP_WORK    = $(ECO1_WORK)/top-flow
ECO1_TOP_RESULTS = $(ECO1_TOP_WORK)/results/ihp-sg13g2/mvpp/trim
ECO1_TOP_FILES   = 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef

.PHONY: eco1-top-gds

eco1-top-gds:
	@test -s $(TOP_FINAL)/6_final.odb || { echo "eco1-top-gds: no release 1.1 top in $(TOP_FINAL)"; exit 1; }
	@test -s $(ECO1_TILE_WORK)/views/mvpp_tile.gds || { echo "eco1-top-gds: no ECO tile views"; exit 1; }
	rm -rf $(ECO1_TOP_WORK)
	mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_WORK)/logs/ihp-sg13g2/mvpp/trim $(ECO1_TOP_WORK)/reports/ihp-sg13g2/mvpp/trim
	cp $(addprefix $(TOP_FINAL)/,$(ECO1_TOP_FILES)) $(ECO1_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_DESIGN)) \
	  WORK_HOME=$(abspath $(ECO1_TOP_WORK)) NUM_CORES=$(TOP_CORES) FLOW_VARIANT=trim \
	  TILE_VIEWS=$(abspath $(ECO1_TILE_WORK))/views do-gds
	cmp $(TOP_FINAL)/6_final.odb $(ECO1_TOP_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

ECO1_TILE_CONFIG = signoff/mvpp_tile_eco1.toml
ECO1_TOP_CONFIG  = signoff/mvpp_eco1.toml

.PHONY: eco1-tile-build signoff-eco1-tile signoff-eco1-tile-run signoff-eco1-top-run

# The patched tree, its synthesis, the ECO on release 1.1's routed tile and
# the ECO tile's views for the top
eco1-tile-build:
	$(MAKE) eco1-tree
	$(MAKE) eco1-tile-synth
	$(MAKE) eco1-tile-netlist
	$(MAKE) eco1-tile
	$(MAKE) eco1-tile-abstract

signoff-eco1-tile:
	$(MAKE) eco1-tile-build
	$(MAKE) signoff-eco1-tile-run

signoff-eco1-tile-run:
	$(SIGNOFF) run $(ECO1_TILE_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff-mvpp_tile_eco1.log 2>&1 \
	  || echo mvpp_tile_eco1 >> $(SIGNOFF_FAILED)
	tail -n 1 $(BUILD)/signoff-mvpp_tile_eco1.log

signoff-eco1-top-run:
	$(SIGNOFF) run $(ECO1_TOP_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff-mvpp_eco1.log 2>&1 \
	  || echo mvpp_eco1 >> $(SIGNOFF_FAILED)
	tail -n 1 $(BUILD)/signoff-mvpp_eco1.log

# ----------------------------------------------------------------------------
# Own checks and views of the ECO release
# ----------------------------------------------------------------------------

# The same checks as release 1.1's, on the ECO databases and the patched RTL.
# The scan chains are held to release 1.1's stitching.
ECO1_CHECK_ARGS = TILE_WORK=$(ECO1_TILE_WORK) TILE_CHECK_DB=$(ECO1_TILE_RESULTS)/6_final.odb \
                  TOP_CHECK_DB=$(ECO1_TOP_RESULTS)/6_final.odb TOP_CROSSINGS_DB=$(ECO1_TOP_RESULTS)/6_final.odb \
                  TOP_CHECK_WORK=$(ECO1_WORK)/topcheck CHECK_CHAINS=$(TOP_RESULTS)/mvpp.chains \
                  SCAN_TILE_RESULTS=$(ECO1_TILE_RESULTS) SCAN_TOP_DB=$(ECO1_TOP_RESULTS)/6_final.odb \
                  SCAN_WORK=$(ECO1_WORK)/scan-sim \
                  XCHECK_RTL=$(ECO1_TREE)/rtl XCHECK_RUN=$(ECO1_WORK)/xcheck XCHECK_BROKEN=$(ECO1_WORK)/xcheck-selftest \
                  FLAT_WORK=$(ECO1_WORK)/flat-timing FLAT_TOP_RESULTS=$(ECO1_TOP_RESULTS) \
                  FLAT_TILE_RESULTS=$(ECO1_TILE_RESULTS) FLAT_TOP_SIGNOFF=$(BUILD)/signoff/mvpp_eco1 \
                  FLAT_TILE_SIGNOFF=$(BUILD)/signoff/mvpp_tile_eco1 \
                  IR_TILE_REPORT=$(BUILD)/signoff/mvpp_tile_eco1/report.json \
                  IR_TOP_REPORT=$(BUILD)/signoff/mvpp_eco1/report.json IR_SELFTEST=$(ECO1_WORK)/ir-sum

ECO1_VIEWS_ARGS = VIEWS_TILE_RESULTS=$(ECO1_TILE_RESULTS) VIEWS_TOP_RESULTS=$(ECO1_TOP_RESULTS) \
                  TILE_CONFIG=$(ECO1_TILE_CONFIG) TOP_CONFIG=$(ECO1_TOP_CONFIG)

# ----------------------------------------------------------------------------
# Test of the change on release 1.1's RTL
# ----------------------------------------------------------------------------

# The ECO's test case must fail on release 1.1's RTL, run with the patched
# testbench alone, and fail on the entry that the reset guards.
ECO1_OLD        = $(ECO1_WORK)/release-1.1
ECO1_OLD_CONFIG = $(ECO1_OLD)/mvpp_tile_eco1.toml

.PHONY: eco1-case-selftest

eco1-case-selftest:
	rm -rf $(ECO1_OLD)
	mkdir -p $(ECO1_OLD)/tree
	cp -r $(ECO1_FILES) $(ECO1_OLD)/tree/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_OLD)/tree < eco/eco1/tb.patch
	sed 's|build/eco1/tree/|$(ECO1_OLD)/tree/|g' designs/mvpp_tile_eco1.json > $(ECO1_OLD)/design.json
	sed -e 's|build/eco1/tree/|$(ECO1_OLD)/tree/|g' -e 's|designs/mvpp_tile_eco1.json|$(ECO1_OLD)/design.json|' \
	  $(ECO1_TILE_CONFIG) > $(ECO1_OLD_CONFIG)
	if $(SIGNOFF) run $(ECO1_OLD_CONFIG) --only coverage -j 4 --out $(ECO1_OLD)/signoff \
	     > $(ECO1_OLD)/coverage.log 2>&1; then \
	  echo "eco1-case-selftest: the case passed on release 1.1's RTL"; exit 1; \
	fi
	grep -E 'run test=reset_exchange of mvpp_tile_tb does not pass: BENCH FAIL, after: ERROR at edge [0-9]+ \([0-9]+\): (west|east) buffer' \
	  $(ECO1_OLD)/coverage.log
	@echo "eco1-case-selftest: the case failed on release 1.1's RTL as it should"

# ----------------------------------------------------------------------------
# Functional checks of the ECO release, run in CI
# ----------------------------------------------------------------------------

.PHONY: eco1-test

eco1-test:
	$(MAKE) eco1-tree
	$(SIGNOFF) run $(ECO1_TILE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_tile_eco1
	$(SIGNOFF) run $(ECO1_TOP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_top_eco1
	$(SIGNOFF) run $(ECO1_TILE_CONFIG) --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_tile_eco1
	$(SIGNOFF) run $(ECO1_TOP_CONFIG) --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_top_eco1
	$(MAKE) xcheck xcheck-selftest XCHECK_RTL=$(ECO1_TREE)/rtl XCHECK_RUN=$(ECO1_WORK)/xcheck \
	  XCHECK_BROKEN=$(ECO1_WORK)/xcheck-selftest
	$(MAKE) eco1-case-selftest
