include = ["signoff/red_top.limits.toml", "signoff/red_top.sources.toml"]
design = "designs/red_top.json"
# a top of 16 tiles and about 95,000 of its own cells: every tool gets four times its time-out
patience = 4

[files]
synth = "build/red_top/results/asap7/red_top/base/1_2_yosys.v"
odb = "build/red_top/results/asap7/red_top/base/6_final.odb"
gds = "build/red_top/results/asap7/red_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/red_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/red_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name = "red_tile"
lef = "build/red_tile/views/red_tile.lef"
gds = "build/red_tile/results/asap7/red_tile/base/6_final.gds"
lib = { slow = "build/red_tile/views/red_tile_slow.lib", fast = "build/red_tile/views/red_tile_fast.lib", typical = "build/red_tile/views/red_tile_typ.lib" }

# lock-up latches where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches, transparent while the launching clock is low, inserted by flow/scan/top_stitch.tcl where a chain enters or leaves a tile or passes from clk to axil_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after placement"
