# Hopeite-OFDR, release 1.0

Hopeite-OFDR is a switched-channel OFDR strain interrogator in IHP SG13G2.
It steps an external optical switch through up to eight sensing fibers, takes
one laser sweep per fiber from a dual 14-bit ADC, resamples the main
interferometer at the zero crossings of the auxiliary one, and reports the
strain shift of 32 gauge segments per fiber on an 8-bit result port. The core
runs at 115.2 MHz with twelve SRAM macros behind an 83-pad ring, on a die of
2,993.76 um a side.

![layout](runs/layout.png)

Release 1.0 describes the sixth run, one `make signoff` from a clean
checkout of commit 9607cda (runs/sixth-route.rst). Since that commit only
the sign-off configuration (one crossing entry), the pending list, the
hand-off collector and the documents have changed. The chip is **not signed off**: that run ended in SIGNOFF FAIL. Its
sign-off found setup missed by 0.067 ns at the slow corner on the
reference read, 20 pins over their slew limit and one register clock pin
over 150 ps, one crossing that had no entry (listed since), one register
that the rtl check cannot pair, and a stale pending row for DRC, under
which nothing failed. DRC (density included), LVS, antennas, routing, IR
and EM are clean, and hold is met in every mode at every corner. `make signoff` from a clean checkout rebuilds the run's database.

## Targets and results

Every figure below comes from that run (`make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 8 --record"` in a clean checkout of 9607cda), unless the
row names another.

| target | specification | measured | check |
|---|---|---|---|
| sustained rate | one fiber per 10,240 core cycles | 10,190 at LANES 4 and at LANES 10 | `signoff` bench, run test=workload; `make fiber-cycles` |
| transform engine | at most 9,700 cycles a fiber | 8,394 cycles | tests/unit/run_fft.sh |
| correlator lanes | 4 to 10, nearest 30,000 cells | LANES = 4 | runs/first-placement.rst |
| cells | about 58,000 synthesized at LANES 4 (design plan, Sizing) | 57,759 synthesized, 54,055 without buffers and ties | `signoff` size |
| die | at most 9,000,000 um2, width equal to height | 2,993.76 um square, 8.96 mm2 | `signoff` goals |
| utilization | 52% | 52.4% (cells 1.158 mm2 without fill, macros 1.538 mm2, core 5.144 mm2) | `make check-layout` |
| setup, every mode and corner | 0 ns at 8.68 ns, 5% OCV | **missed**: -0.067 ns at slow in operation, BIST and capture on 3 of 17,374 endpoints (TNS -0.146 ns), the reference read u_ref_0 into the correlator's loader; shift +0.247 ns at slow; typical +3.279 ns, fast +5.010 ns | `signoff` slack |
| hold, every mode and corner | 0 ns | met: +0.164 ns slow, +0.123 ns typical, +0.0015 ns fast (res_data[7] into the board) | `signoff` slack |
| slew, load, fanout | Liberty's limits | **missed**: 20 pins over their slew limit at slow (worst 4.09 ns against 2.507 ns), 12 at typical, 4 at fast; no pin over its load | `signoff` electrical |
| register clock-pin slew | 150 ps at typical | **missed**: 1 of 7,836 pins at 179.6 ps | `signoff` clocks |
| clock-domain crossings | every crossing listed with its scheme | **missed in the run**: scan chain 0's last flop (adc_clk) to scan_out[0] in operation and BIST; passes with the entry added after the run (`signoff --only crossings` on the same database) | `signoff` crossings |
| equivalence with the RTL | every register and macro input | 1 of 8,386 registers differs (a no-reset constant register folded by synthesis); 1,417 of 7,163 and 258 macro inputs in the fifth run | `signoff` rtl, equiv |
| routing, antennas | no violation, no open | clean | `signoff` routing, antenna |
| DRC, LVS | clean | clean, density included (no marker; the 1,032 bond-pad markers inside the kit's I/O cells are not counted); the check reported FAIL only for the fifth run's pending row, under which nothing failed; LVS clean (29 of 29) | `signoff` drc, lvs |
| northeast keep-out | empty square, 1/8 of the core | no cell and no signal wire | `make check-layout` |
| clock trunks | twice minimum width | every trunk piece at the rule beyond a 2.4 um taper at pins; **check fails**: the global route dropped the rule from 2 of 449 trunk nets (GRT-0273) | `make check-layout` |
| scan chains | four, balanced | 4 x 1,959 flops; a 256-bit flush through each passes on the final netlist | `make check-layout scan-flush` |
| outputs after reset | never X or Z | none on the final netlist and the RTL | `make reset-x` |
| pads | 83, six core pads a rail | 83, six a rail, in the planned order | `make check-layout` |
| bench | every run passes | 17 of 17 on the RTL (the BIST fault run among them), 24 of 24 gate-level runs on the synthesized and final netlists (memory BIST among them) | `signoff` bench, gatesim |
| mutants | 85% and 70% caught | 100% (30 of 30), control 80% (16 of 20) | `signoff` mutants |
| coverage | 90% lines and branches | 98.1% lines, 96.5% branches | `signoff` coverage |
| IR drop | within 2% at 1.25 times peak (1.6% a case) | operation 0.715% (101.9 mW); capture 1.451% (289.7 mW); BIST 0.991% (147.1 mW); shift 0.306% (60.8 mW) | `signoff` ir, `make capture-power bist-power shift-power` |
| EM | 60% of the DC limit at 1.25 times | all 856,887 supply wires and vias within the bar in every mode; worst 0.511 of it in operation, 0.488 in BIST, 0.147 in shift, 0.693 in capture (Metal1 rails) (`make reports`, each mode on its own) | `make em` |

## Open items

Each stands in `signoff/pending` or below, with its figure and cause
(runs/sixth-route.rst).

- **Setup at slow**, -0.067 ns (TNS -0.146 ns, 3 endpoints) in operation,
  BIST and capture: the read of u_ref_0 into the correlator loader's
  ref_word_data registers. The memory's clock arrives 0.63 ns after the
  registers', through a clock gate on a long wire. Attempts: clock gates
  two levels above the leaves (worse, -1.42 ns at global route), ECO setup
  repair with buffers at weak drivers (stops at -0.055 ns), useful skew on
  the loader's registers in the ECO (the ECO's routing then failed,
  GRT-0703). The run's pending list had no row for it, so its slack check
  failed; the row is in the list now.
