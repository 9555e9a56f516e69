include = "signoff/sae_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sae_engine/1_synth.v"
odb = "build/sae_engine/6_final.odb"
gds = "build/sae_engine/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "sae_tile"
lef = "build/sae_tile/views/sae_tile.lef"
gds = "build/sae_tile/6_final.gds"
lib = { slow = "build/sae_tile/views/sae_tile_SS.lib", typical = "build/sae_tile/views/sae_tile_TT.lib", fast = "build/sae_tile/views/sae_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sae_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sae_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sae_engine/mbist.sdc"]

# Lockup latches of the scan chains, and the register port's reserved bits,
# which read as 0 and are ignored on write
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses a partition or a clock-tree branch"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "reserved bits of the 32-bit registers read as 0; the widest register holds 16 bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits of the 32-bit registers are ignored on write; no writable field reaches bit 11"

# Crossings between clk, cfg_clk and tck. A test mode bypasses the reset
# synchronizers, so its resets have entries of their own, listed first.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["capture"]
reason = "in capture the tester holds every reset high, and test_mode takes each reset around its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_rst_sync.*", "u_cfg_rst_sync.*"]
modes = ["func", "mbist"]
reason = "each reset is asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset is asynchronous to tck by the standard, and the TAP stays in Test-Logic-Reset while tms is high"

# The chains are stitched by placement, so which cfg_clk flop feeds a
# lockup latch changes from layout to layout.
[[crossing]]
scheme = "static"
from = ["u_regs.*"]
to = ["scan_lockup_*"]
reason = "a lockup latch on a scan chain passes data on only while scan_en shifts the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request_reg", "u_regs.file_ack_reg", "u_tap.tap_req_reg", "u_regs.tap_ack_reg"]
reason = "request and acknowledge of the register port and of the TAP's link, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write_reg", "u_regs.port_addr[*]_reg", "u_regs.port_wdata[*]_reg", "u_tap.tap_start_reg"]
reason = "command, address and data are held from the request until its acknowledge, and the clk side takes them in the cycle that the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.file_rdata[*]_reg", "u_regs.tap_snapshot[*]_reg"]
reason = "read data and the TAP's status snapshot are held from the acknowledge until the next request, and the other side takes them when the synchronized acknowledge arrives"

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the chains drive the tiles' scan inputs, which the tiles ignore while scan_en is low"

