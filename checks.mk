.PHONY: scan-shift scan-shift-bad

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
