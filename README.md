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

Release 1.3 is a new base for both levels. It folds release 1.2's change (the standby bit in
`MARK_STATUS` bit 3 and the `ID` version 0x0002) into `rtl/`, `tb/` and `tests/`, fixes review
finding 29 at its cause (the lane's table and ring gate enables now cover the idle cycle before a
re-armed lane's clear, so standby reads 0 there), and adds spare cells at both levels, so that a
later change can be made in the metal and via layers alone (*Yadkin-TIE specification*, "Spare
cells"): 36 clusters of 18 spares and a tie cell in the lane, in all eight copies, and 53 at the
top. Both levels were laid out again from the new RTL and closed on that layout
(`runs/base_release_1_3.rst`). Its closing run started from a clean checkout of 6a6045c with an
empty build folder and 8 threads: `make` built both levels. The sign-off's record figures of the
new layouts were then committed (6e4e30a, and 9054a12 for the top's power, which counts the lanes'
own power only from a passing lane report), and in the same folder at those commits, which change
only `runs/signoff.csv`, the commands of `make signoff` ran one by one: the lane's sign-off, the
top's sign-off, then the project's own checks and the four-state reset check. `make handoff`
followed. The release bars ran as `make release-lane` beside the top's sign-off and `make
release-top` after it, beside the end of the top's sign-off and the own checks. Both sign-offs give `SIGNOFF PASS` (lane 27 checks passed,
top 29), and every one of the project's own checks passes. The design is therefore **signed off**
at release 1.3. `make handoff` wrote and checked 15 views a level, the spare lists among them,
and the release bars passed at both levels (`SIGNOFF PASS tie_lane: 27 passed`, `SIGNOFF PASS tie_top: 29 passed`).

## Releases

Each release builds and signs off at its own commit, from a clean checkout with an empty build
folder.

| release | commit | what it is | build and sign-off |
|---|---|---|---|
| 1.0 | 688d673 | the first layout of both levels; not signed off (the top's own cells drew 31.0% of full-load power when idle) | `make`, then `make signoff` |
| 1.1 | ed370ab | the top's own `core_clk` sinks behind a branch clock gate; signed off | `make`, then `make signoff` |
| 1.2 | 406ed0d | `MARK_STATUS` standby and `ID` 0x0002 as an engineering change on release 1.1's routed top, from patches in `eco/`; signed off | `make` (release 1.1 and the change), then `make signoff` (the lane and the changed top); `make signoff-release-1.1` for 1.1's top |
| 1.3 | 9054a12 and the documents after it (closing run from 6a6045c) | release 1.2's change in the sources, the fix of finding 29 and spare cells at both levels, laid out again; signed off | `make`, then `make signoff`, `make handoff` and `make release` |

## Targets and results

Figures are from the closing run of release 1.3 (above): the lane's and the top's whole
sign-offs (`signoff/tie_lane.toml`, "lane sign-off"; `signoff/tie_top.toml`, "top sign-off"),
then the project's own checks (`checks/README.rst`) on those runs' final netlists, layouts and
extracted parasitics, and the four-state reset check. `runs/base_release_1_3.rst` records the new
base, the spare cells as built, what moved against release 1.2 and why, and what failed on the
way; `runs/README.rst` has the table of layout runs. `runs/signoff_tie_lane.txt` and
`runs/signoff_tie_top.txt` hold the verdict lines of the two sign-offs,
`runs/release_tie_lane.txt` and `runs/release_tie_top.txt` those of the release bars.
`runs/signoff.csv` holds the figures that the sign-off's record check compares, recorded from
release 1.3's layouts before the closing sign-offs.

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | PASS, 29 checks passed, 5 not applicable (lock as above, frozen, antenna, rebuilt and faults); equiv and rtl against the RTL among the passed | top sign-off |
| spare cells | the specification's clusters, a cluster within 15 um (lane) and 30 um (top) of every point, every input tied, every output open | lane 36 clusters, 684 cells a copy, farthest core point 11.28 um; top 53 clusters, 1,007 cells, farthest point of the band, north strip and south strip 27.30 um; no miss | `make check-spares`, and the floorplan and scan check on the placed levels |
| standby in the idle cycle before a re-armed lane's clear (review finding 29) | 0 | 0: on the RTL 16 reads swept 38 to 53 cycles after the disarm, one of them in that cycle; on the final netlists the same 16 reads; release 1.2's lane reads 1 there (fails) | `make check-standby`, `make check-standby-netlist` |
| standby bit and `ID` 0x00020008 | every state of "Standby status" | BENCH PASS on the RTL (171 reads classified by the wake terms before their sample edge, 2 in the enable's hold cycle) and on the final netlists | `make check-standby`, `make check-standby-netlist` |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 25 of 25 bench items at the top (the standby bench among them) and 16 of 16 at the lane, and 24 of 24 gate-level items at each level on the final netlists | bench and gatesim of both sign-offs |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench | `make check-lane-idle-reset` |
| branch wake-up: every wake case in the first three closed cycles | no missed update, no gate below the branch enabled while it is closed | BENCH PASS | `make check-branch-wake`, and the RTL's assertions in every simulation |
| mutants caught | 85% overall, 70% in control logic | top 26 of 30 (86.7%) and 17 of 20 (85%); lane 27 of 30 (90%) and 17 of 20 (85%), and 27 of 30 and 15 of 20 (75%) by its own bench alone | both sign-offs, release bars |
| release bars | SIGNOFF PASS with `--release` | lane PASS, 27 passed (mutants 27 of 30 and 15 of 20 by its own bench), 43 minutes beside the top's sign-off; top PASS, 29 passed (27 of 30, two more proved equivalent, and 17 of 20), 67 minutes | `make release-lane`, `make release-top` |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% (the lane by its own bench alone) | both sign-offs |
| no unknown control output after a 64 ns reset | none | none: 109 control signals known after reset in three release orders | `make reset-x` |
| lane setup and hold, SS/TT/FF, both modes | met | setup +38.5 ps at SS, hold +9.2 ps at FF (shift) | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +50.9 ps at SS, hold +5.7 ps at FF (func) | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +37.9 ps at SS, hold +5.7 ps at FF; port paths +58.9 ps setup, +5.7 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 14.9 ps / 227.7 ps, 27.0 ps | lane sign-off |
| top clock slew, port skew | 60 ps at TT, port registers within 55.6 ps | 41.5 ps; the port registers within 23.5 ps of their mean at SS | top sign-off |
| skew and insertion through both levels | 80 ps / 350 ps ADC, 100 ps / 600 ps core | core 53.6 ps / 531.9 ps at SS and 40.4 ps / 324.8 ps at FF, over 40,581 sinks with the memories' clock pins; ADC 5.7 ps / 249.6 ps at SS | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | -29.2 to -3.4 ps at SS, TT and FF, every lane, edge and side | `make check-clock-skew`; `build/tie_top/shift_window.rpt` |
| clock-path slew limit in the constraints | measured where set | not applicable: no SDC limits the clock-path slew, so the check measures nothing; the slew at every clock pin is the sign-off's clocks check (rows above) | `make check-clock-slew` |
| static IR drop | 1% lane, 2% top | lane 0.31% VDD, 0.36% VSS; top 1.28% VDD, 1.65% VSS | both sign-offs |
| DRC, LVS, router | clean | clean at both levels | both sign-offs |
| power on the workload | recorded | lane 12.81 mW; top 231.5 mW with the lanes and memories | both sign-offs |
| idle power per level | at most 15% of full load | lane 4.8% (u_lane2, the highest of eight: 0.598 against 12.388 mW); top's own cells 13.3% (0.396 against 2.985 mW), spares included; whole design 4.5% (5.182 against 113.985 mW); standard-cell power at TT | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 3.20% of cell area with the ADC delay cells, top 4.54%, spares left out of the area | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,084 to 12,131 flip-flops (12,075 to 12,122 shift cycles) through all lanes, no wrong or unknown bit; the spare flip-flops are in no chain | `make check-scan-shift` |
| lane cells | about 26,000 (plan) | 32,793 logic cells, and 684 spares | lane sign-off |
| top logic cells | about 16,000 (plan) | 3,482, and 1,007 spares | top sign-off |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), frozen with the RTL; 58.3% at start, 65.5% routed with the spares | lane sign-off, floorplan log |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels 10 um | top sign-off |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`,
and the top logic is about a fifth of its plan. Neither was padded or cut. The lane outline
was sized from the netlist at the first RTL freeze and is now a fixed figure in the flow;
the fix below moved the starting utilization from 58.0% to 58.3%.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) was frozen at commit bb2639e for release 1.1.
Release 1.3 changed it twice, each for a reason named in its commit: e2ad7ce folds release 1.2's
change into `rtl/top` (and its testbench changes into `tb/` and `tests/`), and f35e602 adds the
arm bit to the lane's table and ring gate enables (review finding 29). A later change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Engineering changes

The next change is made on release 1.3's routed layouts, in the metal and via layers alone, with
the spare cells (*Yadkin-TIE specification*, "Spare cells"; `build/handoff/<level>/<level>_spares.csv`
lists every spare with its cell, cluster and place):

1. Write the change into the specification and the interface, and have it reviewed
   (*Yadkin-TIE design review*).
2. Change the RTL and the testbench in place, with a bench of the change's own under `tests/`
   that fails on release 1.3's RTL.
3. Write the layout change as a script on the routed database of the level, in a build folder of
   its own: it finds its nets by query, takes the spares of the nearest clusters, moves their
   inputs from the cluster's tie net to the change's nets and connects their outputs, destroys
   the wires of every touched net, and routes them incrementally (global, then detailed). No cell
   is added, moved or resized. The stock flow's finish and GDS steps follow.
4. Give the changed level a sign-off configuration of its own: the same limits file, the
   resynthesized RTL as `files.synth`, and a `[frozen]` table against release 1.3's final DEF
   that keeps `base_layers` with the ports, pins, pin order, outline and clock tree, with goals on
   the change's figures (no cell added, removed, resized or moved, and the nets rerouted).
5. Run `make signoff` from a clean checkout, with the change's stage and configuration in the
   Makefile, and keep release 1.3's targets beside them.

A used spare flip-flop joins no scan chain unless the change also connects its scan pins, and
the change's record says which it does.

## Open items

- Global routing of the top ends its repairs with 11 overflowing gcell edges in the closing run
  (12 in release 1.2, 22 in a trial layout of release 1.3), each one track over the router's
  adjusted capacity with free tracks, and the detailed router leaves no violation. The cause is
  located: the edges lie at the memories' pin edges in the macro band, where the lane-to-macro
  nets turn and the top's own nets cross over the macros on M6 alone
  (`runs/base_release_1_3.rst`). A supply-strap trial gained nothing, and a sound removal needs
  the macros' pins to face the lanes' pins, a floorplan change of the macro band that was not
  tried.
- The top's hold slack is thin: +5.7 ps (+6.1 ps in release 1.2) at FF in the top's sign-off.
- The architecture's finer budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row).
- The scan clock's tree to the ADC multiplexers is fixed while the `core_clk` tree follows the
  placement, so the shift window holds only while the tree builder's result stays near release
  1.2's. One trial layout of release 1.3 fell outside it at every lane; the layout flow's window
  check stops such a build.
- The top's spares do not reach the middle of the channels between the lanes (up to about
  70 um), where only the scan clock's trunk stands.
