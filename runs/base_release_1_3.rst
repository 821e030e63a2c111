Release 1.3: the new base with spare cells
==========================================

Release 1.3 is a new base for both levels. Release 1.2's change (the ``MARK_STATUS`` standby bit
and ``ID`` 0x0002) is part of ``rtl/``, ``tb/`` and ``tests/`` now, the lane's table and ring gate
enables cover the idle cycle before a re-armed lane's clear (review finding 29), and both levels
carry spare cells, so that the next change can be made in the metal and via layers alone. Both
levels were laid out again from the new RTL with the spares, and closed and signed off on that
layout. Release 1.2's engineering-change script and its sign-off configuration stay at its commit
(406ed0d).

Spare cells as built
--------------------

Each cluster is the table of *Yadkin-TIE specification*, "Spare cells": 18 spares and a tie-low
cell, 2.19 um2. ``flow/scripts/spare_cells.tcl`` inserts them after global placement in each
level's flow, and ``flow/scripts/pre_repair_timing.tcl`` fixes them once the detailed placer has
legalized them. The figures below are from the spare check (``make check-spares``) and the
sign-off's cell area of the closing run.

=====================  ==============================  ======================================
Figure                 ``tie_lane`` (each copy)        ``tie_top``
=====================  ==============================  ======================================
clusters               36 (4 x 9 grid over the core)   53 (28 on a 14 x 2 grid over the band
                                                       and north strip, 8 above the lanes'
                                                       north pins, 16 in the south strip,
                                                       1 at the register port)
cells                  684 (72 flip-flops)             1,007 (106 flip-flops)
area                   78.7 um2, 1.4% of the lane's    115.9 um2, 7.1% of the top's own
                       5,688.8 um2 of cells            1,625.2 um2 of cells
farthest point         11.28 um (reach 15 um)          27.30 um (reach 30 um)
leakage at TT          at most 0.11 uW                 at most 0.17 uW
=====================  ==============================  ======================================

The eight lane copies hold 5,472 spares between them. The gates, the tie cells and the tie
nets are dont_touch, and the flip-flops are free with their clock pins tied. The tree
builder's sink counts are those of release 1.2 (5,002 and 969 in the lane, 549 for the top's
``core_clk``), and no repair step took a spare: the flow reports the tie nets as left alone
(RSZ-9918) and the spare check finds every input on its own tie net and every output open.

The standby fix and its test
----------------------------

``tie_lane_control`` raises the table and ring gate enables with the arm bit, which only
matters in the idle cycle before a clear. The standby bench (``tests/standby/tie_standby_tb.sv``)
holds lane 7's ADC clock so that a disarm and a new arming write both land in the drain, restarts
it at a fixed phase to the core clock, and raises a ``MARK_STATUS`` read one cycle later in each
of 16 passes, 38 to 53 cycles after the disarm. Under the probes it counts the reads sampled while
a lane is idle with its arm bit set and fails if there is none.

======================================  =================================================================
Run                                     Result
======================================  =================================================================
release 1.2's lane control, RTL         BENCH FAIL: ``read 0x00000008 sampled in the idle cycle between
                                        the drain and the clear of a re-armed lane``, 47 cycles after
                                        the disarm
release 1.3 RTL                         BENCH PASS: 16 reads, none standby, 1 of them in the idle
                                        cycle; 171 reads probed in all
release 1.3 final netlists              BENCH PASS: the same 16 reads, none standby (``make
                                        check-standby-netlist`` in the closing run)
======================================  =================================================================

The review of the plan and the fix (*Yadkin-TIE design review*, findings 34 to 38) added a
disarm and re-arm inside CLEAR and a probe that no lane stays idle and armed for two cycles. The
probe fails on a lane control that waits one cycle before its clear.

The closing run
---------------

