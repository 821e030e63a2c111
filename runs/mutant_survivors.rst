Surviving mutants
=================

The whole sign-off runs left 3 of 30 and 3 of 20 mutants uncaught at the top, and 4 of 30
and 5 of 20 at the lane. Each survivor was traced to what it changes at the ports, by reading
the RTL and, for the edge queue, by measuring its depth in the benches; the reasons below
come from that reading, not from a proof. Two lane
survivors now fail the lane-level bench; a lane-level mutants run after that change
(``signoff run signoff/tie_lane.toml --only mutants``, same draw) catches 27 of 30 and 16
of 20. The top's draw was not run again, since its bench did not change.

The lane bench gained two checks, both from *Yadkin-TIE specification*, "Capture and input
FIFO":

- short runs: the lane is disarmed one to four cycles after CLEAR ends on a signal of two
  crossings a word, and each run must still write a few words, since the core holds the
  run request until the ADC side has answered (catches lane survivor 20);
- a second burst pattern that leaves words waiting in the input FIFO while a word of four
  crossings takes its second detection cycle (catches lane survivor 97).

Lane survivors left
-------------------

=========  ====================================================================================
Survivor   Why no check at the lane's ports sees it
=========  ====================================================================================
24         The FIFO's last write pointer and the run echo cross on synchronizers of equal depth,
           and the echo is held one cycle longer, so the other drain-end terms never hold while
           a written word waits; inside an ADC reset the FIFO is emptied anyway.
25         It releases the ADC reset one ADC cycle earlier, which changes only how many words
           the reset loses; the specification leaves that count open.
29, 91     They corrupt entries 12 and 14 of the 16-entry edge queue. The deepest queue
           measured was 9 entries, at the edge of FIFO loss, and the read credit (a word is
           read only while four more edges fit) keeps it from growing further.
95         It holds the ADC clock gate open. Every register behind it keeps its value or is
           loaded again before use, so it costs only power.
99         The slot fields travel with the slot's valid bit through the dividers, so loading
           them while the slot is empty is never seen.
100        It clears the crossing detector in CLEAR cycles 1 to 127 in place of cycle 0, which
           differs only on the path of the idle ADC reset miss below.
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

A miss found on the way
-----------------------

A lane that is disarmed after traffic, then has its ADC reset alone while idle and is armed
on a flat input, made a false edge from a word left in the input FIFO and wrote it to the
edge ring before CLEAR ended, in 3 of 6 rounds. *Yadkin-TIE specification*, "ADC reset
alone", says that an idle lane shows nothing, and "Capture and input FIFO" that arming drops
any word an ADC reset left in the FIFO. The test stays in the lane bench as
``+test=idle_adc_reset`` and runs as ``make check-lane-idle-reset``, where it fails on the
frozen RTL. It is not among the sign-off's bench runs: a failing run there would also fail
the gate-level runs and leave every mutant of both levels without a verdict, since a mutant
counts as caught only against runs that all pass without it. The likely cause
is that in CLEAR's first cycle the crossing detector reads the stale entry in the same cycle
in which the flush moves the read pointer: the FIFO's read enable has no flush term.
