Surviving mutants
=================

Release 1.4
-----------

The draws of release 1.4's closing run, with each level's configuration as it stood then (the
lane's with its extra lane bench, the top's with the standby bench), caught 27 of 30 and 15 of 20
at the lane and 26 of 30 and 17 of 20 at the top. The burst bench then joined both draws as an
extra bench, and ``signoff run ... --only coverage,mutants`` on the same sources caught the lane's
2 and 109 as well (28 of 30 and 16 of 20); the top's draw stayed at 26 of 30 and 17 of 20, with
the same survivors. The deeper edge queue and the ADC reset's gate term
changed the RTL, so the draws differ from release 1.3's; survivors of the same line as before
keep the reasons given further below.

=====  =========  ====================================================================================
Level  Survivor   Why no check of the draw sees it
=====  =========  ====================================================================================
lane   2, 109     Caught by the burst bench since it joined the draw. They corrupt the queue's second
                  write slot (the second edge of a cycle lands in the wrong entry, or an entry takes
                  the second record in place of its own), which the top-level testbench's cases do
                  not show; why was not traced.
lane   24, 25     As 24 and 25 of release 1.3 below.
lane   94         It holds the ADC clock gate open, as survivor 95 of release 1.3.
lane   96         The selector's free flag stuck at 1. Not traced.
lane   99         As 99 of release 1.3 below.
lane   100        The arming flush in CLEAR cycles 1 to 127 in place of cycle 0. An ADC reset now
                  clears an idle lane's read pointer with its write pointer, so no stale word is left
                  at arming and the flush finds the FIFO empty in every cycle of CLEAR; release 1.3's
                  idle ADC reset check caught it through the stale word that no longer exists.
top    4          Lane 3's ADC gate hold cycle stuck at 0 closes the gate one ADC edge early, as
                  survivor 3 of release 1.3.
top    7, 100     Lane 2's and lane 5's edge queue write slots (slot 0's entry compare, slot 1's
                  value). The burst bench in the draw does not catch them either; not traced.
top    25, 26     As 25 and 26 of release 1.3 below.
top    96         As 96 of release 1.3 below.
top    98         As 98 of release 1.3 below.
=====  =========  ====================================================================================


At a release only each level's own bench counts, so the figures below come from the top-level
testbench alone at both levels, on the RTL with the input FIFO's flush term (the fix for the idle
ADC reset miss, see below). The release run's bars (``make release`` on a clean checkout of
688d673) gave the same counts and survivors at both levels. The lane's draw is tested where the lane stands, as ``dut.u_lane0`` of
the top-level testbench.

=====  ==========================  ============  ============  =================================
Level  Run                         All           Control       Survivors
=====  ==========================  ============  ============  =================================
lane   lane mutants, own bench     27 of 30      15 of 20      24, 25, 29; 91, 95, 99, 107, 109
top    top mutants                 27 of 30      17 of 20      3, 25, 26; 95, 96, 98
=====  ==========================  ============  ============  =================================

The lane's run used the lane configuration without its extra bench
(``signoff run ... --only mutants``, since a release run takes no ``--only``). Before the new
testbench checks the lane stood at 26 of 30 and 13 of 20 with the top-level testbench alone.
The flush term added one expression to the lane's draw, which took number 8 and moved the
next nine by one; the survivors' numbers did not change. The top's draw and verdicts are the
same as before.

The top-level testbench gained three checks, each from *Yadkin-TIE specification*:

