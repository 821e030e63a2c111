Runs
====

Each row is one run of the flow on the full design. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) with the 5% derate and the clock uncertainties of the
constraints. Up to placement, clocks are ideal and wires are estimated from placement,
hold is not judged and nothing is routed. Routed rows take the extracted parasitics of
the final database, propagated clocks and the worst of SS, TT and FF, for setup and for
hold; overflow is then the global router's final count of overflowing edges, and DRC the
detailed router's violations. Area is the standard-cell area that the flow reports, with
the lanes and memories at the top, and its utilization of the core. Records of the runs
that decided something are listed after the table.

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
lane route 1                   GDS           +23.2     0.0        +10.7  0         0     5,501 (63%)
lane route 2                   GDS           +33.3     0.0        +10.5  0         0     5,536 (64%)
top route 1                    routed        n/a       n/a        n/a    2         2159  n/a
top route 2                    GDS           +3.9      0.0        +10.3  2         0     79,567 (66%)
top route 3                    GDS           +55.7     0.0        +5.5   5         0     79,534 (66%)
top route 4                    GDS           +27.8     0.0        n/a    n/a       0     n/a
top route 5                    GDS           +20.9     0.0        +6.2   5         0     79,582 (66%)
top routes 6 to 8              GDS           n/a       n/a        n/a    n/a       0     n/a
top route 9                    GDS           +21.2     0.0        +6.4   7         0     79,595 (66%)
top route 10                   GDS           +21.2     0.0        +6.4   7         0     79,595 (66%)
lane route 3                   GDS           +39.4     0.0        +9.2   0         0     5,500 (63%)
top trials 11 to 16            global route  n/a       n/a        n/a    4 to 50   n/a   n/a
top route 17                   GDS           +43.6     0.0        +7.3   7         0     79,085 (66%)
top idle trial 1               GDS           -181.7    -10,968.2  +10.2  n/a       n/a   n/a
top idle trial 2               global route  +48.0     0.0        n/a    n/a       n/a   n/a
top idle trials 2b and 3d      GDS           +59.7     0.0        +7.4   n/a       n/a   n/a
                                             +53.2     0.0        +7.1
top idle trials 3 to 3c        GDS           -384.7    n/a        n/a    n/a       n/a   n/a
                                             to +1.5
top branch trial 6             GDS           +59.8     0.0        n/a    10        0     n/a
top branch trial 10            GDS           +52.2     0.0        n/a    10        0     n/a
top first closing run of 1.1   GDS           +50.9     0.0        n/a    5         0     n/a
top branch trial 15            GDS           +52.8     0.0        +1.0   12        0     n/a
top closing run of 1.1         GDS           +60.4     0.0        +6.1   12        0     1,527
top change 1.2, trial 1        placed        -566.6    n/a        n/a    n/a       n/a   n/a
top change 1.2, trial 3        GDS           +16.7     0.0        +1.0   12        0     n/a
top change 1.2, trial 4        GDS           +50.3     0.0        +6.1   12        0     1,533
top closing run of 1.2         GDS           +50.3     0.0        +6.1   12        0     1,533
top 1.3 spares, trial 1        GDS           n/a       n/a        n/a    1         0     n/a
top 1.3 spares, trial 2        GDS           +25.8     0.0        -8.3   22        0     1,629
top 1.3 spares, trial 3        GDS           n/a       n/a        n/a    n/a       0     n/a
top 1.3 spares, trial 4        GDS           n/a       n/a        -1.7   22        0     n/a
lane closing run of 1.3        GDS           +38.5     0.0        +9.2   0         0     5,689
top closing run of 1.3         GDS           +50.9     0.0        +5.7   11        0     1,625
top 1.4, trial 1               GDS           +50.7     0.0        +7.9   23        0     n/a
lane 1.4, trial 2              GDS           +26.1     0.0        +11.6  1         0     6,130 (71%)
top 1.4, trial 2               GDS           +64.1     0.0        +10.5  12        0     n/a
lane 1.4, trial 3              GDS           +29.9     0.0        +11.3  1         0     n/a
top 1.4, trial 3               GDS           +50.9     0.0        +7.9   89        0     n/a
lane closing run of 1.4        GDS           +44.4     0.0        +10.1  2         0     6,358
top closing run of 1.4         GDS           +39.4     0.0        +9.9   46        0     1,659
=============================  ============  ========  =========  =====  ========  ====  ===============

