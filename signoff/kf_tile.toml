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
# clock arrival. The 0.06 ns hold margin for the skew between tiles is shared:
# outputs hold their data 0.01 ns past the mean arrival, inputs take 0.05 ns.
# rst_n comes from a register of the top and keeps the whole margin.
[[timing.port]]
name = "hin_*"
input_ns = [-0.05, 0.4]

[[timing.port]]
name = "sin_*"
input_ns = [-0.05, 0.4]

[[timing.port]]
name = "tin_*"
input_ns = [-0.05, 0.4]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.05, 0.4]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.05, 0.4]

[[timing.port]]
name = "rst_n"
input_ns = [-0.06, 0.4]

# The tester and the top's tree take half of the shift period on scan_en.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hout_*"
output_ns = [-0.01, 0.598]

[[timing.port]]
name = "sout_*"
output_ns = [-0.01, 0.598]

[[timing.port]]
name = "tout_*"
output_ns = [-0.01, 0.598]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.01, 0.598]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.01, 0.598]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# COVERAGE EXCLUSIONS
# The time residual is the score's u, because c is zero. Its magnitude stays
# below 1,160 for any input, because v starts at 4096 for every seed, moves by
# at most 32 |r_t| at a station, and the hit time has six bits.
[[coverage.exclude]]
module = "kf_core_hit"
text = ["su_2 <= (|square_t[25:22]) ? 16'hffff"]
reason = "the time residual stays below 1,160 in magnitude for every input, so its square never reaches 2^22"

# A score is s_p plus the clamped time part, each at most 65535.
[[coverage.exclude]]
module = "kf_tile_core"
text = ["(~best_score[23] & (|best_score[22:17])) ? 18'sh1ffff"]
reason = "a score is at most 131070, below the chi-square operand's upper clamp"

[[coverage.exclude]]
module = "kf_tile_core"
text = [": (best_score[23] & ~(&best_score[22:17])) ? 18'sh20000"]
reason = "a score is never negative, because the time part is clamped at zero"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

[power]
workload = "case=tile_workload"
