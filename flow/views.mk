# ============================================================================
# views.mk
# Hand-off views of both levels and their check
# ============================================================================

VIEWS_OUT          ?= $(BUILD)/views
VIEWS_WORK         ?= $(BUILD)/views-work
VIEWS_THREADS      ?= 4

VIEWS_TILE_CONFIG  ?= $(TILE_CONFIG)
VIEWS_TOP_CONFIG   ?= $(TOP_CONFIG)
VIEWS_TILE_RESULTS ?= $(TILE_FINAL)

# The top's final database is the variant that its sign-off configuration
# names as top_results.
VIEWS_TOP_RESULTS  ?= $(shell sed -n 's/^top_results *= *"\(.*\)"/\1/p' $(VIEWS_TOP_CONFIG))

.PHONY: views views-tile views-top views-check views-check-selftest

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------

VIEWS_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist

# Sign-off's corner of each view, which names its SPEF
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_fast = fast_1p32V_m40C

# The kit characterizes its SRAMs' fast corner at -55 C only.
VIEWS_LIBS_slow_tile = $(VIEWS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_LIBS_fast_tile = $(VIEWS_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_LIBS_slow_top  = $(VIEWS_LIBS_slow_tile) $(VIEWS_OUT)/mvpp_tile_slow.lib \
                       $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM)/$(sram)_slow_1p08V_125C.lib)
VIEWS_LIBS_fast_top  = $(VIEWS_LIBS_fast_tile) $(VIEWS_OUT)/mvpp_tile_fast.lib \
                       $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM)/$(sram)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The timing models are written from the flow's constraints (scan enable
# free, so that the shift paths have arcs too), the SDC views from
# sign-off's modes.
VIEWS_DESIGN_tile = mvpp_tile
VIEWS_FINAL_tile  = $(VIEWS_TILE_RESULTS)/6_final.odb
VIEWS_GDS_tile   ?= $(VIEWS_TILE_RESULTS)/6_final.gds
VIEWS_PINS_tile  ?= $(VIEWS_TILE_RESULTS)/mvpp_tile.pins
VIEWS_RUN_tile    = $(SIGNOFF) run $(VIEWS_TILE_CONFIG) --only parasitics -j $(VIEWS_THREADS)
VIEWS_MODEL_tile  = constraints/tile/mvpp_tile_flow.sdc
VIEWS_func_tile   = constraints/tile/mvpp_tile_func.sdc
VIEWS_shift_tile  = constraints/tile/mvpp_tile_shift.sdc

# The top's pin order is written from its database.
VIEWS_DESIGN_top  = mvpp
VIEWS_FINAL_top   = $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_GDS_top    ?= $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_PINS_top   ?=
VIEWS_RUN_top     = $(SIGNOFF) run $(VIEWS_TOP_CONFIG) --only parasitics -j $(VIEWS_THREADS) \
                    -D top_results=$(VIEWS_TOP_RESULTS)
VIEWS_MODEL_top   = flow/top/mvpp_flow.sdc
VIEWS_func_top    = constraints/top/mvpp_func.sdc
VIEWS_shift_top   = constraints/top/mvpp_shift.sdc

# Sign-off extracts its own copy of the final database, in which it has
# renamed the tree builder's escaped names, and its SPEF holds those names.
# Every view but the GDS is therefore written from that copy. Another
# extraction may be given as VIEWS_SPEF_<level>, with its database as
# VIEWS_DB_<level>.
VIEWS_SPEF_tile  ?=
VIEWS_SPEF_top   ?=
VIEWS_PARASITICS  = $(or $(VIEWS_SPEF_$(1)),$(VIEWS_WORK)/$(1)-signoff/parasitics)
VIEWS_DB_tile    ?= $(VIEWS_WORK)/tile-signoff/layout/final.odb
VIEWS_DB_top     ?= $(VIEWS_WORK)/top-signoff/layout/final.odb