- **Slew** at slow: 20 pins over their limit (worst 4.09 ns against
  2.507 ns), from nets that the ECO's last pass routed long and that no
  pass read again.
- **Register clock-pin slew**: the loader's ref_wen[2] at 179.6 ps at
  typical against 150 ps.
- **rtl check**: write_addr[3] of the spectrum writer, behind a register
  without reset that synthesis folds to its only value.
- **Layout check, trunk_rule** (listed under check-layout): the global
  route dropped the trunk rule from two trunk nets (GRT-0273); their wires
  still meet the width rule.
- **crossings**: failed in the run on scan chain 0's new end flop (adc_clk)
  to scan_out[0]; the entry that lists it came after the run, and the
  check passes with it on the same database.
- The ECO takes 115 minutes, since every pass routes all 445 trunk nets
  again; its routing also causes the slew misses above.
- Not checked: antenna rules on the bond pads' and output pads' inputs
  (no gate area in their LEF); IOVDD and IOVSS drop; timing of the
  gate-level runs (zero delay). There are no scan test patterns.

The release run's pending list was not empty, so `signoff run
signoff/hopeite.toml --release` was not run.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with number formats, unit
  interfaces, budgets, clocking and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers, SPI, result
  frames, resets and collisions.
- [doc/integration.rst](doc/integration.rst): integration and test notes
  for the board and the test program: supplies, pads, clocks, resets,
  board timing, test modes, memory BIST, the process monitor square and the
  hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests that cover them.
- [runs/README.rst](runs/README.rst): the record of each decisive run of
  the flow.

## Tests

The test command, run by CI through `.ci/run`, is

    make ci

It runs `signoff run signoff/hopeite.toml --only lock,design,bench,coverage,mutants`
(design rules, the bench runs, coverage, mutants), synthesis and the flow
through placement, `signoff --early` on the placed database in every mode,
and the floorplan check with its rejection test.

`make signoff` builds the chip to GDS (`make finish`) and its hand-off views
(`make views`), runs `signoff run signoff/hopeite.toml` in every mode at
every corner, and beside it the project's own checks below; it fails if any
of them fails. After it:

- `make handoff` collects the hand-off folder (build/flow/handoff): the
  GDS that sign-off read, the LVS netlist, the netlists with and without
  supply pins, the abstract LEF, Liberty and SPEF at the slow, typical and
  fast corners, the SDC of each mode, the pad order read from the final
  database with its check against the plan, and a generated manifest;
- `make reports` writes the timing of each mode at each corner with the
  port budgets, the IR drop of each rail in each mode and the EM check of
  each mode on its own (build/reports).

Other targets: `make unit` runs the unit benches of tests/unit against the
reference model, `make model` the model's own checks, `make fiber-cycles`
prints the cycle formula for 4 to 10 lanes, `make macro-density` reads each
memory master's metal density from the kit's layout.

## Own checks

Beside `signoff`, the project keeps these checks of its own, each seen to
fail once on a bad input:

- `make check-floorplan` (placed database, in CI) and `make check-layout`
  (final database): utilization, the empty northeast square (cells, and
  signal wires once routed), pad sides and order, six core pads a rail,
  macro orientation, scan chains with any falling-edge flop at the head of
  its chain, the clock trunk rule and width (a taper of up to 2.4 um beyond
  a pin allowed), and signal wires on Metal1 to Metal5 only, the bond pads'
  own pins aside. `make test-check-floorplan` and `make test-check-layout`
  plant faults and expect them to be caught.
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
  rejecting a doctored map, in that pair and with each mode on its own.
- `make check-pad-order` (part of `make handoff`): the pad order of the
  final database against the plan's and the interface specification's pad
  tables; `make test-pad-order` shows it rejecting a swapped pair.
- `make unit`, `make model`: unit benches against the reference model, and
  the model's own checks.

The chip is one flat level, so there is no timing across levels to check.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
