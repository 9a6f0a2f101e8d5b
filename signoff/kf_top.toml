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

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 40.0]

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
# The shift mode leaves scan_en free, so its capture paths hold the same
# crossings as the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, rst_n synchronized on clk and ring_rst_n on both clocks"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ring_bridge.input_toggle",
    "u_ring_bridge.u_response_fifo.write_gray",
    "u_ring_bridge.u_response_fifo.read_gray",
]
modes = ["func", "shift"]
reason = "the ring bridge's request toggle, and the Gray-coded pointers of its response queue"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.input_word", "u_ring_bridge.input_loaded"]
modes = ["func", "shift"]
reason = "request word, loaded on the falling edge before the toggle flips and captured on the compute side when the synchronized toggle changes, at least two cycles after the toggle and half a ring_clk period before the word can change"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_response_fifo.memory*"]
modes = ["func", "shift"]
reason = "response queue words, read only behind the synchronized write pointer, at an address chosen on the falling edge from that pointer"

# POWER
# Every group of M9 straps runs under one column of bumps, VDD at
# x = 21.5 + 50 i and VSS at x = 46.5 + 50 i, so each rail's bumps stand
# 50 um apart. Rows are at y = 25 + 50 j: five of them on full straps, and
# three on the straps that reach the notch and end below it at 162 um. Those
# columns have a sixth row at y = 150 um, between the third row and the notch.
# A group holds five 2 um straps at a 3 um pitch, 14 um across, and each bump
# feeds the segments of all five under its 16 um pad. Each segment is given
# as three points along the strap, and each line below holds one point on
# every strap of a group. The straps end at the core's top edge (231.1 um),
# which cuts the top row's segments short.
[power]
workload = "case=workload"
sources.VDD = [
    ["M9", 15.5, 17.0], ["M9", 18.5, 17.0], ["M9", 21.5, 17.0], ["M9", 24.5, 17.0], ["M9", 27.5, 17.0],
    ["M9", 15.5, 25.0], ["M9", 18.5, 25.0], ["M9", 21.5, 25.0], ["M9", 24.5, 25.0], ["M9", 27.5, 25.0],
    ["M9", 15.5, 33.0], ["M9", 18.5, 33.0], ["M9", 21.5, 33.0], ["M9", 24.5, 33.0], ["M9", 27.5, 33.0],
    ["M9", 15.5, 67.0], ["M9", 18.5, 67.0], ["M9", 21.5, 67.0], ["M9", 24.5, 67.0], ["M9", 27.5, 67.0],
    ["M9", 15.5, 75.0], ["M9", 18.5, 75.0], ["M9", 21.5, 75.0], ["M9", 24.5, 75.0], ["M9", 27.5, 75.0],
    ["M9", 15.5, 83.0], ["M9", 18.5, 83.0], ["M9", 21.5, 83.0], ["M9", 24.5, 83.0], ["M9", 27.5, 83.0],
    ["M9", 15.5, 117.0], ["M9", 18.5, 117.0], ["M9", 21.5, 117.0], ["M9", 24.5, 117.0], ["M9", 27.5, 117.0],
    ["M9", 15.5, 125.0], ["M9", 18.5, 125.0], ["M9", 21.5, 125.0], ["M9", 24.5, 125.0], ["M9", 27.5, 125.0],
    ["M9", 15.5, 133.0], ["M9", 18.5, 133.0], ["M9", 21.5, 133.0], ["M9", 24.5, 133.0], ["M9", 27.5, 133.0],
    ["M9", 15.5, 167.0], ["M9", 18.5, 167.0], ["M9", 21.5, 167.0], ["M9", 24.5, 167.0], ["M9", 27.5, 167.0],
    ["M9", 15.5, 175.0], ["M9", 18.5, 175.0], ["M9", 21.5, 175.0], ["M9", 24.5, 175.0], ["M9", 27.5, 175.0],
    ["M9", 15.5, 183.0], ["M9", 18.5, 183.0], ["M9", 21.5, 183.0], ["M9", 24.5, 183.0], ["M9", 27.5, 183.0],
    ["M9", 15.5, 217.0], ["M9", 18.5, 217.0], ["M9", 21.5, 217.0], ["M9", 24.5, 217.0], ["M9", 27.5, 217.0],
    ["M9", 15.5, 224.0], ["M9", 18.5, 224.0], ["M9", 21.5, 224.0], ["M9", 24.5, 224.0], ["M9", 27.5, 224.0],
    ["M9", 15.5, 231.0], ["M9", 18.5, 231.0], ["M9", 21.5, 231.0], ["M9", 24.5, 231.0], ["M9", 27.5, 231.0],
    ["M9", 65.5, 17.0], ["M9", 68.5, 17.0], ["M9", 71.5, 17.0], ["M9", 74.5, 17.0], ["M9", 77.5, 17.0],
    ["M9", 65.5, 25.0], ["M9", 68.5, 25.0], ["M9", 71.5, 25.0], ["M9", 74.5, 25.0], ["M9", 77.5, 25.0],
    ["M9", 65.5, 33.0], ["M9", 68.5, 33.0], ["M9", 71.5, 33.0], ["M9", 74.5, 33.0], ["M9", 77.5, 33.0],
    ["M9", 65.5, 67.0], ["M9", 68.5, 67.0], ["M9", 71.5, 67.0], ["M9", 74.5, 67.0], ["M9", 77.5, 67.0],
    ["M9", 65.5, 75.0], ["M9", 68.5, 75.0], ["M9", 71.5, 75.0], ["M9", 74.5, 75.0], ["M9", 77.5, 75.0],
    ["M9", 65.5, 83.0], ["M9", 68.5, 83.0], ["M9", 71.5, 83.0], ["M9", 74.5, 83.0], ["M9", 77.5, 83.0],
    ["M9", 65.5, 117.0], ["M9", 68.5, 117.0], ["M9", 71.5, 117.0], ["M9", 74.5, 117.0], ["M9", 77.5, 117.0],
    ["M9", 65.5, 125.0], ["M9", 68.5, 125.0], ["M9", 71.5, 125.0], ["M9", 74.5, 125.0], ["M9", 77.5, 125.0],
    ["M9", 65.5, 133.0], ["M9", 68.5, 133.0], ["M9", 71.5, 133.0], ["M9", 74.5, 133.0], ["M9", 77.5, 133.0],
    ["M9", 65.5, 167.0], ["M9", 68.5, 167.0], ["M9", 71.5, 167.0], ["M9", 74.5, 167.0], ["M9", 77.5, 167.0],
    ["M9", 65.5, 175.0], ["M9", 68.5, 175.0], ["M9", 71.5, 175.0], ["M9", 74.5, 175.0], ["M9", 77.5, 175.0],
    ["M9", 65.5, 183.0], ["M9", 68.5, 183.0], ["M9", 71.5, 183.0], ["M9", 74.5, 183.0], ["M9", 77.5, 183.0],
    ["M9", 65.5, 217.0], ["M9", 68.5, 217.0], ["M9", 71.5, 217.0], ["M9", 74.5, 217.0], ["M9", 77.5, 217.0],
    ["M9", 65.5, 224.0], ["M9", 68.5, 224.0], ["M9", 71.5, 224.0], ["M9", 74.5, 224.0], ["M9", 77.5, 224.0],
    ["M9", 65.5, 231.0], ["M9", 68.5, 231.0], ["M9", 71.5, 231.0], ["M9", 74.5, 231.0], ["M9", 77.5, 231.0],
    ["M9", 115.5, 17.0], ["M9", 118.5, 17.0], ["M9", 121.5, 17.0], ["M9", 124.5, 17.0], ["M9", 127.5, 17.0],
    ["M9", 115.5, 25.0], ["M9", 118.5, 25.0], ["M9", 121.5, 25.0], ["M9", 124.5, 25.0], ["M9", 127.5, 25.0],
    ["M9", 115.5, 33.0], ["M9", 118.5, 33.0], ["M9", 121.5, 33.0], ["M9", 124.5, 33.0], ["M9", 127.5, 33.0],
    ["M9", 115.5, 67.0], ["M9", 118.5, 67.0], ["M9", 121.5, 67.0], ["M9", 124.5, 67.0], ["M9", 127.5, 67.0],
    ["M9", 115.5, 75.0], ["M9", 118.5, 75.0], ["M9", 121.5, 75.0], ["M9", 124.5, 75.0], ["M9", 127.5, 75.0],
    ["M9", 115.5, 83.0], ["M9", 118.5, 83.0], ["M9", 121.5, 83.0], ["M9", 124.5, 83.0], ["M9", 127.5, 83.0],
    ["M9", 115.5, 117.0], ["M9", 118.5, 117.0], ["M9", 121.5, 117.0], ["M9", 124.5, 117.0], ["M9", 127.5, 117.0],
    ["M9", 115.5, 125.0], ["M9", 118.5, 125.0], ["M9", 121.5, 125.0], ["M9", 124.5, 125.0], ["M9", 127.5, 125.0],
    ["M9", 115.5, 133.0], ["M9", 118.5, 133.0], ["M9", 121.5, 133.0], ["M9", 124.5, 133.0], ["M9", 127.5, 133.0],
    ["M9", 115.5, 167.0], ["M9", 118.5, 167.0], ["M9", 121.5, 167.0], ["M9", 124.5, 167.0], ["M9", 127.5, 167.0],
    ["M9", 115.5, 175.0], ["M9", 118.5, 175.0], ["M9", 121.5, 175.0], ["M9", 124.5, 175.0], ["M9", 127.5, 175.0],
    ["M9", 115.5, 183.0], ["M9", 118.5, 183.0], ["M9", 121.5, 183.0], ["M9", 124.5, 183.0], ["M9", 127.5, 183.0],
    ["M9", 115.5, 217.0], ["M9", 118.5, 217.0], ["M9", 121.5, 217.0], ["M9", 124.5, 217.0], ["M9", 127.5, 217.0],
    ["M9", 115.5, 224.0], ["M9", 118.5, 224.0], ["M9", 121.5, 224.0], ["M9", 124.5, 224.0], ["M9", 127.5, 224.0],
    ["M9", 115.5, 231.0], ["M9", 118.5, 231.0], ["M9", 121.5, 231.0], ["M9", 124.5, 231.0], ["M9", 127.5, 231.0],
    ["M9", 165.5, 17.0], ["M9", 168.5, 17.0], ["M9", 171.5, 17.0], ["M9", 174.5, 17.0], ["M9", 177.5, 17.0],
    ["M9", 165.5, 25.0], ["M9", 168.5, 25.0], ["M9", 171.5, 25.0], ["M9", 174.5, 25.0], ["M9", 177.5, 25.0],
    ["M9", 165.5, 33.0], ["M9", 168.5, 33.0], ["M9", 171.5, 33.0], ["M9", 174.5, 33.0], ["M9", 177.5, 33.0],
    ["M9", 165.5, 67.0], ["M9", 168.5, 67.0], ["M9", 171.5, 67.0], ["M9", 174.5, 67.0], ["M9", 177.5, 67.0],
    ["M9", 165.5, 75.0], ["M9", 168.5, 75.0], ["M9", 171.5, 75.0], ["M9", 174.5, 75.0], ["M9", 177.5, 75.0],
    ["M9", 165.5, 83.0], ["M9", 168.5, 83.0], ["M9", 171.5, 83.0], ["M9", 174.5, 83.0], ["M9", 177.5, 83.0],
    ["M9", 165.5, 117.0], ["M9", 168.5, 117.0], ["M9", 171.5, 117.0], ["M9", 174.5, 117.0], ["M9", 177.5, 117.0],
    ["M9", 165.5, 125.0], ["M9", 168.5, 125.0], ["M9", 171.5, 125.0], ["M9", 174.5, 125.0], ["M9", 177.5, 125.0],
    ["M9", 165.5, 133.0], ["M9", 168.5, 133.0], ["M9", 171.5, 133.0], ["M9", 174.5, 133.0], ["M9", 177.5, 133.0],
    ["M9", 165.5, 167.0], ["M9", 168.5, 167.0], ["M9", 171.5, 167.0], ["M9", 174.5, 167.0], ["M9", 177.5, 167.0],
    ["M9", 165.5, 175.0], ["M9", 168.5, 175.0], ["M9", 171.5, 175.0], ["M9", 174.5, 175.0], ["M9", 177.5, 175.0],
    ["M9", 165.5, 183.0], ["M9", 168.5, 183.0], ["M9", 171.5, 183.0], ["M9", 174.5, 183.0], ["M9", 177.5, 183.0],
    ["M9", 165.5, 217.0], ["M9", 168.5, 217.0], ["M9", 171.5, 217.0], ["M9", 174.5, 217.0], ["M9", 177.5, 217.0],
    ["M9", 165.5, 224.0], ["M9", 168.5, 224.0], ["M9", 171.5, 224.0], ["M9", 174.5, 224.0], ["M9", 177.5, 224.0],
    ["M9", 165.5, 231.0], ["M9", 168.5, 231.0], ["M9", 171.5, 231.0], ["M9", 174.5, 231.0], ["M9", 177.5, 231.0],
    ["M9", 215.5, 17.0], ["M9", 218.5, 17.0], ["M9", 221.5, 17.0], ["M9", 224.5, 17.0], ["M9", 227.5, 17.0],
    ["M9", 215.5, 25.0], ["M9", 218.5, 25.0], ["M9", 221.5, 25.0], ["M9", 224.5, 25.0], ["M9", 227.5, 25.0],
    ["M9", 215.5, 33.0], ["M9", 218.5, 33.0], ["M9", 221.5, 33.0], ["M9", 224.5, 33.0], ["M9", 227.5, 33.0],
    ["M9", 215.5, 67.0], ["M9", 218.5, 67.0], ["M9", 221.5, 67.0], ["M9", 224.5, 67.0], ["M9", 227.5, 67.0],
    ["M9", 215.5, 75.0], ["M9", 218.5, 75.0], ["M9", 221.5, 75.0], ["M9", 224.5, 75.0], ["M9", 227.5, 75.0],
    ["M9", 215.5, 83.0], ["M9", 218.5, 83.0], ["M9", 221.5, 83.0], ["M9", 224.5, 83.0], ["M9", 227.5, 83.0],
    ["M9", 215.5, 117.0], ["M9", 218.5, 117.0], ["M9", 221.5, 117.0], ["M9", 224.5, 117.0], ["M9", 227.5, 117.0],
    ["M9", 215.5, 125.0], ["M9", 218.5, 125.0], ["M9", 221.5, 125.0], ["M9", 224.5, 125.0], ["M9", 227.5, 125.0],
    ["M9", 215.5, 133.0], ["M9", 218.5, 133.0], ["M9", 221.5, 133.0], ["M9", 224.5, 133.0], ["M9", 227.5, 133.0],
    ["M9", 215.5, 167.0], ["M9", 218.5, 167.0], ["M9", 221.5, 167.0], ["M9", 224.5, 167.0], ["M9", 227.5, 167.0],
    ["M9", 215.5, 175.0], ["M9", 218.5, 175.0], ["M9", 221.5, 175.0], ["M9", 224.5, 175.0], ["M9", 227.5, 175.0],
    ["M9", 215.5, 183.0], ["M9", 218.5, 183.0], ["M9", 221.5, 183.0], ["M9", 224.5, 183.0], ["M9", 227.5, 183.0],
    ["M9", 215.5, 217.0], ["M9", 218.5, 217.0], ["M9", 221.5, 217.0], ["M9", 224.5, 217.0], ["M9", 227.5, 217.0],
    ["M9", 215.5, 224.0], ["M9", 218.5, 224.0], ["M9", 221.5, 224.0], ["M9", 224.5, 224.0], ["M9", 227.5, 224.0],
    ["M9", 215.5, 231.0], ["M9", 218.5, 231.0], ["M9", 221.5, 231.0], ["M9", 224.5, 231.0], ["M9", 227.5, 231.0],
    ["M9", 265.5, 17.0], ["M9", 268.5, 17.0], ["M9", 271.5, 17.0], ["M9", 274.5, 17.0], ["M9", 277.5, 17.0],
    ["M9", 265.5, 25.0], ["M9", 268.5, 25.0], ["M9", 271.5, 25.0], ["M9", 274.5, 25.0], ["M9", 277.5, 25.0],
    ["M9", 265.5, 33.0], ["M9", 268.5, 33.0], ["M9", 271.5, 33.0], ["M9", 274.5, 33.0], ["M9", 277.5, 33.0],
    ["M9", 265.5, 67.0], ["M9", 268.5, 67.0], ["M9", 271.5, 67.0], ["M9", 274.5, 67.0], ["M9", 277.5, 67.0],
    ["M9", 265.5, 75.0], ["M9", 268.5, 75.0], ["M9", 271.5, 75.0], ["M9", 274.5, 75.0], ["M9", 277.5, 75.0],
    ["M9", 265.5, 83.0], ["M9", 268.5, 83.0], ["M9", 271.5, 83.0], ["M9", 274.5, 83.0], ["M9", 277.5, 83.0],
    ["M9", 265.5, 117.0], ["M9", 268.5, 117.0], ["M9", 271.5, 117.0], ["M9", 274.5, 117.0], ["M9", 277.5, 117.0],
    ["M9", 265.5, 125.0], ["M9", 268.5, 125.0], ["M9", 271.5, 125.0], ["M9", 274.5, 125.0], ["M9", 277.5, 125.0],
    ["M9", 265.5, 133.0], ["M9", 268.5, 133.0], ["M9", 271.5, 133.0], ["M9", 274.5, 133.0], ["M9", 277.5, 133.0],
    ["M9", 265.5, 167.0], ["M9", 268.5, 167.0], ["M9", 271.5, 167.0], ["M9", 274.5, 167.0], ["M9", 277.5, 167.0],
    ["M9", 265.5, 175.0], ["M9", 268.5, 175.0], ["M9", 271.5, 175.0], ["M9", 274.5, 175.0], ["M9", 277.5, 175.0],
    ["M9", 265.5, 183.0], ["M9", 268.5, 183.0], ["M9", 271.5, 183.0], ["M9", 274.5, 183.0], ["M9", 277.5, 183.0],
    ["M9", 265.5, 217.0], ["M9", 268.5, 217.0], ["M9", 271.5, 217.0], ["M9", 274.5, 217.0], ["M9", 277.5, 217.0],
    ["M9", 265.5, 224.0], ["M9", 268.5, 224.0], ["M9", 271.5, 224.0], ["M9", 274.5, 224.0], ["M9", 277.5, 224.0],
    ["M9", 265.5, 231.0], ["M9", 268.5, 231.0], ["M9", 271.5, 231.0], ["M9", 274.5, 231.0], ["M9", 277.5, 231.0],
    ["M9", 315.5, 17.0], ["M9", 318.5, 17.0], ["M9", 321.5, 17.0], ["M9", 324.5, 17.0], ["M9", 327.5, 17.0],
    ["M9", 315.5, 25.0], ["M9", 318.5, 25.0], ["M9", 321.5, 25.0], ["M9", 324.5, 25.0], ["M9", 327.5, 25.0],
    ["M9", 315.5, 33.0], ["M9", 318.5, 33.0], ["M9", 321.5, 33.0], ["M9", 324.5, 33.0], ["M9", 327.5, 33.0],
    ["M9", 315.5, 67.0], ["M9", 318.5, 67.0], ["M9", 321.5, 67.0], ["M9", 324.5, 67.0], ["M9", 327.5, 67.0],
    ["M9", 315.5, 75.0], ["M9", 318.5, 75.0], ["M9", 321.5, 75.0], ["M9", 324.5, 75.0], ["M9", 327.5, 75.0],
    ["M9", 315.5, 83.0], ["M9", 318.5, 83.0], ["M9", 321.5, 83.0], ["M9", 324.5, 83.0], ["M9", 327.5, 83.0],
    ["M9", 315.5, 117.0], ["M9", 318.5, 117.0], ["M9", 321.5, 117.0], ["M9", 324.5, 117.0], ["M9", 327.5, 117.0],
    ["M9", 315.5, 125.0], ["M9", 318.5, 125.0], ["M9", 321.5, 125.0], ["M9", 324.5, 125.0], ["M9", 327.5, 125.0],
    ["M9", 315.5, 133.0], ["M9", 318.5, 133.0], ["M9", 321.5, 133.0], ["M9", 324.5, 133.0], ["M9", 327.5, 133.0],
    ["M9", 315.5, 167.0], ["M9", 318.5, 167.0], ["M9", 321.5, 167.0], ["M9", 324.5, 167.0], ["M9", 327.5, 167.0],
    ["M9", 315.5, 175.0], ["M9", 318.5, 175.0], ["M9", 321.5, 175.0], ["M9", 324.5, 175.0], ["M9", 327.5, 175.0],
    ["M9", 315.5, 183.0], ["M9", 318.5, 183.0], ["M9", 321.5, 183.0], ["M9", 324.5, 183.0], ["M9", 327.5, 183.0],
    ["M9", 315.5, 217.0], ["M9", 318.5, 217.0], ["M9", 321.5, 217.0], ["M9", 324.5, 217.0], ["M9", 327.5, 217.0],
    ["M9", 315.5, 224.0], ["M9", 318.5, 224.0], ["M9", 321.5, 224.0], ["M9", 324.5, 224.0], ["M9", 327.5, 224.0],
    ["M9", 315.5, 231.0], ["M9", 318.5, 231.0], ["M9", 321.5, 231.0], ["M9", 324.5, 231.0], ["M9", 327.5, 231.0],
    ["M9", 365.5, 17.0], ["M9", 368.5, 17.0], ["M9", 371.5, 17.0], ["M9", 374.5, 17.0], ["M9", 377.5, 17.0],
    ["M9", 365.5, 25.0], ["M9", 368.5, 25.0], ["M9", 371.5, 25.0], ["M9", 374.5, 25.0], ["M9", 377.5, 25.0],
    ["M9", 365.5, 33.0], ["M9", 368.5, 33.0], ["M9", 371.5, 33.0], ["M9", 374.5, 33.0], ["M9", 377.5, 33.0],
    ["M9", 365.5, 67.0], ["M9", 368.5, 67.0], ["M9", 371.5, 67.0], ["M9", 374.5, 67.0], ["M9", 377.5, 67.0],
    ["M9", 365.5, 75.0], ["M9", 368.5, 75.0], ["M9", 371.5, 75.0], ["M9", 374.5, 75.0], ["M9", 377.5, 75.0],
    ["M9", 365.5, 83.0], ["M9", 368.5, 83.0], ["M9", 371.5, 83.0], ["M9", 374.5, 83.0], ["M9", 377.5, 83.0],
    ["M9", 365.5, 117.0], ["M9", 368.5, 117.0], ["M9", 371.5, 117.0], ["M9", 374.5, 117.0], ["M9", 377.5, 117.0],
    ["M9", 365.5, 125.0], ["M9", 368.5, 125.0], ["M9", 371.5, 125.0], ["M9", 374.5, 125.0], ["M9", 377.5, 125.0],
    ["M9", 365.5, 133.0], ["M9", 368.5, 133.0], ["M9", 371.5, 133.0], ["M9", 374.5, 133.0], ["M9", 377.5, 133.0],
    ["M9", 365.5, 167.0], ["M9", 368.5, 167.0], ["M9", 371.5, 167.0], ["M9", 374.5, 167.0], ["M9", 377.5, 167.0],
    ["M9", 365.5, 175.0], ["M9", 368.5, 175.0], ["M9", 371.5, 175.0], ["M9", 374.5, 175.0], ["M9", 377.5, 175.0],
    ["M9", 365.5, 183.0], ["M9", 368.5, 183.0], ["M9", 371.5, 183.0], ["M9", 374.5, 183.0], ["M9", 377.5, 183.0],
    ["M9", 365.5, 217.0], ["M9", 368.5, 217.0], ["M9", 371.5, 217.0], ["M9", 374.5, 217.0], ["M9", 377.5, 217.0],
    ["M9", 365.5, 224.0], ["M9", 368.5, 224.0], ["M9", 371.5, 224.0], ["M9", 374.5, 224.0], ["M9", 377.5, 224.0],
    ["M9", 365.5, 231.0], ["M9", 368.5, 231.0], ["M9", 371.5, 231.0], ["M9", 374.5, 231.0], ["M9", 377.5, 231.0],
    ["M9", 415.5, 17.0], ["M9", 418.5, 17.0], ["M9", 421.5, 17.0], ["M9", 424.5, 17.0], ["M9", 427.5, 17.0],
    ["M9", 415.5, 25.0], ["M9", 418.5, 25.0], ["M9", 421.5, 25.0], ["M9", 424.5, 25.0], ["M9", 427.5, 25.0],
    ["M9", 415.5, 33.0], ["M9", 418.5, 33.0], ["M9", 421.5, 33.0], ["M9", 424.5, 33.0], ["M9", 427.5, 33.0],
    ["M9", 415.5, 67.0], ["M9", 418.5, 67.0], ["M9", 421.5, 67.0], ["M9", 424.5, 67.0], ["M9", 427.5, 67.0],
    ["M9", 415.5, 75.0], ["M9", 418.5, 75.0], ["M9", 421.5, 75.0], ["M9", 424.5, 75.0], ["M9", 427.5, 75.0],
    ["M9", 415.5, 83.0], ["M9", 418.5, 83.0], ["M9", 421.5, 83.0], ["M9", 424.5, 83.0], ["M9", 427.5, 83.0],
    ["M9", 415.5, 117.0], ["M9", 418.5, 117.0], ["M9", 421.5, 117.0], ["M9", 424.5, 117.0], ["M9", 427.5, 117.0],
    ["M9", 415.5, 125.0], ["M9", 418.5, 125.0], ["M9", 421.5, 125.0], ["M9", 424.5, 125.0], ["M9", 427.5, 125.0],
    ["M9", 415.5, 133.0], ["M9", 418.5, 133.0], ["M9", 421.5, 133.0], ["M9", 424.5, 133.0], ["M9", 427.5, 133.0],
    ["M9", 415.5, 167.0], ["M9", 418.5, 167.0], ["M9", 421.5, 167.0], ["M9", 424.5, 167.0], ["M9", 427.5, 167.0],
    ["M9", 415.5, 175.0], ["M9", 418.5, 175.0], ["M9", 421.5, 175.0], ["M9", 424.5, 175.0], ["M9", 427.5, 175.0],
    ["M9", 415.5, 183.0], ["M9", 418.5, 183.0], ["M9", 421.5, 183.0], ["M9", 424.5, 183.0], ["M9", 427.5, 183.0],
    ["M9", 415.5, 217.0], ["M9", 418.5, 217.0], ["M9", 421.5, 217.0], ["M9", 424.5, 217.0], ["M9", 427.5, 217.0],
    ["M9", 415.5, 224.0], ["M9", 418.5, 224.0], ["M9", 421.5, 224.0], ["M9", 424.5, 224.0], ["M9", 427.5, 224.0],
    ["M9", 415.5, 231.0], ["M9", 418.5, 231.0], ["M9", 421.5, 231.0], ["M9", 424.5, 231.0], ["M9", 427.5, 231.0],
    ["M9", 465.5, 17.0], ["M9", 468.5, 17.0], ["M9", 471.5, 17.0], ["M9", 474.5, 17.0], ["M9", 477.5, 17.0],
    ["M9", 465.5, 25.0], ["M9", 468.5, 25.0], ["M9", 471.5, 25.0], ["M9", 474.5, 25.0], ["M9", 477.5, 25.0],
    ["M9", 465.5, 33.0], ["M9", 468.5, 33.0], ["M9", 471.5, 33.0], ["M9", 474.5, 33.0], ["M9", 477.5, 33.0],
    ["M9", 465.5, 67.0], ["M9", 468.5, 67.0], ["M9", 471.5, 67.0], ["M9", 474.5, 67.0], ["M9", 477.5, 67.0],
    ["M9", 465.5, 75.0], ["M9", 468.5, 75.0], ["M9", 471.5, 75.0], ["M9", 474.5, 75.0], ["M9", 477.5, 75.0],
    ["M9", 465.5, 83.0], ["M9", 468.5, 83.0], ["M9", 471.5, 83.0], ["M9", 474.5, 83.0], ["M9", 477.5, 83.0],
    ["M9", 465.5, 117.0], ["M9", 468.5, 117.0], ["M9", 471.5, 117.0], ["M9", 474.5, 117.0], ["M9", 477.5, 117.0],
    ["M9", 465.5, 125.0], ["M9", 468.5, 125.0], ["M9", 471.5, 125.0], ["M9", 474.5, 125.0], ["M9", 477.5, 125.0],
    ["M9", 465.5, 133.0], ["M9", 468.5, 133.0], ["M9", 471.5, 133.0], ["M9", 474.5, 133.0], ["M9", 477.5, 133.0],
    ["M9", 465.5, 142.0], ["M9", 468.5, 142.0], ["M9", 471.5, 142.0], ["M9", 474.5, 142.0], ["M9", 477.5, 142.0],
    ["M9", 465.5, 150.0], ["M9", 468.5, 150.0], ["M9", 471.5, 150.0], ["M9", 474.5, 150.0], ["M9", 477.5, 150.0],
    ["M9", 465.5, 158.0], ["M9", 468.5, 158.0], ["M9", 471.5, 158.0], ["M9", 474.5, 158.0], ["M9", 477.5, 158.0],
    ["M9", 515.5, 17.0], ["M9", 518.5, 17.0], ["M9", 521.5, 17.0], ["M9", 524.5, 17.0], ["M9", 527.5, 17.0],
    ["M9", 515.5, 25.0], ["M9", 518.5, 25.0], ["M9", 521.5, 25.0], ["M9", 524.5, 25.0], ["M9", 527.5, 25.0],
    ["M9", 515.5, 33.0], ["M9", 518.5, 33.0], ["M9", 521.5, 33.0], ["M9", 524.5, 33.0], ["M9", 527.5, 33.0],
    ["M9", 515.5, 67.0], ["M9", 518.5, 67.0], ["M9", 521.5, 67.0], ["M9", 524.5, 67.0], ["M9", 527.5, 67.0],
    ["M9", 515.5, 75.0], ["M9", 518.5, 75.0], ["M9", 521.5, 75.0], ["M9", 524.5, 75.0], ["M9", 527.5, 75.0],
    ["M9", 515.5, 83.0], ["M9", 518.5, 83.0], ["M9", 521.5, 83.0], ["M9", 524.5, 83.0], ["M9", 527.5, 83.0],
    ["M9", 515.5, 117.0], ["M9", 518.5, 117.0], ["M9", 521.5, 117.0], ["M9", 524.5, 117.0], ["M9", 527.5, 117.0],
    ["M9", 515.5, 125.0], ["M9", 518.5, 125.0], ["M9", 521.5, 125.0], ["M9", 524.5, 125.0], ["M9", 527.5, 125.0],
    ["M9", 515.5, 133.0], ["M9", 518.5, 133.0], ["M9", 521.5, 133.0], ["M9", 524.5, 133.0], ["M9", 527.5, 133.0],
    ["M9", 515.5, 142.0], ["M9", 518.5, 142.0], ["M9", 521.5, 142.0], ["M9", 524.5, 142.0], ["M9", 527.5, 142.0],
    ["M9", 515.5, 150.0], ["M9", 518.5, 150.0], ["M9", 521.5, 150.0], ["M9", 524.5, 150.0], ["M9", 527.5, 150.0],
    ["M9", 515.5, 158.0], ["M9", 518.5, 158.0], ["M9", 521.5, 158.0], ["M9", 524.5, 158.0], ["M9", 527.5, 158.0],
    ["M9", 565.5, 17.0], ["M9", 568.5, 17.0], ["M9", 571.5, 17.0], ["M9", 574.5, 17.0], ["M9", 577.5, 17.0],
    ["M9", 565.5, 25.0], ["M9", 568.5, 25.0], ["M9", 571.5, 25.0], ["M9", 574.5, 25.0], ["M9", 577.5, 25.0],
    ["M9", 565.5, 33.0], ["M9", 568.5, 33.0], ["M9", 571.5, 33.0], ["M9", 574.5, 33.0], ["M9", 577.5, 33.0],
    ["M9", 565.5, 67.0], ["M9", 568.5, 67.0], ["M9", 571.5, 67.0], ["M9", 574.5, 67.0], ["M9", 577.5, 67.0],
    ["M9", 565.5, 75.0], ["M9", 568.5, 75.0], ["M9", 571.5, 75.0], ["M9", 574.5, 75.0], ["M9", 577.5, 75.0],
    ["M9", 565.5, 83.0], ["M9", 568.5, 83.0], ["M9", 571.5, 83.0], ["M9", 574.5, 83.0], ["M9", 577.5, 83.0],
    ["M9", 565.5, 117.0], ["M9", 568.5, 117.0], ["M9", 571.5, 117.0], ["M9", 574.5, 117.0], ["M9", 577.5, 117.0],
    ["M9", 565.5, 125.0], ["M9", 568.5, 125.0], ["M9", 571.5, 125.0], ["M9", 574.5, 125.0], ["M9", 577.5, 125.0],
    ["M9", 565.5, 133.0], ["M9", 568.5, 133.0], ["M9", 571.5, 133.0], ["M9", 574.5, 133.0], ["M9", 577.5, 133.0],
    ["M9", 565.5, 142.0], ["M9", 568.5, 142.0], ["M9", 571.5, 142.0], ["M9", 574.5, 142.0], ["M9", 577.5, 142.0],
    ["M9", 565.5, 150.0], ["M9", 568.5, 150.0], ["M9", 571.5, 150.0], ["M9", 574.5, 150.0], ["M9", 577.5, 150.0],
    ["M9", 565.5, 158.0], ["M9", 568.5, 158.0], ["M9", 571.5, 158.0], ["M9", 574.5, 158.0], ["M9", 577.5, 158.0],
    ["M9", 615.5, 17.0], ["M9", 618.5, 17.0], ["M9", 621.5, 17.0], ["M9", 624.5, 17.0], ["M9", 627.5, 17.0],
    ["M9", 615.5, 25.0], ["M9", 618.5, 25.0], ["M9", 621.5, 25.0], ["M9", 624.5, 25.0], ["M9", 627.5, 25.0],
    ["M9", 615.5, 33.0], ["M9", 618.5, 33.0], ["M9", 621.5, 33.0], ["M9", 624.5, 33.0], ["M9", 627.5, 33.0],
    ["M9", 615.5, 67.0], ["M9", 618.5, 67.0], ["M9", 621.5, 67.0], ["M9", 624.5, 67.0], ["M9", 627.5, 67.0],
    ["M9", 615.5, 75.0], ["M9", 618.5, 75.0], ["M9", 621.5, 75.0], ["M9", 624.5, 75.0], ["M9", 627.5, 75.0],
    ["M9", 615.5, 83.0], ["M9", 618.5, 83.0], ["M9", 621.5, 83.0], ["M9", 624.5, 83.0], ["M9", 627.5, 83.0],
    ["M9", 615.5, 117.0], ["M9", 618.5, 117.0], ["M9", 621.5, 117.0], ["M9", 624.5, 117.0], ["M9", 627.5, 117.0],
    ["M9", 615.5, 125.0], ["M9", 618.5, 125.0], ["M9", 621.5, 125.0], ["M9", 624.5, 125.0], ["M9", 627.5, 125.0],
    ["M9", 615.5, 133.0], ["M9", 618.5, 133.0], ["M9", 621.5, 133.0], ["M9", 624.5, 133.0], ["M9", 627.5, 133.0],
    ["M9", 615.5, 142.0], ["M9", 618.5, 142.0], ["M9", 621.5, 142.0], ["M9", 624.5, 142.0], ["M9", 627.5, 142.0],
    ["M9", 615.5, 150.0], ["M9", 618.5, 150.0], ["M9", 621.5, 150.0], ["M9", 624.5, 150.0], ["M9", 627.5, 150.0],
    ["M9", 615.5, 158.0], ["M9", 618.5, 158.0], ["M9", 621.5, 158.0], ["M9", 624.5, 158.0], ["M9", 627.5, 158.0],
    ["M9", 665.5, 17.0], ["M9", 668.5, 17.0], ["M9", 671.5, 17.0], ["M9", 674.5, 17.0], ["M9", 677.5, 17.0],
    ["M9", 665.5, 25.0], ["M9", 668.5, 25.0], ["M9", 671.5, 25.0], ["M9", 674.5, 25.0], ["M9", 677.5, 25.0],
    ["M9", 665.5, 33.0], ["M9", 668.5, 33.0], ["M9", 671.5, 33.0], ["M9", 674.5, 33.0], ["M9", 677.5, 33.0],
    ["M9", 665.5, 67.0], ["M9", 668.5, 67.0], ["M9", 671.5, 67.0], ["M9", 674.5, 67.0], ["M9", 677.5, 67.0],
    ["M9", 665.5, 75.0], ["M9", 668.5, 75.0], ["M9", 671.5, 75.0], ["M9", 674.5, 75.0], ["M9", 677.5, 75.0],
    ["M9", 665.5, 83.0], ["M9", 668.5, 83.0], ["M9", 671.5, 83.0], ["M9", 674.5, 83.0], ["M9", 677.5, 83.0],
    ["M9", 665.5, 117.0], ["M9", 668.5, 117.0], ["M9", 671.5, 117.0], ["M9", 674.5, 117.0], ["M9", 677.5, 117.0],
    ["M9", 665.5, 125.0], ["M9", 668.5, 125.0], ["M9", 671.5, 125.0], ["M9", 674.5, 125.0], ["M9", 677.5, 125.0],
    ["M9", 665.5, 133.0], ["M9", 668.5, 133.0], ["M9", 671.5, 133.0], ["M9", 674.5, 133.0], ["M9", 677.5, 133.0],
    ["M9", 665.5, 142.0], ["M9", 668.5, 142.0], ["M9", 671.5, 142.0], ["M9", 674.5, 142.0], ["M9", 677.5, 142.0],
    ["M9", 665.5, 150.0], ["M9", 668.5, 150.0], ["M9", 671.5, 150.0], ["M9", 674.5, 150.0], ["M9", 677.5, 150.0],
    ["M9", 665.5, 158.0], ["M9", 668.5, 158.0], ["M9", 671.5, 158.0], ["M9", 674.5, 158.0], ["M9", 677.5, 158.0],
]
sources.VSS = [
    ["M9", 40.5, 17.0], ["M9", 43.5, 17.0], ["M9", 46.5, 17.0], ["M9", 49.5, 17.0], ["M9", 52.5, 17.0],
    ["M9", 40.5, 25.0], ["M9", 43.5, 25.0], ["M9", 46.5, 25.0], ["M9", 49.5, 25.0], ["M9", 52.5, 25.0],
    ["M9", 40.5, 33.0], ["M9", 43.5, 33.0], ["M9", 46.5, 33.0], ["M9", 49.5, 33.0], ["M9", 52.5, 33.0],
    ["M9", 40.5, 67.0], ["M9", 43.5, 67.0], ["M9", 46.5, 67.0], ["M9", 49.5, 67.0], ["M9", 52.5, 67.0],
    ["M9", 40.5, 75.0], ["M9", 43.5, 75.0], ["M9", 46.5, 75.0], ["M9", 49.5, 75.0], ["M9", 52.5, 75.0],
    ["M9", 40.5, 83.0], ["M9", 43.5, 83.0], ["M9", 46.5, 83.0], ["M9", 49.5, 83.0], ["M9", 52.5, 83.0],
    ["M9", 40.5, 117.0], ["M9", 43.5, 117.0], ["M9", 46.5, 117.0], ["M9", 49.5, 117.0], ["M9", 52.5, 117.0],
    ["M9", 40.5, 125.0], ["M9", 43.5, 125.0], ["M9", 46.5, 125.0], ["M9", 49.5, 125.0], ["M9", 52.5, 125.0],
    ["M9", 40.5, 133.0], ["M9", 43.5, 133.0], ["M9", 46.5, 133.0], ["M9", 49.5, 133.0], ["M9", 52.5, 133.0],
    ["M9", 40.5, 167.0], ["M9", 43.5, 167.0], ["M9", 46.5, 167.0], ["M9", 49.5, 167.0], ["M9", 52.5, 167.0],
    ["M9", 40.5, 175.0], ["M9", 43.5, 175.0], ["M9", 46.5, 175.0], ["M9", 49.5, 175.0], ["M9", 52.5, 175.0],
    ["M9", 40.5, 183.0], ["M9", 43.5, 183.0], ["M9", 46.5, 183.0], ["M9", 49.5, 183.0], ["M9", 52.5, 183.0],
    ["M9", 40.5, 217.0], ["M9", 43.5, 217.0], ["M9", 46.5, 217.0], ["M9", 49.5, 217.0], ["M9", 52.5, 217.0],
    ["M9", 40.5, 224.0], ["M9", 43.5, 224.0], ["M9", 46.5, 224.0], ["M9", 49.5, 224.0], ["M9", 52.5, 224.0],
    ["M9", 40.5, 231.0], ["M9", 43.5, 231.0], ["M9", 46.5, 231.0], ["M9", 49.5, 231.0], ["M9", 52.5, 231.0],
    ["M9", 90.5, 17.0], ["M9", 93.5, 17.0], ["M9", 96.5, 17.0], ["M9", 99.5, 17.0], ["M9", 102.5, 17.0],
    ["M9", 90.5, 25.0], ["M9", 93.5, 25.0], ["M9", 96.5, 25.0], ["M9", 99.5, 25.0], ["M9", 102.5, 25.0],
    ["M9", 90.5, 33.0], ["M9", 93.5, 33.0], ["M9", 96.5, 33.0], ["M9", 99.5, 33.0], ["M9", 102.5, 33.0],
    ["M9", 90.5, 67.0], ["M9", 93.5, 67.0], ["M9", 96.5, 67.0], ["M9", 99.5, 67.0], ["M9", 102.5, 67.0],
    ["M9", 90.5, 75.0], ["M9", 93.5, 75.0], ["M9", 96.5, 75.0], ["M9", 99.5, 75.0], ["M9", 102.5, 75.0],
    ["M9", 90.5, 83.0], ["M9", 93.5, 83.0], ["M9", 96.5, 83.0], ["M9", 99.5, 83.0], ["M9", 102.5, 83.0],
    ["M9", 90.5, 117.0], ["M9", 93.5, 117.0], ["M9", 96.5, 117.0], ["M9", 99.5, 117.0], ["M9", 102.5, 117.0],
    ["M9", 90.5, 125.0], ["M9", 93.5, 125.0], ["M9", 96.5, 125.0], ["M9", 99.5, 125.0], ["M9", 102.5, 125.0],
    ["M9", 90.5, 133.0], ["M9", 93.5, 133.0], ["M9", 96.5, 133.0], ["M9", 99.5, 133.0], ["M9", 102.5, 133.0],
    ["M9", 90.5, 167.0], ["M9", 93.5, 167.0], ["M9", 96.5, 167.0], ["M9", 99.5, 167.0], ["M9", 102.5, 167.0],
    ["M9", 90.5, 175.0], ["M9", 93.5, 175.0], ["M9", 96.5, 175.0], ["M9", 99.5, 175.0], ["M9", 102.5, 175.0],
    ["M9", 90.5, 183.0], ["M9", 93.5, 183.0], ["M9", 96.5, 183.0], ["M9", 99.5, 183.0], ["M9", 102.5, 183.0],
    ["M9", 90.5, 217.0], ["M9", 93.5, 217.0], ["M9", 96.5, 217.0], ["M9", 99.5, 217.0], ["M9", 102.5, 217.0],
    ["M9", 90.5, 224.0], ["M9", 93.5, 224.0], ["M9", 96.5, 224.0], ["M9", 99.5, 224.0], ["M9", 102.5, 224.0],
    ["M9", 90.5, 231.0], ["M9", 93.5, 231.0], ["M9", 96.5, 231.0], ["M9", 99.5, 231.0], ["M9", 102.5, 231.0],
    ["M9", 140.5, 17.0], ["M9", 143.5, 17.0], ["M9", 146.5, 17.0], ["M9", 149.5, 17.0], ["M9", 152.5, 17.0],
    ["M9", 140.5, 25.0], ["M9", 143.5, 25.0], ["M9", 146.5, 25.0], ["M9", 149.5, 25.0], ["M9", 152.5, 25.0],
    ["M9", 140.5, 33.0], ["M9", 143.5, 33.0], ["M9", 146.5, 33.0], ["M9", 149.5, 33.0], ["M9", 152.5, 33.0],
    ["M9", 140.5, 67.0], ["M9", 143.5, 67.0], ["M9", 146.5, 67.0], ["M9", 149.5, 67.0], ["M9", 152.5, 67.0],
    ["M9", 140.5, 75.0], ["M9", 143.5, 75.0], ["M9", 146.5, 75.0], ["M9", 149.5, 75.0], ["M9", 152.5, 75.0],
    ["M9", 140.5, 83.0], ["M9", 143.5, 83.0], ["M9", 146.5, 83.0], ["M9", 149.5, 83.0], ["M9", 152.5, 83.0],
    ["M9", 140.5, 117.0], ["M9", 143.5, 117.0], ["M9", 146.5, 117.0], ["M9", 149.5, 117.0], ["M9", 152.5, 117.0],
    ["M9", 140.5, 125.0], ["M9", 143.5, 125.0], ["M9", 146.5, 125.0], ["M9", 149.5, 125.0], ["M9", 152.5, 125.0],
    ["M9", 140.5, 133.0], ["M9", 143.5, 133.0], ["M9", 146.5, 133.0], ["M9", 149.5, 133.0], ["M9", 152.5, 133.0],
    ["M9", 140.5, 167.0], ["M9", 143.5, 167.0], ["M9", 146.5, 167.0], ["M9", 149.5, 167.0], ["M9", 152.5, 167.0],
    ["M9", 140.5, 175.0], ["M9", 143.5, 175.0], ["M9", 146.5, 175.0], ["M9", 149.5, 175.0], ["M9", 152.5, 175.0],
    ["M9", 140.5, 183.0], ["M9", 143.5, 183.0], ["M9", 146.5, 183.0], ["M9", 149.5, 183.0], ["M9", 152.5, 183.0],
    ["M9", 140.5, 217.0], ["M9", 143.5, 217.0], ["M9", 146.5, 217.0], ["M9", 149.5, 217.0], ["M9", 152.5, 217.0],
    ["M9", 140.5, 224.0], ["M9", 143.5, 224.0], ["M9", 146.5, 224.0], ["M9", 149.5, 224.0], ["M9", 152.5, 224.0],
    ["M9", 140.5, 231.0], ["M9", 143.5, 231.0], ["M9", 146.5, 231.0], ["M9", 149.5, 231.0], ["M9", 152.5, 231.0],
    ["M9", 190.5, 17.0], ["M9", 193.5, 17.0], ["M9", 196.5, 17.0], ["M9", 199.5, 17.0], ["M9", 202.5, 17.0],
    ["M9", 190.5, 25.0], ["M9", 193.5, 25.0], ["M9", 196.5, 25.0], ["M9", 199.5, 25.0], ["M9", 202.5, 25.0],
    ["M9", 190.5, 33.0], ["M9", 193.5, 33.0], ["M9", 196.5, 33.0], ["M9", 199.5, 33.0], ["M9", 202.5, 33.0],
    ["M9", 190.5, 67.0], ["M9", 193.5, 67.0], ["M9", 196.5, 67.0], ["M9", 199.5, 67.0], ["M9", 202.5, 67.0],
    ["M9", 190.5, 75.0], ["M9", 193.5, 75.0], ["M9", 196.5, 75.0], ["M9", 199.5, 75.0], ["M9", 202.5, 75.0],
    ["M9", 190.5, 83.0], ["M9", 193.5, 83.0], ["M9", 196.5, 83.0], ["M9", 199.5, 83.0], ["M9", 202.5, 83.0],
    ["M9", 190.5, 117.0], ["M9", 193.5, 117.0], ["M9", 196.5, 117.0], ["M9", 199.5, 117.0], ["M9", 202.5, 117.0],
    ["M9", 190.5, 125.0], ["M9", 193.5, 125.0], ["M9", 196.5, 125.0], ["M9", 199.5, 125.0], ["M9", 202.5, 125.0],
    ["M9", 190.5, 133.0], ["M9", 193.5, 133.0], ["M9", 196.5, 133.0], ["M9", 199.5, 133.0], ["M9", 202.5, 133.0],
    ["M9", 190.5, 167.0], ["M9", 193.5, 167.0], ["M9", 196.5, 167.0], ["M9", 199.5, 167.0], ["M9", 202.5, 167.0],
    ["M9", 190.5, 175.0], ["M9", 193.5, 175.0], ["M9", 196.5, 175.0], ["M9", 199.5, 175.0], ["M9", 202.5, 175.0],
    ["M9", 190.5, 183.0], ["M9", 193.5, 183.0], ["M9", 196.5, 183.0], ["M9", 199.5, 183.0], ["M9", 202.5, 183.0],
    ["M9", 190.5, 217.0], ["M9", 193.5, 217.0], ["M9", 196.5, 217.0], ["M9", 199.5, 217.0], ["M9", 202.5, 217.0],
    ["M9", 190.5, 224.0], ["M9", 193.5, 224.0], ["M9", 196.5, 224.0], ["M9", 199.5, 224.0], ["M9", 202.5, 224.0],
    ["M9", 190.5, 231.0], ["M9", 193.5, 231.0], ["M9", 196.5, 231.0], ["M9", 199.5, 231.0], ["M9", 202.5, 231.0],
    ["M9", 240.5, 17.0], ["M9", 243.5, 17.0], ["M9", 246.5, 17.0], ["M9", 249.5, 17.0], ["M9", 252.5, 17.0],
    ["M9", 240.5, 25.0], ["M9", 243.5, 25.0], ["M9", 246.5, 25.0], ["M9", 249.5, 25.0], ["M9", 252.5, 25.0],
    ["M9", 240.5, 33.0], ["M9", 243.5, 33.0], ["M9", 246.5, 33.0], ["M9", 249.5, 33.0], ["M9", 252.5, 33.0],
    ["M9", 240.5, 67.0], ["M9", 243.5, 67.0], ["M9", 246.5, 67.0], ["M9", 249.5, 67.0], ["M9", 252.5, 67.0],
    ["M9", 240.5, 75.0], ["M9", 243.5, 75.0], ["M9", 246.5, 75.0], ["M9", 249.5, 75.0], ["M9", 252.5, 75.0],
    ["M9", 240.5, 83.0], ["M9", 243.5, 83.0], ["M9", 246.5, 83.0], ["M9", 249.5, 83.0], ["M9", 252.5, 83.0],
    ["M9", 240.5, 117.0], ["M9", 243.5, 117.0], ["M9", 246.5, 117.0], ["M9", 249.5, 117.0], ["M9", 252.5, 117.0],
    ["M9", 240.5, 125.0], ["M9", 243.5, 125.0], ["M9", 246.5, 125.0], ["M9", 249.5, 125.0], ["M9", 252.5, 125.0],
    ["M9", 240.5, 133.0], ["M9", 243.5, 133.0], ["M9", 246.5, 133.0], ["M9", 249.5, 133.0], ["M9", 252.5, 133.0],
    ["M9", 240.5, 167.0], ["M9", 243.5, 167.0], ["M9", 246.5, 167.0], ["M9", 249.5, 167.0], ["M9", 252.5, 167.0],
    ["M9", 240.5, 175.0], ["M9", 243.5, 175.0], ["M9", 246.5, 175.0], ["M9", 249.5, 175.0], ["M9", 252.5, 175.0],
    ["M9", 240.5, 183.0], ["M9", 243.5, 183.0], ["M9", 246.5, 183.0], ["M9", 249.5, 183.0], ["M9", 252.5, 183.0],
    ["M9", 240.5, 217.0], ["M9", 243.5, 217.0], ["M9", 246.5, 217.0], ["M9", 249.5, 217.0], ["M9", 252.5, 217.0],
    ["M9", 240.5, 224.0], ["M9", 243.5, 224.0], ["M9", 246.5, 224.0], ["M9", 249.5, 224.0], ["M9", 252.5, 224.0],
    ["M9", 240.5, 231.0], ["M9", 243.5, 231.0], ["M9", 246.5, 231.0], ["M9", 249.5, 231.0], ["M9", 252.5, 231.0],
    ["M9", 290.5, 17.0], ["M9", 293.5, 17.0], ["M9", 296.5, 17.0], ["M9", 299.5, 17.0], ["M9", 302.5, 17.0],
    ["M9", 290.5, 25.0], ["M9", 293.5, 25.0], ["M9", 296.5, 25.0], ["M9", 299.5, 25.0], ["M9", 302.5, 25.0],
    ["M9", 290.5, 33.0], ["M9", 293.5, 33.0], ["M9", 296.5, 33.0], ["M9", 299.5, 33.0], ["M9", 302.5, 33.0],
    ["M9", 290.5, 67.0], ["M9", 293.5, 67.0], ["M9", 296.5, 67.0], ["M9", 299.5, 67.0], ["M9", 302.5, 67.0],
    ["M9", 290.5, 75.0], ["M9", 293.5, 75.0], ["M9", 296.5, 75.0], ["M9", 299.5, 75.0], ["M9", 302.5, 75.0],
    ["M9", 290.5, 83.0], ["M9", 293.5, 83.0], ["M9", 296.5, 83.0], ["M9", 299.5, 83.0], ["M9", 302.5, 83.0],
    ["M9", 290.5, 117.0], ["M9", 293.5, 117.0], ["M9", 296.5, 117.0], ["M9", 299.5, 117.0], ["M9", 302.5, 117.0],
    ["M9", 290.5, 125.0], ["M9", 293.5, 125.0], ["M9", 296.5, 125.0], ["M9", 299.5, 125.0], ["M9", 302.5, 125.0],
    ["M9", 290.5, 133.0], ["M9", 293.5, 133.0], ["M9", 296.5, 133.0], ["M9", 299.5, 133.0], ["M9", 302.5, 133.0],
    ["M9", 290.5, 167.0], ["M9", 293.5, 167.0], ["M9", 296.5, 167.0], ["M9", 299.5, 167.0], ["M9", 302.5, 167.0],
    ["M9", 290.5, 175.0], ["M9", 293.5, 175.0], ["M9", 296.5, 175.0], ["M9", 299.5, 175.0], ["M9", 302.5, 175.0],
    ["M9", 290.5, 183.0], ["M9", 293.5, 183.0], ["M9", 296.5, 183.0], ["M9", 299.5, 183.0], ["M9", 302.5, 183.0],
    ["M9", 290.5, 217.0], ["M9", 293.5, 217.0], ["M9", 296.5, 217.0], ["M9", 299.5, 217.0], ["M9", 302.5, 217.0],
    ["M9", 290.5, 224.0], ["M9", 293.5, 224.0], ["M9", 296.5, 224.0], ["M9", 299.5, 224.0], ["M9", 302.5, 224.0],
    ["M9", 290.5, 231.0], ["M9", 293.5, 231.0], ["M9", 296.5, 231.0], ["M9", 299.5, 231.0], ["M9", 302.5, 231.0],
    ["M9", 340.5, 17.0], ["M9", 343.5, 17.0], ["M9", 346.5, 17.0], ["M9", 349.5, 17.0], ["M9", 352.5, 17.0],
    ["M9", 340.5, 25.0], ["M9", 343.5, 25.0], ["M9", 346.5, 25.0], ["M9", 349.5, 25.0], ["M9", 352.5, 25.0],
    ["M9", 340.5, 33.0], ["M9", 343.5, 33.0], ["M9", 346.5, 33.0], ["M9", 349.5, 33.0], ["M9", 352.5, 33.0],
    ["M9", 340.5, 67.0], ["M9", 343.5, 67.0], ["M9", 346.5, 67.0], ["M9", 349.5, 67.0], ["M9", 352.5, 67.0],
    ["M9", 340.5, 75.0], ["M9", 343.5, 75.0], ["M9", 346.5, 75.0], ["M9", 349.5, 75.0], ["M9", 352.5, 75.0],
    ["M9", 340.5, 83.0], ["M9", 343.5, 83.0], ["M9", 346.5, 83.0], ["M9", 349.5, 83.0], ["M9", 352.5, 83.0],
    ["M9", 340.5, 117.0], ["M9", 343.5, 117.0], ["M9", 346.5, 117.0], ["M9", 349.5, 117.0], ["M9", 352.5, 117.0],
    ["M9", 340.5, 125.0], ["M9", 343.5, 125.0], ["M9", 346.5, 125.0], ["M9", 349.5, 125.0], ["M9", 352.5, 125.0],
    ["M9", 340.5, 133.0], ["M9", 343.5, 133.0], ["M9", 346.5, 133.0], ["M9", 349.5, 133.0], ["M9", 352.5, 133.0],
    ["M9", 340.5, 167.0], ["M9", 343.5, 167.0], ["M9", 346.5, 167.0], ["M9", 349.5, 167.0], ["M9", 352.5, 167.0],
    ["M9", 340.5, 175.0], ["M9", 343.5, 175.0], ["M9", 346.5, 175.0], ["M9", 349.5, 175.0], ["M9", 352.5, 175.0],
    ["M9", 340.5, 183.0], ["M9", 343.5, 183.0], ["M9", 346.5, 183.0], ["M9", 349.5, 183.0], ["M9", 352.5, 183.0],
    ["M9", 340.5, 217.0], ["M9", 343.5, 217.0], ["M9", 346.5, 217.0], ["M9", 349.5, 217.0], ["M9", 352.5, 217.0],
    ["M9", 340.5, 224.0], ["M9", 343.5, 224.0], ["M9", 346.5, 224.0], ["M9", 349.5, 224.0], ["M9", 352.5, 224.0],
    ["M9", 340.5, 231.0], ["M9", 343.5, 231.0], ["M9", 346.5, 231.0], ["M9", 349.5, 231.0], ["M9", 352.5, 231.0],
    ["M9", 390.5, 17.0], ["M9", 393.5, 17.0], ["M9", 396.5, 17.0], ["M9", 399.5, 17.0], ["M9", 402.5, 17.0],
    ["M9", 390.5, 25.0], ["M9", 393.5, 25.0], ["M9", 396.5, 25.0], ["M9", 399.5, 25.0], ["M9", 402.5, 25.0],
    ["M9", 390.5, 33.0], ["M9", 393.5, 33.0], ["M9", 396.5, 33.0], ["M9", 399.5, 33.0], ["M9", 402.5, 33.0],
    ["M9", 390.5, 67.0], ["M9", 393.5, 67.0], ["M9", 396.5, 67.0], ["M9", 399.5, 67.0], ["M9", 402.5, 67.0],
    ["M9", 390.5, 75.0], ["M9", 393.5, 75.0], ["M9", 396.5, 75.0], ["M9", 399.5, 75.0], ["M9", 402.5, 75.0],
    ["M9", 390.5, 83.0], ["M9", 393.5, 83.0], ["M9", 396.5, 83.0], ["M9", 399.5, 83.0], ["M9", 402.5, 83.0],
    ["M9", 390.5, 117.0], ["M9", 393.5, 117.0], ["M9", 396.5, 117.0], ["M9", 399.5, 117.0], ["M9", 402.5, 117.0],
    ["M9", 390.5, 125.0], ["M9", 393.5, 125.0], ["M9", 396.5, 125.0], ["M9", 399.5, 125.0], ["M9", 402.5, 125.0],
    ["M9", 390.5, 133.0], ["M9", 393.5, 133.0], ["M9", 396.5, 133.0], ["M9", 399.5, 133.0], ["M9", 402.5, 133.0],
    ["M9", 390.5, 167.0], ["M9", 393.5, 167.0], ["M9", 396.5, 167.0], ["M9", 399.5, 167.0], ["M9", 402.5, 167.0],
    ["M9", 390.5, 175.0], ["M9", 393.5, 175.0], ["M9", 396.5, 175.0], ["M9", 399.5, 175.0], ["M9", 402.5, 175.0],
    ["M9", 390.5, 183.0], ["M9", 393.5, 183.0], ["M9", 396.5, 183.0], ["M9", 399.5, 183.0], ["M9", 402.5, 183.0],
    ["M9", 390.5, 217.0], ["M9", 393.5, 217.0], ["M9", 396.5, 217.0], ["M9", 399.5, 217.0], ["M9", 402.5, 217.0],
    ["M9", 390.5, 224.0], ["M9", 393.5, 224.0], ["M9", 396.5, 224.0], ["M9", 399.5, 224.0], ["M9", 402.5, 224.0],
    ["M9", 390.5, 231.0], ["M9", 393.5, 231.0], ["M9", 396.5, 231.0], ["M9", 399.5, 231.0], ["M9", 402.5, 231.0],
    ["M9", 440.5, 17.0], ["M9", 443.5, 17.0], ["M9", 446.5, 17.0], ["M9", 449.5, 17.0], ["M9", 452.5, 17.0],
    ["M9", 440.5, 25.0], ["M9", 443.5, 25.0], ["M9", 446.5, 25.0], ["M9", 449.5, 25.0], ["M9", 452.5, 25.0],
    ["M9", 440.5, 33.0], ["M9", 443.5, 33.0], ["M9", 446.5, 33.0], ["M9", 449.5, 33.0], ["M9", 452.5, 33.0],
    ["M9", 440.5, 67.0], ["M9", 443.5, 67.0], ["M9", 446.5, 67.0], ["M9", 449.5, 67.0], ["M9", 452.5, 67.0],
    ["M9", 440.5, 75.0], ["M9", 443.5, 75.0], ["M9", 446.5, 75.0], ["M9", 449.5, 75.0], ["M9", 452.5, 75.0],
    ["M9", 440.5, 83.0], ["M9", 443.5, 83.0], ["M9", 446.5, 83.0], ["M9", 449.5, 83.0], ["M9", 452.5, 83.0],
    ["M9", 440.5, 117.0], ["M9", 443.5, 117.0], ["M9", 446.5, 117.0], ["M9", 449.5, 117.0], ["M9", 452.5, 117.0],
    ["M9", 440.5, 125.0], ["M9", 443.5, 125.0], ["M9", 446.5, 125.0], ["M9", 449.5, 125.0], ["M9", 452.5, 125.0],
    ["M9", 440.5, 133.0], ["M9", 443.5, 133.0], ["M9", 446.5, 133.0], ["M9", 449.5, 133.0], ["M9", 452.5, 133.0],
    ["M9", 440.5, 167.0], ["M9", 443.5, 167.0], ["M9", 446.5, 167.0], ["M9", 449.5, 167.0], ["M9", 452.5, 167.0],
    ["M9", 440.5, 175.0], ["M9", 443.5, 175.0], ["M9", 446.5, 175.0], ["M9", 449.5, 175.0], ["M9", 452.5, 175.0],
    ["M9", 440.5, 183.0], ["M9", 443.5, 183.0], ["M9", 446.5, 183.0], ["M9", 449.5, 183.0], ["M9", 452.5, 183.0],
    ["M9", 440.5, 217.0], ["M9", 443.5, 217.0], ["M9", 446.5, 217.0], ["M9", 449.5, 217.0], ["M9", 452.5, 217.0],
    ["M9", 440.5, 224.0], ["M9", 443.5, 224.0], ["M9", 446.5, 224.0], ["M9", 449.5, 224.0], ["M9", 452.5, 224.0],
    ["M9", 440.5, 231.0], ["M9", 443.5, 231.0], ["M9", 446.5, 231.0], ["M9", 449.5, 231.0], ["M9", 452.5, 231.0],
    ["M9", 490.5, 17.0], ["M9", 493.5, 17.0], ["M9", 496.5, 17.0], ["M9", 499.5, 17.0], ["M9", 502.5, 17.0],
    ["M9", 490.5, 25.0], ["M9", 493.5, 25.0], ["M9", 496.5, 25.0], ["M9", 499.5, 25.0], ["M9", 502.5, 25.0],
    ["M9", 490.5, 33.0], ["M9", 493.5, 33.0], ["M9", 496.5, 33.0], ["M9", 499.5, 33.0], ["M9", 502.5, 33.0],
    ["M9", 490.5, 67.0], ["M9", 493.5, 67.0], ["M9", 496.5, 67.0], ["M9", 499.5, 67.0], ["M9", 502.5, 67.0],
    ["M9", 490.5, 75.0], ["M9", 493.5, 75.0], ["M9", 496.5, 75.0], ["M9", 499.5, 75.0], ["M9", 502.5, 75.0],
    ["M9", 490.5, 83.0], ["M9", 493.5, 83.0], ["M9", 496.5, 83.0], ["M9", 499.5, 83.0], ["M9", 502.5, 83.0],
    ["M9", 490.5, 117.0], ["M9", 493.5, 117.0], ["M9", 496.5, 117.0], ["M9", 499.5, 117.0], ["M9", 502.5, 117.0],
    ["M9", 490.5, 125.0], ["M9", 493.5, 125.0], ["M9", 496.5, 125.0], ["M9", 499.5, 125.0], ["M9", 502.5, 125.0],
    ["M9", 490.5, 133.0], ["M9", 493.5, 133.0], ["M9", 496.5, 133.0], ["M9", 499.5, 133.0], ["M9", 502.5, 133.0],
    ["M9", 490.5, 142.0], ["M9", 493.5, 142.0], ["M9", 496.5, 142.0], ["M9", 499.5, 142.0], ["M9", 502.5, 142.0],
    ["M9", 490.5, 150.0], ["M9", 493.5, 150.0], ["M9", 496.5, 150.0], ["M9", 499.5, 150.0], ["M9", 502.5, 150.0],
    ["M9", 490.5, 158.0], ["M9", 493.5, 158.0], ["M9", 496.5, 158.0], ["M9", 499.5, 158.0], ["M9", 502.5, 158.0],
    ["M9", 540.5, 17.0], ["M9", 543.5, 17.0], ["M9", 546.5, 17.0], ["M9", 549.5, 17.0], ["M9", 552.5, 17.0],
    ["M9", 540.5, 25.0], ["M9", 543.5, 25.0], ["M9", 546.5, 25.0], ["M9", 549.5, 25.0], ["M9", 552.5, 25.0],
    ["M9", 540.5, 33.0], ["M9", 543.5, 33.0], ["M9", 546.5, 33.0], ["M9", 549.5, 33.0], ["M9", 552.5, 33.0],
    ["M9", 540.5, 67.0], ["M9", 543.5, 67.0], ["M9", 546.5, 67.0], ["M9", 549.5, 67.0], ["M9", 552.5, 67.0],
    ["M9", 540.5, 75.0], ["M9", 543.5, 75.0], ["M9", 546.5, 75.0], ["M9", 549.5, 75.0], ["M9", 552.5, 75.0],
    ["M9", 540.5, 83.0], ["M9", 543.5, 83.0], ["M9", 546.5, 83.0], ["M9", 549.5, 83.0], ["M9", 552.5, 83.0],
    ["M9", 540.5, 117.0], ["M9", 543.5, 117.0], ["M9", 546.5, 117.0], ["M9", 549.5, 117.0], ["M9", 552.5, 117.0],
    ["M9", 540.5, 125.0], ["M9", 543.5, 125.0], ["M9", 546.5, 125.0], ["M9", 549.5, 125.0], ["M9", 552.5, 125.0],
    ["M9", 540.5, 133.0], ["M9", 543.5, 133.0], ["M9", 546.5, 133.0], ["M9", 549.5, 133.0], ["M9", 552.5, 133.0],
    ["M9", 540.5, 142.0], ["M9", 543.5, 142.0], ["M9", 546.5, 142.0], ["M9", 549.5, 142.0], ["M9", 552.5, 142.0],
    ["M9", 540.5, 150.0], ["M9", 543.5, 150.0], ["M9", 546.5, 150.0], ["M9", 549.5, 150.0], ["M9", 552.5, 150.0],
    ["M9", 540.5, 158.0], ["M9", 543.5, 158.0], ["M9", 546.5, 158.0], ["M9", 549.5, 158.0], ["M9", 552.5, 158.0],
    ["M9", 590.5, 17.0], ["M9", 593.5, 17.0], ["M9", 596.5, 17.0], ["M9", 599.5, 17.0], ["M9", 602.5, 17.0],
    ["M9", 590.5, 25.0], ["M9", 593.5, 25.0], ["M9", 596.5, 25.0], ["M9", 599.5, 25.0], ["M9", 602.5, 25.0],
    ["M9", 590.5, 33.0], ["M9", 593.5, 33.0], ["M9", 596.5, 33.0], ["M9", 599.5, 33.0], ["M9", 602.5, 33.0],
    ["M9", 590.5, 67.0], ["M9", 593.5, 67.0], ["M9", 596.5, 67.0], ["M9", 599.5, 67.0], ["M9", 602.5, 67.0],
    ["M9", 590.5, 75.0], ["M9", 593.5, 75.0], ["M9", 596.5, 75.0], ["M9", 599.5, 75.0], ["M9", 602.5, 75.0],
    ["M9", 590.5, 83.0], ["M9", 593.5, 83.0], ["M9", 596.5, 83.0], ["M9", 599.5, 83.0], ["M9", 602.5, 83.0],
    ["M9", 590.5, 117.0], ["M9", 593.5, 117.0], ["M9", 596.5, 117.0], ["M9", 599.5, 117.0], ["M9", 602.5, 117.0],
    ["M9", 590.5, 125.0], ["M9", 593.5, 125.0], ["M9", 596.5, 125.0], ["M9", 599.5, 125.0], ["M9", 602.5, 125.0],
    ["M9", 590.5, 133.0], ["M9", 593.5, 133.0], ["M9", 596.5, 133.0], ["M9", 599.5, 133.0], ["M9", 602.5, 133.0],
    ["M9", 590.5, 142.0], ["M9", 593.5, 142.0], ["M9", 596.5, 142.0], ["M9", 599.5, 142.0], ["M9", 602.5, 142.0],
    ["M9", 590.5, 150.0], ["M9", 593.5, 150.0], ["M9", 596.5, 150.0], ["M9", 599.5, 150.0], ["M9", 602.5, 150.0],
    ["M9", 590.5, 158.0], ["M9", 593.5, 158.0], ["M9", 596.5, 158.0], ["M9", 599.5, 158.0], ["M9", 602.5, 158.0],
    ["M9", 640.5, 17.0], ["M9", 643.5, 17.0], ["M9", 646.5, 17.0], ["M9", 649.5, 17.0], ["M9", 652.5, 17.0],
    ["M9", 640.5, 25.0], ["M9", 643.5, 25.0], ["M9", 646.5, 25.0], ["M9", 649.5, 25.0], ["M9", 652.5, 25.0],
    ["M9", 640.5, 33.0], ["M9", 643.5, 33.0], ["M9", 646.5, 33.0], ["M9", 649.5, 33.0], ["M9", 652.5, 33.0],
    ["M9", 640.5, 67.0], ["M9", 643.5, 67.0], ["M9", 646.5, 67.0], ["M9", 649.5, 67.0], ["M9", 652.5, 67.0],
    ["M9", 640.5, 75.0], ["M9", 643.5, 75.0], ["M9", 646.5, 75.0], ["M9", 649.5, 75.0], ["M9", 652.5, 75.0],
    ["M9", 640.5, 83.0], ["M9", 643.5, 83.0], ["M9", 646.5, 83.0], ["M9", 649.5, 83.0], ["M9", 652.5, 83.0],
    ["M9", 640.5, 117.0], ["M9", 643.5, 117.0], ["M9", 646.5, 117.0], ["M9", 649.5, 117.0], ["M9", 652.5, 117.0],
    ["M9", 640.5, 125.0], ["M9", 643.5, 125.0], ["M9", 646.5, 125.0], ["M9", 649.5, 125.0], ["M9", 652.5, 125.0],
    ["M9", 640.5, 133.0], ["M9", 643.5, 133.0], ["M9", 646.5, 133.0], ["M9", 649.5, 133.0], ["M9", 652.5, 133.0],
    ["M9", 640.5, 142.0], ["M9", 643.5, 142.0], ["M9", 646.5, 142.0], ["M9", 649.5, 142.0], ["M9", 652.5, 142.0],
    ["M9", 640.5, 150.0], ["M9", 643.5, 150.0], ["M9", 646.5, 150.0], ["M9", 649.5, 150.0], ["M9", 652.5, 150.0],
    ["M9", 640.5, 158.0], ["M9", 643.5, 158.0], ["M9", 646.5, 158.0], ["M9", 649.5, 158.0], ["M9", 652.5, 158.0],
]
