# simulator of the scan shift check, which appends its file list
SCAN_SIMULATOR = poppy sim -nospecify --threads 4 --timescale 1ns/1ps --top scan_shift_tb -f
