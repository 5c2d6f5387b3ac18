# Speed grade 1 GHz: constraints of the slot_tracker level
#
# The core clock is 1.000 ns in the layout mode and in func, and everything
# else is the 875 MHz level's own: port budgets as shares of the period, the
# other clocks, uncertainty, derates and case analysis.
set ::grade_period 1000.0
source [file join [file dirname [info script]] slot_tracker.sdc]
