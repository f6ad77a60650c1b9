# Hopeite-OFDR, release candidate 2

Hopeite-OFDR is a switched-channel OFDR strain interrogator in IHP SG13G2.
It steps an external optical switch through up to eight sensing fibers, takes
one laser sweep per fiber from a dual 14-bit ADC, resamples the main
interferometer at the zero crossings of the auxiliary one, and reports the
strain shift of 32 gauge segments per fiber on an 8-bit result port. The core
runs at 115.2 MHz with twelve SRAM macros behind an 83-pad ring, on a die of
2,993.76 um a side.

![layout](runs/layout.png)

This release candidate describes the seventh run (runs/seventh-route.rst):
the flow from an empty build folder at commit a1ff41c, whose ECO stage
stopped on its own final check with one net over a pin's limit; two more
ECO passes at commit 398d266 (a change to the ECO script alone), run by
hand, cleared it, and `make -o eco signoff` finished the run. The chip is
**not signed off**, and the database is not release 1.0. Setup and hold are
met in every mode at every corner, and slew, load, clock-pin slew and the
rtl check are clean. The one miss of the design is the layout check's
trunk rule: the global route dropped the rule from one of 462 trunk nets.
The run's own sign-off also failed on four pending rows under which nothing
failed any more and on one crossing entry that no longer matched; those
are gone, and the same checks pass on the same database without them
(listed below).

The release run that followed (runs/eighth-route.rst) started from a clean
checkout of commit 6d8b22e, with the capture column that keeps the ADC
tree's trunks on their rule (runs/adc-column.rst), in an empty build folder
and with nothing run by hand. It stopped in its ECO stage: the third slow
pass's setup repair ended in the router's GRT-0703 on a net into u_ref_2.
The fix (commit 8d5342d) puts a sizing-only repair first. The same
database, finished by hand as a trial, kept the trunk rule on every trunk
at the layout check and met setup in every mode (+0.240 ns at slow), but
missed hold in shift mode at the fast corner by 0.147 ns on scan_en; the
ECO's scan_en margin is now 0.6 ns (commit 8fe4c04). Its DRC failed on
Metal4 fill in the spectra street (66 spacing and 2 width markers): the
fill script's pieces of room overlapped, so one pass laid two or three
grids of tiles on one place, and tiles of one pass were never compared
with each other. Both are mended (runs/fill-spacing.rst), and the GDS that
the mended script makes from the trial's final database passes the kit's
DRC with no marker. The ECO stage now ends on every mode at every sign-off
corner and repairs a fast-corner hold miss before it ends.

A rehearsal of the back half at commit 3bf612d (runs/rehearsal.rst) took
the eighth run's build up to detailed routing and ran `make signoff` on it
with nothing done by hand. Every check of sign-off and every own check
passed, with DRC clean and setup +0.016 ns at slow, except the record of
figures, which compares with the seventh run's and which only a run with
`--record` renews. It is no sign-off. The release run, one `make signoff`
with `--record` from a clean checkout, comes next. Until it passes, the
figures below stay those of the seventh run.

## Targets and results

Every figure below comes from the seventh run unless the row names
another.

