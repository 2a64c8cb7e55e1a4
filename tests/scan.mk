# ============================================================================
# scan.mk
# Scan shift simulation through every chain
# ============================================================================

PYTHON            ?= python3
SCAN_WORK         ?= build/scan-sim
SCAN_BROKEN       := $(SCAN_WORK)/selftest
SCAN_TILE_RESULTS ?= build/tile-flow/results/ihp-sg13g2/mvpp_tile/base
SCAN_LIBERTY      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: scan-shift scan-shift-selftest scan-shift-top scan-shift-top-selftest

# Newest database from placement on
SCAN_STAGES        = 3_place 4_cts 5_route 6_final
SCAN_TILE_DB      ?= $(firstword $(shell ls -t $(SCAN_STAGES:%=$(SCAN_TILE_RESULTS)/%.odb) 2>/dev/null))

# Shift mode: scan mode and enable high, reset released, the tile's own
# clock line toggling and every other input unknown
SCAN_TILE = $(PYTHON) scripts/scan_shift.py --top mvpp_tile --liberty $(SCAN_LIBERTY) \
              --clock 'west_clock[0]' --hold west_scan_mode=1 --hold west_scan_enable=1 \
              --hold west_reset_n=1

# ----------------------------------------------------------------------------
# Every chain of the tile's latest database
# ----------------------------------------------------------------------------

scan-shift:
	@test -n "$(SCAN_TILE_DB)" || { echo "scan-shift: no placed database in $(SCAN_TILE_RESULTS)"; exit 1; }
	$(SCAN_TILE) --database $(SCAN_TILE_DB) --flow-chains $(SCAN_TILE_RESULTS)/mvpp_tile.chains \
	  --work $(SCAN_WORK)/tile

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The middle or first cell of a chain that a run in $(SCAN_WORK)/LEVEL traced
SCAN_MIDDLE  = awk '$$1 == "$(1)" { print $$(4 + int($$3 / 2)) }' $(SCAN_WORK)/$(2)/chains.txt
SCAN_FIRST   = awk '$$1 == "$(1)" { print $$4 }' $(SCAN_WORK)/$(2)/chains.txt

# The netlist with pin PIN of cell CELL moved to net NET, or left open
# when NET is empty
SCAN_SET_PIN = awk 'index($$0, " \\" ENVIRON["CELL"] "  (") { found = 1 } \
                 found && !done && index($$0, "." ENVIRON["PIN"] "(") { \
                   sub("\\." ENVIRON["PIN"] "\\([^)]*\\)", "." ENVIRON["PIN"] "(" ENVIRON["NET"] ")"); done = 1 } \
                 { print }'

# The netlist that scan-shift passed, with the middle cell of chain 0 cut
# from the scan enable and the middle cell of chain 1 from its scan data,
# must fail on both: unknown bits out of chain 0, and chain 1 ending early
# with the rest of its cells on no chain.
scan-shift-selftest: scan-shift
	rm -rf $(SCAN_BROKEN)
	mkdir -p $(SCAN_BROKEN)
	enable_cell=$$($(call SCAN_MIDDLE,west_scan_in[0],tile)); \
	data_cell=$$($(call SCAN_MIDDLE,west_scan_in[1],tile)); \
	test -n "$$enable_cell" && test -n "$$data_cell" || exit 1; \
	CELL="$$enable_cell" PIN=SCE NET= $(SCAN_SET_PIN) $(SCAN_WORK)/tile/mvpp_tile.v | \
	  CELL="$$data_cell" PIN=SCD NET= $(SCAN_SET_PIN) > $(SCAN_BROKEN)/mvpp_tile.v
	test "$$(diff $(SCAN_WORK)/tile/mvpp_tile.v $(SCAN_BROKEN)/mvpp_tile.v | grep -c '^<')" = 2
	if $(SCAN_TILE) --netlist $(SCAN_BROKEN)/mvpp_tile.v --work $(SCAN_BROKEN) \
	     > $(SCAN_BROKEN)/scan_shift.log 2>&1; then \
	  echo "scan-shift-selftest: the broken netlist passed"; exit 1; fi
	grep -E '^chain west_scan_in\[0\] .* [1-9][0-9]* unknown' $(SCAN_BROKEN)/scan_shift.log
	grep -E '^fault: west_scan_in\[1\]: ends after [0-9]+ scan cells' $(SCAN_BROKEN)/scan_shift.log
	grep -E '^fault: [0-9]+ scan cells are on no chain' $(SCAN_BROKEN)/scan_shift.log
	test "$$(grep -c 'bits out as shifted in' $(SCAN_BROKEN)/scan_shift.log)" = 12
	@echo "scan-shift-selftest: both broken chains failed as they should"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

