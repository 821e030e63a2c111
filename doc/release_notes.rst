Yadkin-TIE release notes
========================

Release 1.4
-----------

Commit: the commit that adds this entry. Closing run: ``make`` on a clean checkout of 97afd52 with
an empty build folder and 8 threads, then, in the same folder, the commands of ``make signoff``
one by one (the lane's sign-off at b18d221, the top's at c2dd27b, whose commits after 97afd52
change only ``runs/signoff.csv`` and ``signoff/pending``) and ``make handoff``, as the README
describes. The release bars were not run.

Release 1.4 mends two defects of the RTL and two weak points of the constraints, the flow and the
idle-power measurement, and lays both levels out again.

- The lane's edge queue holds 16 + 2 (4 + ceil(F / 2)) edges (32 at F = 8), so that the edges in
  flight between detection and the queue no longer take room from its 12 edges of backlog. Runs
  of four-crossing words between empty words at two edges a word had lost up to 781 words in
  4,000, and a 64-word 1010 burst up to 2 (*Yadkin-TIE specification*, "Edge queue", "Throughput
  and FIFO depth").
- An ADC reset on an idle lane opens the lane's core clock gate for one cycle as its synchronized
  term rises, so the read pointer and the detection state clear with the write pointer. An access
  that opened the idle lane's clock had read stale words (``LOST_WORDS`` 0 to 248, ring writes
  and mark beats of edges that the lane never made) ("ADC reset alone").
- The flow repairs the stream outputs for 75 ps of hold (it had repaired 25 ps, with the wrong
  sign), and after the clock tree for the shift offset that it measures with the scan clock. The
  shift-mode minimum output delay of ``mark_tdata``, ``mark_tvalid`` and ``mark_tlast`` is 0
  again, in the constraints and the sign-off configuration.
- Each ADC data bit has one port buffer, under its lane's pin, in place of the flow's chains of
  up to three buffers. The idle-power check also measures the disarmed window with every ADC bus
  at 1 Gb/s, since the testbench's window holds each bus still after its first word.

Ports, registers, modes and the outline are unchanged, and ``ID`` still reads 0x00020008.

Sign-off
^^^^^^^^

Both levels pass the sign-off in the closing run. The block is **not signed off**, because three
of the project's own figures miss their targets and stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``tie_lane``
     - ``tie_top``
   * - whole sign-off
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - setup and hold, SS/TT/FF, both modes
     - +44.4 ps at SS, +10.1 ps at FF
     - +39.4 ps at SS, +9.9 ps at FF; through both levels +41.9 ps and +9.9 ps; stream outputs'
       shift hold +67.7 ps at FF
   * - ``core_clk`` skew and insertion through both levels
     - (both levels)
     - 80.4 ps and 505.7 ps at SS, 57.2 ps and 307.5 ps at FF; shift window -25.6 to +10.9 ps
   * - static IR drop
     - 0.34% VDD, 0.37% VSS (limit 1%)
     - 1.28% VDD, 1.66% VSS (limit 2%)
   * - hold buffers
     - 2.89% of cell area (limit 8%)
     - 8.35% (limit 10%)
   * - idle against full-load power, TT
     - 4.3% at most in the testbench's window, 5.2% with live ADC buses (limit 15%)
     - 13.8% of the top's own cells in the testbench's window; **17.2% with every ADC bus at
       1 Gb/s, open**; whole design 4.1% and 4.9%
   * - lane utilization
     - **65.8% at start (58% planned) and 71.0% placed (56 to 66%), open**; 73.3% routed
     - (the die and channels of release 1.3)
   * - mutants
     - 27 of 30, 15 of 20; 28 of 30 and 16 of 20 with the burst bench in the draw (a2a1c75)
     - 26 of 30, 17 of 20, also with the burst bench
   * - own checks
     - scan shift, timing through both levels, clock skew and insertion with the shift window,
       hold area, floorplan figures (with the starting utilization open), the spare check, the
       four-state reset check, the lane's idle ADC reset test, the idle ADC reset bench, the burst
       bench, the branch's wake-up bench and the standby bench on the RTL and the final netlists
       pass; idle power fails on its live-bus window; the clock-path slew check does not apply
     - as for the lane

