Release 1.2 trials to global route
==================================

These trials built release 1.2 from the patched copy's synthesis through
global route, with the release 1.2 stage scripts (flow/scripts/b) at 8
threads. Each was judged at the tree stage and at global route, from the
worst paths, the lead table and the area by kind, before any detailed
route. The figures come from each trial's own reports
(reports/5_1_grt_timing.txt, the one-corner timing of each mode, and
``make b-leads B_LEADS_DB=5_1_grt``).

Placement
---------

Placement is the same in every trial. The shared ties and the spares are
made after global placement and stitching (``make b-place``, 3_place.log):

========================= =====================================================
item                      result
========================= =====================================================
tie cells, design         1,052 for 8,033 tied pins (release 1.1: 7,808)
tie cells, spares         285, three a group
spare groups              95 (85 on a 189 um grid, 29 of them moved off blocked
                          or full spots, 10 added for reach), 1,235 cells,
                          15,685 um2 (1.61% of the other standard cells)
farthest free row site    194.0 um (x plus y) from a group's centroid
scan chains               4 x 1,961, no spare on a chain (make b-check-floorplan)
standard cells            975,559 um2 without spares, fill and decap
========================= =====================================================

Trial 0: one branch buffer, no repeaters
----------------------------------------

Each memory's branch was a single buffer at its tree net's driver. The
far reference memories, u_ref_0 and u_ref_2 in the northwest, found no
early net nearer than 1,400 to 1,800 um, and their branches go round the
reference row. At global route u_ref_0's gate took 1.05 ns behind a
1,681 um branch (0.55 pF), because it saw the far end's slew, and the lead
came out 0.377 ns below its plan, the only one of 12 out of tolerance.
Its inputs then missed hold at fast, and the tree stage's hold repair put
two delay cells (1.6 ns) on the memory-enable path from
u_regs/mem_spi_owner, which missed setup by 0.94 ns.

Fix: a repeater every 500 um along an L that keeps off the macros, and the
plan's upper bound includes what the tree can reach.

Trial 1: repeated branches
--------------------------

Every lead came within 0.08 ns of its plan at global route. Setup at slow
was -1.029 ns (TNS -15.31) on the register file read, from
u_spi/bus_addr[10] into u_regs/register_data[7]:

::

   3.22 ^ u_core/u_spi/bus_addr[10]$_DFFE_PN0P_/CLK
   4.22 ^ .../bus_addr[10]$_DFFE_PN0P_/Q   (0.38 pF, fanout 8)
   5.29 v u_core/u_regs/_1911_/Y (sg13g2_inv_8, 0.33 pF)
  12.10 v u_core/u_regs/register_data[7]$_DFFE_PN0P_/D
  11.46   register_data clock, 0.44 ns ahead of bus_addr's
  -1.03   slack

Two causes. The tree brought the register_data registers in 0.44 ns ahead
of bus_addr. And the resizer at global route stopped on scan_out[0], which
the flow's SDC times at the core clock although only the shift mode's
40 ns applies to it, and left the register read unrepaired.

Fix: a useful-skew tap of four buffer stages (about 0.45 ns) on the
register_data registers' clocks, whose own launch paths go to the SPI
shift register under a max delay that ignores clock latency; and the scan
ports out of the setup view in every repair session (the modes' SDC are
unchanged).

Trial 2: skew tap and scan ports out of repair
----------------------------------------------

============================ =================== ==================
item                         trial 1             trial 2
============================ =================== ==================
func setup, slow             -1.029 (TNS -15.31) -0.435 (TNS -2.32)
shift setup, slow            +1.203              -0.274 (TNS -3.68)
hold, slow / fast            -0.137 / -0.083     -0.052 / -0.148
leads within 0.2 ns          12 of 12            12 of 12
standard cells (GR)          not reported        1,089,709 um2
============================ =================== ==================

The register read left the list of worst paths. What remains:

- u_ref_0's read into u_corr/u_load/ref_word_data[54], -0.435 ns, and
  u_ref_2's, -0.327 ns. Their plans (0.176 and 0.133 ns) are what the tree
  reaches, below the 0.366 and 0.426 ns that the read asks for, so the
  read is left to repair.
- u_regs/mem_spi_owner into u_trk's memory enable, -0.325 ns. u_trk's lead
  of 0.83 ns is inside its window as the tree stage read it, but the
  enable's fanout tree came out 1.3 ns slower at global route.
- rst_n into the registers' reset pins in shift mode, -0.274 ns: the tree
  stage's hold repair put a 0.71 ns delay cell at the root of the reset
  fanout tree, which global routing then made critical.

Fix for the next run: hold repair keeps 0.3 ns of setup at the tree stage
and 0.2 ns at global route, and a second skew tap of four stages goes on
u_corr/u_load/ref_word_data, which captures the reference reads and whose
own launch paths have over 1 ns to spare.

The lead table of trial 2 at global route:

