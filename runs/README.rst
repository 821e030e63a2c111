Runs
====

Each row is one run of the flow on the full design. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) with the 5% derate and the clock uncertainties of the
constraints, ideal clocks and wires estimated from placement. Hold is not judged before
the clock tree, and nothing is routed yet, so the DRC column is empty. Area is the
standard-cell area that the flow reports, with the lanes and memories at the top, and its
utilization of the core. Records of the runs that decided something are listed after the
table.

=============================  ============  ========  =========  =====  ========  ====  ===============
Run                            Stage         WNS (ps)  TNS (ps)   Hold   Overflow  DRC   Area (um2)
=============================  ============  ========  =========  =====  ========  ====  ===============
lane synthesis, fraction 8-12  synthesis     -56/-66   n/a        n/a    n/a       n/a   4,602 to 4,837
lane place 1                   placement     +360.3    0.0        n/a    0.099     n/a   5,326 (60%)
lane place 2                   placement     -27.3     -582.8     n/a    0.099     n/a   5,402 (61%)
top place 1                    placement     -373.6    -14,359.3  n/a    0.100     n/a   80,485 (66%)
lane place 3                   repaired      +50.4     0.0        n/a    0.099     n/a   5,242 (59%)
top place 2                    repaired      +40.4     0.0        n/a    0.100     n/a   80,381 (66%)
lane place 4, before repair    placement     -6.8      -9.4       n/a    0.100     n/a   5,296 (61%)
lane place 4                   repaired      +56.5     0.0        n/a    0.100     n/a   5,374 (62%)
top place 3, before repair     placement     -281.6    -5,840.2   n/a    0.099     n/a   79,170 (66%)
top place 3                    repaired      +93.2     0.0        n/a    0.099     n/a   79,108 (66%)
=============================  ============  ========  =========  =====  ========  ====  ===============

Lane place 1 lost the flip-flops' clocks in the scan swap, so its slack is not a timing
result. Runs 1 to 3 used a timestamp fraction of 9 bits and unstitched chains; run 4 of
the lane and run 3 of the top use 8 bits, stitched chains and the cells set aside in
every step. The synthesis row gives the estimated miss at 8 and at 10 bits. Overflow is
the global placer's final overflow.

Records
-------

- ``lane_first_synthesis.rst``: cell counts at each timestamp fraction, and the choice of
  9 bits.
- ``lane_scan_swap_clock_pins.rst``: the scan swap dropped every flip-flop's clock pin.
- ``place_timing_repair.rst``: both levels met once placement ends with timing repair.
- ``tools/logs/lane_equivalence.rst``: the equivalence job for the placed lane (with the tools, since it quotes the checker).
- ``scan_stitching.rst``: the chains stitched by place, and the untimed chain inputs.
- ``cells_set_aside.rst``: the floorplan and repair steps used cells that the flow sets aside.

Pictures
--------

``tie_lane_place.png`` and ``tie_top_place.png`` show the placed levels without their
supply straps. They are made by ``make images`` from the DEF of each level.
