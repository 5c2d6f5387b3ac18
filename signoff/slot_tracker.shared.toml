# Slot tracker sign-off: the parts that every build of the level shares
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

# Reserved record bits
[[allow]]
what = "unread_input"
names = ["record_data[84]", "record_data[85]", "record_data[86]", "record_data[87]", "record_data[88]", "record_data[89]", "record_data[90]", "record_data[91]", "record_data[92]", "record_data[93]", "record_data[94]", "record_data[95]", "record_data[96]", "record_data[97]", "record_data[98]", "record_data[99]", "record_data[100]", "record_data[101]", "record_data[102]", "record_data[103]", "record_data[104]", "record_data[105]", "record_data[106]", "record_data[107]", "record_data[108]", "record_data[109]", "record_data[110]", "record_data[111]", "record_data[112]", "record_data[113]", "record_data[114]", "record_data[115]", "record_data[116]", "record_data[117]", "record_data[118]", "record_data[119]", "record_data[120]", "record_data[121]", "record_data[122]", "record_data[123]", "record_data[124]", "record_data[125]", "record_data[126]", "record_data[127]"]
reason = "bits 127 to 84 of the join's record are reserved and always zero; the tracker stores bits 79 to 0 and keeps the waiting bits in its slot state"
