Top: supply grid, scan stitch, flat constraints and the scan clock
===================================================================

Top routes 4 to 9 answer the misses of the first whole sign-off run of the top (route 3):
static drop, a scan chain that left a synchronizer's first stage, and the flat timing and
rule-deck findings that the project's own checks and a full deck run then showed.

Static drop
-----------

The sign-off's drop on route 3 was 6.14% of VDD (43 mV at the centre of
``u_edge_ring0.u_macro``) and 3.99% of VSS, against 2%. With the sign-off's layer and via
resistances, bump points and instance powers (``power/instances.tsv`` of that run), the
layout tool's static drop analysis was run by hand on route 3's database, its grid replaced
each time; it read 4.81% and 3.83% where the sign-off read 6.14% and 3.99%. These are
estimates for choosing the grid, not sign-off figures:

============================================================  ==========  ==========
Grid (memories' grid unless named)                            VDD         VSS
============================================================  ==========  ==========
route 3: M8 at 25 um, M9 at 25 um, M7 at 10.8 um              4.81%       3.83%
M6 at 2.7 um in place of 5.4 um                               4.38%
M7 at 2.4 um in place of 3.6 um                               4.23%
M5 at 0.9 um in place of 1.8 um                               4.38%
top M9 at 12.5 um                                             4.34%
top M8 at 12.5 um                                             2.18%
top M8 at 8.4 um                                              1.66%
top M8 at 8.4 um and M7 at 5.4 um, memories' M5, M6 and M7    1.00%       1.40%
the same and top M9 at 12.5 um                                0.94%       1.22%
the same without the memories' M5 change (kept)               1.06%       1.29%
============================================================  ==========  ==========

The current from each memory (5 mW) spread evenly over its 90 M4 to M5 vias; what limited
it was the single M8 pair that crossed each memory. The memories' M5 straps are left at
1.8 um, since a denser M5 would close the way over the memories for little gain.

Rule deck
---------

The top's whole run on route 3 had not finished its deck; its first 61 of 252 windows
showed, besides rules that stock blocks break too, 14,461 markers of V6.S.1-2-3 under the
top's M7 straps. There the M2 to M7 rail stacks put their M6 to M7 cuts 34 nm apart; with
``-cut_pitch {0.08 0.08}`` they stand 48 nm apart, as the rule wants (route 5 on).

Scan stitch
-----------

A run of flip-flops whose last one is a synchronizer's first stage now ends on the run's
last other flip-flop. On routes 4 to 9 no lockup latch and no ``scan_out`` port follows a
first stage.

Constraints for timing through both levels
------------------------------------------

Timing the routed levels together (the project's flat timing check) first missed func
setup by 405 ps (placed) and 162 ps (routed) at SS:

- the lanes' core to ADC crossings were timed against a common period, since the top's
  functional constraints did not carry the lane's one-period limit on them: they now do;
- the link from one lane's ``scan_out`` into the next lane's first flip-flop, which the
  lane's own functional constraints hold at 0 and which the scan enable keeps off every D
  input: the check now holds each lane's scan inputs the same way.

Port paths are printed apart by the check, since their budgets count from the mean clock
arrival of both levels there and of one level in each level's sign-off.

Scan clock
----------

With the routed lane and route 5, the flat check then missed hold in shift by 6.8 ps at FF
on the lanes' FIFO pointer synchronizers, from the core tree into the ADC tree. In shift
both are the scan clock, and the lane's hold repair saw its two clock pins at one time,
while the top brought each lane's ``adc_clk`` pin the scan clock later than its
``core_clk`` pin. Routes 6 to 9 moved the point where the core and memory multiplexers
take the scan clock. The arrival difference is ``adc_clk`` pin less ``core_clk`` pin in
shift, late arrivals, for lanes 0, 3 and 7, from the flow's parasitics:

======================================  ===============  ===============  =================
Core and memory multiplexers' input     SS (ps)          FF (ps)          flat shift hold
======================================  ===============  ===============  =================
scan clock root (route 5)               +46 to +60       +24 to +41       -6.8 ps at FF
behind two more buffers (route 7)       -38 to -50       -27 to -44       not timed
behind one more buffer (route 8)        -23 to -40       -18 to -38       -30.3 ps at FF
head of the lane channel (6 and 9)      +28 to +35       +15 to +26       +6.4 ps at FF
======================================  ===============  ===============  =================

From routes 5 and 8, the lane's paths keep hold at FF while the ``adc_clk`` pin arrives
between about 8 ps before and 34 ps after the ``core_clk`` pin; route 9 is inside that
window for every lane. Route 9 is route 6 built again, with the same result.
