# Slot tracker power grid

# Sizing
# Each register file is budgeted at its Liberty power with both clocks
# toggling every cycle (2 x 2.35 mW), leakage and pin power (0.6 mW), plus the
# 1.2 mW that sign-off adds: 6.5 mW, or 9.3 mA at 0.7 V. The eight macros and
# about 20 mW of logic make 103 mA, against a static drop of 1.2% (8.4 mV) per
# rail. M6 straps are the supply pins, so every M6 strap is a feed point, and
# the drop does not grow with the core. Over each macro, M5 straps every
# 2.4 um take the M4 supply bars.
#
# The rails set the drop in the logic. A row of address buffers that drive all
# the macros draws about 24 uA a cell from one rail, so M2 rails double the M1
# rails and M5 straps stand every 2.7 um, VDD and VSS evenly interleaved. With
# M1 rails alone the epoch bank dropped 1.5% where such buffers met a row end.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 1.230 -pitch 2.700 -offset 1.200
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 5.400 -offset 1.350
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file grid
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 1.080 -pitch 2.400 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