========== =============== ============== ============== ===============
memory     window (ns)     plan slow/fast lead slow/fast read, write
========== =============== ============== ============== ===============
u_ref_0    0.366 to 0.176  0.176 / 0.028  0.004 / -0.045 -0.435, 0.987
u_ref_1    0.391 to 0.546  0.468 / 0.185  0.443 / 0.180  0.987, 1.379
u_ref_2    0.426 to 0.133  0.133 / -0.010 0.081 / -0.006 -0.327, 1.217
u_ref_3    0.372 to 0.505  0.438 / 0.160  0.442 / 0.178  0.959, 1.432
u_spec_0   0.142 to 1.124  0.633 / 0.275  0.639 / 0.262  2.335, 3.260
u_spec_1   0.075 to 1.188  0.632 / 0.297  0.689 / 0.282  2.701, 3.453
u_tbuf_0   0.515 to 0.349  0.349 / 0.137  0.396 / 0.160  0.936, 4.263
u_tbuf_1   0.165 to 0.579  0.372 / 0.170  0.368 / 0.165  0.879, 4.313
u_tbuf_2   0.470 to 0.319  0.319 / 0.097  0.265 / 0.103  0.769, 4.426
u_tbuf_3   0.606 to 0.499  0.499 / 0.200  0.515 / 0.236  1.266, 4.210
u_trk      0.696 to 0.860  0.778 / 0.339  0.832 / 0.334  2.801, -0.325
u_twid     0.000 to 0.740  0.370 / 0.136  0.350 / 0.135  2.233, 1.207
========== =============== ============== ============== ===============

A window whose bounds cross takes its upper bound as the plan: for the
references and u_tbuf_0 that is what the tree can reach, and for u_tbuf_2
and u_tbuf_3 the hold bound with release 1.1's count of delay cells lies
above it.

Run 3: the staged flow with both taps
-------------------------------------

``make b-droute`` in build/b/flow, placement as above. The tree stage put
12 and 24 chains of four stages on register_data and ref_word_data; no
register lacked the launch slack for them.

========================= ================== ================================
item                      trial 2            run 3
========================= ================== ================================
func setup, slow          -0.435 (TNS -2.32) -0.417 (TNS -0.92)
shift setup, slow         -0.274 (TNS -3.68) +0.544
hold, slow / fast         -0.052 / -0.148    +0.061 / -0.033
leads within 0.2 ns       12 of 12           12 of 12 (worst -0.133, u_ref_1)
reads of u_ref_0, u_ref_2 -0.435, -0.327     +0.145, +0.139
u_trk's inputs            -0.325             +0.246
standard cells (GR)       1,089,709 um2      1,091,525 um2
========================= ================== ================================

The worst path is now the register file's write decode, from
u_spi/bus_addr[11] into u_regs/ref_men[1], -0.417 ns: seven buf_1 fanout
stages of about 0.45 ns each, which repair at global route did not size up,
and then u_result/phase into u_result/records, -0.07 ns. They are left to
the timing ECO's setup repair. The tree stage's hold repair still put three
delay cells of about 1 ns on the capture FIFO's read mux (read_bin into
rd_data, -1.17 ns at the tree stage), which repair at global route brought
back above 0.

Run 4: detailed route and the timing ECO
----------------------------------------

Run 3's tree and route stages were run again with the buffers' output nets
named apart from their cells: a SPEF node such as lead_1_repeat_1:31 read
as a pin of the cell lead_1_repeat_1 when the net had the cell's name, and
the branch nets lost their parasitics (STA-1652). Timing at global route
was run 3's. Detailed routing took 31.2 min with no marker and no antenna
violation left (two rounds of diodes, 291 and then 28 nets).

On the routed database, extracted one corner a session (``make b-leads
B_LEADS_DB=5_2_route``), all 12 leads are within 0.2 ns of their plan
(worst -0.109 ns, u_ref_1 at slow), but the memory paths lost what global
route had shown: u_ref_0's read -0.261 ns and its inputs -0.625 ns, u_ref_2's
read -0.314 ns, u_trk's inputs -0.129 ns.

The timing ECO (``make b-eco``, 8 threads) stopped at its antenna check:

=========================== ======== =============================================
step                        time     result
=========================== ======== =============================================
fixes, slow then both       2.4 min  setup -1.17 to -0.27 ns at slow: repair_design
                                     141 buffers, setup repair 3 buffers and 12
                                     cells sized up, stuck on u_ref_0's read into
                                     ref_word_data[54]; hold with both corners
                                     loaded: 7 delay cells, +0.04 ns (ports and
                                     the result clocks left out)
placement                   0.4 min  174 cells added, 29 resized, all on filler
                                     sites free of Metal2 (median 5.0 um from
                                     target, worst 210.3 um); no trunk net changed
routing, 355 nets           11.4 min scratch router 4,771 to 13 markers in 20 passes
splice                      0.1 min
router's check, pass 1      4.6 min  2 markers on ECO nets, each against a held net
clean-up, 4 nets            0.9 min  two held nets routed again (ref_din[127],
                                     u_regs/net9706)
router's check, pass 2      4.6 min  no marker on an ECO or clean-up net
antenna check               0.4 min  28 nets break the rule: the stage fails
=========================== ======== =============================================

