=========================
Yadkin-TIE specification
=========================

Yadkin-TIE is the jitter engine of an eight-channel real-time oscilloscope acquisition chip. Each of
its eight lanes takes one ADC's sample stream of a serial-data signal, finds the signal's edges,
timestamps them to a fraction of a sample and runs them through a model of the receiver's clock
recovery. The difference between each edge and the model's ideal edge is the edge's time interval
error (TIE). Statistics kept per seven-bit preceding pattern give data-dependent jitter (DDJ). Edges
whose TIE or DDJ break programmed limits are marked, and the marks leave the block on a 64-bit
AXI4-Stream toward acquisition memory. A four-phase register port controls the block and reads its
memories.

The block is built in ASAP7 for a 900 MHz core clock at SS (0.63 V, 100 C). It holds 18 SRAM macros
and, at its first full synthesis, about 264,000 standard cells against the 224,000 first estimated
(see `Cell estimate`_). Every figure in this document that rests on the SRAM macros'
timing is an estimate, because their only timing view is typical and they have no layout.

The ports, registers, record formats and handshakes are given in *Yadkin-TIE interface*. This
document gives the function behind them, the floorplan, the clocking and the derivation of the main
sizes and margins.


Levels
======

The design has two levels of hierarchy. The lane is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Level
     - Module
     - Contents
   * - lane
     - ``tie_lane``
     - One channel from ADC capture to marks. It holds no macro but drives both ports of its own
       pattern table and edge ring, which stand in the top directly above it.
   * - top
     - ``tie_top``
     - Eight lanes (``u_lane0`` to ``u_lane7``, all in orientation R0), all 18 SRAM macros, the mark
       merger, the mark lists and stream, the register port, the timebase, and clock and reset
       control.

The timestamp fraction width ``tie_pkg::FRAC_BITS`` (written F below) is the one sizing parameter.
It may be 8 to 12 and is set to 8. It sets the interpolation dividers and every timestamp and
error width behind them. Throughput does not depend on it. Widths and spans that depend on F are
given for F = 8 or as expressions of F. Neither module has a parameter of its own, and the top
places the lane without an override.

F was planned at 10. The first full synthesis of the lane gave about 33,000 cells at every value
from 8 to 12, so F moves the lane far less than planned, and the smallest value was taken.

The SRAM macros are wrapped as ``tie_sram_128x64`` and ``tie_sram_64x64``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 20 20

   * - Instances
     - Macro
     - Use
     - Write side
     - Read side
   * - ``u_pattern_table0`` to ``u_pattern_table7``
     - 128x64
     - pattern statistics, one per lane
     - lane, ``core_clk``
     - lane, ``core_clk``
   * - ``u_edge_ring0`` to ``u_edge_ring7``
     - 64x64
     - last 64 edges, one per lane
     - lane, ``core_clk``
     - lane, ``core_clk``
   * - ``u_mark_list_a``, ``u_mark_list_b``
     - 128x64
     - mark lists, double-buffered
     - merger, ``core_clk``
     - stream, ``mem_clk``

A read on the same edge as a write to the same address returns the old word.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 22 36

   * - Clock
     - Period
     - Frequency
     - Source and entry
     - Drives
   * - ``core_clk``
     - 1.111 ns
     - 900 MHz
     - system PLL, top north edge centre
     - every lane after the input FIFO, every top register except the stream side, every macro
       clock except the mark lists' read side
   * - ``adc_clk0`` to ``adc_clk7``
     - 2.56 ns
     - 390.625 MHz
     - forwarded by ADC n, top south edge under lane n
     - lane n capture register and input FIFO write side
   * - ``mem_clk``
     - 2.0 ns
     - 500 MHz
     - memory controller, top north edge
     - mark lists' read side and the stream
   * - ``scan_clk``
     - 10.0 ns
     - 100 MHz
     - test pin, top north edge
     - every root in scan shift

The core clock runs at 1.111 ns. Each ADC clock may run from 2.56 to 3.0 ns and the memory clock
from 2.0 to 2.2 ns, each with up to 20 ps of cycle-to-cycle jitter. The throughput figures are given
at 2.56 ns. An ADC clock may stop only while its lane is idle, and must run before the lane is
armed.

The core clock, the memory clock and the eight ADC clocks are asynchronous to one another. Setup
uncertainty is 3% of each period (33.3 ps, 76.8 ps, 60 ps and 300 ps). Hold uncertainty is 8 ps.
Setup is closed at SS and FF, and hold at SS, TT and FF.

The design has two modes. In ``func`` the clocks above run from their sources. In ``shift``,
``test_mode`` and ``scan_en`` are 1, and a clock multiplexer in front of every root
(``u_core_clock_mux``, ``u_mem_clock_mux`` and ``u_adc_clock_mux0`` to ``u_adc_clock_mux7``)
selects ``scan_clk``. A lane then receives ``scan_clk`` on both its ``core_clk`` and ``adc_clk``
ports, which its shift-mode constraints name ``scan_clk`` and ``scan_adc_clk``, in phase (see
`Shift mode in a lane`_). While ``test_mode`` is 1
every reset synchronizer holds its domain out of reset, and every clock gate is transparent while
``scan_en`` is 1.

Signals cross between clocks at the following places only. Each crossing uses a two-stage
synchronizer on a single bit or a Gray code, or data held stable and qualified by a synchronized
pointer or level.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Crossing
     - Clocks
     - Method
   * - lane input FIFO
     - ``adc_clk`` to ``core_clk``
     - Gray pointers, each synchronized into the other side
   * - ADC enable and its return
     - ``core_clk`` to ``adc_clk`` and back
     - level, synchronized each way
   * - reset-active terms
     - each domain to the other side of every crossing it touches
     - level, synchronized
   * - mark list hand-over and return
     - ``core_clk`` to ``mem_clk`` and back
     - a two-bit Gray hand pointer and a two-bit Gray return pointer, each synchronized into the
       other side. List counts and dropped flags are held stable and qualified by the pointers.
   * - register port
     - asynchronous to ``core_clk``
     - ``reg_req`` synchronized, address and data held stable by the requester


Shift mode in a lane
--------------------

In shift both of a lane's clock trees take ``scan_clk``, so paths that cross between clocks in
``func`` become paths between two trees of one clock. The top brings the scan clock to each lane's
``adc_clk`` pin within 60 ps of its ``core_clk`` pin, either way, at SS, TT and FF. The lane's shift
constraints time every path between the trees over that window, as 60 ps of uncertainty on top of
the clock's own (360 ps for setup, 68 ps for hold), and the lane's layout flow repairs hold between
the trees with the same 68 ps. The top's flow measures the difference at every lane at SS, TT and FF, for both edges
and for early and late arrivals, and fails outside the window. The clock skew check measures it
again on the final netlists of both levels.

The paths between the trees are these, as found in the lane's shift-mode hold reports:

.. list-table::
   :header-rows: 1
   :widths: 26 16 24 34

   * - Path
     - Direction
     - Endpoints
     - Why it is safe
   * - chain link
     - ADC to core
     - 4, one a chain
     - a DLLx1 lockup latch on the ADC tree, transparent while that clock is low, holds the bit
       for half a scan period (about 4,980 ps of hold at FF)
   * - chain link
     - core to ADC
     - 4, one a chain
     - launched by a falling-edge flip-flop (``pt_waddr``, ``pt_wdata``, ``ring_wdata``), a
       half-period link (about 5,060 ps of hold at FF)
   * - FIFO Gray pointers, first synchronizer stage
     - both ways
     - 4 each way
     - timed over the window
   * - run request and its echo, first synchronizer stage
     - core to ADC and back
     - 1 each way
     - timed over the window
   * - reset-active flags, first synchronizer stage
     - both ways
     - 1 each way
     - timed over the window
   * - FIFO entries (``entry_q``) read by the core into the detection word register
     - ADC to core
     - 104 (96 ``word_q``, 8 ``sequence_q``)
     - timed over the window

In ``func`` the synchronizer and FIFO paths are crossings with no hold check. In shift every
flip-flop takes its scan input, so these paths carry no chain data, but they are timed as paths on
one clock all the same, so that the shift constraints need no exception. They are the tightest
paths between the trees.

The scan clock reaches the lanes' pins as follows in the routed top of the sign-off run (route 10),
from the top's ``scan_clk`` port, midway between early and late arrivals of the rising edge. The
difference is ``adc_clk`` less ``core_clk`` over both edges and both arrivals. The lane's figure is
the mean arrival at its registers behind its pins, from the lane's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``core_clk`` pins
     - ``adc_clk`` pins
     - Difference
     - Lane registers, mean
   * - SS
     - 246 to 270 ps
     - 290 to 292 ps
     - +18 to +48 ps
     - 213 ps
   * - TT
     - 186 to 209 ps
     - 221 to 223 ps
     - +11 to +41 ps
     - 157 ps
   * - FF
     - 152 to 174 ps
     - 182 to 184 ps
     - +8 to +36 ps
     - 125 ps

The top's own registers take the scan clock 420 ps after the port at SS (315 ps at TT, 256 ps at
FF), on their mean.

Lane function
=============

The lane's pipeline runs as follows. Every step after the input FIFO runs on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Step
     - Clock
     - Function
   * - capture
     - ``adc_clk``
     - 96-bit register near the south pins, with hold delay cells in front of it
   * - input FIFO
     - ``adc_clk`` to ``core_clk``
     - eight words with an 8-bit sequence number each
   * - crossing detection
     - ``core_clk``
     - hysteresis over eight samples a word, up to two crossings a cycle
   * - interpolation
     - ``core_clk``
     - two pipelined dividers, F quotient bits each, two bits a stage
   * - timestamp
     - ``core_clk``
     - word count, sample index and fraction
   * - edge queue
     - ``core_clk``
     - 16 + 2 (4 + ceil(F / 2)) edges (32 at F = 8), up to two in and one out a cycle
   * - tracking loop
     - ``core_clk``
     - one edge a cycle, TIE, run length and pattern
   * - pattern statistics
     - ``core_clk``
     - read-update-write of the pattern table, DDJ check
   * - limits, edge ring and marks
     - ``core_clk``
     - TIE check, ring write and freeze, mark queue of four entries

Capture and input FIFO
----------------------

A word holds eight unsigned 12-bit samples, sample 0 the oldest, taken 320 ps apart, so a word
spans 2.56 ns. The capture register takes one word each ``adc_clk`` cycle. While its enable is high
the ADC side writes one word a cycle into the input FIFO, an eight-entry asynchronous FIFO with Gray
pointers. The enable is the lane's run request, synchronized into ``adc_clk``. The ADC side writes
while its synchronized request is high and echoes its own run state back to the core. The core
keeps the request high until the echo has risen, so even a very short run writes a few words. The
ADC side counts as stopped once the echo has fallen again.

