# Hopeite-OFDR, release 2.1

Hopeite-OFDR is a switched-channel OFDR strain interrogator in IHP SG13G2.
It steps an external optical switch through up to eight sensing fibers, takes
one laser sweep per fiber from a dual 14-bit ADC, resamples the main
interferometer at the zero crossings of the auxiliary one, and reports the
strain shift of 32 gauge segments per fiber on an 8-bit result port, each
frame closed by a CRC-8 check byte. The core runs at 115.2 MHz with twelve
SRAM macros behind an 83-pad ring, on a die of 2,993.76 um a side.

![layout](runs/layout-2.1.png)

Release 2.1 is laid out a second time. Its first layout passed sign-off,
but on its GDS four memory inputs broke the kit's antenna rule once the
macros' own metal and gates were counted, and the two core rings broke the
kit's recommended TopMetal2 spacing beside wide lines (TM2.bR). The second
layout puts an antenna diode beside every memory and pad pin and every gate
that one drives, and sets the rings 5 um apart (runs/antenna-diodes.rst).
`make signoff SIGNOFF_ARGS="-j 12 --record"` on its database gave
**SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and
record do not apply, and the record was written to runs/signoff.csv as the
rows named hopeite-r21). Every own check and `make em` passed except `make
antenna-strict`, which finds one standard-cell net at a ratio of 200.9
against 200 (see Open items), so `make signoff` itself ends in an error.
The database was built by `make r2-finish` in the working
checkout, with the stage inputs of this commit. It is not a release run,
and `signoff run signoff/hopeite-r21.toml --release` has not run on it.
Every figure below comes from that sign-off unless the row names another
source.

## What changed against the first layout

| fault on the first layout's GDS | mend | check |
|---|---|---|
| Four memory address inputs above the antenna limit of 200, counted with the metal and gates inside the macro: u_tbuf_1's B_ADDR[4] (243 on Metal3), u_ref_1's A_BIST_ADDR[5] (243 on Metal4), u_spec_1's A_ADDR[7] (234 on Metal3) and B_ADDR[5] (225 on Metal3) | an antenna diode beside each input of a memory or pad and beside each gate that a memory or pad output drives, placed after the tree and again in the timing ECO for the nets its buffers make (flow/scripts/pin_diodes.tcl); the finish stage stops if any of these pins lacks its diode | `make pin-diodes`, `make antenna-strict` |
| TM2.bR: the core rings, 10 um wide, stood 3 um apart over the whole core side, against 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um | the rings stand 5 um apart, the inner one 2 um off the core, so the outer ring and its widening toward the pads keep their place (flow/scripts/pdn.tcl) | `make drc-recommended` |

The design, its function and the flow's other stages are those of release
2.1's first layout.

## What changed against release 2.0

Release 2.1 mends one fault that showed at the chip's ports on release 2.0,
at its cause, and is laid out anew.

