# the project's own benches, and faults that only they show

# the head queue filled to its bound and drained, scan shift in mid-traffic and through a core reset, and
# dsp_data between dispatches through core resets of one and two cycles
[[extra_bench]]
top = "rxb_head_queue_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/rxb_head_queue_tb.sv"]
defines = ["MACRO_CLOCK_CHECK"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "rxb_scan_shift_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/rxb_scan_shift_tb.sv"]
defines = ["MACRO_CLOCK_CHECK"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "rxb_dispatch_idle_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/rxb_dispatch_idle_tb.sv"]
defines = ["MACRO_CLOCK_CHECK"]
plusargs = ["+seed=1"]

# a port 1 context against a port 0 flow of its bucket, at LOOKAHEAD 4 and 1
[[extra_bench]]
top = "rxb_bucket_turn_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/rxb_bucket_turn_tb.sv"]
defines = ["MACRO_CLOCK_CHECK"]
plusargs = ["+seed=1"]

# an APB reset that acts just before the core starts
[[extra_bench]]
top = "rxb_config_copy_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/rxb_config_copy_tb.sv"]
defines = ["MACRO_CLOCK_CHECK"]
plusargs = ["+seed=1"]

# a macro clock pin and its port's strobe
[[fault]]
patch = "tests/faults/gate_held_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_blind.patch"
fails = "bench"

# scan shift, shown only by the scan shift bench
[[fault]]
patch = "tests/faults/gate_closed_in_shift.patch"
command = "make project-benches"
says = "u_arr_lane.u_buffer0_check: clock edge held back in scan shift"

[[fault]]
patch = "tests/faults/bank_write_in_shift.patch"
command = "make project-benches"
says = "u_flow_table.u_bank2_write_check: write strobe at the macro in scan shift"

[[fault]]
patch = "tests/faults/buffer_write_in_shift.patch"
command = "make project-benches"
says = "u_arr_lane.u_buffer0_check: write strobe at the macro in scan shift"

# head queue ring
[[fault]]
patch = "tests/faults/ring_57.patch"
fails = "bench"

# dsp_data between dispatches, shown only by the dispatch idle bench
[[fault]]
patch = "tests/faults/dispatch_gate_valid_only.patch"
command = "make project-benches"
says = "while dsp_valid is 0"

[[fault]]
patch = "tests/faults/dispatch_reset_tail_one.patch"
command = "make project-benches"
says = "while dsp_valid is 0"

# same-bucket turn of port 1 and the held configuration copy, each shown only by its own bench
[[fault]]
patch = "tests/faults/bucket_turn_never.patch"
command = "make project-benches"
says = "BENCH FAIL bucket_turn"

[[fault]]
patch = "tests/faults/config_copy_unheld.patch"
command = "make project-benches"
says = "BENCH FAIL config_copy"