The ADC side counts every word in an 8-bit sequence counter, including a word that it cannot write
because the FIFO is full. The counter restarts at 0 at every start of writing, and after an ADC
reset or a core reset. Each FIFO entry carries the word with its sequence number. Arming sets the
core's read pointer to the synchronized write pointer, so that no word written before the arming is
read, and no word is read on that edge.

The core side counts words since arming in two counters. ``w_local`` is the count that the loop
uses. Only its low 13 bits are kept, since only those reach the loop time. ``word_report`` is the
48-bit word number of the timestamps. Both start so that the first word after arming is word 0. The
expected sequence number starts at 0. When the core reads a word with sequence number s, it forms
``gap = (s - expected) mod 256``. A gap above zero means that words were lost at a full FIFO. The
core then advances both counters by the gap before this word, adds the gap to ``LOST_WORDS``, and
restarts the hysteresis and the loop. It then sets ``expected = s + 1``. Timestamps after a loss
therefore stay correct. The core reads at least one word every four cycles while armed, so a gap
stays far below 256. ``LOST_WORDS`` and ``DROPPED_CROSSINGS`` are added one cycle after the word
leaves detection.

Crossing detection
------------------

The detector compares each sample with two thresholds ``thr_lo < thr_hi``. Its state is ``known``,
``level`` and the last sample of the previous word. After arming and after a restart ``known`` is 0.
A sample at or above ``thr_hi`` counts as high in every state. This differs from the rules below
only when ``thr_lo >= thr_hi``, which is a programming error. Every sample ``s_i`` is taken in
order, with ``s_-1`` the previous word's ``s_7``:

- While ``known`` is 0, a sample at or above ``thr_hi`` sets ``known`` and ``level`` to 1, and a
  sample at or below ``thr_lo`` sets ``known`` to 1 and ``level`` to 0. Neither gives a crossing.
- With ``level`` 0, a sample at or above ``thr_hi`` is a rising crossing at i, interpolated at
  ``thr_hi``, and ``level`` becomes 1.
- With ``level`` 1, a sample at or below ``thr_lo`` is a falling crossing at i, interpolated at
  ``thr_lo``, and ``level`` becomes 0.

The state is formed for all eight samples in one cycle by a parallel prefix and carried to the next
word. Two crossings are passed on each cycle. A word with three or four crossings takes a second
cycle and holds back the next FIFO read. Crossings after the fourth of a word are dropped and added
to ``DROPPED_CROSSINGS``, while the hysteresis state still follows every sample.

The detector also counts crossing-free words in an 11-bit counter that saturates at 1,024. A word
with a crossing, kept or dropped, clears it, and so do arming and a restart. The next crossing is a
restart edge for the loop when 1,024 or more words without a crossing lie between its word and the
previous crossing's word (the quiet rule). 1,024 words are 8,192 samples, which is more than the
longest run the loop can measure (31.5 times the largest unit interval, 8,064 samples) and keeps the
loop's 16-bit sample count from wrapping between two edges.

The restart flag goes on the first crossing of a word. Its causes are arming, an ADC reset, a gap
in the sequence numbers of this word or of an earlier crossing-free word, and the quiet rule.

Interpolation
-------------

A rising crossing at sample i gives ``num = s_i - thr_hi`` and ``den = s_i - s_(i-1)``. A falling
crossing gives ``num = thr_lo - s_i`` and ``den = s_(i-1) - s_i``. The fraction is

``q = floor(num * 2^F / den)``, at most ``2^F - 1``.

With correctly programmed thresholds ``0 <= num < den`` always holds. Where ``num >= den`` (which
includes ``den`` zero) or ``num < 0``, q is ``2^F - 1``. A negative ``num`` can only arise when the
thresholds change while crossings are in flight, because they are read at detection and again two
cycles later at interpolation. Two non-restoring dividers, one per crossing slot, each take an input
register and ``ceil(F / 2)`` stages of two quotient bits (four stages at F = 8), so two crossings are
interpolated each cycle.

Timestamps
----------

An edge's time counts back from sample i by the fraction. In the lane's own word count it is

``TL = ((8 * w_local + i) << F) - q``, in units of 2^-F samples.

The reported word number ``word_report`` counts with ``w_local`` and is loaded with the epoch at a
start strobe, as given below. The reported timestamp is

``T = ((8 * word_report + i) << F) - q``, modulo 2^(51+F), which is 59 bits at F = 8.

The loop uses its own time, in 16.16 samples and modulo 2^32, which the start strobe never moves:

``t = (((8 * w_local + i) << 16) - (q << (16 - F))) mod 2^32``.

The lane's timebase register is ungated and is cleared only by a core reset. A start strobe stores
the epoch and sets ``strobe_pending``. The word that leaves the detection stage while
``strobe_pending`` is 1 takes the strobe: ``word_report`` is loaded with the epoch for that word,
``ts_valid`` is set and ``strobe_pending`` is cleared. That word is numbered ``epoch``, and
``word_report`` counts on from it. The first such word is the first word after arming when the strobe
came while disarmed. A new strobe in the cycle in which a word takes the previous one stays pending
with its own epoch. A later strobe replaces a pending epoch. A strobe while the lane drains is taken
by a drained word if one remains. Edges of earlier words keep their earlier word numbers and
``ts_valid``. Before the first strobe ``word_report`` equals ``w_local`` and ``ts_valid`` is 0.

Arming clears ``ts_valid`` but keeps a pending strobe. An ADC-side reset also clears ``ts_valid``,
because the words lost during it cannot be counted. Both word counters carry on through it.

Edge queue
----------

The queue holds ``D = 16 + 2 (4 + ceil(F / 2))`` edges (32 at F = 8, 36 at F = 12). Each holds the
polarity, the restart flag, ``ts_valid``, the low 13 bits of the edge's ``w_local`` and the reported
timestamp T, 67 + F bits (75 at F = 8). The loop time t is rebuilt at the head from the 13 word bits
and the low F + 3 bits of T. Up to two edges enter and one leaves a cycle.

The queue keeps a credit count of the edges queued, the edges in flight between detection and the
queue, and four for a word in detection. Reading a FIFO word adds four. A word leaving detection
gives back four less its crossings (none for a word with four or more), each edge leaving the queue
gives back one, and a word is read only while the count is at most D - 4. The queue therefore never
overflows. An edge reaches the queue ``5 + ceil(F / 2)`` core cycles after its word is read (9 at
F = 8): the read, detection, selection, the crossing slot, the divider input register and the
divider stages. Up to ``2 (4 + ceil(F / 2))`` edges are in flight at once, four in selection and two
in each later stage. The depth gives them entries of their own beside the 16, so that they never
take room from the backlog (see `Throughput and FIFO depth`_). The loop takes the head each cycle
unless it is held for one cycle by a bounded table read (see `Register access in the lane`_).

Tracking loop
-------------

The loop models a second-order clock recovery with power-of-two gains. It takes one edge a cycle
and keeps the following state, all in samples with 16 fraction bits:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Name
     - Format
     - Meaning
   * - P
     - 32 bits, modular
     - ideal time of the previous edge, corrected
   * - U
     - 24 bits unsigned, 8.16
     - unit interval
   * - e1
     - 32 bits signed
     - TIE of the previous edge
   * - valid
     - 1 bit
     - P has been set since arming or a restart

Arming sets ``U = UNIT_INTERVAL``, ``valid = 0``, ``e1 = 0`` and the history ``H = 0`` and
``C = 0``. ``UNIT_INTERVAL`` is loaded without the clamp below, so the first normal edge clamps U.
The gains
are ``KP`` (0 to 15) and ``KI`` (0 to 31). For an edge at loop time t with new level ``pol`` (1 for
rising), the loop first tells a restart edge. That is the first edge while ``valid`` is 0, the first
edge after a FIFO gap or an ADC-side reset, or the first edge under the quiet rule. A restart edge
sets

::

    tie_valid = 0    TIE = 0    P = t    e1 = 0    valid = 1    C = 0

and leaves U and the history bits H unchanged. Any other edge measures its distance from P and
compares it with the half-odd multiples of U:

::

    d    = (t - P) mod 2^32                  unsigned
    half = U >> 1
    T_m  = m * U + half                      m = 1 .. 31, exact

A distance of ``T_31`` or more is a long run. The loop sets ``tie_valid = 0``, ``TIE = 0``, ``P = t``
and ``e1 = 0``, fills the history with seven copies of the level before the edge, sets ``C = 7`` and
adds one to ``LONG_RUN_COUNT``. U is unchanged. An edge earlier than P gives a distance that wraps
to a large unsigned value, so it is handled as a long run too.

Otherwise the run length and the error are

::

    n      = 1 + (number of m in 1 .. 30 with d >= T_m)        1 .. 31
    ideal  = (P + n * U) mod 2^32
    tie    = (t - ideal) mod 2^32, read as signed 32-bit       tie_valid = 1
    P'     = (ideal + (e1 >>> KP)) mod 2^32
    U'     = clamp(U + (e1 >>> KI), 0x020000, 0xFFFFFF)        formed wide and signed
    e1'    = tie

The correction at each edge uses the error of the previous edge. This one edge of loop delay lets
the next U and its 31 multiples be formed a cycle before they are needed. The loop's own path in a
cycle is then a bank of compares, a priority select, a 32-way multiplexer and a three-input add,
about 650 ps at SS against the 1,078 ps left after uncertainty. ``EDGE_COUNT`` counts every edge the
loop takes, restart and long-run edges included. A positive TIE means a late edge.

The reported TIE is taken down to the timestamp's resolution and limited to 18 bits:

::

    tie_f  = tie >>> (16 - F)                      floor, 2^-F samples
    TIE18  = saturate(tie_f, 18-bit signed)        0 when tie_valid is 0

TIE18 spans plus or minus 2^(17-F) samples, 512 samples (164 ns) at F = 8.

Run length and pattern
----------------------

The history H holds the last seven bits of the signal, bit 0 the newest, and C counts how many of
them are known (0 to 7). The level before the edge is ``L = !pol``. An edge with run length n shifts
in ``k = min(n, 7)`` copies of L:

::

    H' = ((H << k) | (L ? (2^k - 1) : 0)) & 7'h7F
    C' = min(C + n, 7)

The edge's pattern is H after its own update, so bits 6:0 are the seven bits before the edge, bit 0
the one nearest to it. A run of 31 unit intervals or fewer is measured exactly. A longer run is a
long run as described above.

