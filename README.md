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

Release 1.4 mends two defects of the RTL and two weak points of the constraints, the flow and the
idle-power measurement, and lays both levels out again (`runs/release_1_4.rst`). The lane's edge
queue has room of its own for the edges in flight, so that bursts of three- and four-crossing
words lose nothing at two edges a word; an ADC reset on an idle lane opens the lane's core clock
for one cycle, so no stale FIFO word is read afterwards; the flow repairs the stream outputs' hold
with the right sign and for their shift offset, whose shift-mode budget is 0 again; and each ADC
data bit has one port buffer under its lane. Its closing run started from a clean checkout of
97afd52 with an empty build folder and 8 threads: `make` built both levels, byte for byte the
trial build from which the sign-off's record figures were taken (b18d221 and c2dd27b, whose
commits after 97afd52 change only `runs/signoff.csv` and `signoff/pending`). In the same folder
the commands of `make signoff` ran one by one: the lane's sign-off at b18d221, the top's sign-off
at c2dd27b, then the project's own checks and the four-state reset check. `make handoff` followed; the release bars were not run.
Both sign-offs give `SIGNOFF PASS` (lane 27 checks passed, top 29). The design is **not signed off** at
release 1.4, because three of the project's own figures miss their targets and stand in
`signoff/pending`: the lane's starting and placed utilization, since the deeper queue came after
the outline was frozen, and the top's own idle power with live ADC buses (see the open items).

## Releases

Each release builds and signs off at its own commit, from a clean checkout with an empty build
folder. Release 1.2's change scripts, patches and sign-off configuration stand in `eco/` (outside
the build and continuous integration), and run with the Makefile of 406ed0d.