| target | specification | measured | check |
|---|---|---|---|
| sustained rate | one fiber per 10,240 core cycles | 10,190 at LANES 4 and at LANES 10 | `signoff` bench, run test=workload; `make fiber-cycles` |
| transform engine | at most 9,700 cycles a fiber | 8,394 cycles | tests/unit/run_fft.sh |
| correlator lanes | 4 to 10, nearest 30,000 cells | LANES = 4 | runs/first-placement.rst |
| cells | about 58,000 synthesized at LANES 4 (design plan, Sizing) | 57,764 synthesized | `signoff` size |
| die | at most 9,000,000 um2, width equal to height | 2,993.76 um square, 8.96 mm2 | `signoff` goals |
| utilization | 52% | 52.2% (cells 1.147 mm2 without fill, macros 1.538 mm2, core 5.144 mm2) | `make check-layout` |
| setup, every mode and corner | 0 ns at 8.68 ns, 5% OCV | met: +0.182 ns at slow in operation, BIST and capture (the reference read, u_ref_0 into the loader's ref_word_data), +0.534 ns in shift; typical +3.468 ns, fast +5.333 ns | `signoff` slack |
| hold, every mode and corner | 0 ns | met: +0.160 ns slow, +0.059 ns typical, +0.018 ns fast in operation and BIST (ref_din into u_ref_3), +0.011 ns fast in shift and capture; the result port +0.038 ns fast (res_data[7]) | `signoff` slack |
| slew, load, fanout | Liberty's limits | met at every corner | `signoff` electrical |
| register clock-pin slew | 150 ps at typical | met | `signoff` clocks |
| clock-domain crossings | every crossing listed with its scheme | met with the stale entry taken out (see Open items) | `signoff` crossings |
| equivalence with the RTL | every register and macro input | met: the rtl check pairs every register | `signoff` rtl, equiv |
| routing, antennas | no violation, no open | clean | `signoff` routing, antenna |
| DRC, LVS | clean | clean: DRC passed (3 of 3 items, density included; the 1,032 bond-pad markers inside the kit's I/O cells are not counted), LVS 29 of 29 | `signoff` drc, lvs |
| northeast keep-out | empty square, 1/8 of the core | no cell and no signal wire | `make check-layout` |
| clock trunks | twice minimum width | every trunk piece at the rule beyond a 2.4 um taper at pins; **check fails**: the global route dropped the rule from 1 of 462 trunk nets (GRT-0273, ADC tree) | `make check-layout` |
| memory clocks | each memory clocked no later than its capture registers | met at global route: the reference banks lead by 0.171 to 0.298 ns, the others by 0.359 to 0.574 ns | reports/5_1_grt_memory_clocks.txt |
| scan chains | four, balanced | 4 x 1,959 flops; a 256-bit flush through each passes on the final netlist | `make check-layout scan-flush` |
| outputs after reset | never X or Z | none on the final netlist and the RTL | `make reset-x` |
| pads | 83, six core pads a rail | 83, six a rail, in the planned order | `make check-layout` |
| bench | every run passes | 17 of 17 on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% and 70% caught | 93.3% of all mutants and 80.0% of control mutants by the design's own bench, in the bench, coverage and mutants run at commit dc7dd8f. The 4 control survivors change no read of their register (see Open items) | `signoff` mutants, `make mutant-proofs` |
| coverage | 90% lines and branches | 98.1% lines, 96.5% branches | `signoff` coverage |
| IR drop | within 2% at 1.25 times peak (1.6% a case) | operation 0.72% (103.9 mW); capture 1.41% (273.2 mW); BIST 1.00% (147.3 mW); shift 0.31% (59.8 mW) (VDD; VSS at most 1.14%) | `signoff` ir, `make capture-power bist-power shift-power` |
| EM | 60% of the DC limit at 1.25 times | every supply wire and via within the bar in every mode (850,508 items); worst 0.480 of it in operation, 0.608 in BIST, 0.182 in shift, 0.831 in capture (Metal1, VSS) (`make reports`, each mode on its own); `make em` (operation and capture together) passes with the same worst | `make em` |

## Open items

Each stands in `signoff/pending` or below, with its figure and cause
(runs/seventh-route.rst).

- **Layout check, trunk_rule**: the seventh run's global route dropped
  the trunk rule from clknet_3_7__leaf_u_core/adc_clk_int of the ADC tree.
  The cause was the ADC reset synchronizer, placed outside the capture
  column and across the spectra row. Every adc_clk register and the ADC
  tree now stay in the column, and at global route no trunk loses its rule
  (runs/adc-column.rst). The row is gone from signoff/pending. The check
  on the final layout is the release run's.
- **Sign-off on the run's own configuration** failed on four pending rows
  (setup, electrical, clocks, rtl) under which nothing failed, and on the
  crossing entry for scan chain 0's old adc_clk end flop, which matched
  nothing since the chain now ends on a core_clk flop. Rows and entry are
  gone; `signoff run --only crossings,electrical,slack,clocks,rtl` on the
  run's database passes with them removed (21, 37, 81, 29 and 7 items, runs/seventh-route.rst).
- **ECO**: the stage stopped on its final check in the seventh run (BIST
  address bit 6 at 0.62 ns on two reference macros' pins against 0.60 ns,
  behind a strong buffer); the fix came after the stage and ran by hand, so
  the run is not one `make signoff` end to end. In the eighth run it
  stopped in its third slow pass on GRT-0703 (runs/eighth-route.rst), after
  62 minutes. The ECO still routes every trunk again in each pass: holding
  them as special nets crashed the router. That, and routing only the
  changed nets, waits for the first metal-only ECO after release 1.0.
  Since commit 3bf612d the stage ends on a final check of every mode at
  the slow, typical and fast corners (flow/scripts/eco_final.py, one
  session each with its own extraction): a hold miss at fast or typical
  gets a fast hold pass and the slow passes check again, three rounds at
  most, and any other negative slack fails the stage. On the eighth run's
  trial database it found the shift-mode hold miss at fast (-0.147 ns)
  that only sign-off had seen; in the rehearsal it passed in its first
  round (75.2 minutes for the whole stage).
- **Release run**: no `make signoff` from a clean checkout has yet run to
  its verdict without a hand on it.
- **Setup margin**: the rehearsal met setup at slow by 0.016 ns, on the
  register file's read (u_spi/bus_addr[10] to u_regs/register_data[25];
  the next endpoints at +0.027 and +0.071 ns). The stages repeat exactly
  at 8 threads, so the release run is expected to give the same figure,
  but a run that differs in any stage has almost no room. The ECO's passes
  repair with a 0.2 ns setup margin, but the stage stops at the first pass
  whose check finds setup met, here at +0.016 ns.
- **Mutants**: four control mutants survive the bench, and no bench case
  can catch them, because each one changes its register only in cycles in
  which nothing reads it. Sign-off's own proof leaves them undecided, so
  they stay survivors. `make mutant-proofs` proves each one at the level of
  its module (tests/mutants), and `make test-mutant-proofs` shows the
  proofs failing on broken copies.
  - win_ack inverted for the loader's rotation (rtl/correlator_load.sv:169).
    The loader then takes rotation in every LOAD cycle without win_ack
    instead of the one with it. The tracker changes win_p only together
    with win_ack, which comes once for each window request while the
    loader waits in LOAD, so the mutant's rotation is right from the second
    edge after win_ack. The first funnel values reach the reference ring
    four cycles after win_ack at the earliest, and start waits for the
    last of them, however late the acknowledge comes.
  - group_end of the correlator sum never reset
    (rtl/correlator_sum.sv:51). group_end is read only together with
    group_valid, which is reset, and both load on every edge. A reset in
    the middle of a group clears group_valid, so the stale group_end is
    never read.
  - the tracker's SHIFT match stuck at 1 for base_pos
    (rtl/tracker.sv:362). base_pos then follows pos for as long as is_base
    is set. It is read only in SHIFT of a segment other than the baseline,
    and pos does not change between the baseline's SHIFT and the next
    accepted segment, where is_base falls. Both designs therefore hold the
    baseline's position whenever base_pos is read.
  - capture's take stuck at 1 for prev_abs (rtl/capture.sv:180). prev_abs
    then loads on every edge. The FIFO changes its read word only on an
    edge that makes the word valid, and in CAPTURE every valid word is
    taken, so at every crossing the previous cycle's word is the last
    taken one. have_prev is cleared when a sweep starts, so the first
    crossing of a sweep also follows a taken word.

  The bench, coverage and mutants run at commit dc7dd8f (`signoff run
  signoff/hopeite.toml --only lock,design,bench,coverage,mutants`) gives
  93.3% of all mutants and 80.0% of control mutants by the design's own
  bench (100% and 80.0% with the bistfail bench), with these four
  survivors, 12 bench runs passing and 98.1% lines and 96.5% branches.
- **Memory clock lead**: the tree clocks every memory 0.55 ns ahead of
  its capture registers, one figure for all twelve. At global route of the
  eighth run that put u_ref_2 0.850 ns ahead (the reference banks at
  +0.399, +0.695, +0.850 and +0.696 ns), and the lead comes off the setup
  time of the macro's inputs; the eighth run's GRT-0703 stop was on a move
  at u_ref_2's A_DIN. A lead set for each macro waits for after release
  1.0.
- **Bank-mux capture registers** stay where the placer puts them, not where
  the four banks' outputs meet. They need no move while every memory clock
  leads its capture registers and the read closes (+0.182 ns in the seventh
  run).
- The own checks ran by hand after the ECO's passes, with `make -o eco`,
  because the `make signoff` target's own-check step started the ECO stage
  again (stopped after 14 minutes, with no file of the final database
  touched).
- Not checked: antenna rules on the bond pads' and output pads' inputs
  (no gate area in their LEF); IOVDD and IOVSS drop; timing of the
  gate-level runs (zero delay). There are no scan test patterns.

The pending list is not empty, so `signoff run signoff/hopeite.toml
--release` was not run.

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
the floorplan check with its rejection test, and two tests of flow scripts
on planted inputs: the ECO's final check on ten report sets
(`make test-eco-final`) and the fill's tile spacing on ten pairs of tiles
(`make test-fill-spacing`).

The flow runs every stage at 8 threads, a count fixed in the Makefile, so
that each target reaches a stage with the same command and reuses its
database: `make handoff`, `make reports` and the picture targets after
`make signoff` rebuild nothing. The placer and router repeat their results
only at one thread count.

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
  chains of the final netlist (Icarus), compared at the traced length. It
  first checks the scan-chain description that `make scan-chains` writes
  for the hand-off (ports, lengths, flop order, inversions, held pins)
  against the netlist, and takes the bench's lengths and held values from
  it.
- `make reset-x`: a four-state Icarus run of the final netlist and of the
  RTL in which no control output is X or Z from reset on. `make test-gate`
  plants four faults in copies of the netlist and three in copies of the
  scan-chain description.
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
- `make mutant-proofs`: k-induction proofs (SymbiYosys) that each of the
  four surviving control mutants leaves every read of its register
  unchanged. `make test-mutant-proofs` breaks each shadow register at a read
  and expects a counterexample.
- `make unit`, `make model`: unit benches against the reference model, and
  the model's own checks.

The chip is one flat level, so there is no timing across levels to check.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
