Release 2.1: the layout of the restart mend
===========================================

This page records release 2.1's first layout, at commit 868e0b0. Its GDS
breaks the antenna rule on four memory inputs and the recommended TopMetal2
spacing between the core rings, which this sign-off does not check; the
second layout (antenna-diodes.rst) replaces it, and runs/layout-2.1.png now
shows the second layout.

Release 2.1 is release 2.0's function with one more mend: RUN set again
before STATUS.IDLE while a capture is under way now starts the sequence as
from idle at the next fiber, with REFCAP as the write leaves it (interface
specification, section Operation). On release 2.0 a stop and a write of RUN
and REFCAP during a capture started no reference pass, and REFCAP then read
1 for the rest of the run, because the scheduler loaded its reference pass
only in its idle state and a restart during a capture never passes through
it. The same cause let a reference pass go on after a stop and a write of
RUN alone. The scheduler now marks a stop that comes during a capture, and
at the end of that capture a RUN that is set again loads the pass and its
mask from REFCAP, as the idle state does, without the REFCAP_DONE of the
interrupted pass (r21/rtl.patch, scheduler.sv).

Function
--------

The bench's commands run gains two restarts (r21/tb.patch), each with
NFIBERS 1 and sweeps that make every measuring frame the bench's own zero
frame:

- a measuring capture on fiber 0 stopped and restarted with RUN and REFCAP
  300 cycles after its trigger, with 4,533 ADC samples of it still to come
  after both writes: fiber 1 and then fiber 0 give reference frames, REFCAP
  clears after fiber 0's, and REF_VALID[1:0] are set with TRK_VALID[1:0]
  clear;
- a reference capture on fiber 0 restarted in the same way with RUN alone:
  it still gives a reference frame, and fibers 1 and 0 then give measuring
  frames.

On release 2.0's RTL with the same bench the run fails at "REFCAP cleared
once fibers 1 and 0 have had their reference sweeps: register 0x0001 reads
0x00000003", and with the first part left out it fails at the second part's
first frame ("byte 130: expected 0xf8, got 0x00", a reference frame where a
measuring frame was due). Both runs were Verilator builds of the bench with
the sign-off's options, outside sign-off. The model's new fiber sequence
(r21/model.patch) gives the same order, and its checks fail when the restart
is taken out of it.

``make r2-function`` on the copy: design 14 of 14, bench 17 of 17, coverage
98.1% lines and 96.8% branches by the own bench, mutants 93.3% of all by the
own bench with release 2.0's four control survivors at the same lines,
whose proofs pass. ``make fiber-cycles`` gives 10,190 cycles at every LANES
from 4 to 10 on the copy, each run passing the bench.

Layout
------

Release 1.0's flow stages ran on the copy (``make r2-finish``, flow/r2.mk)
in the working checkout at 8 threads. A clean clone of the same commit in an
empty build folder ran ``make signoff SIGNOFF_ARGS="-j 12 --record
--release"`` beside it from the start; its placement, tree, global-route
and detailed-route databases came out byte for byte equal to the working
run's. It was stopped in the timing ECO, so that the sign-off below could
run alone within the session; the two runs shared the machine for most of
the ECO, which is why that stage took longer than release 2.0's.

=========== ========= ========= ================ ================ ===========
stage       WNS (ns)  TNS (ns)  hold slow (ns)   hold fast (ns)   time (min)
=========== ========= ========= ================ ================ ===========
placement   -0.250    -0.65     -0.649           -0.263           2.2
tree        +0.050    0         +0.094           -0.147           1.4
groute      -0.131    -0.13     +0.076           -0.222           7.8
droute      not read  not read  not read         not read         38.9
ECO         +0.214    0         +0.199           +0.043           127.6
=========== ========= ========= ================ ================ ===========

(func mode; placement with ideal clocks.) The first global route cleared
its overflow in 8 extra iterations with no trunk losing its rule, and the
final route had no overflow. At global route every memory was clocked ahead
of its capture registers, by 0.158 ns (u_ref_0) to 0.882 ns (u_spec_0, port
A).

Timing ECO
----------

================ ============================== ===================================================
pass             nets routed again              result
================ ============================== ===================================================
fast (hold)      115, and 457 trunks            hold at fast from -0.22 to +0.10 ns (estimate)
slow 1           267 (3 trunks), and 457 trunks repairs from the routed database
slow 2           46, and 460 trunks             its check: 13 nets over slew or load from slow 1's
                                                routing, setup +0.022 ns; repaired
