# PAIMPOL-CFR

PAIMPOL-CFR is the crest-factor reduction block of a radio transmit chip. It
takes two interleaved 16-bit I/Q antenna streams, delays each sample by a
programmed latency of up to 1,040 cycles in a 512-sample delay line per antenna,
finds the peaks above a threshold, solves for complex weights with a CORDIC
Givens-QR solver, and subtracts weighted copies of a short real pulse from the
delayed stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps) as
`cfr_top`, with two `fakeram_256x64` delay-line macros and `NUM_GEN + 1`
`fakeram7_64x21` pulse macros.

![Placed layout: standard cells shaded by unit (solver red, scheduler orange, generators light blue, delay line blue, registers green), macros dark](runs/placed.png)

## Targets and results

Figures name the run that made them; `runs/index.rst` has the run table and
a record of each run. The RTL figures come from the CI run of commit
`4dac771`; the placement figures come from run place-1, a trial run of the
flow on the full-size RTL of that day (see its record).

| target (requirements) | measured | run | state |
|---|---|---|---|
| clk_dsp 941 ps at SS, setup | WNS -181.8 ps, TNS -892 ns at placement (5% OCV, 30 ps uncertainty, scan flops and clock gates in) | place-1 | open: placement goal is -47 ps |
| hold at FF, 8 ps uncertainty | WNS +9.6 ps at placement | place-1 | met at placement |
| output rate, two antennas at 491.52 Msps (goal: at least 983.0 Msps) | 983.04 Msps | bench `test=workload` | met |
| input-to-output latency at most 1,040 cycles, constant | 1,040 cycles on every sample | bench `test=workload` | met |
| every output sample equal to the bit-exact model | 9 of 9 bench runs pass | CI `signoff --only ...,bench` | met |
| outline 4:1, 53% starting utilization | die 423.0 x 105.8 um, 4.000:1, 53.0% | CI of `4dac771` | met |
| pins: samples in north, out south in matching order, rest west, none east | all checks pass | `scripts/check_floorplan.tcl`, CI of `4dac771` | met |
| signals on M2 to M7, supply on M8 and M9 | settings and database M2 to M7, supply pins on M9 | `scripts/check_floorplan.tcl` | met at placement |
| about 50,000 placed cells, seven SRAM macros | 164,022 cells at synthesis, seven macros | CI of `4dac771` | open: 3.3 times the estimate |
| full scan, eight chains | all 22,596 flops but the four reset-synchronizer flops are scan flops; chains not yet stitched | CI of `4dac771` | open |
| static IR drop at most 3% per rail | not measured (no routed database) | | open |
| Vt mix: SLVT at most 25%, RVT at least 35% | RVT 98.6%, LVT 0.3%, SLVT 1.1% at placement | place-1 | met at placement; judged on the signed-off database |
| coverage 90% of lines and branches | 98.8% lines, 97.8% branches | CI `signoff --only coverage` | met |
| mutants: 26 of 30 and 14 of 20 caught | 26 of 30, 18 of 20 (four survivors listed in `runs/function-1.rst`) | CI `signoff --only mutants` | met, survivors open |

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
four-state simulation (`xcheck`), the flow through global placement with its
floorplan check (`check_floorplan`) and `signoff run signoff/cfr.toml --early`
on the placed database (`early`). It took 42 minutes on commit `4dac771`.
`make place` continues to placement with timing repair, outside CI.

## Status

The design is not signed off. No whole `signoff run` has been made; that
needs a routed database, which this repository does not build yet.

Closed:

- specification, interface and microarchitecture manuals, and the review table
  (`doc/`)
- bit-exact model, generated cases and the growth check (`model/`,
  `tests/cases/`)
- full-size RTL of every unit at `NUM_GEN = 4` with all seven macros, and a
  self-checking testbench of nine runs that matches the model on every output
  sample and counter
- constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  flop swap, global placement and placement with repair, the floorplan check,
  and CI through global placement with `signoff --early`

Open:

- placed setup timing at SS: -181.8 ps against a goal of -47 ps; the worst
  paths are the pulse readback multiplexer in `cfr_regs`, the solver's
  working-set write path, the scheduler's qualification, and the generators'
  weight update (`runs/placement-1.rst`)
- cell count: 164,022 at synthesis against about 50,000 in the requirements
  (`runs/synthesis-1.rst`)
- a cluster formed a few cycles after an earlier one of the same antenna (a
  window closed by the timeout and the next closed by its 32nd sample just after
  a restart) finds the antenna's waiting slot full; the outcome of that case is
  not yet specified or tested
- scan chain stitching, clock trees, routing, GDS, the whole sign-off run,
  IR drop and the Vt recovery stage
- the four mutant survivors listed in `runs/function-1.rst`

Figures in this file come from commit `4dac771` (CI run) and from the run
records named in the table.
