# RXB fabric, flat level rxb, 1 GHz grade, stepping B0: a new base layout whose
# workload power is lowered; the specification's limits, with the power goal
# and the power workload of this stepping
kind = "block"
kit = "asap7"

# planned size 48,000 cells; this is a ceiling at twice that
cells = 96000

# SS_EOL is SS at end of life (cell delays 4% slower); the project's file gives its lib
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "SS_EOL"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.120

# the faster grade: core_clk at 1 GHz, still closed at end of life
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# port budgets keep their share of the cycle from the 900 MHz grade:
# links 40%, arrival 50%, egress 45%

# processor links
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# arrival
[[timing.port]]
name = "arr*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# egress
[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# workload figures printed by the testbench
[[goal]]
figure = "bench_dispatch_rate"
min = 0.9

[[goal]]
figure = "bench_recirculated_share"
min = 0.45
max = 0.55

[[goal]]
figure = "bench_uncontended_recirc_cycles"
max = 9

# the outline of the 900 MHz grade, unchanged
[[goal]]
figure = "die_area_um2"
min = 97070
max = 97095

# workload power of stepping B0: 17.5% below the 162.4 mW of release 1.3, on the same
# workload and with the same macro figures
[[goal]]
figure = "power_mw"
max = 134

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, scaled from 900 MHz to 1 GHz
[power]
macro_mw.fakeram7_64x256 = 4.45
macro_mw.fakeregfile_128x64 = 2.23

# the run whose activity gives power: the testbench's workload run, by its name
workload = "test=workload,seed=1"
