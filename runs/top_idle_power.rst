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


Release 1.1: copies of the branch gate
--------------------------------------

The branch gate came back as nine copies of one gate on one registered enable: one for the
centre's sinks, and one for each lane's two memory gates, so that each memory keeps a short
path from the free trunk (RTL bb2639e, flow b5ea7bd). Each tree was judged with the project's
clock skew check through both levels, on the lane of the release run and the top's layout
with the flow's wire model for clocks (M5), at the clock tree and then routed. On release
1.0's own tree that estimate read 84.8 ps of skew at SS, 48.4 ps at FF and 510.5 ps of
insertion at the clock tree, against 81.2, 57.1 and 485.4 ps on its sign-off extraction, so
it ranks trees well.

=====  ==================================================================  ===========  ===========  =========
trial  tree                                                                skew SS      skew FF      insertion
=====  ==================================================================  ===========  ===========  =========
1      copies where the placer put them, climbed like the memory gates      150.1 ps     80.7 ps      528.5 ps
2      each lane's copy between its memory gates; tap, size and one delay   60.8 ps      74.2 ps      497.0 ps
       buffer chosen for the copy's own sinks at SS
3      2, with the choice on every group's distance from the lanes'        92.9 ps      80.3 ps      513.2 ps
       registers at SS and FF
4      3, never on a net of a lane's pin                                   95.7 ps      78.9 ps      527.0 ps
5      4, with the memory gates off the copies' output during the tree      95.7 ps      78.9 ps      527.0 ps
6      5, with the memory gates at their macros' clock pins                 43.6 ps      38.6 ps      488.3 ps
6      routed, flow extraction                                              48.8 ps      36.9 ps      472.6 ps
=====  ==================================================================  ===========  ===========  =========

In trial 1 the placer left lane 0's and lane 7's copies 75 to 80 um from their memory gates,
and the climb, aimed at the mean of the top's registers, hung lane 7's copy on the root's net:
its memories came 100 ps before the lanes' registers. In trial 2 the copies met their own
target, but a copy and its delay buffer on a leaf net of a lane's pin slowed that pin: the
lanes' registers spread from 443 to 481 ps at SS, against 446 to 458 ps in release 1.0.
Trials 3 and 4 kept the lanes together (440 to 467 ps) but left every memory late, up to
527 ps. The path from a copy's tap to a memory showed why:

=============================  ==========  ==========  ==========
lane 4, trial 5, SS            copy        gate        gate to pin
=============================  ==========  ==========  ==========
delay                          41.2 ps     50.8 ps     94.1 ps
=============================  ==========  ==========  ==========

The memory gates stood where the placer had put them, 29 to 53 um from the macros' clock
pins, which face each other across a 14 um channel over each lane. Trial 5 showed that no
tree had been built below the copies. Trial 6 puts each memory gate at its macro's pin and
the copy between them; the memories then land 440 to 473 ps at SS among the lanes'
registers at 431 to 456 ps. On the routed top the shift window is +8.7 to +24.5 ps at every
lane and corner, and the flow's final report gives +59.8 ps of setup.

Trial 6 met the skew limit with room, but the idle power check on its routed top read 18.6%
for the top's own cells (0.558 against 2.997 mW). The free tree still held 61 buffers drawing
0.369 mW while the branch was closed: the tree builder delays every leaf, the copies and the
registers on the free clock among them, by some 220 ps to meet the lanes' registers, and it
does so with chains of its large buffers on the free clock. The next trials move that delay.

=====  ==================================================================  ==========  ===========  ===========  =========
trial  tree (routed top, flow extraction)                                  idle, top   skew SS      skew FF      insertion
=====  ==================================================================  ==========  ===========  ===========  =========
6      as above                                                            18.6%       48.8 ps      36.9 ps      472.6 ps
7      each copy on an earlier tap, its delay as a chain below it; the     16.1%       80.8 ps      82.9 ps      522.1 ps
       buffers left without a load above removed
8      7, with taps three levels below the root or lower                   17.0%       59.6 ps      35.7 ps      491.1 ps
9      8, with one chain of small buffers for each cluster of the          14.9%       87.1 ps      52.1 ps      542.5 ps
       registers on the free clock
10     9, with the west stage's gate judged by the registers below it      14.6%       66.3 ps      52.9 ps      521.3 ps
=====  ==================================================================  ==========  ===========  ===========  =========

