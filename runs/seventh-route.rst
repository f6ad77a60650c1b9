Seventh run: channels, memory clocks and the ECO's own check
=============================================================

This run is the flow from an empty build folder: ``make signoff
SIGNOFF_ARGS="-j 10 --record"`` in a clean checkout of commit a1ff41c, with
the thread count fixed at 8 by the Makefile. Its ECO stage failed on its
final check with one net over a pin's limit (see ECO below). The checkout
then moved to commit 398d266, which changes only the ECO script, two more
ECO passes ran by hand, and ``make -o eco signoff SIGNOFF_ARGS="-j 12
--record"`` built the rest and ran sign-off. Before the run, each change was
tried on the sixth run's databases, as the trials below record.

Changes before this run
-----------------------

========================================== ====================================
sixth run's miss                           change
========================================== ====================================
reference read, memory clock 0.63 ns       memory clock gates fixed beside
after its capture registers                their macros before the tree, then
                                           hung by arrival on a tree net that
                                           does not lie across a macro row
                                           (design plan, Memory clocks)
nets routed round the reference rows,      60 um channel between the
trunk rule dropped on two clock nets       reference banks, 40 um channels at
                                           the west edge (design plan,
                                           Vertical channels)
nets over slew after the ECO               global routing buffers nets within
                                           20% of a slew or load limit before
                                           the final route
one register clock pin at 179.6 ps         far clock buffer above 0.15 ns at
typical                                    slow (was 0.3 ns)
last ECO pass's routing never read         a fifth, check-only pass; the
                                           stage fails if it is not clean
rtl check: write_addr[3]                   the constant bit is a constant in
                                           the RTL
NUM_CORES 4 by default, 8 in the run       fixed at 8 in the Makefile
========================================== ====================================

Trials on the sixth run's databases
-----------------------------------

The trials started from the sixth run's placement (rebuilt at 4 threads
from the same commit) and were judged at global route, with the timing
sessions of ``make timing`` (one corner each).

========================================= ========= ========= ========= =================================
trial                                     setup     hold      trunk     memory clock ahead of
                                          slow (ns) fast (ns) rule lost its capture registers (ns)
========================================= ========= ========= ========= =================================
gates on level-4 nets by arrival, old     -3.628    -2.153    2 nets    +0.074
floorplan, 20% repair margins
gates on nets not across a macro row,     -2.807    -4.170    2 nets    -0.322
old floorplan
channels, gates on nets not across a      -0.165    -0.467    none      -0.043
macro row
========================================= ========= ========= ========= =================================

On the old floorplan, every clock wire into the reference street went round
a macro row, and the global route's second pass, which may not overflow,
then ran the street's clock nets further round. In the second trial
clknet_8_126 carried 1.08 pF, and the leaf buffer behind it took 5.14 ns, so
that a BIST register of u_ref_1 was clocked at 8.28 ns at slow. With the
channels, no trunk lost its rule, no gcell overflowed, and the worst path
was the reference read at -0.165 ns, with u_ref_0 and u_ref_2 clocked
0.043 ns after their capture registers. The lead of the memory clocks went
from 0.2 to 0.35 ns for the run.

A first try of the channels, with the gates still on level-4 nets, stopped
in the first global route on a heap underflow (GRT-0183, clknet_7_37_0).

A maximum wire length for repair at global route was tried with the
margins: half of the 1,471 um that the resizer computes for the kit put in
1,405 buffers in 849 nets, against 379 in 363 nets without it, and the
setup at global route was no better (-3.31 ns against -3.63 ns in the
first trial). It was left out.

Trunks held through the ECO
---------------------------

