Release run: release 1.1, at commit 96dfa4d
============================================

The release run started from a clean clone of commit 96dfa4d in an empty
build folder, as ``make signoff SIGNOFF_ARGS="-j 12 --record"``, within
the first minute of a session. No stage was run by hand and no ``-o`` was
given. Beside it ran one CI run of a later commit (8272ee9, which adds a
test script and changes no stage of the flow), niced, in the run's first
14 minutes, during placement, the tree and global route. The run began at 22:01 UTC on 25 December and
sign-off's verdict came at 01:31 UTC on 26 December; ``make em`` ended the
run at 01:32 UTC, 3 h 31 min after it began. The make ended without an
error (its log has no error line, and ``make em`` was its last step).

Stage times at 8 threads:

========================================= ==============================
stage                                     time (min)
========================================= ==============================
release 1.0: synthesis                    0.9
floorplan, placement                      0.1, 1.9
tree                                      1.4
global route                              6.8
detailed route                            24.2
timing ECO                                59.3
timing reports: placement, tree, groute   0.9, 0.9, 1.3
timing report after the timing ECO        4.9
finish (GDS)                              7.4
release 1.1: patched synthesis            0.8
frame check ECO (``make eco-crc``)        10.3
finish (GDS)                              7.0
views                                     2.1
sign-off and the own checks               80 (00:11 to 01:31 UTC)
``make em``                               0.7
========================================= ==============================

Release 1.0 rebuilt exactly
---------------------------

The release 1.0 stages repeated the release 1.0 run: the final database,
DEF and netlist that the ECO starts from have the md5 sums of release 1.0's
second clean run, 6_final.odb b2fa6d439fd1b0567d43861bce765a51,
6_final.def 32263404bc15bd1ebb5e2f0617af4914 and 6_final.v
34a23f48f9f250871640985505c2d691, and the timing ECO's final check read
the same slack as in release 1.0 (setup +0.016 ns at slow, hold
+0.032 ns at fast). The frame check ECO then wrote a database (5_3_eco.odb, md5
cd876c8233510344fc3c67d3e28a350b) and DEF bit for bit those of the third
rehearsal (runs, Rehearsal of release 1.1), and every list that it writes
is byte for byte the same.

The ECO
-------

============================================= ======================
step                                          time (min)
============================================= ======================
logic, placement and scan                     0.5
routing (scratch session, 20 router passes)   5.4
splice into the patched database              0.1
router's check and antenna check              2.5
final check, every mode at every corner       1.8
**total**                                     **10.3** (target 30)
============================================= ======================

============================================ ==============================
item                                         figure
============================================ ==============================
registers with new cones                     19 changed, 8 new (crc[7:0])
cells added                                  260: 244 cone cells, 8 check
                                             flops, 4 fanout buffers, 4
                                             inverters; and 586 fillers
cells removed                                158 dead gates, 381 fillers
                                             under new cells
dead gates kept for their Metal5 wiring      1 (u_core/u_result/_7728_)
cells moved or resized                       none
nets routed again                            394 (260 new), no trunk net
nets patched on Metal1 where pins were       4 (on Metal5, wiring kept)
nets removed with their dead drivers         158
leaf buffers added                           none
median and worst distance of a new cell      15.9 um, 187.8 um
router's check on the changed nets           0 markers on a net that the
                                             ECO routed or patched
antennas                                     0 nets break a rule
scan chains                                  4 x 1,961 (were 4 x 1,959)
============================================ ==============================

The scratch session held 72,063 nets as special wiring (1,020,287 shapes)
and routed the 394 nets whose pins changed; the splice wrote 4,171 wires,
3,771 vias and 692 patches into the patched database. The eight check flops
went into chain 2 (the one that passes the result port) and sit on the
leaf clock nets clknet_leaf_649, 650, 666, 667 and 705, which had room under
the fanout limit. Eight single flops then moved where two chains meet.