| release | commit | what it is | build and sign-off |
|---|---|---|---|
| 1.0 | 688d673 | the first layout of both levels; not signed off (the top's own cells drew 31.0% of full-load power when idle) | `make`, then `make signoff` |
| 1.1 | ed370ab | the top's own `core_clk` sinks behind a branch clock gate; signed off | `make`, then `make signoff` |
| 1.2 | 406ed0d | `MARK_STATUS` standby and `ID` 0x0002 as an engineering change on release 1.1's routed top, from patches in `eco/`; signed off | `make` (release 1.1 and the change), then `make signoff` (the lane and the changed top); `make signoff-release-1.1` for 1.1's top |
| 1.3 | 9054a12 and the documents after it (closing run from 6a6045c) | release 1.2's change in the sources, the fix of finding 29 and spare cells at both levels, laid out again; signed off | `make`, then `make signoff`, `make handoff` and `make release` |
| 1.4 | c2dd27b and the documents after it (closing run from 97afd52) | the deeper edge queue, the ADC reset's one-cycle opening of an idle lane's core clock, the stream outputs' hold and shift budget, one port buffer an ADC bit, laid out again; both sign-offs pass, three own targets open | `make`, then `make signoff` and `make handoff` |

## Targets and results

Figures are from the closing run of release 1.4 (above): the lane's and the top's whole
sign-offs (`signoff/tie_lane.toml`, "lane sign-off"; `signoff/tie_top.toml`, "top sign-off"),
then the project's own checks (`checks/README.rst`) on those runs' final netlists, layouts and
extracted parasitics, and the four-state reset check. `runs/release_1_4.rst` records the mends,
their benches before and after and the trial layouts; `runs/README.rst` has the table of layout
runs. `runs/signoff_tie_lane.txt` and `runs/signoff_tie_top.txt` hold the verdict lines of the two
sign-offs; `runs/release_tie_lane.txt` and `runs/release_tie_top.txt` hold those of release 1.3's
release bars. `runs/signoff.csv` holds the figures that the sign-off's record check compares,
recorded from release 1.4's layouts before the closing sign-offs.

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | PASS, 29 checks passed, 5 not applicable (lock as above, frozen, antenna, rebuilt and faults); equiv and rtl against the RTL among the passed | top sign-off |
| words lost in runs of four-crossing words and 1010 bursts, F = 8 and 12 | 0 below the bounds of "Throughput and FIFO depth" | 0 in every case at both widths; release 1.3's queue lost up to 781 words | `make check-burst` |
| stale words on an idle lane after an ADC reset, for each access that opens its clock | none read, counters unchanged | BENCH PASS, 24 of 24 cases, one core clock edge as the reset rises and none while it is held; release 1.3's RTL fails 18 | `make check-idle-adc-reset` |
| stream outputs' hold in shift, minimum output delay 0 | met | +67.7 ps at FF | top sign-off |
| spare cells | the specification's clusters, a cluster within 15 um (lane) and 30 um (top) of every point, every input tied, every output open | lane 36 clusters, 684 cells a copy, farthest core point 11.29 um; top 53 clusters, 1,007 cells, farthest point 26.99 um; no miss | `make check-spares`, and the floorplan and scan check on the placed levels |
| standby bit and `ID` 0x00020008 | every state of "Standby status" | BENCH PASS on the RTL (171 reads classified by the wake terms before their sample edge; the re-arm sweep reads 0 in the idle cycle before the clear) and on the final netlists | `make check-standby`, `make check-standby-netlist` |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 25 of 25 bench items at the top (the standby bench among them) and 16 of 16 at the lane, and 24 of 24 gate-level items at each level on the final netlists | bench and gatesim of both sign-offs |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench | `make check-lane-idle-reset` |
| branch wake-up: every wake case in the first three closed cycles | no missed update, no gate below the branch enabled while it is closed | BENCH PASS | `make check-branch-wake`, and the RTL's assertions in every simulation |
| mutants caught | 85% overall, 70% in control logic | top 26 of 30 (86.7%) and 17 of 20 (85%); lane 27 of 30 (90%) and 15 of 20 (75%); with the burst bench in the draw since a2a1c75, lane 28 of 30 (93.3%) and 16 of 20 (80%), top unchanged | both sign-offs; `signoff run ... --only coverage,mutants` on the closing run's sources after the burst bench joined the draw |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% | both sign-offs |
| no unknown control output after a 64 ns reset | none | none: 109 control signals known after reset in three release orders | `make reset-x` |
| lane setup and hold, SS/TT/FF, both modes | met | setup +44.4 ps at SS, hold +10.1 ps at FF | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +39.4 ps at SS, hold +9.9 ps at FF | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +41.9 ps at SS, hold +9.9 ps at FF; port paths +47.7 ps setup, +19.1 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 14.6 ps / 220.4 ps, 28.0 ps | lane sign-off |
| top clock slew, port skew | 60 ps at TT, port registers within 55.6 ps | 31.9 ps; the `core_clk` port registers within 31.8 ps of their mean at SS | top sign-off |
| skew and insertion through both levels | 80 ps / 350 ps ADC, 100 ps / 600 ps core | core 80.4 ps / 505.7 ps at SS and 57.2 ps / 307.5 ps at FF, over 49,053 sinks with the memories' clock pins; ADC 4.9 ps / 227.9 ps at SS | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | -25.6 to +10.9 ps at SS, TT and FF, every lane, edge and side | `make check-clock-skew`; `build/tie_top/shift_window.rpt` |
| clock-path slew limit in the constraints | measured where set | not applicable: no SDC limits the clock-path slew, so the check measures nothing; the slew at every clock pin is the sign-off's clocks check (rows above) | `make check-clock-slew` |
| static IR drop | 1% lane, 2% top | lane 0.34% VDD, 0.37% VSS; top 1.28% VDD, 1.66% VSS | both sign-offs |
| DRC, LVS, router | clean | clean at both levels | both sign-offs |
| power on the workload | recorded | lane 14.60 mW; top 245.6 mW with the lanes and memories | both sign-offs |
| idle power per level, the testbench's window | at most 15% of full load | lane 4.3% (u_lane2, the highest of eight: 0.605 against 13.958 mW); top's own cells 13.8% (0.384 against 2.782 mW), spares included; whole design 4.1% (5.227 against 126.312 mW); standard-cell power at TT. The window's buses stand still after their first word | `make check-idle-power` |
| idle power per level, every ADC bus at 1 Gb/s | at most 15% of full load | lane 5.2% (0.722 mW); top's own cells **17.2%** (0.478 mW), open; whole design 4.9% (6.251 mW) | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 2.89% of cell area with the ADC delay cells, top 8.35% (the stream outputs' shift repair among them), spares left out of the area | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 14,196 to 14,251 flip-flops (14,187 to 14,242 shift cycles) through all lanes, no wrong or unknown bit; the spare flip-flops are in no chain | `make check-scan-shift` |
| lane cells | about 26,000 (plan) | 36,652 logic cells, and 684 spares | lane sign-off |
| top logic cells | about 16,000 (plan) | 3,482, and 1,007 spares | top sign-off |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), frozen with the RTL; 65.8% at start, 71.0% placed and 73.3% routed with the spares (open) | lane sign-off, `make check-floorplan-figures`, floorplan log |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels 10 um | top sign-off |