The ECO was meant to route only the nets that a pass changes, with every
trunk held. The trial held them as special nets, with their shapes copied
as special wires and their guides set aside, on the sixth run's second slow
pass (from its first pass's database). The pass changed 210 nets, one of
them a trunk, and held the other 449. The detailed route left two Metal2
spacing errors between the held clknet_7_26_0 and a new buffer's net
(u_core/net16370) through all of its iterations (11 minutes), and then
crashed while writing its access points back (signal 11, in
``updateDbAccessPoints``). Marking the held nets' pins special as well
changed neither. The ECO therefore still takes up and reroutes every trunk
in each pass.

The run
-------

Stages and slack (functional mode, one corner a timing session; the other
modes follow it, and shift had at least +0.69 ns of setup at slow):

============ ========= ========= ========= ======== =============================
stage        WNS (ns)  TNS (ns)  hold (ns) overflow time (min, 8 threads)
============ ========= ========= ========= ======== =============================
synthesis    not timed not timed not timed          1.1
placement    -0.180    -0.29     -0.258             1.9, timing 1.0
tree         +0.108    0         -0.197             1.4, timing 1.0
global route -0.582    -0.84     -0.194    0        7.4, timing 1.2
detailed     not timed not timed not timed          30.1
ECO          +0.182    0         +0.160             126 (see below)
============ ========= ========= ========= ======== =============================

Hold is at the fast corner up to global route; the ECO's figures are its
last check at slow, on its own extraction. Against the sixth run, global
route gained 0.28 ns of setup and TNS fell from -5.75 to -0.84 ns. Its worst
path was no longer the reference read but the result formatter
(u_core/u_result, buf_1 fanout trees driving 0.31 to 0.35 pF), which the
ECO repaired.

Memory clocks. The tree stage hung the reference gates on tree nets 599
to 1,547 um away, all east of the reference rows or in the street, and
every memory was clocked ahead of its capture registers. At global route
the reference banks led by 0.171 to 0.298 ns, the other memories by 0.359
to 0.574 ns (reports/5_1_grt_memory_clocks.txt):

======================= ============ ============ ===========
memory port             memory clock earliest     lead (ns)
                        (ns, slow)   capture (ns)
======================= ============ ============ ===========
u_ref_0 A_CLK           2.833        3.082        +0.249
u_ref_1 A_CLK           2.787        3.085        +0.298
u_ref_2 A_CLK           2.912        3.083        +0.171
u_ref_3 A_CLK           2.755        2.995        +0.240
======================= ============ ============ ===========

Trunk rule. The global route kept the rule on every trunk of the register
tree but dropped it from one trunk of the ADC tree,
clknet_3_7__leaf_u_core/adc_clk_int (GRT-0273), so the layout check's
trunk_rule still fails on one net. The ECO's routes kept the rule on every
net that had it (468, then 470 with the far clock buffers' nets).

ECO
---

============= ================================ =========================================== ========= ======
pass          check of the last routing        repair                                      nets      trunks
                                                                                           routed    routed
============= ================================ =========================================== ========= ======
fast          not run                          2 scan_en delay cells, 9 at the result      110       0 + 468
                                               ports, 3 hold buffers
1             not run                          3 far clock buffers; repair_design 174      311       2 + 468
                                               buffers in 234 nets; 32 buffers at nets
                                               over their limits; setup 6 buffers, 43
                                               resized, 5 at weak drivers; 17 hold
2             19 nets over slew or load,       28 buffers in 99 nets; 6 at nets over       66        0 + 470
              setup -1.424 ns                  their limits; setup 5 buffers, 10 resized,
                                               2 at weak drivers; 3 hold
3             1 net, setup -0.373 ns           4 buffers; setup 1 buffer, 3 resized, 1 at  11        0 + 470
                                               a weak driver
4             1 net, setup +0.195 ns           3 buffers, 1 resized                        3         0 + 470
5 (final)     1 net, setup +0.157 ns           none: the stage failed                      none
5 (by hand)   the same                         1 buffer beside the net's loads, 3 resized  8         0 + 470
6 (by hand)   clean: setup +0.182 ns, hold     none                                        none
              +0.160 ns
============= ================================ =========================================== ========= ======

The trunk column gives the trunks among the changed nets, plus the further
trunks that each pass takes up and routes again in full. The net that the
fifth pass found was BIST address bit 6 into u_ref_1 and u_ref_3, at
0.62 ns on the macro pins against their 0.60 ns, behind a strong buffer
(wire15342, buf_8). The overload step skipped strong buffers, and
repair_design did not take the pins' own limit, so passes 3 to 5 found the
same net. The stage failed on its final check, as it is meant to, and
wrote no database (``make`` stopped with ``ECO: the last pass's routing
is not clean``). The fix (commit 398d266, a buffer at the centroid of such
a net's loads) was then run as two more passes by hand on the fourth
pass's database, with the make target's settings: one repair and one check,
which came out clean. ``make -o eco signoff`` went on from that database,
so this run is not one ``make signoff`` from end to end.

The ECO took 106 minutes in make (fast pass, four repair passes and the
failed check) and 20 minutes by hand, against a target of about 45. Each
detailed route took 8 to 11 minutes, most of it the 468 to 470 trunks.

Sign-off
--------

``signoff run signoff/hopeite.toml -j 12 --record`` on the final database:

============ ======== ============ ============ ============ ============
mode         setup    setup        setup        hold         hold
             slow     typical      fast         slow         fast
============ ======== ============ ============ ============ ============
operation    +0.182   +3.468       +5.333       +0.160       +0.018
BIST         +0.182   +3.468       +5.333       +0.160       +0.018
shift        +0.534   +3.872       +5.765       +0.160       +0.011
capture      +0.182   +3.468       +5.333       +0.160       +0.011
============ ======== ============ ============ ============ ============

Slack in ns, the worst of each report (typical hold +0.059 ns in every
mode). Against the sixth run, slow setup went from -0.067 to +0.182 ns on
the same path, the read of u_ref_0 into ref_word_data:

::

  0.1816 u_core/u_ref_0/u_sram u_core/u_corr/u_load/ref_word_data[9]$_DFF_P_
  0.2085 u_core/u_ref_0/u_sram u_core/u_corr/u_load/ref_word_data[26]$_DFF_P_

The least hold is now at the reference memories' inputs (ref_din[221] into
u_ref_3, +0.018 ns at fast), since their clocks lead, and in shift and
capture at the capture FIFO (+0.011 ns). The result port has +0.038 ns at
fast (res_data[7]), against +0.0015 ns before.

The run's own configuration still held the sixth run's rows and entry, so
its verdict failed on them alone:

::

  FAIL  crossings    21 of 22 items passed
        fail other/u_core.u_capture.u_fifo.storage[0][20]: ... matches no crossing
  FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row hopeite:electrical: remove the row
  FAIL  slack        81 of 82 items passed
  FAIL  clocks       29 of 30 items passed
  FAIL  rtl          7 of 8 items passed

With the four rows and the entry removed (commit 6c34452), ``signoff run
--only crossings,electrical,slack,clocks,rtl`` on the same database, with
its own output folder, passed all five (21, 37, 81, 29 and 7 items). LVS
passed 29 of 29, and DRC passed (3 of 3 items, 5,846 s at 12 threads). IR, power, antennas, routing, grid,
macros, bench (17 of 17), gatesim (24 of 24), coverage and mutants passed.

Own checks: ``make check-layout`` failed on trunk_rule alone (utilization
52.2%); scan-flush (4 x 1,959, no mismatch), reset-x on the final netlist
and the RTL, test-gate, test-check-layout and test-em passed. ``make em`` passed: all
850,508 supply wires and vias within 60% of the DC limit at 1.25 times the
current, worst 0.831 of the bar (Metal1, VSS, capture).
The make target's own-check step restarted the ECO stage, since the inner
make does not see ``-o eco``; it was stopped after 14 minutes, before it
wrote anything that the final database or sign-off read, and the own checks
were run again with ``make -o eco``.

Not done
--------

- The ECO still routes every trunk again in each pass, and took 126 minutes
  against the target of about 45.
- The channel widths were chosen and tried, not derived from the Metal2
  and Metal4 demand, and no congestion picture was kept.
- The loader's capture registers were not moved to where the banks'
  outputs meet.
- One ADC-tree trunk lost its rule at global route.

Next
----

Hold the trunks through the ECO from a DEF, where the held nets can be
special from the start, and route only the changed nets. Find why the ADC
tree's trunk overflowed (its path from the west pads past the capture
column and the new west channel). Buffer macro pins with their own slew
limits before the detailed route, so that the ECO's last pass has nothing
left to find.
