Release 2.1 with pin diodes and spaced rings
============================================

Release 2.1's first layout passed sign-off but broke two of the kit's rules
that sign-off does not check. Measured on its GDS with the metal and gates
inside the macros, four memory address inputs stood above the antenna limit
of 200: u_tbuf_1's B_ADDR[4] at 243 on Metal3, u_ref_1's A_BIST_ADDR[5] at
243 on Metal4, and u_spec_1's A_ADDR[7] and B_ADDR[5] at 234 and 225 on
Metal3. The router's antenna check reads only the wiring outside a macro,
while a memory input's own wire takes up to 41% of the limit, and
repair_antennas leaves some of these nets even with a large margin. A new
route moves such faults to other nets. The kit's recommended rule TM2.bR
(5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um)
was broken between the two core rings, 10 um wide and 3 um apart on every
side, with markers reported at the middle of the south and north sides.

Fix
---

Every input of a memory or pad, and every gate that a memory or pad output
drives, now gets an antenna diode of its own beside it
(flow/scripts/pin_diodes.tcl). The diodes go in after the tree and its
repairs, before the last legal placement, just outside the macro's halo on
the side of its pin, at the core's edge nearest a pad pin, or on the gate's
own spot. Legalization pushes some of them away in crowded channels, so a
target left without a diode within 45 um (300 um for a pad) gets another, in
up to three rounds; a diode next to the capture column's fence may join its
group. The timing ECO repeats this for the pins and gates on the nets its
buffers create, and the finish stage stops if any target is left without
its diode.

The rings keep their 10 um width. The inner one now stands 2 um off the
core instead of 4, and the two are 5 um apart instead of 3, so the outer
ring and its widening toward the pads are unchanged (flow/scripts/pdn.tcl).

Two new GDS checks cover what sign-off does not (README, Own checks):
``make antenna-strict`` counts a diode or driver only from the metal layer
that joins it, with the macros' and pads' own metal and gates, and ``make
drc-recommended`` runs the kit's TopMetal2 table with TM2.bR measuring two
wide lines against each other.

Layout
------

``make r2-finish`` rebuilt release 2.1's copy from the floorplan on, at 8
threads in the working checkout. Placement gave the same timing as the
first layout's, since the rings lie outside the core (the two databases
were not compared). The tree stage placed 3,781 pin
diodes (2,886 at memory pins, 20 at pad pins and 875 at gates) in two
rounds, and every one of the 4,574 targets then had its diode within its
limit. The timing ECO added 377 more, for the memory inputs, pads and gates
behind its new hold and slew buffers, so the final database holds 4,158 pin
diodes and 868 diodes from repair_antennas, 27,358 um2 in all.

=========== ========= ========= ================ ================ ===========
stage       WNS (ns)  TNS (ns)  hold slow (ns)   hold fast (ns)   time (min)
=========== ========= ========= ================ ================ ===========
placement   -0.250    -0.65     -0.649           -0.263           2.7
tree        +0.050    0         +0.095           -0.147           1.7
groute      -1.011    -3.14     -0.070           -0.388           17.7
droute      not read  not read  not read         not read         33.7
ECO         +0.256    0         +0.103           +0.042           66.7
finish      not read  not read  not read         not read         7.9
=========== ========= ========= ================ ================ ===========

(func mode; placement with ideal clocks.) Global route needed more extra
iterations than the first layout's and took 17.7 minutes, and ended with
no overflow. Its worst path was a nand2_1 in the result port driving a 0.32
pF detour (slew 3.0 ns), the kind of net that the ECO's slow passes buffer.
The detailed route's repair_antennas found 269 nets over the router's limit
after the first route and 27 after the second, and added 795 diodes.

The timing ECO passed its final check in its first round:

================ ============================== ===================================================
pass             nets routed again              result
================ ============================== ===================================================
fast (hold)      326, and 457 trunks            248 pin diodes added
slow 1           330 (3 trunks), and 457 trunks repairs from the routed database; 69 pin diodes
slow 2           101, and 460 trunks            its check: 12 nets over slew or load from slow 1's
                                                routing, setup -0.472 ns; repaired; 60 pin diodes
