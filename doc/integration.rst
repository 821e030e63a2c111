==============================
Yadkin-TIE integration manual
==============================

Yadkin-TIE is delivered as one hard block, ``tie_top``, 620.028 x 196.830 um in ASAP7, with its
supply on M8 and M9 and its signals on M1 to M7. It contains eight copies of the hardened lane
``tie_lane`` in a row along its south edge, the 18 register-file macros above them, and the top's
own logic. The chip sees only ``tie_top``. This manual gives what the chip team needs to place,
supply, clock, reset, test and time it. The function behind the ports is given in *Yadkin-TIE
specification* and the ports, registers and handshakes in *Yadkin-TIE interface*.

The block handed off is release 1.3, a new layout of both levels from the RTL that carries
release 1.2's standby bit and the fix of review finding 29, with spare cells at both levels for a
later change in the metal layers alone (see `Release 1.3`_). Its die, outline, pins, macro places
and supply mesh are those of release 1.0. Every figure names the run that made it. The figures
of release 1.3 are in `Release 1.3`_ and come from its closing run; where they differ from a
figure above that names an earlier run, the closing run (1.3) holds. The earlier runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name used here
     - Run
   * - closing run (1.3)
     - ``make``, ``make signoff``, ``make handoff`` and ``make release`` on a clean checkout of
       commit 6a6045c, with an empty build folder and 8 threads (the sign-off commands at 6e4e30a
       and 9054a12, which change only the record figures). Its layouts are both levels of
       release 1.3, with their spare cells.
   * - closing run (1.2)
     - ``make``, ``make signoff``, ``make handoff`` and ``make release`` on a clean checkout of
       commit 843f84c, with an empty build folder and 8 threads. Its layouts are the lane of the
       closing run and the changed top (``build/tie_top_eco``), made from the top of that same
       run's rebuild of release 1.1.
   * - closing run
     - ``make``, ``make signoff`` and ``make handoff`` on a clean checkout of commit a2d5aec, with
       an empty build folder and 8 threads, with ``make release-lane`` beside the sign-off and
       ``make release-top`` after it at c0a3d09 (which changes only the open list and the runs'
       records). Its layouts are lane route 3, the same lane as in release 1.0, and the top of
       the closing run of 1.1.
   * - lane sign-off run
     - the whole sign-off of ``tie_lane`` in the closing run
   * - top sign-off run
     - the whole sign-off of ``tie_top`` in the closing run, with the lane of the lane sign-off
       run inside it
   * - release run (1.0)
     - ``make``, ``make signoff``, ``make handoff`` and ``make release`` on a clean checkout of
       commit 688d673, with an empty build folder and 8 threads. Its layouts are lane route 3 and
       top route 17.

Both sign-off runs of each closing run ended in ``SIGNOFF PASS``. The project's own checks named
below ran on the final netlists, layouts and parasitics of the two sign-off runs of each closing
run, and every one of them passed, idle power per level among them. The hand-off views are those
of the closing run (1.3).


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Level
     - Outline (um)
     - Core (um)
     - Source
   * - ``tie_top``
     - 620.028 x 196.830
     - 1.08 to 618.948 by 1.08 to 195.750
     - DEF of the top sign-off run
   * - ``tie_lane``
     - 67.500 x 135.000
     - 1.08 to 66.42 by 1.08 to 133.92
     - DEF of the lane sign-off run

The block's origin is its lower left corner, and the edges named in this manual (ADC buses south,
register port and stream north, timebase west) hold for orientation R0. Every coordinate below,
including the assumed bump positions, is in the block's own frame. A chip that places the block in
another orientation must transform them. The block has no pin on its east edge.

The lanes are placed in channel order from west to east, all in R0 (``N`` in the DEF), 5.940 um
above the die's south edge:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Instance
     - Origin x (um)
     - Origin y (um)
     - Orientation
     - Macros above it (origin x, orientation)
   * - ``u_lane0``
     - 5.040
     - 5.940
     - R0
     - pattern table 23.412 MY, edge ring 45.772 R0
   * - ``u_lane1``
     - 82.512
     - 5.940
     - R0
     - pattern table 100.902 MY, edge ring 123.262 R0
   * - ``u_lane2``
     - 159.984
     - 5.940
     - R0
     - pattern table 178.392 MY, edge ring 200.752 R0
   * - ``u_lane3``
     - 237.456
     - 5.940
     - R0
     - pattern table 255.882 MY, edge ring 278.242 R0
   * - ``u_lane4``
     - 315.072
     - 5.940
     - R0
     - pattern table 333.372 MY, edge ring 355.732 R0
   * - ``u_lane5``
     - 392.544
     - 5.940
     - R0
     - pattern table 410.916 MY, edge ring 433.276 R0
   * - ``u_lane6``
     - 470.016
     - 5.940
     - R0
     - pattern table 488.406 MY, edge ring 510.766 R0
   * - ``u_lane7``
     - 547.488
     - 5.940
     - R0
     - pattern table 565.896 MY, edge ring 588.256 R0

The channels between lanes are 9.972 um wide, and 10.116 um between lanes 3 and 4. Every macro
stands at y = 149.040 um. The mark lists stand at x = 295.654 um (list A, MY) and 316.014 um
(list B, R0). All positions are from the DEF of the top sign-off run.


Signal pins
===========

Pins are placed on the tracks of their layer and alternate between two layers along each edge.
Counts, layers and spacings below are counted from the PINS section of each sign-off run's DEF.
The spacing is between the centres of neighbouring pins. The same-layer pitch is between
neighbouring pins on one layer.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 22 22 22

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Spacing (um)
     - Same-layer pitch (um)
   * - south
     - 784
     - M5 392, M7 392
     - 5.388 to 614.672, 98 under each lane
     - 0.636 to 0.740, mean 0.689 within a lane
     - M5 1.344 to 1.392, M7 1.344 to 1.408
   * - north
     - 165
     - M5 83, M7 82
     - 210.636 to 409.404
     - 1.164 to 1.260, mean 1.212
     - M5 2.400 to 2.448, M7 2.368 to 2.432
   * - west
     - 49
     - M4 25, M6 24
     - y 141.612 to 195.276
     - 1.076 to 1.164, mean 1.118
     - M4 2.208 to 2.256, M6 2.176 to 2.240
   * - east
     - 0
     -
     -
     -
     -

