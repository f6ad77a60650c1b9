# Hopeite-OFDR, release 1.1

Hopeite-OFDR is a switched-channel OFDR strain interrogator in IHP SG13G2.
It steps an external optical switch through up to eight sensing fibers, takes
one laser sweep per fiber from a dual 14-bit ADC, resamples the main
interferometer at the zero crossings of the auxiliary one, and reports the
strain shift of 32 gauge segments per fiber on an 8-bit result port, each
frame closed by a CRC-8 check byte. The core runs at 115.2 MHz with twelve
SRAM macros behind an 83-pad ring, on a die of 2,993.76 um a side.

![layout](runs/layout-1.1.png)

Release 1.1 is the release run (runs/release-1.1.rst): one
`make signoff SIGNOFF_ARGS="-j 12 --record"` (the target that is now
`make signoff-1.1`) from a clean checkout of
commit 96dfa4d in an empty build folder, with no stage run by hand. It
rebuilt the release 1.0 database exactly (6_final.odb, 6_final.def and
6_final.v have release 1.0's md5 sums, given on the run's page), made the
ECO on it, and signed the result off with signoff/hopeite-eco.toml. Its
verdict is **SIGNOFF PASS**, with every own check passing and `make em`
passing, and `signoff run signoff/hopeite-eco.toml --release` on the same
database gave **SIGNOFF PASS** (31 checks, the lock of the
specification's limits and of the released RTL and bench, and the record
of figures among them). The pending list is empty. Every figure
below comes from that run, or from `make eco-reports` and `make
eco-handoff` on its database, unless the row names another source. The
commits after 96dfa4d change tests and documents only: `make eco-function`
compares its survivors with the four proved ones, and the run's records.

## Release 1.2, in progress

Release 1.2 is a new base spin with release 1.1's function, built from the
same patched copy and synthesis (build/eco/flow/1_synth.v). It adds what a
later fix in metal alone needs, and takes back area and margin:

- shared tie cells, one for up to eight tied pins within a 150 um box
  (flow/scripts/b/ties.tcl);
- 95 groups of spare cells on a 189 um grid, each with two NAND2, two
  NOR2, two inverters, a MUX2, an XOR2, a buffer and a scan flop, all
  inputs tied, in a spare-cell map (build/b/flow/spares.tsv) and on no
  scan chain (flow/scripts/b/spares.tcl);
- a clock branch for each memory's gate, with a planned lead in the
  middle of a window taken from the memory's own paths, trimmed with
  buffer stages after global route (flow/scripts/b/leads.tcl);
- setup repaired towards 0.3 ns at the tree stage and 0.2 ns at global
  route, a useful-skew tap on the register file's read data, and hold
  cells on scan_en and the result ports before the final global route;
- a timing ECO that places new and resized cells only on filler sites
  free of Metal2 and routes only the changed nets, every other wire held
  (flow/scripts/b/eco.sh).

Release 1.2 has its own stage rules (flow/b.mk), scripts
(flow/scripts/b) and build folder (build/b/flow), so that the stages of
releases 1.0 and 1.1 keep their inputs; `make stage-digests` compares
them with the release 1.1 run in CI. Its configuration is
signoff/hopeite-b.toml. `make signoff` now builds and signs off release
1.2, `make signoff-1.1` release 1.1 and `make signoff-1.0` release 1.0.

State at this commit: the trials reached global route, run 4 went through
detailed routing, and run 5's timing ECO reached clean routing and
antennas but failed its final timing check (runs/trials-1.2.rst, with the
placement in runs/place-1.2.png). No 1.2 database has been finished,
signed off or released, so none of the targets below is met as a sign-off
figure, and there is no rehearsal yet. Figures of runs 4 and 5:

