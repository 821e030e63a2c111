Idle ADC reset and the input FIFO's arming flush
================================================

The lane test ``+test=idle_adc_reset`` (``make check-lane-idle-reset``) resets the ADC side
alone on an idle lane, then arms the lane on a flat input and expects no edge and no ring
write. On the RTL frozen at f51e8fd it failed in 3 of 6 rounds, with a ring write during
CLEAR and one edge counted.

Cause
-----

An idle lane gates its core clock. The ADC reset clears the FIFO's write pointer, and the
core side's ``read_hold`` would clear the read pointer too, but no core clock edge reaches
it, so the read pointer keeps the value at which the last run ended. The first gated edge
after arming is the ``arm_clear`` edge. There the flush loads the read pointer from the
synchronized write pointer, as the specification's "Capture and input FIFO" requires, but
``read_ready`` still compared the stale read pointer against a write pointer of 0, so the
FIFO looked full and the stage A register read a stale entry on the same edge. A word from
the earlier run with a crossing in it then became an edge. A trace of the lane bench at each
``arm_clear`` edge (the simulator, lane testbench, signals of ``u_front``):

.. code-block:: text

   543212 arm_clear=1 state=1 rp=e wp_core=0 empty=0 hold=0 ren=1   round 0, edge and ring write
   1423916 arm_clear=1 state=1 rp=5 wp_core=0 empty=0 hold=0 ren=1  round 1, edge and ring write
   2345764 arm_clear=1 state=1 rp=5 wp_core=0 empty=0 hold=0 ren=1  round 2, edge and ring write
   3312092 arm_clear=1 state=1 rp=6 wp_core=0 empty=0 hold=0 ren=1  round 3, stale word without a crossing

Fix
---

``read_ready`` of ``tie_input_fifo`` now also needs the flush to be low, so nothing is read
on the flush edge (commit 8f5b924). The RTL is frozen again at that commit.

=========================================  ================  ===============
run                                        before (f51e8fd)  after (8f5b924)
=========================================  ================  ===============
``+test=idle_adc_reset``, rounds failed    3 of 6            0 of 6
lane bench in the lane sign-off (16 runs)  16 of 16          16 of 16
=========================================  ================  ===============

The starting utilization of the frozen lane outline moved from 58.0% to 58.3% (5,057.5 um2
of cells with scan in a 65.34 x 132.84 um core), which the outline does not follow.