Pin shapes are 0.024 x 0.096 um on M4 and M5 and 0.032 x 0.128 um on M6 and M7, the long side
into the die. Buses run with bit 0 first, from west to east or from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Order, west to east or south to north
     - Positions (um)
   * - south
     - under lane n: ``adc_data<n>[0]`` to ``[47]``, ``adc_rst_n<n>``, ``adc_clk<n>``,
       ``adc_data<n>[48]`` to ``[95]``
     - lane n spans 5.388 + 77.47n to 72.208 + 77.47n (within 0.2 um). ``adc_clk0`` to
       ``adc_clk7`` at 39.120, 116.624, 194.128, 271.568, 349.072, 426.640, 504.080, 581.584.
       Each pin stands within 0.6 um of the lane pin above it.
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``core_rst_n``, ``core_clk``, ``mark_tvalid``, ``mark_tready``, ``mark_tlast``,
       ``mark_tdata``, ``mem_clk``, ``mem_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - register port 210.636 to 309.996, ``core_clk`` 312.444, ``mark_tdata`` 317.292 to
       393.680, ``mem_clk`` 394.860, ``scan_clk`` 397.308, scan and test 398.480 to 409.404
   * - west
     - ``timebase_start``, ``timebase_epoch[0]`` to ``[47]``
     - y 141.612 to 195.276

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 22 22 22

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Spacing (um)
     - Same-layer pitch (um)
   * - south
     - 98
     - M3 49, M5 49
     - 0.837 to 66.684
     - 0.639 to 0.717, mean 0.679
     - M3 1.332 to 1.368, M5 1.344 to 1.392
   * - north
     - 492
     - M3 246, M5 246
     - 0.585 to 66.924
     - 0.099 to 0.171, mean 0.135
     - M3 0.252 to 0.288, M5 0.240 to 0.288
   * - east, west
     - 0
     -
     -
     -
     -

Lane pin shapes are 0.018 x 0.072 um on M3 and 0.024 x 0.096 um on M5. The south edge carries
``adc_data[0]`` to ``[47]``, ``adc_rst_n`` (33.417 um), ``adc_clk`` (34.092 um) and
``adc_data[48]`` to ``[95]``. The north edge carries, from west to east, ``timebase_*``,
``cfg_*``, ``pt_*`` (17.865 to 37.212 um), ``pt_clk_en``, ``core_clk`` (37.452 um),
``core_rst_n``, ``ring_clk_en``, ``ring_*`` (37.881 to 56.940 um), ``mark_*`` and the scan and test
pins (65.709 to 66.924 um). A lane M3 pin meets an M5 pin of the top below it, and a lane M5 pin an
M7 pin.

The abstracts of both levels obstruct every layer that the level uses over its whole outline: M1
to M6 for the lane and M1 to M9 for the top. Nothing of the chip can be routed over the block.


Supply
======

Pins and mesh
-------------

The top's supply pins are its M9 straps, which run north to south over the core height (y = 1.071
to 195.759 um). The lane's supply pins are its M6 straps, 25 a rail, 0.288 um wide at a 5.4 um
pitch across the core width, with VSS centred at y = 2.430 um and VDD at 2.814 um plus multiples
of 5.4 um. The top meets them with M7 straps.

The top's mesh is built by its power grid script with these straps. A pitch is between two straps
of one rail, and each VDD strap has a VSS strap beside it at the spacing given.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 12 12 28

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - M7
     - north-south
     - 0.544
     - 0.544
     - 5.4
     - 2.0
     - over the whole die, down to the rows, the lanes' M6 pins and the macros' grids
   * - M8
     - east-west
     - 2.0
     - 1.6
     - 8.4
     - 4.0
     - mesh
   * - M9
     - north-south
     - 1.6
     - 1.6
     - 8.333 (50/6)
     - 4.0
     - mesh and supply pins, every sixth strap of a rail under its bumps

M8 at 2.0 um and M9 at 8.333 um replaced M8 at 1.6 um and M9 at 12.5 um after top route 10, to
lower the VSS drop at the edge rings (see `Static IR drop`_). In the DEF of the top sign-off run the
VSS M9 straps are centred at x = 5.08 um plus multiples of 8.333 um with each VDD strap 3.2 um east
of one, the M8 straps at y = 5.08 um (VSS) and 8.68 um (VDD) plus multiples of 8.4 um, and each
supply pin has 74 M9 shapes. The number of shapes follows the pitch.

Assumed bumps
-------------

The top's IR analysis feeds the mesh from the chip's bump array as the sign-off configuration
assumes it. Each rail's bumps stand 50 um apart in both directions, and the VSS array is offset by
half a pitch. Each bump is a 16 um pad over one M9 strap of its rail, fed at its centre and 6 um
either side along the strap.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 10 20

   * - Rail
     - Bump centres x (um)
     - Bump centres y (um)
     - Bumps
     - Feed points
   * - VDD
     - 8.28 + 50i, i = 0 to 12
     - 25, 75, 125, 175
     - 52
     - 156
   * - VSS
     - 30.08 + 50i, i = 0 to 11
     - 50, 100, 150
     - 36
     - 108

The VSS columns stand 21.8 um east of the VDD columns, which puts each VSS bump on a VSS strap. A
fourth VSS row would fall at y = 200 um, beyond the die, so VSS has fewer bumps than VDD. A chip
whose bumps differ from this array must run the top's IR analysis again.

Static IR drop
--------------

