include = "signoff/hn_wdb.limits.toml"
design = "design.json"
# 63,000 cells routed: the layout tools take three times their default time
patience = 3

# aclk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/hn_wdb/synth/hn_wdb.v"
odb = "build/hn_wdb/route/final.odb"
gds = "build/hn_wdb/route/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads: a neighbour's port buffer within a few um of each pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan pins in functional mode carry nothing; half a cycle each way keeps them bounded
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# shift: the tester drives and strobes every pin with 4 ns of each 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the slave answers only OKAY and SLVERR, whose low bits are both 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY (0b00) or SLVERR (0b10) only, so bit 0 is always 0"

# inputs that the specification leaves without effect
[[allow]]
what = "unread_input"
names = ["rxreq0_opcode[2]", "rxreq1_opcode[2]",
         "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "opcode bit 2 only tells WriteUniquePtl from WriteNoSnpPtl and WriteUniqueFull from WriteNoSnpFull, which leave as the same opcode; registers are decoded from addr[7:2]; no register holds write-data bits 15 to 11 or 31 to 27"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and joins the synthesised clock gates to scan_en; the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously, into the two-register synchronizer u_core_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
modes = ["func"]
reason = "register-slave reset, asserted asynchronously, into the two-register synchronizer u_reg_sync in the aclk domain"

[power]
# bump feed points, written by flow/hn_wdb/power_sources.py from the M9 straps of the floorplan
sources.VDD = [["M9", 16.160, 8.000], ["M9", 16.160, 15.000], ["M9", 16.160, 22.000], ["M9", 8.160, 8.000], ["M9", 8.160, 15.000], ["M9", 8.160, 22.000], ["M9", 16.160, 68.000], ["M9", 16.160, 75.000], ["M9", 16.160, 82.000], ["M9", 8.160, 68.000], ["M9", 8.160, 75.000], ["M9", 8.160, 82.000], ["M9", 48.160, 38.000], ["M9", 48.160, 45.000], ["M9", 48.160, 52.000], ["M9", 40.160, 38.000], ["M9", 40.160, 45.000], ["M9", 40.160, 52.000], ["M9", 48.160, 98.000], ["M9", 48.160, 105.000], ["M9", 48.160, 112.000], ["M9", 40.160, 98.000], ["M9", 40.160, 105.000], ["M9", 40.160, 112.000], ["M9", 80.160, 8.000], ["M9", 80.160, 15.000], ["M9", 80.160, 22.000], ["M9", 72.160, 8.000], ["M9", 72.160, 15.000], ["M9", 72.160, 22.000], ["M9", 80.160, 68.000], ["M9", 80.160, 75.000], ["M9", 80.160, 82.000], ["M9", 72.160, 68.000], ["M9", 72.160, 75.000], ["M9", 72.160, 82.000], ["M9", 112.160, 38.000], ["M9", 112.160, 45.000], ["M9", 112.160, 52.000], ["M9", 104.160, 38.000], ["M9", 104.160, 45.000], ["M9", 104.160, 52.000], ["M9", 112.160, 98.000], ["M9", 112.160, 105.000], ["M9", 112.160, 112.000], ["M9", 104.160, 98.000], ["M9", 104.160, 105.000], ["M9", 104.160, 112.000], ["M9", 136.160, 8.000], ["M9", 136.160, 15.000], ["M9", 136.160, 22.000], ["M9", 128.160, 8.000], ["M9", 128.160, 15.000], ["M9", 128.160, 22.000], ["M9", 136.160, 68.000], ["M9", 136.160, 75.000], ["M9", 136.160, 82.000], ["M9", 128.160, 68.000], ["M9", 128.160, 75.000], ["M9", 128.160, 82.000], ["M9", 160.160, 38.000], ["M9", 160.160, 45.000], ["M9", 160.160, 52.000], ["M9", 160.160, 98.000], ["M9", 160.160, 105.000], ["M9", 160.160, 112.000]]
sources.VSS = [["M9", 20.160, 38.000], ["M9", 20.160, 45.000], ["M9", 20.160, 52.000], ["M9", 12.160, 38.000], ["M9", 12.160, 45.000], ["M9", 12.160, 52.000], ["M9", 20.160, 98.000], ["M9", 20.160, 105.000], ["M9", 20.160, 112.000], ["M9", 12.160, 98.000], ["M9", 12.160, 105.000], ["M9", 12.160, 112.000], ["M9", 52.160, 8.000], ["M9", 52.160, 15.000], ["M9", 52.160, 22.000], ["M9", 44.160, 8.000], ["M9", 44.160, 15.000], ["M9", 44.160, 22.000], ["M9", 52.160, 68.000], ["M9", 52.160, 75.000], ["M9", 52.160, 82.000], ["M9", 44.160, 68.000], ["M9", 44.160, 75.000], ["M9", 44.160, 82.000], ["M9", 76.160, 38.000], ["M9", 76.160, 45.000], ["M9", 76.160, 52.000], ["M9", 68.160, 38.000], ["M9", 68.160, 45.000], ["M9", 68.160, 52.000], ["M9", 76.160, 98.000], ["M9", 76.160, 105.000], ["M9", 76.160, 112.000], ["M9", 68.160, 98.000], ["M9", 68.160, 105.000], ["M9", 68.160, 112.000], ["M9", 108.160, 8.000], ["M9", 108.160, 15.000], ["M9", 108.160, 22.000], ["M9", 100.160, 8.000], ["M9", 100.160, 15.000], ["M9", 100.160, 22.000], ["M9", 108.160, 68.000], ["M9", 108.160, 75.000], ["M9", 108.160, 82.000], ["M9", 100.160, 68.000], ["M9", 100.160, 75.000], ["M9", 100.160, 82.000], ["M9", 140.160, 38.000], ["M9", 140.160, 45.000], ["M9", 140.160, 52.000], ["M9", 132.160, 38.000], ["M9", 132.160, 45.000], ["M9", 132.160, 52.000], ["M9", 140.160, 98.000], ["M9", 140.160, 105.000], ["M9", 140.160, 112.000], ["M9", 132.160, 98.000], ["M9", 132.160, 105.000], ["M9", 132.160, 112.000]]
