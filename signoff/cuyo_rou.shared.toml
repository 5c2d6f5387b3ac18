# Cuyo-ROU top sign-off: the parts that the base revision's builds share
#
# Stepping A0 and A1 of the base revision and the 1 GHz speed grade include
# this file beside their own limits, files, modes and partitions.

# Port budgets beyond the specification's
# Scan ports, and every port in shift mode, take 40% of their clock's period
# outside, as raster and ticket do. Retire and release keep their 45% in shift.
# Every input is driven by a BUFx4 and every output drives 10 fF.
[[timing.port]]
name = ["retire_*", "release_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Latency
# The testbench measures the worst stamp-to-ticket and retire-to-release
# latency in cycles, and each run prints it.
[[goal]]
figure = "bench_max_ticket_latency_max"
max = 9

[[goal]]
figure = "bench_max_release_latency_max"
max = 11

# Register file
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Register bus crossing
# An access is a four-phase handshake. The bus side raises request with the
# access held beside it, and the core side raises acknowledge with the read
# data held beside it. Each level crosses through a two-flop rou_sync. The
# names end in * because synthesis appends the register's kind to them.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bus.request*", "u_reg_core.acknowledge*"]
reason = "request and acknowledge of the register access handshake, each a level that changes only after the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.access_word*", "u_reg_bus.access_write*", "u_reg_bus.access_data*", "u_reg_bus.access_strobe*", "u_reg_core.read_data*"]
reason = "held still from before request rises (or acknowledge, for the read data) until the other side has seen it through its synchroniser"

# Resets
# Both resets assert asynchronously and are released through rou_reset_sync in
# each domain that they clear. The register bus side also reads the core reset
# as data, through a two-flop rou_sync, so that its registers see the
# assertion at a clock edge too. In test mode the reset synchronizers pass the
# raw reset, which the tester holds inactive while it shifts.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset.u_bus_core_sync.stage1*"]
modes = ["func"]
reason = "the register bus side reads the core reset as data in its handshake sequence, whose registers the core reset does not clear, so its assertion and its release both pass two flops in s_axi_aclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops in each clock domain that the reset clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the registers that the reset synchronizers clear, and the tester holds both resets inactive through the shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first placement, so scan_in drives SI pins and scan_out, tied low in the RTL, is driven by the last flop of each chain"

# Register bus bits that no register uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every access is a whole 32-bit word, so address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable field above bit 10, and a write to a counter clears it whatever the data, so data bits [31:11] and the strobes of the two upper byte lanes are never read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of a response is always 0"

