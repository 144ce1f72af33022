# Murphi models of the message protocol and the release pipeline (rumur)
SHELL := /bin/bash
BUILD := $(abspath $(CURDIR)/../build/model)
CASES := $(abspath $(CURDIR)/../tests/cases/model_broken_variants.txt)
THREADS ?= 4
LIMIT ?= 300

CPP := cpp -x c -P -traditional-cpp -undef -nostdinc
RUMUR := rumur --threads $(THREADS) --value-type int16_t --pack-state off --deadlock-detection stuck
CC := cc -O2 -mcx16

# name, source and switches of every configuration that must pass, for
# release 1.0 and for release 1.1 with the pending read-ahead hit
RELEASE_1_0 := protocol_timing protocol_queues protocol_readahead release_allocation release_latency
RELEASE_1_1 := protocol_pending_hit protocol_pending_rings release_pending_hit
CONFIGS := $(RELEASE_1_0) $(RELEASE_1_1)

protocol_timing_SOURCE := protocol.m
protocol_timing_DEFINES := -DRINGS=2 -DSLOTS=1 -DREADAHEAD=0 -DLINES=2
protocol_queues_SOURCE := protocol.m
protocol_queues_DEFINES := -DRINGS=2 -DSLOTS=1 -DREADAHEAD=0 -DLINES=2 -DINGRESS=2 -DNO_RESET
protocol_readahead_SOURCE := protocol.m
protocol_readahead_DEFINES := -DRINGS=1 -DSLOTS=1 -DAHEAD_GAP=0 -DLAG_GAP=0
release_allocation_SOURCE := release_pipeline.m
release_allocation_DEFINES := -DSLOTS=2 -DSECOND_SLOTS=2 -DCREDITS=2 -DAHEAD_GAP=0 -DSPAN=4
release_latency_SOURCE := release_pipeline.m
release_latency_DEFINES := -DSLOTS=2 -DSECOND_SLOTS=1 -DCREDITS=4
protocol_pending_hit_SOURCE := protocol.m
protocol_pending_hit_DEFINES := -DRINGS=1 -DSLOTS=1 -DAHEAD_GAP=0 -DLAG_GAP=0 -DPENDING_HIT
protocol_pending_rings_SOURCE := protocol.m
protocol_pending_rings_DEFINES := -DRINGS=2 -DSLOTS=1 -DAHEAD_GAP=0 -DLAG_GAP=0 -DNO_RESET -DPENDING_HIT
release_pending_hit_SOURCE := release_pipeline.m
release_pending_hit_DEFINES := -DSLOTS=2 -DSECOND_SLOTS=1 -DCREDITS=4 -DNO_LAPS -DPENDING_HIT

.PHONY: all release-1.0 release-1.1 broken clean $(CONFIGS)

all: $(CONFIGS) broken

release-1.0: $(RELEASE_1_0)

release-1.1: $(RELEASE_1_1)

# A run passes only when the verifier finishes inside LIMIT seconds and
# reports no error.
$(CONFIGS):
	@mkdir -p $(BUILD)
	$(CPP) $($@_DEFINES) $($@_SOURCE) > $(BUILD)/$@.m
	$(RUMUR) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$@.log | tail -1; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log

# Every deliberately broken variant must make its model fail with the
# expected message, or the checks are not seeing that fault.
broken:
	@mkdir -p $(BUILD)
	@failures=0; \
	while IFS='|' read -r name source defines message; do \
	  case "$$name" in ''|\#*) continue;; esac; \
	  name=$$(echo $$name); source=$$(echo $$source); message=$$(echo $$message); \
	  $(CPP) $$defines $$source > $(BUILD)/$$name.m && \
	  $(RUMUR) --quiet --output $(BUILD)/$$name.c $(BUILD)/$$name.m && \
	  $(CC) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "error(s) found" $(BUILD)/$$name.log && grep -qF "$$message" $(BUILD)/$$name.log; then \
	    echo "$$name: fails as expected ($$message)"; \
	  else \
	    echo "$$name: did not fail with '$$message'"; failures=$$((failures + 1)); \
	  fi; \
	done < $(CASES); \
	test $$failures -eq 0

clean:
	rm -rf $(BUILD)
