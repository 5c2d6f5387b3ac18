# Top power grid

# Sizing
# The partitions carry their own M1 rails and M5 and M6 straps, with their
# supply pins on M6 straps every 5.4 um. The top repeats that grid over its
# own rows and adds M7 straps across the whole L, which land on the
# partitions' M6 pins and are the block's own supply pins. The M7 width of
# 0.544 um is the widest of the layer's width table.
#
# Sign-off draws each partition's whole current (up to 37 mA) from the points
# of its M6 pins on one line across the partition's centre, and that current
# then runs along the M6 pins to the nearest M7 strap of its net. With a pair
# every 10.8 um, the tracker's centre lay 5.1 and 5.7 um from the VSS straps,
# and VSS dropped 1.09% there. A pair every 5.4 um lands on every M6 pin pair
# and puts each centre within 2.7 um of a strap of either net.
#
# M2 rails double the M1 rails, as in the partitions, and the straps land on
# them. Stacked straight from M1, each M5 crossing left V1 cuts whose M2 pad
# ends 2 nm past the cut, and signal vias on the next track then broke the
# 30 nm corner spacing of V1.S.3 (72 places in the top's own rows).

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.600 -pitch 5.400 -offset 1.200
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 5.400 -offset 1.350
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.400 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partition grid
# Only vias: the M7 straps of the top grid pass over every partition and land
# on its M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {epoch_bank slot_tracker}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
