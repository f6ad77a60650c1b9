Rehearsal of the back half, at commit 3bf612d
=============================================

A rehearsal, not a sign-off: it predicts the release run, and its
database is not released.

The flow's stages repeat exactly at 8 threads. Between commit 6d8b22e,
from which the eighth run (runs/eighth-route.rst) was built, and commit
3bf612d, the flow and the Makefile differ only in the ECO stage
(flow/scripts/eco.tcl, the new eco.sh and eco_final.py, and the stage's
recipe) and in the GDS script (flow/scripts/gds.py); ``git diff --stat
6d8b22e 3bf612d -- flow Makefile`` lists those five files and nothing else.
The eighth run's build folder was copied up to detailed routing (its
databases, reports, logs and stage stamps, without anything of the ECO or
later), into a checkout of 3bf612d at the path of the eighth run's
checkout, since the synthesis command names the checkout's path. Then
``make signoff`` ran with nothing done by hand. Synthesis, floorplan,
placement, tree, global and detailed routing were skipped as unchanged;
the ECO and everything after it ran.

Stage times at 8 threads: ECO 75.2 min, finish 8.4 (the GDS script about
8 of it), views 2.6, then sign-off and the own checks side by side,
then ``make em``.

ECO
---

============== =========== ========== ============================================================
pass           nets routed trunk nets check of the routing before the next pass
                           among them
============== =========== ========== ============================================================
fast           105         0          none (hold pass): scan_en -0.403 ns at fast, +0.816 ns after
                                      3 delay cells; 9 result-port delay cells; 23 hold buffers
slow 1         252         1          11 nets over slew or load, setup -0.469 ns, hold +0.123 ns,
                                      no register clock pin over 0.15 ns
slow 2         39          0          2 nets over slew or load, setup -0.521 ns, hold +0.124 ns
slow 3         13          0          clean: setup +0.016 ns, hold +0.122 ns at slow
slow 4         none        none       the check above; the database went on unchanged
============== =========== ========== ============================================================

Every pass also routed again the 463 or 464 trunk nets that it had not
touched, and every trunk kept its rule. Pass times: fast 20 min, slow 1
22, slow 2 21, slow 3 8, the check of slow 4 1.5, and the final check 2.5.

The final check (eco_final.py) then read every mode at every sign-off
corner on the routing and extraction that the stage hands on, and found
it clean in its first round:

========= ============================ ============================
mode      setup slow / typical / fast  hold slow / typical / fast
========= ============================ ============================
func      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
bist      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
shift     +1.245 / +4.221 / +5.859     +0.122 / +0.076 / +0.032
capture   +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.032
========= ============================ ============================

TNS was 0 everywhere. The same check on the eighth run's trial database
(before the 0.6 ns scan_en margin) read shift hold -0.147 ns at fast
(TNS -0.64 ns) and sent the stage to a fast hold pass (exit 3), as
sign-off had found it.

Sign-off and the own checks
---------------------------

``signoff run signoff/hopeite.toml -j 8`` (the Makefile's default) on the
rehearsal's database: **SIGNOFF FAIL**, 28 checks passed and one failed,
``record``: 21 of its 22 figures lie within 2% of runs/signoff.csv, and
``excepted_endpoints`` is 9,792 against the 9,800 recorded from the seventh
run. The rehearsal ran without ``--record``, so the file still holds the
seventh run's figures; the release run records its own with ``--record``.
Lock, frozen, rebuilt, levels and faults do not apply. DRC took 5,278 s
and LVS 2,477 s.

Passed: design, size, structure, bench (17 of 17), equiv, antenna,
crossings, coverage, placement, parasitics, electrical (37 of 37), slack
(81 of 81), corners, grid, constrained, clocks, sdc, exceptions, power,
gatesim (24 of 24), routing, macros, ir, rtl, mutants, lvs (29 of 29), drc
(3 of 3, no marker), goals.

Slack from sign-off's report (ns; TNS 0 everywhere):

========= ============================ ============================
mode      setup slow / typical / fast  hold slow / typical / fast
========= ============================ ============================
func      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
bist      +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
shift     +1.243 / +4.220 / +5.859     +0.122 / +0.076 / +0.031
capture   +0.016 / +3.535 / +5.349     +0.122 / +0.076 / +0.031
========= ============================ ============================

These are the ECO's final check's figures to the millisecond but for
shift at slow (+1.243 against +1.245) and hold at fast (+0.031 against
+0.032). The worst setup path runs from u_spi/bus_addr[10] to
u_regs/register_data[25] (+0.016 ns at slow), then register_data[26]
(+0.027), [23] (+0.071) and [24] (+0.092): the register file's read. That
margin is thin; it is what the release run is expected to repeat.

Other figures: die 2,993.76 um square (8,962,599 um2), utilization 52.2%
(cells 1,145,973 um2, 73,258 placed cells), wire 4,550,586 um, power
103.89 mW in operation. IR drop: operation 0.72% (8.67 mV), capture 1.45%
(283.4 mW), BIST 1.02% (147.8 mW), shift 0.32% (61.4 mW).

The own checks, run beside sign-off by ``make signoff``, all passed:
check-layout (trunk_rule 456 trunk nets, none without the rule and none
dropped by the global router; trunk_width 0 narrow pieces; 83 pads in the
planned order; 4 x 1,959 scan flops), test-check-layout (every planted
fault rejected), scan-flush, reset-x, test-gate, the capture, shift and
BIST power runs, and test-em. ``make em`` (operation and capture together)
passed: 850,602 supply wires and vias within 60% of the DC limit at 1.25
times the current, worst 0.764 of the bar on a Metal1 VDD rail in capture.
``make reports-em`` then read each mode on its own: worst 0.546 of the bar
in operation, 0.542 in BIST, 0.166 in shift and 0.764 in capture, all on
Metal1, none over.

Verdict
-------

The rehearsal met every target that sign-off and the own checks read; its
one failing item is the record of the figures, which the release run
writes. After commit 3bf612d the flow changed only where no stage's
result moves: the fill's spacing comparison went into a module of its own
(dd79d04; the same layout from the trial's final database, by klayout's
LayoutDiff), and make ci gained two tests. The release run is the
next step: one ``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean
checkout in an empty build folder.

After it, ``make reports`` and ``make handoff`` ran on the rehearsal's
database without error; the hand-off folder held 18 files and its
manifest, the scan-chain description among them. Neither is a release
hand-off.

The routed layout of the rehearsal's final DEF is ``rehearsal-layout.png``
(generated by ``make picture-routed`` in the rehearsal's checkout; fill is
not drawn).
