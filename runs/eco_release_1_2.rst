Release 1.2: the standby change on the routed top
=================================================

Release 1.2 adds ``MARK_STATUS`` bit 3 (``standby``) and sets the ``ID`` version to 0x0002
(*Yadkin-TIE specification*, "Standby status"; *Yadkin-TIE interface*, "Global registers").
The change was made as an engineering change on the routed top of release 1.1: ``rtl/`` and
``tb/`` are unchanged, ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/tests.patch`` are applied to
a copy in ``build/eco/source``, and ``eco/standby.tcl`` edits release 1.1's final database. The
lane is unchanged. Release 1.3 folded the change into the sources, so the patches, the script and
``signoff/tie_top_eco.toml`` named here are at release 1.2's commit, 406ed0d.

The change
----------

The patched RTL adds one NOR of the branch enable's wake terms, without the register port's
own, into the port's global read multiplexer, and changes two constant bits of ``ID``. No
register is added. On the routed top the same function was written as a table of cells that
the script connects by query to the nets of the start:

========================  =====  ==============================================================
Group                     Cells  Function
========================  =====  ==============================================================
taps                      25     a BUFx2 beside each source: 16 lane gate enables
                                 (``pt_clk_en``, ``ring_clk_en``), the merger's gate enable, the
                                 return pointer's two synchronized bits and the return count's
                                 two bits, the beat, the west and centre starts of the timebase,
                                 and ``timebase_start`` after its input buffer
terms                     12     four OR4 of two lanes' enables each, their OR4, the returned
                                 list compare (XOR2, XNOR2, XOR2), a NAND3 of the three starts,
                                 an OR4 of the rest, an OR2, and the final NOR2 with the merger's
                                 gate enable, which comes last because it carries the lanes'
                                 late mark terms
read select               8      the port's state GLOBAL with no write and offset 0x000 or
                                 0x008, from the state, write and address registers
read data                 3      AO21 into bit 3, AND2 into bit 16, OR2 into bit 17, each taking
                                 the register's old data input as one input
========================  =====  ==============================================================

The register port's read data registers take the new cells' outputs on their D pins. Their
old data nets now end at the new cells. The change touches no register, no clock net and no
scan connection, so the chains, the clock tree and the scan netlist are those of release 1.1.

How it was made
---------------

The block has no spare cells, so the change adds cells in the base layers as well as metal.
``eco/standby.tcl`` runs in one session of the router under the stock flow's ``run`` target:

1. read release 1.1's final database and start incremental global routing;
2. find the sources by query (register names, the lanes' pins, the merger gate's enable pin,
   the input buffer of ``timebase_start``) and add the 48 cells and their nets;
3. place each new cell at the mean of the cells that it connects with, and each tap at its
   source's pin;
4. hold every start cell and net (``set_dont_touch``) and repair the new nets alone:
   ``repair_design`` with a wire limit of 100 um, then ``repair_timing -setup``, both at the
   slow corner with placement parasitics;
5. put each new cell, repair buffers included, in the place of the nearest fill or decap cell at
   least as wide, so that no start cell moves;
6. destroy the wires of every touched net, end incremental global routing and run the detailed
   router on the whole block, which routes the touched nets;
7. fill the rest of the freed sites with fill cells of a new name prefix, connect the supplies,
   and write the database as the routed stage of a new build folder;
8. run the stock flow's finish steps (extraction, final report, final DEF and netlist) and GDS
   merge on it, then restore the lane's cells in the GDS as for release 1.1.

Trials
------

The trials ran on the routed top of release 1.1's closing run (a2d5aec's layouts), with the
script at the state named in each row, in ``build/tie_top_eco`` of a trial build folder.

====================================================  ==========  ===========  ==========
Trial                                                 New cells   Changed      Worst top
                                                                  paths, SS    setup, SS
====================================================  ==========  ===========  ==========
1. 23 gates, no repair, merger term early             23          -566.6 ps    n/a
   (placement estimate)
