# Yadkin-TIE

Yadkin-TIE is the eight-lane jitter engine of a real-time oscilloscope's acquisition ASIC.
Each lane takes its ADC's 96-bit sample bus at 3.125 GS/s, finds threshold crossings with
hysteresis, timestamps them by linear interpolation, tracks them with a second-order model of
the receiver's clock recovery and reports each edge's time interval error (TIE). Per-pattern
statistics in an SRAM give data-dependent jitter, and edges that break programmed limits are
marked and streamed out on a 64-bit AXI4-Stream. The block is implemented in ASAP7 at a
900 MHz core clock in two levels: `tie_lane`, hardened once and placed eight times, and
`tie_top`, which holds the 18 register-file macros, the mark merger and stream, the register
port and the clock and reset control.

![The placed top level: eight lanes on the south edge, each lane's pattern table and edge ring above it, the mark lists at the centre](runs/tie_top_place.png)

Release 1.2 adds a standby bit to `MARK_STATUS` (bit 3: nothing but the register access that
reads it keeps the top's branch gate open) and sets the `ID` version to 0x0002
(*Yadkin-TIE specification*, "Standby status"). It was made as an engineering change on the routed
top of release 1.1: the frozen RTL and scripts are unchanged, the RTL and test changes are
patches in `eco/` that `make` applies to a copy, and `eco/standby.tcl` adds 48 cells and 19
repair buffers to release 1.1's routed top in the places of fill cells, with no start cell
moved, and routes the touched nets (`runs/eco_release_1_2.rst`). The lane is unchanged. Its
closing run is `make`, `make signoff`, `make handoff` and `make release`, in that order, on a
clean checkout of 843f84c with an empty build folder and 8 threads. `make signoff` gives
`SIGNOFF PASS` for the lane (27 checks passed) and for the changed top
(`signoff/tie_top_eco.toml`, 30 checks passed, `[frozen]`, `equiv` and `rtl` among
them), and every one of the project's own checks passes in it on release 1.2's layouts and
sources. The design is therefore **signed off** at release 1.2. `make handoff` wrote and checked
14 views a level, the changed top's among them, and the release bars passed at both levels
(`SIGNOFF PASS tie_lane: 27 passed`, `SIGNOFF PASS tie_top_eco: 30 passed`).

Release 1.1's top stays buildable and has a sign-off target of its own (`make
signoff-release-1.1`). Release 1.0 (688d673) stays buildable as it was.

## Targets and results

Figures are from the closing run of release 1.2 (above): `make signoff` ran the whole sign-off
of `signoff/tie_lane.toml` ("lane sign-off") and of `signoff/tie_top_eco.toml` ("top
sign-off", the changed top), then the project's own checks (`checks/README.rst`) on those runs'
final netlists and extracted parasitics, the four-state reset check and the changed paths'
report. `runs/eco_release_1_2.rst` records the change, its trials and what moved against
release 1.1; `runs/README.rst` has the table of layout runs and the record of each run that
decided something. `runs/signoff_tie_lane.txt` and `runs/signoff_tie_top.txt` hold the verdict
lines of the two sign-offs, `runs/release_tie_lane.txt` and `runs/release_tie_top.txt` those of
the release bars. `runs/signoff.csv` holds the figures that the sign-off's record check
compares: the changed top's (`tie_top_eco`) were recorded from the trial of the change on
release 1.1's closing layouts, which the closing run rebuilt from a clean checkout; the
record check passed at both levels (21 of 21 figures each).

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | PASS, 30 checks passed, 4 not applicable (lock as above, antenna, rebuilt and faults); `[frozen]`, equiv, rtl and goals among the passed | top sign-off |
| the change frozen against release 1.1 | ports, pins, pin order, outline, clock tree and every start cell's place kept | kept; 67 cells added (goal at most 80), 0 removed, resized or moved, 114 nets rerouted (goal at most 130); fill is not compared | top sign-off, `[frozen]` and goals |
| equivalence of the changed top | equal to the patched RTL | `equiv` with the patched RTL resynthesized and `rtl` with the patched RTL, both passed (functional mode) | top sign-off |
| standby bit and `ID` 0x00020008 | every state of "Standby status" | BENCH PASS on the patched RTL (137 reads classified by the wake terms before their sample edge, 2 in the enable's hold cycle) and on the final netlists; fails on release 1.1's RTL and netlist | `make check-standby`, `make check-standby-netlist` |
| changed read data paths | met | setup +37.1 ps (bit 16), +80.2 ps (bit 17), +82.8 ps (bit 3) at SS; hold +49.6 ps or more at FF, in the flow's extraction (release 1.1: +63.1, +109.5, +149.0 ps) | `make eco-paths` |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 25 of 25 bench items at the top (the patched testbench on the patched RTL) and 16 of 16 at the lane, and 24 of 24 gate-level items at each level on the final netlists | bench and gatesim of both sign-offs |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench | `make check-lane-idle-reset` |
| branch wake-up: every wake case in the first three closed cycles | no missed update, no gate below the branch enabled while it is closed | BENCH PASS on the patched RTL | `make check-branch-wake`, and the RTL's assertions in every simulation |
| mutants caught | 85% overall, 70% in control logic | top 26 of 30 (86.7%) and 17 of 20 (85%) on the patched RTL; lane 27 of 30 (90%) and 17 of 20 (85%), and 27 of 30 and 15 of 20 (75%) by its own bench alone | both sign-offs |
| release bars | SIGNOFF PASS with `--release` | lane PASS, 27 passed (mutants 27 of 30 and 15 of 20 by its own bench); changed top PASS, 30 passed (26 of 30 and 17 of 20); 71 minutes side by side | `make release` |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% (the lane by its own bench alone) | both sign-offs |
| no unknown control output after a 64 ns reset | none | none: 109 control signals known after reset in three release orders, on the patched RTL | `make reset-x` |
| lane setup and hold, SS/TT/FF, both modes | met | setup +39.4 ps at SS, hold +9.2 ps at FF (shift) | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +50.3 ps at SS (the changed bit 16; +60.4 ps in release 1.1), hold +6.1 ps at FF | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +36.9 ps at SS, hold +6.1 ps at FF; port paths +102.0 ps setup, +6.1 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 12.5 ps / 217.5 ps, 26.9 ps | lane sign-off |
| top clock slew | 60 ps at TT | 38.6 ps (38.5 ps in release 1.1) | top sign-off |
| skew and insertion through both levels | 80 ps / 350 ps ADC, 100 ps / 600 ps core | core 67.5 ps / 533.9 ps at SS and 58.5 ps / 334.3 ps at FF, over 40,581 sinks with the memories' clock pins; ADC 5.5 ps / 246.7 ps at SS | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | -25.3 to +4.4 ps at SS, TT and FF, every lane, edge and side; -23.8 to +7.7 ps in the changed top's own report | `make check-clock-skew`; `build/tie_top_eco/shift_window.rpt` |
| clock-path slew limit in the constraints | measured where set | not applicable: no SDC limits the clock-path slew, so the check measures nothing; the slew at every clock pin is the sign-off's clocks check (row above) | `make check-clock-slew` |
| static IR drop | 1% lane, 2% top | lane 0.23% VDD, 0.26% VSS; top 1.27% VDD, 1.65% VSS | both sign-offs |
| DRC, LVS, router | clean | clean at both levels | both sign-offs |
| power on the workload | recorded | lane 12.69 mW; top 230.3 mW with the lanes and memories | both sign-offs |
| idle power per level | at most 15% of full load | lane 4.8% (u_lane2, the highest of eight: 0.589 against 12.264 mW); top's own cells 14.4% (0.417 against 2.903 mW); whole design 4.6% (5.132 against 112.755 mW); standard-cell power at TT | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 3.08% of cell area with the ADC delay cells, top 6.03% | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,084 to 12,131 flip-flops (12,075 to 12,122 shift cycles) through all lanes, no wrong or unknown bit | `make check-scan-shift` |
| lane cells | about 26,000 (plan) | 32,893 logic cells | lane sign-off |
| top logic cells | about 16,000 (plan) | 3,482 | top sign-off |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), frozen with the RTL; 58.3% at start, 63.4% routed | lane sign-off, floorplan log |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels 10 um | top sign-off |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`,
and the top logic is about a fifth of its plan. Neither was padded or cut. The lane outline
was sized from the netlist at the first RTL freeze and is now a fixed figure in the flow;
the fix below moved the starting utilization from 58.0% to 58.3%.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) is frozen at commit bb2639e, which puts the
top's own `core_clk` sinks behind the branch clock gate after the idle power report of release
1.0 (the top's own cells drew 31.0% of their full-load power when disarmed, against 15%;
`runs/top_idle_power.rst`). Release 1.2's change is not an edit of `rtl/`: it is the patch
`eco/rtl.patch`, applied to a copy, with the testbench's changes in `eco/tb.patch` and
`eco/tests.patch`, so that `rtl/` and the locked `tb/` still build release 1.1. A later change
needs a reason from a report, a review finding or a failing test, named in its commit.

## Engineering changes

Release 1.2 was made as an engineering change on release 1.1's routed top, and the next change
is made the same way. The sources of the frozen release stay as they are, so that `make` still
builds its database:

1. Write the change into the specification and the interface, and have it reviewed
   (*Yadkin-TIE design review*).
2. Put the RTL and test changes into patches under `eco/` (applied with `patch -p1` to a copy of
   `rtl/`, `tb/` and `tests/branch/` in `build/eco/source` by `make eco-source`, which also
   writes the copy's `design.json`), with a bench of the change's own under `tests/`.
3. Write the layout change as a script on the routed database, in the manner of
   `eco/standby.tcl`: it finds its sources by query, adds the cells as a table, taps each source
   through a buffer beside it, repairs only the new nets with every start cell and net held,
   puts each new cell in the place of a fill or decap cell, routes the touched nets
   incrementally and refills. The stock flow's finish and GDS steps follow in a build folder of
   the change's own (`build/tie_top_eco`).
4. Give the changed level a sign-off configuration of its own (`signoff/tie_top_eco.toml`): the
   same limits file, the patched design file, the resynthesized patched RTL as `files.synth`, a
   `[frozen]` table against the routed start, and goals on the change's cell and net figures.
5. Run `make signoff`, which rebuilds every level from a clean checkout, makes the change and
   signs off the lane and the changed top with the project's own checks.

The block has no spare cells, so such a change is a change of the base layers as well as of
the metal.

## Open items

- Global routing of the top ends its repairs with 4 to 13 overflowing gcell edges (12 in the
  closing run of release 1.1, whose routing release 1.2 keeps), all over the router's adjusted
  capacity with free tracks; in release 1.0 they lay at the edge rings' pin edges of lanes 4 and
  5, and those of 1.1 were not located. The detailed router leaves no violation. Six layouts
  were tried against it (`runs/top_overflow_and_vss.rst`); none reached zero.
- The top's hold slack is thin: +6.1 ps at FF in the top's sign-off and through both levels,
  and +1.0 ps in the flow's own final report on the same layout.
- The architecture's finer budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row).
- Surviving mutants: 4 of 30 and 3 of 20 at the changed top (26 caught against a bar of 26),
  and 3 of 30 and 3 of 20 at the lane; with the lane's own bench alone, which is what binds the
  lane at a release, 3 of 30 and 5 of 20. One of the top's is new in release 1.2: an edge ring
  mutant that release 1.1's sign-off proved equivalent now reaches the standby bit, and its
  proof no longer ends in time. Each is traced by reading the RTL in `runs/mutant_survivors.rst`;
  that reasoning is no proof.
- No run samples the standby bit in the one idle cycle of a lane that is re-armed while it
  drains, in which it reads 1 before the lane's clear (*Yadkin-TIE design review*, finding 29). The
  specification and the interface describe it, and the software procedure cancels a held arm
  first.
- The changed top was not compared with release 1.1's netlist with only the three changed read
  data inputs freed (finding 32). `[frozen]` keeps every start cell's place, and `rtl` compares
  the changed top with the patched RTL.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The lane's shift clock at its `adc_clk` pin (`scan_adc_clk`) has its limits, the scan
  clock's period and uncertainty, in the lane's configuration: the locked limits name only
  `scan_clk`.
- Release 1.0 (688d673) is not signed off: its top's own cells drew 31.0% of their full-load
  power when idle. Release 1.1 and 1.2 replace it.

## Building and testing

The test command is

    make ci

It runs, in three streams side by side, the reference model's tests, the testbench on the RTL
at both levels with its line and branch coverage and the patched testbench on release 1.2's
patched RTL with its coverage, the four-state reset check, the lane's idle ADC reset test, the
branch gate's wake-up bench, the standby bench and the lane's mutants; the changed top's mutants
on the patched RTL; and the lane's flow through placement with checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the equivalence of
the placed lane with its RTL, the early sign-off of both levels (the top on its synthesized
netlist, with the lane's views from its placement) and the floorplan and scan check.
A clean run of `.ci/run` with an empty home folder passed at 0999470, the commit before this
README's last change, in 1,340 s (22.3 minutes) with nothing else running, and at 843f84c, the
commit that the closing run built, in 1,261 s beside the closing run's `make` and the lane's
sign-off on 8 threads. Both are over the 20 minutes aimed at; before release 1.2 added the
patched testbench with its coverage, the standby bench and the changed top's mutants, a clean
run took 935 s (at 11316e4). Which stream now takes longest was not measured.

`make` alone builds both levels to GDS, makes release 1.2's change on the routed top, and draws
the layout pictures. `make signoff` runs the sign-off of the lane and of the changed top, the
project's own checks (`make signoff-checks`), the four-state reset check and the changed paths'
report (`make eco-paths`); `make signoff-release-1.1` signs off release 1.1's top.
`make release` then runs the release bars of the lane and the changed top side by side
(`signoff run ... --release`, into `build/sig_release_lane` and `build/sig_release_top`).
`make handoff` writes the hand-off views of the lane and of the changed top from their routed
databases into `build/handoff/tie_lane` and `build/handoff/tie_top`: GDS, LEF abstract, Liberty
views at SS, TT and FF in the `func` and `shift` modes, netlists with and without physical-only
cells and with supplies, SPEF, and the constraints of both modes, each folder with a
`manifest.csv` that names each file's stage, run and commit. The target fails when a file is
missing, empty or older than its layout. `doc/integration.rst` is the reference for chip
integration.

The project needs the installed `signoff` command, which is its sign-off (only a
`SIGNOFF PASS` from it counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, GNU patch and Python 3. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step each runs
are listed in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `models/` | behavioural models of the two register-file macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, a lane-level testbench and the four-state reset bench |
| `eco/` | release 1.2's change: the RTL and test patches, the script on the routed top, the changed paths' report |
| `tests/` | test cases, the branch gate's wake-up bench and the standby bench |
| `checks/` | the project's own sign-off checks |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface description, integration notes, design review, release notes |
| `runs/` | table of runs, run records and layout pictures |
