# ============================================================================
# test.mk
# Reference model, generated cases and testbench checks
# ============================================================================

PYTHON          ?= python3
CASES_FRESH     := build/verification2/cases
EVALUATORS1_RUN ?= build/verification/ev1
XCHECK_RTL      ?= rtl
XCHECK_RUN      := build/verification2/xcheck
XCHECK_BROKEN   := build/verification2/xcheck-selftest
SHIFT_RUN       := build/verification2/shift-entry
SHIFT_BROKEN    := build/verification2/shift-entry-selftest
SHIFT_SEEDS     ?= 1 2 3 4

.PHONY: model cases cases-check evaluators1 xcheck xcheck-selftest shift-entry shift-entry-selftest

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases
	$(PYTHON) tests/make_tile_cases.py --out tests/cases/tile

# The committed generated cases must equal what the generator writes now
cases-check:
	rm -rf $(CASES_FRESH)
	$(PYTHON) model/make_cases.py --out $(CASES_FRESH)
	diff <(cd tests/cases && ls *.hex) <(cd $(CASES_FRESH) && ls *.hex)
	for file in $(CASES_FRESH)/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	$(PYTHON) tests/make_tile_cases.py --out $(CASES_FRESH)/tile
	diff <(cd tests/cases/tile && ls *.hex) <(cd $(CASES_FRESH)/tile && ls *.hex)
	for file in $(CASES_FRESH)/tile/*.hex; do cmp $$file tests/cases/tile/$$(basename $$file) || exit 1; done

# Every bench run on a copy of the RTL with one evaluator a tile
evaluators1:
	PYTHON=$(PYTHON) bash tests/evaluators1.sh $(EVALUATORS1_RUN)

# Four-state run in Icarus: no unknown output after reset
xcheck:
	PYTHON=$(PYTHON) bash scripts/xcheck.sh $(XCHECK_RTL) $(XCHECK_RUN)

# The same run on a copy whose output FIFO has lost its reset must report
# an unknown vec_tvalid
xcheck-selftest:
	rm -rf $(XCHECK_BROKEN)
	mkdir -p $(XCHECK_BROKEN)/rtl
	cp $(XCHECK_RTL)/*.sv $(XCHECK_BROKEN)/rtl/
	sed -i "/fifo_valid <= '0;/d" $(XCHECK_BROKEN)/rtl/mvpp_streamer.sv
	test "$$(diff $(XCHECK_RTL)/mvpp_streamer.sv $(XCHECK_BROKEN)/rtl/mvpp_streamer.sv | grep -c '^<')" = 1
	if PYTHON=$(PYTHON) bash scripts/xcheck.sh $(XCHECK_BROKEN)/rtl $(XCHECK_BROKEN)/run \
	     > $(XCHECK_BROKEN)/xcheck.log 2>&1; then \
	  echo "xcheck-selftest: the broken copy passed"; exit 1; fi
	grep -q 'vec_tvalid is' $(XCHECK_BROKEN)/run/run.log
	@echo "xcheck-selftest: the broken copy failed on vec_tvalid as it should"

# Shift mode entered while a band relaxes, then a reset and two checked
# bands, at both EVALUATORS values
shift-entry:
	SEEDS="$(SHIFT_SEEDS)" PYTHON=$(PYTHON) bash tests/shift_entry.sh 1 $(SHIFT_RUN)/evaluators1
	SEEDS="$(SHIFT_SEEDS)" PYTHON=$(PYTHON) bash tests/shift_entry.sh 2 $(SHIFT_RUN)/evaluators2

# The same trials on a copy whose latency check is no longer held in reset
# in scan mode must stop on that check
shift-entry-selftest:
	rm -rf $(SHIFT_BROKEN)
	mkdir -p $(SHIFT_BROKEN)/rtl
	cp rtl/*.sv $(SHIFT_BROKEN)/rtl/
	sed -i '/u_latency_check (/,/);/ s/(core_reset_n & ~scan_mode),/(core_reset_n),/' $(SHIFT_BROKEN)/rtl/mvpp.sv
	test "$$(diff rtl/mvpp.sv $(SHIFT_BROKEN)/rtl/mvpp.sv | grep -c '^<')" = 1
	if SEEDS="$(SHIFT_SEEDS)" PYTHON=$(PYTHON) bash tests/shift_entry.sh 1 $(SHIFT_BROKEN)/run $(SHIFT_BROKEN)/rtl \
	     > $(SHIFT_BROKEN)/shift-entry.log 2>&1; then \
	  echo "shift-entry-selftest: the broken copy passed"; exit 1; fi
	grep -h -m1 'read to capture above 14 cycles' $(SHIFT_BROKEN)/run/seed*.log
	@echo "shift-entry-selftest: the broken copy stopped on the latency check as it should"

# The sign-off recipe of bench comes from the top Makefile
bench: model cases-check evaluators1
