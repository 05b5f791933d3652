# RXB fabric, flat level rxb, 1 GHz grade, release 1.3: ERROR_CLEAR also
# restarts the two error counters, made in metal on the release 1.2 layout
include = ["signoff/rxb_1ghz_eco1.limits.toml", "signoff/rxb_project.toml"]

# the 1 GHz design description with its sources pointed at the patched copy,
# so that the bench, the gate simulation and the power workload run at this
# grade's period
design = "build/eco1/src/design_1ghz.json"

# about 110,000 cells and a million fillers: the timing audit alone ran past
# half an hour a mode on the first routed layout
patience = 4

[files]
synth = "build/eco1_1ghz/synth/rxb.v"
def = "build/eco1_1ghz/flow/eco1.def"
gds = "build/eco1_1ghz/flow/rxb.gds"

# the functional constraints take the grade's period and port budgets in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { RXB_PERIOD_PS = "1000", RXB_LINK_PS = "400", RXB_ARRIVAL_PS = "500", RXB_EGRESS_PS = "450" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: they reach only the first and last flop of
# each chain, whose scan input is unselected there, so they get the
# arrival ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[frozen]
start = "build/flow_1ghz/11_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3 is made in metal and vias alone on the base layers of release 1.2, which are fixed for tapeout; the change uses only the spare cells that 1.2 placed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