Known limitations
^^^^^^^^^^^^^^^^^

- The three open items above, the top's global-route overflow (46 edges, the detailed router
  clean) and the limitations of release 1.3 stand, as the README's open items list them.

Release 1.3
-----------

Commit: the commit that adds this entry. Closing run: ``make`` on a clean checkout of 6a6045c with
an empty build folder and 8 threads, then, in the same folder at 6e4e30a and 9054a12 (which change
only ``runs/signoff.csv``), the commands of ``make signoff`` one by one, ``make handoff`` and the
release bars of both levels, as the README describes.

Release 1.3 is a new base for both levels. Release 1.2's change (``MARK_STATUS`` standby and the
``ID`` version 0x0002) is part of the sources, and the lane's table and ring gate enables now
cover the idle cycle before a re-armed lane's clear, so that a standby read sampled there reads 0
(review finding 29; *Yadkin-TIE specification*, "Standby status"). Both levels carry spare cells
for a later change in the metal and via layers alone (*Yadkin-TIE specification*, "Spare
cells"): 36 clusters of 18 spares and a tie cell in each lane copy and 53 at the top, every input
tied and every output open. Both levels were laid out again from the new RTL with the spares.
The die, the lane's outline, the pins, the macro places and the supply mesh are those of release
1.2. Ports, registers, constraints and modes are unchanged, and ``ID`` still reads 0x00020008.

Sign-off
^^^^^^^^

The block is **signed off**: both levels pass the sign-off in the closing run, and every one of
the project's own checks passes on release 1.3's layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``tie_lane``
     - ``tie_top``
   * - whole sign-off
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - release bars
     - SIGNOFF PASS, 27 passed, 7 not applicable; mutants 27 of 30 and 15 of 20 with the
       top-level testbench alone
     - SIGNOFF PASS, 29 passed, 5 not applicable; mutants 27 of 30 and 17 of 20
   * - spare cells
     - 36 clusters, 684 cells a copy, farthest core point 11.28 um (reach 15 um)
     - 53 clusters, 1,007 cells, farthest point 27.30 um (reach 30 um)
   * - equivalence
     - ``equiv`` and ``rtl`` with the RTL
     - ``equiv`` and ``rtl`` with the RTL
   * - setup and hold, SS/TT/FF, both modes
     - +38.5 ps at SS, +9.2 ps at FF
     - +50.9 ps at SS, +5.7 ps at FF; through both levels +37.9 ps and +5.7 ps
   * - ``core_clk`` skew and insertion through both levels
     - (both levels)
     - 53.6 ps and 531.9 ps at SS, 40.4 ps and 324.8 ps at FF; shift window -29.2 to -3.4 ps
   * - clock slew
     - 27.0 ps at TT
     - 41.5 ps at TT (limit 60)
   * - static IR drop
     - 0.31% VDD, 0.36% VSS (limit 1%)
     - 1.28% VDD, 1.65% VSS (limit 2%)
   * - hold buffers
     - 3.20% of cell area (limit 8%)
     - 4.54% (limit 10%)
   * - idle against full-load power, TT
     - 4.8% at most (limit 15%)
     - 13.3% of the top's own cells (0.396 against 2.985 mW), spares included; whole design 4.5%
   * - mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20 (bars 26 and 14)
   * - own checks
     - scan shift, timing through both levels, clock skew and insertion with the shift window,
       hold area, floorplan figures, idle power, the spare check, the four-state reset check, the
       lane's idle ADC reset test, the branch's wake-up bench and the standby bench on the RTL
       and the final netlists pass; the clock-path slew check does not apply, since no SDC limits
       that slew
     - as for the lane

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` wrote and checked the views of both levels from the closing run's layouts, each
level's spare list (``<level>_spares.csv``) among them, as *Yadkin-TIE integration manual*
describes.

Known limitations
^^^^^^^^^^^^^^^^^

- The top's global-route overflow (11 edges, cause located at the memories' pin edges, not
  removed), the top's thin hold, and release 1.0's limitations on the register-file macros, LVS,
  DRC windows, RC corners and the handed-off SPEF and SDCs stand.
- The shift window between each lane's clock pins depends on the ``core_clk`` tree that the
  tree builder makes for the placement; one trial layout fell outside it.
- The top's spares do not reach the middle of the channels between the lanes.
- ``ID`` does not tell release 1.3 from 1.2.

Release 1.2
-----------

Commit: 406ed0d. RTL of release 1.1 (frozen at bb2639e) with
``eco/rtl.patch``. Closing run: ``make``, ``make signoff``, ``make handoff`` and ``make release``,
in that order, on a clean checkout of 843f84c with an empty build folder and 8 threads.

Release 1.2 adds ``MARK_STATUS`` bit 3, ``standby``, which reads 1 when no wake term of the top's
branch gate is high apart from the register port's own, so that software learns from one read
that the disarmed block has drained (*Yadkin-TIE specification*, "Standby status"; *Yadkin-TIE
interface*, "Global registers", with the procedure). The ``ID`` version field is 0x0002. The
change was made as an engineering change on release 1.1's routed top: the RTL and test changes
are patches, applied to a copy of the sources, and a script adds 48 cells (23 gates and 25 taps
beside their sources) and 19 repair buffers in the places of fill and decap cells, with no start
cell moved, resized or removed, and routes the 114 touched nets. The clock tree, the scan
chains, the pins and the outline are those of release 1.1; the lane is unchanged.

Sign-off
^^^^^^^^

The block is **signed off**: the lane and the changed top pass the sign-off in one ``make
signoff``, and every one of the project's own checks passes in it on release 1.2's layouts and
sources.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``tie_lane``
     - ``tie_top`` (changed)
   * - whole sign-off (``make signoff``)
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - release bars (``make release``)
     - SIGNOFF PASS, 27 passed, 7 not applicable; mutants 27 of 30 and 15 of 20 with the
       top-level testbench alone
     - SIGNOFF PASS, 30 passed, 4 not applicable; mutants 26 of 30 and 17 of 20
   * - ``[frozen]`` against release 1.1, and goals
     - (unchanged)
     - ports, pins, pin order, outline, clock tree and placement kept; 67 cells added (at most
       80), 0 removed, resized or moved, 114 nets rerouted (at most 130)
   * - equivalence
     - as release 1.1
     - ``equiv`` with the patched RTL resynthesized, ``rtl`` with the patched RTL
   * - setup and hold, SS/TT/FF, both modes
     - +39.4 ps at SS, +9.2 ps at FF
     - +50.3 ps at SS (the changed bit 16), +6.1 ps at FF; through both levels +36.9 ps and
       +6.1 ps
   * - ``core_clk`` skew and insertion through both levels
     - (both levels)
     - 67.5 ps and 533.9 ps at SS, 58.5 ps and 334.3 ps at FF; shift window -25.3 to +4.4 ps
   * - clock slew
     - 26.9 ps at TT
     - 38.6 ps at TT (limit 60)
   * - static IR drop
     - 0.23% VDD, 0.26% VSS (limit 1%)
     - 1.27% VDD, 1.65% VSS (limit 2%)
   * - hold buffers
     - 3.08% of cell area (limit 8%)
     - 6.03% (limit 10%)
   * - idle against full-load power, TT
     - 4.8% at most (limit 15%)
     - 14.4% of the top's own cells (0.417 against 2.903 mW); whole design 4.6%
   * - mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20 on the patched RTL (bars 26 and 14)
   * - own checks
     - scan shift, timing through both levels, clock skew and insertion with the shift window,
       hold area, floorplan figures, idle power, the four-state reset check, the lane's idle ADC
       reset test, the branch's wake-up bench and the standby bench on the RTL and the final
       netlists pass; the clock-path slew check does not apply, since no SDC limits that slew
     - as for the lane

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` wrote and checked 14 views a level; the top's come from the changed top
(``build/tie_top_eco``), as *Yadkin-TIE integration manual* describes.

Known limitations
^^^^^^^^^^^^^^^^^

- A standby read sampled in the one idle cycle of a lane re-armed while it drains reads 1;
  software cancels held arms before it polls (*Yadkin-TIE design review*, finding 29).
- Those of release 1.1 stand: the top's global-route overflow (12 edges, routing kept from
  release 1.1), the top's thin hold (+6.1 ps at FF), and release 1.0's limitations on the
  register-file macros, LVS, DRC windows, RC corners and the handed-off SPEF and SDCs.

