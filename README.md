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
(`doc/specification.rst`, "Branch gate"). Its closing run, `make` on a clean checkout of
bc8f050 with an empty build folder and 8 threads, then `make signoff` on b097d39 in the same
folder (the commits between change only the sign-off's record of figures and the shift
budget of the stream outputs, which no layout reads), gives `SIGNOFF PASS` for the lane
and `SIGNOFF FAIL` for the top, whose only failing check is clock slew: 20 registers that
stay on the free clock sit on one chain whose last buffer drives them over 185 um, and
their clock slew reads 101.7 ps at TT against 60. The top's record check failed as well: its
power figure had been recorded from a run of the figure checks that read an older copy of the
lane's report (128.84 mW against the sign-off's 230.35 mW, which equals release 1.0's); the
record is corrected in the landing commit. Every other check of the top passed, DRC and LVS
included. `make signoff` stopped at the top's failure, so the project's own checks were run
beside it, by their scripts, on the sign-off's final netlists and parasitics. Of
the project's own checks, those run on it so far (clock skew and insertion with the shift
window, timing through both levels, hold-buffer area, floorplan figures, idle power) pass
but one: idle power, where the top's own cells draw
15.0% of their full-load power when disarmed (0.438 against 2.918 mW), over the 15% limit by
less than 0.01 point, against 31.0% in release 1.0. The design is therefore **not signed
off**; both misses stand in `signoff/pending`. The scan shift simulation, the clock slew
script and the lane's idle ADC reset test have not yet run on its layouts.

Release 1.0 (688d673) stays buildable as it was. The RTL is frozen at bb2639e (see below).

## Targets and results

Figures are from the closing run of release 1.1 (above): `make signoff` ran the whole
sign-off of `signoff/tie_lane.toml` ("lane sign-off") and of `signoff/tie_top.toml` ("top
sign-off"); the project's own checks (`checks/README.rst`) ran on those runs' final netlists
and extracted parasitics, beside the top's sign-off. `make release` ran for the lane only
(`make release-lane`), beside the sign-off; the top's release bars and `make handoff` did not
run, since the top's sign-off fails. Rows marked 1.0 are from the release run of 688d673.
`runs/README.rst` has the table of layout runs and the record of each run that decided
something; `runs/top_idle_power.rst` has the trials of the branch's clock tree. For 1.1,
the testbench, its coverage and mutants, the four-state reset check and the wake-up bench
passed in the clean CI run at b097d39; the rows whose run names release 1.0 were not yet
read from the closing run. `runs/signoff_tie_lane.txt` holds the lane's verdict lines of the
closing run; `runs/signoff_tie_top.txt` the top's.

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | FAIL: 27 passed; failed clocks (clock slew 101.7 ps at TT on 20 of 784 clock pins, against 60 ps) and record (power_mw 230.35 against a recorded 128.84, see above); 5 not applicable | top sign-off |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 12 of 12 at the top, 17 of 17 at the lane (its 5 own runs included), on the RTL and on both final netlists | bench and gatesim of both sign-offs; release 1.0's run, not yet repeated for 1.1 |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench and 24 of 24 lane rounds of the top bench | `make check-lane-idle-reset`, `+test=reset_adc` in both sign-offs; release 1.0's run, not yet repeated for 1.1 |
| mutants caught | 85% overall, 70% in control logic | top 27 of 30 (90%) and 17 of 20 (85%); lane 27 of 30 (90%) and 17 of 20 (85%) with its own bench and the lane bench, and 27 of 30 (90%) and 15 of 20 (75%) by its own bench alone | both sign-offs; the release bars for the lane's own bench; release 1.0's run, not yet repeated for 1.1 |
| release bars | SIGNOFF PASS with `--release` | lane PASS, 27 passed; top not run | `make release-lane` in the closing run |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% (the lane by its own bench alone) | both sign-offs; release 1.0's run, not yet repeated for 1.1 |
| no unknown control output after a 64 ns reset | none | none, in three release orders | `make reset-x` in the release run; release 1.0's run, not yet repeated for 1.1 |
| lane setup and hold, SS/TT/FF, both modes | met | setup +39.4 ps at SS, hold +9.2 ps at FF | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +59.2 ps at SS, hold +1.8 ps at FF (shift, `timebase_epoch` to the west stage) | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +36.9 ps at SS, hold +2.1 ps at FF; port paths +110.5 ps setup, +2.1 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 12.5 ps / 217.5 ps, 26.9 ps | lane sign-off |
| skew and insertion through both levels at SS | 80 ps / 350 ps ADC, 100 ps / 600 ps core | core 71.4 ps / 535.6 ps over 40,581 sinks with the memories' clock pins (56.4 ps / 337.0 ps at FF); ADC 5.5 ps / 255.0 ps | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | -14.6 to +4.1 ps at SS, TT and FF, every lane, edge and side | `make check-clock-skew`; the top's flow (`build/tie_top/shift_window.rpt`) |
| static IR drop | 1% lane, 2% top | lane 0.23% VDD, 0.26% VSS; top 1.27% VDD, 1.65% VSS | both sign-offs; release 1.0's run, not yet repeated for 1.1 |
| DRC, LVS, router | clean | clean at both levels; the deck ran on 36 of the lane's 98 windows and 252 of the top's 1,260 | both sign-offs; release 1.0's run, not yet repeated for 1.1 |
| power on the workload | recorded | lane 12.69 mW; top 230.3 mW with the lanes and memories | both sign-offs |
| idle power per level | at most 15% of full load | lane 4.8% (u_lane2, the highest of eight: 0.589 against 12.265 mW); top's own cells 15.0% (0.438 against 2.918 mW), a miss by less than 0.01 point (31.0% in 1.0); whole design 4.6% (5.153 against 112.772 mW); standard-cell power at TT | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 3.08% of cell area with the ADC delay cells, top 6.33% | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,082 to 12,131 flip-flops (12,073 to 12,122 shift cycles) through all lanes, no wrong or unknown bit | `make check-scan-shift`; release 1.0's run, not yet repeated for 1.1 |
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
report, a review finding or a failing test, named in its commit.

## Open items

- Clock slew of the top's registers on the free clock: 101.7 ps at TT on 20 of 784 clock pins,
  against 60 ps, in the closing run (`signoff/pending`, `tie_top:clocks`). After the tree, the
  flow feeds the free clock's registers (synchronizers, reset hold, the branch enable's
  registers, the timebase's west start) by one chain of small buffers for each cluster, so
  that they stop drawing the tree builder's large buffers while the branch is closed; the
  cluster at the centre spans 185 um from a BUFx4f. Two layouts of the flow alone were tried
  after the run and judged by the sign-off's clock check alone: a BUFx12f as the chain's last
  stage (66.3 ps on one pin, and idle 15.0% on the flow's extraction) and a BUFx16f at the
  middle of the cluster's extent (64.4 ps on four pins); neither passes, and neither is
  committed. Splitting the cluster into chains of at most about 60 um, within the idle limit's
  0.4 points of room, or letting the tree builder build the last stage, is the next step;
  the fix needs a new top sign-off.
- Idle power of the top's own cells: 15.0% of full load in the closing run (0.438 against
  2.918 mW), over the limit by less than 0.01 point. The branch gate took it from 31.0%; what
  still runs is the free `core_clk` tree to the lanes' pins and the copies (21 buffers,
  0.22 mW on a trial layout), the `mem_clk` tree to the stream's gate (0.06 mW) and the free
  registers' chains. Layouts of the same flow read 14.6% and 14.9% on the flow's extraction
  (`runs/top_idle_power.rst`). The fix of the clock slew above must keep or widen this margin.