``make`` ran on a clean checkout of 6a6045c with an empty build folder and 8 threads (21:14 to
21:29); its lane is byte for byte the lane of the trials, and its top the layout of trial 4 with
the hold margin after the tree. The record figures were then committed: the lane's from a trial
run on the same lane, the top's from runs on the closing run's top (6e4e30a), and the top's power
again once the lane's sign-off had passed (9054a12). In the same folder, at those commits, the
commands of ``make signoff`` ran one by one: the lane's sign-off (22:05 to 22:38), the top's
(22:44 to 23:54) and the project's checks with the four-state reset check (to 00:11). ``make
release-lane`` ran beside the top's sign-off (22:44 to 23:27) and ``make release-top`` from
23:30 beside the end of the top's sign-off and the checks (to 00:37), and ``make handoff`` (00:14 to 00:16) wrote 15 views a level, each level's spare list
among them.

======================================  ======================  ======================
Figure                                  Release 1.2             Release 1.3
======================================  ======================  ======================
lane sign-off                           PASS, 27 passed         PASS, 27 passed
top sign-off                            PASS, 30 (changed top)  PASS, 29 passed
top setup at SS, hold at FF             +50.3, +6.1 ps          +50.9, +5.7 ps
lane setup at SS, hold at FF            +39.4, +9.2 ps          +38.5, +9.2 ps
through both levels, setup and hold     +36.9, +6.1 ps          +37.9, +5.7 ps
through both levels, port paths         +102.0, +6.1 ps         +58.9, +5.7 ps
core skew and insertion, SS             67.5, 533.9 ps          53.6, 531.9 ps
core skew and insertion, FF             58.5, 334.3 ps          40.4, 324.8 ps
ADC skew and insertion, SS              5.5, 246.7 ps           5.7, 249.6 ps
shift window                            -25.3 to +4.4 ps        -29.2 to -3.4 ps
clock slew at TT, top and lane          38.6, 26.9 ps           41.5, 27.0 ps
hold buffers, lane and top              3.08%, 6.03%            3.20%, 4.54%
idle share, highest lane, top, whole    4.8%, 14.4%, 4.6%       4.8%, 13.3%, 4.5%
IR drop, lane VDD/VSS                   0.23%, 0.26%            0.31%, 0.36%
IR drop, top VDD/VSS                    1.27%, 1.65%            1.28%, 1.65%
cell area, lane and top's own           5,499.9, 1,532.9 um2    5,688.8, 1,625.2 um2
top global-route overflow               12 edges                11 edges
mutants, top and lane                   26/30, 17/20; 27/30,    26/30, 17/20; 27/30,
                                        17/20                   17/20
======================================  ======================  ======================

What moved, and why. The lane's cell area grew by 189 um2: 78.7 um2 of spares, 124 more hold
buffers (2,180 against 2,056) and 53 more ADC delay cells on the new placement. Its IR drop rose
with it, and peaks at the edge queue's registers on the east edge (65.5, 82.3 um). The top's own
area grew by the spares' 115.9 um2, less fewer hold buffers (808 against 1,097, so 4.54% against
6.03%): the tree of the new placement puts the top's groups within 57 ps of one another on the
flow's estimate, and the free clock's registers and gates now take chains of their own, so the
core skew through both levels fell by 14 ps at SS and 18 ps at FF and less hold needed repair.
The top's idle share fell from 14.4% to 13.3%: its full-load power rose by 0.08 mW, spare leakage
included, and its idle power fell by 0.02 mW. The shift window moved with the new ``core_clk``
tree, within the 60 ps window. The margin of the port paths through both levels fell from +102.0
to +58.9 ps at SS; the check gives that figure alone, and the path behind it was not traced. The
top's hold at FF stays thin (+5.7 ps), in functional mode at FF as in release 1.2. The mutant
counts and survivors are release 1.2's (``mutant_survivors.rst``).

What failed on the way
----------------------

- The first insertion tied only the spares' signal inputs, so the spare flip-flops' clock pins
  stayed open (72 in the lane, 74 at the top). The spare check found them on the placed and
  routed layouts, and the insertion now ties clock inputs too.
