# RXB fabric, flat level rxb, 1 GHz grade, stepping B0 (release 2.0)
include = ["signoff/rxb_1ghz_b0.limits.toml", "signoff/rxb_project.toml", "signoff/faults_b0.toml"]

# design.json with core_clk at 1.0 ns, written by tests/grade_design.py, so
# that the bench, the gate simulation and the power workload run at this
# grade's period
design = "design_1ghz.json"

# about 110,000 cells and a million fillers: the timing audit alone ran past
# half an hour a mode on the first routed layout
patience = 4

[files]
synth = "build/synth_1ghz/rxb.v"
def = "build/flow_1ghz/11_final.def"
gds = "build/flow_1ghz/rxb.gds"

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