| item | target | runs 4 and 5 |
|---|---|---|
| tie cells | at most 1,500 | 1,337 (1,052 in the design, 285 in the spare groups), placed database |
| spare cells | every row site within 200 um of a group | 95 groups, 1,235 cells, 15,685 um2; farthest free row site 194.0 um |
| memory leads | within 0.2 ns of plan at slow and fast | 12 of 12 on the routed, extracted database (worst -0.109 ns) |
| setup, slow | +0.10 ns | -0.417 ns at global route; -0.922 ns in the ECO's final check (u_regs/mem_spi_owner into u_trk's inputs) |
| hold | met | met in every mode at every corner in the ECO's final check (+0.012 ns at fast) |
| memory paths | +0.25 ns at slow | missed: u_trk's inputs, u_ref_2's read (-0.28 ns) |
| timing ECO | only changed nets, no trunk, under 30 min | 355 nets, 28 with diodes, 6 in a clean-up (3 of them held); no trunk; 30.9 min to its final check |
| standard cells without spares | at most 1.12 mm2 | 1.0915 mm2 at global route, before the ECO |

## What changed against release 1.0

Release 1.1 ends every result frame with a check byte: a CRC-8 (polynomial
x^8 + x^2 + x + 1, initial value 0, no reflection, no final XOR) over bytes 0
to 131, sent as byte 132, with bit 4 of byte 1 set to mark the longer frame
(interface specification, Result frame, which also says how release 1.0's
frame differs). The check register restarts at byte 0 of every frame and is
cleared by either reset. The ID register keeps 0x484F0001.

The change is an ECO on the signed-off release 1.0 database; nothing before
it was built again. rtl/, tb/ and model/ stay at release 1.0; the patches in
eco/ are applied to a copy (`make eco-src`, build/eco/src), and
eco/design.json describes that copy. `make eco-crc` takes release 1.0's
final database and:

- copies the fan-in cones of the changed and new registers (eco/registers.txt)
  from the patched synthesis into it, removes the gates left without loads,
  and writes every removed cell;
- places the new cells on filler sites near their pins where no Metal2
  crosses them, moving no existing cell;
- joins the eight check flops to leaf clock nets with room and stitches them
  into the one chain that passes the result port, moving single flops
  between neighbouring chains so that each of the four grows by two, and
  writes its own chain lines;
- routes only the nets whose pins changed, in a scratch session from the DEF
  with every other net held as special wiring and Metal4 on top, and writes
  that wiring into the patched database;
- checks the new wiring with the router's own checker and for antennas, and
  reads every mode at every sign-off corner.

| ECO target | bar | release run | check |
|---|---|---|---|
| existing cells moved | none | 0 moved, 0 resized | `signoff` goals (cells_moved), frozen |
| nets rerouted | only nets whose pins changed | 394 routed again (260 new), 4 patched on Metal1 where pins left, 158 removed with their dead drivers: 556 against the goal of 556; no trunk net among them | `signoff` goals (nets_rerouted); `make eco-check` |
| cells added and removed | listed | 260 added (244 cone cells, 8 check flops, 4 fanout buffers, 4 inverters); 158 gates removed, plus 381 fillers under new cells | `signoff` frozen; `make eco-check` |
| frozen layout | placement, ports, pins, pin order, outline, clock tree, Metal5, TopMetal1, TopMetal2 | 10 of 10 unchanged, with the 158 removed gates and 8 new sinks excepted | `signoff` frozen |
| new clock sinks | leaf buffers within the fanout limit of 8 | 8 flops on 5 leaf nets with room; no leaf buffer added | `signoff` electrical, clocks |
| ECO time | under 30 min at 8 threads | 10.3 min (logic, placement and scan 0.5, routing 5.4, splice 0.1, checks 2.5, final timing 1.8) | `make eco-check` |
| result port to the pads | untouched | 24 nets from res_data to the pads unchanged; output hold +0.043 ns at fast (res_valid) | `make eco-check`, `make eco-reports` |

The method, its attempts and the faults of the three rehearsals are in
runs/eco-trial.rst and runs/rehearsal-1.1.rst. `make signoff-1.1` builds release
1.1 and signs it off with every own check; `make signoff-1.0` signs off
release 1.0 as before (runs/release-1.0.rst, commit 5787aa4), and `make`
still rebuilds its database exactly.

## Targets and results

