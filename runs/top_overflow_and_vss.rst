Top: global-route overflow and the VSS drop at the edge rings
==============================================================

Both sets of runs were made on the top alone, with the lane views and GDS of the lane
behind route 10, so that only the top's scripts changed between them. Each global routing
stage ends with a first route, then repair_design, repair_timing and power recovery, each
followed by an incremental route. The table gives the overflowing gcell edges after each.
Every one of these edges was over the router's adjusted capacity only: the global router
reported free tracks on all of them, and the detailed router left no violation in any run
that was taken on to detailed routing.

Overflow
--------

The first route of route 10 overflowed 6 to 7 edges, at the west (pin) edges of the edge
rings of lanes 4 and 5 (x = 355.7 and 433.2 um) between y = 143 and 159 um, and once at the
pattern table of lane 3. These are the lanes nearest the mark lists, whose traffic shares
the 8 um gap under the memories with the rings' pin fan-out. The repair after the first
route inserted 5,500 to 5,900 buffers on nets that run into or over the lanes and memories,
which the router repairs for edge rate, and the incremental routes moved the count.

==========================================================  ===========  ===================  =====
run                                                         first route  after the repairs    final
==========================================================  ===========  ===================  =====
route 10 layout, rebuilt on the new lane (reference)        6            17, 23               5
soft placement blockages over the band gap and channels     6            26, 70               44
the lane's abstract opens M6 between its supply straps      50           685, 50              50
band gap 10 um in place of 8                                3            33                   33
repair without the router's crosstalk terms                 9            41, 8                8
memory pin edges on global-routing cell boundaries          4            2, 479               4
supply mesh change alone (below)                            6            26, 70               44
==========================================================  ===========  ===================  =====

The soft blockages changed nothing that the router saw: the run matched the supply mesh
change alone edge for edge. Opening M6 over the lanes let the top's horizontal routes
cross the lanes, but they then crowded the lanes' north pins (y = 139 to 141 um) and
overflowed ten times as many edges. The wider band gap and the aligned pin edges lowered the
first route's count, and the incremental routes after the repairs then varied from run to
run by more than either change gained. None of the attempts reaches detailed routing with
no overflow, so the item stays open; the layouts keep the band gap of 8 um and the memory
places of route 10, and the best final figure is 4 edges. The cause is the count of late
repair buffers in the band, which the flow's repair step inserts after the first route.

VSS drop
--------

The sign-off's static drop of route 10 was 1.51% on VDD and 1.97% on VSS (13.8 mV at
``u_edge_ring4.u_macro``). The assumed bump array puts each rail's bumps 50 um apart, with
VSS offset by half a pitch. Its fourth VSS row would stand at y = 200 um, past the die's
north edge at 196.8 um, so the die holds 36 VSS bumps against 52 VDD bumps, and the edge
rings lie about 30 um from the nearest VSS row while a VDD row passes over them. The path
from the rings to the VSS bumps runs along M8 to the nearest VSS column and down M9.

M8 was widened from 1.6 to 2.0 um (the layer's widest), and the M9 pitch brought from
12.5 to 50/6 um, so that every sixth M9 strap of each rail still lies under its bumps.
M8 and M9 carry no signal routes, so neither change costs tracks.

==============  =====================  =====================
rail            route 10               new supply mesh
==============  =====================  =====================
VDD             1.51%                  1.28% (8.93 mV)
VSS             1.97% (13.8 mV)        1.65% (11.5 mV)
==============  =====================  =====================

The new figures are from the sign-off's ir check alone on the top built with the new mesh
and the route 10 lane; the closing run gives the figures of the final layout.
