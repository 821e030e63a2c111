=========================
Yadkin-TIE design review
=========================

Before design work the plan was reviewed against the requirements: concrete cases were worked
through it at full load, at its limits, across resets and mode changes, and its area, pin, timing,
clock and power budgets were recomputed with the kit's figures. The first review showed twelve
faults. The plan was corrected, and six more faults of the corrected plan were found later
(findings 13 to 18). Each of these held, and each was fixed in the plan as given in
*Yadkin-TIE specification* and *Yadkin-TIE interface*. A later review of the as-built floorplan,
clock and power plans, given only the requirements and the specification, reported five faults
(findings 19 to 23). Each was checked against the constraints, the sign-off configurations and the
sign-off runs of both levels. Each held at least in part, mostly as a fault of the documents, which
were corrected. The fix column gives what did not hold and why. A review of the plan for the top's branch clock gate, given
only the requirements and the specification before the RTL was written, reported three serious
and two medium faults (findings 24 to 28). Each was checked against the RTL, its own testbench
and the trial layouts of the branch. The change of release 1.2 (``MARK_STATUS`` standby and the ID's
version) and the plan to make it as an engineering change on release 1.1's routed top were reviewed
in the same way, given only the requirements, the specification and the interface. Five faults
were reported (findings 29 to 33) and checked against the patched RTL, its testbenches and the
change's trial layout. Release 1.3's spare-cell plan and its fix of finding 29 were reviewed given
only the requirements, the specification and the interface, and five faults were reported
(findings 34 to 38). Each was checked against the RTL, the standby testbench and the placed
layouts with spares. Release 1.4's deeper edge queue, the ADC reset's term in the lane's core gate,
the stream outputs' hold repair and the unbuffered ADC buses were reviewed given the requirements
and the changed RTL, constraints and flow scripts, and three faults were reported (findings 39 to
41). Each was checked against the RTL, the benches and the trial layouts.

