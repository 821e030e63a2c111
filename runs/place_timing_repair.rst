Both levels: timing repair at placement
=======================================

The stock placement stage sizes cells and buffers nets for slew and capacitance only, and
leaves timing repair to the clock tree stage. Placed that way, the lane missed by 27 ps on
its statistics counters, and the top missed by 374 ps on the paths from the register port
and the timebase stage to the far lanes::

    Startpoint: u_register_port.cfg_addr[10]$_DFFE_PP_
    Endpoint: u_lane7 (rising edge-triggered flip-flop clocked by core_clk)
      ...  14 buffers of drive 2 and 3 across about 300 um  ...
       888.7   data arrival time
       515.1   data required time
      -373.6   slack (VIOLATED)

The register port sits under the north edge's middle and lane 7 at the east end, so the
wire is set by the floorplan. The buffers that placement left on it were sized for slew
alone. A round of timing repair after detailed placement (the stock flow's post-placement
repair step) rebuilt these chains with stronger buffers and met both levels, so the
placement stage now ends with it, and the lane's views are written from the repaired lane.

======================================  ===================  ===================
Slow corner, ideal clocks               placement only       with timing repair
======================================  ===================  ===================
Lane worst setup slack (ps)             -27.3                +50.4
Lane total negative slack (ps)          -582.8               0.0
Lane design area (um2), utilization     5,402, 61%           5,242, 59%
Top worst setup slack (ps)              -373.6               +40.4
Top total negative slack (ps)           -14,359.3            0.0
Top design area (um2), utilization      80,485, 66%          80,381, 66%
======================================  ===================  ===================

The top figures before repair rest on the lane views of the lane placed without repair.
With the fraction at 8 bits, stitched chains and the narrow cells set aside in every
step, the lane placed at -6.8 ps and +56.5 ps after repair (5,374 um2, 62%), and the top
at -281.6 ps and +93.2 ps (79,108 um2, 66%), again with lane 7's ``cfg_addr`` the worst
before repair. The worst paths after repair are the tracking loop's unit-interval
multiples (``u_loop.u_multiples``) in the lane and the merger's fill count at the top.

Unchecked: clocks are ideal and wires are estimated from placement, so the clock tree's
skew and latency and the routed wires are not in these figures. Repair rebuilt 1,387
cones of logic in the lane, which makes the equivalence check slower.
