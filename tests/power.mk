# ============================================================================
# power.mk
# Static IR drop of both levels together
# ============================================================================

IR_LIMIT       ?= 3.0
IR_TILE_REPORT ?= $(BUILD)/signoff/mvpp_tile/report.json
IR_TOP_REPORT  ?= $(BUILD)/signoff/mvpp/report.json
IR_SELFTEST     = $(BUILD)/ir-sum

.PHONY: ir-sum ir-sum-selftest

ir-sum:
	$(PYTHON) scripts/check_ir_sum.py $(IR_LIMIT) $(IR_TILE_REPORT) $(IR_TOP_REPORT)

# The check must fail on a top whose drop is raised to 2.95%, and on a
# report without the ir check.
ir-sum-selftest:
	mkdir -p $(IR_SELFTEST)
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  r["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 2.95; \
	  json.dump(r, open(sys.argv[2], "w"))' $(IR_TOP_REPORT) $(IR_SELFTEST)/high.json
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["ir"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(IR_TOP_REPORT) $(IR_SELFTEST)/missing.json
	if $(PYTHON) scripts/check_ir_sum.py $(IR_LIMIT) $(IR_TILE_REPORT) $(IR_SELFTEST)/high.json \
	     > $(IR_SELFTEST)/high.log; then \
	  echo "check_ir_sum passed a drop over the limit"; exit 1; \
	fi
	grep -q "^FAIL  ir sum .* 2.950%" $(IR_SELFTEST)/high.log
	if $(PYTHON) scripts/check_ir_sum.py $(IR_LIMIT) $(IR_TILE_REPORT) $(IR_SELFTEST)/missing.json \
	     > $(IR_SELFTEST)/missing.log; then \
	  echo "check_ir_sum passed a report without the ir check"; exit 1; \
	fi
	grep -q "^FAIL  ir sum  cannot read" $(IR_SELFTEST)/missing.log
	@echo "ir-sum-selftest: the high drop and the missing check failed as they should"
