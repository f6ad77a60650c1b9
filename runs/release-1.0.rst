Release run: release 1.0, at commit 5787aa4
============================================

The release run started from a clean clone of commit 5787aa4 in an empty
build folder, as ``make signoff SIGNOFF_ARGS="-j 12 --record"``, within
the first minute of a session and with nothing heavy beside it (an
attempt at a release check of the sources alone, refused at once by
sign-off since a release runs every check, and later a ``make reports``
beside the last DRC piece, described below). No stage
was run by hand and no ``-o`` was given. The run began at 06:58 UTC and
sign-off's verdict came at 10:20 UTC; ``make em`` ended the run at 10:21
UTC, 3 h 23 min after it began. The make exited with status 0.

Stage times at 8 threads: synthesis 1.0 min, floorplan 0.1, placement 1.7,
tree 1.4, global route 5.8, detailed route 25.3, ECO 59.0, the timing
report after it 5.5, finish 8.1 (the GDS script 8.0 of it), views 2.3, then
sign-off and the own checks side by side (89 min; DRC
5,335 s, LVS 2,372 s), then ``make em``.

Every stage repeated the eighth run and the rehearsal exactly. The
global-route reports (timing of every mode, memory clocks, channels) are
byte for byte those of the eighth run, the detailed route ended with no
violation and the same antenna report, the ECO's passes routed the same
nets with the same checks, and the final database, DEF and netlist have
the checksums of the rehearsal's (``md5sum`` of 6_final.odb, 6_final.def
and 6_final.v). Only the GDS differs in its bytes: the fill script's
spacing comparison moved into a module of its own after the rehearsal
(commit dd79d04), and sign-off read and checked this run's GDS.

Timing up to detailed route
---------------------------

======================== ========== ========== ========== ==========
stage                    setup      TNS        hold       hold
                         func slow  func slow  func fast  shift fast
======================== ========== ========== ========== ==========
placement                -0.205 ns  -0.56 ns   -0.268 ns  -0.268 ns
tree                     -1.523 ns  -3.74 ns   -0.194 ns  -0.499 ns
global route             -0.196 ns  -0.53 ns   -0.191 ns  -0.803 ns
======================== ========== ========== ========== ==========

No trunk lost its rule in the global route, no gcell overflowed, and every
memory was clocked at least 0.368 ns ahead of its capture registers (the
reference banks u_ref_0 to u_ref_3 by 0.399, 0.695, 0.850 and 0.696 ns;
build/flow/reports/5_1_grt_memory_clocks.txt). The detailed route ended
with no violations.

ECO
---

============== =========== ========== ====== ============================================================
pass           nets routed trunk nets time   check of the routing before the next pass
                           among them
============== =========== ========== ====== ============================================================
fast           105         0          16.2   none (hold pass): scan_en -0.403 ns at fast, +0.816 ns after
                                      min    3 delay cells; 9 result-port delay cells; 23 hold buffers
slow 1         252         1          17.4   11 nets over slew or load, setup -0.469 ns, hold +0.123 ns,
                                      min    no register clock pin over 0.15 ns
slow 2         39          0          16.6   2 nets over slew or load, setup -0.521 ns, hold +0.124 ns
                                      min
slow 3         13          0          6.3    clean: setup +0.016 ns, hold +0.122 ns at slow
                                      min
slow 4         none        none       1.3    the check above; the database went on unchanged
                                      min
final check                           1.4    clean in round 1 (below)
                                      min
============== =========== ========== ====== ============================================================

Pass times are from the stage's databases (their write times). Every pass
also routed again the 463 or 464 trunk nets that it had not touched, and
every trunk kept its rule (463, then 464 nets with the rule after each
pass's routing).

The final check (eco_final.py) read every mode at every sign-off corner on
the routing and extraction that the stage hands on:

========= ============================ ============================
mode      setup slow / typical / fast  hold slow / typical / fast
========= ============================ ============================
func      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
bist      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
shift     +1.245 / +4.221 / +5.859     +0.122 / +0.076 / +0.032
capture   +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
========= ============================ ============================

TNS was 0 everywhere.

Fill
----

The fill script's log of this run (tiles kept, and fill as a share of the
die; no tile overlapped drawn shapes or keep-outs, none came too near an
earlier tile, none was removed):

========== ============== ========== ==========================
layer      tiles kept     fill, % of deck density, %
                          the die    (drawn and fill; limits)
========== ============== ========== ==========================
Activ      56,549         5.13       37.44 (35 to 55)
GatPoly    56,549         6.43       20.78 (at least 15)
Metal1     344,372        19.69      47.37 (35 to 60)
Metal2     326,792        22.98      40.36 (35 to 60)
Metal3     246,780        16.13      49.93 (35 to 60)
Metal4     327,008        22.87      54.57 (35 to 60)
Metal5     491,615        25.51      52.17 (35 to 60)
TopMetal1  43,506         20.18      49.69 (25 to 70)
TopMetal2  41,478         19.52      44.35 (25 to 70)
========== ============== ========== ==========================

The deck's densities are from sign-off's density run on this run's GDS.
The tile counts differ from those of the trial's database in the record of
the fill's spacing (runs/fill-spacing.rst: for example Metal4 327,358 there)
because the trial's database was finished by hand and this one by the ECO
stage; on both, the kit's DRC found no fill marker.

