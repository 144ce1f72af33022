# The bench's check of release waits under load, against a scheduler that releases late
RELEASE_WAIT := $(BUILD)/tests/release_wait
RELEASE_WAIT_PATCH := tests/cases/release_scheduler_slow.patch
RELEASE_WAIT_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RELEASE_WAIT_MESSAGE := released [0-9]+ cycles after the advance beat that made it due

.PHONY: test-release-wait

# Verilator build of one copy of the RTL and bench, as the sign-off bench builds it.
# Compile at -O0, because the bench's test sequence is one coroutine of about 150,000
# lines that takes the compiler over half an hour at -O1.
define release_wait_build
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
  --top-module vtmp_tb -I$(1)/tb --Mdir $(1)/obj -o bench \
  $(MACRO_MODELS) $(CELL_MODELS) $(addprefix $(1)/,$(RTL) $(RELEASE_WAIT_BENCH)) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Every run of design.json with a 1 ns clock period, one log per run
define release_wait_runs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
  | while read -r arguments; do \
    name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
    timeout 300 $(1)/obj/bench +verilator+seed+1 $$arguments +period_ns=1 > $(1)/run.$$name.log 2>&1; \
    echo "$$name"; \
  done > $(1)/runs.txt
endef

test-release-wait:
	rm -rf $(RELEASE_WAIT)
	mkdir -p $(RELEASE_WAIT)/reference $(RELEASE_WAIT)/patched
	cp -r rtl tb $(RELEASE_WAIT)/reference/
	cp -r rtl tb $(RELEASE_WAIT)/patched/
	patch -d $(RELEASE_WAIT)/patched -p1 --no-backup-if-mismatch < $(RELEASE_WAIT_PATCH)

	# Release as it stands: every run passes
	$(call release_wait_build,$(RELEASE_WAIT)/reference)
	$(call release_wait_runs,$(RELEASE_WAIT)/reference)
	@failed=0; \
	while read -r name; do \
	  if ! grep -q '^BENCH PASS' $(RELEASE_WAIT)/reference/run.$$name.log; then \
	    echo "release-wait: reference $$name does not pass"; \
	    grep -m 3 '^BENCH FAIL' $(RELEASE_WAIT)/reference/run.$$name.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(RELEASE_WAIT)/reference/runs.txt; \
	if [ $$failed -gt 0 ]; then echo "test-release-wait: $$failed runs fail without the patch"; exit 1; fi; \
	echo "release-wait: every run passes without the patch"

	# Patched scheduler: the wait check must fail, and no other check before it
	$(call release_wait_build,$(RELEASE_WAIT)/patched)
	$(call release_wait_runs,$(RELEASE_WAIT)/patched)
	@runs=0; caught=0; other=0; \
	while read -r name; do \
	  log=$(RELEASE_WAIT)/patched/run.$$name.log; \
	  runs=$$((runs + 1)); \
	  first=$$(grep -m 1 '^BENCH FAIL cycle' $$log); \
	  reads=$$(grep -cE "^BENCH FAIL cycle [0-9]+: read [0-9]+ $(RELEASE_WAIT_MESSAGE)" $$log); \
	  later=$$(grep '^BENCH FAIL cycle' $$log | grep -cvE "$(RELEASE_WAIT_MESSAGE)"); \
	  if ! grep -qE '^BENCH (PASS|FAIL [0-9]+ errors|FAIL stopping)' $$log; then \
	    echo "release-wait: $$name ended without a verdict"; \
	    other=$$((other + 1)); \
	  elif [ -n "$$first" ] && ! echo "$$first" | grep -qE "$(RELEASE_WAIT_MESSAGE)"; then \
	    echo "release-wait: $$name fails another check first: $$first"; \
	    other=$$((other + 1)); \
	  elif [ $$reads -gt 0 ]; then \
	    echo "release-wait: $$name fails the wait check for $$reads reads, then $$later other checks"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "release-wait: $$name passes"; \
	  fi; \
	done < $(RELEASE_WAIT)/patched/runs.txt; \
	echo "release-wait: the wait check fails in $$caught of $$runs runs with the patch"; \
	if [ $$caught -eq 0 ] || [ $$other -gt 0 ]; then echo "test-release-wait: FAIL"; exit 1; fi; \
	echo "test-release-wait: the wait check catches the late scheduler before any other check, as it must"