The limit of 3% a rail is divided between the levels, because their drops add: 1% (7.0 mV) in the
lane from its M6 pins to any cell, and 2% (14.0 mV) in the top from its supply sources to any lane
pin, macro pin or top cell (*Yadkin-TIE specification*, "Power grid and IR budget"). The analysis is
static at TT and 0.7 V with the power of the workload run. Each macro adds the figure stated for IR
analysis to its own power, so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 30 24

   * - Level
     - Rail
     - Share (limit)
     - Measured
     - Run
   * - lane
     - VDD
     - 1% (7.0 mV)
     - 1.58 mV (0.226%)
     - lane sign-off run
   * - lane
     - VSS
     - 1% (7.0 mV)
     - 1.79 mV (0.255%)
     - lane sign-off run
   * - top
     - VDD
     - 2% (14.0 mV)
     - 8.91 mV (1.27%), at ``u_edge_ring3``
     - top sign-off run
   * - top
     - VSS
     - 2% (14.0 mV)
     - 11.5 mV (1.65%), at ``u_edge_ring4``
     - top sign-off run
   * - top, former mesh
     - VDD
     - 2% (14.0 mV)
     - 10.6 mV (1.51%), at ``u_edge_ring3``
     - the sign-off of top route 10 (commit 2560631)
   * - top, former mesh
     - VSS
     - 2% (14.0 mV)
     - 13.8 mV (1.97%), at ``u_edge_ring4``
     - the same run


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 46

   * - Clock
     - Source and pin
     - Period
     - Drives
   * - ``core_clk``
     - system PLL, north edge at x = 312.444 um
     - 1.111 ns
     - every lane after its input FIFO, the top's registers except the stream side, every macro
       clock except the mark lists' read side
   * - ``adc_clk0`` to ``adc_clk7``
     - forwarded by ADC n, south edge under lane n
     - 2.56 ns
     - lane n's capture register and FIFO write side
   * - ``mem_clk``
     - memory controller, north edge at x = 394.860 um
     - 2.0 ns
     - the mark lists' read side and the stream
   * - ``scan_clk``
     - test pin, north edge at x = 397.308 um
     - 10.0 ns
     - every root in shift mode

The four sources are asynchronous to each other, and so are the eight ADC clocks. Setup
uncertainty is 3% of each period (33.3, 76.8, 60 and 300 ps) and hold uncertainty 8 ps. An ADC
clock may stop only while its lane is idle, and must run before the lane is armed.

Arrival is from the level's clock pin to each sink's clock pin. Insertion is the latest arrival
and skew the latest less the earliest, over the sinks listed.

.. list-table::
   :header-rows: 1
   :widths: 13 25 16 9 16 9 12

   * - Clock
     - Sinks
     - Arrival SS (ps)
     - Skew SS
     - Arrival FF (ps)
     - Skew FF
     - Run
   * - ``core_clk``
     - through both levels: 40,581 sinks (every lane's registers, the top's 531 registers and
       gates and the 34 macro clock pins)
     - 466.4 to 534.0
     - 67.7
     - 275.8 to 334.4
     - 58.6
     - A
   * - ``core_clk``
     - of those, the top's 531 registers and gates
     - 481.9 to 534.0
     - 52.2
     - 280.8 to 334.4
     - 53.7
     - A
   * - ``core_clk``
     - of those, the 34 macro clock pins
     - 480.7 to 533.6
     - 52.9
     - 281.0 to 309.4
     - 28.4
     - A
   * - ``core_clk``
     - the lane alone, 5,002 sinks from its pin
     - 214.081 to 226.548
     - 12.467
     - 124.130 to 134.206
     - 10.076
     - B
   * - ``core_clk``
     - the top's 529 own registers, release 1.0 (before the branch gate)
     - 408.933 to 443.503
     - 34.570
     - 235.730 to 265.668
     - 29.938
     - C
   * - ``adc_clk<n>``
     - through both levels, 965 sinks each
     - 240.5 to 246.7
     - 5.5
     - 135.7 to 143.5
     - 7.3
     - A
   * - ``adc_clk``
     - the lane alone, 969 sinks from its pin
     - 173.311 to 183.581
     - 10.270
     - 96.538 to 105.294
     - 8.756
     - B
   * - ``mem_clk``
     - the top's 253 registers
     - 277.540 to 309.920
     - 32.380
     - 168.327 to 185.335
     - 17.008
     - C
   * - ``scan_clk``
     - the top's 782 own registers, in shift
     - 334.878 to 502.950
     - 168.072
     - 206.291 to 307.049
     - 100.758
     - C
   * - ``scan_clk``
     - the lane alone, 5,971 sinks of both trees, in shift
     - 173.311 to 226.548
     - 53.237
     - 96.538 to 134.206
     - 37.668
     - B

Runs: A is the project's clock skew check (``make check-clock-skew``) on the final netlists and
parasitics of both sign-off runs of the closing run. Its ADC row spans all eight clocks and gives
the largest skew of any one. B is the clock sink arrivals in the timing reports of the lane
sign-off run (the lane is that of release 1.0, and its figures are unchanged). C is the clock
sink arrivals in the timing reports of the top sign-off run of the release run (1.0); the top's
``mem_clk`` and ``scan_clk`` trees were not measured this way for 1.1, but the project's timing
check through both levels gives their mean latency at SS as 279.1 ps over 253 registers
(``mem_clk``) and 473.5 ps over 784 (``scan_clk``, shift) in the closing run. The limits through both levels are 600 ps insertion and 100 ps skew on ``core_clk``, 350 ps
and 80 ps on each ADC clock. Through both levels ``scan_clk`` was not measured as a whole.

Branch of ``core_clk``
----------------------

The top's own ``core_clk`` sinks sit behind a branch gate, built as nine copies of one ICG on one
registered enable: ``u_branch_gate_centre`` (LVT ICGx4) clocks the register port's state, address
and data registers, the timebase's centre stage, the merger's gate and the mark lists' write-side
gates, and ``u_branch_gate_lane0`` to ``u_branch_gate_lane7`` (LVT ICGx2), each between its lane's
two macros, clock that lane's pattern-table and edge-ring gates. The enable is
``u_branch_enable``. The lanes' ``core_clk`` pins, the core reset synchronizer and hold, the
register port's request synchronizer, the merger's synchronizers, the timebase's west stage and
the enable's registers stay on the free clock. *Yadkin-TIE specification*, "Branch gate", gives
every wake term and the reason for each free sink.

