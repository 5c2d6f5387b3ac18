# Speed grade 1 GHz: constraints of the cuyo_rou level
#
# The core clock is 1.000 ns in the layout mode and in func, and everything
# else is the 875 MHz level's own: port budgets as shares of the period, the
# other clocks, uncertainty, derates and case analysis. The path is the
# project root's, from which every tool runs.
set ::grade_period 1000.0
source constraints/cuyo_rou.sdc
