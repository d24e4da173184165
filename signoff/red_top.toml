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
reason = "scan lock-up latches, transparent while the launching clock is low, inserted by flow/scan/top_stitch.tcl where a chain leaves a tile or passes from clk to axil_clk"

# AXI4-Lite fields that the specification leaves unused (doc/interface.rst, Registers)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every response is OKAY (0), as doc/interface.rst, Registers, specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the low two address bits are ignored and no writable register has bits above 15 (doc/interface.rst, Registers: CTRL bit 0, MASK bits 15:0)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after placement"

# The scan inputs carry no data in func: scan_en is held low there by case analysis, and the bench
# fails any functional run in which scan_en rises (tb/red_tb.sv). func.sdc cuts the setup paths from
# scan_in[*] as the limits allow, which makes each port an asynchronous input to its tile's scan input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["gen_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan_in[*] feeds only the first scan flop of a tile chain, whose data input selects it only while scan_en is high; scan_en is held low in func (case analysis, and an assertion in tb/red_tb.sv), so nothing crosses in func; shift times these paths as synchronous"