Lane place 1 lost the flip-flops' clocks in the scan swap, so its slack is not a timing
result. Runs 1 to 3 used a timestamp fraction of 9 bits and unstitched chains; run 4 of
the lane and run 3 of the top use 8 bits, stitched chains and the cells set aside in
every step. The synthesis row gives the estimated miss at 8 and at 10 bits. Overflow is
the global placer's final overflow up to placement.

Lane route 2 adds port buffers and the flow's hold repair for scan shift to route 1.
Top route 1 left its violations at the mirrored memories' pins, route 2 adds the M5
blockage along the memories' pin edges, and route 3 the scan clock tree and the ADC
multiplexers in the strip, with a hold margin of 5 ps in place of 10.

Top route 4 has the denser supply mesh, the stitch that keeps synchronizer first stages off
the ends of chain runs and the lanes' crossing limits in the top's constraints; its slack
is from the flow's own finish report, not the stage report. Route 5 spaces the M6 to M7
cuts of the rail stacks. Routes 6 to 9 move the point where the core and memory
multiplexers take the scan clock (routes 6 and 9 keep the channel's head; 7 and 8 were
trials, timed only through both levels), and route 10 takes the lanes' crossing limits out
of the top's constraints again, with the same layout as route 9. Route 10 is the layout of
the top's passing sign-off run.

Lane route 3 is the lane of the RTL frozen at 8f5b924, with the shift window between its two
clock pins in its constraints (60 ps either way) and the ADC bus to 1,450 ps; routes 1 and 2
of the lane had the earlier RTL. Top trials 11 to 16 tried six layouts against the global
router's overflow and the VSS drop at the edge rings, on the lane of route 10
(``top_overflow_and_vss.rst``). Top route 17 has the new lane and the wider M8 and denser M9
supply mesh. Lane route 3 and top route 17 are the layouts of the closing run and of the release run; their slack
is the sign-off's.

The rows of release 1.2's change (``eco_release_1_2.rst``) are the routed top of release 1.1 with
the change's cells and routes. Trial 1's slack is the placement estimate of the changed paths
alone, trial 3's the flow's extraction of the whole top, and trial 4's and the closing run's the
sign-off's; the overflow is release 1.1's global route, which the change keeps, and the area is
the sign-off's cell area of the top's own logic.

The rows of release 1.3 (``base_release_1_3.rst``) are layouts of both levels from the new RTL
with spare cells. Trial 1 had the first spare insertion, whose flip-flops' clock pins were open,
and 37 clusters at the top; it failed the shift window at SS, and its overflow is the flow's.
Trial 2 tied every spare input and added the south strip's clusters; its slack is the sign-off's
(hold in shift at FF), and it failed the port skew at the timebase's west start register. Trial 3
added a hold margin for the timebase inputs to the placement's constraints, which changed the
placement and gave a clock tree whose groups spread 98.6 ps on the estimate; it was taken back
after the tree. Trial 4 gave gates and plain registers on the free clock chains of their own; its
hold is the sign-off's in shift at FF. The closing run adds the timebase inputs' hold margin
after the tree alone; its slack, hold and area are the sign-offs'.

The rows of release 1.4 (``release_1_4.rst``) are full builds of both levels. Trial 1 is release
1.3's RTL with the stream outputs' new hold repair, trial 2 adds the deeper edge queue and the
first ADC reset mend, trial 3 one port buffer an ADC bit, and the closing run the one-cycle ADC
reset term and the shift offset measured with the scan clock. Slack and hold are the sign-off's
timing on each build, but for trial 2, whose figures are the flow's final report; area is the
sign-off's cell area, or the flow's with its utilization.

