# Hopeite-OFDR

Hopeite-OFDR is a switched-channel OFDR strain interrogator in IHP SG13G2.
It steps an external optical switch through up to eight sensing fibers, takes
one laser sweep per fiber from a dual 14-bit ADC, resamples the main
interferometer at the zero crossings of the auxiliary one, and reports the
strain shift of 32 gauge segments per fiber on an 8-bit result port. The core
runs at 115.2 MHz with twelve SRAM macros behind an 83-pad ring.

![layout](runs/layout.png)

The design is **not signed off**. The flow runs from RTL to a sealed,
filled GDS (synthesis, scan, floorplan, grid, placement, tree, global and
detailed routing, a hold ECO, fill and seal ring), and the RTL is frozen
(design plan, section RTL freeze). The first run's sign-off found setup
-1.03 ns on the reference read, hold misses at the macro inputs and the
result port, 302 broken trunk nets (opens at routing and LVS), 21 LVS shorts
and 4,334 DRC markers from the fill, and the Metal1 rails over their EM
limit. The causes are found and the fixes are in the flow (runs/second-route.rst),
but the run with them has reached only detailed routing, so the figures
below are the first run's. Every open item stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | one fiber per 10,240 core cycles | 10,190 at LANES 4 and at LANES 10 | `signoff --only bench`, run test=workload; `make fiber-cycles` |
| transform engine | at most 9,700 cycles a fiber | 8,394 cycles | tests/unit/run_fft.sh |
| correlator lanes | 4 to 10, nearest 30,000 cells | LANES = 4 | first synthesis, runs/first-placement.rst |
| cells | about 30,000 (60,000 ceiling) | 57,870 synthesized (about 54,100 logic cells) | `make synth` |
| utilization | 52% | 52.2% final (cells 1.146 mm2, macros 1.538 mm2, core 2,268 um, die 2,993.76 um, 8.96 mm2) | `make check-layout` |
| setup, slow corner, every mode | 0 ns at 8.68 ns | -1.034 ns in func and bist (75 endpoints, reference read); shift and capture pass. The flow's own report, with nominal RC and no derate, reads +0.503 ns | `signoff` (slack); `make timing STAGE_DB=5_3_eco` |
| hold, every corner | 0 ns | func and bist: -0.254 ns slow, -0.171 typical, -0.156 fast (macro inputs); result port -0.283 ns fast; shift and capture pass | `signoff` (slack) |
| routing | no violation, no open | router: 0; signoff's trace: 302 clock nets open, 561 Min_Area and 2 spacing markers on clock nets | `signoff` (routing) |
| antennas | none | 13 nets after the ECO (worst ratio 1,077 against 200) | `signoff` |
| northeast keep-out | empty square, 1/8 of the core | no cell and no signal wire in the final layout | `make check-layout` |
| clock trunks | twice minimum width | 3 of 442 trunk nets lost the rule in global routing; 136 narrower pieces on 112 trunk nets | `make check-layout` |
| scan chains | four, balanced | 4 x 1,963 flops; a 256-bit flush through each passes on the final netlist | `make check-layout scan-flush` |
| outputs after reset | never X or Z | none on the final netlist and the RTL | `make reset-x` |
| pads | 83, six core pads a rail | 83, six a rail, in the planned order | `make check-layout` |
| bench | every run passes | 12 of 12 | `signoff --only bench` |
| mutants | 85% and 70% caught | 87% (26 of 30), control 80% (16 of 20) | `signoff --only mutants` |
| coverage | 90% lines and branches | 98.1% lines, 96.5% branches | `signoff --only coverage` |
| IR drop | 1.6% in each case | functional: within 1.6% (signoff ir passes); capture 1.47% (287 mW); shift 0.33% (64 mW); BIST 0.98% (146 mW) | `signoff`, `make capture-power shift-power bist-power` |
| EM | 60% of the DC limit at 1.25 times | worst 1.69 times the bar (capture case, Metal1 rails between the core ring and the first strap, 298 of 871,538 items); every other layer at most 0.53 | `make em` |
| DRC, LVS | clean | first run: DRC 4,334 markers (3,750 fill, 560 minimum area on broken trunks, 22 density); LVS 302 opens, 21 shorts | `signoff --only drc,lvs` on the first run |

Figures come from the commit that carries this file, with the runs named
in runs/README.rst.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with number formats, unit
  interfaces, budgets, clocking and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers, SPI, result
  frames, resets and collisions.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests that cover them.

## Tests

The test command, run by CI through `.ci/run`, is

    make ci

It runs `signoff run signoff/hopeite.toml --only lock,design,bench,coverage,mutants`
(design rules, the twelve bench runs, coverage, mutants), synthesis and the flow
through placement, `signoff --early` on the placed database in every mode,
and the floorplan check with its rejection test.

`make signoff` builds the chip to GDS (`make finish`) and its hand-off views
(`make views`: netlist, abstract LEF, SDC, SPEF and Liberty at each corner),
runs `signoff run signoff/hopeite.toml` in every mode at both corners, and
beside it the project's own checks below; it fails if any of them fails.
Other targets: `make unit` runs the unit benches of tests/unit against the
reference model, `make model` the model's own checks, `make fiber-cycles`
prints the cycle formula for 4 to 10 lanes.

## Own checks

Beside `signoff`, the project keeps these checks of its own, each seen to
fail once on a bad input:

- `make check-floorplan` (placed database, in CI) and `make check-layout`
  (final database): utilization, the empty northeast square (cells, and
  signal wires once routed), pad sides and order, six core pads a rail,
  macro orientation, scan chains with any falling-edge flop at the head of
  its chain, the clock trunk rule and width, and the signal layers.
  `make test-check-floorplan` and `make test-check-layout` plant faults and
  expect them to be caught.
- `make scan-flush`: a 40 ns shift of 256 bits through each of the four
  chains of the final netlist (Icarus), compared at the traced length.
- `make reset-x`: a four-state Icarus run of the final netlist and of the
  RTL in which no control output is X or Z from reset on. `make test-gate`
  plants four faults in copies of the netlist.
- `make capture-power`, `shift-power`, `bist-power`: signoff's own power and
  ir checks on the bench's capture run (capture at 8.68 ns with a random
  shift, so about half the flops toggle), through the variant
  signoff/hopeite-capture.toml, at 40 ns shift and in BIST.
- `make em`: every supply wire and via, in the higher of the functional and
  capture cases and at 1.25 times its current, against 60% of the technology
  LEF's DC limit, from signoff's current maps; `make test-em` shows it
  rejecting a doctored map.
- `make unit`, `make model`: unit benches against the reference model, and
  the model's own checks.

The chip is one flat level, so there is no timing across levels to check.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
