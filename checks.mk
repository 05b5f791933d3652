.PHONY: scan-shift scan-shift-bad clock-layers clock-layers-cases clock-tree

# scan shift through every chain of a netlist
NETLIST ?= $(RESULTS_DIR)/6_place.v
SCAN_DIR = build/scan$(GRADE_SUFFIX)
TB_DIR = tb
SCAN_ARGS = --netlist $(NETLIST) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
  $(addprefix --model ,$(sort $(wildcard $(TB_DIR)/models/*.sv))) --simulator '$(SCAN_SIMULATOR)'

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_ARGS) --out $(SCAN_DIR)

# the same check on broken copies, which it must fail: one flop's scan enable
# tied low, and two scan inputs of one chain swapped
scan-shift-bad:
	python3 scripts/scan_shift.py $(SCAN_ARGS) --out $(SCAN_DIR)/tie-se --fault tie-se --expect-failure
	python3 scripts/scan_shift.py $(SCAN_ARGS) --out $(SCAN_DIR)/swap-si --fault swap-si --expect-failure

# routed length of every clock net by layer, from a routed DEF
CLOCK_LAYERS_ARGS = --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

clock-layers:
	$(if $(DEF),,$(error clock-layers needs DEF, the routed DEF))
	python3 scripts/clock_layers.py --def $(DEF) $(CLOCK_LAYERS_ARGS) --out $(REPORTS_DIR)/clock_layers.txt

# a small routed case that passes, and its copy with 3 um of trunk on M4,
# which must fail on that wire
clock-layers-cases:
	python3 scripts/clock_layers.py --def tests/cases/clock_layers.def $(CLOCK_LAYERS_ARGS) --clock clk \
	  --out build/reports/clock_layers_cases/good.txt
	! python3 scripts/clock_layers.py --def tests/cases/clock_layers_trunk_m4.def $(CLOCK_LAYERS_ARGS) --clock clk \
	  --out build/reports/clock_layers_cases/trunk_m4.txt
	grep -q "^clk trunk net clk_trunk: 3.000 um on M4" build/reports/clock_layers_cases/trunk_m4.txt

# skew and insertion at every corner, one session a corner, the sessions side
# by side on one thread each
CLOCK_TREE_DESIGN ?= $(RESULTS_DIR)/7_cts.def
CLOCK_TREE_CORNERS ?= SS SS_EOL TT FF
CLOCK_TREE_DIR = $(REPORTS_DIR)/clock_tree
CLOCK_TREE_REPORT = $(REPORTS_DIR)/clock_tree.txt
SKEW_LIMIT ?= 80
INSERTION_LIMIT ?= 350
CLOCK_TREE_ENV = CLOCK_TREE_DESIGN=$(CLOCK_TREE_DESIGN) CLOCK_TREE_SPEF=$(SPEF) CLOCK_TREE_SDC=constraints/func.sdc \
  CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) CLOCK_TREE_REPORT=$(CLOCK_TREE_REPORT) CLOCK_TREE_SKEW=$(SKEW_LIMIT) CLOCK_TREE_INSERTION=$(INSERTION_LIMIT)

clock-tree:
	rm -rf $(CLOCK_TREE_DIR)
	mkdir -p $(CLOCK_TREE_DIR)
	@pids=""; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  $(CLOCK_TREE_ENV) CLOCK_TREE_CORNER=$$corner openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl \
	    > $(CLOCK_TREE_DIR)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  grep -h '^clock_tree:' $(CLOCK_TREE_DIR)/$$corner.log || tail -20 $(CLOCK_TREE_DIR)/$$corner.log; \
	done; \
	$(CLOCK_TREE_ENV) CLOCK_TREE_STEP=summary CLOCK_TREE_CORNERS="$(CLOCK_TREE_CORNERS)" tclsh scripts/clock_tree.tcl || status=1; \
	exit $$status
