include = "signoff/kf_top.limits.toml"
design = "signoff/designs/kf_top.json"

[files]
synth = "build/kf_top/synth/kf_top.v"
def = "build/kf_top/final.def"
gds = "build/kf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_top_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SHIFT MODE PORTS
# The functional budgets hold in shift mode too, and the ring ports keep 40%
# of their clock's period.
[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "seed*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "bx_start"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]

# SCAN PORTS
# The tester takes 40% of the period of each chain's clock on either side.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "kf_tile"
lef = "build/kf_tile/views/kf_tile.lef"
gds = "build/kf_tile/final.gds"
lib = { slow = "build/kf_tile/views/kf_tile_slow.lib", typical = "build/kf_tile/views/kf_tile_typical.lib", fast = "build/kf_tile/views/kf_tile_fast.lib" }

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, rst_n synchronized on clk and ring_rst_n on both clocks"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ring_bridge.input_toggle",
    "u_ring_bridge.u_response_fifo.write_gray",
    "u_ring_bridge.u_response_fifo.read_gray",
]
modes = ["func"]
reason = "the ring bridge's request toggle, and the Gray-coded pointers of its response queue"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.input_word", "u_ring_bridge.input_loaded"]
modes = ["func"]
reason = "request word, loaded on the falling edge before the toggle flips and captured on the compute side when the synchronized toggle changes, at least two cycles after the toggle and half a ring_clk period before the word can change"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_response_fifo.memory*"]
modes = ["func"]
reason = "response queue words, read only behind the synchronized write pointer, at an address chosen on the falling edge from that pointer"

