ECO trial: routing with every other wire held
==============================================

Release 1.1 adds a frame check byte to the result port as an ECO on the
signed-off release 1.0 database. The release's own timing ECO could not hold
the clock trunks in the database (held trunk wires lost segments, and trunks
made special there crashed the router), so each of its passes routed all
463 trunk nets again. For release 1.1 we route only the nets whose pins
changed, in a scratch session read from the DEF, with every other net made
special and its wiring turned into special wires, and Metal4 as the top
routing layer (flow/scripts/eco_route.py). All runs on this page were made
on the release database, with the md5 sums of the release run
(6_final.odb b2fa6d439fd1b0567d43861bce765a51, 6_final.def
32263404bc15bd1ebb5e2f0617af4914, 6_final.v
34a23f48f9f250871640985505c2d691).

The method on the release database
----------------------------------

Before the ECO logic existed, the D nets of the 19 result port registers
that the change touches were torn up and routed again with everything else
held. The run took 3 min 20 s at 8 threads:

==================================== ===========
step                                 time (s)
==================================== ===========
read the DEF                         3.6
72,336 nets held, 918,256 shapes     6.1
global route                         0.9
detailed route, 64 passes            184.4
write and splice                     3.8
==================================== ===========

The spliced DEF differs from the release DEF in the 19 nets' routing lines
alone (166 lines), and no held net lost a shape. The router kept two Metal2
spacing markers from its second pass to its last, each between a rerouted
D net and a held neighbour at a flip-flop's pin, for example::

    violation type: Metal Spacing
      srcs: net:u_core/net14258 net:u_core/u_result/_0430_
      bbox = (2055.0800, 1880.6600) - (2055.2600, 1880.8600) on Layer Metal2

The release routing of the same two nets, with the same geometry nearby,
passed the kit's DRC, so we took these as the router's view of a special
wire's end and went on (see the clip check below).

Placing the new cells
---------------------

The ECO copies 244 cone cells and 8 check flops in, removes 158 dead gates
and routes 394 nets (third rehearsal). The new cells go on filler sites near their pins, and
that choice decided whether the nets could be routed with the rest held,
because the release routing runs Metal2 freely over fillers and a held wire
cannot step aside for a pin via:

============================================ ========= ============================ ===========
placement rule                               median    router markers, pass by pass  result
                                             distance
============================================ ========= ============================ ===========
any filler site                              7.7 um    962, 687, 711, 332, 283, 273 stopped after
                                                       (194 Metal2 shorts)          7 passes
one free Metal2 track over each pin          8.6 um    724, 425, 404, 86, 52, ...,  stopped after
                                                       34 (22 shorts, 12 spacing)   15 passes
no Metal2 over the cell                      15.5 um   823, 315, 316, 26, 9, 7,     kept
                                                       then 7 to pass 20
============================================ ========= ============================ ===========

The seven markers left were Metal2 spacing, each between a rerouted
net and a held one at an existing cell's pin, like the two of the trial.

A clip check of the seven places
--------------------------------

We clipped a 16 um square round each of the seven markers and one
untouched square (1,500, 1,500 um) out of the ECO's GDS and ran the kit's
DRC deck on them (back end of line, flat). It found no marker within 2 um of
any of the seven places; every Metal2 marker that it gave lies on a clip's
edge, where the clip cuts shapes, as in the untouched square. This is a
probe, not a sign-off; sign-off's DRC of the whole GDS decides.

The first rehearsal
-------------------

The first rehearsal of release 1.1 (ECO, finish, views and sign-off on the
release database) showed three faults that the scratch router could not
see:

- Sign-off's router check found 21 Metal2 spacing markers and 3 Metal3
  shorts, each between a rerouted net and a held one, and LVS found the
  same 3 shorts, for example::

      u_core/u_result/records[1][23] [u_core/u_result/_8058_/B (1999.20, 1816.29)]
        with u_core/u_result/eco_01195 [u_core/u_result/eco_05143/X (2011.68, 1804.95)]

  The held nets had lost their patches: the wire iterator that turned their
  wiring into special wires leaves out the router's RECT patches (106,863
  in the release DEF), and a new route ran over one of them. The patches
  now come from the DEF.
- Frozen Metal5 failed on six nets. Rerouting drift[4] and drift[6], which
  run on Metal5 to the old byte mux, removed their Via4 vias, as did
  rerouting four nets that had only lost pins of removed gates and
  removing one dead gate's net. Nets that only lose pins of removed gates
  then kept their wiring (the second rehearsal shows why that was not
  enough), a dead gate whose net reaches Metal5 stays (1), and each drift
  bit is read by an inverter placed on the site of the gate it fed, with
  its input pin over that gate's Via1 landing, and a second inverter near
  the new loads.
- Electrical failed on three copied nets with ten loads, as the patched
  synthesis wrote them. Those nets now get a buffer each (3).

The router's check of the spliced database (flow/scripts/eco_drc.py, the
router's own design-rule checker over the box of the routed nets, counting
markers between a routed net and another) found the same 24 markers on the
first rehearsal's database as sign-off did, and none on the new one. The
scratch router still reports five spacing markers of its own at the end of
its passes, which the check on the real wiring does not find. Antennas are
checked too (none).

Reading the result back
-----------------------

The first ECO database was read back from the spliced DEF. Its final check
read hold at -0.107 ns at slow and setup at +1.375 ns, on memory inputs that
the ECO never touched. The release database read back from its own DEF gave
the same figures: a database made from DEF has lost the netlist's hierarchy,
and the timer matched none of the extracted names of 1,000 pins. So the
ECO's database is now the patched database with the routed nets' wiring
written into it from the scratch DEF (flow/scripts/eco_splice.py: in the third rehearsal
394 nets, 4,171 wires, 3,771 vias, 692 patches). In the third rehearsal its
final check matches the release at slow, since no path of the change comes
near the worst ones:

======== ======================== ========================
mode     setup slow / typ / fast  hold slow / typ / fast
======== ======================== ========================
func     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
bist     +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
shift    +1.243 / +4.220 / +5.854 +0.122 / +0.076 / +0.032
capture  +0.016 / +3.514 / +5.352 +0.122 / +0.076 / +0.032
======== ======================== ========================

The whole ECO stage, from the release database to this check, took
11.1 min at 8 threads in the third rehearsal: 0.6 min for the logic,
placement and scan, 5.9 for routing (the router's 20 passes went from 751
markers to 7), 0.1 for the splice, 2.6 for the router's check and the
antenna check, and 2.0 for the final check.
