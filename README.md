# PAIMPOL-CFR

PAIMPOL-CFR is the crest-factor reduction block of a radio transmit chip. It
takes two interleaved 16-bit I/Q antenna streams, delays each sample by a
programmed latency of up to 1,040 cycles in a 512-sample delay line per antenna,
finds the peaks above a threshold, solves for complex weights with a CORDIC
Givens-QR solver, and subtracts weighted copies of a short real pulse from the
delayed stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps) as
`cfr_top`, with two `fakeram_256x64` delay-line macros and `NUM_GEN + 1`
`fakeram7_64x21` pulse macros.

![Final database of release 1.0, signoff-6, whose DEF is identical to signoff-5's (after the Vt recovery, with fill): standard cells shaded by unit (solver red, scheduler orange, generators light blue, delay line blue, registers green), macros dark](runs/routed.png)

## Releases

Release 1.0.1 is commit `5851fa5`, on a branch from release 1.0 that this
line merges without its files, and is the signed-off release (below). Release
1.0 is commit `62c4f7a` (tag `v1.0`, which not every checkout
carries). It was signed off: `make signoff` with `--release` gave
`SIGNOFF PASS cfr` (signoff-6, repeated as signoff-7), and it still builds
from that commit with the same figures (rebuild-1, `runs/rebuild-1.rst`,
2 h 09 min). Its layout and sign-off figures are in the table under Targets
and results, and the layout picture above is its final database.

Release 1.1 is in progress on this line. It puts the booked pulses outside a
cluster into the solve, so that peaks are cancelled exactly where pulses
overlap (review rows R17 to R32 in `doc/design_review.rst`), with the outline,
pins and macros of release 1.0 taken from a table of its final DEF. Its
specification, RTL, model and bench are in place and pass, and its netlist
has been routed in detail without violations (`runs/route-13-1.rst`), but
setup is 78.5 ps short after the ECO round, so it has not been closed or
signed off, and release 1.0.1 stays the signed-off release.

Two faults of the RTL were found after release 1.0 and are mended on this
line in `e22fcbd` and `9262771`, with a bench case each that fails on the
RTL before them and passes after:

| fault | release 1.0 (`62c4f7a`) | release 1.0.1 (`5851fa5`) | this line before the mend | this line from `9262771` | bench case |
|---|---|---|---|---|---|
| an APB access that a `clk_dsp` reset meets just after its acknowledge has entered the `pclk` synchronizer completes without PSLVERR with the cleared bus (a read returns 0, a refused write ends without PSLVERR) | carries it | mended | carries it | mended, not signed off | `meet` in `test=resets+meet` |
| a cluster formed one to three cycles after the waiting cluster of its antenna, which it replaces, takes its own row 0 as an outside pulse, and that peak is left uncancelled with no counter showing it | free of it (no outside pulses in the solve) | free of it | carries it | mended, not signed off | `replace` in `test=review+columns+replace` |

Release 1.0.1 is release 1.0 with the first mend alone: the RTL change of
`e22fcbd` to the register crossing, the `meet` case and the crossing's
documents, on release 1.0's flow, outline and pins (commits `a19949f` to
`addae4f`, a branch from `62c4f7a` that this line merges without taking
its files). `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
`addae4f` (signoff-8a, `runs/signoff-8.rst`; its layout stages were built
by `make` from the same inputs before the bench case and documents were
committed) passed 27 checks and every own check, and failed one: the
record check, because the mend changes the count of excepted endpoints from
release 1.0's 1,084 in `runs/signoff.csv` to 1,072. The record was renewed
from release 1.0.1's own figures (signoff-8b) in `5851fa5`, and
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of `5851fa5`
with the same databases gave `SIGNOFF PASS cfr` in `func` and `shift` at
SS, TT and FF, with every own check passing (signoff-8c, 50 min 19 s). Release
1.0.1 is commit `5851fa5`, and it is the signed-off release. Like release
1.0 it leaves R17 and R18 open (the overlap check in its `signoff/pending`),
which release 1.1 closes. The layout stages of signoff-8 were not rebuilt
from an empty build folder on `5851fa5`. Its figures beside release 1.0's:

| figure | release 1.0 (signoff-6) | release 1.0.1 (signoff-8a) |
|---|---|---|
| cells at synthesis, placed | 144,009, 182,746 | 143,801, 182,680 |
| setup at SS, TT, FF (`func`); `shift` at SS | +10.0, +180.1, +269.4 ps; +159.2 ps | +9.8, +172.8, +259.9 ps; +109.4 ps |
| hold at FF, TT, SS | +3.2, +12.8, +24.7 ps | +6.6, +13.0, +19.4 ps |
| utilization, final | 70.4% | 70.3% |
| power on the bench workload at TT; TT leakage (standard cells) | 86.9 mW; 956.3 uW (54.0 uW) | 87.5 mW; 956.2 uW (53.9 uW) |
| Vt mix RVT / SLVT | 96.7% / 0.6% | 96.7% / 0.6% |
| static IR drop, worst rail | 2.09% | 2.10% |
| coverage; mutants all and control | 98.97%, 98.13%; 29 of 30, 16 of 20 | 99.27%, 98.31%; 29 of 30, 16 of 20 |
| DRC and router violations | 0 and 0 | 0 and 0 |

Release 1.0.1 replaces release 1.0 for the chip: same outline, pins,
macros and port timing, without the first fault. The line (release 1.1)
carries neither fault but is not signed off.

| figure | release 1.0 | release 1.1 now | run | state |
|---|---|---|---|---|
| peaks solved exactly where pulses overlap | peaks of 1.3 A end at 0.90 A where a re-solve leaves out a pulse | every peak of the R17, R18 (`D = 1,040`) and R19 cases within 0.06% of A; fixed peaks within their stated bound (R18 at `D = 800`: 0.924 A against 0.915 A) | `make overlap-check`, bench `test=r17+r18+r19+late`, `test=r21+carry+enable+cancel+hold` | met in the RTL and model |
| bench items on the RTL against the model | 16 of 16 | 16 of 16, twelve runs holding thirteen new directed cases | ci-22, `signoff` bench | met |
| coverage, lines and branches | 98.97%, 98.13% | 99.38%, 98.33% | ci-22, `signoff` coverage | met |
| mutants, all and control | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | ci-22, `signoff` mutants | met, survivors listed |
| latency and output rate | 1,040 cycles, 983.04 Msps | 1,040 cycles, 983.04 Msps | ci-20, bench `test=workload` | met |
| solver latency and working sets | `L_SOLVE` 179, six sets | `L_SOLVE` 191, six sets of 818 bits | issue tables of `rtl/cfr_solver.sv` | met |
| cells at synthesis (size bar 180,000) | 144,009 | 168,698 (188,775 before the reductions of size-2) | size-2, `make cell-count` | within the bar |
| standard cells and macros at the floorplan, on the same core | 53.2% | 60.5% | size-2 | open: the outline is fixed by the chip |
| global placement, share of the free area | 69.4% | 80.1% (87.7% before size-2's reductions) | size-2, `make check_floorplan` | recorded |
| after placement: utilization, setup at SS, hold at FF | 65.3%, -4.3 ps, +10.0 ps | 74.1%, -5.1 ps (15 endpoints), +10.0 ps | size-2, `make place` | recorded |
| after the clock trees: setup at SS, hold at FF | -1.0 ps, +7.3 ps | -35.5 ps, -7.3 ps; global routing overflow 1,503 (release 1.0: 0) | route-11-1 (attempt 1) | open: not routed |
| the same with routability-driven placement | \- | -105.2 ps, -1.0 ps; global routing overflow 11,446 | route-11-2 (attempt 2) | open: not routed |
| the same with the scan chains restitched after the tree | \- | -2.0 ps, +3.6 ps, overflow 329; with routability-driven placement too, -32.9 ps, +11.9 ps, overflow 0 (estimate on the routes -425.7 ps, -103.0 ps) | route-11-3 (attempt 3, 3b) | open: not routed in detail |
| outline, pins and macros at release 1.0's positions | \- | all 7 macros, 171 signal pins and 38 supply shapes equal to the table of 1.0's final DEF | floorplan-table-1, `make check_floorplan` | met |
| abstract's obstruction over the whole outline | east strip of 2.16 um open | every obstruction reaches the die edge (written from 1.0's final database) | floorplan-table-1 | met, `make views` not rerun |

## Targets and results

This table is release 1.0's; release 1.0.1's figures, from signoff-8, stand beside them under Releases. Figures name the run that made them; `runs/index.rst` has the run table and
a record of each run. The layout and sign-off figures are those of release
1.0: signoff-6 (`runs/signoff-6.rst`), `make signoff SIGNOFF_ARGS=--release`
from an empty build folder on a fresh clone of `9d7112a`, eight threads,
5 h 24 min. It gave `SIGNOFF PASS cfr` with 29 checks passed (frozen,
antenna, rebuilt, levels and faults have nothing to judge), its record check
found every main figure within 2% of `runs/signoff.csv`, and all 103 figures
of its report equal those of signoff-5b (`runs/signoff-5.rst`) but the RTL
simulation time. Every database from synthesis through the clock trees is
bit-identical with signoff-5's, and the final DEF and netlist too, so the
figures first measured in signoff-5 stand for both runs.

RTL freeze: the RTL was frozen as of commit `c32c49f`. Since then `rtl/` has
changed twice to meet setup at its cause, with no latency moved: `77ddea0`
copies the solver's row selects for each input word of the rotation unit
(`runs/select-1.rst`), and `81a1894` registers the working-set rows' write
selects a cycle ahead, one copy per word, together with copies of the waiting
slot's choice (`runs/rows-1.rst`, `runs/slot-1.rst`). At 53% utilization the
synthesis of signoff-1 gave a die of 411.804 x 102.951 um (42,395.6 um2) and
a core of 407.484 x 96.120 um (39,167.4 um2), 4.000:1, which the floorplan
keeps as the block's outline.

| target (requirements) | measured | run | state |
|---|---|---|---|
| clk_dsp 941 ps at SS, setup | +10.0 ps at SS after the Vt recovery (+42.0 ps before it), +180.1 ps at TT, +269.4 ps at FF, extracted with 5% OCV; shift mode +159.2 ps at SS | signoff-6, `signoff` slack | met |
| hold at FF (and TT), 8 ps uncertainty | +3.2 ps at FF, +12.8 ps at TT, +24.7 ps at SS, equal in `func` and `shift` | signoff-6, `signoff` slack | met |
| slew, capacitance and port buffers | no pin over 320 ps at any corner (worst 304.2 ps at FF), worst load 8.6 of 23.0 fF, every port buffered | signoff-6, `signoff` electrical | met |
| clock trees | LVT buffers; signoff's clock latency 450.9 ps and skew 56.8 ps at SS, port registers within 13.7 ps of the mean (limit 47.05 ps, 5% of the period), clock slew 40.1 ps at TT (limit 60); every clock item passes | signoff-6, `signoff` clocks | met |
| output rate, two antennas at 491.52 Msps (goal: at least 983.0 Msps) | 983.04 Msps | signoff-6, bench `test=workload` | met |
| input-to-output latency at most 1,040 cycles, constant | 1,040 cycles on every sample | signoff-6, bench `test=workload` | met |
| every output sample equal to the bit-exact model | 16 of 16 bench items on the RTL, including the `dense` run at full rate with no window quietened; 24 of 24 gate-level runs on the synthesized and final netlists | signoff-6, `signoff` bench and gatesim | met |
| a four-peak cluster from each antenna every 32 cycles without stalling | six working sets for an `L_SOLVE` of 179 cycles; no loss with windows closing every 64 cycles per antenna | bench `test=burst` | met |
| peaks solved exactly to the threshold where pulses overlap | peaks of 1.3 A end at 0.90 A where a re-solve leaves out an overlapping pulse (R17, R18) | release 1.0's `make overlap-check` | open in release 1.0, met by release 1.1's RTL (Releases) |
| outline 4:1, 53% starting utilization | die 411.8 x 103.0 um, 4.000:1, 53.2% at the floorplan, 70.4% final (fill and decap aside) | signoff-6, `scripts/utilization.tcl` | met |
| pins: samples in north, out south in matching order, rest west, none east | all checks pass | `scripts/check_floorplan.tcl`, ci-11 | met |
| signals on M2 to M7, supply on M8 and M9 | routed on M2 to M7 (856,902 um, 0 router violations), no DRC marker outside the stock classes, supply pins on M9 | signoff-6, `signoff` routing and drc | met |
| about 50,000 placed cells, seven SRAM macros | 144,009 cells at synthesis (per unit in the specification's Size section), 182,746 placed, seven macros | signoff-6, `make cell-count` (`runs/size-1.rst`) | open: over the estimate, within signoff's size bar (1.5 x 100,000) |
| full scan, eight chains | 23,803 scan flops in seven `clk_dsp` chains of 3,387 or 3,388 and one `pclk` chain of 89; every chain shifts with its length and polarity in the final netlist | signoff-6, `make scan-sim` | met |
| four-state check after reset | no X or Z on the control outputs in 1,489 `clk_dsp` and 351 `pclk` cycles | signoff-6, `make xcheck` | met |
| static IR drop at most 3% per rail | 1.75% (VDD) and 2.09% (VSS) | signoff-6, `signoff` ir | met |
| Vt mix: SLVT at most 25%, RVT at least 35% | RVT 96.7%, LVT 2.7%, SLVT 0.6% of 182,702 cells after the Vt recovery (79.9 / 18.3 / 1.8% before it) | signoff-6, `scripts/vt_mix.tcl` and the `vt` stage | met |
| TT leakage recorded | 956.3 uW after the Vt recovery, 54.0 uW of it in standard cells; 1,016.8 uW (114.5 uW) on the first timing-clean routed database; the macros' 902.3 uW rest on typical-only models and are an estimate | signoff-6, `scripts/leakage.tcl` | recorded |
| coverage 90% of lines and branches | 98.97% lines, 98.13% branches | signoff-6, `signoff` coverage | met |
| mutants: 85% of 30 and 70% of 20 caught | 29 of 30, 16 of 20 (survivors in `runs/rows-1.rst` and `runs/function-2.rst`) | signoff-6, `signoff` mutants | met |
| equivalence, structure, crossings, LVS, DRC | all items pass | signoff-6, `signoff` | met |
| RTL match of the final netlist | 24,838 of 24,838 registers and 68 of 68 outputs proved equal to the RTL | signoff-6, `signoff` rtl | met |
| power | 86.9 mW on the bench workload at TT | signoff-6, `signoff` power | recorded |
| hand-off views | GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC for `func` and `shift`, Vt mix report; each Liberty model within 3 ps of the block's own timing on 46 figures per corner | signoff-6, `make views`, `make views-check` | built |

## Workloads

Candidates, clusters, bookings and drops per window and antenna (mean / peak),
from the model at the RTL's own latencies; the totals equal the bench's
counters (`runs/workload-1.rst`). The `dense` run quietens no window.

| workload (bench run) | DELAY | antenna | windows | candidates | clusters (share) | cluster rows | bookings | drops |
|---|---|---|---|---|---|---|---|---|
| `workload` (`test=workload`) | 1,040 | 0 | 723 | 1.31 / 4 | 0.62 | 1.46 / 4 | 0.80 / 3 | 0.51 / 4 |
| | | 1 | 723 | 1.34 / 5 | 0.60 | 1.41 / 4 | 0.79 / 3 | 0.56 / 4 |
| `rate245` (`test=rate245`) | 1,040 | 0 | 137 | 1.27 / 4 | 0.60 | 1.45 / 4 | 0.81 / 3 | 0.46 / 2 |
| | | 1 | 144 | 1.26 / 4 | 0.53 | 1.28 / 4 | 0.76 / 3 | 0.50 / 3 |
| `burst` (`test=burst`) | 1,040 | 0 and 1 | 91 | 3.77 / 4 | 0.97 | 2.40 / 3 | 0.97 / 1 | 2.80 / 3 |
| `dense` (`test=dense`) | 1,040 | 0 | 290 | 2.50 / 5 | 0.67 | 1.70 / 4 | 0.91 / 3 | 1.59 / 5 |
| | | 1 | 290 | 2.48 / 6 | 0.67 | 1.71 / 4 | 0.91 / 3 | 1.56 / 5 |
| `dense_tight` (`test=dense`) | 600 | 0 | 174 | 2.51 / 5 | 0.68 | 1.76 / 4 | 0.93 / 3 | 1.57 / 5 |
| | | 1 | 174 | 2.53 / 5 | 0.59 | 1.58 / 4 | 0.93 / 3 | 1.61 / 5 |

The `dense` run compares every output sample of the RTL with the model at
full rate on both antennas, with no window scaled to 0.9 A; it passes
(`signoff run --only lock,design,bench` on `f7bd044`, 16 of 16 bench items).

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: function, numerics, budgets, sizes, floorplan and clocking, power, Vt and scan plans |
| `doc/interface.rst` | ports, registers, errors, colliding requests, resets |
| `doc/microarchitecture.rst` | signals between the units and their pipeline stages |
| `doc/design_review.rst` | review findings of the plan and the tests that cover them |
| `doc/integration.rst` | integration notes: abutment, port budgets and clock insertion, clocks and resets, power and scan hookup, views, known limits |
| `runs/` | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, and Python 3 with numpy. `.ci/run` checks for them and
installs the Debian packages that are missing.

## Test command

    bash .ci/run

It runs the steps of `make ci` in three lanes side by side and ends with each
step's time and a line `N passed, N failed`: the flow through global placement
and scan chain stitching with its floorplan and chain check
(`check_floorplan`), the power grid check of the power grid database
(`check_grid`, VDD and VSS side by side, started once that database is
written, beside placement), then `signoff run signoff/cfr.toml --early` on
the stitched database (`early`); the model's own checks (`model-check`), then
`signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants` on
the RTL (`function`); and the four-state simulation (`xcheck`). Eight threads
go to the flow and six to `function`. Alone on the present 15-core machine
it took 8 min 28 s on `a3e5163` (ci-16, `runs/ci-10.rst`); on the machine
it replaced, the same steps took 20 min 13 s on `62c4f7a`, release 1.0
(ci-15).
The model's checks include the overlap check of R17 to R19 and R26, and the
proof of the largest number of outside pulses of one cluster
(`model/check_outside.py`, which needs the `z3-solver` package that
`.ci/run` installs where missing), and the proof of the longest wait of a
cluster for its frame (`model/check_wait.py`, about 40 s, which adds that
time to the model lane). On release 1.1's RTL (`fe96bcb` with its
documents) CI passed 6 of 6 in 12 min 55 s on a fresh clone with an empty HOME, beside other work (ci-17, `runs/ci-10.rst`), on `92ccb6e` in 13 min 41 s (ci-18), and on `9456c53`, with four more directed bench cases, in 15 min 2 s beside a global-routing run (ci-19), and on `4048c56`, with a case that reaches survivor 4, in 14 min 10 s beside two flow runs (ci-20), and on `bbbb437`, with routability-driven global placement in the flow lane, in 12 min 12 s (ci-21), and on `8bde266`, with the mends of two RTL faults and their bench cases, in 13 min 1 s (ci-22), and on `98d5730` in 21 min 28 s beside release 1.0.1's record run (ci-23), and on `1ab08a4` in 16 min 22 s (ci-24), and on `b3c3457`, with the proof of the 63-cycle wait in the model lane, in 17 min 27 s beside a detailed-routing run (ci-25).
`make signoff` continues outside CI through placement, clock trees, global
and detailed routing, the ECO round, the Vt recovery, fill, GDS and the
hand-off views, then runs `signoff run signoff/cfr.toml` on eight threads and,
beside it on three, the own checks (`make own-checks views-check`); on
release 1.0 from an empty build folder it took 2 h 38 min on the present
machine (signoff-7) and 5 h 24 min on the former one (signoff-6). It has not
been run on release 1.1.

## Status

Release 1.0 (`62c4f7a`) was signed off: signoff-6, `make signoff`
with `--release` from a clean checkout and an empty build folder, gave
`SIGNOFF PASS cfr` in `func` and `shift` at SS, TT and FF with
`signoff/pending` empty, and every own check passed on the same databases.
Release 1.0.1 (`5851fa5`, release 1.0 with the register crossing mended)
is signed off: signoff-8c gave `SIGNOFF PASS cfr` with `--release`, and
every own check passed (Releases). Release 1.0 carries the crossing's
fault. The line now holds release 1.1 with both RTL mends,
whose RTL passes the bench, coverage, mutants, the four-state check and the
flow through global placement, and whose layout is routed in detail
without violations but not closed: setup -78.5 ps after the ECO round
(route-12-1), and -126.4 ps before it with hold +1.2 ps (route-13-1,
`runs/route-13-1.rst`), the loss in the back-substitution's read
multiplexers; `signoff/pending` is empty
because `make overlap-check` now passes, and no `make signoff` has been run
on it.

Closed:

- specification, interface, microarchitecture and integration manuals, and
  the review table with rows R1 to R32 (`doc/`); R19 to R32 come from the
  review of release 1.1's plan and specification, held before its RTL
- release 1.1's function: the cluster rule with joining and carried rows,
  the refusal at booking of peaks that cannot get their weight, the outside
  pulses in the solve at the weight each one plays, in the specification,
  the model at the RTL's own latencies, the RTL and six new bench runs; the
  overlap check and the proof of at most three outside pulses a cluster run
  in CI
- directed bench runs of the paths first found only by reasoning: rows two
  cycles after the previous cluster's, a frame start cancelled by a rising
  `cl_hold`, two windows closing 7 cycles apart after a timeout with a late
  booking in both clusters, and a booking between a window's test and rows
  cycles (cases `rounds`, `cancel`, `late`, `hold`; ci-19)
- the wait of at most 63 cycles from a cluster's `cl_valid` to its start, on
  which the timely rule's horizon rests, proved with cancelled frame starts,
  replacements and timeouts on either antenna (`model/check_wait.py`, an
  exhaustive search of the slot and frame logic of the RTL, 4,977,236
  states, about 40 s). A frame start cancelled by a rising `cl_hold` passes
  over only a cluster younger than the replaced one, which that frame would
  not have started either, so the cancelled frame lengthens no wait. The
  bound is reached (63 cycles, also after a cancelled frame). The search
  takes a timeout close to come at least 70 cycles after the previous rows
  cycle of its antenna, where the design gives 159; it also passes with 67
  and fails with 66, where a waiting cluster can be overwritten
- two RTL faults found after release 1.0, mended on this line with a bench
  case each that fails before the mend (Releases): the comparators of the
  outside pulses now follow the forming cluster alone, and the register
  crossing keeps an acknowledge through a `clk_dsp` reset and refuses a
  request that the reset meets, with no dependence on the ratio of the two
  clocks (ci-22)
- the documents brought to the RTL and the built floorplan: the clock ratio
  that a `presetn` during an access needs (at least 1.8), which accesses a
  `clk_dsp` reset meets, the tolerance with outside pulses, the negation
  and back-substitution rules, SAT under BYPASS, BREACH for a sample that
  breaks both rules, the horizon figures at the built `L_SOLVE`, and the
  macros' orientations and halo
- release 1.1's size cut to 168,698 cells at synthesis with the function and
  every latency unchanged (`runs/size-2.rst`)
- the outline, macros and pins read from a table of release 1.0's final DEF,
  with a check that fails on a moved pin (`runs/floorplan-table-1.rst`), and
  release 1.0 built again from its commit (`runs/rebuild-1.rst`)
- bit-exact model, generated cases and the growth check (`model/`,
  `tests/cases/`), with the model also run at the RTL's own latencies
- full-size RTL of every unit at `NUM_GEN = 4` with all seven macros, and a
  self-checking testbench of twelve runs (sixteen bench items) that matches
  the model on every output sample and counter, on the RTL and on the
  synthesized and final netlists, including the `dense` run at full rate with
  no window quietened
- the flow from RTL to GDS (`make signoff`): synthesis, floorplan, power
  grid, scan, placement, LVT clock trees, global routing with a setup margin
  from the measured gap to extraction, detailed routing, the ECO round (which
  keeps the routing where its repair changes no net), the Vt recovery stage,
  fill and GDS
- hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF, Liberty
  at SS, TT and FF each in a session of its own, SDC for `func` and `shift`,
  and the Vt mix report by unit; `make views-check` compares each Liberty
  model with the block's own timing
- setup, hold, slew, capacitance, port buffers and every clock item at SS,
  TT and FF in `func` and `shift`, and the RTL match of the final netlist
  (signoff-6, as in signoff-5a and signoff-5b)
- own checks, all passing on signoff-6's databases: scan shift through all
  eight chains, the four-state simulation, the Vt mix, utilization and
  outline, clock insertion and skew (SS 461.6 / 482.5 / 524.9 ps, skew
  63.3 ps over 23,716 flops), TT leakage, the scan-enable wiring, the changes
  made by scan stitching and the views check
- Vt recovery and the leakage record: 30,771 cells back to RVT, standard-cell
  leakage at TT from 114.5 to 54.0 uW (`runs/signoff-5.rst`, `runs/vt-1.rst`)
- `make signoff` from a clean checkout (signoff-6, `runs/signoff-6.rst`),
  repeated on the replaced machine from a clean checkout of `a3e5163`
  (release 1.0's flow) with the same figures and SIGNOFF PASS in 2 h 38 min
  (signoff-7, `runs/signoff-7.rst`)
- CI under 20 minutes: 8 min 28 s on the present machine (ci-16); this was
  reached by the replacement of the machine, not by a change of the project,
  and on the former machine the same steps took 20 min 13 s (ci-15), with the
  flow lane (synthesis, global placement, then `early`) setting the time

Open:

- release 1.1's layout: global placement in the fixed outline uses
  80.1% of the free area against 69.4% in release 1.0, and the placed
  database fills 74.1% of the core against 65.3%. The placed database almost
  routes (overflow 6 before any clock tree); what overflows it is the
  clock-tree stage, whose hold repair of the scan inputs adds about 15,000
  buffers in the dense core. Attempt 1, release 1.0's settings: overflow
  1,503 after the clock trees (`runs/route-11-1.rst`). Attempt 2,
  routability-driven placement: the placed database routes without
  overflow, but setup loses 30 ps and the clock-tree stage's hold repair
  then ends global routing at an overflow of 11,446 (`runs/route-11-2.rst`).
  Attempt 3 stitches the scan chains again along the clock tree before the
  repair (`flow/scan_reorder.tcl`, now in the flow): with the line's
  placement the clock-tree stage ends at setup -2.0 ps and hold +3.6 ps and
  global routing at an overflow of 329; with routability-driven placement
  as well (3b) at -32.9 ps and +11.9 ps, and global routing ends without
  overflow, but the estimate on its routes reads setup -425.7 ps and hold
  -103.0 ps, whose repair was running when this file was written
  (`runs/route-11-3.rst`). With the two RTL mends (route-12-1,
  `runs/route-12-1.rst`) the clock-tree stage ends at setup -4.8 ps and
  hold +8.3 ps; the first global route again cleared its overflow only by
  pushing the solver's gated clock nets around the band (estimate setup
  -715.4 ps, hold -235.3 ps), and with 5% instead of 20% of M5 to M7 kept in
  reserve (`424f856`) the stage ends at setup -95.8 ps (TNS -1,798.1 ps)
  and hold -1.0 ps, its worst endpoint on the `rst_dsp_n` input's path.
  That database routes in detail without violations (-124.5 ps, hold
  -16.5 ps extracted) and the ECO round brings it to setup -78.5 ps, TNS
  -876 ps, hold +2.5 ps. Route-13-1 copies the clock gates whose registers
  span the band and reads the constraints after the parasitics (`af57c8c`,
  `a6dbb18`, `248f3fb`): global routing ends at -66.4 ps and hold +3.2 ps,
  and the routed database reads -126.4 ps and hold +1.2 ps; its ECO round
  was running when this was written. In both, the worst paths run from
  the row select `rhs_pick` through the back-substitution's AND-OR read
  multiplexers spread over the band into its right-hand-side registers,
  where wire takes most of the cycle (`runs/route-13-1.rst`); a register
  after the AND-OR terms or a region that holds them together has not been
  tried. Closure and sign-off are not done. Until
  one attempt routes and meets timing, release 1.0.1 stays the signed-off
  release; if three well-founded attempts cannot fit the change into the
  outline at 941 ps, the best routed result and the limit that stopped it
  will be recorded here. Area left to take: the correction's own read
  multiplexers, the R words of rows 1 to 3 in fewer sets, the inverters that
  synthesis puts on flip-flop outputs.
- the sign-off bench checks the RTL's assertions (one cluster in the
  outside-pulse comparators, `forms_soon` foretelling `forms`, and the
  earlier ones) only because the installed Verilator 5.046 evaluates
  immediate assertions without `--assert`, which its command line leaves
  out; with one assertion made false the bench failed all twelve runs
  (`runs/assert-1.rst`), and a Verilator whose default differs would drop
  them without a message
- the bench case `meet` sweeps the reset in steps of 0.2 to 1 ns with one
  reset length an instant and a drifting clock phase, so a narrower window
  can be missed; `replace` shows the fault only because generator 3 already
  holds an older booking, which its first segment arranges
- a `presetn` pulse during an access needs a `pclk` period of at least 1.8
  `clk_dsp` periods (integration notes, Clocks), measured on the line's RTL
  and not on release 1.0.1's, whose crossing is the same
- the clock-tree stage's restitching of the scan chains (`flow/scan_reorder.tcl`):
  28% more scan wire than the stitching by location; its handling of lockup
  latches inside a chain has never run (no chain of this design has one);
  it repeats the stitching's rule for receivers of crossings; the floorplan
  check's chain items read the stitched database, not the restitched one
- the requirement's 53% starting utilization: release 1.1 fills release 1.0's
  fixed outline to 60.5% at the floorplan; `make check_floorplan` reports the
  figure instead of holding it to 53%, because the chip is built on that
  outline
- release 1.1's timing: no new path has been timed; the ones to watch are
  named in `runs/size-2.rst`
- release 1.1's mutant survivors: three (one of 30 and two of 20), named in
  `runs/ci-10.rst` under ci-19 and ci-20: a carry bit of the divider's last
  adder, a stuck load select of one diagonal word and the reset term of the
  rotation write-back, each argued equivalent there by reasoning and by runs
  outside the sign-off command, not proved; the case that catches the
  fourth (`columns`) reaches it only in working set 1 and relies on the sets
  following the frames from reset, which the specification does not state
- a replacement with no timeout on the replacing antenna: antenna 1's close
  is a cycle late when antenna 0 closes in the same cycle, which needs a
  timeout on one of them, so two rows cycles of antenna 1 can be 63 cycles
  apart, and `model/check_wait.py` reaches a replacement there
  (`since` = 63) when the earlier cluster still waits. The specification
  describes replacements only after a timeout of the same antenna. No bench
  case makes one, and whether the earlier cluster's new peaks stay timely
  for the later horizon at low `D` has not been checked
- cell count: 144,009 at synthesis in release 1.0 and 168,698 in release
  1.1 against about 50,000 in the requirements; the specification's Size
  section gives the count per unit with the reason for each difference
- clock insertion of about 483 ps mean at SS, half the period, which the port
  budgets take up (`doc/integration.rst`)
- the slot ring is placed beside the register block, 200 um from its unit
  (`runs/ring-1.rst`, not on the main line)
- release 1.0's mutant survivors: five, each listed with its reason
  (`runs/rows-1.rst`, `runs/function-2.rst`, `runs/mutants-1.rst`)
- hold at FF has 3.2 ps of slack after the uncertainty in release 1.0, on a
  scan input of the delay line
- weaknesses found and not fixed: the Liberty models carry no derate and only
  the latest clock-to-output (`runs/views-1.rst`); the specification's
  power-grid table and clock pin position differ from `flow/pdn.tcl` and
  `flow/floorplan.tcl`, which the integration notes follow; the floorplan
  check's chain items read only the stitched database; the Vt recovery never
  retries a cell it put back; small procedures are repeated in the ECO, Vt
  recovery and routing scripts

Release 1.0's figures in this file come from signoff-6 (`runs/signoff-6.rst`),
equal to signoff-5's (`runs/signoff-5.rst`, `runs/signoff.csv`), from the CI
runs ci-10 to ci-16 (`runs/ci-10.rst`), and from the records named in the
table. Release 1.1's come from size-2 (`fe96bcb`), route-11-1, route-11-2, route-11-3, ci-20 (`4048c56`), route-12-1 and route-13-1 (`3a26129`'s netlist; route-12-1 through its ECO round with the flow of `3a26129`, route-13-1 with that of `af57c8c`) and ci-25 (`b3c3457`). Earlier
figures (signoff-1 to signoff-4) stand in their records.