# POWER
# Every M9 strap runs under one column of bumps, VDD at x = 21.5 + 50 i and
# VSS at x = 46.5 + 50 i, so each rail's bumps stand 50 um apart. Rows are at
# y = 25 + 50 j: five of them on full straps, and three on the straps that
# reach the notch and end below it at 162 um. Those columns have a sixth row
# at y = 150 um, between the third row and the notch. Each bump feeds the
# strap segment under its 16 um pad, given here as three points. The straps
# end at the core's top edge (231.1 um), which cuts the top row's segment
# short.
[power]
workload = "case=workload"
sources.VDD = [
    ["M9", 21.5, 17.0], ["M9", 21.5, 25.0], ["M9", 21.5, 33.0],
    ["M9", 21.5, 67.0], ["M9", 21.5, 75.0], ["M9", 21.5, 83.0],
    ["M9", 21.5, 117.0], ["M9", 21.5, 125.0], ["M9", 21.5, 133.0],
    ["M9", 21.5, 167.0], ["M9", 21.5, 175.0], ["M9", 21.5, 183.0],
    ["M9", 21.5, 217.0], ["M9", 21.5, 224.0], ["M9", 21.5, 231.0],
    ["M9", 71.5, 17.0], ["M9", 71.5, 25.0], ["M9", 71.5, 33.0],
    ["M9", 71.5, 67.0], ["M9", 71.5, 75.0], ["M9", 71.5, 83.0],
    ["M9", 71.5, 117.0], ["M9", 71.5, 125.0], ["M9", 71.5, 133.0],
    ["M9", 71.5, 167.0], ["M9", 71.5, 175.0], ["M9", 71.5, 183.0],
    ["M9", 71.5, 217.0], ["M9", 71.5, 224.0], ["M9", 71.5, 231.0],
    ["M9", 121.5, 17.0], ["M9", 121.5, 25.0], ["M9", 121.5, 33.0],
    ["M9", 121.5, 67.0], ["M9", 121.5, 75.0], ["M9", 121.5, 83.0],
    ["M9", 121.5, 117.0], ["M9", 121.5, 125.0], ["M9", 121.5, 133.0],
    ["M9", 121.5, 167.0], ["M9", 121.5, 175.0], ["M9", 121.5, 183.0],
    ["M9", 121.5, 217.0], ["M9", 121.5, 224.0], ["M9", 121.5, 231.0],
    ["M9", 171.5, 17.0], ["M9", 171.5, 25.0], ["M9", 171.5, 33.0],
    ["M9", 171.5, 67.0], ["M9", 171.5, 75.0], ["M9", 171.5, 83.0],
    ["M9", 171.5, 117.0], ["M9", 171.5, 125.0], ["M9", 171.5, 133.0],
    ["M9", 171.5, 167.0], ["M9", 171.5, 175.0], ["M9", 171.5, 183.0],
    ["M9", 171.5, 217.0], ["M9", 171.5, 224.0], ["M9", 171.5, 231.0],
    ["M9", 221.5, 17.0], ["M9", 221.5, 25.0], ["M9", 221.5, 33.0],
    ["M9", 221.5, 67.0], ["M9", 221.5, 75.0], ["M9", 221.5, 83.0],
    ["M9", 221.5, 117.0], ["M9", 221.5, 125.0], ["M9", 221.5, 133.0],
    ["M9", 221.5, 167.0], ["M9", 221.5, 175.0], ["M9", 221.5, 183.0],
    ["M9", 221.5, 217.0], ["M9", 221.5, 224.0], ["M9", 221.5, 231.0],
    ["M9", 271.5, 17.0], ["M9", 271.5, 25.0], ["M9", 271.5, 33.0],
    ["M9", 271.5, 67.0], ["M9", 271.5, 75.0], ["M9", 271.5, 83.0],
    ["M9", 271.5, 117.0], ["M9", 271.5, 125.0], ["M9", 271.5, 133.0],
    ["M9", 271.5, 167.0], ["M9", 271.5, 175.0], ["M9", 271.5, 183.0],
    ["M9", 271.5, 217.0], ["M9", 271.5, 224.0], ["M9", 271.5, 231.0],
    ["M9", 321.5, 17.0], ["M9", 321.5, 25.0], ["M9", 321.5, 33.0],
    ["M9", 321.5, 67.0], ["M9", 321.5, 75.0], ["M9", 321.5, 83.0],
    ["M9", 321.5, 117.0], ["M9", 321.5, 125.0], ["M9", 321.5, 133.0],
    ["M9", 321.5, 167.0], ["M9", 321.5, 175.0], ["M9", 321.5, 183.0],
    ["M9", 321.5, 217.0], ["M9", 321.5, 224.0], ["M9", 321.5, 231.0],
    ["M9", 371.5, 17.0], ["M9", 371.5, 25.0], ["M9", 371.5, 33.0],
    ["M9", 371.5, 67.0], ["M9", 371.5, 75.0], ["M9", 371.5, 83.0],
    ["M9", 371.5, 117.0], ["M9", 371.5, 125.0], ["M9", 371.5, 133.0],
    ["M9", 371.5, 167.0], ["M9", 371.5, 175.0], ["M9", 371.5, 183.0],
    ["M9", 371.5, 217.0], ["M9", 371.5, 224.0], ["M9", 371.5, 231.0],
    ["M9", 421.5, 17.0], ["M9", 421.5, 25.0], ["M9", 421.5, 33.0],
    ["M9", 421.5, 67.0], ["M9", 421.5, 75.0], ["M9", 421.5, 83.0],
    ["M9", 421.5, 117.0], ["M9", 421.5, 125.0], ["M9", 421.5, 133.0],
    ["M9", 421.5, 167.0], ["M9", 421.5, 175.0], ["M9", 421.5, 183.0],
    ["M9", 421.5, 217.0], ["M9", 421.5, 224.0], ["M9", 421.5, 231.0],
    ["M9", 471.5, 17.0], ["M9", 471.5, 25.0], ["M9", 471.5, 33.0],
    ["M9", 471.5, 67.0], ["M9", 471.5, 75.0], ["M9", 471.5, 83.0],
    ["M9", 471.5, 117.0], ["M9", 471.5, 125.0], ["M9", 471.5, 133.0],
    ["M9", 471.5, 142.0], ["M9", 471.5, 150.0], ["M9", 471.5, 158.0],
    ["M9", 521.5, 17.0], ["M9", 521.5, 25.0], ["M9", 521.5, 33.0],
    ["M9", 521.5, 67.0], ["M9", 521.5, 75.0], ["M9", 521.5, 83.0],
    ["M9", 521.5, 117.0], ["M9", 521.5, 125.0], ["M9", 521.5, 133.0],
    ["M9", 521.5, 142.0], ["M9", 521.5, 150.0], ["M9", 521.5, 158.0],
    ["M9", 571.5, 17.0], ["M9", 571.5, 25.0], ["M9", 571.5, 33.0],
    ["M9", 571.5, 67.0], ["M9", 571.5, 75.0], ["M9", 571.5, 83.0],
    ["M9", 571.5, 117.0], ["M9", 571.5, 125.0], ["M9", 571.5, 133.0],
    ["M9", 571.5, 142.0], ["M9", 571.5, 150.0], ["M9", 571.5, 158.0],
    ["M9", 621.5, 17.0], ["M9", 621.5, 25.0], ["M9", 621.5, 33.0],
    ["M9", 621.5, 67.0], ["M9", 621.5, 75.0], ["M9", 621.5, 83.0],
    ["M9", 621.5, 117.0], ["M9", 621.5, 125.0], ["M9", 621.5, 133.0],
    ["M9", 621.5, 142.0], ["M9", 621.5, 150.0], ["M9", 621.5, 158.0],
    ["M9", 671.5, 17.0], ["M9", 671.5, 25.0], ["M9", 671.5, 33.0],
    ["M9", 671.5, 67.0], ["M9", 671.5, 75.0], ["M9", 671.5, 83.0],
    ["M9", 671.5, 117.0], ["M9", 671.5, 125.0], ["M9", 671.5, 133.0],
    ["M9", 671.5, 142.0], ["M9", 671.5, 150.0], ["M9", 671.5, 158.0],
]
sources.VSS = [
    ["M9", 46.5, 17.0], ["M9", 46.5, 25.0], ["M9", 46.5, 33.0],
    ["M9", 46.5, 67.0], ["M9", 46.5, 75.0], ["M9", 46.5, 83.0],
    ["M9", 46.5, 117.0], ["M9", 46.5, 125.0], ["M9", 46.5, 133.0],
    ["M9", 46.5, 167.0], ["M9", 46.5, 175.0], ["M9", 46.5, 183.0],
    ["M9", 46.5, 217.0], ["M9", 46.5, 224.0], ["M9", 46.5, 231.0],
    ["M9", 96.5, 17.0], ["M9", 96.5, 25.0], ["M9", 96.5, 33.0],
    ["M9", 96.5, 67.0], ["M9", 96.5, 75.0], ["M9", 96.5, 83.0],
    ["M9", 96.5, 117.0], ["M9", 96.5, 125.0], ["M9", 96.5, 133.0],
    ["M9", 96.5, 167.0], ["M9", 96.5, 175.0], ["M9", 96.5, 183.0],
    ["M9", 96.5, 217.0], ["M9", 96.5, 224.0], ["M9", 96.5, 231.0],
    ["M9", 146.5, 17.0], ["M9", 146.5, 25.0], ["M9", 146.5, 33.0],
    ["M9", 146.5, 67.0], ["M9", 146.5, 75.0], ["M9", 146.5, 83.0],
    ["M9", 146.5, 117.0], ["M9", 146.5, 125.0], ["M9", 146.5, 133.0],
    ["M9", 146.5, 167.0], ["M9", 146.5, 175.0], ["M9", 146.5, 183.0],
    ["M9", 146.5, 217.0], ["M9", 146.5, 224.0], ["M9", 146.5, 231.0],
    ["M9", 196.5, 17.0], ["M9", 196.5, 25.0], ["M9", 196.5, 33.0],
    ["M9", 196.5, 67.0], ["M9", 196.5, 75.0], ["M9", 196.5, 83.0],
    ["M9", 196.5, 117.0], ["M9", 196.5, 125.0], ["M9", 196.5, 133.0],
    ["M9", 196.5, 167.0], ["M9", 196.5, 175.0], ["M9", 196.5, 183.0],
    ["M9", 196.5, 217.0], ["M9", 196.5, 224.0], ["M9", 196.5, 231.0],
    ["M9", 246.5, 17.0], ["M9", 246.5, 25.0], ["M9", 246.5, 33.0],
    ["M9", 246.5, 67.0], ["M9", 246.5, 75.0], ["M9", 246.5, 83.0],
    ["M9", 246.5, 117.0], ["M9", 246.5, 125.0], ["M9", 246.5, 133.0],
    ["M9", 246.5, 167.0], ["M9", 246.5, 175.0], ["M9", 246.5, 183.0],
    ["M9", 246.5, 217.0], ["M9", 246.5, 224.0], ["M9", 246.5, 231.0],
    ["M9", 296.5, 17.0], ["M9", 296.5, 25.0], ["M9", 296.5, 33.0],
    ["M9", 296.5, 67.0], ["M9", 296.5, 75.0], ["M9", 296.5, 83.0],
    ["M9", 296.5, 117.0], ["M9", 296.5, 125.0], ["M9", 296.5, 133.0],
    ["M9", 296.5, 167.0], ["M9", 296.5, 175.0], ["M9", 296.5, 183.0],
    ["M9", 296.5, 217.0], ["M9", 296.5, 224.0], ["M9", 296.5, 231.0],
    ["M9", 346.5, 17.0], ["M9", 346.5, 25.0], ["M9", 346.5, 33.0],
    ["M9", 346.5, 67.0], ["M9", 346.5, 75.0], ["M9", 346.5, 83.0],
    ["M9", 346.5, 117.0], ["M9", 346.5, 125.0], ["M9", 346.5, 133.0],
    ["M9", 346.5, 167.0], ["M9", 346.5, 175.0], ["M9", 346.5, 183.0],
    ["M9", 346.5, 217.0], ["M9", 346.5, 224.0], ["M9", 346.5, 231.0],
    ["M9", 396.5, 17.0], ["M9", 396.5, 25.0], ["M9", 396.5, 33.0],
    ["M9", 396.5, 67.0], ["M9", 396.5, 75.0], ["M9", 396.5, 83.0],
    ["M9", 396.5, 117.0], ["M9", 396.5, 125.0], ["M9", 396.5, 133.0],
    ["M9", 396.5, 167.0], ["M9", 396.5, 175.0], ["M9", 396.5, 183.0],
    ["M9", 396.5, 217.0], ["M9", 396.5, 224.0], ["M9", 396.5, 231.0],
    ["M9", 446.5, 17.0], ["M9", 446.5, 25.0], ["M9", 446.5, 33.0],
    ["M9", 446.5, 67.0], ["M9", 446.5, 75.0], ["M9", 446.5, 83.0],
    ["M9", 446.5, 117.0], ["M9", 446.5, 125.0], ["M9", 446.5, 133.0],
    ["M9", 446.5, 167.0], ["M9", 446.5, 175.0], ["M9", 446.5, 183.0],
    ["M9", 446.5, 217.0], ["M9", 446.5, 224.0], ["M9", 446.5, 231.0],
    ["M9", 496.5, 17.0], ["M9", 496.5, 25.0], ["M9", 496.5, 33.0],
    ["M9", 496.5, 67.0], ["M9", 496.5, 75.0], ["M9", 496.5, 83.0],
    ["M9", 496.5, 117.0], ["M9", 496.5, 125.0], ["M9", 496.5, 133.0],
    ["M9", 496.5, 142.0], ["M9", 496.5, 150.0], ["M9", 496.5, 158.0],
    ["M9", 546.5, 17.0], ["M9", 546.5, 25.0], ["M9", 546.5, 33.0],
    ["M9", 546.5, 67.0], ["M9", 546.5, 75.0], ["M9", 546.5, 83.0],
    ["M9", 546.5, 117.0], ["M9", 546.5, 125.0], ["M9", 546.5, 133.0],
    ["M9", 546.5, 142.0], ["M9", 546.5, 150.0], ["M9", 546.5, 158.0],
    ["M9", 596.5, 17.0], ["M9", 596.5, 25.0], ["M9", 596.5, 33.0],
    ["M9", 596.5, 67.0], ["M9", 596.5, 75.0], ["M9", 596.5, 83.0],
    ["M9", 596.5, 117.0], ["M9", 596.5, 125.0], ["M9", 596.5, 133.0],
    ["M9", 596.5, 142.0], ["M9", 596.5, 150.0], ["M9", 596.5, 158.0],
    ["M9", 646.5, 17.0], ["M9", 646.5, 25.0], ["M9", 646.5, 33.0],
    ["M9", 646.5, 67.0], ["M9", 646.5, 75.0], ["M9", 646.5, 83.0],
    ["M9", 646.5, 117.0], ["M9", 646.5, 125.0], ["M9", 646.5, 133.0],
    ["M9", 646.5, 142.0], ["M9", 646.5, 150.0], ["M9", 646.5, 158.0],
]