slow 3           none                           clean: setup +0.256 ns, hold +0.103 ns at slow
final check      none                           clean in every mode at every corner
================ ============================== ===================================================

The ECO's final check (ns; TNS 0 everywhere):

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.256 / +3.479 / +5.155 +0.103 / +0.067 / +0.042
bist     +0.256 / +3.479 / +5.155 +0.103 / +0.067 / +0.042
shift    +0.715 / +3.992 / +5.839 +0.103 / +0.067 / +0.042
capture  +0.256 / +3.479 / +5.155 +0.103 / +0.067 / +0.042
======== ======================== ========================

Sign-off and the own checks
---------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` made the views and ran
``signoff run signoff/hopeite-r21.toml -j 12 --record`` with the own checks
beside it, from 16:25 to 18:00 UTC, DRC taking 75 of its minutes:
**SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels, faults and
record do not apply (the record was written: the rows named hopeite-r21 in
runs/signoff.csv). ``make em`` passed last. Every own check passed but
``make antenna-strict``, so ``make signoff`` ended in an error.

================ ========================================== ==========================
check            second layout                              first layout
================ ========================================== ==========================
slack            setup +0.256 ns at slow (+0.714 in shift),  +0.214 (+2.279), +0.043
                 hold +0.042 ns at fast, TNS 0
size             54,846 cells, buffers and ties aside        54,846
utilization      52.8% (cells 1,176,820 um2)                52.3% (1,154,236 um2)
equiv, rtl       7,911 / 7,899 / 3,436; 8,353 of 8,450       same
power, ir        102.5 mW, VDD 0.71%, VSS 0.60%              102.5 mW, 0.72%
capture          290.9 mW, VDD 1.46%                         290.6 mW, 1.47%
BIST, shift      148.0 mW, 1.00%; 64.1 mW, 0.32%             147.6, 1.00%; 64.0, 0.32%
drc, lvs         863 rules and density, no marker; 29 of 29  same
EM (make em)     854,629 items, worst 0.604 (Metal1 VSS,     854,374, worst 0.573
                 capture)
pin diodes       4,494 targets served                       not checked
TM2.bR           no marker                                  2 markers (ring gap)
antenna-strict   1 net over 200 (200.9)                     4 memory inputs, 225 to 243
================ ========================================== ==========================

The first layout's TM2.bR and antenna figures are those measured on its
GDS outside this project's checks, as the table at the top of this page
gives; neither of the new checks ran on it, since its database was not
rebuilt.

``make antenna-strict`` (39 minutes at 4 threads beside the sign-off) lists
one net:

.. code-block:: text

   2 marked shapes:
     (2366.635, 2121.800) um: Ant.b_Metal4 to Ant.b_TopMetal2, metal ratio 200.9
     (2366.895, 2123.400) um: Ant.b_Metal4 to Ant.b_TopMetal2, metal ratio 200.9
   result: fail, 8 markers in Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

The two gates are one input of the scan flop
u_core/u_corr/g_lane[0].u_lane/spectrum[8] (its SCD and D pins stand 0.13
um apart there), with 158.1 of the ratio on Metal3 and 38.5 on Metal4. Its
driver joins the net only above Metal4, and the router's check_antennas
did not report it. The same reading of the detailed route's GDS, before the
ECO, found two more nets, at 231.4 (a nand2 input, Metal3) and 205.8 (a
u_ref_2 address input, Metal2); the ECO's reroute cleared both. A fix would
put a diode beside this input, route it again, and read the GDS once more;
that was not done.

``make r2-reports`` on the sign-off's database: the result port's output
hold at fast is +0.095 ns (res_data[4]) and +0.066 ns (res_valid), against
+0.100 and +0.301 ns on the first layout, and EM in each mode alone reaches
0.531 of the bar in operation, 0.545 in BIST, 0.131 in shift and 0.604 in
capture, all on Metal1 VSS. ``make r2-handoff`` was not run on this layout.

``make drc-recommended``: TM2.a, TM2.b and TM2.bR, no marker. ``make
pin-diodes``: 3,436 memory inputs, 20 pad inputs and 1,038 gates, each with
a diode within its limit (farthest 44.9 um, 294.4 um and 39.0 um).
``make test-pin-diodes`` and ``make test-drc-checks`` rejected every planted
fault.
