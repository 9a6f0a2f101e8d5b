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
# Bumps stand on a 50 um grid in alternate columns of M9 straps, VDD at
# x = 25 + 100 i and VSS at x = 75 + 100 i, y = 25 + 50 j, with none in the
# notch. Each bump feeds the strap segment under its 16 um pad, given here
# as three points.
[power]
workload = "case=workload"
sources.VDD = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 25.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 75.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 125.0], ["M9", 25.0, 133.0],
    ["M9", 25.0, 167.0], ["M9", 25.0, 175.0], ["M9", 25.0, 183.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 25.0], ["M9", 125.0, 33.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0],
    ["M9", 125.0, 167.0], ["M9", 125.0, 175.0], ["M9", 125.0, 183.0],
    ["M9", 225.0, 17.0], ["M9", 225.0, 25.0], ["M9", 225.0, 33.0],
    ["M9", 225.0, 67.0], ["M9", 225.0, 75.0], ["M9", 225.0, 83.0],
    ["M9", 225.0, 117.0], ["M9", 225.0, 125.0], ["M9", 225.0, 133.0],
    ["M9", 225.0, 167.0], ["M9", 225.0, 175.0], ["M9", 225.0, 183.0],
    ["M9", 325.0, 17.0], ["M9", 325.0, 25.0], ["M9", 325.0, 33.0],
    ["M9", 325.0, 67.0], ["M9", 325.0, 75.0], ["M9", 325.0, 83.0],
    ["M9", 325.0, 117.0], ["M9", 325.0, 125.0], ["M9", 325.0, 133.0],
    ["M9", 325.0, 167.0], ["M9", 325.0, 175.0], ["M9", 325.0, 183.0],
    ["M9", 425.0, 17.0], ["M9", 425.0, 25.0], ["M9", 425.0, 33.0],
    ["M9", 425.0, 67.0], ["M9", 425.0, 75.0], ["M9", 425.0, 83.0],
    ["M9", 425.0, 117.0], ["M9", 425.0, 125.0], ["M9", 425.0, 133.0],
    ["M9", 525.0, 17.0], ["M9", 525.0, 25.0], ["M9", 525.0, 33.0],
    ["M9", 525.0, 67.0], ["M9", 525.0, 75.0], ["M9", 525.0, 83.0],
    ["M9", 525.0, 117.0], ["M9", 525.0, 125.0], ["M9", 525.0, 133.0],
    ["M9", 625.0, 17.0], ["M9", 625.0, 25.0], ["M9", 625.0, 33.0],
    ["M9", 625.0, 67.0], ["M9", 625.0, 75.0], ["M9", 625.0, 83.0],
    ["M9", 625.0, 117.0], ["M9", 625.0, 125.0], ["M9", 625.0, 133.0],
]
sources.VSS = [
    ["M9", 75.0, 17.0], ["M9", 75.0, 25.0], ["M9", 75.0, 33.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 75.0], ["M9", 75.0, 83.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 125.0], ["M9", 75.0, 133.0],
    ["M9", 75.0, 167.0], ["M9", 75.0, 175.0], ["M9", 75.0, 183.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 25.0], ["M9", 175.0, 33.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 75.0], ["M9", 175.0, 83.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 125.0], ["M9", 175.0, 133.0],
    ["M9", 175.0, 167.0], ["M9", 175.0, 175.0], ["M9", 175.0, 183.0],
    ["M9", 275.0, 17.0], ["M9", 275.0, 25.0], ["M9", 275.0, 33.0],
    ["M9", 275.0, 67.0], ["M9", 275.0, 75.0], ["M9", 275.0, 83.0],
    ["M9", 275.0, 117.0], ["M9", 275.0, 125.0], ["M9", 275.0, 133.0],
    ["M9", 275.0, 167.0], ["M9", 275.0, 175.0], ["M9", 275.0, 183.0],
    ["M9", 375.0, 17.0], ["M9", 375.0, 25.0], ["M9", 375.0, 33.0],
    ["M9", 375.0, 67.0], ["M9", 375.0, 75.0], ["M9", 375.0, 83.0],
    ["M9", 375.0, 117.0], ["M9", 375.0, 125.0], ["M9", 375.0, 133.0],
    ["M9", 375.0, 167.0], ["M9", 375.0, 175.0], ["M9", 375.0, 183.0],
    ["M9", 475.0, 17.0], ["M9", 475.0, 25.0], ["M9", 475.0, 33.0],
    ["M9", 475.0, 67.0], ["M9", 475.0, 75.0], ["M9", 475.0, 83.0],
    ["M9", 475.0, 117.0], ["M9", 475.0, 125.0], ["M9", 475.0, 133.0],
    ["M9", 575.0, 17.0], ["M9", 575.0, 25.0], ["M9", 575.0, 33.0],
    ["M9", 575.0, 67.0], ["M9", 575.0, 75.0], ["M9", 575.0, 83.0],
    ["M9", 575.0, 117.0], ["M9", 575.0, 125.0], ["M9", 575.0, 133.0],
]