================  ==================  ================================================  ========
Check             Run                 What it checks                                    Catches
================  ==================  ================================================  ========
idle ADC resets   ``reset_adc``       every lane disarmed in mid-traffic, then its ADC  lane 100
                                      reset alone in its own clock, 64 to 66.2 ns
                                      long, at a phase that moves with lane and round,
                                      three rounds. While idle, ``STATUS`` and
                                      ``EDGE_COUNT`` must not change. Then a strobe,
                                      and arming on a flat input with a TIE limit of
                                      0: the counters stay 0, ``ring_wptr`` 0, ring
                                      slot 0 unchanged, no mark streamed, and the
                                      first word takes the pending strobe ("ADC reset
                                      alone", "Capture and input FIFO", "Timestamps")
short runs        ``arm_disarm``      lane 0 disarmed eight times, 125 to 134 cycles    lane 20
                                      after arming, on two crossings a word: no edge
                                      when the disarm lands in CLEAR, at least two
                                      words' edges once a run has started ("Capture
                                      and input FIFO", "Arm, clear and disarm")
bursts            ``crossings_runs``  lane 0 on words of four crossings and none, with  lane 97
                                      words waiting in the input FIFO while a word
                                      takes its second detection cycle, compared edge
                                      by edge with the bench's model ("Crossing
                                      detection")
================  ==================  ================================================  ========

Lane 20 is the run request falling before the ADC side has answered, lane 97 the detector
moving a word while the selector still holds two crossings of the one before, and lane 100 the
arming clear in CLEAR cycles 1 to 127 in place of cycle 0. In lane 100 the stale word read in
the first CLEAR cycle leaves detection with the strobe, and the clear in the following cycles
drops its edges and its ``ts_valid``, so the strobe pending at arming is lost.

Lane survivors
--------------

The reasons below come from reading the RTL, not from a proof.

=========  ====================================================================================
Survivor   Why no check at the top's ports sees it
=========  ====================================================================================
24         The FIFO's last write pointer and the run echo cross on synchronizers of equal depth,
           and the echo is held one cycle longer, so the other drain-end terms never hold while
           a written word waits; inside an ADC reset the FIFO is emptied anyway.
25         It releases the ADC reset one ADC cycle earlier, which changes only how many words
           the reset loses. Timestamps are invalid after an ADC reset until the next strobe, so
           that count never shows.
29, 91     They corrupt entries 12 and 14 of the 16-entry edge queue. The read credit (a word
           is read only while four more edges fit) counts the edges in flight, and the loop
           takes one edge a cycle but for one held cycle a table read, so the queue stays near
           9 entries at most.
95         It holds the ADC clock gate open. Every register behind it keeps its value or is
           loaded again before use, so it costs only power.
99         The slot fields travel with the slot's valid bit through the dividers, so loading
           them while the slot is empty is never seen.
107        It keeps ``pt_ren`` high while the core clock runs. The lane takes ``pt_rdata`` only
           for an update or a register read, whose address is driven as without the mutant,
           so only the macro's idle reads change. The lane bench sees it at the pin.
109        The lane's core reset-active term ends at release in place of eight cycles later.
           The top's own term holds the register port and both timebase stages for those
           eight cycles, so no request or strobe reaches the lane meanwhile, and every
           pipeline was flushed behind the open gates during the reset itself. The lane bench
           sees it at the pins.
=========  ====================================================================================

Top survivors
-------------

=========  ====================================================================================
Survivor   Why no check at the top's ports sees it
=========  ====================================================================================
3          The ADC gate closes one ADC edge early, so a run's last word is not written; the
           specification asks only that the ADC side stop at a word boundary.
25         It acts only with ``test_mode`` at 1, which functional operation holds at 0.
26         It differs only between the assertion of ``core_rst_n`` and the next core edge,
           while everything that reads lane 4's outputs is held by the top's own reset.
95         Lane 5's edge queue entry 9; the deepest queue measured in lane 5 was 8 entries.
96         Loading the loop's phase with no edge in the loop stage adds zero.
98         Outside RUN and DRAIN a table read finds its slot free at once, and CLEAR is already
           kept out of the wait.
=========  ====================================================================================

Release 1.2
-----------

The top's draw on the patched RTL of release 1.2 (``signoff/tie_top_eco.toml``, with the standby
bench as an extra bench) caught 26 of 30 and 17 of 20; the numbers count one expression more than
the table above, so its survivor 3 is number 4 here. Survivors 4, 25, 26, 95, 96 and 98 are those
above. One is new:

=========  ====================================================================================
Survivor   Why no check at the top's ports sees it
=========  ====================================================================================
14         ``read_capture`` stuck at 0 in lane 4's edge ring shortens ``busy`` by the cycle in
           which a register read of the ring captures its data. ``busy`` holds a drain's end
           (the lane control's ``back_busy``), so a drain that ends in that cycle ends one cycle
           early, and ``mark_active`` and ``ring_clk_en`` fall one cycle early. Release 1.1's
           sign-off proved that no output shows it. Through the wake terms it now reaches
           ``MARK_STATUS`` bit 3, but only in a global read that samples in that cycle, and the
           ring read is a lane access that holds the port until the lane answers it, so no global
           read samples then. The proof does not end within its time, so the mutant counts as a
           survivor. This is reasoning from the RTL, not a proof.
=========  ====================================================================================

Release 1.3
-----------

On release 1.3's RTL, in the closing run's sign-offs, the top's draw caught 26 of 30 and 17 of 20,
with one more mutant proved equivalent (number 24, as before), and the lane's 27 of 30 and 17 of 20
(27 of 30 and 15 of 20 by its own bench alone at the release bars, where number 101 hung the bench
and counts as caught). The lane's survivors are those of the table above. The arm term in the
lane's gate enables adds expressions to the top's draw, so some survivors take new numbers: the
top's 4, 15, 25, 26, 96, 97 and 99 are release 1.2's 4, 14, 25, 26, 95, 96 and 98, the same
mutants with the same reasons. No survivor is new.

The idle ADC reset miss
-----------------------

A lane that is disarmed after traffic, then has its ADC reset alone while idle and is armed
on a flat input, read a word left in the input FIFO in the first cycle of CLEAR, made a false
edge from it and wrote it to the edge ring. *Yadkin-TIE specification*, "ADC reset alone",
says that an idle lane shows nothing, and "Capture and input FIFO" that arming drops any word
an ADC reset left in the FIFO. The read enable lacked a flush term; the RTL now blocks the
read on the flush edge. The top-level testbench's idle ADC resets fail on the RTL before that
change in 22 of 24 lane rounds (every lane in round 0, all but lane 1 in rounds 1 and 2), and
pass on the changed RTL. Each lane of round 0, the part of the log within the bench's 40 printed
errors, showed one or two edges, 255 lost words and a ring write at slot 0. The lane bench keeps
its own test as ``+test=idle_adc_reset``.