2. repair of the new nets, merger term last           43          -24.4 ps     n/a
   (placement estimate)
3. as 2, routed and extracted                         47          +37.3 ps     +16.7 ps
4. taps beside every source, routed and extracted     67          +37.1 ps     +37.1 ps
====================================================  ==========  ===========  ==========

In trial 1 the path from lane 7's ``ring_clk_en`` through an unbuffered OR4 and NOR3 across
about 300 um arrived at 2,108 ps against 1,542 ps required. Trial 2 let the repair buffer the
new nets and moved the merger's gate enable, which arrives at 1,375 ps from lane 7's
``mark_valid``, into the last gate. In trial 3 the changed paths met, but the merger's counters
lost 36 ps: the return pointer's synchronizer (an SDFHx1 with QN) now drove a 34 um wire to the
new XNOR, and its delay grew from 98 to 141 ps. Trial 4 takes every source through a tap placed
beside it, so that each net of the start gains one pin and a short wire. Its worst top setup
path is the changed bit 16 itself, which gained an AND2 behind the lanes' read data
multiplexer.

Two failures on the way: the sign-off's netlist reader refused a cell and a net of the same
name (``eco_address0``), so the new nets are named ``eco_NAME_net``; and a first ``[frozen]``
table listed the 67 fill cells that the new cells replaced, which the check rejected because
it does not compare fill.

The changed paths
-----------------

Worst slack into the three read data registers, from release 1.1's and release 1.2's
final databases with the flow's extracted parasitics (``make eco-paths``, trial 4):

===========================  ==============  ==============  ==============  ==============
Endpoint                     1.1 setup SS    1.2 setup SS    1.1 hold FF     1.2 hold FF
===========================  ==============  ==============  ==============  ==============
``reg_rdata[3]``             +149.0 ps       +82.8 ps        +52.5 ps        +68.0 ps
``reg_rdata[16]``            +63.1 ps        +37.1 ps        +118.9 ps       +49.6 ps
``reg_rdata[17]``            +109.5 ps       +80.2 ps        +85.9 ps        +56.9 ps
the whole top                +52.8 ps        +37.1 ps        +1.0 ps         +1.0 ps
===========================  ==============  ==============  ==============  ==============

No timing repair beyond the new nets was needed, and none touched a start cell.

The trial's whole sign-off of the changed top (``signoff/tie_top_eco.toml``, after trial 4)
ended in ``SIGNOFF PASS tie_top_eco: 31 passed``, with the lock compared, and the project's own
checks passed on its layouts. The closing run repeated it from a clean checkout (see below).

Sign-off of the change
----------------------

``[frozen]`` compares the changed top with release 1.1's final DEF. It keeps the ports, the clock
tree (its cells, places and sinks), every start cell's place, the pins' shapes, their order
along each edge and the outline. The check does not compare fill, so the 67 fill and decap cells
that the new cells replaced need no entry. Its figures against the goals, which were set from
the plan before the closing run:

=================  ========  =====  ==============================================================
Figure             Goal      Run    Note
=================  ========  =====  ==============================================================
cells_added        80 max    67     48 from the table and 19 repair buffers; the 133 new fill
                                    cells are not counted
cells_removed      0         0      the replaced fill is not counted
cells_resized      0         0      the repair resized only new cells
cells_moved        0         0
nets_rerouted      130 max   114    the touched nets of the start and the new nets
=================  ========  =====  ==============================================================

``equiv`` compares the changed top with the patched RTL resynthesized (``build/synth/tie_top_eco``,
3,483 cells against 3,468 for release 1.1), and ``rtl`` compares it with the patched RTL itself,
register by register. Both passed in functional mode with ``scan_en`` and ``test_mode`` at 0.

What moved against release 1.1's closing run:

