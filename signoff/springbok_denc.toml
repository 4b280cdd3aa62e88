include = "signoff/springbok_denc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/springbok_denc/1_synth.v"
odb = "build/springbok_denc/final.odb"
gds = "build/springbok_denc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/springbok_denc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/springbok_denc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "denc_shard"
lef = "build/denc_shard/denc_shard.lef"
gds = "build/denc_shard/final.gds"
lib = { slow = "build/denc_shard/denc_shard_ss.lib", fast = "build/denc_shard/denc_shard_ff.lib", typical = "build/denc_shard/denc_shard_tt.lib" }

[[inserted]]
hold = { scan_en = 0, "u_shard*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis, and the chains run through the partitions' scan pins, which the RTL joins straight to the top's scan inputs and which act only while scan_en is high"

[[allow]]
what = "unread_input"
names = ["pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CONTROL is the only writable register and holds three bits, so write data above bit 2 is ignored, as the register map states"

# shift keeps the functional budgets
[[timing.port]]
name = ["key_valid", "key_data", "key_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["code_valid", "code_value", "code_first", "code_overflow"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan chains, south edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the reply crossbar's stage 2 registers are clocked 55 ps after the mean by
# design (flow/springbok_denc/skew_groups.tcl), and the scan stitch can end a
# chain on one of them, which then drives scan_out
[[timing.offset]]
name = ["u_reply_xbar/lrsp_*"]
reason = "the reply crossbar's stage 2 registers form the designed late clock group of the implementation plan, section Clock trees (55 ps after the other registers' mean within 20 ps), for the replies that cross the spine from the partitions. They reach a block port only where the scan stitch ends a chain on one of them, through scan_out, whose output timing from the late clock is held by the setup and hold checks in both modes"

# crossings between clk and pclk, named by the first register of each as the final netlist names it
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.pwdata_*", "u_apb_regs.clear_request_*", "u_apb_regs.count_clear_request_*", "u_apb_regs.snapshot_request_*"]
reason = "the enable level and the handshake requests of the register file, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clear_ctrl.u_request_sync.capture_*", "u_counters.clear_synced_*", "u_counters.snapshot_ack_*", "core_busy_*"]
reason = "the handshake acks and the busy level of the core, each through a two-flop synchronizer in the apb domain"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_INVx*"]
reason = "the counter snapshot changes only at the clk edge at which the snapshot ack rises, during a core reset too, so it is held while the ack is high, and the register file loads it only once the synchronized ack has risen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

