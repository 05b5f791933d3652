# RXB fabric, flat level rxb: the project's part of the sign-off
# configuration that both speed grades share, included by each grade's file
# beside its locked limits

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the derived end-of-life liberty, every cell delay 4% slower than SS
[[corner]]
name = "SS_EOL"
lib = ["build/lib/SS_EOL/*.lib"]

# the tester's budget in scan shift, half the 10 ns period
[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "arr*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "egr*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each on a two-flop synchronizer in its own clock domain"

# scan test: scan_mode passes each reset straight to the registers of its
# domain, and shift.sdc leaves scan_en free, so its capture paths reach them
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "in scan test scan_mode takes each reset straight from its pin to the registers of its own domain, so that the tester controls it; the tester changes a reset only while both clocks are stopped, and shift.sdc bounds the path at the 10 ns period without a hold check"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.snapshot_req", "u_regs.table_clear_req", "u_regs.error_clear_req"]
reason = "the enable level and the request handshakes of the APB registers, each on a two-flop synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_status", "u_regs.core_ready", "u_regs.error_clear_ack", "u_regs.snapshot_ack", "u_regs.table_clear_ack", "u_regs.u_core_sync.q[0]"]
reason = "status levels, handshake acknowledges and the core's synchronized enable, each on a two-flop synchronizer into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hash_seed_held", "u_regs.phase_offset_held", "u_regs.credit_limit_held"]
gated_by = ["u_regs.u_core_sync.q[0]"]
reason = "held copy of the configuration on the APB side; the core loads it only while the synchronized enable is 1, and the copy follows the registers only while ENABLE is 0 and either the core's synchronized enable, sent back through a two-flop synchronizer, reads 0 or an APB reset ended less than two APB cycles before, which is later than the core can still load after that reset, so neither a write nor an APB reset changes it while the core can load it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
gated_by = ["u_regs.u_apb_sync.q[0]"]
reason = "counter snapshot held in the core until the request drops; the APB side reads it only once the synchronized acknowledge is 1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored, as the interface specification states in its section Registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first global placement"

# the run state is a two-bit code with three states: the reset and every
# transition write STOPPED, RUNNING or DRAINING, so the fourth code never occurs
[[coverage.exclude]]
module = "rxb_regs"
text = ["default: begin"]
reason = "run_state never holds the fourth code of its two bits, because the reset and every transition write one of its three states"