Pattern statistics
------------------

Each lane's pattern table holds one 64-bit entry per pattern: a 12-bit count, a 22-bit signed sum of
TIE and a 30-bit unsigned sum of squares. The bit layout is in *Yadkin-TIE interface*, section
Pattern table entry.

The table accumulates a scaled and clipped TIE. ``TIE_SCALE`` gives a right shift s (0 to 15) with
rounding, applied to ``tie_f`` before any limit:

::

    r       = tie_f                              when s = 0
    r       = (tie_f + (1 << (s - 1))) >>> s     when s > 0
    tie10   = saturate(r, 10-bit signed)
    clipped = (r != tie10)

tie10 is in units of 2^(s-F) samples. At s = 0 it spans plus or minus 2^(9-F) samples, 2 samples
(640 ps) at F = 8, and each step of s doubles that. Every update that changes an entry with
``clipped`` set adds one to ``CLIPPED_COUNT`` and sets the sticky ``STATUS.tie_clipped``. Only an edge
with ``tie_valid`` 1, C = 7 and a count below 4,095 before its update changes an entry, so an edge on
a frozen entry counts nothing. The DDJ limit is given in the same scaled unit, so one setting of s
serves both.

An edge updates the table when ``tie_valid`` is 1 and C is 7 after its own history update. The lane
reads the entry of the edge's pattern, taking the value from younger updates still in the pipeline,
and then:

- If the count is below 4,095 it writes back ``count + 1``, ``sum + tie10`` and
  ``sumsq + tie10^2``.
- If the count is 4,095 the entry is frozen. It is not changed and no DDJ check is made.

A DDJ mark is made when the entry was updated, ``count_new > DDJ_MIN_COUNT`` and
``|sum_new| > DDJ_LIMIT * count_new``. That is, the pattern's mean scaled TIE exceeds the limit once
enough edges have been seen.

The read-update-write round trip, counted in core cycles from the edge's pattern register (c0), is
fixed at four cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - c0.5
     - a falling-edge lane register drives ``pt_raddr``
   * - c1
     - the macro samples the address, data out 218 ps later (240 ps with the 10% derate)
   * - c2
     - the lane registers ``pt_rdata``
   * - c2 to c3
     - forwarding from younger updates, add, clip check
   * - c3.5
     - falling-edge lane registers drive ``pt_waddr``, ``pt_wdata`` and ``pt_wen``
   * - c3 to c4
     - DDJ product ``DDJ_LIMIT * count_new``
   * - c4
     - the macro writes
   * - c4 to c5
     - DDJ compare
   * - c5.5
     - falling-edge lane registers drive the ring write port
   * - c6
     - the ring macro writes the edge record, and a mark enters the mark queue

The pattern register at c0 is the loop's output register, and ``pt_raddr`` leaves from a
falling-edge register at c0.5. Forwarding takes the value from the updates at c3, c4 and c5. An edge
on the same pattern in each of the next three cycles, and a register read that meets the write on
the same edge, take the value from the update pipeline and never from the macro.

Limits and marks
----------------

Every edge is checked against two limits:

- ``tie_mark`` is set when ``tie_valid`` is 1 and ``|TIE18| > TIE_LIMIT``.
- ``ddj_mark`` is set by the pattern update as above.

An edge with either set is a mark. ``MARK_COUNT`` counts every mark made. The mark goes to a
four-entry mark queue toward the top. A mark that arrives while the queue is full is still accepted
when the head leaves in the same cycle. Otherwise it is dropped and counted in the lane's
``MARKS_DROPPED`` one cycle later, and the queue counts as busy until then. The reset values of ``TIE_LIMIT`` and ``DDJ_LIMIT`` disable both marks,
since ``|TIE18|`` never exceeds 131,072 and ``count_new`` never exceeds 4,095.

Edge ring
---------

Every edge that the loop takes, restart and long-run edges included, is written as a 64-bit edge
record to the ring at ``ring_wptr``, which then advances by one modulo 64. The ring therefore holds
the last 64 edges. ``ring_wptr`` is 0 after arming. The ring freezes right after it is written with
an edge that is a mark, so that edge is the newest entry and ``ring_wptr`` points one past it. While
frozen the ring takes no writes and ``ring_wptr`` holds, but marks still go to the mark queue.
``RING_CTRL.release`` or arming releases the freeze. A release does not move ``ring_wptr``, so the
ring resumes at the slot after the marked edge. When a marked edge is written in the same cycle as a
release, the freeze wins and the ring stays frozen on the new mark. A record that arrives while the
ring is frozen is not written. The ring is never cleared, so a slot not written since arming holds
an earlier record.

Arm, clear and disarm
---------------------

A lane is idle after a core reset. ``CTRL.arm`` is a level, and ``CTRL`` reads back the bit last
written. Writing 1 while idle arms the lane in this order:

1. In the cycle after the write the lane clears the FIFO state (the read pointer set to the
   synchronized write pointer, expected sequence number 0), the hysteresis, the quiet count, the
   loop, the history, the counters, ``ts_valid`` and ``STATUS.tie_clipped``, and releases the ring
   freeze with ``ring_wptr = 0``.
2. CLEAR writes zero to the 128 pattern table entries, one a cycle for 128 cycles, with the core and
   macro clock gates open. ``STATUS.clearing`` is 1 meanwhile. The writes pass through the same
   forwarding stages as the edges' updates.
3. After CLEAR the run request rises and is synchronized into ``adc_clk``. The first word written is
   word 0.

Timestamps are valid from the first start strobe after arming, or from a strobe still pending when
the lane arms.

Writing 0 disarms the lane by draining it. The ADC side stops writing at a word boundary and reports
the stop back to the core. The drain ends in the first cycle in which the ADC side has stopped, the
FIFO, detection, dividers and edge queue are empty, the loop, pattern statistics and ring stages are
idle, the mark queue is empty and no register read of the table or ring is pending.
``STATUS.draining`` is 1 until then. The lane then sets ``STATUS.idle``, and its core and macro
clock gates close in the next cycle. A lane that holds an arming write keeps its macro gates open
through that one idle cycle and starts CLEAR after it, and the FIFO and loop state clear in
CLEAR's first cycle, in which the core gate is open again. A drain ends only when the mark queue has emptied into the
merger, so a stream held by ``mark_tready`` delays it.

``STATUS.armed`` is the arm bit while the lane is not draining. The other writes act as follows:

- Writing 1 while the lane drains takes effect when the drain ends, and the lane arms as above.
  ``STATUS.armed`` reads 0 until then. Writing 0 before then cancels it.
- Writing 0 during CLEAR lets all 128 writes finish. The lane then drains, which ends at once because
  the ADC side never started, and goes idle.
- Writing 1 while armed or clearing, and 0 while idle, has no effect.

The lane's core clock gate is open while the lane is clearing, armed or draining, while its mark
queue holds a mark, while a table or ring read is pending, in the cycle of a ``RING_CTRL.release``
write, while the core domain's reset is active and for one cycle as the lane's ADC reset-active
term, synchronized into ``core_clk``, rises. The pattern table's gate (``pt_clk_en``) is open
while the lane is clearing, armed or draining, while a table read is pending, while the core
reset is active and, from release 1.3, while the lane is idle with its ``CTRL`` arm bit 1, which is
the one cycle between an arming write (or the end of a drain that held one) and the first cycle of
CLEAR. The edge ring's gate (``ring_clk_en``) follows the same rule with ring reads. A
read on an idle lane thus opens the core gate and its macro's gate and is issued at once. The
configuration registers, the register path, the timebase register and the synchronizers are never
gated. ``mark_active`` is high while the lane is clearing, armed or draining.

Register access in the lane
---------------------------

The top reaches each lane's registers, pattern table and edge ring over the lane's ``cfg_*`` bus,
one access at a time. A request in a cycle in which the lane's core reset is active is ignored, and
``cfg_ack`` is held low by the reset.

A 64-bit entry is read as two 32-bit words. Reading the low word of a table entry or a ring slot
returns bits 31:0 and copies bits 63:32 into a snapshot register, one for the table and one for the
ring. Reading any high-word address of that memory returns its snapshot, whatever the index, so both
halves of one entry always come from the same value. The snapshots are 0 after a core reset and are
not cleared by arming. Writes to the table and ring addresses are acknowledged and ignored.

A table read shares the table's read port with the edges. The read takes the read slot in the first
cycle in which no edge is in the loop's output stage, and returns the entry with the update of every
edge that the loop took before that cycle and of none after it, through the same forwarding path as
an edge. While the lane is armed or draining it counts the cycles it waits. At full load at least
13% of cycles are free, so the wait is normally a few cycles. In the 17th waiting cycle the lane
holds the edge queue's output for one cycle, and the read takes the slot in the next cycle. The read
therefore takes its slot at most 18 cycles after ``cfg_req``, and ``cfg_ack`` follows four cycles
after the slot, at most 22 cycles after ``cfg_req``. A register read costs the loop at most one
cycle however busy the input is. On an idle lane the read is issued at once.

During CLEAR a table read does not wait for a slot and does not count. It waits until CLEAR ends, at
most 128 cycles, and then follows the rule above. Since the CLEAR writes pass through the forwarding
stages, a read right after CLEAR returns zero.

Ring reads use the ring's read port, which the edges never use, so they are never held.


Top function
============

Timebase
--------

``timebase_start`` and ``timebase_epoch`` are registered at the west edge and again in one stage at
the die's centre, which drives every lane's ``timebase_*`` ports, so every lane sees a strobe in the
same cycle. The west stage runs on the free clock, its epoch register behind a gate of its own that
``timebase_start`` opens. The centre stage is behind the top's branch gate, which
``timebase_start`` wakes in time for it (see `Branch gate`_).

Register port
-------------

The register port is a four-phase request and acknowledge handshake, asynchronous to every clock of
the block. ``reg_req`` is synchronized into ``core_clk`` by two registers on the free clock. The port's state
behind the branch gate is its record of the request: an access starts in a cycle in which the port
is idle, the synchronized request is 1, the core domain's reset-active term is low and the branch
enable's register is 1, and the port stays in its acknowledge state until the synchronized request
is 0. The reset returns the port to idle, so a ``reg_req`` that is high when the term falls is taken
as a new request and served once. An access cut short by a reset is thus repeated if ``reg_req`` is
still high. With the branch closed, the first cycle of the synchronized request wakes it and the
access starts one cycle later.