The top branch trials built the tree for the branch gate's copies of release 1.1, and the
first closing run of 1.1 is the top of ``make`` on a clean checkout of bc8f050; their slack is
the flow's final report (setup, the worst corner), and the record is ``top_idle_power.rst``.
That run failed the sign-off's clock slew; trials 11 to 15 fixed it. Trial 15's row gives its
flow report (trial 13 read +56.1 ps and +1.3 ps, also with 12 overflowing edges), and its DRC is
the top sign-off's router count on the same layout. The closing run of 1.1
is the top of ``make`` on a clean checkout of a2d5aec, the same layout as trial 15 (its DEF is
byte for byte the trial's); its slack and area are the top sign-off's, and it signed off.

The top idle trials added clock gates to the top against its idle power miss, on the lane of
the closing run (``top_idle_power.rst``); their slack is the flow's. Trial 3d passed the
project's checks but clock skew through both levels, and was taken back.

Records
-------

- ``lane_first_synthesis.rst``: cell counts at each timestamp fraction, and the choice of
  9 bits.
- ``lane_scan_swap_clock_pins.rst``: the scan swap dropped every flip-flop's clock pin.
- ``place_timing_repair.rst``: both levels met once placement ends with timing repair.
- ``tools/logs/lane_equivalence.rst``: the equivalence job for the placed lane (with the tools, since it quotes the checker).
- ``scan_stitching.rst``: the chains stitched by place, and the untimed chain inputs.
- ``cells_set_aside.rst``: the floorplan and repair steps used cells that the flow sets aside.
- ``lane_tree_and_routing.rst``: the lane's clock trees, hold repair in both modes, port
  buffers, routing and views.
- ``top_tree_and_routing.rst``: the top's trees against the lanes' views, the memory clocks,
  the scan clock tree and the memories' pin edges.
- ``top_supply_and_scan_clock.rst``: the top's supply mesh, the rail stacks' cut spacing,
  the scan stitch, the constraints for timing through both levels and the scan clock's
  balance between each lane's two trees in shift.
- ``idle_adc_reset.rst``: the input FIFO's read on the arming flush edge, the failing lane
  test and the fix behind the RTL freeze at 8f5b924.
- ``top_overflow_and_vss.rst``: six layouts tried against the top's global-route overflow,
  and the VSS path from the edge rings to the bumps.
- ``top_idle_power.rst``: the top's idle power, and three kinds of clock gating tried
  against it.
- ``eco_release_1_2.rst``: release 1.2's change on the routed top, its trials, its sign-off
  against release 1.1 and the changed paths before and after.
- ``base_release_1_3.rst``: release 1.3's new base, its spare cells as built, the standby fix
  and its test, the trials of the top's layout with spares and the top's global-route overflow.
- ``release_1_4.rst``: release 1.4's mends (the deeper edge queue, the ADC reset's opening of an
  idle lane's core clock, the stream outputs' hold, one port buffer an ADC bit), their benches
  before and after, and the idle power with live ADC buses.
- ``mutant_survivors.rst``: the surviving mutants of both levels and why each survives.
- ``signoff_tie_lane.txt`` and ``signoff_tie_top.txt``: the verdict lines of the sign-off of
  the lane and of the top in the closing run of release 1.3.
- ``release_tie_lane.txt`` and ``release_tie_top.txt``: the verdict lines of the release
  bars of each level in the same run.

Pictures
--------

``tie_lane_place.png`` and ``tie_top_place.png`` show the placed levels, and
``tie_lane_route.png`` and ``tie_top_route.png`` the routed ones, without their supply
straps, all from the closing run of release 1.4. Its spare clusters are too small to tell apart
at these scales. They are made by ``make images`` from the DEF of each level.
