Release 2.0: the first layout of the mended design
===================================================

Release 2.0 was laid out by release 1.0's flow stages on the patched copy
(``make r2-finish``, flow/r2.mk) in one checkout, at 8 threads, with one CI
run and the function checks (bench, coverage, mutants) running beside it.
The stages ran in two make calls: ``make r2-groute``, which stopped in the
first global route, and ``make r2-finish`` after the fix below. This is not
a release run from a clean checkout.

Global route
------------

The first global route stopped in its second round of extra iterations:

::

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_36_0_core_clk_core_regs
   [INFO GRT-0102] Start extra iteration 8/10
   [ERROR GRT-0183] Net clknet_7_37_0_core_clk_core_regs: heap underflow during 3D maze routing.

Before its iterations the route overflowed by about 1,300 tracks in gcells
that have capacity, nearly all of it in the street between the reference
rows (x 800 to 1,600 um, y 2,200 to 2,400 um), where the memories' input
buses run. A session that routed the same tree database without the stage's
propagated clocks cleared every overflow within 10 iterations and kept every
trunk rule, so the placement can route and the first round ended just short.
The round cap of 10 had been set so that the router would not take the rule
off many trunks in turn. The first route now gets 30 iterations a round, as
the final route already did. The rerun cleared the overflow in the first
round with no trunk losing its rule, and the final route had no overflow.

=========== ========= ========= ================ ================ ===========
stage       WNS (ns)  TNS (ns)  hold slow (ns)   hold fast (ns)   time (min)
=========== ========= ========= ================ ================ ===========
placement   -0.339    -0.76     -0.638           -0.259           2.4
tree        -0.234    -0.48     +0.066           -0.114           1.9
groute      -1.086    -21.07    -0.076           -0.310           7.8
droute      not read  not read  not read         not read         41.4
ECO         +0.258    0         +0.197           +0.101           93.9
=========== ========= ========= ================ ================ ===========

(func mode; placement with ideal clocks.) At global route the worst path ran
through a single nand3_1 in the loader, u_core/u_corr/u_load/_3519_, which
drove 0.22 pF with a 3.03 ns slew: its two loads sit above u_ref_1 at
y = 2,304 um and the driver below it at y = 2,081 um, so the final route
took the net round the macro, after the stage's repair had seen the first
route. The timing ECO's repair at slow handles such nets.

Timing ECO
----------

Each pass extracts and repairs at one corner, routes the changed nets and
every trunk again, and the next pass reads that routing.

================ ============================== ===================================================
pass             nets routed again              result
================ ============================== ===================================================
fast (hold)      94, and 453 trunks             hold at fast from -0.24 to +0.10 ns (estimate)
slow 1           298 (4 trunks), and 453 trunks repairs from the routed database
slow 2           53, and 457 trunks             its check: 19 nets over slew or load from slow 1's
                                                routing, setup -0.707 ns; repaired
slow 3           none                           clean: setup +0.257 ns, hold +0.191 ns at slow
final check      none                           hold -0.072 ns at fast (TNS -0.28), every mode
fast, round 2    21, and 457 trunks             hold repaired
slow, round 2, 1 3, and 457 trunks              one net over slew or load, repaired
slow, round 2, 2 none                           clean: setup +0.258 ns, hold +0.197 ns
final check      none                           clean in every mode at every corner
================ ============================== ===================================================

The ECO's final check (ns; TNS 0 everywhere):

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.258 / +3.600 / +5.349 +0.197 / +0.143 / +0.101
bist     +0.258 / +3.600 / +5.349 +0.197 / +0.143 / +0.101
shift    +0.616 / +3.886 / +5.747 +0.197 / +0.143 / +0.101
capture  +0.258 / +3.600 / +5.349 +0.197 / +0.143 / +0.101
======== ======================== ========================

Setup at slow closed with 0.258 ns to spare, against 0.016 ns in release
1.0's run. The stage took 93.9 minutes, against 59.0, because it needed a
second round for hold at fast, and each of its seven routing passes routes
every trunk net again.

Sign-off and the own checks
---------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` then made the views and ran
``signoff run signoff/hopeite-r2.toml -j 12 --record`` with the own checks
beside it, from 18:50 to 20:45 UTC, DRC taking 110 of its 115 minutes:
**SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels, faults and
record do not apply (the record was written: the rows named hopeite-r2 in
runs/signoff.csv). Every own check passed, and ``make em`` passed last.

================ ==========================================================
check            result
================ ==========================================================
slack            81 of 81; setup +0.258 ns at slow (+0.615 in shift), hold
                 +0.101 ns at fast, TNS 0
equiv            7,910 register next states, 7,898 clocks and resets, 3,436
                 macro inputs and 16 outputs of the final netlist proved
                 equal to the synthesis of release 2.0's copy
rtl              8,352 of 8,449 register next states proved equal to the
                 RTL; the other 97 rest on 64 random runs of 20,000 cycles
                 with no difference (not a full proof)
bench, gatesim   17 of 17 items (12 runs and the bistfail bench), 24 of 24
                 gate-level runs
coverage         98.6% lines, 97.4% branches; 98.1% and 96.7% by the own
                 bench alone
mutants          100% of all (30 of 30), 80.0% of control (16 of 20);
                 93.3% and 80.0% by the own bench alone, with release 1.1's
                 four control survivors
crossings        22 of 22 items
power, ir        103.3 mW in operation; VDD drop 0.72%, VSS 0.61%
drc, lvs         863 rules and density, no marker; LVS 29 of 29
size             54,819 cells, buffers and ties aside
================ ==========================================================

==================== ==========================================================
own check            result
==================== ==========================================================
check-layout         every rule holds: utilization 52.3% (cells 1,154,427 um2),
                     450 trunk nets with their rule, chains 1,974, 1,975,
                     1,974 and 1,975 flops
test-check-layout    every planted fault caught, utilization 53.1% and 50.9%
                     rejected, 52.9% and 51.1% accepted
scan-flush           256 bits through each chain of the final netlist
reset-x, test-gate   no X or Z on the final netlist and the RTL; the planted
                     faults caught
capture, shift, BIST 295.2 mW, 1.54% on VDD; 64.6 mW, 0.34%; 148.1 mW, 1.02%
em                   853,523 supply wires and vias within 60% of the DC limit
                     at 1.25 times; worst 0.689 (Metal1 VDD, capture)
==================== ==========================================================

Against release 1.1's run, operation takes 103.3 mW against 104.0 mW,
capture 295.2 mW against 281.1 mW (1.54% drop against 1.45%, the bar being
1.6%), BIST 148.1 against 147.8 and shift 64.6 against 62.0. The cells
grew from 1.148 to 1.154 mm2.

``make r2-reports`` on the same database gives the result port's output
hold at fast as +0.115 ns (res_data[4]) and +0.334 ns (res_valid), against
+0.043 ns in release 1.1, and the worst EM ratio of each mode on its own as
0.467 in operation, 0.481 in BIST, 0.152 in shift and 0.689 in capture.
``make r2-handoff`` collected 18 files and the manifest, with the pad order
of the final database matching the plan.

Not run: an untouched release run from a clean checkout and
``signoff run signoff/hopeite-r2.toml --release``.
