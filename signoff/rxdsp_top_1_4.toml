include = ["signoff/rxdsp_top.limits.toml", "signoff/rxdsp_top.bumps.toml"]
design = "designs/rxdsp_top_1_4.json"
patience = 3

[files]
synth = "build/release_1_4/synth/synth.v"
def = "build/release_1_4/top/final.def"
gds = "build/release_1_4/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_top.shift.sdc"]

[[macro]]
name = "rxdsp_tile"
lef = "build/release_1_3/tile/views/rxdsp_tile.lef"
gds = "build/release_1_3/tile/final.gds"
lib = { slow = "build/release_1_3/tile/views/rxdsp_tile_slow.lib", typical = "build/release_1_3/tile/views/rxdsp_tile_typical.lib", fast = "build/release_1_3/tile/views/rxdsp_tile_fast.lib" }
report = "build/signoff/rxdsp_tile_1_3/report.json"

# Scan port budgets in the functional mode, which the locked limits leave open. The core chains end in
# lockup latches that launch on the falling edge, and their outputs get the budget of a hop between tiles.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.12]

# The fabric reset in the functional mode: the bus's reset controller releases it on a clk_fabric edge, so it
# has the AHB inputs' budget
[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "lane[0].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the top's own flops now lead each chain into tile 0, so the chain inputs are compared in functional mode"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes SEQ and NONSEQ alike, and no register field lies above bit 13 of a write"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.ready", "u_cdc.in_reset"]
reason = "handshake request, acknowledge and core status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_address", "u_cdc.request_write", "u_cdc.request_wdata", "u_cdc.request_tag"]
reason = "request held stable while the request is high, and taken in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_rdata", "u_cdc.response_error", "u_cdc.acknowledge_tag"]
reason = "response held stable while the acknowledge is high, and taken in the fabric domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in the core domain; the fabric reset is the bus's own reset, released on a clk_fabric edge and timed as a fabric input"

[[mutants.keep]]
module = "rxdsp_tile"
reason = "the tile is a hardened block with its own testbench, coverage and mutants at its own level"

# The speed grade's clock. The specification's limit is the longest period allowed.
[[goal]]
figure = "period_ns"
max = 0.800

# A metal-only revision of release 1.3's top. Every cell, filler and tree stays in its place, and the layers
# that carry supply alone keep their wires and vias. M1 is not held, since a spare's input moved off its
# holding tie gets a new via onto its pin.
[frozen]
start = "build/release_1_3/top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.4 is made in metal alone on release 1.3's spare cells and revision ties"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Recorded, with no bound: the run record lists the nets that the stage routed again
[[goal]]
figure = "nets_rerouted"
