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

The whole sign-off run of each level ends in `SIGNOFF PASS`, the lane's on the layout of
commit ed6e362 and the top's on the layout of commit 2560631, with no pending item. Both
levels are routed to GDS with no router violation, meet setup and hold at SS, TT and FF in
the functional and shift modes, and hold the static drop under the specification's shares.
The RTL is frozen (see below). A lane-level test written after those runs fails on the
frozen RTL, however: an ADC reset on an idle lane leaves a word that the next arming turns
into a false edge (first of the open items). What the sign-off command does not measure is
covered by the project's own checks, whose state and the other open items follow.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the table of layout runs and a record
of each run that decided something. "Lane sign-off" is the whole run of
`signoff/tie_lane.toml` on the layout built from ed6e362, "top sign-off" the whole run of
`signoff/tie_top.toml` on the layout built from 2560631 (top route 10); the project's own
checks ran on those runs' final netlists and extracted parasitics.

| target | specification | result | run, commit |
|---|---|---|---|
| lane whole sign-off | SIGNOFF PASS | PASS, 26 checks passed, 8 not applicable | lane sign-off, ed6e362 |
| top whole sign-off | SIGNOFF PASS | PASS, 29 checks passed, 5 not applicable | top sign-off, 2560631 |
| edges taken by the slowest lane's loop | at least 86.8% of core cycles | 87.01% | bench `+test=workload` in both sign-off runs |
| edges lost at two edges per ADC word, all lanes | 0 | 0 | bench `+test=workload` in both sign-off runs |
| testbench runs | every run passes | 12 of 12 at the top, 16 of 16 at the lane (its 4 own runs included), on the RTL and on both final netlists | bench and gatesim of both sign-off runs |
| mutants caught | 85% overall, 70% in control logic | top 27 of 30 (90%) and 17 of 20 (85%); lane 27 of 30 (90%) and 16 of 20 (80%) | top sign-off; lane in the clean CI run at a8151f5, with the extended lane bench (26 and 15 in the lane sign-off) |
| line and branch coverage | 90% | top 99.4% and 99.2%, lane 99.2% and 99.1% | coverage of both sign-off runs |
| no unknown control output after a 64 ns reset | none | none, in three release orders | `make reset-x` in the clean CI run, a8151f5 |
| lane setup and hold, SS/TT/FF, both modes | met | setup +39.5 ps at SS, hold +10.0 ps at FF | lane sign-off, ed6e362 |
| top setup and hold, SS/TT/FF, both modes | met | setup +46.0 ps at SS, hold +6.7 ps at FF | top sign-off, 2560631 |
| timing through both levels, SS/TT/FF, both modes | met | met between registers and macros: setup +37.4 ps at SS, hold +6.7 ps at FF, in both modes | `make check-flat-timing`, on both sign-off runs |
| lane clock skew, latency, clock slew | 80 ps / 350 ps, slew 60 ps | 71.7 ps / 222.7 ps, 27.9 ps | lane sign-off, ed6e362 |
| skew and insertion through both levels at SS | 80 ps / 350 ps ADC, 100 ps / 600 ps core | ADC 9.9 ps / 233.8 ps; core 66.7 ps / 480.1 ps over 40,579 sinks with the memories' clock pins (58.5 ps / 301.5 ps at FF) | `make check-clock-skew`, on both sign-off runs |
| static IR drop | 1% lane, 2% top | lane 0.38%; top 1.51% VDD, 1.97% VSS | both sign-off runs |
| DRC, LVS, router | clean | clean at both levels; the deck ran on 36 of the lane's 98 windows and 252 of the top's 1,260 | both sign-off runs |
| power on the workload | recorded | lane 12.63 mW; top 230.0 mW with the lanes and memories | both sign-off runs |
| idle power | at most 15% of full load | 5.0%: standard-cell power at TT 5.6 mW disarmed against 111.7 mW at full load, from 2 us windows of the workload on both final netlists | `make check-idle-power`, on both sign-off runs |
| hold buffers | under 8% lane, 10% top | lane 2.41% of cell area with the ADC delay cells, top 1.58% | `make check-hold-area`, on both sign-off runs |
| SLVT share | at most 28% per level | 0% (RVT and LVT only) | `make check-floorplan-figures` |
| scan shift through every chain | every chain shifts | 4 chains of 12,073 to 12,131 flip-flops through all lanes, no wrong or unknown bit | `make check-scan-shift`, on both sign-off runs |
| lane cells | about 26,000 (plan) | 32,832 logic cells | lane sign-off, ed6e362 |
| top logic cells | about 16,000 (plan) | 3,551 | top sign-off, 2560631 |
| lane outline | 1:2, 58% starting utilization | 67.5 x 135.0 um (9,112.5 um2), 58% at start, 63.8% routed | lane sign-off, ed6e362 |
| top die, channels | channels at most 12 um | 620.0 x 196.8 um, channels about 10 um, 66.2% utilization | top sign-off, 2560631 |

