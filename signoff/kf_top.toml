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
reason = "request word, captured on the compute side when the synchronized toggle changes, at least two cycles after the toggle and a ring_clk period before the word can change"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_response_fifo.memory*"]
modes = ["func"]
reason = "response queue words, read only behind the synchronized write pointer"

# POWER
# Every M9 strap runs under one column of bumps, VDD at x = 25 + 50 i and VSS
# at x = 50 + 50 i, so each rail's bumps stand 50 um apart. Rows are at
# y = 25 + 50 j: five of them on full straps, and three on the straps that
# reach the notch and end below it at 162 um. Each bump feeds the strap
# segment under its 16 um pad, given here as three points. The straps end at
# the core's top edge (231.1 um), which cuts the top row's segment short.
[power]
workload = "case=workload"
sources.VDD = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 25.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 75.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 125.0], ["M9", 25.0, 133.0],
    ["M9", 25.0, 167.0], ["M9", 25.0, 175.0], ["M9", 25.0, 183.0],
    ["M9", 25.0, 217.0], ["M9", 25.0, 224.0], ["M9", 25.0, 231.0],
    ["M9", 75.0, 17.0], ["M9", 75.0, 25.0], ["M9", 75.0, 33.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 75.0], ["M9", 75.0, 83.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 125.0], ["M9", 75.0, 133.0],
    ["M9", 75.0, 167.0], ["M9", 75.0, 175.0], ["M9", 75.0, 183.0],
    ["M9", 75.0, 217.0], ["M9", 75.0, 224.0], ["M9", 75.0, 231.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 25.0], ["M9", 125.0, 33.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0],
    ["M9", 125.0, 167.0], ["M9", 125.0, 175.0], ["M9", 125.0, 183.0],
    ["M9", 125.0, 217.0], ["M9", 125.0, 224.0], ["M9", 125.0, 231.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 25.0], ["M9", 175.0, 33.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 75.0], ["M9", 175.0, 83.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 125.0], ["M9", 175.0, 133.0],
    ["M9", 175.0, 167.0], ["M9", 175.0, 175.0], ["M9", 175.0, 183.0],
    ["M9", 175.0, 217.0], ["M9", 175.0, 224.0], ["M9", 175.0, 231.0],
    ["M9", 225.0, 17.0], ["M9", 225.0, 25.0], ["M9", 225.0, 33.0],
    ["M9", 225.0, 67.0], ["M9", 225.0, 75.0], ["M9", 225.0, 83.0],
    ["M9", 225.0, 117.0], ["M9", 225.0, 125.0], ["M9", 225.0, 133.0],
    ["M9", 225.0, 167.0], ["M9", 225.0, 175.0], ["M9", 225.0, 183.0],
    ["M9", 225.0, 217.0], ["M9", 225.0, 224.0], ["M9", 225.0, 231.0],
    ["M9", 275.0, 17.0], ["M9", 275.0, 25.0], ["M9", 275.0, 33.0],
    ["M9", 275.0, 67.0], ["M9", 275.0, 75.0], ["M9", 275.0, 83.0],
    ["M9", 275.0, 117.0], ["M9", 275.0, 125.0], ["M9", 275.0, 133.0],
    ["M9", 275.0, 167.0], ["M9", 275.0, 175.0], ["M9", 275.0, 183.0],
    ["M9", 275.0, 217.0], ["M9", 275.0, 224.0], ["M9", 275.0, 231.0],
    ["M9", 325.0, 17.0], ["M9", 325.0, 25.0], ["M9", 325.0, 33.0],
    ["M9", 325.0, 67.0], ["M9", 325.0, 75.0], ["M9", 325.0, 83.0],
    ["M9", 325.0, 117.0], ["M9", 325.0, 125.0], ["M9", 325.0, 133.0],
    ["M9", 325.0, 167.0], ["M9", 325.0, 175.0], ["M9", 325.0, 183.0],
    ["M9", 325.0, 217.0], ["M9", 325.0, 224.0], ["M9", 325.0, 231.0],
    ["M9", 375.0, 17.0], ["M9", 375.0, 25.0], ["M9", 375.0, 33.0],
    ["M9", 375.0, 67.0], ["M9", 375.0, 75.0], ["M9", 375.0, 83.0],
    ["M9", 375.0, 117.0], ["M9", 375.0, 125.0], ["M9", 375.0, 133.0],
    ["M9", 375.0, 167.0], ["M9", 375.0, 175.0], ["M9", 375.0, 183.0],
    ["M9", 375.0, 217.0], ["M9", 375.0, 224.0], ["M9", 375.0, 231.0],
    ["M9", 425.0, 17.0], ["M9", 425.0, 25.0], ["M9", 425.0, 33.0],
    ["M9", 425.0, 67.0], ["M9", 425.0, 75.0], ["M9", 425.0, 83.0],
    ["M9", 425.0, 117.0], ["M9", 425.0, 125.0], ["M9", 425.0, 133.0],
    ["M9", 425.0, 167.0], ["M9", 425.0, 175.0], ["M9", 425.0, 183.0],
    ["M9", 425.0, 217.0], ["M9", 425.0, 224.0], ["M9", 425.0, 231.0],
    ["M9", 475.0, 17.0], ["M9", 475.0, 25.0], ["M9", 475.0, 33.0],
    ["M9", 475.0, 67.0], ["M9", 475.0, 75.0], ["M9", 475.0, 83.0],
    ["M9", 475.0, 117.0], ["M9", 475.0, 125.0], ["M9", 475.0, 133.0],
    ["M9", 525.0, 17.0], ["M9", 525.0, 25.0], ["M9", 525.0, 33.0],
    ["M9", 525.0, 67.0], ["M9", 525.0, 75.0], ["M9", 525.0, 83.0],
    ["M9", 525.0, 117.0], ["M9", 525.0, 125.0], ["M9", 525.0, 133.0],
    ["M9", 575.0, 17.0], ["M9", 575.0, 25.0], ["M9", 575.0, 33.0],
    ["M9", 575.0, 67.0], ["M9", 575.0, 75.0], ["M9", 575.0, 83.0],
    ["M9", 575.0, 117.0], ["M9", 575.0, 125.0], ["M9", 575.0, 133.0],
    ["M9", 625.0, 17.0], ["M9", 625.0, 25.0], ["M9", 625.0, 33.0],
    ["M9", 625.0, 67.0], ["M9", 625.0, 75.0], ["M9", 625.0, 83.0],
    ["M9", 625.0, 117.0], ["M9", 625.0, 125.0], ["M9", 625.0, 133.0],
    ["M9", 675.0, 17.0], ["M9", 675.0, 25.0], ["M9", 675.0, 33.0],
    ["M9", 675.0, 67.0], ["M9", 675.0, 75.0], ["M9", 675.0, 83.0],
    ["M9", 675.0, 117.0], ["M9", 675.0, 125.0], ["M9", 675.0, 133.0],
]
sources.VSS = [
    ["M9", 50.0, 17.0], ["M9", 50.0, 25.0], ["M9", 50.0, 33.0],
    ["M9", 50.0, 67.0], ["M9", 50.0, 75.0], ["M9", 50.0, 83.0],
    ["M9", 50.0, 117.0], ["M9", 50.0, 125.0], ["M9", 50.0, 133.0],
    ["M9", 50.0, 167.0], ["M9", 50.0, 175.0], ["M9", 50.0, 183.0],
    ["M9", 50.0, 217.0], ["M9", 50.0, 224.0], ["M9", 50.0, 231.0],
    ["M9", 100.0, 17.0], ["M9", 100.0, 25.0], ["M9", 100.0, 33.0],
    ["M9", 100.0, 67.0], ["M9", 100.0, 75.0], ["M9", 100.0, 83.0],
    ["M9", 100.0, 117.0], ["M9", 100.0, 125.0], ["M9", 100.0, 133.0],
    ["M9", 100.0, 167.0], ["M9", 100.0, 175.0], ["M9", 100.0, 183.0],
    ["M9", 100.0, 217.0], ["M9", 100.0, 224.0], ["M9", 100.0, 231.0],
    ["M9", 150.0, 17.0], ["M9", 150.0, 25.0], ["M9", 150.0, 33.0],
    ["M9", 150.0, 67.0], ["M9", 150.0, 75.0], ["M9", 150.0, 83.0],
    ["M9", 150.0, 117.0], ["M9", 150.0, 125.0], ["M9", 150.0, 133.0],
    ["M9", 150.0, 167.0], ["M9", 150.0, 175.0], ["M9", 150.0, 183.0],
    ["M9", 150.0, 217.0], ["M9", 150.0, 224.0], ["M9", 150.0, 231.0],
    ["M9", 200.0, 17.0], ["M9", 200.0, 25.0], ["M9", 200.0, 33.0],
    ["M9", 200.0, 67.0], ["M9", 200.0, 75.0], ["M9", 200.0, 83.0],
    ["M9", 200.0, 117.0], ["M9", 200.0, 125.0], ["M9", 200.0, 133.0],
    ["M9", 200.0, 167.0], ["M9", 200.0, 175.0], ["M9", 200.0, 183.0],
    ["M9", 200.0, 217.0], ["M9", 200.0, 224.0], ["M9", 200.0, 231.0],
    ["M9", 250.0, 17.0], ["M9", 250.0, 25.0], ["M9", 250.0, 33.0],
    ["M9", 250.0, 67.0], ["M9", 250.0, 75.0], ["M9", 250.0, 83.0],
    ["M9", 250.0, 117.0], ["M9", 250.0, 125.0], ["M9", 250.0, 133.0],
    ["M9", 250.0, 167.0], ["M9", 250.0, 175.0], ["M9", 250.0, 183.0],
    ["M9", 250.0, 217.0], ["M9", 250.0, 224.0], ["M9", 250.0, 231.0],
    ["M9", 300.0, 17.0], ["M9", 300.0, 25.0], ["M9", 300.0, 33.0],
    ["M9", 300.0, 67.0], ["M9", 300.0, 75.0], ["M9", 300.0, 83.0],
    ["M9", 300.0, 117.0], ["M9", 300.0, 125.0], ["M9", 300.0, 133.0],
    ["M9", 300.0, 167.0], ["M9", 300.0, 175.0], ["M9", 300.0, 183.0],
    ["M9", 300.0, 217.0], ["M9", 300.0, 224.0], ["M9", 300.0, 231.0],
    ["M9", 350.0, 17.0], ["M9", 350.0, 25.0], ["M9", 350.0, 33.0],
    ["M9", 350.0, 67.0], ["M9", 350.0, 75.0], ["M9", 350.0, 83.0],
    ["M9", 350.0, 117.0], ["M9", 350.0, 125.0], ["M9", 350.0, 133.0],
    ["M9", 350.0, 167.0], ["M9", 350.0, 175.0], ["M9", 350.0, 183.0],
    ["M9", 350.0, 217.0], ["M9", 350.0, 224.0], ["M9", 350.0, 231.0],
    ["M9", 400.0, 17.0], ["M9", 400.0, 25.0], ["M9", 400.0, 33.0],
    ["M9", 400.0, 67.0], ["M9", 400.0, 75.0], ["M9", 400.0, 83.0],
    ["M9", 400.0, 117.0], ["M9", 400.0, 125.0], ["M9", 400.0, 133.0],
    ["M9", 400.0, 167.0], ["M9", 400.0, 175.0], ["M9", 400.0, 183.0],
    ["M9", 400.0, 217.0], ["M9", 400.0, 224.0], ["M9", 400.0, 231.0],
    ["M9", 450.0, 17.0], ["M9", 450.0, 25.0], ["M9", 450.0, 33.0],
    ["M9", 450.0, 67.0], ["M9", 450.0, 75.0], ["M9", 450.0, 83.0],
    ["M9", 450.0, 117.0], ["M9", 450.0, 125.0], ["M9", 450.0, 133.0],
    ["M9", 500.0, 17.0], ["M9", 500.0, 25.0], ["M9", 500.0, 33.0],
    ["M9", 500.0, 67.0], ["M9", 500.0, 75.0], ["M9", 500.0, 83.0],
    ["M9", 500.0, 117.0], ["M9", 500.0, 125.0], ["M9", 500.0, 133.0],
    ["M9", 550.0, 17.0], ["M9", 550.0, 25.0], ["M9", 550.0, 33.0],
    ["M9", 550.0, 67.0], ["M9", 550.0, 75.0], ["M9", 550.0, 83.0],
    ["M9", 550.0, 117.0], ["M9", 550.0, 125.0], ["M9", 550.0, 133.0],
    ["M9", 600.0, 17.0], ["M9", 600.0, 25.0], ["M9", 600.0, 33.0],
    ["M9", 600.0, 67.0], ["M9", 600.0, 75.0], ["M9", 600.0, 83.0],
    ["M9", 600.0, 117.0], ["M9", 600.0, 125.0], ["M9", 600.0, 133.0],
    ["M9", 650.0, 17.0], ["M9", 650.0, 25.0], ["M9", 650.0, 33.0],
    ["M9", 650.0, 67.0], ["M9", 650.0, 75.0], ["M9", 650.0, 83.0],
    ["M9", 650.0, 117.0], ["M9", 650.0, 125.0], ["M9", 650.0, 133.0],
]
