Release 1.4: burst loss, stale words after an idle ADC reset, stream hold and idle power
========================================================================================

Release 1.4 mends two defects of the RTL and two weak points of the constraints, the flow and the
idle-power measurement, and lays both levels out again. Each trial below was a full ``make`` of
both levels at 8 threads in a build folder of its own; the sign-off figures come from
``signoff run ... --only timing`` on that folder, the idle figures from ``checks/idle_power.py``
on the sign-off's final netlists and extracted parasitics.

Words lost in bursts
--------------------

The edge queue's credit counted the queued edges and the edges in flight between detection and
the queue against 16 entries. A burst in the dividers therefore took room from the 12 edges of
backlog, the detector stopped reading, and the eight-word input FIFO overflowed. The burst bench
(``tests/burst``) runs r four-crossing words between r empty words, two edges a word, for 4,000
words on six lanes, and 1010 bursts of 64 and 76 words at 2.56 edges a word on two more.

=========  ======================  ======================  ======================
Case       16 entries, F = 8       16 entries, F = 12      deeper queue, F = 8, 12
=========  ======================  ======================  ======================
r = 2      0                       281                     0
r = 3      0                       205                     0
r = 4      282                     781                     0
r = 5      97                      254                     0
r = 6      114                     280                     0
r = 7      126                     285                     0
64 words   1                       2                       0
76 words   2                       3                       0
=========  ======================  ======================  ======================

The figures are ``LOST_WORDS`` after the run. With 16 + 2 (4 + ceil(F / 2)) entries the first
word of a long 1010 burst is lost after 117 to 128 words (F = 8 to 12), against the bound of 76
that the specification derives. The queue costs 1,202 flip-flops at F = 8: the lane's synthesized
area went from 4,632 to 5,183 um2, and in the frozen outline its placed utilization from 63.5% to
70.6%. The lane routed with no violation and met timing at that utilization. The utilization
figures stand as open items, since the outline was frozen before the queue grew.

Stale words after an ADC reset of an idle lane
----------------------------------------------

The read pointer runs on the gated core clock and cleared only while the gate was open, so an ADC
reset on an idle lane cleared the write pointer alone. The synchronized ADC reset term now opens
the core gate. In the first trial it did so for as long as the term was high, and a review found
that a reset held low then clocks the whole core side of a disarmed lane (finding 39); the term
now opens the gate for one cycle as it rises. The idle ADC reset bench (``tests/adc_reset``) has
24 cases.

===================================================  ======================================
RTL                                                  Result
===================================================  ======================================
release 1.3                                          18 of 24 fail (12 stale-word cases, e.g.
                                                     ``LOST_WORDS`` 0 to 248 after the access,
                                                     and the six held-reset cases)
gate open while the term is high                     6 of 24 fail, about 2,700 core clock edges
                                                     while the reset is held 3 us
gate open for one cycle as the term rises            24 of 24 pass, one edge at the rise and
                                                     none while the reset is held
===================================================  ======================================

Stream outputs' hold
--------------------

``flow/tie_top/hold.sdc`` had repaired ``mark_tdata``, ``mark_tvalid`` and ``mark_tlast`` for
25 ps of hold (a minimum output delay of -25 ps that replaced the functional -50 ps), and their
shift-mode minimum had been eased to +150 ps. With the right sign (-75 ps) and the shift minimum
back to 0, the flow first estimated the shift offset from the functional clocks' arrivals, which
review finding 40 showed about 48 ps short of the offset that the sign-off's figures imply. After
the tree the flow now selects the scan clock and measures the offset itself.

==========  ================================================  ============  =============  ===========
Trial       Repair of the stream outputs after the tree       Offset (FF)   Shift hold FF  Func hold FF
==========  ================================================  ============  =============  ===========
1           -75 ps, offset from the functional clocks         52.4 ps       +28.6 ps       +79.5 ps
3           the same                                          53.5 ps       +41.4 ps       +77.8 ps
4           offset measured with the scan clock, + 23 ps      72.8 ps       +67.7 ps       +112.5 ps
==========  ================================================  ============  =============  ===========

Trial 1 is release 1.3's RTL with the new constraints; trial 3 and 4 carry the new RTL.

Idle power with live ADC buses
------------------------------

The testbench's disarmed window now starts a 1010 pattern of four samples a bit on every ADC bus.
That pattern repeats every eight-sample word, so each bus stands still after its first word: in
the netlist runs no ADC data bit changed over the window. The idle check therefore also measures
the window with the pattern moved to 3.125 samples a bit (1 Gb/s). Release 1.3's flow gave each
ADC data bit a chain of up to three buffers between the die edge and the lane's pin. The ADC data
nets now stay unbuffered through placement, and each takes one port buffer under its lane's pin.

=====  ============================  ==========  =============  ==============  ============
Trial  ADC data buffering            Top full    Top idle,      Top idle, live  Lane idle,
                                     load (mW)   bench window   buses           live buses
=====  ============================  ==========  =============  ==============  ============
1      the flow's chains             2.943       13.6%          20.4%           5.9%
3      one port buffer a bit         2.730       15.0%          18.5%           5.2%
4      one port buffer a bit         2.782       13.8%          17.2%           5.2%
=====  ============================  ==========  =============  ==============  ============

With live buses the 768 port buffers draw about 0.094 mW of the top's idle power, and the
``core_clk`` tree up to the lanes' pins and the branch gates about 0.35 mW of the remaining
0.38 mW. The top's own cells stay over 15% with live buses, which stands as an open item. Trial
2 (the deeper queue with the first ADC reset mend, the flow's chains) was not measured for idle
power.

Layout runs
-----------

=====  ===========================================  ===========  ===========  ========
Trial  Sources                                      Lane (flow)  Top (flow)   Overflow
=====  ===========================================  ===========  ===========  ========
1      release 1.3 RTL, new constraints             +32.2/+10.6  +46.3/+7.5   23
2      deeper queue, gate open while reset high     +26.1/+11.6  +64.1/+10.5  12
3      as 2, one port buffer an ADC bit             +26.1/+11.6  +36.9/+8.0   89
4      as 3, one-cycle gate, scan-clock offset      +37.3/+11.2  +32.0/+9.6   46
=====  ===========================================  ===========  ===========  ========

Lane and top figures are the flow's final setup and hold slack in ps at the worst corner;
overflow is the top's global-route overflow in gcell edges at the end of its repairs. The
detailed router left no violation in any trial.
