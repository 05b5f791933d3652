# simulator of one testbench run on RTL or a routed netlist, which appends its
# file list and then the run's plusargs. the cells' timing is left out, and
# each register of a cell starts at a random value, as in sign-off's gate
# simulation
ECO_CASE_SIMULATOR = poppy sim -nospecify -initreg random:1 --threads 4 --timescale 1ns/1ps --top rxb_tb -f