The branch closes two cycles after its last wake term falls and wakes as follows; the extra
latency is against a branch that is open.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event while the branch is closed
     - First branch edge
     - Extra latency
   * - ``reg_req`` synchronized (cycle n)
     - end of cycle n + 1
     - 1 ``core_clk`` cycle
   * - a returned list, r moves, synchronized (cycle n)
     - end of cycle n + 1
     - 1 ``core_clk`` cycle
   * - ``timebase_start`` (cycle n)
     - end of cycle n + 1
     - none
   * - ``core_rst_n`` asserted
     - next edge
     - none

So a register access on a closed branch acknowledges one ``core_clk`` cycle later than on an open
one (*Yadkin-TIE interface*, "Register port"), and arming a lane keeps the branch open through
the write until the lane's own terms take over. In ``shift`` every copy is transparent through
``scan_en``; in capture the enable's registers are scan flip-flops and follow the captured wake
terms.

Below the copies, the flow puts each memory gate at its macro's clock pin and the lane's copy
between them. After the tree each copy takes a tap of the free tree three levels below the root
or lower and a chain of LVT delay buffers below it, which stops with the branch, chosen to bring
every group of the top's sinks to the lanes' registers at SS and FF. The free registers take short
chains of small buffers from taps near them, in clusters under 50 um wide. The buffers on the
functional clock ports and on each lane's ``adc_clk`` pin are BUFx4f.

Scan clock in shift
-------------------

In shift a multiplexer in front of every root selects ``scan_clk``: ``u_core_clock_mux``,
``u_mem_clock_mux`` and ``u_adc_clock_mux0`` to ``u_adc_clock_mux7`` (each an AO22x2 with its
select inverter). The scan clock runs from its pin through a tree of BUFx12f buffers that the
layout flow keeps as built:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Buffer
     - Position (um)
     - Drives
   * - ``scan_clock_root``
     - 397.332, 193.860, at the north edge
     - ``scan_clock_channel``
   * - ``scan_clock_channel``
     - 309.312, 126.630, head of the channel between lanes 3 and 4
     - the core and memory multiplexers, ``scan_clock_trunk``
   * - ``scan_clock_trunk``
     - 310.014, 70.470, in that channel
     - ``scan_clock_stem``
   * - ``scan_clock_stem``
     - 308.718, 3.780, in the south strip
     - ``scan_clock_branch0`` and ``scan_clock_branch2``
   * - ``scan_clock_branch0``, ``scan_clock_branch2``
     - 155.034 and 464.994, in the strip
     - ``scan_clock_leaf0`` and ``leaf1``, ``leaf2`` and ``leaf3``
   * - ``scan_clock_leaf0`` to ``scan_clock_leaf3``
     - 78.084, 232.254, 387.504 and 542.862, in the strip
     - two ADC multiplexers each, lanes 0 and 1 to lanes 6 and 7

Each ADC multiplexer stands in the strip beside its lane's ``adc_clk`` pin. The core multiplexer's
output feeds the ``core_clk`` tree, which reaches every lane's ``core_clk`` pin, the macros and the
top's registers. Positions are the cells' origins in the DEF of the release run's (1.0) top
sign-off run; in the closing run's they lie within 1.1 um of these (``scan_clock_channel`` at
309.366, 127.710 um, ``scan_clock_leaf3`` at 543.240, 3.240 um).

Shift window between a lane's clock pins
----------------------------------------

In shift both of a lane's trees take the scan clock, so paths that cross between clocks in
functional mode become paths between two trees of one clock. The top must bring the scan clock to
each lane's ``adc_clk`` pin within 60 ps of its ``core_clk`` pin, either way, at SS, TT and FF, on
both edges and for early and late arrival.

The lane's shift constraints name the clock at ``core_clk`` ``scan_clk`` and the clock at
``adc_clk`` ``scan_adc_clk``, in phase. Every path between the two trees takes the window as 60 ps
more uncertainty (360 ps for setup, 68 ps for hold), and the lane's layout flow repairs hold
between the trees with the same 68 ps. The paths concerned and why each is safe are listed in
*Yadkin-TIE specification*, "Shift mode in a lane". The window is ``SHIFT_WINDOW_PS`` (60) in the
Makefile.

Two checks hold the top to the window, and each fails outside it:

- the top's layout flow, after its final stage, measures every lane at SS, TT and FF and writes
  ``build/tie_top/shift_window.rpt``,
- the clock skew check measures it again on the final netlists of both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``adc_clk`` less ``core_clk``, rising edge
     - Lanes nearest the limit
     - Run
   * - SS
     - -25.2 to -2.0 ps
     - 4 and 5 (-24.7, -25.2 ps late)
     - A
   * - TT
     - -14.8 to -0.1 ps
     - 4 and 5
     - A
   * - FF
     - -10.2 to +2.0 ps
     - 4 and 5
     - A
   * - all, both edges
     - -25.2 to +4.4 ps
     -
     - A
   * - all, both edges
     - -23.6 to +7.7 ps
     - 5 (-23.6 ps at SS)
     - the top flow's own report on the layout of the top sign-off run

Release 1.0's top read +13.9 to +52.4 ps (run A of the release run). In 1.1 the ``core_clk``
tree behind the core multiplexer, which the scan clock takes in shift, was rebuilt for the branch,
and the buffer on each lane's ``adc_clk`` pin is a BUFx4f.

The lane of the lane sign-off run carries the window in its shift constraints, so that run timed
the paths between the trees over it. Its worst slacks over both modes and all three corners are
+39.436 ps for setup and +9.21 ps for hold.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - every root takes its functional clock, the resets act through their synchronizers, the
       clock gates follow their enables. ``scan_in`` must be held at 0.
   * - ``shift``
     - 1
     - 1
     - every root takes ``scan_clk``, every reset synchronizer holds its domain out of reset, every
       clock gate is transparent and every scan flip-flop takes its scan input

