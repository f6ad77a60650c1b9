Sixth run: the whole flow from a clean checkout, with the closure fixes
=======================================================================

This run is the flow from an empty build folder: ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 8 --record"`` in a clean checkout of commit 9607cda. A first
attempt of the same run (begun at commit d3f9fc9, moved to 9607cda during
its detailed routing) was cut off in its ECO when the machine stopped; its
figures up to that point are given below, since they decided the global
route settings. Everything else on this page comes from the complete run.

Changes before this run
-----------------------

======================================= ====================================
item                                    change
======================================= ====================================
rtl check: registers reshaped by        register arrays are mapped to flops
synthesis                               (memory_collect, memory_map) and
                                        state machines keep their RTL
                                        encoding (fsm_encoding none) before
                                        synthesis proper, by the hook
                                        ``flow/scripts/synth_registers.tcl``
density windows under 25%               the fill reaches the room between
                                        the routed wires: each piece of
                                        room that the layer's fill leaves
                                        goes on to the next, smaller tile,
                                        and every tile stands on the 5 nm
                                        grid
register clock pins far out on a leaf   one far clock buffer for each
                                        register, not one for each leaf
                                        net (commit 0c0c8e2)
leaf nets left feeding buffers only     they take the trunk rule
nets over their load after the ECO      slow ECO passes go on until one
                                        reads the last routing's parasitics
                                        and finds no net over its slew or
                                        load and no setup or hold miss,
                                        four passes at most
clock trunk width at pins               the layout check allows a taper of
                                        up to 2.4 um beyond a pin (design
                                        plan, Clock tree) and holds every
                                        other piece to twice the minimum
global route                            the final route runs without
                                        -allow_congestion, so the stage
                                        fails on any overflow
======================================= ====================================

Diagnosis before the run
------------------------

rtl check
~~~~~~~~~

In the fifth run the check found 1,417 of 7,163 registers and 258 of 3,436
macro inputs differing, and 1,169 registers of the RTL and 934 of the
netlist without a partner. Its points list, traced in both designs, gave
three causes, none of them a real difference:

- register arrays that memory inference had rebuilt and widened (894 of the
  unpaired registers, 272 of them name collisions between the array's
  words and the rebuilt flops);
- five state machines recoded one-hot by the FSM pass, so that their state
  registers had no partner of the same width;
- the knock-on of both: registers and macro inputs fed by an unpaired
  register differ too, since the check leaves an unpaired start free.

The synthesis hook maps the arrays to flops before memory inference and
keeps every state machine in its RTL encoding. A scratch synthesis and
placement with the hook (the same flow otherwise) gave 1 of 8,386
registers differing and no macro input, for 57,759 cells against 57,870 and
a placement slack of -0.064 ns against -0.102 ns. The one register left is
``u_spectra`` ``write_addr[3]``: its source ``pend_addr[3]`` has no reset
and is loaded with 1 on every write, so synthesis folds it to the constant
1, a legal choice for its unknown start, and the check, finding no
partner, leaves the RTL register's start free. A keep attribute in the
synthesis hook does not stop the fold, and a ``[[retimed]]`` entry ends in
an error, since nothing behind the register changes in the random runs.
The row stands in the pending list with that cause.

Density windows
~~~~~~~~~~~~~~~

``make macro-density`` read each memory master's own density from the kit's
layout: Metal1 37.2 to 39.1%, Metal2 36.5 to 40.5%, Metal3 40.2 to 45.7%,
Metal4 45.6 to 47.9%, no Metal5 (the macro grid's straps give 32 to 48%
over them). Every master is above the deck's 25% on Metal1 to Metal4, so a
window that is mostly macro reaches the minimum, and the fifth run's ten
failing windows came from the open area: its streets held 11 to 15% of
Metal2, since the fill dropped every piece of room that its first tile size
did not fit, and one failing window, (2000, 1600) to (2800, 2400) um, held
no macro at all. The floorplan therefore keeps its bands and streets
(design plan, Metal density).

