Rehearsal of release 1.1, at commit 63d7866
============================================

The third rehearsal of release 1.1 ran ``make signoff SIGNOFF_ARGS="-j 12"``
in the checkout that made the release 1.0 run, on its build folder, so every
stage of release 1.0 was skipped as unchanged and the ECO started from the
release database. Its checksums are those of the release run
(6_final.odb b2fa6d439fd1b0567d43861bce765a51, 6_final.def
32263404bc15bd1ebb5e2f0617af4914, 6_final.v
34a23f48f9f250871640985505c2d691). It began at 19:37 UTC and nothing heavy
ran beside it except a CI run of the sources (its last minutes) and the
router checks of this page's probes. The first two rehearsals, whose
faults led to commits fcad784 and 63d7866, are described in runs, ECO
trial.

Stage times at 8 threads: patched synthesis skipped (unchanged since the
second rehearsal; 1.0 min), ECO 11.1 min, finish 7.6 (the GDS script), views
2.2, then sign-off with the own checks beside it (DRC 4,598 s, LVS
2,096 s), then ``make em``. The make ended at 21:21 UTC, 3 h 44 min after it
began, with status 2, because sign-off failed.

The ECO
-------

============================================ ==============================
item                                         figure
============================================ ==============================
registers with new cones                     19 changed, 8 new (crc[7:0])
cells added                                  244 cone cells, 8 check flops,
                                             4 fanout buffers, 4 inverters
                                             (two drift bits), 586 fillers
cells removed                                158 dead gates, 381 fillers
                                             under new cells
dead gates kept for their Metal5 wiring      1 (u_core/u_result/_7728_)
cells moved or resized                       none
nets routed again                            394 (260 new), no trunk net
nets patched on Metal1 where pins were       4 (on Metal5, wiring kept)
leaf buffers added                           none
median and worst distance of a new cell      15.9 um, 187.8 um
scan chains                                  4 x 1,961 (were 4 x 1,959)
============================================ ==============================

The eight check flops went into chain 2 (the one that passes the result
port) and sit on the leaf clock nets clknet_leaf_649, 650, 666, 667 and 705,
which had room under the fanout limit. Eight single flops then moved where
two chains meet, two from chain 2 to 3, four from 2 to 1 and two from 1 to 0,
with 41 to 57 um of new scan wire each.

Timing
------

The ECO's final check and sign-off read the same slack (ns; TNS 0
everywhere). Setup and hold at slow are release 1.0's to the picosecond, and
no path of the change is among the worst:

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
bist     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
shift    +1.243 / +4.220 / +5.854 +0.122 / +0.076 / +0.032
capture  +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
======== ======================== ========================

The typical setup fell from +3.535 to +3.514 ns; the worst setup endpoint
at slow is still the register file's read from u_spi/bus_addr[10].

Checks
------

Sign-off: **SIGNOFF FAIL** on two checks, with 29 passed:

- goals: nets_rerouted read 556 against the goal of 398. Sign-off counts
  the 158 nets that went with their dead drivers as rerouted; the ECO now
  writes them and the goal counts them (commit d8fafcf). With that list in
  the rehearsal's folder, ``signoff run --only frozen,goals`` and ``make
  eco-check`` on the same database read as below.
- record: runs/signoff.csv has no row for hopeite-eco yet; the release run
  with ``--record`` writes it.

Every other check passed, among them:

================ ==========================================================
check            result
================ ==========================================================
frozen           10 of 10: placement, ports, pins, pin order, outline,
                 clock tree, Metal5, TopMetal1, TopMetal2; cells added
                 260, removed 158, moved 0, resized 0
equiv, rtl       6 of 6 and 7 of 7 against the patched synthesis and RTL
bench, gatesim   17 of 17 runs, 24 of 24 gate-level runs
coverage         98.1% lines, 96.5% branches by the design's own bench
mutants          93.3% all, 80.0% control by the own bench; the same four
                 control survivors as release 1.0
routing, antenna 5 of 5, 1 of 1
electrical       37 of 37 (fanout at most 8 on every net)
DRC, LVS         0 markers (3 of 3 items; the 1,032 bond-pad markers inside
                 the kit's I/O cells not counted), LVS 29 of 29
IR               operation 0.72% (103.95 mW)
================ ==========================================================

Own checks, all passed:

- ``make check-layout``: every rule holds; scan chains 4 x 1,961,
  utilization 52.2% (cells 1,147,535 um2), trunk_rule 456 trunk nets with
  the rule and none dropped, trunk_width clean. ``make test-check-layout``
  rejects its planted faults.
- ``make scan-chains`` and ``make scan-flush`` from the ECO's chain lines:
  256 bits through each chain, no mismatch. ``make reset-x`` on the final
  netlist and the patched RTL, and ``make test-gate``.
- ``make eco-check``: 398 nets rerouted (260 new) and 398 listed, 539
  cells removed (381 of them fillers), the 24 nets from res_data to the pads
  untouched, the ECO in 11.1 min; the [frozen] block agrees with the
  ECO's lists.
- Capture 281.1 mW and 1.44% drop, shift 62.0 mW and 0.32%, BIST 147.8 mW
  and 1.02% (``make capture-power shift-power bist-power``), and ``make
  em``: 851,217 supply wires and vias within the bar, worst 0.761 of it
  (Metal1, capture). ``make test-em``.

After the run
-------------

With commit d8fafcf in the rehearsal's checkout and the ECO's list of
removed nets (158, written by the new ECO script from the same database,
whose other lists came out byte for byte the rehearsal's) in its folder:

- ``signoff run signoff/hopeite-eco.toml --only frozen,goals`` passed
  frozen (10 of 10) and the ECO's two goals, cells_moved 0 (at most 0) and
  nets_rerouted 556 (at most 556). The specification's other goals
  (sustained rate, die area and squareness) have no figure in a run of
  these two checks alone and were reported as errors there; the whole
  sign-off above measured them.
- ``make eco-check`` passed, the removed nets included, and the [frozen]
  block agrees with the ECO's lists.
- ``make eco-handoff``: 18 files and the manifest in build/eco/flow/handoff.
- ``make eco-reports``: every port budget holds. The result port's output
  hold at fast is +0.043 ns (res_valid) and +0.054 ns (res_data[2] and
  [7]), as in release 1.0, since its nets were not touched. IR per mode and
  the worst EM ratio of each mode on its own:

======== ========= =============== ===============
mode     power     IR VDD / VSS    worst EM ratio
======== ========= =============== ===============
func     104.0 mW  0.72% / 0.62%   0.546 (Metal1)
bist     147.8 mW  1.03% / 0.85%   0.542 (Metal1)
shift    62.0 mW   0.32% / 0.26%   0.167 (Metal1)
capture  281.1 mW  1.45% / 1.18%   0.761 (Metal1)
======== ========= =============== ===============

The layout picture is runs/layout-1.1.png (``make picture-routed`` on the
ECO's flow folder).

Still open: the release run of 1.1 (one clean ``make signoff
SIGNOFF_ARGS="-j 12 --record"``, then ``--release``), which also writes the
record row that this rehearsal lacked.