``reg_addr[15]`` selects the lanes or the global registers. With bit 15 at 0, ``reg_addr[14:12]``
selects a lane and ``reg_addr[11:0]`` is the offset on its ``cfg_*`` bus. With bit 15 at 1 the
global registers are reached at offset ``reg_addr[11:0]``, so they repeat for ``reg_addr[15:12]``
from 8 to 15. Address bits 1:0 are ignored. ``reg_rdata`` is loaded one core cycle before ``reg_ack``
rises, with 0 for a write, and holds until the next access loads it. ``reg_ack`` falls on the third
core edge after ``reg_req`` falls, two for the synchronizer and one for the port. The handshake is
given in *Yadkin-TIE interface*, section Register port.

Mark merger
-----------

The merger gives one lane a grant each cycle, in a registered one-hot ``mark_ready``, round robin
starting after the lane granted last. The lane's head leaves on ``mark_valid`` and ``mark_ready``,
and the merger prefixes the lane number to the lane's 61 bits. The beat goes through a register
stage and falling-edge registers into the active mark list at its fill index.

Grants stop when the fill of the active list plus a grant in flight would exceed 128, in a cycle of
hand-over, while the stream side holds both lists and, after a core reset, until the stream side has
returned every list (see `Core reset alone`_). ``MARK_STATUS`` bit 2 (merger stalled) is 1 in the last
two cases. A list is handed over in a cycle in which its fill is 128, or its fill is above 0,
``MARK_CTRL`` gives a timeout T above 0, T or more cycles have passed since its last beat, and no
grant is outstanding. A list that stops filling is thus handed over about T + 1 cycles after its last
beat. With ``mark_tready`` high, its first beat transfers on a rising edge of ``mem_clk``
T + 25 + ceil(F / 2) to T + 33 + ceil(F / 2) core cycles after the ``adc_clk`` edge that captures
the ADC word of its last mark (T + 29 to T + 37 at F = 8), at the nominal clocks and with the stream
side idle. A timeout of 0 hands a list over only when full.

Mark list hand-over
-------------------

The two mark lists pass between the clocks by two pointers, each a two-bit Gray count, synchronized
into the other domain by two registers:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Pointer
     - Written on
     - Meaning
   * - hand pointer h
     - ``core_clk``
     - lists handed to the stream side. The list being filled is h mod 2 (0 for list A, 1 for B).
   * - return pointer r
     - ``mem_clk``
     - lists returned to the core

A list is with the stream side while the core sees ``h - r`` above 0, and both are while it is 2.
Each list has a count register on the core side and a dropped flag on the memory side, and neither
crosses through a synchronizer. A list's count is written on the core edge on which h steps past the
list, and is not written again until the list has come back and been filled. The stream side reads
it only after it has seen h move. A dropped flag is written on the memory edge on which r steps past
its list, and the core reads it only after it has seen r move.

A hand-over runs as follows, counted in core cycles from the cycle k in which the merger decides it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Action
   * - k
     - no grant is given. At the end of k the list's count register takes its fill, h steps, the
       fill and the timeout count are cleared and ``LISTS_SENT`` counts one.
   * - k + 1
     - the merger fills the other list if the core owns it, and stalls otherwise
   * - about 2 ``mem_clk`` edges later
     - the stream side sees h ahead of r. When it is idle it copies the list number (r mod 2) and
       that list's count.
   * - one beat per ``mem_clk`` cycle at full ready
     - the stream reads the list from its macro in order and offers the beats on ``mark_tdata``.
       ``mark_tdata`` and ``mark_tlast`` hold while ``mark_tvalid`` is 1 and ``mark_tready`` is 0.
   * - the ``mark_tlast`` transfer
     - r steps and the list's dropped flag is cleared
   * - about 2 core edges later
     - the core sees r, takes the return one step a cycle, and may fill the list again

Lists are sent in the order they were handed over. While the stream side holds both lists the lanes'
mark queues fill and further marks are dropped and counted in the lanes. Edges are never lost to a
full mark path.

The merger's clock gate is open while any lane's ``mark_valid`` or ``mark_active`` is high, while a
grant is outstanding, the active list is not empty, a list is with the stream side or a return is
being taken, until the stream side has returned every list after a core reset, and while the core
reset is active. Each mark list's write-side gate opens for a beat written to it and during the core
reset. The stream side's gate is open while a list is pending or being discarded and while the
memory or core reset-active term is seen. With a timeout of 0 a partly filled list keeps the merger's
gate open until it fills, so a disarmed block should run with a timeout above 0.


Resets
======

Each clock domain has its own active-low reset input. Assertion is asynchronous. Release passes
through a two-stage synchronizer in the domain that it releases. Every other flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Reset input
     - Level
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - top and every lane
     - ``core_clk``
     - 64 ns (57.6 cycles)
   * - ``adc_rst_n0`` to ``adc_rst_n7``
     - top, lane n's ``adc_rst_n``
     - ``adc_clk<n>``
     - 64 ns (25 cycles)
   * - ``mem_rst_n``
     - top
     - ``mem_clk``
     - 64 ns (32 cycles)

A domain's reset-active term is its synchronized reset, held for eight cycles of that domain after
release. Every clock gate's enable includes the term, so synchronous resets act even behind a gate
that is otherwise closed, and pipelines without reset flush while the gate stays open. The term also
crosses, synchronized, to the other side of every crossing that the domain touches, and the other
side treats it as described below. ``reg_ack``, ``mark_tvalid`` and each lane's ``mark_valid`` are
held low by their domain's term, so no port accepts a transfer while the logic behind it is in
reset.

Minimum reset length
--------------------

Every reset input, alone or together with others, must be held low for at least 64 ns. The length
covers the following chain, taken one step after another at the slowest clock (``adc_clk``,
2.56 ns), which bounds any overlap between the steps:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Step
     - Cycles
     - Time
   * - the clock gate passes its first edge after the term rises
     - 1
     - 2.56 ns
   * - the eight-cycle flush of pipelines without reset
     - 8
     - 20.48 ns
   * - the term crosses a two-stage synchronizer to the other side
     - 3
     - 7.68 ns
   * - the other side's gate opens and its first edge acts
     - 2
     - 5.12 ns
   * - the handshake returns to idle (FIFO pointers or list pointers, one crossing each way,
       ``adc_clk`` and ``core_clk``)
     - 3 + 3
     - 11.01 ns
   * - total
     -
     - 46.85 ns

64 ns is 25 cycles of the slowest clock and leaves 17 ns for the input's own path and phase. At
the longest ADC period, 3.0 ns, the chain takes 54.3 ns, and 64 ns (21 cycles) leaves 9.7 ns.
Finishing a stream packet after a core reset is not part of it, since the stream side does that on
its own after the reset is released (see `Core reset alone`_).

Core reset alone
----------------

``core_rst_n`` resets the ``core_clk`` registers of the top and of all eight lanes:

- Every lane is disarmed and idle, its registers return to their reset values and its counters,
  snapshots, timebase register, ``strobe_pending``, ``ts_valid``, ring freeze and ``ring_wptr`` are
  cleared. Pattern tables and edge rings keep their contents. Edges in the pipeline when the reset
  comes may or may not reach the table and the ring. The next arming clears the tables.
- ``cfg_ack`` and ``mark_valid`` are held low and ``cfg_req`` is ignored while the lane's core
  reset-active term is high.
- Each lane's ADC side sees the core reset-active term synchronized. It writes nothing, clears its
  write pointer and sequence counter, and keeps its clock gate open until the pointer has cleared.
  Both FIFO pointers restart together after both sides are out of reset.
- The mark queues, the merger's fill, grant and beat stage and the global counters are cleared, and
  marks in them are lost uncounted. The hand pointer h and the list count registers are not reset.
- ``reg_ack`` is low during the reset. A register access in progress is abandoned and is served again
  if ``reg_req`` is still high when the reset ends (see `Register port`_).

The stream side sees the core reset-active term synchronized and sets its discard state. It starts
no new list and finishes the list that it is sending through ``mark_tlast`` with its own copy of the
count. It then steps r past every list still waiting without sending or counting it. Discard clears
once the core reset has ended, the stream side is idle and r has reached h. After its reset the core
fills no list until it sees discard low (synchronized) and r equal to h. Without a list in
progress that round trip takes about 13 ns, within the 64 ns minimum reset. A list in progress holds
the merger, with ``MARK_STATUS`` bit 2 set, until ``mark_tready`` has taken its last beat.

ADC reset alone
---------------

``adc_rst_n<n>`` resets lane n's capture register, FIFO write side, sequence counter and run
synchronizer:

- The ADC write pointer freezes on the first ``adc_clk`` edge of the ADC reset-active term and clears
  from the second, so the core side sees the reset before the pointer moves.
- The core side of lane n sees the term synchronized and holds the FIFO empty with its read pointer
  at 0. Words already past detection finish normally. Once detection is empty the core resets the
  expected sequence number to 0, makes the hysteresis unknown with a restart pending, clears the
  quiet count and ``ts_valid``. No stale, duplicated or phantom word is read.
- If the lane is armed, it stays armed. The word counters carry on without counting the words lost
  during the reset, and writing resumes with sequence number 0. The next edge is a restart edge, and
  timestamps are valid again from the next start strobe.
- If the lane drains, the ADC side counts as stopped and the drain completes.
- If the lane is idle, the term opens its core clock gate for one cycle as it rises, so the core
  side clears as above. No word is read, then or after the next arming, and the counters and
  ``STATUS`` keep their values apart from ``ts_valid``. A reset held for long leaves the gate
  closed after that cycle.

Memory-clock reset alone
------------------------

``mem_rst_n`` resets the stream side:

- ``mark_tvalid`` drops at the asynchronous assertion and stays low during the reset, so a packet in
  progress ends without ``mark_tlast``. The receiver is expected to be reset with it.
- The stream state clears. During the reset r steps over every list that is with the stream side,
  one a ``mem_clk`` cycle and at most two, and sets each one's dropped flag.
- The core counts each returned list with its flag set in ``LISTS_DROPPED``, and adds the list's
  whole count to the global ``MARKS_DROPPED``, beats already streamed included.
- h is not touched. A hand-over in flight when the reset comes is either dropped and counted or sent
  after the reset. No list is sent twice and no beat is offered during the reset.
- The merger continues into a list that the core owns.

Resets together
---------------

With the core and memory resets together, the core sets h to 0 while it is in reset and sees both
the memory reset-active term and discard, and the stream side sets r to the synchronized h. Nothing
is counted. Any combination of resets, each at its minimum length, returns every crossing it touches
to idle. With all resets together the block comes up disarmed and idle, both lists empty with the
core, and every control output defined, even when every lane was disarmed and every gate closed
before the reset.


