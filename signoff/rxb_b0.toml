# RXB fabric, flat level rxb, 900 MHz grade, stepping B0 (release 2.0)
include = ["signoff/rxb_b0.limits.toml", "signoff/rxb_project.toml", "signoff/faults_b0.toml"]
design = "design.json"

# about 110,000 cells and a million fillers: the timing audit alone ran past
# half an hour a mode on the first routed layout
patience = 4

[files]
synth = "build/synth/rxb.v"
def = "build/flow/11_final.def"
gds = "build/flow/rxb.gds"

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