==============================================  ===============  ===============
Figure                                          Release 1.1      Release 1.2
==============================================  ===============  ===============
top setup at SS (sign-off)                      +60.4 ps         +50.3 ps
top hold at FF (sign-off)                       +6.1 ps          +6.1 ps
cell area of the top                            1,527.0 um2      1,532.9 um2
hold buffers, top                               6.05%            6.03%
idle share, top's own cells                     14.4%            14.4%
core skew / insertion, SS                       67.7 / 534.0 ps  67.5 / 533.9 ps
core skew / insertion, FF                       58.6 / 334.4 ps  58.5 / 334.3 ps
shift window (own check)                        -25.2 to +4.4    -25.3 to +4.4
mutants, top (all / control)                    27/30, 17/20     26/30, 17/20
==============================================  ===============  ===============

The top's worst setup path is now the changed bit 16 (``u_lane7/cfg_ack`` to
``reg_rdata[16]``), which gained the new AND2 behind the read data multiplexer. The clock figures
move by 0.1 ps although no cell, place or sink of the tree changed (``[frozen]`` clock_tree); the
rerouted signal nets run beside clock wires whose extracted coupling changes with them, which
was not traced net by net. The hold-buffer share fell because the
cell area grew by the new cells. The mutant draw is the same as release 1.1's but for one
mutant: ``read_capture`` stuck at 0 in the edge ring's ``busy`` (lane 4), which the sign-off
proved equivalent in release 1.1, now reaches a port through ``ring_clk_en`` and the standby bit,
and its proof no longer ends in time, so it counts as a survivor. The port never samples the bit
while a lane access is in flight, and the ring's read is one, so no port sequence is known to
show it; that reasoning is not a proof (``runs/mutant_survivors.rst``).

Not run or not checked
----------------------

- No run samples the bit in the idle cycle of a lane re-armed while it drains (review finding
  29); the documents cover it.
- The comparison of the changed top with release 1.1's netlist with only the three read data
  inputs freed was not made (finding 32).
- The change was not tried on the lane, which it does not touch.

Closing run
-----------

``make``, ``make signoff``, ``make handoff`` and ``make release``, in that order, on a clean
checkout of 843f84c with an empty build folder and 8 threads. ``make`` took 14.3 minutes,
``make signoff`` 109.7 minutes (lane sign-off, changed top's sign-off, own checks) and ``make
handoff`` 2 minutes. Release 1.1's top that it rebuilt is byte for byte the DEF of release 1.1's
closing run, and the changed top's DEF is byte for byte trial 4's, so every figure above holds
for the closing run, which read them again:

- ``SIGNOFF PASS tie_lane: 27 passed`` and ``SIGNOFF PASS tie_top_eco: 30 passed``; not
  applicable at the top: lock (no lock folder beside a clean checkout; ``signoff lock`` passes in
  the work tree), antenna, rebuilt, faults. ``[frozen]`` 6 of 6, goals 7 of 7, ``equiv`` and
  ``rtl`` 6 of 6 each, record 21 of 21.
- Own checks: scan shift, timing through both levels (+36.9 ps setup at SS, +6.1 ps hold at FF),
  clock skew and insertion (core 67.5 / 533.9 ps at SS, 58.5 / 334.3 ps at FF; shift window
  -25.3 to +4.4 ps), hold buffers (top 6.03%, lane 3.08%), idle power (top's own cells 14.4%,
  lanes at most 4.8%, whole design 4.6%), floorplan figures, the lane's idle ADC reset, the
  branch's wake-up bench, the standby bench on the patched RTL and on the final netlists and the
  four-state reset check passed; the clock-path slew check does not apply.
- ``make eco-paths``: the table above.
- ``make handoff``: 14 views a level, the top's from the changed top.
- ``make release`` (71 minutes, both levels side by side): ``SIGNOFF PASS tie_lane: 27 passed``
  and ``SIGNOFF PASS tie_top_eco: 30 passed``, with the lane's mutants at 27 of 30 and 15 of 20
  by its own bench and the top's at 26 of 30 and 17 of 20.
