# The bench's check of read-ahead hits, against a read-ahead buffer that hits entries of windows that do not hold the line
WINDOW_CHECK := $(BUILD)/tests/window_check
WINDOW_CHECK_PATCH := tests/cases/readahead_hit_outside_window.patch
WINDOW_CHECK_MESSAGE := hit in the read-ahead buffer

.PHONY: test-window-check

# Built at -O0 outside the sign-off, as the release wait check's copy is
test-window-check:
	rm -rf $(WINDOW_CHECK)
	mkdir -p $(WINDOW_CHECK)
	cp -r rtl tb $(WINDOW_CHECK)/
	patch -d $(WINDOW_CHECK) -p1 --no-backup-if-mismatch < $(WINDOW_CHECK_PATCH)
	$(call release_wait_build,$(WINDOW_CHECK))
	timeout 300 $(WINDOW_CHECK)/obj/bench +verilator+seed+1 +test=readahead +seed=1 +period_ns=1 > $(WINDOW_CHECK)/run.log 2>&1 || true
	grep -q '^BENCH FAIL' $(WINDOW_CHECK)/run.log
	grep -m 1 '$(WINDOW_CHECK_MESSAGE)' $(WINDOW_CHECK)/run.log
	@echo "test-window-check: the bench fails a hit that no order of the pseudo-channels explains, as it must"