The fifth run's final DEF, streamed again with the new fill, had at least
41.46% of Metal1, 26.78% of Metal2, 26.93% of Metal3, 36.36% of Metal4 and
36.32% of Metal5 in every window, and over the die 48.33, 41.48, 50.30,
55.47 and 52.53% (the deck's maximum is 60%). ``signoff`` drc on that GDS
found no density marker; it found 212,000 fill shapes off the 5 nm grid on
Metal2 to Metal5, since each piece of room had set its own tile grid. The
tiles now snap to the grid, and a count of the snapped GDS found none off
it.

Clock trunk widths
~~~~~~~~~~~~~~~~~~

In the fifth run's final database, 2,063 pieces on ruled trunk nets were
narrower than twice the minimum width. Every one was the step down onto a
cell pin, at most 2.08 um beyond the pin (2,060 on Metal2, 3 on Metal3 at
the pads). A further 88 pieces lay on the two leaf nets without a rule,
clknet_8_72 and clknet_8_73. The layout check now allows a taper of 2.4 um
beyond a pin and holds every other piece to the rule; it fails on a planted
narrow piece 2.88 um long and passes on one of 2.4 um.

ECO time
~~~~~~~~

The fifth run's ECO took 73 minutes: three passes, each with a detailed
route and up to two antenna rounds, so nine detailed routes of 4 to 9
minutes, 2 to 3 of them in pin access, and every one rerouted all 444 trunk
nets, since their wires carry a non-default rule. The ECO now reads its own
result: each slow pass after the first begins with extraction and a check
of slew, load and slack, and if that is clean, it copies the database and
ends the loop, with no detailed route. Re-reading the fifth run's ECO
database so found 4 nets over their slew or load (setup +0.040 ns, hold
+0.212 ns), and after one more pass none.

First attempt (cut off)
-----------------------

Placement: -0.064 ns at slow in operation. After the tree: -0.448 ns, TNS
-4.54 ns; hold -0.232 ns at fast before repair. Global route: the first
route, with -allow_congestion, left 26 overflows on Metal4 on one net over
a reference macro, which the final route cleared; after it, setup
-0.863 ns (TNS -5.75 ns), the worst path the read of u_ref_0 into the
correlator, whose memory clock arrived at 3.50 ns against 2.80 ns at the
registers, through a 392 um wire from its clock gate. Hold -0.437 ns at
slow and -0.240 ns at fast, before the ECO. Detailed routing took 40.7
minutes. The ECO's fast pass held 73,213 cells and rerouted 200 nets; its
first slow pass began at -3.12 ns (TNS -3,601 ns, the routed reference
clocks), put in 4 far clock buffers, 37 buffers at overloaded nets and 40
at weak drivers of long single-load nets, and repaired to -0.09 ns; the
machine stopped during its routing of 641 nets.

A second attempt to shorten the reference memories' clock (their gates two
levels above the leaves) was tried before this and reverted: the tree
builder hung the u_ref_2 gate on a net 654 um away, and the memory clock
arrived at 4.01 ns against 2.76 ns (-1.42 ns at global route).

Placement, tree and global route
--------------------------------

Slack is the functional mode at slow, hold at fast, from the flow's own
timing sessions (one corner a session). The other modes follow operation,
and shift has at least +0.73 ns of setup at every stage.

============ ========= ========= ========= ======== ============================
stage        WNS (ns)  TNS (ns)  hold (ns) overflow time (min, 8 threads)
============ ========= ========= ========= ======== ============================
synthesis    not timed not timed not timed          1.2
placement    -0.064    -0.19     -0.270             2.1, timing 0.9
tree         -0.448    -4.54     -0.232             1.4, timing 1.2
global route -0.863    -5.75     -0.240    0        9.0, timing 1.4
detailed     not timed not timed not timed          34.2
ECO          -0.067    -0.15     +0.001             114.6, timing 5.5
============ ========= ========= ========= ======== ============================

The final global route ran without -allow_congestion and ended with no
overflow, but to get there it dropped the trunk rule from two trunk nets
(GRT-0273 on clknet_7_62_0 and clknet_7_63_0 of the register tree, over
the reference macros), and the ECO's incremental routes dropped it from
three more. The worst path at global route was the read of u_ref_0 into the
correlator's loader, as in the first attempt.

ECO
---

The ECO ran the fast hold pass and all four slow passes. Each later pass
began by reading the routing of the pass before it:

===== ============================ ========================================= ===========
pass  check of the last routing    repair                                    nets routed
===== ============================ ========================================= ===========
fast  not run                      3 scan_en delay cells, 10 at the result   200
                                   ports, 29 hold buffers
1     not run                      4 far clock buffers; repair_design 244    641
                                   buffers in 376 nets; 37 buffers at nets
                                   over their limits; 43 buffers and 225
                                   resized cells for setup; 40 at weak
                                   drivers of long single-load nets; 14 hold
2     68 nets over slew or load,   repair_design 32 buffers; 18 at nets over 209
      setup -2.456 ns              their limits; setup 3 buffers and 34
                                   resized; 7 hold buffers
3     18 nets, setup -0.906 ns     7 buffers; 5 at nets over their limits;   50
                                   setup 4 buffers and 15 resized; 2 hold
4     9 nets, setup -0.067 ns      1 buffer; 1 at a net over its limits;     4
                                   1 resized, 1 buffer
===== ============================ ========================================= ===========

