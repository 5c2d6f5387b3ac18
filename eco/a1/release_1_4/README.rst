Stepping A1 of releases 1.2 to 1.4
==================================

These files made A1 in metal on the A0 databases of releases 1.2 to 1.4:
the change (``metal.tcl``), the timing points (``points.tcl``) and the
spare maps that it gave (``spares_base.rst``, ``spares_eco.rst``). They name
cells of the A0 netlist that the RTL before the register bus and hash key
mends gave, so they run only at commit 015e30b, where ``make a1-cuyo_rou``
and ``make a1-cuyo_rou_eco`` rebuild those databases. Neither the build nor
CI uses this folder.