| fault at the ports | mend | test that fails on release 2.0 |
|---|---|---|
| RUN and REFCAP written again before STATUS.IDLE, while a capture was under way, started no reference pass, and REFCAP then read 1 for the rest of the run; RUN alone written again in the same way during a reference pass let the pass go on | the scheduler marks a stop that comes during a capture; RUN set again before that capture ends starts the sequence as from idle at the next fiber, with the reference pass and its mask taken from REFCAP, and the pass that the stop interrupted ends without REFCAP_DONE (scheduler.sv) | bench run test=commands: a measuring capture restarted with RUN and REFCAP (on release 2.0 REFCAP still reads 1 after both fibers' sweeps), and a reference capture restarted with RUN alone (on release 2.0 the next fiber gives a reference frame where a measuring frame is due) |

The interface specification, section Operation, states the rule. The
reference model gains the fiber sequence at sweep level (the fiber and
reference flag of each capture, RUN and REFCAP), and its checks run the
same two restarts and a REFCAP clear during a pass.

Release 2.0 mended six faults of release 1.1:

| fault at the ports | mend | test that fails on release 1.1 |
|---|---|---|
| After an ADC_RESET a trigger line that was already high started a capture with no rising edge | the trigger synchronizer and the trigger's last level follow rst_n alone, so a command reset never makes a high line read as an edge (capture.sv) | bench run test=commands, both cases of the fault |
| A fiber whose reference sweep was dropped was then measured against an unset reference, with VALID records | the reference pass keeps a mask of fibers still without a captured reference sweep, visits them again in turn after its first round, and ends (REFCAP clears) only when the mask is empty (scheduler.sv) | test=commands at NFIBERS 0, 1 and 2 |
| A DP_RESET during a reference store left a part-old, part-new reference with REF_VALID 1 | a fiber's REF_VALID clears when its reference sweep starts in the engine (regfile.sv), so a cut store leaves it 0 and RUN without REFCAP is refused | test=commands |
| The sub-lag fit located the peak no better than the whole lag | the position is the vertex of the parabola through the peak and its two neighbours, 128 \|cr - cl\| / (2 c0 - cl - cr) rounded half up (tracker.sv); the FIT table is gone | `python3 tests/fit/speckle.py`; bench run test=fraction with the sublag case |
| A CTRL write of 0 during a reference pass left REFCAP set | while RUN is 1 a write can clear REFCAP but not set it (regfile.sv) | test=commands |
| DP_RESET cut a frame off the rising edge of res_clk | the output registers' reset synchronizer takes rst_n alone, and a DP_RESET reaches them through the emptied feed at a rising edge of res_clk (reset_ctrl.sv) | test=commands, cuts at both phases of res_clk, and an edge check on the port in every run |

The fit, on the reference model, which the tracker matches bit for bit
(`python3 tests/fit/speckle.py`, seed 4096, four runs a case):

| case | release 1.1 | release 2.0 and 2.1 | bar |
|---|---|---|---|
| whole-lag shifts, within 1/8 lag | 23.3% of 744 (0.185 lag rms) | 100% (0.014 lag rms) | 90% |
| fractional shifts, rms error | 0.304 lag, whole-lag peak 0.284 | 0.237 lag, whole-lag peak 0.284 | below the whole-lag peak |
| unchanged fiber with noise and a new level, within 1/8 lag of 0 | 46.8% of 1,920 (0.134 lag rms) | 100% (0.006 lag rms) | 90% |

rtl/, tb/ and model/ stay at release 1.0, and eco/ at release 1.1. The
patches in r2/ (release 2.0) and then r21/ (release 2.1) go on top of both
in a copy (`make r2-src`, build/r21/src), which r21/design.json describes;
its bench reads the case files of tests/cases/r2, which the model of
releases 2.0 and 2.1 generates (release 2.1 changes no frame). The layout is
built by release 1.0's flow stages on that copy in build/r21/flow
(flow/r2.mk, whose targets keep the r2- prefix of the release 2 line), and
signed off with signoff/hopeite-r21.toml. Since release 2.0, the first
global route gives each round of extra iterations 30, as the final route
does.

## Targets and results

| target | specification | measured | check |
|---|---|---|---|
| sustained rate | one fiber per 10,240 core cycles | 10,190 at LANES 4 (release 2.1's sign-off); 10,190 at every LANES from 4 to 10 on release 2.1's copy (`make fiber-cycles`, sources of commit 9b35de6) | `signoff` bench, run test=workload; `make fiber-cycles` |
| transform engine | at most 9,700 cycles a fiber | 8,394 cycles (release 1.0's unit bench; releases 2.0 and 2.1 leave the engine unchanged) | tests/unit/run_fft.sh |
| correlator lanes | 4 to 10, nearest 30,000 cells | LANES = 4 | runs/first-placement.rst |
| cells | about 58,000 synthesized at LANES 4 (design plan, Sizing) | 58,628 synthesized from release 2.1's copy; 54,846 in the final netlist, buffers and ties aside | `signoff` size, placement |
| die | at most 9,000,000 um2, width equal to height | 2,993.76 um square, 8,962,599 um2 | `signoff` goals |
| utilization | 52% | 52.8% (cells 1.177 mm2 without fill, 27,358 um2 of antenna diodes among them, macros 1.538 mm2, core 5.144 mm2) | `make check-layout` (51 to 53%), `make check-floorplan` (48 to 53%) |
| setup, every mode and corner | 0 ns at 8.68 ns, 5% OCV | met: +0.256 ns at slow in operation, BIST and capture (u_corr/u_load/magnitude_sum[9] to ref_half[16]), +0.714 ns in shift; typical +3.479 ns, fast +5.155 ns; TNS 0 | `signoff` slack |
| hold, every mode and corner | 0 ns | met: +0.103 ns slow, +0.067 ns typical, +0.042 ns fast in every mode (u_fft/tbuf_b_din[96] to u_tbuf_3's B_DIN[0] at slow and typical); the result port's output hold at fast +0.095 ns (res_data[4]) and +0.066 ns (res_valid) | `signoff` slack; `make r2-reports` |
| slew, load, fanout | Liberty's limits | met at every corner (37 of 37 items) | `signoff` electrical |
| register clock-pin slew | 150 ps at typical | met (29 of 29 items) | `signoff` clocks |
| clock-domain crossings | every crossing listed with its scheme | met (22 of 22 items) | `signoff` crossings |
| equivalence with the RTL | every register and macro input | met: equiv 6 of 6, rtl 7 of 7 (equiv proves 7,911 register next states, 7,899 clocks and resets and 3,436 macro inputs of the final netlist equal to the synthesis of release 2.1's copy; rtl proves 8,353 of 8,450 register next states and leaves 97 compare points undecided, which rest on 64 random runs of 20,000 cycles with no difference (not a full proof)) | `signoff` rtl, equiv |
| routing, antennas | no violation, no open | clean (routing 5 of 5, antenna 1 of 1) | `signoff` routing, antenna |
| antennas on the GDS, with the macros' and pads' own metal and gates | ratio at most 200, a diode or driver counted from the metal that joins it | missed on one net: 200.9 on Metal4 at a scan flop input in the correlator (see Open items); no memory or pad input over the limit | `make antenna-strict` |
| antenna diodes at memory and pad pins | a diode beside every memory or pad input and every gate that one drives | 4,494 targets, each with a diode within 45 um (300 um for a pad); 4,158 such diodes | `make pin-diodes`, the finish stage |
| DRC, LVS | clean | clean: DRC 3 of 3 items, no marker, density included (863 rules; the 1,032 bond-pad markers inside the kit's I/O cells are not counted); LVS 29 of 29 | `signoff` drc, lvs |
| TopMetal2 spacing beside wide lines (the kit's recommended TM2.bR) | 5 um beside a line wider than 5 um over a run of more than 50 um | no marker on the final GDS, fill and rings included | `make drc-recommended` |
| northeast keep-out | empty square, 1/8 of the core | no cell and no signal wire | `make check-layout` |
| clock trunks | twice minimum width | all 454 trunk nets keep the rule, none dropped by the global router; no trunk piece under the width beyond a 2.4 um taper at pins | `make check-layout` |
| memory clocks | each memory clocked no later than its capture registers | met at global route: every memory leads by at least 0.169 ns (u_ref_0), at most 0.853 ns (u_spec_0, port A) | build/r21/flow/reports/5_1_grt_memory_clocks.txt |
| scan chains | four, balanced | 4 chains of 1,974, 1,975, 1,975 and 1,975 flops (7,899); a 256-bit flush through each passes on the final netlist | `make check-layout scan-flush` |
| outputs after reset | never X or Z | none on the final netlist and the RTL | `make reset-x` |
| pads | 83, six core pads a rail | 83, six a rail, in the planned order | `make check-layout` |
| bench | every run passes | 12 of 12 runs on the patched RTL (17 of 17 items with the bistfail bench), every frame checked byte for byte and every change of the result port checked against res_clk; 24 of 24 gate-level runs on the synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% and 70% caught | 93.3% of all mutants and 80.0% of control mutants by the design's own bench (100% and 80.0% with the bistfail bench); the 4 control survivors change no read of their register (see Open items) | `signoff` mutants, `make r2-mutant-proofs` |
| coverage | 90% lines and branches | 98.1% lines, 96.8% branches by the design's own bench (98.6% and 97.4% with the bistfail bench) | `signoff` coverage |
| IR drop | within 2% at 1.25 times peak (1.6% a case) | operation 0.71% (102.5 mW); capture 1.46% (290.9 mW); BIST 1.00% (148.0 mW); shift 0.32% (64.1 mW) (VDD; VSS at most 1.20%) | `signoff` ir, `make capture-power bist-power shift-power` |
| EM | 60% of the DC limit at 1.25 times | every supply wire and via within the bar (854,629 items); worst 0.604 of it (Metal1 VSS, capture), in `make em` with operation and capture together; each mode on its own (`make r2-reports`): 0.531 in operation, 0.545 in BIST, 0.131 in shift, 0.604 in capture (all Metal1) | `make em` |

## Open items and weaknesses

The pending list is empty. For release 2.1:

- **Not a release run.** The sign-off ran on the working checkout's
  database of the second layout, built stage by stage; no clean-checkout
  run and no `--release` run has been made on it, and `make r2-handoff`
  has not collected its hand-off folder.
- **Antenna miss (`make antenna-strict` fails).** On the second layout's
  GDS one net stands above the antenna limit of 200: an input of
  u_core/u_corr/g_lane[0].u_lane/spectrum[8] (SCD or D, whose pins lie
  0.13 um apart at the marked gates), a scan flop's pair of gates at
  (2366.6, 2121.8) and (2366.9, 2123.4) um, with a cumulative ratio of
  200.9 on Metal4 (158.1 of it on Metal3 and 38.5 on Metal4), whose driver
  joins it only above Metal4. It is a standard-cell net, which the
  router's check_antennas did not report after the ECO's last routing,
  probably because it credits the driver on every layer. No memory or pad
  input is marked. The detailed route's GDS,
  read the same way before the timing ECO, had three such nets (231.4 on a
  nand2 input at Metal3, 205.8 on a u_ref_2 address input at Metal2, and
  this one); the ECO's reroute cleared the first two. No diode was added
  for this net after the check.
- **Pin diodes are placed, not routed.** A diode beside a pin protects the
  gate only if the router joins it below the long wire, and the router
  does not see that order. Legalization pushes some diodes up to 45 um
  from their pin, and the pads next to the northeast keep-out square get
  theirs 250 to 295 um away, at the nearest free row. The timing ECO added
  diodes in every pass (248, 69 and 60, most at memory inputs), for the
  pins and gates on the nets of its new buffers. A diode that a buffer
  leaves on the driver's side of a split net stays in place; how many do
  was not counted.
- **TM2.bR is checked with a changed rule.** The kit's rule measures
  TopMetal2 against its own wide part, and with KLayout's default
  shielding a wide line then hides behind itself, so two wide lines are
  never measured against each other (on the small case two 10 um lines 3
  um apart gave no marker). `make drc-recommended` runs a copy of the
  kit's runset whose TM2.bR check is transparent, and fails unless exactly
  that line differs from the kit's.
- **Restart tests:** the bench restarts a capture with NFIBERS 1 only,
  once with RUN and REFCAP and once with RUN alone; a restart at NFIBERS 0
  (where the next fiber is the same fiber), one during a dropped capture
  and one during the second round of a reference pass are not tested.
- **The fit pulls toward whole lags.** The parabola reads the averaged
  speckle peak's shifts up to 1/4 lag from a whole lag as that whole lag
  (0.003 lag on average), 1/4 to 3/8 lag off as 0.04 lag and 3/8 to 1/2
  lag off as 0.23 lag, so its sub-lag resolution lies mostly near half
  lags. It meets the bars of the design plan, section Peak and sub-lag
  fit. In the fractional case, 24 of 744 segments lose the whole-lag peak
  to speckle and are left out of both rms figures; with them both are
  about 0.8 lag.
- **TRK_VALID after a cut reference store** stays 1 while REF_VALID is 0.
  The specification does not say what it should read then, and RUN is
  refused until the reference is stored again. No test checks it.
- **A REFCAP clear during a reference pass** does not end the pass, as
  the interface specification, section CTRL, says. The model's checks run
  it (test_sequence_refcap_while_running); no bench run does.
- **Trigger reset mutants**: a mutant that moved trig_last's reset back to
  the command reset could survive the bench, because its false edge comes
  before the scheduler arms again. The mutants check did not draw such a
  mutant.
- **Bounds without a bench measurement**: the interface specification's
  bounds on the move to the next fiber (26 core_clk cycles) and on a frame's
  latency (12,000 cycles at LANES 4) were read from the RTL; no bench run
  measures them.
- **The rate does not move with LANES**: `make fiber-cycles` gives 10,190
  cycles at every LANES from 4 to 10, so the figure may be set by each
  sweep's capture rather than by the correlator. That was not confirmed.
- **The scheduler's unit bench** (tests/unit/scheduler_tb.sv, `make unit`)
  holds for release 1.0's scheduler only; it fails on the copies of
  releases 2.0 and 2.1, whose reference passes differ, and `make r2-units`
  leaves it out.
- **Hold at fast is the thinnest margin**: +0.042 ns in the second layout,
  against +0.043 ns in the first and +0.101 ns in release 2.0.

These items stand from release 1.0 and hold for release 2.1's second layout:

- **Memory clock lead**: the tree clocks every memory 0.55 ns ahead of its
  capture registers, one figure for all twelve. At global route the lead
  ranged from 0.169 ns (u_ref_0) to 0.853 ns (u_spec_0). A lead set for each
  macro is release 1.2's work. The lead is reported after the tree and after
  global route, not on the final database.
- **Bank-mux capture registers** stay where the placer puts them, not where
  the four banks' outputs meet.
- **Mutants**: four control mutants survive the bench, and no bench case
  can catch them, because each one changes its register only in cycles in
  which nothing reads it. Sign-off's own proof leaves them undecided, so
  they stay survivors. `make r2-mutant-proofs` proves each one at the level
  of its module (tests/mutants), and `make r2-test-mutant-proofs` shows the
  proofs failing on broken copies.
  - win_ack inverted for the loader's rotation (correlator_load.sv:169).
    The tracker changes win_p only together with win_ack, so the mutant's
    rotation is right from the second edge after win_ack, and the first
    funnel values reach the reference ring four cycles after win_ack at the
    earliest.
  - group_end of the correlator sum never reset (correlator_sum.sv:51).
    It is read only together with group_valid, which is reset, and both
    load on every edge.
  - the tracker's SHIFT match stuck at 1 for base_pos (tracker.sv:363 in
    the copies of releases 2.0 and 2.1). base_pos is read only in SHIFT of a segment other
    than the baseline, and pos does not change between the baseline's SHIFT
    and the next accepted segment.
  - capture's take stuck at 1 for prev_abs (capture.sv:189 in the copies
    of releases 2.0 and 2.1). In CAPTURE every valid word is taken, so at every crossing the
    previous cycle's word is the last taken one.
- Not checked: IOVDD and IOVSS drop; timing of the gate-level runs (zero
  delay). There are no scan test patterns. The router's antenna check
  does not see the pads' gates (no gate area in their LEF), but `make
  antenna-strict` reads them in the GDS.

## Earlier releases

Release 1.0 (runs/release-1.0.rst, commit 5787aa4) and release 1.1, its
frame check byte made as an ECO on release 1.0's routed database
(runs/release-1.1.rst, commit 96dfa4d), were each signed off with SIGNOFF
PASS in a release run. Release 2.0 is a new layout of release 1.1's function
with the mends above, so it needs none of release 1.1's ECO scripts
(flow/eco.mk, flow/scripts/eco_crc.sh and the eco_*.py scripts it calls),
which stay in the tree outside the build and CI. Release 1.1's ECO starts
from release 1.0's exact database, and release 2.0 changed one of release
1.0's stage scripts (the first global route's iterations), so both earlier
releases rebuild exactly at commit 39b009d: there, `make signoff-1.0` and
`make signoff-1.1` build and sign them off, and `make stage-digests`
confirms their stage inputs against the release 1.1 run.

Release 2.1's first layout (runs/release-2.1.rst, commit 868e0b0) was
signed off with SIGNOFF PASS on a database built stage by stage. It breaks
the antenna rule on four memory inputs and TM2.bR between the core rings,
as the table above lists; at commit 868e0b0, `make signoff` builds it.

Release 2.0 (runs/release-2.0.rst, commit ac5be02) was signed off with
SIGNOFF PASS on a database built stage by stage, not in a release run.
Release 2.1 applies its patches (r2/) and adds its own (r21/), and needed no
ECO script or metal change of release 2.0. Release 2.0's sign-off
configuration (signoff/hopeite-r2.toml, signoff/hopeite-r2-capture.toml and
r2/design.json) stays in the tree outside the build and CI; at commit
ac5be02, `make signoff` builds and signs off release 2.0 in build/r2.

Release 1.2, a base spin of release 1.1's function with spare cells,
shared tie cells and a clock lead for each memory (flow/b.mk,
flow/scripts/b, signoff/hopeite-b.toml, `make b-signoff`), is on hold. Its
flow reached a detailed route and a timing ECO whose final check missed
setup at slow by 0.922 ns (runs/trials-1.2.rst); it builds on release 1.1's
copy, not on release 2.0's or 2.1's, and CI no longer runs it.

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

It makes release 2.1's patched copy (`make r2-src`) and runs
`signoff run signoff/hopeite-r21.toml --only lock,design,bench,coverage,mutants`
(the lock of the specification's limits and of the released RTL, bench and
patches, the design rules, the twelve bench runs, coverage and mutants). It
then compares the surviving mutants with the four proved ones
(tests/mutants/survivors.py) and proves them on the copy (`make
r2-mutant-proofs`), runs the model's checks, the committed case files
against the model and the fit on random speckle (`make r2-model`), and the
tracker's and the result port's unit benches on the copy (`make r2-units`).
Last come synthesis and the flow through placement (`make r2-place`),
`signoff --early` on the placed database in every mode, the floorplan check
with its rejection test, and tests of flow scripts on planted inputs: the
ECO's final check on ten report sets (`make test-eco-final`), the fill's
tile spacing on ten pairs of tiles (`make test-fill-spacing`), the
survivor comparison on five bad reports, and the two GDS checks below on
five small layouts (`make test-drc-checks`).

The flow runs every stage at 8 threads, a count fixed in the Makefile, so
that each target reaches a stage with the same command and reuses its
database. The placer and router repeat their results only at one thread
count.

`make signoff` builds release 2.1 to GDS (`make r2-finish`) and its hand-off
views (`make r2-views`), runs `signoff run signoff/hopeite-r21.toml` in every
mode at every corner, and beside it the project's own checks below on
release 2.1's database; it fails if any of them fails. A release run is
`make signoff SIGNOFF_ARGS="-j 12 --record"` from a clean checkout in an
empty build folder, followed on the same database by
`signoff run signoff/hopeite-r21.toml --release --out build/signoff/release-2.1`,
which applies the release bars (the design's own bench alone for coverage
and mutants, the kit's main rules without the extra ones, nothing pending).
After it:

- `make r2-handoff` collects the hand-off folder (build/r21/flow/handoff):
  the GDS that sign-off read, the LVS netlist, the netlists with and without
  supply pins, the abstract LEF, Liberty and SPEF at the slow, typical and
  fast corners, the SDC of each mode, the scan-chain description, the pad
  order read from the final database with its check against the plan, and a
  generated manifest;
- `make r2-reports` (build/r21/reports) writes the timing of each mode at each
  corner with the port budgets, the IR drop of each rail in each mode and the
  EM check of each mode on its own;
- `make r2-picture` draws the routed layout (runs/layout-2.1.png).

Other targets: `make r2-function` runs sign-off's design, bench, coverage
and mutants checks on the copy with the survivor comparison and the proofs,
`make fiber-cycles` prints the cycle formula and runs the bench's workload
on release 2.1's copy at every LANES from 4 to 10, `make unit` and `make
model` run release 1.0's unit benches and model checks, and `make
macro-density` reads each memory master's metal density from the kit's
layout.

## Own checks

Beside `signoff`, the project keeps these checks of its own, each seen to
fail once on a bad input:

- `make check-floorplan` (placed database, in CI) and `make check-layout`
  (final database): utilization (52% within one point on the final
  database, 48 to 53% when placed), the empty northeast square (cells, and
  signal wires once routed), pad sides and order, six core pads a rail,
  macro orientation, scan chains with any falling-edge flop at the head of
  its chain, the clock trunk rule and width (a taper of up to 2.4 um beyond
  a pin allowed), and signal wires on Metal1 to Metal5 only, the bond pads'
  own pins aside. `make test-check-floorplan` and `make test-check-layout`
  plant faults and expect them to be caught, and both move utilization a
  tenth of a point past and inside each bound.
- `make pin-diodes` (final database; the finish stage runs the same check
  and stops on a miss): every input of a memory or pad, and every gate that
  a memory or pad output drives, has an antenna diode on its net within 45
  um, pin to pin, or within 300 um for a pad input. The pads next to the
  northeast keep-out square find their nearest free row 250 to 295 um
  away. `make test-pin-diodes` takes out a memory pin's diode and a pad
  pin's diode and moves a gate's diode by 100 um, and expects each to fail.
- `make antenna-strict` (final GDS): the kit's antenna deck changed so that
  a diode or driver protects a gate only from the metal layer that joins
  it, run from a copy made under the build folder. It reads the metal and
  gates inside the macros and pads, which the router's antenna check does
  not see, and any antenna marker fails it. It took 39 minutes at 4
  threads on the final GDS.
- `make drc-recommended` (final GDS): the kit's TopMetal2 table with its
  recommended rules, run from a copy in which TM2.bR measures two wide
  lines against each other. As shipped, the rule measures TopMetal2
  against its own wide part, so a wide line is shielded by itself and only
  wide against narrow pairs are measured. Any TM2.bR marker fails it; TM2.a
  and TM2.b are listed but left to sign-off.
- `make test-drc-checks` (in CI) runs both GDS checks on five layouts that
  tests/cases/drc/make_cases.py writes. A gate under a 20 um Metal1 plate,
  and a gate under a Metal2 plate whose diode joins only through Metal3,
  must fail the antenna check, and the Metal1 plate with a diode on Metal1
  must pass. Two 10 um TopMetal2
  lines 3 um apart over 100 um must fail TM2.bR while 5 um apart they pass.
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
  signoff/hopeite-r21-capture.toml, at 40 ns shift and in BIST.
- `make em`: every supply wire and via, in the higher of the functional and
  capture cases and at 1.25 times its current, against 60% of the technology
  LEF's DC limit, from signoff's current maps; `make test-em` shows it
  rejecting a doctored map, in that pair and with each mode on its own.
- `make check-pad-order` (part of `make handoff`): the pad order of the
  final database against the plan's and the interface specification's pad
  tables; `make test-pad-order` shows it rejecting a swapped pair.
- `make r2-mutant-proofs`: k-induction proofs (SymbiYosys) on release
  2.1's copy that each of the four surviving control mutants leaves every
  read of its register unchanged. `make r2-test-mutant-proofs` breaks each
  shadow register at a read and expects a counterexample.
  tests/mutants/survivors.py compares the survivors of sign-off's mutants
  check with these four, by file, line and register; its `--self-test`, in
  CI, plants five bad reports (a survivor without a proof, a proved site at
  another line, no mutants check, a check that did not run, a note that does
  not parse) and expects each to fail.
- `python3 tests/fit/speckle.py`: the sub-lag fit of the reference model on
  random range profiles, with whole-lag shifts, fractional shifts and an
  unchanged fiber at a new level with noise. It fails unless at least 90% of
  segments read within 1/8 lag in the first and third cases and the fit's
  rms error in the second is below the whole-lag peak's, and it fails on
  release 1.1's fit.
- The chip bench checks in every run that res_data and res_valid change only
  at rising edges of res_clk while rst_n is high; release 1.1 fails it in
  the commands run.
- `make r2-units`: the tracker's unit bench against the model's vectors in
  tests/cases/r2/tracker, and the result port's check-byte bench (frames
  whose check byte is 0xF4, resets at ten byte positions, and frames that
  start in the first cycle after reset; it fails the wrong polynomial and a
  check register that is never cleared). `make unit` and `make model` run
  release 1.0's unit benches and model checks.

The chip is one flat level, so there is no timing across levels to check.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2
platform, Yosys with read_slang, SymbiYosys with Yices, OpenROAD, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