slow 3           4, and 460 trunks              its check: 2 nets over slew or load, setup +0.158
                                                ns; repaired
slow 4           none                           clean: setup +0.215 ns, hold +0.146 ns at slow
final check      none                           hold -0.011 ns at fast (TNS -0.01), every mode
fast, round 2    37, and 460 trunks             hold repaired
slow, round 2, 1 none                           clean: setup +0.214 ns, hold +0.199 ns
final check      none                           clean in every mode at every corner
================ ============================== ===================================================

The ECO's final check (ns; TNS 0 everywhere):

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.214 / +3.324 / +5.024 +0.199 / +0.145 / +0.043
bist     +0.214 / +3.324 / +5.024 +0.199 / +0.145 / +0.043
shift    +1.057 / +4.103 / +5.800 +0.199 / +0.145 / +0.043
capture  +0.214 / +3.324 / +5.024 +0.199 / +0.145 / +0.043
======== ======================== ========================

Sign-off and the own checks
---------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` then made the views and ran
``signoff run signoff/hopeite-r21.toml -j 12 --record`` with the own checks
beside it, from 01:32 to 03:52 UTC, DRC taking 135 of its minutes:
**SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels, faults and
record do not apply (the record was written: the rows named hopeite-r21 in
runs/signoff.csv). Every own check passed, and ``make em`` passed last.

================ ==========================================================
check            result
================ ==========================================================
slack            81 of 81; setup +0.214 ns at slow (+2.279 in shift), hold
                 +0.043 ns at fast, TNS 0; result port output hold at fast
                 +0.100 ns (res_data[6])
equiv            7,911 register next states, 7,899 clocks and resets, 3,436
                 macro inputs and 16 outputs of the final netlist proved
                 equal to the synthesis of release 2.1's copy
rtl              8,353 of 8,450 register next states proved equal to the
                 RTL; the other 97 rest on 64 random runs of 20,000 cycles
                 with no difference (not a full proof)
bench, gatesim   17 of 17 items (12 runs and the bistfail bench), 24 of 24
                 gate-level runs
coverage         98.6% lines, 97.4% branches; 98.1% and 96.8% by the own
                 bench alone
mutants          100% of all (30 of 30), 80.0% of control (16 of 20);
                 93.3% and 80.0% by the own bench alone, with the same four
                 control survivors as release 2.0, at the same lines
crossings        22 of 22 items
power, ir        102.5 mW in operation; VDD drop 0.72%, VSS 0.60%
drc, lvs         863 rules and density, no marker; LVS 29 of 29
size             54,846 cells, buffers and ties aside
================ ==========================================================

==================== ==========================================================
own check            result
==================== ==========================================================
check-layout         every rule holds: utilization 52.3% (cells 1,154,236 um2),
                     454 trunk nets with their rule, chains 1,974, 1,975,
                     1,975 and 1,975 flops
test-check-layout    every planted fault caught, utilization 53.1% and 50.9%
                     rejected, 52.9% and 51.1% accepted
scan-flush           256 bits through each chain of the final netlist
reset-x, test-gate   no X or Z on the final netlist and the RTL; the planted
                     faults caught
capture, shift, BIST 290.6 mW, 1.47% on VDD; 64.0 mW, 0.32%; 147.6 mW, 1.00%
em                   854,374 supply wires and vias within 60% of the DC limit
                     at 1.25 times; worst 0.573 (Metal1 VSS, capture)
==================== ==========================================================

Against release 2.0's sign-off, setup at slow is +0.214 ns against +0.258,
hold at fast +0.043 ns against +0.101, operation 102.5 mW against 103.3,
capture 290.6 mW against 295.2 (1.47% drop against 1.54%), and the cells
stay at 1.154 mm2.

``make r2-reports`` on the same database gives the result port's output
hold at fast as +0.100 ns (res_data[6]) and +0.301 ns (res_valid), and the
worst EM ratio of each mode on its own as 0.501 in operation, 0.518 in
BIST, 0.126 in shift and 0.573 in capture. ``make r2-handoff`` collected 18
files and the manifest, with the pad order of the final database matching
the plan.

Not run: an untouched release run from a clean checkout to its end, and
``signoff run signoff/hopeite-r21.toml --release``.
