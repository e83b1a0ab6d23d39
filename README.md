# PAIMPOL-CFR

PAIMPOL-CFR is the crest-factor reduction block of a radio transmit chip. It
takes two interleaved 16-bit I/Q antenna streams, delays each sample by a
programmed latency of up to 1,040 cycles in a 512-sample delay line per antenna,
finds the peaks above a threshold, solves for complex weights with a CORDIC
Givens-QR solver, and subtracts weighted copies of a short real pulse from the
delayed stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps) as
`cfr_top`, with two `fakeram_256x64` delay-line macros and `NUM_GEN + 1`
`fakeram7_64x21` pulse macros.

![Routed database of signoff-3 (route-3 with fill, without the ECO): standard cells shaded by unit (solver red, scheduler orange, generators light blue, delay line blue, registers green), macros dark](runs/routed.png)

## Targets and results

Figures name the run that made them; `runs/index.rst` has the run table and
a record of each run. The RTL, bench and CI figures come from the CI run of
commit `9031654` (ci-5). The layout and sign-off figures come from
signoff-1, `make signoff` from an empty build folder on the frozen RTL with
the flow of commit `91d2757` (`runs/signoff-1.rst`); its whole `signoff run`
fails on setup, hold, slew, port buffers and clock slew, each listed in
`signoff/pending`.