| target | specification | measured | check |
|---|---|---|---|
| sustained rate | one fiber per 10,240 core cycles | 10,190 at LANES 4 (release run); 10,190 at LANES 10 (`make fiber-cycles`) | `signoff` bench, run test=workload; `make fiber-cycles` |
| transform engine | at most 9,700 cycles a fiber | 8,394 cycles (unit bench, not part of the release run) | tests/unit/run_fft.sh |
| correlator lanes | 4 to 10, nearest 30,000 cells | LANES = 4 | runs/first-placement.rst |
| cells | about 58,000 synthesized at LANES 4 (design plan, Sizing) | 57,822 synthesized from the patched RTL (54,116 logic cells, 7,844 registers; release 1.0: 57,764); 73,360 placed | `signoff` size, placement |
| die | at most 9,000,000 um2, width equal to height | 2,993.76 um square, 8,962,599 um2 | `signoff` goals |
| utilization | 52% | 52.2% (cells 1.148 mm2 without fill, macros 1.538 mm2, core 5.144 mm2) | `make check-layout` |
| setup, every mode and corner | 0 ns at 8.68 ns, 5% OCV | met: +0.016 ns at slow in operation, BIST and capture (the register file's read, u_spi/bus_addr[10] to u_regs/register_data[25]), +1.243 ns in shift; typical +3.514 ns (shift +4.220), fast +5.352 ns (shift +5.854); TNS 0 | `signoff` slack |
| hold, every mode and corner | 0 ns | met: +0.122 ns slow, +0.076 ns typical, +0.032 ns fast in every mode (ref_din[203] into u_ref_3's A_DIN[11] at fast); the result port +0.043 ns fast (res_valid) | `signoff` slack; `make eco-reports` |
| slew, load, fanout | Liberty's limits | met at every corner (37 of 37 items) | `signoff` electrical |
| register clock-pin slew | 150 ps at typical | met (29 of 29 items) | `signoff` clocks |
| clock-domain crossings | every crossing listed with its scheme | met (21 of 21 items, 2,138 crossings) | `signoff` crossings |
| equivalence with the RTL | every register and macro input | met: equiv proves all 7,856 register next states, 7,844 clocks and resets and 3,436 macro inputs of the final netlist equal to the patched synthesis; rtl proves 8,297 of 8,394 register next states equal to the patched RTL, and the other 97 compare points rest on 64 random runs of 20,000 cycles with no difference (sign-off's note: not a full proof) | `signoff` rtl, equiv |
| routing, antennas | no violation, no open | clean | `signoff` routing, antenna |
| DRC, LVS | clean | clean: DRC 3 of 3 items, no marker, density included (863 rules in the run's sign-off, the main deck's 591 at `--release`; the 1,032 bond-pad markers inside the kit's I/O cells are not counted); LVS 29 of 29 | `signoff` drc, lvs |
| northeast keep-out | empty square, 1/8 of the core | no cell and no signal wire | `make check-layout` |
| clock trunks | twice minimum width | all 456 trunk nets keep the rule, none dropped by the global router; no trunk piece under the width beyond a 2.4 um taper at pins | `make check-layout` |
| memory clocks | each memory clocked no later than its capture registers | met at global route of release 1.0, whose clock tree the ECO left unchanged: every memory leads by at least 0.368 ns (u_tbuf_2); the reference banks u_ref_0 to 3 by 0.399, 0.695, 0.850 and 0.696 ns | build/flow/reports/5_1_grt_memory_clocks.txt |
| scan chains | four, balanced | 4 x 1,961 flops (the eight check flops in chain 2); a 256-bit flush through each passes on the final netlist, from the ECO's chain lines | `make check-layout scan-flush` |
| outputs after reset | never X or Z | none on the final netlist and the RTL | `make reset-x` |
| pads | 83, six core pads a rail | 83, six a rail, in the planned order | `make check-layout`, `make eco-handoff` |
| bench | every run passes | 17 of 17 on the patched RTL, each checking the check byte of every frame; 24 of 24 gate-level runs on the patched synthesis and the final netlist | `signoff` bench, gatesim |
| mutants | 85% and 70% caught | 93.3% of all mutants and 80.0% of control mutants by the design's own bench, the figures that bind at a release (100% and 80.0% with the bistfail bench); the 4 control survivors change no read of their register (see Open items) | `signoff` mutants, `make mutant-proofs` |
| coverage | 90% lines and branches | 98.1% lines, 96.5% branches by the design's own bench (98.7% and 97.2% with the bistfail bench) | `signoff` coverage |
| IR drop | within 2% at 1.25 times peak (1.6% a case) | operation 0.72% (104.0 mW); capture 1.45% (281.1 mW); BIST 1.03% (147.8 mW); shift 0.32% (62.0 mW) (VDD; VSS at most 1.18%) | `signoff` ir, `make capture-power bist-power shift-power`; `make eco-reports` |
| EM | 60% of the DC limit at 1.25 times | every supply wire and via within the bar (851,217 items); worst 0.546 of it in operation, 0.542 in BIST, 0.167 in shift, 0.761 in capture (all Metal1) (`make eco-reports`, each mode on its own); `make em` (operation and capture together) passes with the same worst | `make em` |

## Open items and weaknesses

The pending list is empty. For release 1.2, which is routed in detail but
not yet finished or signed off:

- **Every 1.2 target** is open until a finished and signed-off 1.2
  database exists (runs/trials-1.2.rst). Run 5's ECO failed its final
  check on setup at slow (-0.922 ns): the memory-enable fanout from
  u_regs/mem_spi_owner into u_trk, the register write decode into
  u_regs/ref_men, and u_ref_2's read. Both fanout trees are buf_1 stages
  that no repair step sized up.
- **The timing ECO took 30.9 minutes** to its final check in run 5, with
  CI running beside it, against the 30 minutes of the plan; routing its
  355 nets took 12.7 of them.
- **Crossed lead windows**: for u_ref_0, u_ref_2 and u_tbuf_0 the tree
  reaches less lead than the read or the inputs' hold ask for, and for
  u_tbuf_2 and u_tbuf_3 the hold bound, with release 1.1's count of delay
  cells, lies above the setup bound. The plan then takes the upper bound,
  and the read (or hold at the inputs) is left to repair. The fast-corner
  plan is the tree stage's fast lead moved by the slow change times the
  tree's fast-to-slow ratio.
- **The timing ECO's clean-up** routes both nets of a router marker that
  touches an ECO net, so a held net can be routed again; such nets are
  listed in eco_cleanup_nets.txt. On release 1.0's database, routing the
  ECO's nets alone again kept 3 of 4 markers; in run 5 one clean-up of 6
  nets, three of them held, cleared the three markers.
- **Full channels for the spares** are judged by placed-cell density (over
  0.70 in a 50 um window), since OpenROAD gives no routing-demand map at
  placement in this build (`gui::dump_heatmap RUDY` needs the GUI). The
  spares take 1.61% of the other standard cells, not about 1%: the flop is
  63.5 of each group's 165 um2, and the 200 um reach needs at least 85
  groups. Reach is measured to free row sites; counting the rows under
  the channel blockages, the farthest site (between u_ref_2 and u_ref_3)
  is 296.6 um from a group.
- **Repeated code**: the release 1.2 scripts repeat parts of the frozen
  1.0 and 1.1 scripts (the tree stage's first half and trunk marking, the
  far clock pins, the hold cells on scan_en and the result ports, the
  splice, and the Metal2 test of eco_patch.py), which `duplicates --change`
  lists. Making both use one copy would change the 1.0 and 1.1 stage
  inputs, which must stay as released.

For release 1.1:

- **Views rebuilt by the hand-off**: `make eco-handoff` runs the views
  stage again (2.2 min in the release checkout), because the stage's stamp
  counts the RTL file list, which the hand-off target sets and `make
  signoff`'s views step does not. The views come from the same database and
  differ only in the SPEF files' date line (runs/release-1.1.rst).
- **A frame right after reset** can't be sent by the chip: either reset
  empties the frame buffer, and the next frame needs a whole sweep. The
  chip bench starts that sweep as soon as the chip is armed and checks the
  next frame in full; the frame that starts in the first cycle after each
  reset ends is shown by the result port's unit bench alone
  (tests/unit/run_crc.sh), with rst_n and res_rst_n released together.
  On the chip res_rst_n is released two res_clk edges after rst_n, and in a
  copy of that bench which modelled this, a frame closed in the first cycle
  after the release lost its header byte when the release fell just after a
  res_clk edge. Release 1.0 has the same timing, and no frame can close that
  early in use.
- **The check register's two clears** (in the idle slot and on reset) are
  each enough on their own, since a complete frame leaves the register at 0
  and a cut frame always comes with a reset; removing either one changes no
  output, so no test can catch that. None of the 50 drawn mutants lands in
  the new logic (the draw is release 1.0's); the unit bench is what tests
  the check register.
- **The scratch router** reports a few Metal2 spacing markers of its own
  at held wires' ends (seven in the third rehearsal and in the release run) that the router's check
  of the spliced database and sign-off do not find; the ECO judges its
  wiring by the check on the database.
- The 0xF4 case on the chip is a frame the bench builds with BASE_SEG chosen
  so that its check byte is 0xF4; the string "123456789" itself can't pass
  through the chip and is covered by the bench's self-test and the unit
  bench.

These items stand from release 1.0, and release 1.1's run shows them
unchanged:

- **Setup margin**: setup at slow is met by 0.016 ns, on the register
  file's read (u_spi/bus_addr[10] to u_regs/register_data[25]; the next
  endpoints at +0.027 and +0.071 ns). The ECO's passes repair with a
  0.2 ns setup margin, but the stage stops at the first pass whose check
  finds setup met, here at +0.016 ns. The stages repeat exactly at 8
  threads, so the figure is reproducible, but a change to any stage has
  almost no room.
- **ECO routing**: each pass routes every trunk net again (463 or 464 of
  them), besides the nets that it changed; holding the trunks as special
  nets crashed the router. The stage took 59.0 minutes in the release
  run. Release 1.1's ECO holds every other net, the trunks included, and
  routes only the changed nets, in 10.3 minutes (runs/release-1.1.rst); the
  timing ECO of release 1.0 is unchanged.
- **Memory clock lead**: the tree clocks every memory 0.55 ns ahead of
  its capture registers, one figure for all twelve. At global route that
  puts u_ref_2 0.850 ns ahead (the reference banks at +0.399, +0.695,
  +0.850 and +0.696 ns), and the lead comes off the setup time of the
  macro's inputs; the eighth run's stop in its ECO (GRT-0703) was on a move
  at u_ref_2's A_DIN. A lead set for each macro waits for after release
  1.0. The lead is reported after the tree and after global route, not on
  the final database.
- **Bank-mux capture registers** stay where the placer puts them, not where
  the four banks' outputs meet. They need no move while every memory clock
  leads its capture registers and the read closes (+0.318 ns at slow for
  the worst read from a memory, u_ref_0 into the loader's
  ref_word_data[21], in the release run).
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

  In the release run's sign-off the design's own bench catches 93.3% of
  all mutants and 80.0% of control mutants, the figures that bind at a
  release (100% and 80.0% with the bistfail bench), with these four
  survivors; its 17 bench runs pass, with 98.1% of lines and 96.5% of
  branches by the own bench (98.6% and 97.2% with the bistfail bench).
- Not checked: antenna rules on the bond pads' and output pads' inputs
  (no gate area in their LEF); IOVDD and IOVSS drop; timing of the
  gate-level runs (zero delay). There are no scan test patterns.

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
(`make test-fill-spacing`). For release 1.1 it then runs `make
eco-function` (the patched copy's design, bench, coverage and mutants in
signoff, its survivors compared with the four proved ones, their proofs on
the copy, and the patched model's checks), the result port's check-byte unit bench (`sh tests/unit/run_crc.sh`)
and the ECO check's rejection test (`make test-eco-check`). Last, it
compares the commands and committed inputs of every release 1.0 and 1.1
stage with those of the release 1.1 run (`make stage-digests`, against
runs/stage-digests-1.1.txt, with a self-test on three doctored
differences), and runs release 1.2 through placement (`make b-place`),
`signoff --early` on its placed database in every mode, and the floorplan
check with the spare map and the macro table (`make b-check-floorplan`)
with its rejection test (`make b-test-check-floorplan`: a stitched spare,
an unmapped flop off every chain, a spare off its mapped place and a macro
one site off).

The flow runs every stage at 8 threads, a count fixed in the Makefile, so
that each target reaches a stage with the same command and reuses its
database: `make handoff`, `make reports` and the picture targets after
`make signoff-1.0` rebuild nothing (`make eco-handoff` after `make signoff-1.1`
runs the views stage again; see Open items). The placer and router repeat their results
only at one thread count.

`make signoff-1.0` builds the chip to GDS (`make finish`) and its hand-off views
(`make views`), runs `signoff run signoff/hopeite.toml` in every mode at
every corner, and beside it the project's own checks below; it fails if any
of them fails. `make signoff-1.1` does the same for release 1.1: the release
1.0 database, the ECO (`make eco-crc`), its finish and views in
build/eco/flow, `signoff run signoff/hopeite-eco.toml`, and every own check
on the ECO's database with `make eco-check`; `make eco-handoff` and `make
eco-reports` follow it. A release run of release 1.1 is
`make signoff-1.1 SIGNOFF_ARGS="-j 12 --record"` from a clean checkout in an
empty build folder, followed on the same database by
`signoff run signoff/hopeite-eco.toml --release --out build/signoff/release-1.1`
(for release 1.0, `signoff/hopeite.toml` after `make signoff-1.0`), which applies the release bars (the design's own bench alone for coverage
and mutants, the kit's main rules without the extra ones, nothing
pending). After it:

- `make eco-handoff` (release 1.1, into build/eco/flow/handoff) and `make
  handoff` (release 1.0, build/flow/handoff) collect the hand-off folder: the
  GDS that sign-off read, the LVS netlist, the netlists with and without
  supply pins, the abstract LEF, Liberty and SPEF at the slow, typical and
  fast corners, the SDC of each mode, the pad order read from the final
  database with its check against the plan, and a generated manifest;
- `make eco-reports` (build/eco/reports) and `make reports` (build/reports)
  write the timing of each mode at each corner with the port budgets, the IR
  drop of each rail in each mode and the EM check of each mode on its own.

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
  and expects a counterexample. `make eco-function` compares the survivors
  of the patched copy's sign-off with these four, by file, line and register
  (tests/mutants/survivors.py); its `--self-test`, in CI, plants five bad
  reports (a survivor without a proof, a proved site at another line, no
  mutants check, a check that did not run, a note that does not parse) and
  expects each to fail.
- `make unit`, `make model`: unit benches against the reference model, and
  the model's own checks.
- `make eco-check` (release 1.1): every net whose wiring differs from the
  release's is one whose pins changed, every listed net did change its
  pins, the cells that left are the ECO's list, the nets from res_data to
  the pads are untouched, and the ECO stage took under 30 minutes; the
  [frozen] block of signoff/hopeite-eco.toml agrees with the ECO's lists
  (flow/scripts/eco_frozen.py writes it). `make test-eco-check` plants seven
  faults in a small pair of layouts.
- The ECO stage checks its own wiring with the router's design-rule checker
  (flow/scripts/eco_drc.py); on the first rehearsal's database it found the
  same 24 markers as sign-off's routing check, and none on a net that the
  ECO routed or patched in the third rehearsal and the release run.
  It runs on a whole database, so it has no test in CI.
- `sh tests/unit/run_crc.sh`: the patched result port alone, with frames
  whose check byte is 0xF4, resets at ten byte positions, and frames that
  start in the first cycle after reset. It fails the wrong polynomial and a
  check register that is never cleared.

The chip is one flat level, so there is no timing across levels to check.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
