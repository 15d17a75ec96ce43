include = "signoff/rxdsp_top.limits.toml"
design = "designs/rxdsp_top.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_top.shift.sdc"]

[[macro]]
name = "rxdsp_tile"
lef = "build/tile/views/rxdsp_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/rxdsp_tile_slow.lib", typical = "build/tile/views/rxdsp_tile_typical.lib", fast = "build/tile/views/rxdsp_tile_fast.lib" }
report = "build/signoff/rxdsp_tile/report.json"

# Scan port budgets in the functional mode, which the locked limits leave open
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

[[mutants.keep]]
module = "rxdsp_tile"
reason = "the tile is a hardened block with its own testbench, coverage and mutants at its own level"
