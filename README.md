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

![The top level after placement: eight lanes on the south edge, each lane's pattern table and edge ring above it, the mark lists at the centre](runs/tie_top_place.png)

The design is **not signed off**. It is placed at both levels at the target clock; clock
trees, routing, GDS and the whole sign-off run are the next work (see Open items).

## Targets and results

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of
each run that decided something.

| target | specification | result | run, commit |
|---|---|---|---|
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload`, 77c1ac8 |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload`, 77c1ac8 |
| testbench runs | every run passes | 12 of 12 at both levels | `make ci-bench`, 77c1ac8 |
| lane setup slack at SS, placed, ideal clocks | better than -55 ps on `core_clk` | +56.5 ps, TNS 0 | lane placement, a5f6ba1 |
| top setup slack at SS, placed, ideal clocks | better than -55 ps on `core_clk` | +93.2 ps, TNS 0 | top placement, a5f6ba1 |
| lane cells | about 26,000 (plan) | 32,567 at `FRAC_BITS` = 8 | lane synthesis, a5f6ba1 |
| top logic cells | about 16,000 (plan) | 3,471 | top synthesis, a5f6ba1 |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um, 58% at start, 62% placed | lane floorplan, a5f6ba1 |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels about 10 um | top floorplan, a5f6ba1 |
| placed lane equal to its RTL | proved | equivalent | `make ci-equivalence`, a5f6ba1 |
| constraints against the specification's limits | early sign-off passes | lock, sdc, constrained and exceptions pass at both levels | `make ci-early`, 6a24fa6 |
| setup and hold at SS, TT and FF, both modes, routed | met | not run yet | |
| skew and insertion delay | 80 ps / 350 ps ADC, 100 ps / 600 ps core | not run yet | |
| hold buffers | under 8% lane, 10% top | not run yet | |
| idle power | at most 15% of full load | not run yet | |
| static IR drop | 1% lane, 2% top | not run yet | |
| SLVT share | at most 28% per level | 0% (RVT and LVT only in placement) | a5f6ba1 |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`
(32,567 to 34,368 cells for 8 to 12 bits), and the top logic is about a fifth of its plan.
Neither was padded or cut: the lane outline and the top die were sized from the real
netlists.

## Open items

- Clock trees, routing, antennas, fill and GDS of both levels, the lane's views from the
  routed lane, and the whole sign-off run of each level.
- The project's own sign-off scripts: scan shift simulation through every chain, a
  four-state simulation showing no unknown control output after reset, flat timing across
  the hierarchy, flat skew and insertion delay per domain, hold-buffer area, idle against
  full-load power, SLVT share and utilization.
- Mutants and coverage of the testbench are not yet in CI.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- The architecture's floorplan and clock budgets were worked out for a smaller lane and
  die; the larger outline has not had a review of its own.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the testbench on the RTL at both levels, the lane's
flow through placement with checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, the equivalence of the placed lane with its RTL,
the early sign-off of both levels and the floorplan and scan check. `make` alone builds
synthesis, floorplan and placement of both levels and the layout pictures.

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
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts and settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface description, design review |
| `runs/` | table of runs, run records and layout pictures |
