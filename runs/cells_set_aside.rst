Both levels: cells set aside in every repair step
=================================================

The floorplan check's first walk of the scan enables stopped at inverters of the
``xp33`` size, which the platform sets aside to ease routing. A count of such cells in
each database of the lane showed where they came from:

===================================  =========================
Lane database                        cells of an ``xp`` size
===================================  =========================
synthesis netlist                    0
floorplan (``2_1_floorplan``)        6,507
global placement                     4,464
after post-placement repair          4,132
===================================  =========================

The stock floorplan step repairs timing, and the post-placement repair step repairs it
again, before either reads the flow's list of cells set aside. Both steps now read the
list first (``flow/scripts/dont_use.tcl``, sourced before the floorplan and before the
post-placement repair), and no such cell is left in either level. The same list no
longer bars the scan flip-flops in layout, so that repair may size them; synthesis still
bars them.

After the change the lane placed with +65.9 ps and the top with +92.2 ps of setup slack
after repair, against +57.9 ps and +93.7 ps before it on the same RTL.

Unchecked: the routing benefit of leaving out the narrow cells is not measured before
global routing.
