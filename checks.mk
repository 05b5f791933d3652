.PHONY: scan-shift scan-shift-bad clock-layers clock-layers-cases

# scan shift through every chain of a netlist
NETLIST ?= $(RESULTS_DIR)/6_place.v
SCAN_DIR = build/scan
SCAN_ARGS = --netlist $(NETLIST) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
  $(addprefix --model ,$(sort $(wildcard tb/models/*.sv))) --simulator '$(SCAN_SIMULATOR)'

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
	python3 scripts/clock_layers.py --def $(DEF) $(CLOCK_LAYERS_ARGS) --out build/reports/clock_layers.txt

# a small routed case that passes, and its copy with 3 um of trunk on M4,
# which must fail on that wire
clock-layers-cases:
	python3 scripts/clock_layers.py --def tests/cases/clock_layers.def $(CLOCK_LAYERS_ARGS) --clock clk \
	  --out build/reports/clock_layers_cases/good.txt
	! python3 scripts/clock_layers.py --def tests/cases/clock_layers_trunk_m4.def $(CLOCK_LAYERS_ARGS) --clock clk \
	  --out build/reports/clock_layers_cases/trunk_m4.txt
	grep -q "^clk trunk net clk_trunk: 3.000 um on M4" build/reports/clock_layers_cases/trunk_m4.txt
