Top: clock trees, memory clocks, scan clock and routing
=======================================================

The top was taken from placement to GDS with the routed lane's views, in six runs. All
of them routed globally without overflow; three changes were needed before the detailed
router closed and the shift mode held.

Core clock
----------

The tree builder reads each lane's internal clock latency from its timing view
(``max_clock_tree_path``) and balanced the lanes' ``core_clk`` pins against the top's
registers: the pins are clocked early by about the lane's own tree. With the routed
top's parasitics at SS (arrivals midway between early and late, 5% derates):

==========================================  ====================
Sinks of ``core_clk``                       arrival at SS (ps)
==========================================  ====================
Lane ``core_clk`` pins                      171 to 189
Lanes' registers behind them (view)         about 222 to 260 later
Top registers (472), mean and range         407, 373 to 450
Memory clock pins (34)                      387 to 450
==========================================  ====================

The ADC clocks reach each lane's ``adc_clk`` pin through the port buffer and the scan
multiplexer in 55 to 68 ps, against the specification's 110 ps for the top.

Memory clocks
-------------

Left on the clock net, the memories' clock pins would take a tree of their own. Their pins
are taken off before the tree is built and put back after it (``flow/tie_top/pre_cts.tcl``
and ``post_cts.tcl``). Each memory has a clock gate of its own, so putting them back
first left every gate driving two 25 fF pins with an ICGx1: the pins saw 877 ps of slew
and arrived at 883 ps. The gates are now ICGx4 in LVT, and each gate's clock input climbs
the tree, one buffer at a time, while that brings the memory's clock nearer the mean
arrival of the top's registers on the same clock (``memory_clocks.tcl``). That left the
memories within 0.8 to 74 ps of the mean when the tree was built, most within 20 ps.

Scan clock
----------

In functional mode ``scan_clk`` has no clock, and placement repair had buffered it as a
data net with 13 to 17 small buffers. In shift mode the ADC multiplexers, which the placer
had also drawn up into the macro band, then took the scan clock 820 ps late, and the
top's sign-off run found 353 hold misses on the ADC buses by up to 183 ps at SS. Now:

- each ADC clock's multiplexer and select inverter stand in the strip under their lane,
  beside the lane's ``adc_clk`` pin (``strip.tcl``, after global placement);
- before the clock tree, the buffers on the scan clock are replaced by a tree of BUFx12f:
  a root at the port, which also drives the core and memory multiplexers, two buffers
  down the lane channel nearest the middle of the strip, and a stem that splits into two
  branches and four leaves along the strip (``scan_clock.tcl``). Repair keeps it.

Routing
-------

The first detailed route left 2,159 violations after 21 rounds, nearly all on M4 at the
east edges of the mirrored memories (the pattern tables and mark list A), between wires
into the memories' pins and the ends of the memories' M4 supply bars. Moving those edges
onto one phase of the M5 tracks cut this to 428 and moved the faults to other memories.
The wires came down from M5 inside the memory, whose obstructions leave M5 open, and then
ran on M4 beside the supply bars. A 0.3 um M5 blockage along each memory's pin edge
(``macros.tcl``) keeps the way in on M4 from outside, and the route then closed with no
violation in one pass.

=============================  ==============  ==============  ==============
Routed top                     first route     pin-edge        final
                                               blockage
=============================  ==============  ==============  ==============
Router violations              2,159           0               0
Worst setup slack, all corners not timed       +3.9 ps         +55.7 ps
Worst hold slack, all corners  not timed       +10.3 ps        +5.5 ps
Hold buffers                   1,536           1,522           1,050
Hold buffer area, share        n/a             128.9 um2,      86.4 um2,
                                               10.9%           7.5%
Design area, utilization       not kept        79,567 um2 66%  79,534 um2 66%
=============================  ==============  ==============  ==============

Slack is from the extracted parasitics of the final database with the functional
constraints at SS, TT and FF, with the lanes and memories by their Liberty views. The hold
buffer share is of the top's standard-cell area without taps and fill (1,149 um2 in the
final run), against the specification's 10%. The hold margin went from 10 to 5 ps between
the second and the last run, which alone changed the buffer count by 2%; the scan clock
tree took the rest. Most of the remaining hold buffers pad the lanes' outputs into the
merger and the register port, which the lane's constraints allow to change right at the
mean clock arrival.

Unchecked: flat timing through both levels, and the memories' clock arrival against the
lanes' registers, which the views do not give pin by pin.