The lane is about 40% over its planned cell count, most of it the edge queue's room for the edges
in flight, and the top logic is about a fifth of its plan. Neither was padded or cut. The lane
outline was sized from the netlist at the first RTL freeze and is a fixed figure in the flow.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) was frozen at commit bb2639e for release 1.1.
Release 1.3 changed it twice, each for a reason named in its commit: e2ad7ce folds release 1.2's
change into `rtl/top` (and its testbench changes into `tb/` and `tests/`), and f35e602 adds the
arm bit to the lane's table and ring gate enables (review finding 29). Release 1.4 changed it
once, in e700aa7: the edge queue's depth and the ADC reset's one-cycle term in the lane's core
gate enable, each for a failing test named in the commit. A later change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Engineering changes

The next change is made on release 1.4's routed layouts, in the metal and via layers alone, with
the spare cells (*Yadkin-TIE specification*, "Spare cells"; `build/handoff/<level>/<level>_spares.csv`
lists every spare with its cell, cluster and place):

1. Write the change into the specification and the interface, and have it reviewed
   (*Yadkin-TIE design review*).
2. Change the RTL and the testbench in place, with a bench of the change's own under `tests/`
   that fails on release 1.4's RTL.
3. Write the layout change as a script on the routed database of the level, in a build folder of
   its own: it finds its nets by query, takes the spares of the nearest clusters, moves their
   inputs from the cluster's tie net to the change's nets and connects their outputs, destroys
   the wires of every touched net, and routes them incrementally (global, then detailed). No cell
   is added, moved or resized. The stock flow's finish and GDS steps follow.
4. Give the changed level a sign-off configuration of its own: the same limits file, the
   resynthesized RTL as `files.synth`, and a `[frozen]` table against release 1.4's final DEF
   that keeps `base_layers` with the ports, pins, pin order, outline and clock tree, with goals on
   the change's figures (no cell added, removed, resized or moved, and the nets rerouted).
5. Run `make signoff` from a clean checkout, with the change's stage and configuration in the
   Makefile, and keep release 1.4's targets beside them.

A used spare flip-flop joins no scan chain unless the change also connects its scan pins, and
the change's record says which it does.

## Open items

- The lane's utilization misses its targets (`signoff/pending`, `tie_lane-starting-utilization`
  and `tie_lane-placed-utilization`): 65.8% at start against the 58% planned, and 71.0% placed
  against the floorplan check's window of 56 to 66%. The edge queue's 16 entries for the edges in
  flight (1,202 flip-flops at F = 8) came after the outline was frozen at 9,112.5 um2, which the
  specification's limits keep. The lane routes with no violation and meets timing at that
  utilization. A queue of 16 + 2 ceil(F / 2) entries (600 flip-flops less) met the tested
  bounds in simulation but not the specification's derivation (review finding 41), and narrower
  queue records were not tried.
- The top's own cells draw 17.2% of their full-load power when disarmed with every ADC bus at
  1 Gb/s (`idle-power-live-buses`), against 15%; in the testbench's own window, whose buses stand
  still after their first word, they draw 13.8%. Of the idle power with live buses, the
  `core_clk` tree up to the lanes' pins and the branch gates takes about 0.35 mW and the 768 ADC
  port buffers, which the sign-off asks for at every switching port, about 0.09 mW. Two
  buffering schemes were measured (`runs/release_1_4.rst`); a cheaper tree was not tried.
- Global routing of the top ends its repairs with 46 overflowing gcell edges in the closing run
  (11 in release 1.3), each a track over the router's adjusted capacity with free tracks, and the
  detailed router leaves no violation. Release 1.3 located the cause at the memories' pin edges
  in the macro band (`runs/base_release_1_3.rst`); release 1.4's trials rose from 12 to 89 and 46
  edges once the ADC buses took one buffer each under the lanes, where it was not traced further.