Beyond the limits
=================

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Condition
     - What happens
     - Seen as
   * - three or four crossings in a word
     - the word takes a second detection cycle and holds back the next FIFO read, no edge is lost
     - nothing
   * - more than four crossings in a word
     - crossings after the fourth are dropped, the hysteresis follows every sample and the next run
       length spans the dropped crossings
     - ``DROPPED_CROSSINGS``
   * - run longer than 31 unit intervals
     - long run, TIE not valid, P set to the edge, history filled with the old level, no table
       update
     - ``LONG_RUN_COUNT``, edge record with ``tie_valid`` 0
   * - 1,024 or more crossing-free words between two crossings
     - the later crossing is a restart edge, TIE not valid, history count cleared
     - edge record with ``tie_valid`` 0
   * - more edges than the loop takes (above 2.304 a word)
     - the edge queue fills, then the FIFO. Words arriving at a full FIFO are lost, the timestamp is
       corrected from the sequence number and the hysteresis and loop restart
     - ``LOST_WORDS``
   * - full edge queue
     - the detector stops reading the FIFO, no edge is lost in the queue
     - nothing until the FIFO fills
   * - full mark queue
     - the mark is dropped, the ring still freezes on it
     - lane ``MARKS_DROPPED``
   * - both mark lists with the stream
     - the merger stalls, the mark queues fill and drop marks, edges go on
     - ``MARK_STATUS`` merger stalled
   * - TIE beyond 18 bits
     - TIE18 saturates, the mark check uses the saturated value
     - edge record
   * - scaled TIE beyond 10 bits
     - tie10 saturates
     - ``CLIPPED_COUNT``, ``STATUS.tie_clipped``
   * - pattern count at 4,095
     - the entry is frozen, with no update and no DDJ check on that pattern until the next arming
     - count field reads 4,095
   * - unit interval update out of range
     - U is clamped to 0x020000 to 0xFFFFFF (2 to 256 samples)
     - nothing
   * - a counter at 0xFFFFFFFF
     - the counter stays at its maximum
     - counter reads 0xFFFFFFFF
   * - word count at 2^48
     - ``word_report`` and T wrap
     - timestamps

The accumulation window of a pattern entry is 4,095 edges. A PRBS7 signal at full load
(781 M edges/s) puts one edge in 64 on each pattern, so every entry freezes after about 0.34 ms.
Because the fields cannot overflow before the count reaches 4,095 (see `Accumulator widths`_), the
entry freezes as a whole and a frozen entry causes no DDJ mark.


Floorplan
=========

Lane
----

The outline is derived from the synthesized lane. Its cells, with every flip-flop counted as its
scan twin, take 5,036 um2 (about 32,600 cells at F = 8). At 58% starting utilization that needs a
core of 8,680 um2, and a 1:2 outline (width to height) with a 1.08 um margin all round gives a core
of 65.34 x 132.84 um in whole sites and rows, and a lane of 67.5 x 135.0 um. The plan's 26,000 cells
would have given 54 x 108 um.

The capture registers and the FIFO write side sit along the south edge next to the ADC pins. The
detection, interpolation and edge queue sit in the middle. The tracking loop, the pattern logic and
the ring logic sit near the north edge under the pins that face the macros.

The south edge carries ``adc_clk``, ``adc_rst_n`` and ``adc_data``, spread evenly along it, with
the low half of ``adc_data`` to the west, then ``adc_rst_n`` and ``adc_clk`` at the centre, then the
high half. Every other pin is on the north edge. Pins on both edges alternate between M3 and M5.
From west to east the north pins are grouped as follows: ``timebase_*``, ``cfg_*``, ``pt_*`` under
the pattern table, then ``pt_clk_en``, ``core_clk``, ``core_rst_n`` and ``ring_clk_en`` at the
centre, ``ring_*`` under the edge ring, ``mark_*``, and the scan and test pins at the east end.

Top
---

The die follows from the lane's outline and is 620.0 x 196.8 um with the lane above. From south to
north it holds:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Band
     - Height
     - Contents
   * - south strip
     - 6 um
     - ADC input buffers and each ADC clock's scan multiplexer, under its lane
   * - lanes
     - 135 um
     - ``u_lane0`` to ``u_lane7`` in channel order, west to east, in R0, 10 um apart
   * - gap
     - 8 um
     - the ``core_clk`` trunk and the fan-out between lanes and macros
   * - macro band
     - 33.6 um
     - each lane's pattern table and edge ring, and the two mark lists at the centre
   * - north strip
     - 14 um
     - merger, stream side, register port, clock and reset control

The eight lanes take 8 x 67.5 um plus seven 10 um channels, 610 um, which leaves 5 um at each side.
Lane n's west edge is at 5 + 77.5n um, and its south edge 6 um above the die's. The channels between
lanes are 10 um wide, within the limit of 12 um.

The 128x64 macro is 8.36 x 33.6 um and the 64x64 macro 8.36 x 28.0 um, both with their pins on M4
along the west edge in R0. Above lane n, the pattern table in MY (pins east) and the edge ring in R0
(pins west) face each other across a 14 um channel centred on the lane's centre line at
38.75 + 77.5n um. Both stand on the band's south edge. The pair spans 30.7 um, inside the lane's
width, and each macro's nets fall almost straight down to the lane pins below its half. The two mark
lists stand between the pairs of lanes 3 and 4, list A in MY (pins east) and list B in R0 (pins
west), facing each other across a 12 um channel that lies over the channel between those lanes, on
the die's centre line. Each stands 9 um from the neighbouring pair. Their pins face the stream logic in the north
strip and the ``mark_*`` pins at the north edge's centre. The merger, register port and clock control
fill the band's free space and the north strip.

The die's size is set by the lanes, the macro band and the pins, not by the top's own cells. The
first synthesis of the top gave 3,471 cells (769 flip-flops) against the 16,000 planned, a small
part of the 44,500 um2 outside lanes and macros.

All positions are nominal. The floorplan script snaps each origin to the track grid of the layers
that carry the pins at that edge.

Pins against edges
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Edge
     - Length
     - Pins
     - Check
   * - lane north
     - 67.5 um
     - 492
     - spread evenly over the edge less 0.5 um at each end, about one pin every 0.135 um, each
       on a track of its layer
   * - lane south
     - 67.5 um
     - 98
     - about one pin every 0.7 um
   * - top south
     - 620 um
     - 784
     - 98 under each lane, at the lane's own pin positions
   * - top north
     - 620 um
     - 165
     - stream, register port, clocks, resets and test, gathered at the centre
   * - top west
     - 197 um
     - 49
     - timebase

The lane's north count is 145 for the pattern table port and its gate enable, 143 for the ring, 64
for the mark port, 79 for the configuration bus, 49 for the timebase, 10 for test and 2 for the core
clock and reset.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Signals
     - Power
   * - lane
     - M1 to M5 (M1 and M2 follow-pin rails)
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, top pins on M5 (north and south) and M4 (west)
     - M1 and M2 rails, M7 straps to the lanes' M6 and the macros' M4 supplies, M8 and M9 mesh

Power grid and IR budget
------------------------

The requirements put the supply on M8 and M9, and the top's mesh there spreads it from the bumps
over the die. The layers below carry only the connections from that mesh down to the cells: the
lane's M5 and M6 straps, the top's M7 straps over its rows and lanes, and each memory's own M5 to
M7 straps. The lane's signals stay on M1 to M5 and the top's on M1 to M7. Each level's grid is
built from its power grid script with the following straps. A pitch is the distance between two
straps of one rail, and each VDD strap has its VSS strap beside it at the spacing given.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 10 44

   * - Level, region
     - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - lane
     - M1, M2
     - 0.018
     -
     - 0.54
     - follow-pin rails under every row
   * - lane
     - M5
     - 0.12
     - 0.072
     - 5.4
     - straps across the rails, 12 a rail
   * - lane
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 25 straps a rail across the lane's width, which are its supply pins
   * - top
     - M1, M2
     - 0.018
     -
     - 0.54
     - follow-pin rails under the top's rows
   * - top
     - M7
     - 0.544
     - 0.544
     - 5.4
     - over the whole die, the rails' way up to M8. Over each lane, 13 straps a rail meet its M6
       pins.
   * - top
     - M8
     - 2.0
     - 1.6
     - 8.4
     - mesh, at the layer's widest strap
   * - top
     - M9
     - 1.6
     - 1.6
     - 8.333
     - mesh under the bumps, every sixth strap of a rail under a bump column
   * - top, over each memory
     - M5
     - 0.12
     - 0.072
     - 1.8
     - onto the macro's M4 supply bars, 4 or 5 a rail
   * - top, over each memory
     - M6
     - 0.288
     - 0.096
     - 2.7
     - 10 to 13 a rail
   * - top, over each memory
     - M7
     - 0.544
     - 0.544
     - 2.4
     - 3 or 4 a rail across the macro's 8.36 um, up to the three or four M8 straps a rail that
       cross it

The routed top (route 10) joins each lane's M6 pins to the M7 straps above them through 1,800 to
1,875 cuts a rail. A memory takes 180 to 440 cuts a rail from its M4 bars to M5, 96 to 130 from
M5 to M6 and 180 to 312 from M6 to M7. The M6 to M7 cuts of the rail stacks stand 80 nm apart and
those over the lanes and memories 340 nm by 80 nm, as the rule deck wants.

The static drop is analysed at TT with the supply at 0.7 V and the power of the workload run. The
limit of 3% per rail (21.0 mV) is divided between the levels, because their drops add. The lane
may drop 1% (7.0 mV) from its M6 supply pins to any cell. The top may drop 2% (14.0 mV) from its
supply sources to any lane pin, macro pin or top cell. The supply sources model the chip's bump
array, each rail's bumps 50 um apart with 16 um pads, the two rails' grids offset by 25 um in both
directions. Each memory draws the power of its timing view on the workload plus the figure given for
IR analysis, 3 mW for a 128x64 macro and 2 mW for a 64x64 macro. Since the memories' views are
typical only, the memory currents and the top's drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load at TT, 0.7 V
     - Count
     - Power each
     - Current a rail, each
   * - lane
     - 8
     - 12.69 mW
     - 18.1 mA
   * - pattern table (5.0 mW on the workload and 3 mW)
     - 8
     - 8.0 mW
     - 11.4 mA
   * - edge ring (5.0 mW on the workload and 2 mW)
     - 8
     - 7.0 mW
     - 10.0 mA
   * - mark list (0.1 mW on the workload and 3 mW)
     - 2
     - 3.1 mW
     - 4.5 mA
   * - top's own cells
     - 1
     - 3.0 mW
     - 4.3 mA
   * - top in all
     -
     - 230.0 mW
     - 328.6 mA

