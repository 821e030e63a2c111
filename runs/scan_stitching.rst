Both levels: scan chains stitched by place
==========================================

The scan swap after the floorplan leaves each scan flip-flop's SI on its own QN. The
chains are now stitched after global placement, from each segment's input (``scan_in`` in
the lane, the last lane's ``scan_out`` at the top) to ``scan_out``, in four chains of
equal length. Each chain takes the falling-edge flip-flops first, then the rising-edge
ones tree by tree, each group in a serpentine over 5 um bands of the die, so that a link
runs to a neighbour. Between flip-flops of one edge on two clock trees a lockup latch,
clocked by the sending tree, stands in front of the receiving flip-flop: DLLx1 after a
rising edge, DHLx1 after a falling one. The top has falling-edge flip-flops on both
``mem_clk`` and ``core_clk``, so it needs the second kind.

======  ===============  =======================  ===========================
Level   scan flip-flops  chains                   lockup latches
======  ===============  =======================  ===========================
Lane    5,962            4, of 1,486 to 1,492     4 DLLx1, ADC to core
Top     769              4, of 184 to 195         4 DLLx1 and 3 DHLx1
======  ===============  =======================  ===========================

The floorplan check walks every chain back from ``scan_out`` and found each flip-flop on
one chain, falling edges before rising ones, a lockup wherever the tree changes on one
edge and none elsewhere, and no chain ending on a synchronizer's first stage. The
equivalence check of the stitched lane passed with ``scan_en`` held at 0.

The integration check then reported the first flip-flop of each lane chain::

    Warning: There are 4 unconstrained endpoints.
      u_ring.ring_raddr[5]$_DFF_N_/SI

Their SI is fed by ``scan_in``, which has no input delay in the functional constraints,
so the false path on it leaves them untimed rather than excepted. The early sign-off run
passes them. The fix belongs in the constraints: an input delay on ``scan_in`` in the
functional mode ahead of its false path.

Unchecked: shift timing and hold on the chains, which the functional constraints of the
flow do not time with ``scan_en`` held at 0; no shift simulation has run.
