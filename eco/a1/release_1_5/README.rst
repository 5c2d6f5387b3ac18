Stepping A1 of release 1.5
==========================

These files made A1 in metal on the A0 databases of release 1.5: the change
(``metal.tcl``), the timing points (``points.tcl``) and the spare maps that
it gave (``spares_base.rst``, ``spares_eco.rst``). They name cells of the A0
netlist that the RTL before the read data mend gave, so they run only at
commit b391d1f, where ``make a1-cuyo_rou`` and ``make a1-cuyo_rou_eco``
rebuild those databases. Neither the build nor CI uses this folder.