# driver and load of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Supplies enter at the bumps: the M9 straps under each 16 um pad, three
# points along each. Written by scripts/power_sources.tcl from the grid (make
# engine-sources compares them with the database).
[power]
sources.VDD = [
  ["M9", 41.080, 21.610],
  ["M9", 41.080, 27.610],
  ["M9", 41.080, 33.610],
  ["M9", 35.880, 21.610],
  ["M9", 35.880, 27.610],
  ["M9", 35.880, 33.610],
  ["M9", 30.680, 21.610],
  ["M9", 30.680, 27.610],
  ["M9", 30.680, 33.610],
  ["M9", 41.080, 121.610],
  ["M9", 41.080, 127.610],
  ["M9", 41.080, 133.610],
  ["M9", 35.880, 121.610],
  ["M9", 35.880, 127.610],
  ["M9", 35.880, 133.610],
  ["M9", 30.680, 121.610],
  ["M9", 30.680, 127.610],
  ["M9", 30.680, 133.610],
  ["M9", 41.080, 221.610],
  ["M9", 41.080, 227.610],
  ["M9", 41.080, 233.610],
  ["M9", 35.880, 221.610],
  ["M9", 35.880, 227.610],
  ["M9", 35.880, 233.610],
  ["M9", 30.680, 221.610],
  ["M9", 30.680, 227.610],
  ["M9", 30.680, 233.610],
  ["M9", 41.080, 321.610],
  ["M9", 41.080, 327.610],
  ["M9", 41.080, 333.610],
  ["M9", 35.880, 321.610],
  ["M9", 35.880, 327.610],
  ["M9", 35.880, 333.610],
  ["M9", 30.680, 321.610],
  ["M9", 30.680, 327.610],
  ["M9", 30.680, 333.610],
  ["M9", 41.080, 421.610],
  ["M9", 41.080, 427.610],
  ["M9", 41.080, 433.610],
  ["M9", 35.880, 421.610],
  ["M9", 35.880, 427.610],
  ["M9", 35.880, 433.610],
  ["M9", 30.680, 421.610],
  ["M9", 30.680, 427.610],
  ["M9", 30.680, 433.610],
  ["M9", 93.080, 71.610],
  ["M9", 93.080, 77.610],
  ["M9", 93.080, 83.610],
  ["M9", 87.880, 71.610],
  ["M9", 87.880, 77.610],
  ["M9", 87.880, 83.610],
  ["M9", 82.680, 71.610],
  ["M9", 82.680, 77.610],
  ["M9", 82.680, 83.610],
  ["M9", 93.080, 171.610],
  ["M9", 93.080, 177.610],
  ["M9", 93.080, 183.610],
  ["M9", 87.880, 171.610],
  ["M9", 87.880, 177.610],
  ["M9", 87.880, 183.610],
  ["M9", 82.680, 171.610],
  ["M9", 82.680, 177.610],
  ["M9", 82.680, 183.610],
  ["M9", 93.080, 271.610],
  ["M9", 93.080, 277.610],
  ["M9", 93.080, 283.610],
  ["M9", 87.880, 271.610],
  ["M9", 87.880, 277.610],
  ["M9", 87.880, 283.610],
  ["M9", 82.680, 271.610],
  ["M9", 82.680, 277.610],
  ["M9", 82.680, 283.610],
  ["M9", 93.080, 371.610],
  ["M9", 93.080, 377.610],
  ["M9", 93.080, 383.610],
  ["M9", 87.880, 371.610],
  ["M9", 87.880, 377.610],
  ["M9", 87.880, 383.610],
  ["M9", 82.680, 371.610],
  ["M9", 82.680, 377.610],
  ["M9", 82.680, 383.610],
  ["M9", 145.080, 21.610],
  ["M9", 145.080, 27.610],
  ["M9", 145.080, 33.610],
  ["M9", 139.880, 21.610],
  ["M9", 139.880, 27.610],
  ["M9", 139.880, 33.610],
  ["M9", 134.680, 21.610],
  ["M9", 134.680, 27.610],
  ["M9", 134.680, 33.610],
  ["M9", 129.480, 21.610],
  ["M9", 129.480, 27.610],
  ["M9", 129.480, 33.610],
  ["M9", 145.080, 121.610],
  ["M9", 145.080, 127.610],
  ["M9", 145.080, 133.610],
  ["M9", 139.880, 121.610],
  ["M9", 139.880, 127.610],
  ["M9", 139.880, 133.610],
  ["M9", 134.680, 121.610],
  ["M9", 134.680, 127.610],
  ["M9", 134.680, 133.610],
  ["M9", 129.480, 121.610],
  ["M9", 129.480, 127.610],
  ["M9", 129.480, 133.610],
  ["M9", 145.080, 221.610],
  ["M9", 145.080, 227.610],
  ["M9", 145.080, 233.610],
  ["M9", 139.880, 221.610],
  ["M9", 139.880, 227.610],
  ["M9", 139.880, 233.610],
  ["M9", 134.680, 221.610],
  ["M9", 134.680, 227.610],
  ["M9", 134.680, 233.610],
  ["M9", 129.480, 221.610],
  ["M9", 129.480, 227.610],
  ["M9", 129.480, 233.610],
  ["M9", 145.080, 321.610],
  ["M9", 145.080, 327.610],
  ["M9", 145.080, 333.610],
  ["M9", 139.880, 321.610],
  ["M9", 139.880, 327.610],
  ["M9", 139.880, 333.610],
  ["M9", 134.680, 321.610],
  ["M9", 134.680, 327.610],
  ["M9", 134.680, 333.610],
  ["M9", 129.480, 321.610],
  ["M9", 129.480, 327.610],
  ["M9", 129.480, 333.610],
  ["M9", 145.080, 421.610],
  ["M9", 145.080, 427.610],
  ["M9", 145.080, 433.610],
  ["M9", 139.880, 421.610],
  ["M9", 139.880, 427.610],
  ["M9", 139.880, 433.610],
  ["M9", 134.680, 421.610],
  ["M9", 134.680, 427.610],
  ["M9", 134.680, 433.610],
  ["M9", 129.480, 421.610],
  ["M9", 129.480, 427.610],
  ["M9", 129.480, 433.610],
  ["M9", 191.880, 71.610],
  ["M9", 191.880, 77.610],
  ["M9", 191.880, 83.610],
  ["M9", 186.680, 71.610],
  ["M9", 186.680, 77.610],
  ["M9", 186.680, 83.610],
  ["M9", 181.480, 71.610],
  ["M9", 181.480, 77.610],
  ["M9", 181.480, 83.610],
  ["M9", 191.880, 171.610],
  ["M9", 191.880, 177.610],
  ["M9", 191.880, 183.610],
  ["M9", 186.680, 171.610],
  ["M9", 186.680, 177.610],
  ["M9", 186.680, 183.610],
  ["M9", 181.480, 171.610],
  ["M9", 181.480, 177.610],
  ["M9", 181.480, 183.610],
  ["M9", 191.880, 271.610],
  ["M9", 191.880, 277.610],
  ["M9", 191.880, 283.610],
  ["M9", 186.680, 271.610],
  ["M9", 186.680, 277.610],
  ["M9", 186.680, 283.610],
  ["M9", 181.480, 271.610],
  ["M9", 181.480, 277.610],
  ["M9", 181.480, 283.610],
  ["M9", 191.880, 371.610],
  ["M9", 191.880, 377.610],
  ["M9", 191.880, 383.610],
  ["M9", 186.680, 371.610],
  ["M9", 186.680, 377.610],
  ["M9", 186.680, 383.610],
  ["M9", 181.480, 371.610],
  ["M9", 181.480, 377.610],
  ["M9", 181.480, 383.610],
]
sources.VSS = [
  ["M9", 43.680, 71.610],
  ["M9", 43.680, 77.610],
  ["M9", 43.680, 83.610],
  ["M9", 38.480, 71.610],
  ["M9", 38.480, 77.610],
  ["M9", 38.480, 83.610],
  ["M9", 33.280, 71.610],
  ["M9", 33.280, 77.610],
  ["M9", 33.280, 83.610],
  ["M9", 43.680, 171.610],
  ["M9", 43.680, 177.610],
  ["M9", 43.680, 183.610],
  ["M9", 38.480, 171.610],
  ["M9", 38.480, 177.610],
  ["M9", 38.480, 183.610],
  ["M9", 33.280, 171.610],
  ["M9", 33.280, 177.610],
  ["M9", 33.280, 183.610],
  ["M9", 43.680, 271.610],
  ["M9", 43.680, 277.610],
  ["M9", 43.680, 283.610],
  ["M9", 38.480, 271.610],
  ["M9", 38.480, 277.610],
  ["M9", 38.480, 283.610],
  ["M9", 33.280, 271.610],
  ["M9", 33.280, 277.610],
  ["M9", 33.280, 283.610],
  ["M9", 43.680, 371.610],
  ["M9", 43.680, 377.610],
  ["M9", 43.680, 383.610],
  ["M9", 38.480, 371.610],
  ["M9", 38.480, 377.610],
  ["M9", 38.480, 383.610],
  ["M9", 33.280, 371.610],
  ["M9", 33.280, 377.610],
  ["M9", 33.280, 383.610],
  ["M9", 90.480, 21.610],
  ["M9", 90.480, 27.610],
  ["M9", 90.480, 33.610],
  ["M9", 85.280, 21.610],
  ["M9", 85.280, 27.610],
  ["M9", 85.280, 33.610],
  ["M9", 80.080, 21.610],
  ["M9", 80.080, 27.610],
  ["M9", 80.080, 33.610],
  ["M9", 90.480, 121.610],
  ["M9", 90.480, 127.610],
  ["M9", 90.480, 133.610],
  ["M9", 85.280, 121.610],
  ["M9", 85.280, 127.610],
  ["M9", 85.280, 133.610],
  ["M9", 80.080, 121.610],
  ["M9", 80.080, 127.610],
  ["M9", 80.080, 133.610],
  ["M9", 90.480, 221.610],
  ["M9", 90.480, 227.610],
  ["M9", 90.480, 233.610],
  ["M9", 85.280, 221.610],
  ["M9", 85.280, 227.610],
  ["M9", 85.280, 233.610],
  ["M9", 80.080, 221.610],
  ["M9", 80.080, 227.610],
  ["M9", 80.080, 233.610],
  ["M9", 90.480, 321.610],
  ["M9", 90.480, 327.610],
  ["M9", 90.480, 333.610],
  ["M9", 85.280, 321.610],
  ["M9", 85.280, 327.610],
  ["M9", 85.280, 333.610],
  ["M9", 80.080, 321.610],
  ["M9", 80.080, 327.610],
  ["M9", 80.080, 333.610],
  ["M9", 90.480, 421.610],
  ["M9", 90.480, 427.610],
  ["M9", 90.480, 433.610],
  ["M9", 85.280, 421.610],
  ["M9", 85.280, 427.610],
  ["M9", 85.280, 433.610],
  ["M9", 80.080, 421.610],
  ["M9", 80.080, 427.610],
  ["M9", 80.080, 433.610],
  ["M9", 142.480, 71.610],
  ["M9", 142.480, 77.610],
  ["M9", 142.480, 83.610],
  ["M9", 137.280, 71.610],
  ["M9", 137.280, 77.610],
  ["M9", 137.280, 83.610],
  ["M9", 132.080, 71.610],
  ["M9", 132.080, 77.610],
  ["M9", 132.080, 83.610],
  ["M9", 142.480, 171.610],
  ["M9", 142.480, 177.610],
  ["M9", 142.480, 183.610],
  ["M9", 137.280, 171.610],
  ["M9", 137.280, 177.610],
  ["M9", 137.280, 183.610],
  ["M9", 132.080, 171.610],
  ["M9", 132.080, 177.610],
  ["M9", 132.080, 183.610],
  ["M9", 142.480, 271.610],
  ["M9", 142.480, 277.610],
  ["M9", 142.480, 283.610],
  ["M9", 137.280, 271.610],
  ["M9", 137.280, 277.610],
  ["M9", 137.280, 283.610],
  ["M9", 132.080, 271.610],
  ["M9", 132.080, 277.610],
  ["M9", 132.080, 283.610],
  ["M9", 142.480, 371.610],
  ["M9", 142.480, 377.610],
  ["M9", 142.480, 383.610],
  ["M9", 137.280, 371.610],
  ["M9", 137.280, 377.610],
  ["M9", 137.280, 383.610],
  ["M9", 132.080, 371.610],
  ["M9", 132.080, 377.610],
  ["M9", 132.080, 383.610],
  ["M9", 194.480, 21.610],
  ["M9", 194.480, 27.610],
  ["M9", 194.480, 33.610],
  ["M9", 189.280, 21.610],
  ["M9", 189.280, 27.610],
  ["M9", 189.280, 33.610],
  ["M9", 184.080, 21.610],
  ["M9", 184.080, 27.610],
  ["M9", 184.080, 33.610],
  ["M9", 194.480, 121.610],
  ["M9", 194.480, 127.610],
  ["M9", 194.480, 133.610],
  ["M9", 189.280, 121.610],
  ["M9", 189.280, 127.610],
  ["M9", 189.280, 133.610],
  ["M9", 184.080, 121.610],
  ["M9", 184.080, 127.610],
  ["M9", 184.080, 133.610],
  ["M9", 194.480, 221.610],
  ["M9", 194.480, 227.610],
  ["M9", 194.480, 233.610],
  ["M9", 189.280, 221.610],
  ["M9", 189.280, 227.610],
  ["M9", 189.280, 233.610],
  ["M9", 184.080, 221.610],
  ["M9", 184.080, 227.610],
  ["M9", 184.080, 233.610],
  ["M9", 194.480, 321.610],
  ["M9", 194.480, 327.610],
  ["M9", 194.480, 333.610],
  ["M9", 189.280, 321.610],
  ["M9", 189.280, 327.610],
  ["M9", 189.280, 333.610],
  ["M9", 184.080, 321.610],
  ["M9", 184.080, 327.610],
  ["M9", 184.080, 333.610],
  ["M9", 194.480, 421.610],
  ["M9", 194.480, 427.610],
  ["M9", 194.480, 433.610],
  ["M9", 189.280, 421.610],
  ["M9", 189.280, 427.610],
  ["M9", 189.280, 433.610],
  ["M9", 184.080, 421.610],
  ["M9", 184.080, 427.610],
  ["M9", 184.080, 433.610],
]