- Global routing of the top ends its repairs with 4 to 10 overflowing gcell edges (5 in the
  closing run's top of 1.1, 7 in release 1.0's), all over the router's adjusted capacity with free
  tracks; in release 1.0 they lay at the edge rings' pin edges of lanes 4 and 5, and the five of
  1.1 were not located. The detailed router leaves no violation. Six layouts were
  tried against it (`runs/top_overflow_and_vss.rst`); none reached zero.
- The top's hold slack is thin: +1.8 ps at FF in shift (`timebase_epoch` to the west stage's
  registers behind their own gate), +2.1 ps through both levels.
- The architecture's finer budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row).
- Surviving mutants: 3 of 30 and 3 of 20 at each level in the release run's sign-offs. With the
  top bench alone, which is what binds the lane at a release, the lane keeps 3 of 30 and 5 of
  20 (27 and 15 caught against bars of 26 and 14, in the release bars). Each is traced by reading the RTL in
  `runs/mutant_survivors.rst`; that reasoning is no proof.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The lane's shift clock at its `adc_clk` pin (`scan_adc_clk`) has its limits, the scan
  clock's period and uncertainty, in the lane's configuration: the locked limits name only
  `scan_clk`.
- Release 1.0 (688d673): the release bars (`make release`) passed at both levels in the
  release run, `SIGNOFF PASS tie_lane: 27 passed` and `SIGNOFF PASS tie_top: 29 passed`
  (`runs/release_tie_lane.txt`, `runs/release_tie_top.txt`); with the top-level testbench
  alone the lane's mutants stand at 27 of 30 and 15 of 20, against bars of 26 and 14. The
  release is not signed off while the idle miss above stands. `make handoff` wrote and checked
  14 views a level in the same folder (105 seconds), beside the project's own checks.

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
check. A clean run of `.ci/run` with an empty home folder passed at a2b9ba7, the commit
before this README's last change, in 792 s (13.2 minutes); at b097d39 it passed in 2,883 s at
the lowest priority beside the closing run's sign-off.

`make` alone builds both levels to GDS with the lane's views and the layout pictures (12
minutes on 8 threads in the closing run). `make signoff` runs the sign-off of both levels,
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
