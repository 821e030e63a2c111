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

![The placed top level of the closing run of 1.1: eight lanes on the south edge, each lane's pattern table and edge ring above it, the mark lists at the centre](runs/tie_top_place.png)

Release 1.1 puts the top's own `core_clk` sinks behind a branch clock gate, built as nine
copies of one gate on one registered enable, against the idle power miss of release 1.0
(`doc/specification.rst`, "Branch gate"). Its closing run is `make`, then `make signoff` and
`make handoff`, on a clean checkout of a2d5aec with an empty build folder and 8 threads, with
`make release-lane` beside the sign-off and `make release-top` after it (at c0a3d09, which
changes only the open list and records). `make signoff` gives `SIGNOFF PASS` at both levels (27
checks passed at the lane, 29 at the top), and every one of the project's own checks passes in
it: scan shift, timing through both levels, clock skew and insertion with the shift window, the
clock-path slew check, hold-buffer area, floorplan figures, idle power per level, the lane's
idle ADC reset test, the branch's wake-up bench and the four-state reset check. The top's own
cells draw 14.4% (0.417 against 2.902 mW) of their full-load power when every channel is
disarmed (31.0% in release 1.0), each lane at most 4.8% and the whole design 4.6%. The design
is therefore **signed off** at release 1.1. `make handoff` then wrote and checked 14 views a
level from the closing run's layouts, and the release bars passed at both levels (`SIGNOFF PASS
tie_lane: 27 passed`, `SIGNOFF PASS tie_top: 29 passed`).

Release 1.0 (688d673) stays buildable as it was. The RTL is frozen at bb2639e (see below).

## Targets and results

Figures are from the closing run of release 1.1 (above): `make signoff` ran the whole
sign-off of `signoff/tie_lane.toml` ("lane sign-off") and of `signoff/tie_top.toml` ("top
sign-off"), then the project's own checks (`checks/README.rst`) on those runs' final netlists
and extracted parasitics, and the four-state reset check. The release bars ran as
`make release-lane` beside the sign-off and `make release-top` after it. `runs/README.rst` has
the table of layout runs and the record of each run that decided something;
`runs/top_idle_power.rst` has the trials of the branch's clock tree. `runs/signoff_tie_lane.txt`
and `runs/signoff_tie_top.txt` hold the verdict lines of the two sign-offs,
`runs/release_tie_lane.txt` and `runs/release_tie_top.txt` those of the release bars.
`runs/signoff.csv` holds the figures that the sign-off's record check compares: the top's were
recorded from the routed top of trial 15, which the closing run rebuilt byte for byte from a
clean checkout, with the lane's bench figures recorded again beside them (its layout figures
stand from earlier runs of the same lane); the record check passed at both levels (21 of 21
figures each), and recording them again from the closing run's own layouts after its sign-off
left the file unchanged.

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | PASS, 29 checks passed, 5 not applicable (lock as above) | top sign-off |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 25 of 25 bench items at the top and 16 of 16 at the lane, on the RTL, and 24 of 24 gate-level items at each level on the final netlists | bench and gatesim of both sign-offs |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench | `make check-lane-idle-reset` in `make signoff` |
| branch wake-up: every wake case in the first three closed cycles | no missed update, no gate below the branch enabled while it is closed | BENCH PASS, every case in closed cycles 1 to 3, 1,149 of 29,620 core cycles with the gate closed | `make check-branch-wake` in `make signoff`, and the RTL's assertions in every simulation |
| mutants caught | 85% overall, 70% in control logic | top 27 of 30 (90%) and 17 of 20 (85%); lane 27 of 30 (90%) and 17 of 20 (85%), and 27 of 30 and 15 of 20 (75%) by its own bench alone | both sign-offs |
| release bars | SIGNOFF PASS with `--release` | lane PASS, 27 passed; top PASS, 29 passed (65 minutes) | `make release-lane`, `make release-top` |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% (the lane by its own bench alone) | both sign-offs |
| no unknown control output after a 64 ns reset | none | none: 109 control signals known after reset in three release orders (together, staggered, reverse) | `make reset-x` in `make signoff` |
| lane setup and hold, SS/TT/FF, both modes | met | setup +39.4 ps at SS, hold +9.2 ps at FF (shift) | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +60.4 ps at SS, hold +6.1 ps at FF | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +36.9 ps at SS, hold +6.1 ps at FF; port paths +110.5 ps setup, +6.1 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 12.5 ps / 217.5 ps, 26.9 ps | lane sign-off |
| top clock slew | 60 ps at TT | 38.5 ps | top sign-off |
| skew and insertion through both levels | 80 ps / 350 ps ADC, 100 ps / 600 ps core | core 67.7 ps / 534.0 ps at SS and 58.6 ps / 334.4 ps at FF, over 40,581 sinks with the memories' clock pins; ADC 5.5 ps / 246.7 ps at SS | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | -25.2 to +4.4 ps at SS, TT and FF, every lane, edge and side; -23.6 to +7.7 ps in the top flow's own report | `make check-clock-skew`; the top's flow (`build/tie_top/shift_window.rpt`) |
| static IR drop | 1% lane, 2% top | lane 0.23% VDD, 0.26% VSS; top 1.27% VDD, 1.65% VSS | both sign-offs |
| DRC, LVS, router | clean | clean at both levels; the deck ran on 36 of the lane's 98 windows and 252 of the top's 1,260 | both sign-offs |
| power on the workload | recorded | lane 12.69 mW; top 230.3 mW with the lanes and memories | both sign-offs |
| idle power per level | at most 15% of full load | lane 4.8% (u_lane2, the highest of eight: 0.589 against 12.264 mW); top's own cells 14.4% (0.417 against 2.902 mW; 31.0% in 1.0); whole design 4.6% (5.132 against 112.754 mW); standard-cell power at TT | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 3.08% of cell area with the ADC delay cells, top 6.05% | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,084 to 12,131 flip-flops (12,075 to 12,122 shift cycles) through all lanes, no wrong or unknown bit | `make check-scan-shift` |
| lane cells | about 26,000 (plan) | 32,893 logic cells | lane sign-off |
| top logic cells | about 16,000 (plan) | 3,468 | top sign-off |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), frozen with the RTL; 58.3% at start, 63.4% routed | lane sign-off, floorplan log |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels 10 um | top sign-off |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`,
and the top logic is about a fifth of its plan. Neither was padded or cut. The lane outline
was sized from the netlist at the first RTL freeze and is now a fixed figure in the flow;
the fix below moved the starting utilization from 58.0% to 58.3%.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) is frozen at commit bb2639e, which puts the
top's own `core_clk` sinks behind the branch clock gate. The reason for that change was the
idle power report of release 1.0: the top's own cells drew 31.0% of their full-load power
when disarmed, against the specification's 15% (`runs/top_idle_power.rst`). The function is
unchanged at the ports but for one `core_clk` cycle that a register access or a returned
list waits while the branch wakes (`doc/interface.rst`, "Register port"); the locked
top-level testbench passes unchanged on the RTL and on both final netlists. The earlier
freeze, 8f5b924, blocked the input FIFO's read on the arming flush edge after a failing
`+test=idle_adc_reset` (`runs/idle_adc_reset.rst`). A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The closing run of 1.1 built
a2d5aec, whose RTL is that of bb2639e; the commits after the freeze change the top's layout
scripts, the records and the documents.

