# simulator of the project's own benches, which appends the bench's file list,
# its top and its plusargs. RXB_LOOKAHEAD_SWEEP adds the bucket turn bench's
# runs at LOOKAHEAD 1, which a netlist without parameters can't take
BENCH_SIMULATOR = poppy sim --threads 2 --timescale 1ns/1ps -DMACRO_CLOCK_CHECK -DRXB_LOOKAHEAD_SWEEP
PROJECT_BENCHES ?= rxb_head_queue_tb rxb_scan_shift_tb rxb_dispatch_idle_tb rxb_bucket_turn_tb rxb_config_copy_tb
PROJECT_BENCH_DIR = build/benches$(GRADE_SUFFIX)
PROJECT_BENCH_ARGS = +seed=1 +period_ns=$(shell awk 'BEGIN { printf "%.3f", $(RXB_PERIOD_PS) / 1000 }')

.PHONY: project-benches

# the project's own benches, each of which must end with the pass line and
# print no error; every bench runs even when one fails
project-benches:
	@command -v poppy > /dev/null || { echo "BENCH FAIL: poppy is not on PATH"; exit 1; }
	rm -rf $(PROJECT_BENCH_DIR)
	mkdir -p $(PROJECT_BENCH_DIR)
	@status=0; \
	for top in $(PROJECT_BENCHES); do \
	  test -f tb/$$top.sv || { echo "BENCH FAIL $$top: no tb/$$top.sv"; status=1; continue; }; \
	  printf '%s\n' $(sort $(wildcard tb/models/*.sv)) $(RTL_FILES) tb/$$top.sv > $(PROJECT_BENCH_DIR)/$$top.f; \
	  $(BENCH_SIMULATOR) -f $(PROJECT_BENCH_DIR)/$$top.f --top $$top $(PROJECT_BENCH_ARGS) \
	    > $(PROJECT_BENCH_DIR)/$$top.log 2>&1; \
	  code=$$?; cat $(PROJECT_BENCH_DIR)/$$top.log; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS$$' $(PROJECT_BENCH_DIR)/$$top.log \
	    || grep -q '^BENCH \(FAIL\|ERROR\)' $(PROJECT_BENCH_DIR)/$$top.log; then \
	    echo "$$top: FAIL (poppy exited $$code)"; status=1; \
	  else \
	    echo "$$top: pass"; \
	  fi; \
	done; \
	exit $$status
