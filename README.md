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
signoff-3r (`runs/signoff-3.rst`): `make signoff` from an empty build folder
with the flow of commit `7a3748f` reached the routed database, its ECO stage
stopped on DRT-1231, and `signoff run` then ran on the routed database
without the ECO, with fill, GDS and views made by the flow's own stages. It
fails on setup at SS (-30.0 ps on 7 endpoints), slew and the RTL match, each
listed in `signoff/pending`. Rows still marked signoff-1 were not measured
again.

RTL freeze: the RTL was frozen as of commit `c32c49f`. Since then `rtl/` has
changed once, in `77ddea0`, which copies the solver's row selects for each
input word of the rotation unit to meet setup at its cause
(`runs/select-1.rst`); no latency moved. At 53% utilization its synthesis gives a die of 411.804 x
102.951 um (42,395.6 um2) and a core of 407.484 x 96.120 um (39,167.4 um2),
4.000:1 (floorplan of signoff-1, equal to place-2's).

| target (requirements) | measured | run | state |
|---|---|---|---|
| clk_dsp 941 ps at SS, setup | WNS -30.0 ps, 7 of 46,811 endpoints, TNS -0.090 ns (extracted, 5% OCV), all on the solver's row selects into the rotation unit; shift mode met | signoff-3r, `signoff` slack | open (pending) |
| hold at FF (and TT), 8 ps uncertainty | met at SS, TT and FF in `func` and `shift` | signoff-3r, `signoff` slack | met |
| slew, capacitance and port buffers | slew over 320 ps on 50 pins at SS, 41 at TT and 61 at FF (worst 380.1 ps at FF), on long solver select nets; capacitance and port buffers pass | signoff-3r, `signoff` electrical | open (pending) |
| clock trees | LVT buffers; clk_dsp mean insertion 491.3 ps at SS after the tree (estimate), latency 433.8 to 571.1 ps; port registers at most 27.4 ps from the mean (limit 30); clock slew and every clock item pass | cts-3 in signoff-3, signoff-3r `signoff` clocks | met |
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
| equivalence, structure, crossings, LVS, DRC | all items pass | signoff-3r, `signoff` | met |
| RTL match of the final netlist | 2,317 of 19,487 registers differ; passes before scan stitching, fails from the stitched database on, which differs only in scan wiring (`runs/rtl-match-1.rst`) | signoff-3r and rtl-match-1, `signoff` rtl; `scripts/scan_stitch_diff.tcl`, `scripts/scan_enable.tcl` | open (pending, tool) |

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

The design is not signed off. The RTL is that of commit `77ddea0` (the
frozen RTL of `c32c49f` with the row-select copies of select-1).
signoff-3r, the whole `signoff run` in both modes at SS, TT and FF on the
routed database of the closure flow (`7a3748f`) without its ECO, fails on
setup at SS in `func` (-30.0 ps on 7 endpoints), on slew at every corner
(50 to 61 pins, worst 380.1 ps) and on the RTL match of the final netlist;
hold, port buffers, clock slew and every other check pass. The ECO stage,
which met setup and slew on estimates with four buffers and six Vt swaps,
could not route them: detailed routing stopped on DRT-1231 at the scan
enable pins of untouched flops in three ECO attempts, so `make signoff`
stops at the ECO stage today.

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
  routing, fill, GDS, Liberty at SS, TT and FF each in a session of its own,
  abstract LEF, netlist, SPEF and SDC (the scripted ECO round is open, below)
- constraints for `func` and `shift`; sdc, constrained, exceptions, crossings,
  equivalence, structure, LVS, grid and power pass (signoff-3r)
- own checks for the scan-shift simulation, the four-state simulation, the Vt
  mix, utilization and outline, clock insertion and skew, TT leakage, the
  scan-enable wiring and the changes made by scan stitching
- the divider mutant survivor (proved equivalent), and a bench case that
  drives the back-substitution pivot to 524,283 (`large_pivot`)

Open (`signoff/pending` has each with its figure):

- setup at SS, -30.0 ps on 7 endpoints in signoff-3r: the solver's row
  selects reach the rotation unit through about 250 ps of gain buffers and
  `OR5x1` cells on long wires. Copying the selects per input word
  (`runs/select-1.rst`, now on the main line as `77ddea0`) took those paths
  off the list. signoff-4 on that RTL reads -44.2 ps routed and -24.6 ps
  (TNS -375.4 ps) after its ECO round, both extracted, now led by the frame
  start into the working sets' row selects, which drive every bit of a row
  (`runs/signoff-4.rst`). Copies of the slot choice alone (`runs/slot-1.rst`,
  not on the main line) moved the lead to the write-back row decode. The
  global-route estimate also reads 24 to 43 ps better than the extraction
- slew over 320 ps on 41 to 61 pins at each corner, on the same solver nets
- the RTL match (`signoff` rtl) fails from the scan-stitched database on,
  and passes on the database before it, although stitching changes only the
  scan inputs and outputs that `scan_en = 0` leaves unread
  (`runs/rtl-match-1.rst`). It stays open as a tool item, and two own checks
  stand in: `scripts/scan_stitch_diff.tcl` (stitching changed nothing else)
  and `scripts/scan_enable.tcl` (every scan flop's `SE` follows `scan_en`
  through buffers), both in `make own-checks`
- the ECO stage could not route its changes among the kept wires: DRT-1231
  at scan enable pins of untouched flops, which the routed database gives
  with no cell changed too (`runs/eco-5.rst`). The stage now routes every
  signal net again along the stored guides with the clock wires kept, and in
  signoff-4 it routed to 0 violations (35 of 2,958 clock nets changed by the
  router, 1 h 54 min). Its repair aimed at +0.8 ps, but the new routing of
  every net reads -24.6 ps, so a round does not yet converge on its target
- clock insertion of about 491 ps mean at SS after the tree, against the
  reset input's budget, with a chain of latency-balancing delay buffers
  ahead of the register tree (`runs/signoff-2.rst`)
- the slot ring is placed beside the register block, 200 um from its unit;
  a fence for global placement alone puts it in the spine without overflow
  (`runs/ring-1.rst`, not on the main line), but the repairs after it were
  not run to the end
- a re-solve ignores booked pulses outside its cluster, so such peaks are
  over-cancelled (R17, R18 in `doc/design_review.rst`; `make overlap-check`
  fails by design until the fix in the specification is built)
- cell count: 145,479 at synthesis against about 50,000 in the requirements
- two mutant survivors that no port can see (`runs/function-2.rst`)

Figures in this file come from the CI runs of commits `9031654` (27 minutes),
`91d2757` (26 minutes, with `signoff/pending` in place), `e20745e` (ci-7,
30 minutes), `210eeeb` (ci-8, 51 minutes on a machine busy with other
runs) and `57ef9dd` (ci-9, 46 minutes beside a sign-off run, with the RTL of
`77ddea0`), each 5 passed and 0 failed, and from the run records named in
the table. The flow of `7a3748f` made signoff-3 and signoff-3r. Since then
the RTL has the row-select copies (`77ddea0`), the ECO stage routes every
signal net again (`123b7ef`, `c0a83a6`) and two own checks were added
(`acfc5c3`). `make signoff` on those (signoff-4, `runs/signoff-4.rst`)
has passed its ECO stage with setup at -24.6 ps extracted; its sign-off run
had not finished when this file was last written, so the table above still
gives signoff-3r's sign-off figures.