VIEWS_SESSION = VIEW_DESIGN=$(VIEWS_DESIGN_$(1)) VIEW_DB=$(VIEWS_DB_$(1)) \
                VIEW_OUT=$(VIEWS_OUT) VIEW_WORK=$(VIEWS_WORK)/$(1) \
                VIEW_LIBS_slow="$(VIEWS_LIBS_slow_$(1))" VIEW_LIBS_fast="$(VIEWS_LIBS_fast_$(1))" \
                VIEW_SPEF_slow=$(call VIEWS_PARASITICS,$(1))/$(VIEWS_CORNER_slow).spef \
                VIEW_SPEF_fast=$(call VIEWS_PARASITICS,$(1))/$(VIEWS_CORNER_fast).spef \
                MVPP_CONSTRAINTS=$(abspath constraints/top) \
                openroad -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl

# A timing model of one corner, or the SDC of one mode, each in a session of
# its own
VIEWS_MODEL = VIEW_STEP=model VIEW_CORNERS=$(2) VIEW_SDC="$(VIEWS_MODEL_$(1))" \
                $(call VIEWS_SESSION,$(1)) > $(VIEWS_WORK)/$(1)/model_$(2).log 2>&1 || \
                { echo "views-$(1): no $(2) model, see $(VIEWS_WORK)/$(1)/model_$(2).log"; exit 1; }

VIEWS_SDC   = VIEW_STEP=sdc VIEW_CORNERS="slow fast" VIEW_MODE=$(2) VIEW_SDC="$(VIEWS_$(2)_$(1))" \
                $(call VIEWS_SESSION,$(1)) > $(VIEWS_WORK)/$(1)/sdc_$(2).log 2>&1 || \
                { echo "views-$(1): no $(2) SDC, see $(VIEWS_WORK)/$(1)/sdc_$(2).log"; exit 1; }

VIEWS_FILES = .lef .v .pins .gds _slow.spef _fast.spef
VIEWS_VIEWS = _slow.lib _fast.lib _func.sdc _shift.sdc

# Every view of a level: sign-off's extraction, the models and SDCs, then
# the abstract, netlist and pin order from one session, and the copies. The
# old views are removed first, and each must exist afterwards.
define VIEWS_LEVEL
$(if $(VIEWS_SPEF_$(1)),,@test -s $(VIEWS_FINAL_$(1)) || { echo "views-$(1): no final database $(VIEWS_FINAL_$(1))"; exit 1; })
mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)/$(1)
$(if $(VIEWS_SPEF_$(1)),,$(VIEWS_RUN_$(1)) --out $(VIEWS_WORK)/$(1)-signoff)
test -s $(VIEWS_DB_$(1))
for corner in $(VIEWS_CORNER_slow) $(VIEWS_CORNER_fast); do \
  test -s $(call VIEWS_PARASITICS,$(1))/$$corner.spef || \
    { echo "views-$(1): sign-off left no $$corner.spef"; exit 1; }; \
done
rm -f $(addprefix $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1)),$(VIEWS_FILES) $(VIEWS_VIEWS))
$(call VIEWS_MODEL,$(1),slow)
$(call VIEWS_MODEL,$(1),fast)
$(call VIEWS_SDC,$(1),func)
$(call VIEWS_SDC,$(1),shift)
VIEW_STEP=layout VIEW_CORNERS=slow $(if $(VIEWS_PINS_$(1)),,VIEW_PINS=$(VIEWS_OUT)/$(VIEWS_DESIGN_$(1)).pins) \
  $(call VIEWS_SESSION,$(1)) > $(VIEWS_WORK)/$(1)/layout.log 2>&1 || \
  { echo "views-$(1): the layout session failed, see $(VIEWS_WORK)/$(1)/layout.log"; exit 1; }
$(if $(VIEWS_PINS_$(1)),cp $(VIEWS_PINS_$(1)) $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1)).pins)
cp $(VIEWS_GDS_$(1)) $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1)).gds
cp $(call VIEWS_PARASITICS,$(1))/$(VIEWS_CORNER_slow).spef $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1))_slow.spef
cp $(call VIEWS_PARASITICS,$(1))/$(VIEWS_CORNER_fast).spef $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1))_fast.spef
for suffix in $(VIEWS_FILES) $(VIEWS_VIEWS); do \
  test -s $(VIEWS_OUT)/$(VIEWS_DESIGN_$(1))$$suffix || \
    { echo "views-$(1): no $(VIEWS_DESIGN_$(1))$$suffix"; exit 1; }; \
done
endef

views-tile:
	$(call VIEWS_LEVEL,tile)

views-top:
	$(call VIEWS_LEVEL,top)

