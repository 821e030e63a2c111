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

The design is **not signed off**. Both levels are routed to GDS with no router violation
and meet setup and hold at SS, TT and FF in both modes in the sign-off's own timing. The
sign-off of the top still fails on static IR drop and on one scan chain that leaves a
synchronizer's first stage; `signoff/pending` lists every miss with its figure, and Open
items below says what is left.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of
each run that decided something.

| target | specification | result | run, commit |
|---|---|---|---|
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload`, 77c1ac8 |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload`, 77c1ac8 |
| testbench runs | every run passes | 12 of 12 at both levels, 4 of 4 lane-level | `make ci-bench`, 53030ca |
| mutants caught | 85% overall, 70% in control logic | top 27 of 30 and 17 of 20; lane 26 of 30 and 15 of 20 | `make ci-mutants`, f828e71 |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% | sign-off coverage, 53030ca |
| no unknown control output after a 64 ns reset | none | none, in three release orders | `make reset-x`, f51e8fd |
| lane setup and hold, routed, SS/TT/FF, both modes | met | +33.3 ps setup, +10.5 ps hold (flow); sign-off slack 36 of 36 items | lane route 2 and sign-off slack, 9cd8024 |
| top setup and hold, routed, SS/TT/FF, both modes | met | +55.7 ps setup, +5.5 ps hold (flow); sign-off slack 42 of 42 items | top route 3, 3278467 |
| lane whole sign-off | SIGNOFF PASS | FAIL on sdc alone (25 checks pass, drc, lvs, slack, ir, gatesim and mutants among them); the shift port limit that failed was mended in 4b51887 | lane sign-off, 3278467 |
| lane setup / hold in sign-off | met at SS, TT, FF | +39.5 ps at SS / +10.0 ps at FF | lane sign-off, 3278467 |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 71.7 ps / 222.7 ps, 27.9 ps | lane sign-off, 3278467 |
| lane power, IR drop | recorded, 1% | 12.63 mW, 0.38% | lane sign-off, 3278467 |
| top DRC, LVS, router | clean | lvs and routing pass; drc not finished | top sign-off, 3278467 |
| lane cells | about 26,000 (plan) | 32,567 at `FRAC_BITS` = 8 | lane synthesis, a5f6ba1 |
| top logic cells | about 16,000 (plan) | 3,471 | top synthesis, a5f6ba1 |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um, 58% at start, 64% routed | lane route 2, 3278467 |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels about 10 um | top route 3, 3278467 |
| hold buffers | under 8% lane, 10% top | lane 1,628 cells, 4.0% of cell area; top 1,050 cells, 7.5% | lane route 2, top route 3, 3278467 |
| lane clock insertion at SS | core 250 ps, ADC 220 ps (plan) | core 198 to 250 ps, ADC 144 to 183 ps | lane route 2, 3278467 |
| static IR drop | 1% lane, 2% top | lane 0.38%; top 6.14% VDD, 3.99% VSS | sign-off ir, 3278467 |
| top standard-cell and macro power | recorded | 229.96 mW on the workload | sign-off power, 3278467 |
| skew and insertion through both levels | 80 ps / 350 ps ADC, 100 ps / 600 ps core | not measured flat yet | |
| idle power | at most 15% of full load | not measured yet | |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | 3278467 |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`
(32,567 to 34,368 cells for 8 to 12 bits), and the top logic is about a fifth of its plan.
Neither was padded or cut: the lane outline and the top die were sized from the real
netlists.

## Open items

- Top static IR drop: 6.14% on VDD and 3.99% on VSS at the edge rings' supply pins,
  against 2%. The memories' grid from their M4 bars up to M7 is not sized for their
  current.
- Top crossings: the scan stitch ends a chain segment on the first stage of a mark-list
  pointer synchronizer; the stitch must keep each first stage followed by its second.
- The top's level check waits for a lane sign-off run that passes on the same GDS and RTL;
  the lane's last whole run failed only on the shift port limit since mended.
- The project's own checks are written (`make signoff-checks`), but flat skew and
  insertion, flat timing and idle power have not yet run on the routed levels. Flat
  timing on the placed levels found functional-mode setup misses on scan links from
  `core_clk` into the ADC domain's capture flip-flops.
- The top's core clock skew budget of 15 ps for macros and top flip-flops is not met:
  memory clock pins arrive at 387 to 450 ps and top registers at 373 to 450 ps.
- `make signoff` from a clean checkout has not been run end to end.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The architecture's floorplan and clock budgets were worked out for a smaller lane and
  die; the larger outline has not had a review of its own.
- The RTL is not frozen.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the testbench on the RTL at both levels with its line and branch coverage, the mutants
of both levels, the four-state reset check, the lane's
flow through placement with checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, the equivalence of the placed lane with its RTL,
the early sign-off of both levels and the floorplan and scan check. `make` alone builds
both levels to GDS with the lane's views and the layout pictures, and `make signoff` runs
the sign-off of both levels and the project's own checks.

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
| `doc/` | specification, interface description, design review |
| `runs/` | table of runs, run records and layout pictures |