The lane is about 25% over its planned cell count at every accepted value of `FRAC_BITS`,
and the top logic is about a fifth of its plan. Neither was padded or cut: the lane outline
and the top die were sized from the real netlists.

## RTL freeze

The RTL (`rtl/` and the macro models in `models/`) is frozen at commit f51e8fd. Every layout
and sign-off figure above comes from it. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## Open items

- An ADC reset alone on an idle lane, then arming on a flat input, gives a false edge and
  a ring write during CLEAR in 3 of 6 rounds (`make check-lane-idle-reset`, which fails).
  *Yadkin-TIE specification*, "ADC reset alone" and "Capture and input FIFO", rule this
  out. The input FIFO's read enable appears to lack a flush term; the fix is an RTL change,
  and this failing test is its reason (`runs/mutant_survivors.rst`).
- The top's static drop on VSS is 1.97% against 2% (13.8 mV at `u_edge_ring4.u_macro`),
  which leaves almost no room for more current at the edge rings.
- Timing through both levels judges paths between registers and macros. Port paths count
  from the mean clock arrival of both levels in that session but of one level in each
  level's sign-off, so they are printed and left to the sign-off; in shift mode they read
  up to 40 ps short of hold against the flat mean.
- Shift-mode hold across each lane's core and ADC trees depends on where the top takes the
  scan clock for its core multiplexer: the lanes' paths keep hold while the `adc_clk` pin
  arrives between about 8 ps before and 34 ps after the `core_clk` pin, and the routed top
  gives 15 to 26 ps after at FF. The lane's own constraints do not carry that window.
- The architecture's budgets for the top's core clock (lane pins within 20 ps, macros and
  top flip-flops within 15 ps of the lanes' mean) are not met; the specification's limit
  through both levels is (see the skew row). The larger outline has not had a review of
  its own.
- Surviving mutants: 3 of 30 and 3 of 20 at the top, 3 of 30 and 4 of 20 at the lane. Each
  was traced by reading the RTL, and the edge queue's by measuring its depth in the benches;
  by that reasoning, which is no proof, none shows at a port in a case the specification
  allows, apart from lane survivor 100, which differs only on the path of the idle ADC reset
  miss (`runs/mutant_survivors.rst`). At a release only the lane's own bench counts, and its
  control draw falls one mutant short of the bar there.
- The saturation run uses a 3.0 ns ADC clock, because its case offers 2.5 edges a word,
  more than the loop takes at the nominal 2.56 ns.
- `make signoff` from a clean checkout of 894a9b3 gave `SIGNOFF PASS` at both levels, and
  its scan shift, flat timing, clock skew and hold-buffer checks passed; its idle power check
  had not ended when these figures were taken (each of its two simulations of the workload
  on both netlists takes about 25 minutes, and reading the dump about an hour).

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the testbench on the RTL at both levels with its line
and branch coverage, the mutants of both levels, the four-state reset check, the lane's flow
through placement with checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, the equivalence of the placed lane with its RTL, the early
sign-off of both levels and the floorplan and scan check. A clean run of `.ci/run` with an empty
home folder took 31 minutes on this machine and passed at a8151f5.

`make` alone builds both levels to GDS with the lane's views and the layout pictures; from
a clean checkout of 2560631 it took 15 minutes on 8 threads and gave the same netlists,
DEFs, views and GDS geometry as the build behind the figures above. `make signoff` runs the
sign-off of both levels and the project's own checks (`make signoff-checks`, listed in
`checks/README.rst`) with the four-state reset check; the lane's idle ADC reset test among
them fails, as listed above.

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