Only these two settings are constrained and signed off. Both inputs are static in each mode, and
no other combination (such as a capture cycle with ``scan_en`` at 0 and ``test_mode`` at 1) has
been timed.


Resets
======

Each domain has its own active-low reset input. Assertion is asynchronous and release passes
through a two-stage synchronizer in the domain that it releases. Every reset input, alone or with
others, must be held low for at least 64 ns. The derivation is in *Yadkin-TIE specification*,
"Minimum reset length".

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Input
     - Domain
     - Minimum
     - Clears
   * - ``core_rst_n``
     - ``core_clk``, top and every lane
     - 64 ns (57.6 cycles)
     - every lane disarmed and idle with its counters, snapshots, timebase register, ring freeze
       and ring pointer cleared. The mark queues, the merger and the global counters are
       cleared, and marks in them are lost uncounted. The ADC side of each input FIFO restarts
       with it. The stream finishes a list in progress and discards the lists still waiting.
       Tables and rings keep their contents. Edges in the pipeline when the reset comes may or may
       not reach the table and the ring.
   * - ``adc_rst_n<n>``
     - ``adc_clk<n>``, lane n
     - 64 ns (25 cycles)
     - lane n's capture register, FIFO write side, sequence counter and run synchronizer. The core
       side holds the FIFO empty, and the next edge restarts the loop. An armed lane stays armed.
   * - ``mem_rst_n``
     - ``mem_clk``, top
     - 64 ns (32 cycles)
     - the stream side. ``mark_tvalid`` drops at once, so a packet in progress ends without
       ``mark_tlast``. Lists with the stream side are returned and counted as dropped.

While a domain's reset is active (and for eight cycles of that domain after release) ``reg_ack``,
``mark_tvalid`` and each lane's ``mark_valid`` are held low, so no port accepts a transfer. A
``reg_req`` that is high when the core reset ends is served once. With ``test_mode`` at 1 the
synchronizers hold every domain out of reset. The behaviour of each reset alone and of resets
together is given in *Yadkin-TIE specification*, "Resets".


Scan chains
===========

Four chains run from ``scan_in[n]`` through lanes 0 to 7 in order, then through the top's own
flip-flops, to ``scan_out[n]``. In each segment the falling-edge flip-flops come first, so the
first flip-flop of every chain is a falling-edge flip-flop of lane 0 and each segment ends on
rising-edge flip-flops. A link from a rising-edge to a falling-edge flip-flop is a half-period
path with no lockup, which covers every lane boundary. Where a chain passes between two trees on
the same edge, a lockup latch clocked by the sending tree stands in front of the receiving
flip-flop (DLLx1 after a rising edge, DHLx1 after a falling one).

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 16 16

   * - Chain
     - First flip-flop (falling edge)
     - Flip-flops
     - Lockup latches
     - Shift cycles, in to out
     - Polarity, in to out
   * - 0
     - ``u_lane0/u_stats.pt_ren``
     - 12,131
     - 10
     - 12,122
     - inverted
   * - 1
     - ``u_lane0/u_ring.ring_waddr[4]``
     - 12,131
     - 10
     - 12,122
     - inverted
   * - 2
     - ``u_lane0/u_stats.pt_wdata[17]``
     - 12,131
     - 10
     - 12,122
     - inverted
   * - 3
     - ``u_lane0/u_stats.pt_wdata[61]``
     - 12,082
     - 9
     - 12,073
     - not inverted

Each lane segment of chains 0 to 2 holds 1,492 flip-flops (40 falling-edge, 241 on the ADC tree,
1,211 on the core tree) and one DLLx1 between its ADC and core trees. In chain 3 it holds 1,487
(38, 240 and 1,209) and one DLLx1. The top's own segment holds 195 flip-flops and two latches in
chains 0 to 2, and 186 flip-flops and one latch in chain 3.

A bit put on ``scan_in[n]`` a fifth of a period after a rising edge of ``scan_clk`` appears on
``scan_out[n]`` the number of shift cycles given later, sampled four fifths of a period after a
rising edge. The shift constraints give ``scan_in`` an input delay of 0 to 3.0 ns and ``scan_out``
an output delay of 0 to 7.0 ns, both from the mean clock arrival. The counts, shift cycles and
polarities are from the project's scan shift check (``make check-scan-shift``) on the final
netlists of both sign-off runs, which shifted a random pattern through every chain with no wrong or
unknown bit. The first flip-flops and the make-up of each segment are traced from the same
netlists.


Port budgets
============