- The first layout of the top (37 clusters, clock pins open) built a ``core_clk`` tree of 103
  buffers in 14 levels, against 82 in 12 in release 1.2, and reached the lanes' ``core_clk`` pins
  40 to 90 ps later at SS. The scan clock's balance broke with it: every lane fell outside the
  shift window (-50 to -131 ps against 60 ps) at SS. The next layout, with the south strip's
  clusters and the tied clock pins, placed the top's sinks differently and came out at -7.6 to
  -29.6 ps. The scan clock tree is fixed while the ``core_clk`` tree follows the placement, so
  the window holds only as long as the tree builder's result stays near release 1.2's; the
  layout flow's window check stops the build when it does not.
- On the second layout the top's sign-off failed two items: the port skew of ``core_clk`` at SS
  (the timebase's west start register 72 ps before the port registers' mean, against 55.6 ps) and
  hold in shift at TT and FF (``timebase_start`` to the west stage gate's enable, -8.3 ps at FF).
  The register and the gate had shared one chain on the free clock, tuned to the gate's
  registers, which lie an ICG's delay behind its clock pin. Gates and plain registers now take
  chains of their own (``flow/tie_top/branch_clocks.tcl``). That left hold in shift at FF 1.7 ps
  short on the timebase inputs into the west stage, whose shift budget counts from the scan
  clock's mean arrival, earlier than the core branch's. A hold margin of 20 ps for
  ``timebase_start`` in the placement's constraints changed the placement, and the tree built on
  it spread its groups over 98.6 ps on the estimate, against 57 ps; it was taken back. The
  closing layout adds a margin of 15 ps for the timebase inputs once the tree stands
  (``flow/tie_top/post_cts.tcl``), so the placement and the tree are those of the trials.
- The sign-off counts each lane's own power into the top's only from a passing lane report. The
  top's figures in ``runs/signoff.csv`` were first recorded without one, so the power figure
  lacked the eight lanes (129.0 mW against about 230 mW); it was recorded again once the closing
  run's lane sign-off had passed.
- The first clean run of continuous integration failed in the top's coverage build: with the
  re-arm cases the standby bench's initial block grew long enough for the simulator to split it
  and lose a fork's join state (``'__Vfork_2__sync' was not declared``). The strobes and reset
  pulses beside a read now run as processes started by events, with results unchanged to the
  nanosecond.

Global-route overflow of the top
--------------------------------

The top's global routing of the closing run ends with 11 overflowing gcell edges (12 in release
1.2), each one track over the adjusted capacity with free tracks, and the detailed router leaves
no violation. The first route already overflows 41 edges. All but one of them are horizontal
edges inside the macro band (y = 145 to 169 um) in the gcell columns at the memories' pin edges:
the west edges of the edge rings of lanes 2 to 6 and of mark list B, and the east edges of the
pattern tables of lanes 2 and 5 (x = 185, 201, 278, 316, 356, 411 to 418, 433 to 441 and 511 um).
In such a column every horizontal track below M6 takes the macro's own pin wires and the nets
that turn there from the lane's ``ring_*`` or ``pt_*`` pins, which lie under the macro's body,
and the top's own nets that cross the band over the macros have only M6, which the memories'
supply straps narrow to about three quarters. Of the 356 net crossings at the 41 edges, 70 are
direct lane-to-macro nets, 43 other nets of a lane or macro and 221 the top's own nets. The
repair after the first route then adds 5,903 buffers on nets into or over the blocks, and timing
repair removes 1,854 again; 80 of the 134 crossings at the 11 final edges run through one of
those buffers. The trials of the new base show how loosely the count follows the cause: 22 final
edges in one trial layout, 11 in the closing run, from the same floorplan.

One trial moved the memory grid's M5 and M7 straps inward (offsets 1.5 and 1.7 um), on the
guess that the first straps stood in the pin-side halo: the final count was 25 against 22 in the
same trial, and the straps had already stood on the macro bodies. Release 1.0's trials of a wider band gap,
blockages, the lane's M6 and a repair without the crosstalk terms are in
``top_overflow_and_vss.rst``. A sound removal needs each macro's pins to face its lane's pins.
Turning the memories so that their pins face south puts their M4 pins across M4's routing
direction and needs a new macro band, and the channel between a lane's two macros is too narrow
for the lane's 288 ``pt_*`` and ``ring_*`` pins. Neither is a change that this release's trials
could judge, so the overflow stays open with its cause.