SCAN_TOP_RESULTS ?= build/top-flow/results/ihp-sg13g2/mvpp/base
# The routed top is the electrical ECO variant; before it exists, the
# newest base stage
SCAN_TOP_ECO_DB   = $(wildcard $(SCAN_TOP_RESULTS)/../final/6_final.odb)
SCAN_TOP_DB      ?= $(firstword $(SCAN_TOP_ECO_DB) $(shell ls -t $(SCAN_STAGES:%=$(SCAN_TOP_RESULTS)/%.odb) 2>/dev/null))
SCAN_TOP_BROKEN  := $(SCAN_WORK)/top-selftest
SCAN_SRAM         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SCAN_SRAMS        = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                    RM_IHPSG13_1P_256x32_c2_bm_bist

# One scan clock drives both clk and pclk, as a tester does in shift mode.
# The tiles are simulated as the netlist that scan-shift wrote, so the
# top's chains 4 to 11 run through all four of them.
SCAN_TOP = $(PYTHON) scripts/scan_shift.py --top mvpp --liberty $(SCAN_LIBERTY) \
             --clock clk --clock pclk --hold scan_mode=1 --hold scan_en=1 \
             --hold rst_n=1 --hold presetn=1 --submodule $(SCAN_WORK)/tile/mvpp_tile.v \
             $(foreach sram,$(SCAN_SRAMS),--macro-model $(SCAN_SRAM)/verilog/$(sram).v \
               --macro-liberty $(SCAN_SRAM)/lib/$(sram)_typ_1p20V_25C.lib) \
             --macro-model $(SCAN_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Chains 0 to 3 are held to the top's stitching, 4 to 11 to the tile's.
scan-shift-top: scan-shift
	@test -n "$(SCAN_TOP_DB)" || { echo "scan-shift-top: no placed database in $(SCAN_TOP_RESULTS)"; exit 1; }
	$(SCAN_TOP) --database $(SCAN_TOP_DB) --flow-chains $(SCAN_TOP_RESULTS)/mvpp.chains \
	  --submodule-chains $(SCAN_TILE_RESULTS)/mvpp_tile.chains --work $(SCAN_WORK)/top

# The netlist that scan-shift-top passed, with the middle cell of chain 2
# cut from the scan enable and the first cell of chain 3, a falling-edge
# SRAM input register, clocked on the rising edge of clk, must fail on
# both: unknown bits out of chain 2, and chain 3 shifting as one cell fewer
# with no unknown bit. The chains' structure is left intact, so only the
# simulation can fail.
scan-shift-top-selftest: scan-shift-top
	rm -rf $(SCAN_TOP_BROKEN)
	mkdir -p $(SCAN_TOP_BROKEN)
	enable_cell=$$($(call SCAN_MIDDLE,scan_in[2],top)); \
	edge_cell=$$($(call SCAN_FIRST,scan_in[3],top)); \
	test -n "$$enable_cell" && test -n "$$edge_cell" || exit 1; \
	CELL="$$enable_cell" PIN=SCE NET= $(SCAN_SET_PIN) $(SCAN_WORK)/top/mvpp.v | \
	  CELL="$$edge_cell" PIN=CLK NET=clk $(SCAN_SET_PIN) > $(SCAN_TOP_BROKEN)/mvpp.v
	test "$$(diff $(SCAN_WORK)/top/mvpp.v $(SCAN_TOP_BROKEN)/mvpp.v | grep -c '^<')" = 2
	if $(SCAN_TOP) --netlist $(SCAN_TOP_BROKEN)/mvpp.v --work $(SCAN_TOP_BROKEN) \
	     > $(SCAN_TOP_BROKEN)/scan_shift.log 2>&1; then \
	  echo "scan-shift-top-selftest: the broken netlist passed"; exit 1; fi
	grep -E '^chain scan_in\[2\] .* [1-9][0-9]* unknown' $(SCAN_TOP_BROKEN)/scan_shift.log
	grep -E '^chain scan_in\[3\] .* bits wrong, 0 unknown' $(SCAN_TOP_BROKEN)/scan_shift.log
	shorter=$$(awk '$$1 == "scan_in[3]" { print $$3 - 1 }' $(SCAN_WORK)/top/chains.txt); \
	grep -E "^chain scan_in\[3\] -> scan_out\[3\] shifts as $$shorter cells$$" $(SCAN_TOP_BROKEN)/scan_shift.log
	test "$$(grep -c '^fault:' $(SCAN_TOP_BROKEN)/scan_shift.log)" = 0
	test "$$(grep -c 'bits out as shifted in' $(SCAN_TOP_BROKEN)/scan_shift.log)" = 10
	@echo "scan-shift-top-selftest: both broken chains failed as they should"
