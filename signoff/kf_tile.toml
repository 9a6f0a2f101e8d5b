include = "signoff/kf_tile.limits.toml"
design = "signoff/designs/kf_tile.json"

[files]
synth = "build/kf_tile/synth/kf_tile.v"
def = "build/kf_tile/final.def"
gds = "build/kf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_tile_shift.sdc"]

# CHAIN PINS
# Register to register across the channel: outputs within 0.4 ns of the mean
# clock arrival, inputs with 0.1 ns of hold margin for the skew between tiles.
[[timing.port]]
name = "hin_*"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "sin_*"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "tin_*"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [-0.1, 0.4]

[[timing.port]]
name = "hout_*"
output_ns = [0.0, 0.598]

[[timing.port]]
name = "sout_*"
output_ns = [0.0, 0.598]

[[timing.port]]
name = "tout_*"
output_ns = [0.0, 0.598]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 0.598]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.598]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

[power]
workload = "case=tile_workload"