The ECO's final check (ns; TNS 0 everywhere):

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
bist     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
shift    +1.243 / +4.220 / +5.854 +0.122 / +0.076 / +0.032
capture  +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
======== ======================== ========================

Sign-off and the own checks
---------------------------

``signoff run signoff/hopeite-eco.toml -j 12 --record`` on the ECO's
database: **SIGNOFF PASS**, 30 checks passed; rebuilt, levels, faults and
record do not apply (the record was written, not compared: 20 figures for
hopeite-eco in runs/signoff.csv). The lock of the specification's limits
and of rtl/ and tb/ at release 1.0's content passed.

================ ==========================================================
check            result
================ ==========================================================
frozen           10 of 10: placement, ports, pins, pin order, outline,
                 clock tree, Metal5, TopMetal1, TopMetal2 unchanged, and
                 no except entry without a change; the except list allows
                 the 158 removed gates and the 8 new sinks
goals            6 of 6: cells_moved 0 (at most 0), nets_rerouted 556 (at
                 most 556), fiber cycles 10,190 (at most 10,240), die area
                 8,962,599 um2, square
equiv            6 of 6: all 7,856 register next states, 7,844 clocks and
                 resets and 3,436 macro inputs of the final netlist proved
                 equal to the patched synthesis
rtl              7 of 7: 8,297 of 8,394 register next states proved equal
                 to the patched RTL, the other 97 compare points resting on
                 64 random runs of 20,000 cycles with no difference
                 (sign-off's note: not a full proof); outputs, clocks,
                 resets and macro inputs all proved
bench, gatesim   17 of 17 runs, 24 of 24 gate-level runs
coverage         98.7% lines (1,901 of 1,927), 97.2% branches (703 of 723);
                 98.1% and 96.5% by the design's own bench alone
mutants          100% of all (30 of 30) and 80.0% of control (16 of 20);
                 93.3% and 80.0% by the own bench alone, with the four
                 control survivors of release 1.0
crossings        21 of 21 items, 2,138 crossings
slack, corners   81 of 81 and 18 of 18
clocks           29 of 29: clock-pin slew at most 89 ps at typical, port
                 skew within its bar
electrical       37 of 37: fanout at most 8 on every net
routing, antenna 5 of 5, 1 of 1
DRC              3 of 3 items, no marker (863 rules and the density run;
                 the 1,032 bond-pad markers inside the kit's I/O cells are
                 not counted), 4,798 s
LVS              29 of 29, 2,149 s
power, IR        103.95 mW in operation; drop 0.723% on VDD, 0.621% on VSS
================ ==========================================================

Slack from sign-off's report (ns; setup counts setup, output setup and
recovery, hold counts hold, output hold and removal; TNS 0 everywhere):

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
bist     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
shift    +1.243 / +4.220 / +5.854 +0.122 / +0.076 / +0.032
capture  +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
======== ======================== ========================

The worst setup path is still the register file's read from
u_spi/bus_addr[10] (+0.016 ns at slow), and the worst hold ref_din[203]
into u_ref_3's A_DIN[11] at fast (+0.032 ns). The result port's output
hold at fast is +0.043 ns (res_valid) and +0.054 ns (res_data[2] and [7]),
as in release 1.0, since the ECO left the nets from res_data to the pads
untouched. No path of the change is among the worst.

The own checks, run beside sign-off by ``make signoff``, all passed:

- ``make check-layout``: every rule holds; utilization 52.2% (cells
  1,147,535 um2), 83 pads in the planned order with six core pads a rail,
  scan chains 4 x 1,961 with no falling-edge flop, signal wires up to
  Metal5, no cell and no signal wire in the northeast square, trunk_rule
  456 trunk nets with the rule and none dropped, trunk_width clean. ``make
  test-check-layout`` rejected its eight planted faults.
- ``make scan-chains`` and ``make scan-flush`` from the ECO's chain lines:
  the description agrees with the netlist, and 256 bits went through each
  chain with no mismatch. ``make reset-x`` on the final netlist and the
  patched RTL; ``make test-gate`` rejected every planted fault.