RTL freeze: the RTL is frozen as of commit `c32c49f`, and `rtl/` has not
changed since. At 53% utilization its synthesis gives a die of 411.804 x
102.951 um (42,395.6 um2) and a core of 407.484 x 96.120 um (39,167.4 um2),
4.000:1 (floorplan of signoff-1, equal to place-2's).

| target (requirements) | measured | run | state |
|---|---|---|---|
| clk_dsp 941 ps at SS, setup | WNS -148.4 ps, 183 endpoints, TNS -4.27 ns (extracted, 5% OCV); shift mode met | signoff-1, `signoff` slack | open (pending) |
| hold at FF (and TT), 8 ps uncertainty | -19.5 ps at FF on 59 scan shift endpoints, -5.9 ps at TT on 7 | signoff-1, `signoff` slack | open (pending) |
| slew, capacitance and port buffers | 319 pins over 320 ps at SS (worst 506 ps); 10 input ports without a buffer | signoff-1, `signoff` electrical | open (pending) |
| clock trees | LVT buffers; clk_dsp insertion at SS 472 / 495 / 541 ps (min / mean / max), skew 69 ps; port registers near the mean (passes); clock slew 68.8 ps against 60 ps on 4 pins at TT | signoff-1, `scripts/clock_skew.tcl` with extracted parasitics, `signoff` clocks | open (pending) |
| output rate, two antennas at 491.52 Msps (goal: at least 983.0 Msps) | 983.04 Msps | bench `test=workload` | met |
| input-to-output latency at most 1,040 cycles, constant | 1,040 cycles on every sample | bench `test=workload` | met |
| every output sample equal to the bit-exact model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from four starts each | signoff-1, `signoff` bench and gatesim | met |
| a four-peak cluster from each antenna every 32 cycles without stalling | six working sets for an `L_SOLVE` of 179 cycles; no loss with windows closing every 64 cycles per antenna | bench `test=burst` | met |
| peaks solved exactly to the threshold where pulses overlap | peaks of 1.3 A end at 0.90 A where a re-solve leaves out an overlapping pulse (R17, R18) | `make overlap-check` | open |
| outline 4:1, 53% starting utilization | die 411.8 x 103.0 um, 4.000:1, 53.0% at the floorplan, 64.0% final | signoff-1, `scripts/utilization.tcl` | met |
| pins: samples in north, out south in matching order, rest west, none east | all checks pass | `scripts/check_floorplan.tcl`, ci-5 | met |
| signals on M2 to M7, supply on M8 and M9 | routed on M2 to M7 with no DRC marker outside the stock classes, supply pins on M9 | signoff-1, `signoff` routing and drc | met |
| about 50,000 placed cells, seven SRAM macros | 145,479 cells at synthesis, 164,171 in the final database (fill, taps and ties aside), seven macros | signoff-1 | open: over three times the estimate, within signoff's size bar (1.5 x 100,000) |
| full scan, eight chains | 23,247 scan flops in seven `clk_dsp` chains of 3,308 or 3,309 and one `pclk` chain of 89; every chain shifts with its length and polarity in the final netlist | signoff-1, `make scan-sim` | met |
| four-state check after reset | no X or Z on the control outputs in 1,489 `clk_dsp` cycles | `make xcheck` | met |
| static IR drop at most 3% per rail | 1.72% and 2.05% | signoff-1, `signoff` ir | met |
| Vt mix: SLVT at most 25%, RVT at least 35% | RVT 95.2%, LVT 3.7%, SLVT 1.1% of 164,171 cells | signoff-1, `scripts/vt_mix.tcl` | met (database not yet timing-clean) |
| TT leakage recorded | 957.7 uW, 55.4 uW of it in standard cells | signoff-1, `scripts/leakage.tcl` | recorded |
| coverage 90% of lines and branches | 98.9% lines, 98.0% branches | signoff-1, `signoff` coverage | met |
| mutants: 85% of 30 and 70% of 20 caught | 29 of 30, 18 of 20; the divider survivor is proved equivalent, two more no port can see (`runs/function-2.rst`) | signoff-1, `signoff` mutants | met |
| equivalence, RTL match, structure, crossings, LVS, DRC | all items pass | signoff-1, `signoff` | met |

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: function, numerics, budgets, sizes, floorplan and clocking, power, Vt and scan plans |
| `doc/interface.rst` | ports, registers, errors, colliding requests, resets |
| `doc/microarchitecture.rst` | signals between the units and their pipeline stages |
| `doc/design_review.rst` | review findings of the plan and the tests that cover them |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, and Python 3 with numpy. `.ci/run` checks for them and
installs the Debian packages that are missing.

## Test command

    bash .ci/run

It runs the steps of `make ci` one by one and ends with a line `N passed, N
failed`: the model's own checks (`model-check`), `signoff run signoff/cfr.toml
--only lock,design,bench,coverage,mutants` on the RTL (`function`), the
four-state simulation (`xcheck`), the flow through global placement and scan
chain stitching with its floorplan and chain check (`check_floorplan`), and
`signoff run signoff/cfr.toml --early` on the stitched database (`early`). It
took 27 minutes on commit `9031654` (ci-5), against the aim of 20. `make
signoff` continues outside CI through placement, clock trees, global and
detailed routing, the ECO round, fill, GDS and the hand-off views, then runs
`signoff run signoff/cfr.toml` and the own checks (`make own-checks`); it takes
hours. `make overlap-check` shows the listed miss of R17 and R18.

## Status

The design is not signed off. The RTL is frozen (commit `c32c49f`). The
first whole `signoff run` in both modes at SS, TT and FF (signoff-1, on the
routed, full-size GDS of the flow of `91d2757`) passes every check but slack,
electrical and clocks, whose misses stand in `signoff/pending`; the own
checks (`make own-checks`) all pass on the same database.

Closure of timing is under way on the flow of commits `af507df` to `d15ff15`
(outline fixed as the limits' goal, synthesis buffers replaced by gain
buffering before placement, port buffers, slew margins, wire estimates
raised to match extraction, a fresh global route before detailed routing,
and an ECO stage that keeps its wires). Its routed database (route-3 in
`runs/signoff-2.rst`) reads -30.0 ps of setup at SS on 7 endpoints (TNS
-89.7 ps) and +4.8 ps of hold at FF after extraction, against -151.5 ps on
786 endpoints for signoff-1's; the table above still gives the last whole
sign-off run, signoff-1.

Closed:

- specification, interface and microarchitecture manuals, and the review table
  with rows R1 to R18 (`doc/`)
- bit-exact model, generated cases and the growth check (`model/`,
  `tests/cases/`)
- full-size RTL of every unit at `NUM_GEN = 4` with all seven macros, and a
  self-checking testbench of twelve runs that matches the model on every output
  sample and counter, on the RTL and on the synthesized and final netlists
- the flow from RTL to GDS and hand-off views (`make signoff`): synthesis,
  floorplan, power grid, scan, placement, LVT clock trees, global and detailed
  routing, a scripted ECO round, fill, GDS, Liberty at SS, TT and FF each in a
  session of its own, abstract LEF, netlist, SPEF and SDC
- constraints for `func` and `shift`; sdc, constrained, exceptions, crossings,
  equivalence, RTL match, structure, LVS, DRC, grid, IR drop and power pass
- own checks for the scan-shift simulation, the four-state simulation, the Vt
  mix, utilization and outline, clock insertion and skew, and TT leakage
- the divider mutant survivor (proved equivalent), and a bench case that
  drives the back-substitution pivot to 524,283 (`large_pivot`)

Open (`signoff/pending` has each with its figure):

- setup at SS, -148.4 ps on 183 endpoints: the solver's working-set selects
  reach the rotation unit through `BUFx2` fanout chains from synthesis and
  `OR5x1` cells that drive long wires
- hold at FF and TT, -19.5 ps on 59 scan shift endpoints between working sets
  behind different clock gates, after the ECO routed the clock nets again
- slew over 320 ps on 319 pins at SS, on the same solver wires; ten input
  ports without a buffer (the flow has no `buffer_ports` step); clock slew of
  68.8 ps against 60 ps on four clock pins at TT
- the ECO round routes every signal net again, clock nets included, because
  routing only the changed nets stopped on DRT-1231; its repair did not
  survive the new wires (`runs/signoff-1.rst`)
- a re-solve ignores booked pulses outside its cluster, so such peaks are
  over-cancelled (R17, R18 in `doc/design_review.rst`; `make overlap-check`
  fails by design until the fix in the specification is built)
- cell count: 145,479 at synthesis against about 50,000 in the requirements
- two mutant survivors that no port can see (`runs/function-2.rst`)

Figures in this file come from the CI runs of commits `9031654` (27 minutes),
`91d2757` (26 minutes, with `signoff/pending` in place) and `e20745e` (ci-7,
30 minutes), each 5 passed and 0 failed, and from the run records named in
the table. The last commit with flow changes is `d15ff15`; signoff-1's
figures come from the flow of `91d2757`.