Bench runs are named by their ``+test=`` argument to the top-level testbench. The twelve runs
(``workload``, ``limits_marks``, ``crossings_runs``, ``saturation``, ``table_read``,
``arm_disarm``, ``overload``, ``reset_adc``, ``reset_core``, ``reset_mem``, and ``reset_all`` with
``+seed=1`` and ``+seed=2``) pass on the RTL. The four-state reset simulation, the floorplan and
scan check, the scan shift simulation on the final netlists, the hold-buffer area script on the
routed levels, the flat skew and insertion check on the final netlists of both levels and the
lane's sign-off timing in shift mode at FF have run and pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A table entry or ring slot is read on a disarmed lane. Its read path and macro clocks are
       gated, so ``reg_ack`` never rises and the register port hangs until a core reset.
     - high
     - Each macro's gate and the lane's read path open while a register access to that macro is
       pending, as well as while armed or draining.
     - ``+test=arm_disarm`` and ``+test=table_read`` read the table and ring in the first cycle
       after disarming and on the disarmed lane
   * - 2
     - Disarming in mid-traffic stops the gates at once. FIFO words, pipeline edges, table writes
       and queued marks freeze, and the next arming replays them with a stale word count and loop.
       A strobe while disarmed is missed.
     - high
     - Disarming drains the lane before the gates close. Arming clears the FIFO, hysteresis, loop
       and history. The merger and stream stay open while marks remain. The timebase register is
       ungated.
     - ``+test=arm_disarm`` disarms with marks and edges in flight, strobes while disarmed, arms
       while draining and re-arms, checked against the model
   * - 3
     - A signal at four samples a unit interval with jitter and a drifting phase puts three
       crossings into some words. Dropping the third loses edges and corrupts the next run length
       and seven patterns.
     - high
     - Two crossings are interpolated a cycle, and a word with three or four takes a second cycle.
       Only crossings after the fourth are dropped and counted.
     - ``+test=workload`` at full load on every lane (87.01% loop load, no edge lost) and
       ``+test=crossings_runs`` with one to eight crossings a word
   * - 4
     - With every lane disarmed at power-up the gated branches see no edge during reset, so
       synchronous resets never act and ``mark_tvalid`` is unknown after reset.
     - high
     - Every clock gate's enable includes its domain's reset-active term, held eight cycles after
       release. The minimum reset length covers it.
     - ``+test=reset_all +seed=1`` and ``+seed=2`` from a random state and from a disarmed one. The
       four-state half passes in the four-state reset simulation: no control output of the top
       or of any lane is unknown after a 64 ns reset, released together, staggered or in reverse
   * - 5
     - ``adc_rst_n2`` alone in mid-traffic resets only the write pointer. The core reads stale words,
       every later timestamp is shifted, and a false full then drops real words. A core reset alone
       mirrors it.
     - high
     - Each reset crosses to the other side of the FIFO, which holds it empty, and both pointers
       restart together.
     - ``+test=reset_adc`` and ``+test=reset_core``, each reset alone at 64 ns in mid-traffic,
       the assertion swept over the cycles of a FIFO word transfer
   * - 6
     - ``mem_rst_n`` alone after an odd number of lists makes a false release and resends an old
       list. In mid-list it frees marks unsent and uncounted, and a beat can transfer in reset.
     - high
     - The hand-over uses Gray hand and return pointers. A memory reset steps the return pointer
       over every list with the stream, which is counted, and ``mark_tvalid``, ``reg_ack`` and
       ``mark_valid`` are held low in reset.
     - ``+test=reset_mem``, idle and in mid-list after even and odd list counts, swept over a
       list's first beats, and ``+test=reset_core`` with hand-overs in flight
   * - 7
     - The two halves of a table entry, read about 25 cycles apart, straddle an update on a busy
       pattern, and the assembled sum is off by about 2^20.
     - medium
     - Reading the low word copies the whole entry, through the forwarding path, into a snapshot
       that the high word reads.
     - ``+test=table_read``, the halves of busy entries read about 25 core cycles apart
   * - 8
     - On PRBS7 at full load a count reaches 4,095 in 0.34 ms. If fields saturate separately the
       sum grows on, and every later edge on the pattern breaks the DDJ limit.
     - medium
     - The entry freezes as a whole at a count of 4,095 with no DDJ check. The fields are sized not
       to overflow before that.
     - ``+test=saturation``, entries driven past 4,095 edges from a 3.0 ns ADC clock, since the
       case offers 2.5 edges a word
   * - 9
     - A lockup latch in front of the next lane's falling-edge first flip-flop turns a half-period
       link into a same-edge race, about -58 ps of shift-mode hold at FF.
     - medium
     - No lockup on a rising-to-falling-edge link. DLLx1 only in front of a rising-edge flip-flop
       on another tree.
     - the floorplan and scan check, which holds the lockup rule, the scan shift simulation through
       every chain of the final netlists, sign-off timing at FF in shift mode (lane: hold
       +10.0 ps; top: +6.7 ps) and flat timing through both levels in shift (hold +6.7 ps at FF)
   * - 10
     - ADC hold delay cells placed in the top's south strip count against the top, taking 27% to
       130% of its 10% hold-buffer budget.
     - medium
     - The delay cells stand inside the lane in front of the capture register. The strip holds
       only input buffers and scan multiplexers.
     - the hold-buffer area script on the routed levels: the ADC delay cells stand inside the lane,
       none at the top
   * - 11
     - The top's ADC clock path is 89 to 126 ps against an 80 ps share, breaking 350 ps. A separate
       shallow capture branch leaves 120 ps of spread in one domain and about -45 ps of hold into
       the FIFO at FF.
     - medium
     - Top share 110 ps and lane 220 ps, one balanced ADC tree per lane within 60 ps, LVT clock
       buffers, hold cells sized for the real insertion.
     - passed: the project's flat skew and insertion check (``make check-clock-skew``) on the
       final netlists and parasitics of both levels: ``adc_clk`` 233.8 ps of insertion and 9.9 ps
       of skew at SS
   * - 12
     - With 80 ps of skew inside each lane, the top keeps 20 ps for lane pins, 34 macro clock pins
       and its flip-flops, against view errors of 25 to 40 ps and a trunk that shifts 10 to 15 ps
       between corners.
     - medium
     - Lane skew 50 ps, lane pins within 20 ps, macros and top flip-flops within 15 ps of the
       lanes' mean, lane views from the routed lane without a driving cell.
     - passed for the specification's limits: the same check gives ``core_clk`` 480.1 ps of
       insertion and 66.7 ps of skew at SS (301.5 ps and 58.5 ps at FF) over all 40,579 sinks of
       both levels, the memories' clock pins included. The plan's finer shares for the top (lane
       pins within 20 ps, macros and top flip-flops within 15 ps) are not met.
   * - 13
     - A 1010 signal at 1 Gb/s offers 2.56 edges a word, more than the loop takes, so the table's
       read slot is never free. A table read waits for ever and locks the only register port.
     - high
     - In its 17th waiting cycle a table read holds the edge queue's output for one cycle and takes
       the freed slot in the next.
     - ``+test=overload``, table reads at four crossings a word within 48 core cycles, and
       ``+test=table_read``
   * - 14
     - A start strobe after arming moved the timestamps but not the loop's predicted edge, so the
       next TIE jumped by the epoch step.
     - high
     - The loop runs on a word count that no strobe changes. The epoch offset applies only to
       reported timestamps, from the first word read after the strobe.
     - ``+test=arm_disarm``, a strobe while every loop tracks and one while disarmed, each edge's
       TIE checked against the model
   * - 15
     - Nothing cleared the pattern tables, so a new acquisition accumulated onto old or power-up
       statistics.
     - medium
     - Arming runs CLEAR, which writes zero to all 128 entries and releases the ring freeze before
       the ADC side starts.
     - ``+test=arm_disarm``, the re-armed lane's table, ring and marks checked against the model,
       nothing of the first acquisition coming back
   * - 16
     - Words lost at a full input FIFO went unnoticed, so every later timestamp was early by the
       lost words.
     - high
     - Each word carries a sequence number counted on the ADC side for every word. At a gap the
       core corrects its word count, restarts hysteresis and loop, and counts the loss.
     - ``+test=overload``, with ``LOST_WORDS`` counted and the records after the loss checked
   * - 17
     - A core reset alone while the stream sent a list cut the AXI4-Stream packet without
       ``mark_tlast``.
     - high
     - The stream side finishes its current list through ``mark_tlast`` with the count held in
       ``mem_clk``, and returns the lists only afterwards.
     - ``+test=reset_core``, the assertion swept from a list's last beat to a few beats into a
       packet
   * - 18
     - Clipping TIE to 10 bits at 2^-F samples limits the table to plus or minus 2^(9-F) samples
       (160 ps at the planned F = 10, 640 ps at F = 8), so DDJ is wrong for larger errors.
     - medium
     - ``TIE_SCALE`` shifts TIE right with rounding before clipping. The DDJ limit and the readout
       use the same scale, and clipping is flagged and counted.
     - ``+test=limits_marks``, lanes at two scales with clipping, ``CLIPPED_COUNT`` and
       ``STATUS.tie_clipped`` checked against the model
   * - 19
     - The interface counted the lane's ``core_clk`` port budgets from the clock at the lane pin.
       The top's macros and flip-flops are clocked about 250 ps after that pin, so the budgets would
       leave 72 ps for macro outputs and hide about 1,000 hold buffers a lane.
     - low
     - Held for the text only. The constraints count every budget but ``adc_data`` from the mean
       clock arrival at the owning level's registers (222.7 ps after the lane's pin at SS, 407 ps
       after the top's port), the sign-off judges them against that mean and ``adc_data`` against
       the pin, and the top's registers are balanced to the lanes' mean. The interface now says so,
       and its lane and register-port figures now match the constraints. As routed, the lane has
       1,628 hold buffers and delay cells (2.41% of its cells) and the top 1,180 (98.6 um2, 6.3% of
       its 1,560 um2). The area script reports 1.58% for the top, because it counts the 18 memories
       as cells.
     - timing through both levels on both sign-off runs (setup +37.4 ps at SS, hold +6.7 ps at FF,
       both modes), the sign-off's port checks at both levels, the hold-buffer area script
   * - 20
     - The timebase input has no line in the hold budget, the west-edge register's clock is given
       as about 300 ps in one place and within 15 ps of the lanes' mean in another, and the top's
       area for the hold budget is not measured.
     - medium
     - Held. The 0 ps minimum counts from the mean arrival of the top's registers (406 ps at SS),
       and the west-edge registers are clocked 391 to 456 ps at SS, up to 49 ps after the mean
       (38 ps at FF), so the path needs hold delay. As routed it holds 467 hold buffers, 40.9 um2
       or 2.6% of the top's cells, and keeps 216 ps of hold slack at SS and 81 ps at FF, more than
       it needs. Setup keeps 61 ps at SS. The hold budget now has the line and the measured areas,
       and the clock text gives the as-built arrivals and calls the 15 ps share a guide.
     - top sign-off timing of ``timebase_*`` at SS, TT and FF, the routed top's timebase paths read
       at SS and FF, and the hold-buffer area script
   * - 21
     - The specification gives no strap widths, pitches, currents or via figures to check the IR
       shares. The lane's straps and pins are on M6 and the top's straps on M7, while the
       requirements put power on M8 and M9, and each 8.36 um memory hangs on M7 straps at a
       5.4 um pitch.
     - medium
     - Held for the figures. M8 and M9 carry the mesh, and M5 to M7 only connect it to the rails,
       the lanes' M6 pins and the memories' M4 bars. Each memory has its own M5, M6 and M7 straps
       (M7 at 2.4 um, 3 or 4 a rail across it, 180 to 312 cuts a rail to M6) under three or four M8
       straps a rail. The specification now gives the straps, cuts and currents (230 mW, 329 mA a
       rail at the top), and the shares at the sign-off's 0.7 V (7.0 and 14.0 mV). It gave them at
       0.63 V before (6.3 and 12.6 mV), against which the top's 13.8 mV would not pass.
     - static drop in both sign-off runs: lane 2.69 mV (0.38%), top 10.6 mV (1.51%) on VDD and
       13.8 mV (1.97%) on VSS
   * - 22
     - Shift mode has no scan clock insertion figures and no window between each lane's ``core_clk``
       and ``adc_clk`` pins. The lane's shift constraints took both pins at one time, while the top
       brings ``adc_clk`` later.
     - medium
     - Held. The lane's shift constraints now give each pin a clock and time every path between
       the trees over 60 ps either way (68 ps of hold uncertainty), and its flow repairs hold over
       that window. The top's flow measures the difference at every lane at SS, TT and FF and fails
       outside it, and the clock skew check measures it too. The routed top of the sign-off run
       gives +18 to +48 ps at SS and +8 to +36 ps at FF, and a top built again +2 to +27 ps. The
       specification now gives the arrivals and the paths between the trees. On the lane layout of
       the sign-off run, a first window of 40 ps left 14 endpoints short of hold at FF, by up to
       9.1 ps, and 60 ps leaves 114 short, by up to 29.1 ps, until the lane is repaired for it.
     - the top's shift window report, the clock skew check, and timing through both levels in
       shift (hold +6.7 ps at FF on the sign-off runs). The lane's shift-mode sign-off at SS, TT
       and FF has not yet run on a lane repaired for 60 ps.
   * - 23
     - The top's ``adc_clk`` budget of 110 ps is below its own listed worst case
       (28 + 48 + 50 = 126 ps and wire), and the lane's ``adc_data`` early bound of 40 ps taken
       from it should be about 20 ps.
     - low
     - Held for the text. The 126 ps was a first estimate, and the top's LVT BUFx16f port buffer and
       AO22x2 multiplexer bring the clock to the lane pin in 54 to 67 ps at SS. The lane's bounds
       are 0.05 to 1.16 ns against the pin in its constraints and sign-off, not 0.04 ns, and the
       routed top delivers its earliest data 108 ps after the clock at the lane pin at SS (125 ps at
       FF), so 20 ps is not needed. Its latest data, up to 1.35 ns, pass the lane's 1.16 ns, and the
       top's timing through the lane's view covers that path with 981 ps of setup at SS. The
       specification and interface now give these figures.
     - the clock skew check (``adc_clk`` 233.8 ps of insertion and 9.9 ps of skew at SS), the top's
       sign-off setup and hold at the lane pins, and the lane's sign-off port check against the pin
   * - 24
     - The rule for placing the branch's copies (top sinks within 30 ps of the lanes' registers)
       allows 130 ps between two top sinks, the 30 ps is also spent on the view and corner
       differences, and the as-built clock figures read as two different definitions of skew.
     - high
     - Held for the documents. The skew limit is the spread of latency over every register and
       macro clock pin of both levels at SS and at FF, as the clock skew check measures it. The
       specification now says so, and the copies are balanced after the tree on the squared
       distance of every group of sinks from the lanes' registers at SS and FF, which also
       charges a copy that slows a lane's pin. The closing run's layouts read 71.4 ps at SS and
       56.4 ps at FF through both levels, against 81.2 and 57.1 ps before the branch.
     - the clock skew check through both levels on the routed top (runs/top_idle_power.rst)
   * - 25
     - The register port starts an access when the synchronized request was 0 in the cycle
       before. With that record on the free clock and a new request waiting one cycle for the
       branch, the record has risen when the branch opens and the access never starts.
     - high
     - Held for the text, not for the RTL, which keeps no such record: the port's state waits in
       its acknowledge state until the synchronized request falls, and a request in idle is taken
       once the enable's register is 1. The specification and interface now describe the port so,
       with the extra cycle when the branch is closed.
     - ``make check-branch-wake``, register write, table read and global read started in the
       first three closed cycles, and the top-level testbench
   * - 26
     - The west stage's epoch gate is enabled straight from ``timebase_start``, whose setup kept
       61 ps at SS, and ``timebase_start`` also feeds the enable's register near the centre.
       Moving the top's registers behind the branch shifts the mean arrival that the input budget
       counts from.
     - high
     - Did not hold in the closing run: the top's sign-off met setup at SS with +59.2 ps over
       every path, those from ``timebase_start`` included. Hold there is the top's tightest,
       +1.8 ps at FF in shift on ``timebase_epoch`` to the west stage's registers behind their
       gate. The Timebase section now gives the west stage's gate.
     - top sign-off setup and hold, and timing through both levels
   * - 27
     - A lane armed again while it drains passes one idle cycle between its drain and its clear.
       No wake term is high in that cycle, so the branch closes for the clear's first edge while
       the lane's memory gates are enabled.
     - medium
     - Held. The branch's own testbench reproduced it (gate enabled behind the closed branch at
       8,435.7 ns, and the RTL assertion on the table gates fired). The enable's register now
       holds the enable one cycle after the last term falls.
     - ``make check-branch-wake``, arming while draining, with all 128 table entries read back
       after the clear
   * - 28
     - The idle figure is not given, the list of what still runs omits the ADC clock roots, the
       memory clock's root and the west stage, and a hand-over timeout of 0 keeps the branch open
       whenever a list holds marks.
     - medium
     - Held for the text. The Idle power section now names what still runs, and states that a
       timeout of 0 keeps the branch open as it keeps the merger's gate open. The idle check runs
       the workload's idle window, in which the testbench's timeout hands every list over.
     - the idle power check per level and for the top's own cells
   * - 29
     - A lane that holds an arming write while it drains shows no term in the one idle cycle
       between its drain and its clear. A ``MARK_STATUS`` read sampled in that cycle returns
       standby 1, and the clear starts in the next cycle, so software that stops the clocks on
       that 1 freezes the lane in its clear.
     - medium
     - Held. The lane does not show a held arm at its pins, so a change of the top alone cannot
       see it. The specification ("Standby status") and the interface now say so, and the
       procedure in the interface writes 0 to every lane's ``CTRL`` before it polls, which
       cancels a held arm.
     - documents only. The standby testbench reads 0 while a re-armed lane drains, but no run
       samples the idle cycle of a re-arm itself
   * - 30
     - The procedure "disarm every lane, then poll until standby" never ends with a hand-over
       timeout of 0 and a partly filled list, or with the stream's receiver stopped.
     - medium
     - Held for the text. The interface now gives the order: a timeout above 0, every ``CTRL``
       written 0, the receiver kept accepting, and a bounded poll.
     - ``make check-standby`` and ``make check-standby-netlist``: a timeout of 0 holds the bit at 0
       for 800 cycles, and a list held by ``mark_tready`` low keeps it at 0 until its last beat
   * - 31
     - The new NOR gathers terms from the lanes' pins, the west edge and the merger over up to
       310 um. Unbuffered, the new wires add about 50 fF to each tapped net (``timebase_start``
       kept 61 ps of setup at SS) and the new path itself misses setup at SS.
     - high
     - Held, and the change was built against it. Each term is taken through a buffer placed
       beside its source, the new nets alone are repaired (every start cell and net is held from
       the repair), and the merger's gate enable, which carries the lanes' late mark terms, enters
       the last gate. The first placement of the change without the taps slowed the merger's
       counters by 36 ps through the return pointer's synchronizer, which the taps removed.
     - ``make eco-paths`` (the changed paths before and after), and the top's sign-off slack,
       electrical and timing through both levels
   * - 32
     - Equivalence against the resynthesized patched RTL compares two netlists, not the changed top
       with the RTL.
     - medium
     - Did not hold: the sign-off's ``rtl`` check compares the final netlist with the patched RTL
       itself, register by register, besides ``equiv`` against the resynthesized netlist. The
       second proposal, a comparison with release 1.1's netlist that frees only the three read
       data inputs, was not made; ``[frozen]`` keeps the ports, pins, outline, clock tree and every
       start cell's place instead.
     - the top's sign-off ``equiv``, ``rtl`` and ``frozen``
   * - 33
     - The core reset-active term asserts without a clock edge, so a read sampled in that cycle can
       load either value of bit 3.
     - low
     - Held for the text. The port abandons that access and ``reg_ack`` stays low, and the next
       access loads the register again; the specification now says so. The sign-off's crossings
       check sees no new crossing, since the term is the reset synchronizer's output on
       ``core_clk``, as for every synchronous reset behind it.
     - the top's sign-off crossings
   * - 34
     - A disarm and a new arming write inside a lane's CLEAR leave the lane idle with its arm bit
       at 1, so the new memory-gate term holds the gates and the branch open for good.
     - high
     - Did not hold. The arm bit is a level that the control reads at the end of CLEAR, so the
       lane runs, and an arm seen while idle starts CLEAR at the next edge. No state keeps a lane
       idle and armed for two cycles.
     - the standby testbench's ``rewrite in clear`` case, and its probe that no lane is idle and
       armed in two cycles, which fails on a lane that waits one cycle before its clear
   * - 35
     - The lane's core gate is closed in the idle cycle before a clear, in which the arming step
       must clear the FIFO and loop state.
     - medium
     - Did not hold for the RTL, held for the text. The state register runs on the free clock,
       and the FIFO and loop state clear in CLEAR's first cycle, with the core gate open. The
       specification now says so, and the interface notes that the memory gates stay open in
       that idle cycle.
     - the locked testbench's arming cases and the standby testbench's re-arm sweep
   * - 36
     - The top's spares cover only the band and north strip, so a hold fix on the ADC bus or a
       change at an ADC clock multiplexer in the south strip has no spare within reach.
     - high
     - Held. Two clusters stand under each lane in the south strip (53 clusters at the top), and
       the spare check holds the south strip to the same reach. The channels between lanes keep
       no spares, since only the scan clock's trunk stands there; the specification gives their
       distance and the measure of reach.
     - the spare part of the floorplan and scan check, reach per region on the placed and final
       layouts
   * - 37
     - Spare flip-flops are scan cells that the stitching, tree and check scripts find by query,
       and each tie cell holds 40 inputs on a dont_touch net.
     - medium
     - Held in part. The first insertion left the spare flip-flops' clock pins open, which the
       spare check found; every input is now tied. Stitching runs before the spares are
       inserted, the tree builder sees no clock on a tied pin, the setup check allows unclocked
       pins only on spare flip-flops, and the hold-buffer and floorplan figures leave spares out.
       Neither the Liberty views nor the constraints set a fanout limit, and the tie cell has no
       capacitance limit.
     - the spare check, the lane's placed setup check in continuous integration, and the
       sign-off's electrical and structure checks of both levels
   * - 38
     - The specification claims equivalence with release 1.2's RTL, which the fix changes, and the
       ``ID`` cannot tell the two releases apart.
     - medium
     - Held for the text. Equivalence compares each release with its own RTL. The ``ID`` keeps
       release 1.2's version, which the verification environment reads, and the standby
       procedure of the interface gives the same result on both releases.
     - the top's sign-off ``equiv`` and ``rtl``
   * - 39
     - An idle lane whose ``adc_rst_n`` stays low, or whose ADC clock stops while its reset term is
       high, keeps its core clock gate open for as long as the synchronized term is high, so its
       whole core side is clocked while disarmed (4,500 edges in 4,500 cycles in a simulation).
     - medium
     - Held. The term now opens the gate for one cycle as it rises, which is enough for the read
       pointer, the sequence, the hysteresis and the restart state to clear, and a reset held for
       long leaves the gate closed.
     - the idle ADC reset bench's held-reset case, which counts the lane's gated core clock edges
       and fails on a gate that follows the level
   * - 40
     - The flow estimated the stream outputs' shift offset from the functional clocks' arrivals
       (52.4 ps at FF), which leaves out the scan clock's own path to the memory multiplexer and the
       registers behind the core branch; the sign-off's figures give about 101 ps, so a path
       repaired exactly to the estimate would miss shift hold.
     - medium
     - Held. After the tree the flow now selects the scan clock, measures the mean arrival of all
       the top's registers against the stream registers' at FF, and repairs the outputs for that
       offset with the hold uncertainty and 15 ps more.
     - the top's sign-off ``slack`` in shift at FF; the flow log's ``stream outputs`` line
   * - 41
     - The edge queue's 2 (4 + ceil(F / 2)) entries for edges in flight are more than the tested
       bounds need: a queue of 16 + 2 ceil(F / 2) entries met the 76-word 1010 bound and runs of up
       to 12 four-crossing words in simulation, at 600 flip-flops less at F = 8.
     - low
     - Did not hold as a fault. The credit counts an edge in flight for as long as it exists, so a
       full pipeline holds that many credits, and only the deeper queue leaves 12 entries of
       backlog whatever the pipeline holds, as the specification derives. The smaller queue meets
       the cases tried, not the derivation.
     - the burst bench at F = 8 and F = 12