Every pass also routed all 445 to 449 trunk nets again, since their wires
are taken up with the ECO's. Each pass's detailed route took 8 to 11
minutes, and with the antenna rounds the ECO took 114.6 minutes, with a
second run sharing the machine from its second pass on. The misses that
each check found came from the pass before: nets from weak drivers in the
register file and the loader (u_regs _3091_, an o21ai_1 on a 360 um net,
7.7 ns of slew and 0.52 pF after the first pass's routing) that the
first pass's route had made longer, and the first pass's buffers legalized
up to 185 um away from where repair had put them.

Setup repair stopped in the second pass at -0.055 ns on the loader's
ref_word_data registers, and the routed result kept it. The worst path of
the ECO's own timing at slow:

::

  Startpoint: u_core/u_ref_0/u_sram
  Endpoint: u_core/u_corr/u_load/ref_word_data[17]$_DFF_P_
     0.13    0.00    3.11 ^ u_core/u_ref_0/u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.08    6.82    9.93 ^ u_core/u_ref_0/u_sram/A_DOUT[17] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                    10.88   data arrival time
                    11.16 ^ u_core/u_corr/u_load/ref_word_data[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
            -0.34   10.82   library setup time
                    -0.07   slack (VIOLATED)

The memory's clock arrives 0.63 ns after the register's (3.11 ns against
2.48 ns), and the paths that the register launches have 5.5 to 6.7 ns to
spare.

Sign-off
--------

``signoff run signoff/hopeite.toml -j 8 --record`` on the final database,
with the pending list of commit 9607cda (written for the fifth run). Timing,
worst slack of every mode and corner:

======== ========= ============ ============
mode     corner    setup (ns)   hold (ns)
======== ========= ============ ============
func     slow      -0.067       +0.164
func     typical   +3.279       +0.123
func     fast      +5.010       +0.0015
bist     slow      -0.067       +0.164
bist     typical   +3.279       +0.123
bist     fast      +5.010       +0.0015
shift    slow      +0.247       +0.164
shift    typical   +3.528       +0.123
shift    fast      +5.382       +0.0025
capture  slow      -0.067       +0.164
capture  typical   +3.279       +0.123
capture  fast      +5.010       +0.0025
======== ========= ============ ============

Setup misses at slow in operation, BIST and capture on 3 of 17,374
endpoints (TNS -0.146 ns), all the reference read above. Shift meets setup
and every mode meets hold at every corner.

Other checks:

- DRC (the kit's deck, density on): no marker, density included (every 800 um window
  of Metal1 to Metal5 at 26.8% or more on the routed database streamed with
  the fill ahead of the ECO). The check printed FAIL only for the pending
  row hopeite:drc, under which nothing failed. The 1,032 bond-pad markers
  inside the kit's I/O cells are not counted.
- LVS (29 of 29), antenna, routing, grid, macros, parasitics, placement,
  power and the functional IR case pass. The 61 signal ports on the bond
  pads no longer count against the routing check.
- rtl: 1 of 8,386 registers differs (write_addr[3], above), against 1,417
  of 7,163 registers and 258 macro inputs in the fifth run. equiv passes.
- crossings failed on one unlisted crossing in operation and BIST: scan
  chain 0 now ends on u_capture's FIFO word storage[0][20], an adc_clk flop,
  which drives scan_out[0]. The new register set moved the chain ends. With
  a [[crossing]] entry for it (the commit after this run), ``signoff run
  --only crossings`` on this run's database passes.
- electrical: 20 pins over their slew limit at slow in every mode (worst
  u_core/fanout12984/A at 4.09 ns and u_core/_1422_/B at 3.39 ns against
  2.507 ns), 12 at typical, 4 at fast (u_ref_3 A_BIST_ADDR[4] at 0.563 ns
  against 0.38 ns). No pin is over its load. The fourth pass's own routing
  was not read again.
- clocks: 1 of 7,836 register clock pins over 150 ps at typical (the
  loader's ref_wen[2] at 179.6 ps, against 238.7 ps in the fifth run). The
  ECO puts a far clock buffer above 0.3 ns at slow, and this pin was under
  that in the first slow pass.
- IR: operation 0.715% on VDD and 0.586% on VSS at 101.9 mW; capture 1.451% on VDD and 1.164% on VSS at
  289.7 mW; BIST 0.991% and 0.799% at 147.1 mW; shift 0.306% and 0.246% at
  60.8 mW (``make capture-power``, ``bist-power``, ``shift-power``).
- EM (``make em``): all 856,887 supply wires and vias within the bar,
  worst 0.693 (a Metal1 VDD rail, capture case); each mode on its own
  (``make reports``): operation 0.511, BIST 0.488, shift 0.147, capture 0.693.
- bench (17 runs, the bistfail run among them), gatesim (24), coverage and
  mutants pass.

Own checks: utilization 52.4% (cells 1,158,387 um2, macros 1,538,212 um2,
core 5,143,824 um2). The layout check passes every rule but trunk_rule:
the global route dropped the rule from clknet_7_62_0 and clknet_7_63_0
(GRT-0273), although the trunk width rule, which measures the wires,
passes with no narrow piece beyond the 2.4 um taper. The planted-fault test
of the layout check, scan flush (4 chains of 1,959 flops, 256 bits each, no
mismatch), reset X on the netlist and the RTL, the gate-level fault test
and the EM check's test pass.

Reports of every mode
---------------------

``make reports`` on this run's database and sign-off output (the port
sessions at 4 threads). IR drop (``build/reports/ir.txt``):

::

  mode     net   drop mV  drop % x1.25 %  avg mV  power mW ir     worst at
  func     VDD      8.58   0.715   0.894    6.94     101.9 pass   clkload5 (1029.84, 955.832)
  func     VSS      7.03   0.586   0.732    5.22     101.9 pass   u_core/u_tbuf_3/hold14710 (1424.84, 1066.17)
  bist     VDD     11.90   0.991   1.239   10.10     147.1 pass   clkbuf_8_96__f_core_clk_core_regs (1275.12, 1569.21)
  bist     VSS      9.59   0.799   0.999    7.44     147.1 pass   clkbuf_8_96__f_core_clk_core_regs (1275.12, 1572.09)
  shift    VDD      3.68   0.306   0.383    3.16      60.8 pass   clkload5 (1029.84, 955.832)
  shift    VSS      2.95   0.246   0.307    2.34      60.8 pass   u_core/u_tbuf_3/hold14710 (1424.84, 1066.17)
  capture  VDD     17.40   1.451   1.814   15.00     289.7 pass   clkload5 (1029.84, 955.832)
  capture  VSS     14.00   1.164   1.455   11.10     289.7 pass   u_core/u_tbuf_3/hold14710 (1424.84, 1066.17)

EM, each mode on its own current map at 1.25 times against 60% of the DC
limit (``build/reports/em.txt``):

::

  case         items   worst  layer      net     over  no shape
  func        856887   0.511  Metal1     VSS        0         0
  bist        856887   0.488  Metal1     VSS        0         0
  shift       856887   0.147  Metal1     VDD        0         0
  capture     856887   0.693  Metal1     VDD        0         0

Port budgets, worst over modes and corners (``build/reports/ports.txt``):
ADC setup +7.950 ns and hold +0.497 ns, result port +6.224 ns and
+0.0015 ns (res_data[7], fast), SPI inputs +26.464 ns and +0.164 ns, SPI
output +21.403 ns and +2.412 ns, scan inputs in shift +20.934 ns and
+0.135 ns.

``make handoff``: 17 files and the manifest, the pad check with 83 pads and
no mismatch. The collector was run by hand with the target's arguments,
after a picture target run with another thread count had begun to rebuild
the stages before detailed routing (stopped before it wrote anything past
global routing; the final database, GDS and views are the run's own, as
the manifest's checksums against the sign-off report show). The collector
now accepts a DRC check that failed only on a pending row with nothing
under it.

Continuation with useful skew
-----------------------------

The loader's registers launch paths with 5.5 to 6.7 ns to spare, so their
clock can arrive later. The ECO got a step that, after setup repair, puts a
leaf-kind buffer ahead of the clock pin of each register still under
+0.05 ns with at least 1 ns onward and 0.3 ns of hold (commits 9e2ee1a and
949c447). This run's build folder up to detailed routing was copied into a
clean checkout of 949c447 and the ECO ran again. The first two slow passes
skewed 15 registers (13 ref_word_data bits of the loader and two
group_mismatch bits of u_ref_0), and the first estimated +0.01 ns.
The checks of its routing then read -7.443 ns (a 2-cycle path through an
a21oi_1 on a net that the routing had made 0.98 pF, 12.6 ns of slew) and
hold -1.552 ns (a far clock buffer 3.16 ns behind its level-8 trunk net,
which the incremental route had dropped the trunk rule from). The third
pass then stopped in repair_timing on GRT-0703 ("No segment was found in
the routing that connects to the pin position"). The step was taken out
again, so that the flow rebuilds this run's database.

Next
----

- The ECO's instability comes from its own routing: every pass takes up
  and routes again all 445 to 449 trunk nets with their non-default rule,
  the incremental global route then reroutes neighbours round the macros,
  and the checks find new long nets (68, 18, 9) and far clock paths. Routing
  only the changed nets, with the trunks held, would cut both the misses
  and the time (114.6 minutes here, against 73 in the fifth run).
- The reference memories' clock gates sit on long wires, 0.63 ns behind
  the loader's registers. Placing each gate beside its memory's clock pin
  before the tree, or useful skew on the loader once the ECO is stable,
  would close the last -0.067 ns.
- A lower far-clock threshold at slow (0.2 ns) would take ref_wen[2].

Layout picture: ``layout.png`` is this run's final layout.