Twenty-four minutes up to the antenna check, so the step times fit the 30
minutes, but the database is not usable: the routed database had no
antenna violation, and all 28 are nets that the ECO routed, long new buffer
nets among them. The ECO's setup repair does not reach +0.12 ns while
u_ref_0's read stays at -0.3 ns; the final check of every mode at every
corner did not run.

Fix: a diode step (flow/scripts/b/eco_diodes.tcl). With the fillers out and
every other cell fixed, repair_antennas puts its diodes in; eco_place.py
then moves them to sites free of Metal2, and only their nets are routed
again. Run by hand on run 4's ECO database, one round put 51 diodes on the
28 nets (median 1.0 um from where the repair put them) and routed the 28
nets in 1.7 minutes; the router's check found no marker on them, and the
antenna check one net still over the rule (6.9 minutes for the round and
both checks). The ECO now runs up to three such rounds before its router's
and antenna checks, which run once, at the end.

Run 5: the timing ECO with diodes
---------------------------------

``make b-eco`` again on run 4's routed database, with the diode rounds, at
8 threads while CI ran beside it:

=========================== ======== =============================================
step                        time     result
=========================== ======== =============================================
fixes, slow then both       2.4 min  as in run 4
placement                   0.4 min  174 cells added, 29 resized, 355 nets to route
routing, 355 nets           12.7 min
splice                      0.1 min
diodes, round 1             3.2 min  28 nets
diodes, round 2             1.7 min  1 net; then none over the rule
router's check, pass 1      4.6 min  3 markers on ECO nets
clean-up, 6 nets            1.2 min  three held nets among them (ref_din[127],
                                     ref_dout[74], u_regs/net9706)
router's check, pass 2      4.4 min  no marker on a routed net
antenna check               0.1 min  no net over the rule
=========================== ======== =============================================

30.9 minutes up to the final check, no trunk net among the 355 + 28 + 6
routed nets, and the routing and antennas clean. The final check of every
mode at every corner (flow/scripts/eco_final.py) failed on setup at slow:

::

   func      slow     setup   -0.922      -5.93  hold    0.046       0.00  setup missed
   func      fast     setup    5.108       0.00  hold    0.012       0.00
   shift     slow     setup    0.621       0.00  hold    0.046       0.00
   capture   slow     setup   -0.922      -5.93  hold    0.046       0.00  setup missed

The worst paths are u_regs/mem_spi_owner into u_trk's inputs (-0.922 ns),
u_spi/bus_addr[11] into u_regs/ref_men (-0.58 ns) and u_ref_2's read
(-0.28 ns). Hold is met in every mode at every corner (+0.012 ns at fast).
The memory-enable fanout from mem_spi_owner and the register write decode
are the two fanout trees of buf_1 stages that repair has not sized up at
any stage; they, and u_trk's lead of 0.83 ns, which takes time from its
inputs, are the causes to work on before the next run. The stage failed,
so no 1.2 database was finished.

The timing ECO on release 1.0's routed database
-----------------------------------------------

Before any 1.2 database was routed, the ECO's steps ran on release 1.0's
routed database (5_2_route.odb of the release 1.1 run), which needs far
more repair than 1.2 should:

- the slow session took setup from -1.64 to +0.02 ns with 98 buffers and
  25 resized cells, and the hold session added 8 delay cells;
- eco_place.py placed 168 cells on filler sites free of Metal2 (median
  4.8 um from their target, worst 197.7 um); two resized flops found no
  such site and kept their master, so flops are now held at their size;
- the scratch router took 15 minutes for 340 nets and ended with 25
  violations; the router's check on the spliced database found 4 markers
  on ECO nets, each against a held net. The splice stopped once on a wire
  end with an extension, ( x y extension ), which release 1.1's splice
  never met; the 1.2 copy reads it.
- A clean-up route of the 4 ECO nets alone kept 3 of the 4 markers, so a
  clean-up now routes both nets of a marker (a held clock net excepted).

A whole run of the ECO script (flow/scripts/b/eco.sh) on the same database
then went, at 6 threads:

========================== ======== ==========================================
step                       time     result
========================== ======== ==========================================
fixes (slow, then both)    3.4 min  setup and hold repaired
placement                  0.5 min  164 cells, median 4.6 um from target
routing, 293 nets          19.7 min scratch router's last pass: about 25 markers
splice                     0.1 min
router's check, pass 1     4.4 min  2 markers on ECO nets, against held nets
clean-up 1 (4 nets)        2.7 min
router's check, pass 2     4.7 min  1 marker (a short)
clean-up 2 (2 nets)        3.2 min
router's check, pass 3     4.7 min  0 markers on ECO or clean-up nets
antenna check              0.5 min  19 nets break the rule: the ECO stops
========================== ======== ==========================================

So on a database with this much to repair the method neither meets 30
minutes nor leaves the antennas clean: long rerouted nets need diodes, and
the ECO has no antenna repair. Release 1.0's database is far from what the
1.2 ECO should see, so these times are no measure of the 1.2 ECO.