Each budget counts from the mean clock arrival at the registers of the level that owns the port,
at each corner (through ``at_mean_arrival`` of the sign-off's ``sdc.tcl``), except ``adc_data``,
which counts from the rising edge of its clock at the pin. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs drive 5 fF in both modes. The constraints and the sign-off
configuration's port limits give the same values. The maximum delays on asynchronous ports and
resets stand in the constraints alone.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Ports, ``func``
     - Clock
     - Min
     - Max
     - Kind
   * - ``adc_data<n>``
     - ``adc_clk<n>``
     - 0.15 ns
     - 1.15 ns
     - input, against the pin
   * - ``timebase_start``, ``timebase_epoch``
     - ``core_clk``
     - 0
     - 0.45 ns
     - input
   * - ``mark_tdata``, ``mark_tvalid``, ``mark_tlast``
     - ``mem_clk``
     - -0.05 ns
     - 1.0 ns
     - output, receiver hold 50 ps
   * - ``mark_tready``
     - ``mem_clk``
     - 0
     - 1.0 ns
     - input
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - none
     -
     - 1.0 ns
     - maximum delay to the first register, hold not checked
   * - ``reg_ack``, ``reg_rdata``
     - none
     -
     - 1.0 ns
     - maximum delay from the last register, hold not checked
   * - ``core_rst_n``, ``mem_rst_n``, ``adc_rst_n<n>``
     - none
     -
     - 1.111, 2.0, 2.56 ns
     - maximum delay to the synchronizers
   * - ``scan_in``
     -
     -
     -
     - held at 0
   * - ``scan_out``
     - none
     -
     - 5.0 ns
     - maximum delay, hold not checked

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Ports, ``shift``
     - Clock
     - Min
     - Max
     - Kind
   * - ``scan_in``, ``adc_data<n>``, ``timebase_*``, ``mark_tready``
     - ``scan_clk``
     - 0
     - 3.0 ns
     - input
   * - ``scan_out``, ``mark_tdata``, ``mark_tvalid``, ``mark_tlast``
     - ``scan_clk``
     - 0
     - 7.0 ns
     - output
   * - register port
     - none
     -
     - 1.0 ns
     - as in ``func``
   * - resets
     - none
     -
     - 10.0 ns
     - maximum delay to the synchronizers

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Ports, ``func``
     - Clock
     - Min
     - Max
     - Kind
   * - ``adc_data``
     - ``adc_clk``
     - 0.05 ns
     - 1.45 ns
     - input, against the pin
   * - ``pt_rdata``, ``ring_rdata``
     - ``core_clk``
     - 0.18 ns
     - 0.355 ns
     - input
   * - ``pt_ren`` to ``pt_wdata``, ``ring_ren`` to ``ring_wdata``
     - ``core_clk``
     - -0.06 ns
     - 0.175 ns
     - output, from falling-edge registers
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``mark_ready``, ``timebase_*``
     - ``core_clk``
     - 0
     - 0.40 ns
     - input
   * - ``cfg_ack``, ``cfg_rdata``, ``mark_valid``, ``mark_data``, ``mark_active``, ``pt_clk_en``,
       ``ring_clk_en``
     - ``core_clk``
     - 0
     - 0.55 ns
     - output
   * - ``core_rst_n``, ``adc_rst_n``
     - none
     -
     - 1.111, 2.56 ns
     - maximum delay to the synchronizers
   * - ``scan_in``, ``scan_out``
     -
     -
     -
     - as at the top

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Ports, ``shift``
     - Clock
     - Min
     - Max
     - Kind
   * - every input but the resets
     - ``scan_clk`` (``adc_data``: ``scan_adc_clk``)
     - 0
     - 3.0 ns
     - input
   * - macro outputs ``pt_*`` and ``ring_*``
     - ``scan_clk``
     - 0
     - 2.0 ns
     - output
   * - every other output
     - ``scan_clk``
     - 0
     - 7.0 ns
     - output
   * - ``core_rst_n``, ``adc_rst_n``
     - none
     -
     - 10.0 ns
     - maximum delay to the synchronizers

The lane's ``adc_data`` bound of 1.45 ns covers the top's routed late arrival of 1.35 ns at SS
(sign-off of top route 10, commit 2560631, not measured again in the release run). The derivation
of each budget is in *Yadkin-TIE specification*, "Port timing margins".


Hold buffers and idle power
===========================

Hold buffers count with the ADC delay cells against the level's standard-cell area without taps,
fill, decaps, macros and lanes. Idle power is standard-cell power at TT with every channel
disarmed and the clocks running, against full load on the workload run. The lane row gives the
highest of the eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 30 16

   * - Level
     - Hold buffers and delay cells
     - Limit
     - Idle against full load
     - Limit
   * - lane
     - 3.08% (2,056 hold buffers and 760 ADC delay cells, 233.3 of 5,499.9 um2)
     - 8%
     - 4.8% (``u_lane2``, 0.589 against 12.264 mW), lanes 3.9 to 4.8%
     - 15%
   * - top
     - 6.05% (1,097 hold buffers, 92.5 of 1,527.0 um2)
     - 10%
     - 14.4% of the top's own cells (0.417 against 2.902 mW)
     - 15%
   * - whole design
     -
     -
     - 4.6% (5.132 against 112.754 mW)
     - 15%

Runs: the project's hold-buffer area check (``make check-hold-area``) and idle power check
(``make check-idle-power``) on the final layouts, netlists and parasitics of both sign-off runs
of the closing run. The idle windows are 1,214.3 to 22,247.8 ns at full load and 24,238.2 to
26,198.2 ns disarmed.

With every lane disarmed, what still draws power in the top's own cells is the free ``core_clk``
tree to the lanes' pins and the branch gate's copies (21 buffers, 0.234 mW), the ``mem_clk`` tree
up to the stream side's gate (15 buffers, 0.067 mW), the free registers' chains (12 buffers,
0.036 mW), the ADC clocks' port buffers and the buffers on the lanes' ``adc_clk`` pins (16,
0.022 mW), the free registers themselves and leakage (0.011 mW). Release 1.0 read 31.0% (0.904
against 2.915 mW) without the branch gate; the run record *Top: idle power of the top's own
cells* has the trials between.


Hand-off views
==============

``make handoff`` writes one folder a level, ``build/handoff/tie_lane/`` and
``build/handoff/tie_top/``, from that level's current layout in ``build/``. The views match a
signed-off layout only when that layout is the one built there. In the closing run they were
written from lane route 3 and the top of the closing run, the layouts of both sign-off runs, and
their manifests were checked at commit a2d5aec: 14 files a level, none missing, empty or older
than its layout. Release 1.0's views were written from lane route 3 and top route 17 at 688d673.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout. The top's GDS holds the lanes and the standard cells merged in. The register-file
       macros have no layout in the kit and stand as empty cells.
   * - ``LEVEL.lef``
     - abstract, every used layer obstructed over the outline
   * - ``LEVEL.v``
     - netlist without physical-only cells
   * - ``LEVEL_physical.v``
     - netlist with fill, tap and decap cells
   * - ``LEVEL_pg.v``
     - netlist with fill, tap and decap cells and supply connections, for LVS
   * - ``LEVEL.spef``
     - parasitics. One file serves SS, TT and FF, because the platform's RC rules hold one model.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints as the sign-off reads them. They source the sign-off's ``sdc.tcl`` for
       ``at_mean_arrival``, which sets each port budget at the mean clock arrival, so reading them
       needs that file or an equivalent procedure.
   * - ``LEVEL_MODE_CORNER.lib``
     - timing views for ``func`` and ``shift`` at slow, typical and fast, six a level, written
       from the constraints without the driving cell and with no source latency. The top's views
       read the lane's view of the same mode and corner and the macros' typical-only Liberty, so
       arcs through the macros are estimates.
   * - ``manifest.csv``
     - each file with its stage, the run that wrote it, the commit, its time, size and SHA-256,
       headed by the layouts it came from and the commit at which it was checked

``make handoff`` fails, and writes no manifest, when a file is missing, empty or older than its
layout.


Not checked, or estimated
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - register-file macros, timing
     - the only timing view is typical (218 ps clock to output, 50 ps setup and hold). The
       constraints derate it by 10% early and late at every corner, so every path through a macro
       is an estimate.
   * - register-file macros, power
     - the power of the workload run from that view plus the figure stated for IR analysis, 3 mW
       for each 128x64 and 2 mW for each 64x64. The top's power and IR drop are estimates.
   * - register-file macros, layout
     - no GDS. DRC and LVS take them as black boxes from their LEF pins.
   * - LVS
     - the kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no
       device was extracted. At the top the lanes were traced to their pins only.
   * - DRC
     - the deck ran on sampled windows: 36 of the lane's 98 (lane sign-off run) and 252 of the
       top's 1,260 (top sign-off run). Markers in rules that stock blocks break too were not
       judged.
   * - antennas
     - the kit has no antenna rules, so none were checked
   * - parasitic corners
     - one RC model serves SS, TT and FF, so wire delay does not vary between corners
   * - glitch power
     - left out. Activity comes from a simulation without cell delays, in the sign-off and in the
       idle power check.
   * - the new supply mesh
     - signed off as a whole in the top sign-off run, which routed the top with it. Its IR figures
       rest on the assumed bump array and the macros' stated power.
   * - RTL of the signed-off layouts
     - bb2639e, with the top's branch gate. Both layouts of the closing run carry it; the lane's
       RTL is that of 8f5b924.
   * - modes
     - only ``func`` and ``shift``. No capture mode was timed.
   * - top global routing
     - 12 overflowing edges (12 tracks) at the end of global routing, after its repairs, on the
       top of the closing run (7 on top route 17 in the release run), not located; no violation
       left by the detailed router


Release 1.2
===========

Release 1.2 changes no port, pin, clock, reset, mode or constraint. At the registers it adds
``MARK_STATUS`` bit 3 (``standby``) and sets the ``ID`` version to 0x0002 (*Yadkin-TIE
interface*, "Global registers", which gives the software procedure for standby). The change was
made on release 1.1's routed top: 48 cells (23 gates and 25 buffers beside the tapped nets) and
19 repair buffers stand in the places of fill and decap cells, and 114 nets were rerouted. The
sign-off's ``[frozen]`` check of the closing run (1.2) kept the ports, the pins and their order,
the outline, the clock tree and every other cell's place against release 1.1, so the sections
above that name the closing run of release 1.1 hold for release 1.2 unless the table below says
otherwise. The hand-off views of ``tie_top`` (GDS, LEF, Liberty, netlists, SPEF, SDC) are those of
the changed top; the LEF abstract and the pins are unchanged, and the Liberty views differ only in
their timing figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of ``tie_top``
     - Release 1.1 (closing run)
     - Release 1.2 (closing run (1.2))
   * - setup at SS, sign-off
     - +60.4 ps
     - +50.3 ps, from ``u_lane7/cfg_ack`` to ``reg_rdata[16]``
   * - hold at FF, sign-off
     - +6.1 ps
     - +6.1 ps
   * - timing through both levels, setup at SS and hold at FF
     - +36.9 ps, +6.1 ps
     - +36.9 ps, +6.1 ps
   * - ``core_clk`` skew and insertion through both levels, SS
     - 67.7 ps, 534.0 ps
     - 67.5 ps, 533.9 ps
   * - ``core_clk`` skew and insertion through both levels, FF
     - 58.6 ps, 334.4 ps
     - 58.5 ps, 334.3 ps
   * - shift window, every lane, edge and corner
     - -25.2 to +4.4 ps
     - -25.3 to +4.4 ps
   * - clock slew at TT, sign-off
     - 38.5 ps
     - 38.6 ps
   * - standard-cell area of the top's own logic
     - 1,527.0 um2
     - 1,532.9 um2
   * - hold buffers, share of cell area
     - 6.05%
     - 6.03%
   * - idle share of the top's own cells, TT
     - 14.4% (0.417 against 2.902 mW)
     - 14.4% (0.417 against 2.903 mW)
   * - static IR drop
     - 1.27% VDD, 1.65% VSS
     - 1.27% VDD, 1.65% VSS

The changed read data paths, in the flow's extraction of each top (``make eco-paths``): bit 3
+82.8 ps, bit 16 +37.1 ps and bit 17 +80.2 ps of setup at SS (release 1.1: +149.0, +63.1 and
+109.5 ps), and at least +49.6 ps of hold at FF.


Release 1.3
===========

Release 1.3 changes no port, pin, clock, reset, mode, constraint or register. The lane's table
and ring gate enables (``pt_clk_en``, ``ring_clk_en``) are also high in the one idle cycle before
a re-armed lane's clear, so ``MARK_STATUS`` standby reads 0 there (*Yadkin-TIE specification*,
"Standby status"). Both levels were laid out again with spare cells, and their hand-off views
(GDS, LEF, Liberty, netlists, SPEF, SDC) are new. The LEF abstracts keep the outlines and pins of
release 1.2; the Liberty views differ in their timing figures.

