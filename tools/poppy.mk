FOURSTATE_DIR ?= build/fourstate$(GRADE_SUFFIX)
FOURSTATE_THREADS ?= 4
FOURSTATE_ARGS ?=
# RTL_FILES is read from design.json by the synthesis include
FOURSTATE_SOURCES = $(sort $(wildcard tb/models/*.sv)) $(RTL_FILES) tb/rxb_fourstate_tb.sv

.PHONY: fourstate

# four-state check of the outputs from reset
# the log must hold the pass line, so a run that stops early or prints nothing
# fails like one that exits non-zero
fourstate:
	@command -v poppy > /dev/null || { echo "FOURSTATE FAIL: poppy is not on PATH"; exit 1; }
	rm -rf $(FOURSTATE_DIR)
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/sources.f
	poppy --version > $(FOURSTATE_DIR)/version.txt
	poppy sim -f $(FOURSTATE_DIR)/sources.f --top rxb_fourstate_tb --timescale 1ns/100fs \
	  --threads $(FOURSTATE_THREADS) --cache $(FOURSTATE_DIR)/cache $(FOURSTATE_ARGS) \
	  > $(FOURSTATE_DIR)/sim.log 2>&1; \
	  status=$$?; cat $(FOURSTATE_DIR)/sim.log; \
	  if [ $$status -ne 0 ]; then echo "poppy exited $$status"; exit 1; fi
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log
