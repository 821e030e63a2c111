Top: idle power of the top's own cells
======================================

The closing run's layouts drew 31.0% of full-load power in the top's own cells when every
lane was disarmed (0.904 against 2.915 mW, standard cells at TT, `make check-idle-power`),
against 15%. Per instance, on those layouts:

==============================================================  ========  ==========
part                                                            idle mW   full mW
==============================================================  ========  ==========
core clock tree (62 buffers, 3,320 um of clock wire)            0.488     0.488
register port, 114 flip-flops without a clock gate              0.134     0.134
timebase, 98 flip-flops without a clock gate                    0.121     0.121
everything else (memory gates, merger, stream, ADC roots, ...)  0.161     2.172
==============================================================  ========  ==========

The core tree is the larger part. It reaches the eight lanes' `core_clk` pins, the 18
memory gates and the top's registers, and the tree builder balances the top's sinks
against the lanes' registers, which sit 217 to 254 ps (SS) behind the lanes' pins: the
branches to the memory gates and the top's registers run the width of the die beside the
lanes' own branches, with chains of buffers for the delay.

Each attempt below was built on the top alone, at 8 threads, on the lane of the closing run
(views, GDS, netlists and parasitics of e8a79a9); the idle figures take the flow's own
extraction of the top (the closing run's figure took the sign-off's), and come from the
same check and workload windows.

Attempts
--------

======  ==============================================================  ==============  ===================  ==========================
run     change                                                          setup (SS)      shift window (SS)    top idle share
======  ==============================================================  ==============  ===================  ==========================
1       a clock gate on each of the timebase's two epoch registers and  -181.7 ps       n/a                  25.5% (0.636 / 2.492 mW)
        one on the whole register port
2       as 1, but the registers that drive the lanes' pins (the         +48.0 ps at     +64.7 ps (lanes 2    28.0% (0.795 / 2.836 mW)
        configuration bus and the lane epoch) back on the free clock    global route    and 3 outside)
2b      2, with the core and memory multiplexers one scan-tree buffer   +59.7 ps        +15.4 to +40.9 ps    not run (as 2)
        lower
3       one gate on the whole branch of the top's own sinks (memory     -51.2 ps (one   -12.4 to -38.9 ps    not run
        gates, merger, timebase, register port); the lanes' pins and    endpoint)
        the reset and request synchronizers stay on the free clock
3b      3, with the timebase's west stage back on the free clock        -384.7 ps       -14.3 to -34.6 ps    not run
3c      3b, the memory-clock step stopping below any gate               +1.5 ps         -4.4 to -27.1 ps     13.8% (0.416 / 3.016 mW)
3d      3c, with the branch gate an LVT ICGx2                           +53.2 ps        +9.8 to +27.3 ps     13.5% (0.386 / 2.861 mW)
======  ==============================================================  ==============  ===================  ==========================

Run 1 gated every register that idles, and the core tree was still 0.449 mW of the 0.636:
18% of the top's full load on its own. The gates also put the configuration bus and the lane
epoch 90 to 180 ps late, and their paths to the lanes' pins missed setup (the lanes' inputs
need 328 ps inside the lane). Run 2 left those registers on the free clock and met timing,
for 28.0%. The scan clock then reached two lanes' `core_clk` pins 65 ps before their
`adc_clk` pins at SS; run 2b hangs the core and memory multiplexers one buffer lower in the
scan tree and centres the window.

Run 3 takes the tree itself: with the branch behind one gate near its root, the idle clock
reaches only the lanes' pins and a few synchronizers. Its one miss was the branch gate's
enable from the `timebase_start` port (450 ps of input budget, and the gate's clock 220 ps
early). Run 3b moved the timebase's west stage to the free clock and took the port out of
the enable, but the memory-clock step of the flow then hung seven memory gates on the
branch gate's own output, climbing the tree past the branch's root buffer, and the
gate (the smallest size) took 375 ps to drive them. The step now stops below any clock gate
or multiplexer.

Run 3c passed the idle check, at 13.8%: the core clock now reaches only the lanes' pins, the
branch gate and the few registers named above when every lane is disarmed. Its slowest path
was the branch gate's enable, from a lane's ``mark_active`` through the merger's enable terms
(+1.5 ps at SS on the flow's extraction). Run 3d gives the branch gate an LVT cell, with its
shorter setup, and was taken to the top's sign-off and the project's own checks (RTL ac18ce9,
flow 0e8130c, on the lane of the closing run). Flat timing, scan shift, hold area, floorplan
figures, clock slew and the four-state reset check passed on it, and so did the idle check on
the sign-off's extraction (13.5%, in the table above); the sign-off's checks
that ran before it was stopped passed (slack, electrical, equivalence, crossings, bench,
gate-level simulation, routing, LVS). The clock-skew check through both levels failed:

=========================================  ================  =========
figure                                     run 3d            limit
=========================================  ================  =========
core_clk skew at SS, 40,579 sinks          179.7 ps          100 ps
core_clk skew at FF                        110.1 ps          100 ps
core_clk insertion at SS                   603.0 ps          600 ps
=========================================  ================  =========

At SS the earliest sink was the request synchronizer on the free clock (423.3 ps) and the
latest lane 7's edge ring (602.9 ps) and pattern table (566.2 ps); without those two memories
the sinks span 423 to 496 ps. The branch tree reached those two
memory gates 120 to 135 ps after the gates of lanes 0 and 6 (gate clock pins at 441 and 486
ps, against 349 to 367), over 300 um from the branch's root buffer through BUFx4f and BUFx6f
buffers, and the memory-clock step found no earlier net of the branch near them. Before the
branch gate the gates could take the free trunk, which runs beside every lane.

Two more layouts of 3d's RTL tried the memory-clock step's reach, after the branch gate had
been taken back from the design (flow only, skew from the project's check on the flow's
extraction):

======  ==============================================================  ==========  ===========  ==========
run     change                                                          setup (SS)  skew SS, FF  insertion
======  ==============================================================  ==========  ===========  ==========
3e      a BUFx16f repeater from the top of the branch, midway to each   +77.7 ps    114.1 ps,    523.0 ps
        memory gate still over 30 ps late                                           86.5 ps
3f      3e with the repeaters fed from the branch gate's output, and a  -138.1 ps   233.7 ps,    674.4 ps
        BUFx4f before the free clock's early registers                              127.1 ps
======  ==============================================================  ==========  ===========  ==========

In 3e the sinks spanned 408.9 ps (the request synchronizer, on the free clock) to 523.0 ps
(lane 7's edge ring); without lane 7's memories, 409 to 491 ps. 3f loaded the branch gate
with the repeaters and slowed the whole branch, and was not taken further.

The branch gate was taken back (d49bd40), and the layouts stay those of 8f5b924's RTL, with
the idle miss pending. Three attempts of different kinds were made: gates on the idle
registers, gates on the registers that do not drive the lanes, and one gate on the whole
branch. The third meets the idle limit; what limits it is the branch tree's reach to the
memory gates at the die's ends, which needs a tree built for them (a repeater from the
branch's root to each far gate, or the gates placed on a trunk of their own) and a new
sign-off of the top.