The sign-off runs measured these drops:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Lane, limit 7.0 mV
     - Top, limit 14.0 mV
     - Sum, limit 21.0 mV
   * - VDD
     - 1.58 mV (0.23%)
     - 8.91 mV (1.27%), at ``u_edge_ring3``
     - 10.5 mV (1.50%)
   * - VSS
     - 1.79 mV (0.26%)
     - 11.5 mV (1.65%), at ``u_edge_ring4``
     - 13.3 mV (1.90%)

The sum adds each level's worst point, whether or not they lie together. VSS drops more than VDD
at the top because the bump array leaves 36 VSS bumps on the die against 52 VDD bumps: its fourth
VSS row would stand past the north edge, so the edge rings lie about 30 um from the nearest VSS
row while a VDD row passes over them.

Clocking
========

Clock trees
-----------

``core_clk`` enters at the north edge's centre and runs as a balanced trunk along the gap above the
lanes to each lane's ``core_clk`` pin, each macro's clock gate and the top's flip-flops. The top's
sinks are delayed to meet the lanes' internal insertion, which the top reads from timing views of
the routed lane written without a driving cell. Each ``adc_clk<n>`` enters under lane n, passes its
input buffer and scan multiplexer in the south strip and enters the lane at its south edge, where one
balanced tree serves the capture register and the FIFO write side. ``mem_clk`` enters at the north
edge next to the stream logic. Clock buffers are LVT.

.. list-table::
   :header-rows: 1
   :widths: 28 26 22 24

   * - Figure at SS
     - Top
     - Lane
     - Limit
   * - ``core_clk`` insertion
     - 300 ps
     - 250 ps
     - 600 ps through the hierarchy
   * - ``adc_clk`` insertion
     - 110 ps (buffer, multiplexer, wire)
     - 220 ps
     - 350 ps
   * - ``core_clk`` skew
     - lane pins within 20 ps, macros and top flip-flops within 15 ps of the lanes' mean register
       arrival
     - 50 ps
     - 100 ps through the hierarchy
   * - ``adc_clk`` skew
     - one path per lane
     - 60 ps
     - 80 ps

The ``core_clk`` insertion adds to 550 ps, 50 ps under the limit. The ``adc_clk`` insertion adds to
330 ps, 20 ps under the limit. The first estimate of the top's part (driving cell 28 ps, port buffer
31 to 48 ps, scan multiplexer 30 to 50 ps) was 89 to 126 ps and wire, more than the 110 ps budget.
The 110 ps holds with the cells as built, an LVT BUFx16f port buffer and an AO22x2 multiplexer,
which bring each ADC clock to its lane pin in 54 to 67 ps at SS (31 to 37 ps at FF). Through both
levels the ADC insertion is 233.8 ps at SS.

Two lane registers in different lanes differ by at most 50 + 20 = 70 ps of ``core_clk`` skew. A macro
or top flip-flop lies within 15 ps of the lanes' mean, so at most 15 + 25 + 10 = 50 ps from any lane
register. The remaining 30 ps covers the difference between the lane's timing view and the routed
lane, and the trunk's shift between SS and FF. Each ADC domain lives in one lane, so its skew is the
lane's 60 ps.

The top's shares are a guide for its tree, not a limit. As built at SS (route 10) the lanes'
``core_clk`` pins are clocked at 171 to 189 ps, their registers about 222 ps later, and the top's
472 registers at 373 to 450 ps with a mean of 407 ps, so the 15 ps share is not met. What must hold
is the timing of every path between registers and macros through both levels, and the limit of
100 ps over all sinks (66.7 ps at SS as built). Because every port budget on ``core_clk`` counts
from the mean clock arrival at the registers of its own level (see `Port timing margins`_), the
lane's own insertion, about 220 ps from its pins to its registers, enters no port budget.

Clock gates
-----------

Clock gates (ICG) stand next to each root. Each lane gates its core and ADC branches inside the lane
at its clock pins. The top gates its own ``core_clk`` sinks behind the branch gate's nine copies
(see `Branch gate`_), and below them each macro's clock (both ports) at the macro's clock pins and
the merger. The stream side has its own gate on ``mem_clk``. The enables are given in `Arm, clear and disarm`_ and
`Mark list hand-over`_. The ADC gate's enable is the run request synchronized into
``adc_clk``, the ADC reset-active term or the core reset-active term synchronized into ``adc_clk``. The register path and the synchronizers that drive the
gates stay ungated.

Port timing margins
-------------------

The port budgets are listed in *Yadkin-TIE interface*, section Port timing. Every budget on
``core_clk`` or ``mem_clk`` counts from the mean clock arrival at the registers of the level that
owns the port, which the constraints take from the built tree: the lane's registers for a lane port
(about 222 ps after its ``core_clk`` pin at SS), the top's for a top port (407 ps after
``core_clk`` at SS). The top's registers and macro clocks are balanced to the lanes' registers, so
both sides of a lane port count from nearly the same instant. The ADC buses count from the clock at
the pin. The main margins at SS are these:

- ADC bus. Data from 150 to 1,150 ps after the clock at the pin is captured on the next rising edge,
  2,560 ps later, through at most 350 ps of clock insertion (233.8 ps as built). Setup keeps about
  1.0 ns after uncertainty, delay cells and the strip. Hold is met by delay cells in front of the
  capture register inside the lane.
- Timebase. 450 ps of input delay after the top's mean arrival against the 1,078 ps left after
  uncertainty. The west-edge registers are clocked at 391 to 456 ps at SS, up to 49 ps after that
  mean (38 ps at FF), which the data path must cover for hold (see `Hold budget`_). As built, setup
  keeps 61 ps at SS and hold 81 ps at FF.
- Mark stream. 1,000 ps of output delay against 1,940 ps after uncertainty. The receiver's 50 ps of
  hold is met by the ``mem_clk`` insertion alone.
- Macro pins. Addresses and write data leave on the falling edge and reach the macro half a period
  (555 ps) before its rising edge, which leaves about 300 ps of setup after the macro's 55 ps setup,
  wire and skew, and half a period of hold margin. Read data arrive 240 ps after the macro's clock
  and are registered on the next rising edge, which leaves about 870 ps for wire and setup.

Sizes and margins
=================

Cell estimate
-------------

The plan estimated 26,000 cells for a lane and 16,000 for the top's logic. The first full synthesis
gave the figures below, at F = 8 and the slow corner. The lane's area counts its flip-flops as
plain cells. With scan flip-flops it is 5,036 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Part
     - Cells, planned
     - Cells, synthesized
     - Area
   * - lane
     - 26,000
     - 32,567
     - 4,602 um2, 58% of the lane core with scan
   * - eight lanes
     - 208,000
     - 260,536
     - 36,816 um2
   * - top logic
     - 16,000
     - 3,471
     - not measured at synthesis. 1,560 um2 of standard cells routed.
   * - all
     - 224,000
     - 264,007
     -
   * - macros
     - 18
     - 18
     - 4,682 um2, 4% of the die

F was expected to move the lane's size most. At synthesis the lane stayed between 32,600 and 34,400
cells for every F from 8 to 12, because it is dominated by the loop's 31 multiples of U, the pattern
statistics and the configuration registers and counters. The lane is about 25% over the plan at
every F, so its outline and the die are larger than first planned.

Throughput and FIFO depth
-------------------------

A word lasts 2.56 ns, or 2.304 core cycles. At two edges a word every lane offers its loop
2 / 2.304 = 86.8% of the core cycles, which leaves 13.2%, or 0.304 free loop cycles a word. The
throughput run measures the busiest lane's loop load over at least 8,192 words with a stimulus of
two edges a word or slightly more on every lane (for example a unit interval just under four samples,
so the phase drifts) and must show 86.8% or a little above, with no edge lost. The workload run of
the testbench measured 87.01% with no edge lost.

A word with three or four crossings puts one or two edges more than the average into the queue. Of
the queue's D entries (see `Edge queue`_), 2 (4 + ceil(F / 2)) are held for the edges in flight and
four for the word in detection, so 12 edges of backlog remain at every F from 8 to 12. The loop
works them off at 0.304 edges a word. A word of four crossings adds 4 - 2.304 = 1.696 edges to the
backlog, so runs of r such words between runs of r empty words, two edges a word on average, lose
nothing for r up to 7 (11.9 edges). The FIFO must first cover its own pointer round trip. A written
word reaches the core side's synchronizer in at most three core cycles (1.3 words), and a read slot
returns to the ADC side in at most three ADC cycles plus a core cycle (3.4 words), 4.7 words in all.
The eight entries leave three words more to hold input while the detector waits for room in the
queue. A stimulus that offers more than 2.304 edges a word for long, such as a 1010 pattern at
1 Gb/s (2.56 edges a word), adds 0.256 edges a word to the backlog. The queue's 12 edges and the
three FIFO words (7.7 edges), 19.7 edges in all, then take at least 76 words to fill at every F.
Only after that are words lost and counted.

Pattern table round trip
------------------------

The read-update-write round trip is fixed at four core cycles (see `Pattern statistics`_), within the
limit of seven. Driving every macro input from falling-edge registers gives those pins half a period
of hold margin, so the macros' 50 ps hold needs no buffers.

Accumulator widths
------------------

A count of 4,095 edges with ``|tie10|`` at most 512 gives a sum within plus or minus 2,096,640,
inside the 22-bit signed range (2,097,152), and a sum of squares of at most 1,073,479,680, inside the
30-bit range (1,073,741,824). The fields therefore never overflow, and freezing the entry at 4,095
is the only limit that the table needs.

The loop time wraps every 65,536 samples (8,192 words, 21 us). The quiet rule restarts the loop
before two successive edges can be that far apart. The 48-bit word count wraps after about 8.3 days.
The edge record keeps T modulo 2^34, a span of 2^(34-F) samples (21 ms at F = 8), and the mark beat
keeps T in 2^-8 samples modulo 2^50 (about 1,400 s).

Hold budget
-----------