Sign-off and the own checks
---------------------------

``signoff run signoff/hopeite.toml -j 12 --record`` on the run's database:
**SIGNOFF PASS**, 28 checks passed; lock, frozen, rebuilt, levels, faults
and record do not apply (the record was written, not compared; lock had
nothing to compare with in the clone's folder, and was compared in the
release check below).

Passed: design (14 items), size, structure, bench (17 of 17), placement,
antenna, equiv, crossings (21 of 21), coverage, parasitics, electrical
(37 of 37), grid (11), slack (81 of 81), corners (18), constrained (33),
clocks (29), exceptions, sdc (44), gatesim (24 of 24), power, mutants, ir,
macros (23), routing, rtl (7), lvs (29 of 29), drc (3 of 3: 863 rules and
the density run, no marker; the 1,032 bond-pad markers inside the kit's
I/O cells are not counted) and goals.

Slack from sign-off's report (ns; TNS 0 everywhere):

========= ============================ ============================
mode      setup slow / typical / fast  hold slow / typical / fast
========= ============================ ============================
func      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
bist      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
shift     +1.243 / +4.220 / +5.859     +0.122 / +0.076 / +0.031
capture   +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
========= ============================ ============================

The worst setup path runs from u_spi/bus_addr[10] to
u_regs/register_data[25] (+0.016 ns at slow): the register file's read.
The worst read from a memory is u_ref_0's A_DOUT[21] into the loader's
ref_word_data[21] (+0.318 ns), and the worst path into a memory input
ends at u_ref_2's A_DIN[28] (+0.288 ns). The worst hold is ref_din[203]
into u_ref_3's A_DIN[11] at fast (+0.031 ns); on the ports, res_valid
at fast (+0.043 ns, ``make reports``).

Other figures: die 2,993.76 um square (8,962,599 um2), utilization 52.2%
(cells 1,145,973 um2, 73,258 placed cells, 57,764 synthesized), wire
4,550,586 um with 471,618 vias, power 103.89 mW in operation. Coverage
98.6% of lines and 97.2% of branches, 98.1% and 96.5% by the design's own
bench alone; mutants 100% of all and 80.0% of control caught, 93.3% and
80.0% by the own bench alone, with the four control survivors that the
README lists.

IR drop (``make reports``, from sign-off's runs of each mode):

========= ========= ============ ============
mode      power     VDD drop     VSS drop
========= ========= ============ ============
operation 103.9 mW  0.723%       0.621%
BIST      147.8 mW  1.025%       0.850%
shift     61.4 mW   0.317%       0.258%
capture   283.4 mW  1.448%       1.177%
========= ========= ============ ============

The own checks, run beside sign-off by ``make signoff``, all passed:
check-layout (utilization 52.2%; no cell and no signal net in the
northeast square; 83 pads in the planned order, six core pads a rail;
4 x 1,959 scan flops, none falling-edge; signal wires up to Metal5;
trunk_rule 456 trunk nets, none without the rule and none dropped by the
global router; trunk_width 0 narrow pieces), test-check-layout (every
planted fault rejected), scan-flush (256 bits through each chain, no
mismatch), reset-x (final netlist and RTL), test-gate, the capture, shift
and BIST power runs, and test-em. ``make em`` (operation and capture
together) passed: 850,602 supply wires and vias within 60% of the DC limit
at 1.25 times the current, worst 0.764 of the bar on a Metal1 VDD rail in
capture. ``make reports`` then read each mode on its own: worst 0.546 of
the bar in operation, 0.542 in BIST, 0.166 in shift and 0.764 in capture,
all on Metal1, none over; its 48 port budgets all hold and agree with
sign-off's slack within 1 ps.

A first ``make reports``, started beside sign-off's last DRC piece, failed
in its IR part because sign-off had not yet written its report; run again
after the release check had started, it passed (exit 0) with the figures
above. ``make handoff`` collected 18 files and the manifest, with nothing rebuilt;
the pad check found 83 pads and no mismatch. The manifest names the
checkout at 5787aa4 with one file not committed, runs/signoff.csv, which
sign-off's record had just written.

Release check
-------------

``signoff run signoff/hopeite.toml --release -j 12 --out
build/signoff/release`` on the same database, started at 10:35 UTC right
after the run and ended at 11:15 UTC: **SIGNOFF PASS**, 30 checks passed,
with lock (the project's copies of the locked limits equal the locked
files) and record (all 22 figures equal to those that the run had just
written to runs/signoff.csv) among them; frozen, rebuilt, levels and
faults do not apply. At a release sign-off leaves out the extra bench and
the kit's extra rules (this is a design of over 10,000 cells): coverage
by the design's own bench alone 98.1% of lines (1,879 of 1,915) and 96.5%
of branches (690 of 715); mutants 93.3% of all (28 of 30) and 80.0% of
control (16 of 20), with the same four control survivors; DRC ran the
main deck's 591 rules and the density run with no marker (2,225 s); LVS
29 of 29 (2,440 s). Every slack and figure equals the run's own sign-off.
A first start of this check was stopped after a few seconds by its own
process id, because the clone's folder then had no locked limits to
compare with; it was started again once they were there.

The routed layout of the final DEF is ``layout.png`` (generated by ``make
picture-routed`` in the release run's checkout; fill is not drawn).