# The top's models take the tile's from the same folder, so the tile goes
# first.
views:
	$(MAKE) views-tile
	$(MAKE) views-top

# ----------------------------------------------------------------------------
# Check of the views against each other
# ----------------------------------------------------------------------------

VIEWS_CHECK       = $(PYTHON) scripts/check_views.py --work $(VIEWS_WORK)/check

# The tile's links are held to the budgets of its sign-off configuration.
# Its scan ports are left out: the model holds scan mode at 0, and the
# chains only pass through.
VIEWS_CHECK_tile  = $(VIEWS_CHECK) --design mvpp_tile --targets flow/tile/targets.tcl \
                    --libraries $(VIEWS_LIBS_slow_tile) --budgets $(VIEWS_TILE_CONFIG) --allow $(VIEWS_TILE_CONFIG) \
                    --skip 'west_scan_*' 'east_scan_*'

# The top's stream and APB ports are held to the specification's budgets.
VIEWS_CHECK_top   = $(VIEWS_CHECK) --design mvpp --targets flow/top/targets.tcl \
                    --libraries $(VIEWS_LIBS_slow_top) --budgets signoff/mvpp.limits.toml --allow $(VIEWS_TOP_CONFIG)

views-check-%:
	$(VIEWS_CHECK_$*) --views $(VIEWS_OUT)

# Both levels are checked before the verdict.
views-check:
	status=0; \
	$(MAKE) --no-print-directory views-check-tile || status=1; \
	$(MAKE) --no-print-directory views-check-top || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test of the check
# ----------------------------------------------------------------------------

# Each case is a copy of the level's views with one fault, made by
# tests/cases/views_faults.py, and the check must fail on it with the line
# given. The views as built must pass first, so that each failure comes
# from its fault.
VIEWS_SELFTEST = $(VIEWS_WORK)/selftest

VIEWS_CASES_tile = \
  "rename west_lane[5]|^      west_lane\[5\]_renamed is in the LEF and not in the slow Liberty" \
  "move east_clock[0]|^      east_clock\[0\] is on the south edge" \
  "late-arc west_lane[5]|^      west_lane\[5\] setup at slow" \
  "missing _fast.spef|^FAIL  files"

VIEWS_CASES_top = \
  "rename cand_tdata[0]|^      cand_tdata\[0\]_renamed is in the LEF and not in the slow Liberty" \
  "move cand_tdata[0]|^      cand_tdata\[0\] is on the south edge, not on the notch edge" \
  "late-arc cand_tdata[0]|^      cand_tdata\[0\] setup at slow" \
  "obstruct notch|^      obstruction: TopMetal2 .* covers the notch" \
  "missing _fast.lib|^FAIL  files"

views-check-selftest-%:
	rm -rf $(VIEWS_SELFTEST)/$*
	mkdir -p $(VIEWS_SELFTEST)/$*
	$(VIEWS_CHECK_$*) --views $(VIEWS_OUT) > $(VIEWS_SELFTEST)/$*/good.log 2>&1 || \
	  { echo "views-check-selftest-$*: the views as built fail, see $(VIEWS_SELFTEST)/$*/good.log"; exit 1; }
	for entry in $(VIEWS_CASES_$*); do \
	  fault=$${entry%%|*}; line=$${entry#*|}; name=$${fault%% *}; \
	  $(PYTHON) tests/cases/views_faults.py $${fault%% *} $(VIEWS_OUT) $(VIEWS_DESIGN_$*) \
	    $(VIEWS_SELFTEST)/$*/$$name "$${fault#* }" || exit 1; \
	  if $(VIEWS_CHECK_$*) --views $(VIEWS_SELFTEST)/$*/$$name > $(VIEWS_SELFTEST)/$*/$$name.log 2>&1; then \
	    echo "views-check-selftest-$*: the $$fault fault passed"; exit 1; \
	  fi; \
	  grep -q -E "$$line" $(VIEWS_SELFTEST)/$*/$$name.log || \
	    { echo "views-check-selftest-$*: $$fault failed without '$$line'"; exit 1; }; \
	  echo "views-check-selftest-$*: $$fault failed as it should"; \
	done

views-check-selftest:
	status=0; \
	$(MAKE) --no-print-directory views-check-selftest-tile || status=1; \
	$(MAKE) --no-print-directory views-check-selftest-top || status=1; \
	exit $$status