Hold buffers must stay under 8% of the standard-cell area in a lane and 10% at the top, counted
without taps, fill and macros. As routed for sign-off that is 439 um2 of the lane's 5,493 um2 and
156 um2 of the top's 1,560 um2. Six sources draw on that budget:

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Source
     - Treatment
     - Area
   * - ADC bus, 150 ps minimum
     - worst at SS, where the capture clock arrives up to 350 ps after the top's pin (233.8 ps as
       built). Delay cells stand inside the lane in front of the capture register, none in the
       top's strip.
     - lane, 731 cells, 57.8 um2 (1.1%) as built, against 384 cells planned
   * - lane pins facing macros
     - falling-edge launch, no buffers. Read data return 218 ps after the macro's clock.
     - none
   * - lane pins facing the top's registers
     - both sides count from their level's mean register arrival, and the top's registers are
       balanced to the lanes' mean, so hold covers only the skew between the levels
     - within the repair below
   * - timebase input, 0 ps minimum
     - the input counts from the top's mean register arrival, and the west-edge registers are
       clocked up to 49 ps after it at SS and 38 ps at FF. The repair pads the path.
     - top, 467 buffers, 40.9 um2 (2.6%) as built
   * - gated branches near roots
     - gates placed at the root and balanced by the tree builder
     - none
   * - scan across lanes and domains
     - half-period links at lane boundaries, DLLx1 lockup latches between rising-edge flip-flops of
       two trees, chains stitched inside clock-tree clusters. Paths between a lane's two trees are
       repaired over the shift window (see `Shift mode in a lane`_).
     - latches, and buffers within the repair below

As routed for sign-off, the lane holds 1,628 hold buffers and delay cells, 132.2 um2 or 2.41% of its
cell area, and the top 1,180 hold buffers, 98.6 um2 or 6.3%. The timebase input takes 41% of the
top's repair and keeps 81 ps of hold slack at FF, more than it needs.

Scan
====

Four chains run from ``scan_in[n]`` through lanes 0 to 7 in order, then through the top's own
flip-flops, to ``scan_out[n]``. The lane's scan ports stand in its RTL, with the outputs tied low, so
that its abstract and RTL agree. In each chain segment the falling-edge flip-flops come first, so a
segment ends on rising-edge flip-flops, and a rising-edge to falling-edge link is a half-period path
that needs no lockup. That covers every lane boundary. Where a chain passes between rising-edge
flip-flops of two clock trees (ADC to core inside a lane, lane to top, core to memory clock), a DLLx1
lockup latch stands in front of the receiving flip-flop. No lockup stands in front of a falling-edge
flip-flop. Stitching follows placement within each clock-tree cluster, and no chain ends on a
synchronizer's first stage. The paths between a lane's two trees in shift, and why each is safe,
are given in `Shift mode in a lane`_.


Spare cells
===========

From release 1.3 both levels carry spare cells, so that a change after routing can be made in the
metal and via layers alone. Spares stand in clusters. Each cluster holds what release 1.2's change
used (a buffer beside each tapped source, two- to five-input AND and OR terms, an XOR term, an AO21
and inverters) and what a register change of the register port's kind needs (two flip-flops and
their read and next-state terms):

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - Kind
     - Cell
     - Count
     - Use
   * - ``BUF``
     - BUFx2_ASAP7_75t_R
     - 2
     - a tap beside a source, or a repair buffer on a new net
   * - ``INV``
     - INVx2_ASAP7_75t_R
     - 2
     - a polarity, or a NOR from an OR
   * - ``NAND2``, ``NOR2``
     - NAND2x1, NOR2x1
     - 2 each
     - decode and enable terms
   * - ``AND2``, ``OR2``
     - AND2x2, OR2x2
     - 2 each
     - wider terms as trees with ``OR4``
   * - ``AO21``, ``OA21``
     - AO21x1, OA21x2
     - 1 each
     - a read-data multiplexer bit or a hold term
   * - ``XOR2``
     - XOR2x2_ASAP7_75t_R
     - 1
     - a compare or a toggle
   * - ``OR4``
     - OR4x1_ASAP7_75t_R
     - 1
     - a wake or status term of up to four inputs
   * - ``FF``
     - SDFHx1_ASAP7_75t_R
     - 2
     - a register bit, of the scan kind that the port's flip-flops become
   * - ``TIELO``
     - TIELOx1_ASAP7_75t_R
     - 1
     - holds every input of the cluster

A cluster takes 2.19 um2 of cells. Every input of its spares, the flip-flops' clock, data, scan
data and scan enable included, is held low by the cluster's tie cell, and every output is left
open. The gates, the tie cell and its net are dont_touch, so that no repair, resizing or buffering
takes them. The flip-flops are left free, because a dont_touch flip-flop stops the clock tree
builder. With their clock pins tied they are no clock sinks. Every spare is placed after global
placement, legalized with the other cells and then fixed, so that no later step moves it. Names
are ``SPARE_C``\ *nn*\ ``_``\ *kind*\ ``_``\ *i* for a spare, ``SPARE_C``\ *nn*\ ``_TIELO`` for
the tie cell and ``SPARE_C``\ *nn*\ ``_TIE`` for its net, with *nn* the cluster's number.

The spare flip-flops join no scan chain. In a chain they would have to be clocked, which makes
them sinks of the tree and adds their load and skew to every release that never uses them. A
change that uses one connects its clock to the nearest leaf net of its domain and its scan pins
to a neighbour in a chain where the change needs it scanned, and the change's record says which.

Reach sets the count. A later change takes its spares from the nearest cluster, so every point
that such a change can touch must lie within a short wire of a cluster centre (the mean of its
cells' centres), measured in a straight line:

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Level
     - Places
     - Clusters
     - Reach
     - Grid pitch
   * - ``tie_lane``
     - a grid of 4 columns and 9 rows over the core
     - 36
     - 15 um
     - 16.3 x 14.8 um
   * - ``tie_top``
     - a grid of 14 columns and 2 rows over the macro band and north strip above the lanes, one
       cluster 3 um above each lane's north pins, two in the south strip under each lane (at a
       quarter and three quarters of its width), and one at the register port's cells
     - 53
     - 30 um
     - 44.1 x 27.4 um

At the top, a grid point that falls on a macro moves to the nearest side of the macro. In the
lane the grid alone leaves every core point within about 11 um of a cluster centre. At the top
every point of the band and north strip lies within about 26 um, and every point of the south
strip, which holds the ADC clock multiplexers and the scan clock's strip buffers, within about
22 um. The channels between the lanes hold only the scan clock's trunk in the centre channel, and
their middle lies up to about 70 um from a cluster. The lane's spares stand in all eight copies
and serve only a change of the lane. A straight line is the measure because a change takes the
nearest cluster and routes its few new nets on free tracks. Measured along the axes the lane's
worst point is about 15.6 um away and the top's about 36 um, and a BUFx2 drives either length.
A register change of the port's kind can need more gates than one cluster holds, so it takes a
second cluster, which stands about 44 um away along the north strip.

Spares add about 1.4% to the lane's cell area (78.7 um2, about 0.9 points of utilization in the
frozen outline) and about 7.5% to the top's own cell area (115.9 um2 against about 1,550 um2), a
small share of the die. With every input low, a cluster leaks about 1.3 nW at TT (3.1 nW in its
worst input state), so the top's 53 clusters add at most 0.17 uW. The top's own cells drew 14.4%
of their full-load power when idle in releases 1.1 and 1.2, and the 15% limit left about 22 uW of
room, so the spares take under 1% of it. Their leakage counts in both the idle and the full-load
figures.

Idle power
==========

A disarmed lane stops its core and ADC branches and its macros' clocks. The top stops its own
branch of ``core_clk`` once no lane is armed, clearing or draining, every mark queue and both lists
are empty and no register access is under way, and it stops the stream side once no list is pending.
What still toggles is the ``core_clk`` tree up to the lanes' pins and the branch gates, the eight
ADC clocks' port buffers, multiplexers and the buffers on the lanes' ``adc_clk`` pins, the ``mem_clk`` tree up to the stream side's gate, the
synchronizers, the timebase's west start register, the branch enable's registers and leakage. An ADC keeps converting while its lane is disarmed, so
its data path toggles too: the top's wires from the ``adc_data`` pins to the lane's pins, which the
ADC drives and which carry no cell of the top, and in the lane the input buffers and hold delay
cells in front of the capture registers, whose clock is stopped. With the channels disarmed and the
clocks running at their sources, standard-cell power must be at most 15% of full-load power at each level,
and for the top's own cells. RVT is the default threshold voltage, with LVT and SLVT only where
timing needs them, and SLVT at most 28% of the cells at each level.

Branch gate
-----------

The top's own ``core_clk`` sinks sit behind one branch gate, built as nine copies of one ICG on one
enable. The centre copy clocks the register port's state, address and data registers, the
timebase's centre stage, the merger's gate and the two mark lists' write-side gates. Each lane's
copy clocks that lane's pattern-table and edge-ring gates. The following stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Sink
     - Reason
   * - the lanes' ``core_clk`` pins
     - each lane gates its own branches, and its register slave and idle logic must run
   * - the reset synchronizer and reset hold of ``core_clk``
     - they make the reset-active term that opens the branch
   * - the request synchronizer of the register port
     - it sees ``reg_req`` while the branch is closed
   * - the merger's synchronizers of r, discard and the memory reset-active term
     - they see the stream side while the branch is closed
   * - the timebase's west stage
     - it takes ``timebase_start`` in the cycle in which the port gives it. Its epoch register
       has a gate of its own, opened by ``timebase_start``
   * - the branch enable's register
     - it wakes the branch

The enable is a register on the free clock that takes the OR of the wake terms, so that a term
seen in cycle n opens the branch for the edge that ends cycle n + 1. The gates' enable is that
register ORed with the core reset-active term, which asserts without a clock edge. The wake terms
are these. The register holds the enable one cycle after the last term falls, because a lane that is
armed again while it drains passes one idle cycle between its drain and its clear, in which it shows
no term.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Term
     - Covers
   * - core reset-active term
     - synchronous resets behind the branch, at once and for eight cycles after release
   * - synchronized ``reg_req``, or the port's state not idle
     - a register access from request to the port's return to idle, lane and global
   * - ``timebase_start``, the west stage's start, the centre stage's start
     - a new epoch on its way to the lanes
   * - any lane's ``mark_valid`` or ``mark_active``
     - a lane clearing, armed or draining, and any mark held in a lane's queue
   * - grants in flight, a beat on its way to a list, a non-empty active list
     - marks between the lanes and a mark list, and the hand-over timeout
   * - lists with the stream side (h - r above 0), r ahead of the core's return count, the wait
       after a core reset
     - a stream transfer in progress, its return, and every reset of one domain alone, whose
       effects reach the core through r, discard or the reset-active terms
   * - any lane's pattern-table or edge-ring gate enable
     - the lane's memory clocks, including table reads that finish after a disarm, and the idle
       cycle before a clear in which the lane's arm bit is already 1

