include = "signoff/denc_shard.limits.toml"
design = "designs/denc_shard.json"

[files]
synth = "build/denc_shard/1_synth.v"
odb = "build/denc_shard/final.odb"
gds = "build/denc_shard/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/denc_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/denc_shard_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# port budgets, every mode: the reply heads of the other partitions at 560 ps,
# every other input at 600 ps (implementation plan, section Port budgets)
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["key_*", "lreq_refused*", "lrsp_*", "sreq_valid", "sreq_lane*", "sreq_set*", "sreq_tag*", "sreq_pmt*", "rst_n", "clear_start", "shard_index*", "scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top and has no synchronizer for test_mode to bypass, and the port keeps the partition's test interface equal to the top's"
