include = "signoff/rxdsp_tile.limits.toml"
design = "designs/rxdsp_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile.shift.sdc"]

# Tile port budgets, derived in the plan
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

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