Every register behind the branch changes only in a cycle whose wake terms were high in the cycle
before, except on two inputs that arrive from outside the branch without warning: a new
synchronized ``reg_req`` and a new value of r. Both are taken only while the enable's register is
1. With the branch closed, the first cycle of a request or a return wakes it and the port or merger
acts one cycle later than with the branch open. A start of ``timebase_start`` reaches the centre
stage in the same cycle either way, because the west stage and the enable's register take it on the
same edge. Arming a lane needs a register write, which keeps the branch open until the lane's
``mark_active`` has risen, so the lane's terms take over without a gap.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event while the branch is closed
     - First branch edge
     - Extra latency
   * - ``reg_req`` synchronized (cycle n)
     - end of cycle n + 1
     - 1 cycle
   * - r moves, synchronized (cycle n)
     - end of cycle n + 1
     - 1 cycle
   * - ``timebase_start`` (cycle n)
     - end of cycle n + 1
     - none
   * - ``core_rst_n`` asserted
     - next edge
     - none

The branch closes two cycles after the last wake term falls, so its last edge ends the cycle after
that. A register access keeps it open from its synchronized request until three cycles after the
port has returned to idle. With a hand-over timeout of 0 a partly filled list keeps the branch
open, as it keeps the merger's gate open, so a disarmed block should run with a timeout above 0. With the branch
closed, every register behind it holds its value. The RTL asserts in every simulation that in each
cycle with the gates' enable and ``scan_en`` low, the next state of every register behind the branch
equals its present state and no memory or merger gate enable is high.

In ``shift`` the copies are transparent through ``scan_en`` like every clock gate. In capture
(``test_mode`` 1, ``scan_en`` 0) the enable's two registers are ordinary scan flip-flops: the first
capture edge passes the branch if the shifted-in enable is 1, and later edges follow the captured
wake terms. ``test_mode`` holds the core reset synchronizer released, so the reset-active term
falls within eight cycles of the hold count.

Standby status
--------------

From release 1.2 the register port shows in ``MARK_STATUS`` bit 3 (``standby``) whether anything but
the register access itself keeps the branch open. The bit is the NOR of every wake term in the table
above except the register port's own, that is, of these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Term
     - Falls when
   * - core reset-active term
     - eight cycles after the core reset synchronizer releases
   * - ``timebase_start``, the west stage's start, the centre stage's start
     - the epoch has reached the lanes
   * - any lane's ``mark_valid`` or ``mark_active``
     - every lane is disarmed, its clear and drain are over and its mark queue is empty
   * - the merger's terms (grants in flight, a beat on its way to a list, a non-empty active list,
       lists with the stream side, a returned list not yet taken, the wait after a core reset)
     - every list is back with the core and empty, and the stream side's discard has cleared
   * - any lane's pattern-table or edge-ring gate enable
     - the last table or ring access of the lane has finished

The port samples the terms in the cycle in which it loads the read data of a global register, the
cycle after it took the address, and ``reg_rdata`` carries that sample. The bit is formed from the
terms themselves and not from the enable's register, so neither the port's own access nor the
enable's hold cycle shows in it. A read sampled in the cycle after the last term falls, while the
enable's register still holds the branch open, reads 1. A read sampled in the cycle in which the
last term is still high reads 0. A 1 means that no register behind the branch other than the port's
changes in the next cycle unless a new event arrives. Such events are a ``timebase_start``, a list
returned by the stream side and a register write that arms a lane. In release 1.2 a lane that held
an arming write while it drained showed no term in the one idle cycle between its drain and its
clear, so a read sampled in that cycle read 1 and the clear started in the next. From release 1.3
the lane's table and ring gate enables are high in every idle cycle in which its arm bit is 1, so
that cycle reads 0 like the drain before it and the clear after it. The procedure in *Yadkin-TIE
interface*, "Global registers", still writes 0 to every lane's ``CTRL`` before it polls, which
stops a lane from arming again; it is no longer needed for the bit to be right.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - ``standby``
   * - after every reset together, once the wait after the core reset has ended
     - 1. During the wait the register reads 0x00000004 (merger stalled, no standby); the wait
       ends when discard has cleared, about 7 to 9 ``core_clk`` cycles after the reset-active term
       falls at the nominal ``mem_clk``
   * - a lane clearing after an arming write (the first read after the write's acknowledge)
     - 0
   * - a lane armed
     - 0
   * - a lane draining after a disarm, or a mark held in a lane's queue
     - 0 until the drain ends, the queue is empty and the marks have reached a list
   * - a partly filled list, hand-over timeout above 0
     - 0 until the timeout hands the list over and the stream side returns it
   * - a partly filled list, hand-over timeout 0
     - 0 until the list is full or the timeout is changed, as the branch stays open too
   * - a list with the stream side, ``mark_tready`` low
     - 0 until the list's last beat and its return
   * - a ``timebase_start`` on its way to the lanes
     - 0 if the port samples in the strobe's cycle or the two cycles after it. Counted from the
       first cycle n in which the synchronized request is 1, a read returns 0 for a strobe in cycles
       n - 1 to n + 1 with the branch open and n - 1 to n + 2 with it closed, because a closed branch
       makes the port sample one cycle later unless a strobe in cycle n - 1 has opened it
   * - core reset alone
     - not readable while the reset-active term is high, since ``reg_ack`` stays low and the port
       takes no request. Then 0 (with bit 2 set) until the stream side's discard has cleared and its
       return pointer r equals the hand pointer h (see `Mark list hand-over`_), then 1 if nothing
       else is active
   * - memory-clock reset alone, no list with the stream side
     - unchanged (1 on an idle block)
   * - memory-clock reset alone with lists with the stream side
     - 0 until r has stepped over those lists and the core has taken each return, which happens
       during the reset, so the first read after the reset's end reads 1 if nothing else is active
   * - ADC reset alone of a disarmed, idle lane
     - unchanged (1 on an idle block)
   * - ADC reset alone of an armed or draining lane
     - 0, as for the lane's state without the reset
   * - a lane's CLEAR (``CTRL`` arm written 1 on an idle lane)
     - 0 from the first read after the write's acknowledge until the lane is disarmed and drained
   * - a draining lane holding an arming write
     - 0 while it drains, in the one idle cycle before its clear and through the clear (release
       1.2 read 1 in that idle cycle)

The bit adds no register. It is combinational logic from the terms to the read data register's
input, in the ``core_clk`` domain, timed as an ordinary path. The one exception is the assertion of
the core reset-active term, which comes without a clock edge like every synchronous reset behind
it. A read sampled in that cycle may load either value, but the port abandons the access and
``reg_ack`` stays low, and the next access loads the register again. In ``shift`` it does not take part in
a chain, and in capture it is captured like any read data bit. Equivalence compares it in
functional mode with the RTL of the release. Release 1.3 reads 0 in the idle cycle before a
re-armed lane's clear where release 1.2 read 1, and its ``ID`` keeps release 1.2's version, which
the verification environment reads, so software that must tell them apart uses the procedure in
*Yadkin-TIE interface*, "Global registers", which gives the same result on both.

Branch insertion delay
----------------------

The branch must not move the top's sinks away from the lanes' registers. The limits through both
levels are the specification's 100 ps of ``core_clk`` skew and 600 ps of insertion, where a sink's
latency is the late arrival of its active edge, the skew is the latest less the earliest latency
over every register and macro clock pin of both levels, and the insertion is the latest, each at SS
and at FF. The lanes' registers lie about 220 ps behind their pins at SS with about 35 ps of spread
inside a lane, and the pins are clocked within about 20 ps of one another, so the lanes alone
take about 55 ps. Each group of the top's sinks (the sinks below a copy, and a memory on a gate of
the free tree) must therefore keep its earliest and latest sink within about 20 ps of the lanes'
mean, at both corners, with the rest of the 100 ps left for the difference between the flow's
estimate and extraction.

Each copy adds its own delay, about 20 to 30 ps at SS for an LVT ICG with two gate loads, on top of
the memory gate and the macro's clock pin, so a copy's clock input taps the trunk about one buffer
level above the point at which the memory gate tapped it without the branch. A first layout with a
single gate next to the root reached lane 7's memory gates 120 to 135 ps late, because the tree
builder hung them on small buffers 300 um out from the gate.

The copies keep each memory gate's path short. Each lane's copy stands between that lane's two
memory gates, and each memory gate at its macro's clock pin. While the tree is built, the memory
gates leave the copies' outputs and the macros' clock pins leave their gates, so that the builder
sees a copy's clock input as a leaf. It delays each leaf to the lanes' registers with buffers on
the free clock, which would run while the branch is closed. Once the tree is built, each copy in
turn takes a tap of the free tree within 150 um, three levels below the root or lower and never
the net of a lane's pin, and a chain of LVT delay buffers below it (BUFx4f, with one BUFx2 to
trim), which stops with the branch; the lanes' copies are LVT ICGx2 and the centre copy ICGx4.
The tap and the chain's length are those that minimize the sum, over the lanes' registers and
every group of the top's sinks, of the squared distance of the group's mean arrival from the
lanes' registers' mean, at SS and at FF. A lane's registers are taken as its clock pin plus the
internal latency of the lane's timing view at that corner. The cost counts the lanes themselves,
so a copy that slows a lane's pin by loading its tap is charged for it. The free tree's buffers
left without a load are removed.

The registers that stay on the free clock are grouped into clusters whose registers lie less than
50 um apart in x, and each cluster takes a chain of LVT BUFx2 from a tap near it, chosen by the
same cost, whose last stage is the smallest of BUFx4f, BUFx6f, BUFx8 and BUFx12f that meets the
clock slew limit on the estimate (the largest where none does). The builder's buffer on each
functional clock port and on each lane's ``adc_clk`` pin drives one pin beside it and is a
BUFx4f.

In the closing run of release 1.1 (a clean checkout of a2d5aec) the tree reads as follows: the
project's clock skew check on the sign-off's extraction of both levels, the sign-off's clocks
check, and the enable register's worst setup path (from ``timebase_start``) timed on the top's
routed layout with the sign-off's SS extraction and the lane's slow timing view. The top's own
cells then draw 14.4% of their full-load power when idle.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` skew through both levels (limit 100 ps)
     - 67.7 ps
     -
     - 58.6 ps
   * - ``core_clk`` insertion through both levels (limit 600 ps)
     - 534.0 ps
     -
     - 334.4 ps
   * - shift window, ``adc_clk`` less ``core_clk`` at every lane, rising edge (limit 60 ps
       either way; -25.2 to +4.4 ps over both edges)
     - -25.2 to -2.0 ps
     - -14.8 to -0.1 ps
     - -10.2 to +2.0 ps
   * - clock slew, worst pin (limit 60 ps at TT)
     -
     - 38.5 ps
     -
   * - setup slack of the branch enable's register
     - +134.7 ps
     -
     -