- ``make eco-check``: 398 nets whose wiring differs, all 398 listed (394
  routed, 260 of them new, and 4 patched), 158 nets removed with their
  dead drivers, 539 cells removed (381 fillers) and 846 added (586
  fillers), the 24 nets from res_data to the pads untouched, the ECO in
  10.3 min; the [frozen] block agrees with the ECO's lists (158 removed,
  8 sinks, 0 leaf buffers, 394 nets).
- The capture, shift and BIST power runs and ``make test-em``.
- ``make em`` (operation and capture together): 851,217 supply wires and
  vias within 60% of the DC limit at 1.25 times the current, worst 0.761 of
  the bar on a Metal1 VDD rail in capture.

Reports and hand-off
--------------------

``make -j 4 eco-reports``, run beside the release check below: all 48 port
budgets hold with the specification's external delays, none apart from
sign-off's slack by more than 1 ps, and the slack of every mode and corner
equals sign-off's. IR and EM, each mode on its own:

======== ========= =============== ===============
mode     power     IR VDD / VSS    worst EM ratio
======== ========= =============== ===============
func     104.0 mW  0.72% / 0.62%   0.546 (Metal1)
bist     147.8 mW  1.03% / 0.85%   0.542 (Metal1)
shift    62.0 mW   0.32% / 0.26%   0.167 (Metal1)
capture  281.1 mW  1.45% / 1.18%   0.761 (Metal1)
======== ========= =============== ===============

``make eco-handoff``: 18 files and the manifest in build/eco/flow/handoff;
the pad check found 83 pads and no mismatch. The manifest names the
checkout at 96dfa4d with one file not committed, runs/signoff.csv, which
sign-off's record had just written. ``make eco-handoff`` ran the views
stage again (2.2 min) from the same database, because its stage stamp
counts the RTL file list, which the hand-off target sets and ``make
signoff``'s views step does not; the new views differ from the run's only
in the SPEF files' date line. The GDS is the one that sign-off read (equal
sha256). It differs in its bytes from the third rehearsal's GDS only in
the date fields of its library and cell records (a comparison of every
record with those fields left out found all 20,236,731 records equal).

The layout picture is runs/layout-1.1.png (``make picture-routed`` on the
ECO's flow folder in the release checkout); it is byte for byte the one that
the third rehearsal gave.

Release check
-------------

``signoff run signoff/hopeite-eco.toml --release -j 12 --out
build/signoff/release-1.1`` on the same database, started at 01:33 UTC
right after the run and ended at 02:10 UTC: **SIGNOFF PASS**, 31 checks
passed, with lock (0 of 40 locked files missing or changed: the
specification's limits, and rtl/ and tb/ at release 1.0's content; no
pending row off the locked list) and record (all 20 figures equal to those
that the run had just written to runs/signoff.csv) among them; rebuilt,
levels and faults do not apply. At a release sign-off leaves out the extra
bench and the kit's extra rules (this is a design of over 10,000 cells):

- coverage by the design's own bench alone: 98.1% of lines (1,891 of
  1,927) and 96.5% of branches (698 of 723);
- mutants by the own bench alone: 93.3% of all (28 of 30) and 80.0% of
  control (16 of 20). The four control survivors are those of release 1.0,
  proved by ``make mutant-proofs`` (``make eco-mutant-proofs`` on the
  patched copy); the two other survivors among all mutants are BIST
  failure flags (u_spec_0's and u_twid's bist_fail), which the bistfail
  bench catches;
- DRC ran the main deck's 591 rules and the density run with no marker
  (1,996 s); LVS 29 of 29 (2,202 s);
- frozen 10 of 10 and goals 6 of 6 (cells_moved 0, nets_rerouted 556 of
  556), and every slack and figure equal to the run's own sign-off.

``make eco-handoff``, ``make -j 4 eco-reports`` and ``make
picture-routed`` ran in the release checkout beside this check.
