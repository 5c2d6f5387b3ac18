# Epoch bank sign-off: the parts that every build of the level shares
#
# Release 1.2 and the 1 GHz speed grade include this file beside their own
# limits, files and modes.

# Port budgets
# Every port between partitions is registered on both sides of its channel
# wire. The other partition takes 30% of the period and the wire 40%, so the
# outside of each port is held to 70%, in every mode.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register file
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first placement, so scan_in drives SI pins and scan_out, tied low in the RTL, is driven by the last flop of each chain"

# Test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or other test-mode logic of its own; the port is kept so that every level carries the same scan controls, and the top's reset synchronizers take test_mode"