Spare cells
-----------

Each level carries clusters of spare cells for a later change in the metal and via layers alone
(*Yadkin-TIE specification*, "Spare cells"): 36 clusters in each lane copy and 53 at the top, each
of two BUFx2, two INVx2, two each of NAND2, NOR2, AND2 and OR2, an AO21, an OA21, an XOR2, an OR4
and two SDFHx1, with every input on the cluster's TIELOx1 and every output open. ``make handoff``
writes each level's list as ``<level>_spares.csv`` beside its other views (instance, cell,
cluster and the cell's origin and orientation in um), and the manifest names it. The spares stand
in every hand-off netlist, and their leakage is in the Liberty views. A chip-level change that uses a spare reroutes only the nets that it touches; the
spare flip-flops join no scan chain and are no clock sinks until such a change connects them.

Figures of release 1.3 against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (closing run (1.2))
     - Release 1.3 (closing run (1.3))
   * - top setup at SS, hold at FF, sign-off
     - +50.3 ps, +6.1 ps
     - +50.9 ps, +5.7 ps
   * - lane setup at SS, hold at FF, sign-off
     - +39.4 ps, +9.2 ps
     - +38.5 ps, +9.2 ps
   * - timing through both levels, setup at SS and hold at FF
     - +36.9 ps, +6.1 ps (ports +102.0 ps, +6.1 ps)
     - +37.9 ps, +5.7 ps (ports +58.9 ps, +5.7 ps)
   * - ``core_clk`` skew and insertion through both levels, SS
     - 67.5 ps, 533.9 ps
     - 53.6 ps, 531.9 ps
   * - ``core_clk`` skew and insertion through both levels, FF
     - 58.5 ps, 334.3 ps
     - 40.4 ps, 324.8 ps
   * - ADC skew and insertion, SS
     - 5.5 ps, 246.7 ps
     - 5.7 ps, 249.6 ps
   * - shift window, every lane, edge and corner
     - -25.3 to +4.4 ps
     - -29.2 to -3.4 ps
   * - clock slew at TT, sign-off (top, lane)
     - 38.6 ps, 26.9 ps
     - 41.5 ps, 27.0 ps
   * - standard-cell area (top's own logic, lane)
     - 1,532.9 um2, 5,499.9 um2
     - 1,625.2 um2, 5,688.8 um2, spares included
   * - hold buffers, share of cell area (top, lane)
     - 6.03%, 3.08%
     - 4.54%, 3.20%
   * - idle share, TT (top's own cells, highest lane, whole design)
     - 14.4%, 4.8%, 4.6%
     - 13.3%, 4.8%, 4.5%
   * - static IR drop (top, lane)
     - 1.27% VDD, 1.65% VSS; 0.23% VDD, 0.26% VSS
     - 1.28% VDD, 1.65% VSS; 0.31% VDD, 0.36% VSS
   * - power on the workload (top with lanes and memories, lane)
     - 230.3 mW, 12.69 mW
     - 231.5 mW, 12.81 mW

Every other section's floorplan, pin, supply, clocking and scan description holds for release
1.3; the scan chains keep their lengths, since no spare flip-flop joins them.

Release 1.4
===========

Release 1.4 changes no port, pin, clock, reset, mode or register. What changes for integration:

- The shift-mode minimum output delay of ``mark_tdata``, ``mark_tvalid`` and ``mark_tlast`` is 0
  again, as the port budgets above give it, in the constraints and the sign-off configuration.
- Each ``adc_data`` bit meets one BUFx2 port buffer of the top, under its lane's pin, and no other
  top cell; the pin's input capacitance is that buffer's.
- An ADC reset on an idle lane clears the lane's read side as well, so no word written before it
  is read afterwards (*Yadkin-TIE specification*, "ADC reset alone").
- The lane's edge queue is deeper, and the lane's power on the workload rises accordingly.

Figures of release 1.4 against release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (closing run (1.3))
     - Release 1.4 (closing run (1.4))
   * - top setup at SS, hold at FF, sign-off
     - +50.9 ps, +5.7 ps
     - +39.4 ps, +9.9 ps
   * - lane setup at SS, hold at FF, sign-off
     - +38.5 ps, +9.2 ps
     - +44.4 ps, +10.1 ps
   * - stream outputs' hold at FF in shift (minimum output delay 0)
     - not timed at 0 (budget +150 ps)
     - +67.7 ps
   * - timing through both levels, setup at SS and hold at FF
     - +37.9 ps, +5.7 ps (ports +58.9 ps, +5.7 ps)
     - +41.9 ps, +9.9 ps (ports +47.7 ps, +19.1 ps)
   * - ``core_clk`` skew and insertion through both levels, SS
     - 53.6 ps, 531.9 ps
     - 80.4 ps, 505.7 ps
   * - ``core_clk`` skew and insertion through both levels, FF
     - 40.4 ps, 324.8 ps
     - 57.2 ps, 307.5 ps
   * - ADC skew and insertion, SS
     - 5.7 ps, 249.6 ps
     - 4.9 ps, 227.9 ps
   * - shift window, every lane, edge and corner
     - -29.2 to -3.4 ps
     - -25.6 to +10.9 ps
   * - clock slew at TT, sign-off (top, lane)
     - 41.5 ps, 27.0 ps
     - 31.9 ps, 28.0 ps
   * - standard-cell area (top's own logic, lane)
     - 1,625.2 um2, 5,688.8 um2
     - 1,658.6 um2, 6,358.2 um2, spares included
   * - hold buffers, share of cell area (top, lane)
     - 4.54%, 3.20%
     - 8.35%, 2.89%
   * - idle share, TT, testbench's window (top's own cells, highest lane, whole design)
     - 13.3%, 4.8%, 4.5%
     - 13.8%, 4.3%, 4.1%
   * - idle share, TT, every ADC bus at 1 Gb/s (top's own cells, highest lane, whole design)
     - not measured
     - 17.2%, 5.2%, 4.9%
   * - static IR drop (top, lane)
     - 1.28% VDD, 1.65% VSS; 0.31% VDD, 0.36% VSS
     - 1.28% VDD, 1.66% VSS; 0.34% VDD, 0.37% VSS
   * - power on the workload (top with lanes and memories, lane)
     - 231.5 mW, 12.81 mW
     - 245.6 mW, 14.60 mW

Every other section's floorplan, pin, supply, clocking and scan description holds for release
1.4.
