Lane: clock tree, hold repair and routing
=========================================

The lane went from placement to GDS in four runs on the same netlist. Each stage is a
make call of its own that saves its database, so a change of a hook reruns only the stages
after it.

Clock tree
----------

The tree builder ran with LVT buffers (BUFx16f at the root, BUFx12f down to BUFx4f in the
tree), clock wires estimated on M5 and a skew limit of 40 ps. It built one tree for each
clock, with the clock gate of each domain near its root and the ungated synchronizers
balanced against the gated branch:

=============  =====  ============  ==========  ==================================
Clock          Sinks  Buffers       Depth       Latency as built (SS, no derate)
=============  =====  ============  ==========  ==================================
``core_clk``   5,002  145           7 to 8      240.2 to 247.4 ps
``adc_clk``    969    44            5           176.4 to 186.1 ps
=============  =====  ============  ==========  ==================================

Routed and extracted, with the 5% derates early and late, the register clock pins lie
between 197.8 and 250.2 ps for the core tree and between 143.9 and 183.0 ps for the ADC
tree at SS (145.9 to 184.2 and 103.7 to 131.0 ps at TT). Both stay inside the
specification's insertion budgets of 250 and 220 ps.

Timing repair follows the tree once the constraints have been read again with the tree
built, so that the port budgets count from the mean register arrival. Setup and hold are
repaired at SS, TT and FF together with 5 ps and 10 ps in hand.

Hold
----

The first routed lane met hold in functional mode, and the sign-off run then found
128 endpoints missing hold in shift mode, by up to 29 ps at FF. They were of two kinds:

- crossings between the ADC and core domains, which are false paths for hold in
  functional mode and paths on one clock in shift, where ``scan_clk`` drives both ports;
- macro read data (``pt_rdata``, ``ring_rdata``) into ``u_stats.c2_rdata_q`` and
  ``u_regs.ring_snapshot``, which arrive 180 ps after the clock in functional mode and
  with no delay in shift.

The flow's constraints are now made from the functional constraints with ``scan_en``
left free, hold kept between the two clocks, and the macro read data given no minimum
delay (``flow/tie_lane/hold.sdc``). Afterwards no endpoint missed hold in shift mode at
FF with the extracted parasitics.

=====================================  ==============  ==============
Hold repair                            first route     final route
=====================================  ==============  ==============
Hold buffers after the tree            755             1,186
Hold buffers after global routing      441             456
Hold buffers in the routed lane        1,196           1,628
Their area (um2, share of cell area)   96.0            132.2 (4.0%)
=====================================  ==============  ==============

The share is of the lane's standard-cell area without taps and fill (3,309 um2), against
the specification's 8%. The ADC capture registers took the largest hold repairs (132 ps
at SS before repair), all inside the lane.

Ports
-----

The first sign-off run found the four chain inputs and ``scan_out[3]`` meeting logic with
no buffer. The flow's port buffering leaves out inputs under case analysis, and the chain
outputs are wired to their last flip-flops only later. ``flow/scripts/port_buffers.tcl``
now puts a BUFx2 at each signal port that meets logic directly, before the clock tree,
and marks it so that repair keeps it. A first version of the script moved the port to a
new net, which made the netlist drive the input ports from inside; the port now keeps its
net and the logic moves behind the buffer.

Routing
-------

Global routing ended with no overflow on M2 to M5 (37% on M4 at most), and detailed
routing left no violation. ASAP7 has no antenna rules, and the fill step places filler
cells in every free site.

================================  =============  ==============
Routed lane                       first route    final route
================================  =============  ==============
Worst setup slack, all corners    +23.2 ps       +33.3 ps
Worst hold slack, all corners     +10.7 ps       +10.5 ps
Global-route overflow             0              0
Router violations                 0              0
Design area, utilization          5,501 um2, 63% 5,536 um2, 64%
================================  =============  ==============

Slack is from the extracted parasitics of the final database with the functional
constraints, at SS, TT and FF.

Views
-----

The abstract and the three timing views are written from the routed database and its
parasitics, one corner a session, from the functional constraints without the driving
cell. Over the input slews of its table, the slow view gives a clock tree delay of 222 to
260 ps behind ``core_clk`` and 151 to 188 ps behind ``adc_clk``.

Unchecked: the lane's flat hold inside the top, and the skew of the ADC tree against the
top's strip, which only a flat run of both levels shows.