In trial 7 the copies' wires on the root's and second level's nets slowed lanes 0 to 3 by
some 45 ps against lanes 4 and 5. In trial 9 the free tree was down to 21 buffers (0.220 mW),
the free registers' chains drew 0.028 mW and the ``mem_clk`` tree up to the stream side's gate
0.060 mW; the latest sinks were the 48 registers behind the west stage's own gate, which the
chain had aimed at the gate's clock pin, 70 ps before them. Trial 10 passes the idle limit
with 0.4 points to spare (0.431 against 2.956 mW) and the skew limit with 34 ps at SS; its
flow, with the stream outputs' hold repaired for shift as well (bc8f050), is that of the
closing run.

Clock slew of the free registers (trials 11 to 15)
==================================================

The closing run of release 1.1 (``make`` on a clean checkout of bc8f050, ``make signoff`` on
b097d39) failed the sign-off's clock slew check: 101.7 ps at TT against 60 on 20 of 784 clock
pins. They were the registers of the second free-register cluster (the register port's request
synchronizer, the core reset hold and synchronizer, the merger's synchronizers, the branch
enable's two registers and the timebase's west start register), which lay from x = 167 to 352 um
and hung on one BUFx4f, the last stage of their chain. The west start register stood alone at
x = 167 um, 54 um from the next. The same run read 15.0% for the top's own cells when idle
(0.438 against 2.918 mW, sign-off extraction), 0.02 points over the limit. In that run the
builder's root buffers on the ten functional clock ports (BUFx16f) and the BUFx12f on each
lane's ``adc_clk`` pin, each driving a single pin, drew 2.9 to 10.9 uW each, most of it their
own internal power, and the cluster's BUFx4f 19.0 uW.

Each trial below is the top alone, from the tree onwards, on the closing run's lane. Slew is the
sign-off's clocks check (``signoff run signoff/tie_top.toml --only clocks``) on the routed top;
skew, insertion and the shift window are the project's clock skew check on the flow's
extraction; idle is the project's idle power check, on the flow's extraction for trial 13 and on
the sign-off check's extraction for trial 15.

=====  ============================================================  ==========  ========  ========  =========  ==============
trial  change against the closing run                                slew TT     skew SS   skew FF   insertion  idle, top
=====  ============================================================  ==========  ========  ========  =========  ==============
11     the cluster's last stage a BUFx12f                            66.3 ps     n/a       n/a       n/a        15.0% (flow)
12     a BUFx16f at the middle of the cluster's extent               64.4 ps     n/a       n/a       n/a        n/a
13     clusters split where registers lie over 50 um apart; the      38.2 ps     68.9 ps   54.6 ps   528.1 ps   14.4% (flow)
       last stage the smallest that meets a slew estimate; the
       port buffers on the ten clock ports BUFx4f
14     13, but the west start register on the central chain with a   n/a         138.7 ps  71.8 ps   596.0 ps   n/a
       last stage of its own; the buffers on the lanes' adc_clk
       pins BUFx4f
15     13, with the buffers on the lanes' adc_clk pins BUFx4f        38.5 ps     73.7 ps   55.7 ps   532.9 ps   14.4% (sign-off)
=====  ============================================================  ==========  ========  ========  =========  ==============

In trials 11 and 12 a larger last stage did not bring the west start register, 54 um from the
rest of the cluster and 118 um from the last stage, under the limit. In trial 13 the west start
register takes a chain of its own (five BUFx2 and a BUFx4f, from the same tap as the central
chain), and the central
19 registers a BUFx12f: the slew estimate at placement (SS, the tree's M5 wires) read 71.8 ps for
it, against 38.2 ps at TT in the sign-off. In trial 14 the shared chain's cost came out at
19,072 ps2 against 15,394, and the central registers and the west start register landed 536 and
596 ps at SS, 40 to 100 ps after the lanes' registers. Trial 15 is the flow of d6aada2: 0.417
against 2.902 mW idle (14.4%), the lanes 3.9 to 4.8% and the whole design 4.6%, the shift window
-25.7 to +5.7 ps at every lane, edge and corner, and setup +52.8 ps and hold +1.0 ps in the
flow's final report. The sign-off's figure checks on that layout read setup +60.4 ps and hold
+6.1 ps, and its global route ended with 12 overflowing gcell edges (5 in the closing run).
