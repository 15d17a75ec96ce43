include = "signoff/rxdsp_tile.limits.toml"
design = "designs/rxdsp_tile_1250.json"

[files]
synth = "build/release_1_3/tile/synth.v"
def = "build/release_1_3/tile/final.def"
gds = "build/release_1_3/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile.shift.sdc"]

# Tile port budgets at 800 ps, derived in the plan from flat timing of the top
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [-0.03, 0.57]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_rate*", "cfg_freeze*", "cfg_floor_*"]
modes = ["func"]
input_ns = [-0.01, 0.40]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [-0.04, 0.30]

[[timing.port]]
name = ["cfg_ack"]
modes = ["func"]
output_ns = [-0.01, 0.57]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [-0.02, 0.30]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.01, 0.26]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch"

# The speed grade's clock. The specification's limit is the longest period allowed.
[[goal]]
figure = "period_ns"
max = 0.800