- Surviving mutants: 4 of 30 and 3 of 20 at the top (26 caught against a bar of 26), and 3 of 30 and 3 of 20 at the lane; with the lane's own bench alone, which is what binds the lane at a release, 3 of 30 and 5 of 20. They are release 1.2's survivors, some under new numbers. Each is traced by reading the RTL in
  `runs/mutant_survivors.rst`; that reasoning is no proof.
- The `ID` of release 1.3 keeps release 1.2's version, which the locked testbench reads, so
  software cannot tell the two apart; the standby procedure of the interface gives the same
  result on both.
- Release 1.2's changed top was not compared with release 1.1's netlist with only the three
  changed read data inputs freed (review finding 32). Release 1.3 is compared with its own RTL.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The lane's shift clock at its `adc_clk` pin (`scan_adc_clk`) has its limits, the scan
  clock's period and uncertainty, in the lane's configuration: the locked limits name only
  `scan_clk`.
- Release 1.0 (688d673) is not signed off: its top's own cells drew 31.0% of their full-load
  power when idle. Releases 1.1 to 1.3 replace it.

## Building and testing

The test command is

    make ci

It runs, in three streams side by side, the reference model's tests, the testbench on the RTL
at both levels with its line and branch coverage, the four-state reset check, the lane's idle ADC
reset test, the branch gate's wake-up bench, the standby bench and the lane's mutants; the top's
mutants; and the lane's flow through placement with checks for unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies and unclocked registers other than
spare flip-flops, the equivalence of the placed lane with its RTL, the early sign-off of both
levels (the top on its synthesized netlist, with the lane's views from its placement) and the
floorplan and scan check with its spare part on both placed levels. A clean run of `.ci/run` with an empty home folder passed at 9e4ddc2, the commit
before this README's last change, in 932 s (15.5 minutes) with nothing else running, and at
6a6045c, the commit that the closing run built, in 1,165 s beside the closing run's `make` and a
sign-off run of the top on 12 threads. Release 1.2's took 1,261 s beside its closing run and
1,340 s alone. The changed top's bench, coverage
and mutant runs left with release 1.2's engineering-change configuration.

`make` alone builds both levels to GDS and draws the layout pictures. `make signoff` runs the
sign-off of the lane and of the top, then the project's own checks (`make signoff-checks`, the
spare check among them) and the four-state reset check. `make release` then runs the release
bars of both levels side by side (`signoff run ... --release`, into `build/sig_release_lane` and
`build/sig_release_top`). `make handoff` writes the hand-off views of both levels from their
routed databases into `build/handoff/tie_lane` and `build/handoff/tie_top`: GDS, LEF abstract,
Liberty views at SS, TT and FF in the `func` and `shift` modes, netlists with and without
physical-only cells and with supplies, SPEF, the constraints of both modes and the spare-cell
list, each folder with a `manifest.csv` that names each file's stage, run and commit. The target
fails when a file is missing, empty or older than its layout. `doc/integration.rst` is the
reference for chip integration.

The project needs the installed `signoff` command, which is its sign-off (only a
`SIGNOFF PASS` from it counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys and Python 3. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step each runs
are listed in `tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `models/` | behavioural models of the two register-file macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, a lane-level testbench and the four-state reset bench |
| `tests/` | test cases, the branch gate's wake-up bench and the standby bench |
| `checks/` | the project's own sign-off checks |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, spare cells, placement, clock tree and routing scripts and settings, and the floorplan, scan and spare checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface description, integration notes, design review, release notes |
| `runs/` | table of runs, run records and layout pictures |
