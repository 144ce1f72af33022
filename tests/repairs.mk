# ECO 1's bench tests of the read-ahead fills, the stream goal, the receive link behind read-ahead releases and the
# crossings under a reset of one domain, at 8, 16 and 24 streams
REPAIRS := $(BUILD)/tests/repairs
REPAIRS_STREAMS := 8 16 24
REPAIRS_TESTS := fill_stream stream_goal release_burst crossing_resets
REPAIRS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
REPAIRS_ECO1_RUNS = $(shell python3 -c 'import json; print(";".join(json.load(open("eco/eco1/design.json"))["bench"]["plusargs"]))')

.PHONY: test-repairs

# Verilator sets only the top module's parameters, and the top is the bench, whose rules forbid an override of dut's.
# So each copy takes its STREAMS as the default of the design's parameter and of the bench model's constant.
# VTMP_CROSSING_TEAR builds in the bench's model of the crossing paths' spread, which reaches inside the design and
# so stays out of the sign-off's bench. The build is at -O0, as the release wait check's is.
$(REPAIRS)/streams%/obj/bench: eco1-sources
	rm -rf $(REPAIRS)/streams$*
	mkdir -p $(REPAIRS)/streams$*
	cp -r $(ECO1)/rtl $(ECO1)/tb $(REPAIRS)/streams$*/
	sed -i 's/^  parameter int STREAMS = 8$$/  parameter int STREAMS = $*/' $(REPAIRS)/streams$*/rtl/vtmp.sv
	sed -i 's/^  localparam int STREAMS = 8;$$/  localparam int STREAMS = $*;/' $(REPAIRS)/streams$*/tb/vtmp_model.sv
	grep -q '^  parameter int STREAMS = $*$$' $(REPAIRS)/streams$*/rtl/vtmp.sv
	grep -q '^  localparam int STREAMS = $*;$$' $(REPAIRS)/streams$*/tb/vtmp_model.sv
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DVTMP_CROSSING_TEAR \
	  --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	  --top-module vtmp_tb -I$(REPAIRS)/streams$*/tb --Mdir $(REPAIRS)/streams$*/obj -o bench \
	  $(MACRO_MODELS) $(CELL_MODELS) $(addprefix $(REPAIRS)/streams$*/,$(RTL) $(REPAIRS_BENCH)) \
	  > $(REPAIRS)/streams$*/build.log 2>&1 || { tail -20 $(REPAIRS)/streams$*/build.log; exit 1; }

# The new tests at each stream count, and at 8 streams every run of ECO 1's bench with the crossing model built in,
# which must pass as it does without it. Each run's verdict and figures go to the summary.
test-repairs: eco1-sources
	rm -rf $(REPAIRS)
	mkdir -p $(REPAIRS)
	$(MAKE) --no-print-directory -j1 $(foreach streams,$(REPAIRS_STREAMS),$(REPAIRS)/streams$(streams)/obj/bench)
	@for streams in $(REPAIRS_STREAMS); do \
	  for test in $(REPAIRS_TESTS); do echo "$$streams +test=$$test"; done; \
	done > $(REPAIRS)/runs.txt
	@echo "$(REPAIRS_ECO1_RUNS)" | tr ';' '\n' | sed 's/^/8 /' >> $(REPAIRS)/runs.txt
	@while read -r streams arguments; do \
	  copy=$(REPAIRS)/streams$$streams; \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  timeout 600 $$copy/obj/bench +verilator+seed+1 $$arguments +period_ns=1 < /dev/null > $$copy/run.$$name.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$copy/run.$$name.log || ! grep -q '^BENCH PASS' $$copy/run.$$name.log; then \
	    echo "FAIL streams $$streams $$name"; \
	    grep -m 5 '^BENCH FAIL' $$copy/run.$$name.log; \
	  else \
	    echo "PASS streams $$streams $$name"; \
	  fi; \
	  grep '^FIGURE' $$copy/run.$$name.log | sed 's/^/  /'; \
	done < $(REPAIRS)/runs.txt | tee $(REPAIRS)/summary.txt
	@failed=$$(grep -c '^FAIL' $(REPAIRS)/summary.txt); \
	echo "test-repairs: $$failed of $$(wc -l < $(REPAIRS)/runs.txt) runs fail"; \
	[ $$failed -eq 0 ]