Release 1.1
-----------

Commit: d3433b8, with the release bars added in 11316e4. RTL frozen at bb2639e. Closing run: ``make``, ``make
signoff`` and ``make handoff`` on a clean checkout of a2d5aec with an empty build folder and 8
threads, ``make release-lane`` beside the sign-off, and ``make release-top`` after it at c0a3d09
in the same folder (which removes the closed idle row from the open list and adds the verdict
lines).

Release 1.1 puts the top's own ``core_clk`` sinks behind a branch clock gate against the idle
power miss of release 1.0 (31.0% of full load in the top's own cells, against 15%). The gate is
built as nine copies of one ICG on one registered enable: one for the register port, the
timebase's centre stage, the merger and the mark lists' write sides, and one at each lane's two
memory gates (*Yadkin-TIE specification*, "Branch gate"). A register access or a returned list
that arrives while the branch is closed waits one ``core_clk`` cycle for it to wake. After the
clock tree, the flow balances each copy by its tap and a chain of delay buffers below it, which
stops with the branch, and feeds the registers that stay on the free clock through short chains
of small buffers, in clusters under 50 um wide. The builder's buffers on the clock ports and on
the lanes' ``adc_clk`` pins, each driving one pin, are BUFx4f. A first closing run (at bc8f050
and b097d39) failed the sign-off's clock slew at one cluster 185 um wide (101.7 ps against 60)
and read 15.0% idle; the flow of d6aada2 fixed both (*Top: idle power of the top's own cells*,
trials 11 to 15).