- The top's hold slack is thin: +9.9 ps (+5.7 ps in release 1.3) at FF in the top's sign-off.
  Its hold buffers take 8.35% of its own cell area against 10% (4.54% in release 1.3): the stream
  outputs' repair for their shift offset adds delay cells on all 70 outputs, and the ADC buses'
  repair chains, which counted in the area, are gone.
- The deeper edge queue shifts its entries on every edge the loop takes, so the lane's power on
  the workload rose from 12.81 to 14.60 mW.
- The architecture's finer budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row).
- The scan clock's tree to the ADC multiplexers is fixed while the `core_clk` tree follows the
  placement, so the shift window holds only while the tree builder's result stays near release
  1.2's; the layout flow's window check stops a build that falls outside it.
- The flow's measure of the stream outputs' shift offset counts from the stream registers' mean
  arrival, and the outputs' repair allows 15 ps beyond it; the sign-off's shift timing, not the
  flow, is the final judge of that hold (+67.7 ps at FF in the closing run).
- The top's spares do not reach the middle of the channels between the lanes (up to about
  70 um), where only the scan clock's trunk stands.
- Surviving mutants: 4 of 30 and 3 of 20 at the top (26 caught against a bar of 26), and 2 of 30
  and 4 of 20 at the lane once the burst bench joined both levels' draws after the closing run
  (the closing sign-offs ran without it: the lane then left 3 and 5). Two of the top's survivors
  sit in lane instances' edge queue write slots and were not traced. Each other survivor is
  traced by reading the RTL in `runs/mutant_survivors.rst`; that reasoning is no proof.
- The `ID` of releases 1.3 and 1.4 keeps release 1.2's version, which the locked testbench reads,
  so software cannot tell them apart.
- The idle ADC reset bench covers neither a reset that falls nor one that is released while the
  ADC clock is stopped, nor a held reset after a core reset or after an ADC reset and `CTRL` 0.
- No test in the tree holds the design to the bound that "Mark merger" gives for a list's first
  beat after its hand-over timeout.
- Release 1.2's changed top was not compared with release 1.1's netlist with only the three
  changed read data inputs freed (review finding 32).
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The lane's shift clock at its `adc_clk` pin (`scan_adc_clk`) has its limits, the scan
  clock's period and uncertainty, in the lane's configuration: the locked limits name only
  `scan_clk`.
- Release 1.0 (688d673) is not signed off: its top's own cells drew 31.0% of their full-load
  power when idle. Releases 1.1 to 1.3 were signed off; release 1.4 is not (above).

## Building and testing

The test command is

    make ci

It runs, in three streams side by side, the reference model's tests, the testbench on the RTL
at both levels with its line and branch coverage, the four-state reset check, the lane's idle ADC
reset test, the idle ADC reset bench, the branch gate's wake-up bench, the standby bench, the
burst bench at F = 8 and F = 12 and the lane's mutants; the top's mutants; and the lane's flow
through placement with checks for unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies and unclocked registers other than spare flip-flops, the equivalence of the
placed lane with its RTL, the early sign-off of both levels (the top on its synthesized netlist,
with the lane's views from its placement) and the floorplan and scan check with its spare part on
both placed levels. That check reports the lane's placed utilization as open, since
`signoff/pending` lists it. A clean run of `.ci/run` with an empty home folder passed at 84aed1b,
whose later commits change only documents, in 1,027 s (17.1 minutes) with nothing else running,
and before the burst bench joined the mutant draws at f27a03b in 1,057 s alone and at 948fa04 in
900 s beside the closing run's lane sign-off on 8 threads; release 1.3's passed in 932 s alone.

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
| `tests/` | test cases, the branch gate's wake-up bench, the standby bench, the idle ADC reset bench and the burst bench |
| `checks/` | the project's own sign-off checks |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, spare cells, placement, clock tree and routing scripts and settings, and the floorplan, scan and spare checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the specification's limits and the open items (`pending`) |
| `eco/` | release 1.2's engineering-change scripts, patches and configuration, run at 406ed0d |
| `doc/` | specification, interface description, integration notes, design review, release notes |
| `runs/` | table of runs, run records and layout pictures |
