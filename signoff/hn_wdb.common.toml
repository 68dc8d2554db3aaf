# 63,000 cells routed: the layout tools take three times their default time
patience = 3

# aclk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# drivers and loads: a neighbour's port buffer within a few um of each pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# the two resets also reach a few registers of the register slave past their
# synchronizers, which must act at the first edge that samples the pin low
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_reset_seen*", "s_axi_awready*", "s_axi_arready*"]
modes = ["func"]
reason = "rst_n, asserted asynchronously, holds the register slave's address readies low from the first clk edge that samples it low, directly and through core_reset_seen (synthesis merges the wready register into awready's); a register that samples the pin as it falls can go metastable, and it has the rest of its cycle to settle before any load samples it (Hematite-WDB implementation plan, Clocks and resets)"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_axil.write_response*", "u_axil.read_response*"]
modes = ["func"]
reason = "aresetn, asserted asynchronously, clears the two response registers at the first aclk edge that samples it low, and the pin itself gates bvalid and rvalid low meanwhile, so a register that goes metastable as the pin falls is never seen at the port; at the release both registers hold 0 and stay at 0"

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
# die origin at (24.960, 6.000) um in the bump array
sources.VDD = [["M9", 24.160, 32.000], ["M9", 24.160, 39.000], ["M9", 24.160, 46.000], ["M9", 16.160, 32.000], ["M9", 16.160, 39.000], ["M9", 16.160, 46.000], ["M9", 24.160, 92.000], ["M9", 24.160, 99.000], ["M9", 24.160, 106.000], ["M9", 16.160, 92.000], ["M9", 16.160, 99.000], ["M9", 16.160, 106.000], ["M9", 56.160, 2.000], ["M9", 56.160, 9.000], ["M9", 56.160, 16.000], ["M9", 48.160, 2.000], ["M9", 48.160, 9.000], ["M9", 48.160, 16.000], ["M9", 56.160, 62.000], ["M9", 56.160, 69.000], ["M9", 56.160, 76.000], ["M9", 48.160, 62.000], ["M9", 48.160, 69.000], ["M9", 48.160, 76.000], ["M9", 80.160, 32.000], ["M9", 80.160, 39.000], ["M9", 80.160, 46.000], ["M9", 72.160, 32.000], ["M9", 72.160, 39.000], ["M9", 72.160, 46.000], ["M9", 80.160, 92.000], ["M9", 80.160, 99.000], ["M9", 80.160, 106.000], ["M9", 72.160, 92.000], ["M9", 72.160, 99.000], ["M9", 72.160, 106.000], ["M9", 112.160, 2.000], ["M9", 112.160, 9.000], ["M9", 112.160, 16.000], ["M9", 104.160, 2.000], ["M9", 104.160, 9.000], ["M9", 104.160, 16.000], ["M9", 112.160, 62.000], ["M9", 112.160, 69.000], ["M9", 112.160, 76.000], ["M9", 104.160, 62.000], ["M9", 104.160, 69.000], ["M9", 104.160, 76.000], ["M9", 144.160, 32.000], ["M9", 144.160, 39.000], ["M9", 144.160, 46.000], ["M9", 136.160, 32.000], ["M9", 136.160, 39.000], ["M9", 136.160, 46.000], ["M9", 144.160, 92.000], ["M9", 144.160, 99.000], ["M9", 144.160, 106.000], ["M9", 136.160, 92.000], ["M9", 136.160, 99.000], ["M9", 136.160, 106.000]]
sources.VSS = [["M9", 20.160, 2.000], ["M9", 20.160, 9.000], ["M9", 20.160, 16.000], ["M9", 12.160, 2.000], ["M9", 12.160, 9.000], ["M9", 12.160, 16.000], ["M9", 20.160, 62.000], ["M9", 20.160, 69.000], ["M9", 20.160, 76.000], ["M9", 12.160, 62.000], ["M9", 12.160, 69.000], ["M9", 12.160, 76.000], ["M9", 52.160, 32.000], ["M9", 52.160, 39.000], ["M9", 52.160, 46.000], ["M9", 44.160, 32.000], ["M9", 44.160, 39.000], ["M9", 44.160, 46.000], ["M9", 52.160, 92.000], ["M9", 52.160, 99.000], ["M9", 52.160, 106.000], ["M9", 44.160, 92.000], ["M9", 44.160, 99.000], ["M9", 44.160, 106.000], ["M9", 84.160, 2.000], ["M9", 84.160, 9.000], ["M9", 84.160, 16.000], ["M9", 76.160, 2.000], ["M9", 76.160, 9.000], ["M9", 76.160, 16.000], ["M9", 84.160, 62.000], ["M9", 84.160, 69.000], ["M9", 84.160, 76.000], ["M9", 76.160, 62.000], ["M9", 76.160, 69.000], ["M9", 76.160, 76.000], ["M9", 116.160, 32.000], ["M9", 116.160, 39.000], ["M9", 116.160, 46.000], ["M9", 108.160, 32.000], ["M9", 108.160, 39.000], ["M9", 108.160, 46.000], ["M9", 116.160, 92.000], ["M9", 116.160, 99.000], ["M9", 116.160, 106.000], ["M9", 108.160, 92.000], ["M9", 108.160, 99.000], ["M9", 108.160, 106.000], ["M9", 140.160, 2.000], ["M9", 140.160, 9.000], ["M9", 140.160, 16.000], ["M9", 132.160, 2.000], ["M9", 132.160, 9.000], ["M9", 132.160, 16.000], ["M9", 140.160, 62.000], ["M9", 140.160, 69.000], ["M9", 140.160, 76.000], ["M9", 132.160, 62.000], ["M9", 132.160, 69.000], ["M9", 132.160, 76.000]]
