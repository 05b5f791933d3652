# RXB fabric, flat level rxb, 900 MHz grade, release 1.3: ERROR_CLEAR also
# restarts the two error counters, made in metal on the release 1.2 layout
include = ["signoff/rxb_eco1.limits.toml", "signoff/rxb_project.toml"]

# design.json with its sources pointed at the patched copy
design = "build/eco1/src/design.json"

# about 110,000 cells and a million fillers: the timing audit alone ran past
# half an hour a mode on the first routed layout
patience = 4

[files]
synth = "build/eco1/synth/rxb.v"
def = "build/eco1/flow/eco1.def"
gds = "build/eco1/flow/rxb.gds"

# the functional constraints take the grade's period and port budgets in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { RXB_PERIOD_PS = "1111", RXB_LINK_PS = "445", RXB_ARRIVAL_PS = "555", RXB_EGRESS_PS = "500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: they reach only the first and last flop of
# each chain, whose scan input is unselected there, so they get the
# arrival ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[frozen]
start = "build/flow/11_final.def"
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
