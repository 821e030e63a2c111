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

![The routed top level: eight lanes on the south edge, each lane's pattern table and edge ring above it, the mark lists at the centre](runs/tie_top_route.png)

Release 1.0 is commit 688d673 (`doc/release_notes.rst`). The design is **not signed off**:
the release run, `make signoff`, `make handoff` and `make release` on a clean checkout of
688d673 with an empty build folder, gives `SIGNOFF PASS` at both levels, and every own check
passes in that run but one, idle power per level, where the top's own cells draw 31.0% of
their full-load power when disarmed, against 15%. That miss stands in `signoff/pending`
(`idle_power_top`) after three kinds of clock gating were tried against it
(`runs/top_idle_power.rst`). Both levels are routed to GDS with no router violation, meet
setup and hold at SS, TT and FF in the functional and shift modes, and hold the static drop
under the specification's shares. The RTL is frozen at 8f5b924 (see below).

## Targets and results

Figures are from the release run: `make signoff` on a clean checkout of 688d673 with an empty
build folder, 8 threads, which rebuilt both levels and ran the whole sign-off of
`signoff/tie_lane.toml` ("lane sign-off"), then of `signoff/tie_top.toml` ("top sign-off"),
then the project's own checks (`make signoff-checks`, `checks/README.rst`) and the four-state
reset check on those runs' final netlists and extracted parasitics; then `make handoff` and
`make release` in the same folder. The design at 688d673 is that of the closing run of
e8a79a9: the commits between added the release target, documents and run records, and an RTL
change that was taken back whole (d49bd40). Every figure of `runs/signoff.csv` repeated
exactly in the release run. `runs/README.rst` has the
table of layout runs and a record of each run that decided something; `runs/signoff_tie_lane.txt`
and `runs/signoff_tie_top.txt` hold the verdict lines.

| target | specification | result | run |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 27 checks passed, 7 not applicable (lock among them: the clean checkout's folder has no lock to compare, and `signoff lock` passes in the work tree) | lane sign-off |
| top whole sign-off | SIGNOFF PASS | PASS, 29 checks passed, 5 not applicable (lock as for the lane) | top sign-off |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-offs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-offs |
| testbench runs | every run passes | 12 of 12 at the top, 17 of 17 at the lane (its 5 own runs included), on the RTL and on both final netlists | bench and gatesim of both sign-offs |
| idle ADC reset alone, then arming on a flat input | no edge, no ring write | none, in 6 of 6 rounds of the lane bench and 24 of 24 lane rounds of the top bench | `make check-lane-idle-reset`, `+test=reset_adc` in both sign-offs |
| mutants caught | 85% overall, 70% in control logic | top 27 of 30 (90%) and 17 of 20 (85%); lane 27 of 30 (90%) and 17 of 20 (85%) with its own bench and the lane bench, and 27 of 30 (90%) and 15 of 20 (75%) by its own bench alone | both sign-offs; the release bars for the lane's own bench |
| release bars | SIGNOFF PASS with `--release` | PASS at both levels: lane 27 passed, top 29 passed | `make release` in the release run |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% (the lane by its own bench alone) | both sign-offs |
| no unknown control output after a 64 ns reset | none | none, in three release orders | `make reset-x` in the release run |
| lane setup and hold, SS/TT/FF, both modes | met | setup +39.4 ps at SS, hold +9.2 ps at FF | lane sign-off |
| top setup and hold, SS/TT/FF, both modes | met | setup +43.6 ps at SS, hold +7.3 ps at FF | top sign-off |
| timing through both levels, SS/TT/FF, both modes, every path | met | met, ports included: setup +36.9 ps at SS, hold +7.3 ps at FF; port paths +43.9 ps setup, +22.5 ps hold | `make check-flat-timing` |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 12.5 ps / 217.5 ps, 26.9 ps | lane sign-off |
| skew and insertion through both levels at SS | 80 ps / 350 ps ADC, 100 ps / 600 ps core | ADC 5.5 ps / 255.4 ps; core 81.2 ps / 485.4 ps over 40,579 sinks with the memories' clock pins (57.1 ps / 292.9 ps at FF) | `make check-clock-skew` |
| shift window between each lane's clock pins | `adc_clk` within 60 ps of `core_clk` | +13.9 to +52.4 ps at SS, TT and FF, every lane, edge and side | `make check-clock-skew`; the top's flow (`build/tie_top/shift_window.rpt`) |
| static IR drop | 1% lane, 2% top | lane 0.23% VDD, 0.26% VSS; top 1.27% VDD, 1.65% VSS | both sign-offs |
| DRC, LVS, router | clean | clean at both levels; the deck ran on 36 of the lane's 98 windows and 252 of the top's 1,260 | both sign-offs |
| power on the workload | recorded | lane 12.69 mW; top 230.3 mW with the lanes and memories | both sign-offs |
| idle power per level | at most 15% of full load | lane 4.8% (u_lane2, the highest of eight: 0.589 against 12.263 mW); top's own cells 31.0% (0.904 against 2.915 mW), a miss; whole design 5.0% (5.619 against 112.771 mW); standard-cell power at TT | `make check-idle-power` |
| hold buffers per level | under 8% lane, 10% top | lane 3.08% of cell area with the ADC delay cells, top 4.74% | `make check-hold-area` |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,082 to 12,131 flip-flops (12,073 to 12,122 shift cycles) through all lanes, no wrong or unknown bit | `make check-scan-shift` |
| lane cells | about 26,000 (plan) | 32,893 logic cells | lane sign-off |
| top logic cells | about 16,000 (plan) | 3,552; 265,463 with the lanes | top sign-off |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), frozen with the RTL; 58.3% at start, 63.4% routed | lane sign-off, floorplan log |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels 10 um | top sign-off |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`,
and the top logic is about a fifth of its plan. Neither was padded or cut. The lane outline
was sized from the netlist at the first RTL freeze and is now a fixed figure in the flow;
the fix below moved the starting utilization from 58.0% to 58.3%.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) is frozen at commit 8f5b924, which blocks
the input FIFO's read on the arming flush edge. The reason for that change was a failing
test, the lane's `+test=idle_adc_reset`: an ADC reset alone on an idle lane, then arming on a
flat input, gave a false edge and a ring write during CLEAR in 3 of 6 rounds on the RTL of the
earlier freeze, f51e8fd (`runs/idle_adc_reset.rst`). Every layout and figure above comes from
the RTL of 8f5b924. A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

## Open items

- Idle power of the top's own cells: 31.0% of full load (0.904 against 2.915 mW at TT),
  against 15%; the design is not signed off while it stands. The core clock tree to the lanes'
  pins, the memory gates and the top's registers takes 0.49 mW of it. Three kinds of clock
  gating were tried (`runs/top_idle_power.rst`): gates on every idle register (25.5%, and the
  lane-bound registers then missed setup), gates on the registers that do not drive the lanes
  (28.0%), and one gate on the top's whole branch of `core_clk` (13.5%, on its own layout with
  the sign-off's extraction). The third meets the limit but broke the core clock skew limit
  through both levels, 179.7 ps against 100 at SS, because the branch tree reached lane 7's
  two memory gates 120 to 135 ps late; repeaters from the branch's root brought that to
  114.1 ps. It was taken back (d49bd40); a tree built for the memory gates at the die's ends
  is the next step. Each lane (at most 4.8%) and the whole design (5.0%) pass.
- Global routing of the top ends its repairs with 4 to 8 overflowing gcell edges (7 in the
  release run's top), all over the router's adjusted capacity with free tracks, at the edge
  rings' pin edges of lanes 4 and 5; the detailed router leaves no violation. Six layouts were
  tried against it (`runs/top_overflow_and_vss.rst`); none reached zero.
- The shift window at SS comes within 8 ps of its 60 ps bound on lanes 2 to 5; it moved by
  some 20 ps between layouts of the scan clock tree.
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
ADC reset test and the lane's mutants; the top's mutants; and the lane's flow through
placement with checks for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the equivalence of the placed lane with its RTL, the early sign-off of
both levels (the top on its synthesized netlist, with the lane's views from its placement)
and the floorplan and scan check. A clean run of `.ci/run` with an empty home folder took
15.6 minutes (934 s) on this machine and passed at cacebd0, the commit before this
README's last change (at 688d673, at low priority beside the release run, 1,023 s).

`make` alone builds both levels to GDS with the lane's views and the layout pictures (7
minutes on 8 threads in the release run). `make signoff` runs the sign-off of both levels,
the project's own checks (`make signoff-checks`) and the four-state reset check; in the
release run it took 109 minutes, beside other runs, and ended with the idle power check's
failure, the only one. `make release` then runs the release bars of both levels side by side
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