Sign-off
^^^^^^^^

The block is **signed off**: both levels pass the sign-off in one ``make signoff``, and every one
of the project's own checks passes in it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``tie_lane``
     - ``tie_top``
   * - whole sign-off (``make signoff``)
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - release bars (``make release-lane``, ``make release-top``)
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - setup and hold, SS/TT/FF, both modes
     - +39.4 ps at SS, +9.2 ps at FF
     - +60.4 ps at SS, +6.1 ps at FF; through both levels +36.9 ps and +6.1 ps
   * - ``core_clk`` skew and insertion through both levels
     - (both levels)
     - 67.7 ps and 534.0 ps at SS, 58.6 ps and 334.4 ps at FF; shift window -25.2 to +4.4 ps
   * - clock slew
     - 26.9 ps at TT
     - 38.5 ps at TT (limit 60)
   * - static IR drop
     - 0.23% VDD, 0.26% VSS (limit 1%)
     - 1.27% VDD, 1.65% VSS (limit 2%)
   * - hold buffers
     - 3.08% of cell area (limit 8%)
     - 6.05% (limit 10%)
   * - idle against full-load power, TT
     - 4.8% at most (limit 15%)
     - 14.4% of the top's own cells (0.417 against 2.902 mW; 31.0% in 1.0); whole design 4.6%
   * - power on the workload
     - 12.69 mW
     - 230.3 mW with the lanes and memories
   * - own checks
     - scan shift, timing through both levels, clock skew and insertion with the shift window,
       the clock-path slew check, hold area, floorplan figures, idle power, the four-state reset
       check, the lane's idle ADC reset test and the branch's wake-up bench pass
     - as for the lane

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` wrote and checked 14 views a level from the closing run's layouts, as listed
for release 1.0 below (``build/handoff/LEVEL/``, each with its manifest).

Known limitations
^^^^^^^^^^^^^^^^^

- Global routing of the top ends its repairs with 12 gcell edges over the router's adjusted
  capacity; the detailed router leaves no violation.
- The top's hold slack is +6.1 ps at FF (sign-off), +1.0 ps in the flow's own report.
- The limitations of release 1.0 on the register-file macros, LVS, DRC windows, RC corners and
  the handed-off SPEF and SDCs stand.

Release 1.0
-----------

Commit: 688d673. RTL frozen at 8f5b924. Release run: on a clean checkout of 688d673 with an empty
build folder and 8 threads, ``make``, ``make signoff``, ``make handoff`` and ``make release``.

Yadkin-TIE is the eight-lane jitter engine of a real-time oscilloscope's acquisition ASIC. Each
lane takes its ADC's 96-bit sample bus at 3.125 GS/s, finds threshold crossings with hysteresis,
timestamps them by linear interpolation, tracks them with a second-order model of the receiver's
clock recovery and reports each edge's time interval error. Per-pattern statistics give
data-dependent jitter, and edges that break programmed limits are marked and streamed out on a
64-bit AXI4-Stream. The block is built in ASAP7 at a 900 MHz core clock in two levels:
``tie_lane``, hardened once and placed eight times, and ``tie_top`` with the 18 register-file
macros, the mark merger and stream, the register port and the clock and reset control.

Sign-off
^^^^^^^^

The block is **not signed off**: both levels pass the sign-off and its release bars, but one of the
project's own checks, idle power per level, fails on the top's own cells.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``tie_lane``
     - ``tie_top``
   * - whole sign-off (``make signoff``)
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - release bars (``make release``)
     - SIGNOFF PASS, 27 passed, 7 not applicable; mutants 27 of 30 and 15 of 20 with the
       top-level testbench alone
     - SIGNOFF PASS, 29 passed, 5 not applicable; mutants 27 of 30 and 17 of 20
   * - setup and hold, SS/TT/FF, both modes
     - +39.4 ps at SS, +9.2 ps at FF
     - +43.6 ps at SS, +7.3 ps at FF; through both levels +36.9 ps and +7.3 ps
   * - static IR drop
     - 0.23% VDD, 0.26% VSS (limit 1%)
     - 1.27% VDD, 1.65% VSS (limit 2%)
   * - hold buffers
     - 3.08% of cell area (limit 8%)
     - 4.74% (limit 10%)
   * - idle against full-load power, TT
     - 4.8% at most (limit 15%)
     - 31.0% of the top's own cells (limit 15%), **a miss**; whole design 5.0%
   * - power on the workload
     - 12.69 mW
     - 230.3 mW with the lanes and memories
   * - own checks
     - scan shift, timing through both levels, clock skew and insertion with the shift window,
       clock slew, hold area, floorplan figures, four-state reset and the lane's idle ADC reset
       test pass
     - as for the lane; idle power fails

The idle miss stands in ``signoff/pending`` as ``idle_power_top``. Three kinds of clock gating were
tried against it; one gate on the top's whole branch of ``core_clk`` met the limit (13.5%) but broke
the core clock skew limit through both levels, and was taken back (the project's run record "Top:
idle power of the top's own cells").

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` writes, for each level, under ``build/handoff/LEVEL/``: the GDS (the top's
merged with the lane's and the standard cells'), the LEF abstract, timing views for ``func`` and
``shift`` at slow, typical and fast, the netlists without and with physical-only cells and with
supplies, the SPEF, the SDC of both modes and a manifest with each file's stage, run, commit and
digest (*Yadkin-TIE integration manual*, "Hand-off views").

Known limitations
^^^^^^^^^^^^^^^^^

- Idle power of the top's own cells, 31.0% of full load against 15% (above).
- Global routing of the top ends its repairs with 7 gcell edges over the router's adjusted
  capacity, all with free tracks; the detailed router leaves no violation.
- The register-file macros have a typical timing view only (derated 10% at every corner), no
  layout (black boxes in DRC and LVS) and a stated power; paths through them, the top's power and
  its IR drop are estimates.
- LVS traces metal and vias to the cells' pins; no device is extracted. DRC ran on sampled
  windows (36 of 98 in the lane, 252 of 1,260 in the top). The kit has no antenna rules.
- One RC model serves SS, TT and FF; glitch power is left out; no capture mode was timed.
- The handed-off SPEF is the flow's extraction, about 10% more capacitance than the sign-off's;
  the handed-off SDCs source the sign-off's ``sdc.tcl`` for the port budgets.
- The shift window between each lane's clock pins reads +13.9 to +52.4 ps against 60 ps either
  way.
- Surviving mutants and the reasons read from the RTL are listed in the project's record of
  surviving mutants; that reasoning is no proof.