## Open items

- Global routing of the top ends its repairs with 4 to 13 overflowing gcell edges (12 in the
  closing run of 1.1, 5 in the first layout of 1.1, 7 in release 1.0's), all over the router's
  adjusted capacity with free tracks; in release 1.0 they lay at the edge rings' pin edges of
  lanes 4 and 5, and those of 1.1 were not located. The detailed router leaves no violation.
  Six layouts were tried against it (`runs/top_overflow_and_vss.rst`); none reached zero.
- The top's hold slack is thin: +6.1 ps at FF in the top's sign-off and through both levels,
  and +1.0 ps in the flow's own final report on the same layout.
- The architecture's finer budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row).
- Surviving mutants: 3 of 30 and 3 of 20 at each level in the closing run's sign-offs. With the
  lane's own bench alone, which is what binds the lane at a release, the lane keeps 3 of 30 and
  5 of 20 (27 and 15 caught against bars of 26 and 14, in the release bars). Each is traced by reading the RTL in
  `runs/mutant_survivors.rst`; that reasoning is no proof.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The lane's shift clock at its `adc_clk` pin (`scan_adc_clk`) has its limits, the scan
  clock's period and uncertainty, in the lane's configuration: the locked limits name only
  `scan_clk`.
- Release 1.0 (688d673) is not signed off: its top's own cells drew 31.0% of their full-load
  power when idle. Its release bars and hand-off views stand in its history
  (`runs/release_tie_top.txt` at 688d673). Release 1.1 replaces it.

## Building and testing

The test command is

    make ci

It runs, in three streams side by side, the reference model's tests, the testbench on the RTL
at both levels with its line and branch coverage, the four-state reset check, the lane's idle
ADC reset test, the branch gate's wake-up bench (`make check-branch-wake`) and the lane's
mutants; the top's mutants; and the lane's flow through placement with checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the
equivalence of the placed lane with its RTL, the early sign-off of both levels (the top on its
synthesized netlist, with the lane's views from its placement) and the floorplan and scan
check. A clean run of `.ci/run` with an empty home folder passed at 11316e4, the commit before
this README's last change, in 935 s (15.6 minutes) with nothing else running; at a2d5aec, the
commit that the closing run built, it passed in 1,070 s beside the top's sign-off on 8 threads.

`make` alone builds both levels to GDS with the lane's views and the layout pictures (14.5
minutes on 8 threads in the closing run, beside a run of `.ci/run`). `make signoff` runs the sign-off of both levels,
the project's own checks (`make signoff-checks`) and the four-state reset check.
`make release` then runs the release bars of both levels side by side
(`signoff run ... --release`, into `build/sig_release_lane` and `build/sig_release_top`).
`make handoff` writes the hand-off views of both levels from their routed databases into
`build/handoff/tie_lane` and `build/handoff/tie_top`: GDS, LEF abstract, Liberty views at SS,
TT and FF in the `func` and `shift` modes, netlists with and without physical-only cells and
with supplies, SPEF, and the constraints of both modes, each folder with a `manifest.csv` that
names each file's stage, run and commit. The target fails when a file is missing, empty or
older than its layout. `doc/integration.rst` is the reference for chip integration.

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
| `checks/` | the project's own sign-off checks |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface description, integration notes, design review, release notes |
| `runs/` | table of runs, run records and layout pictures |
