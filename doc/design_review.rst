Design review record
====================

The plan was reviewed against the requirements before design work started,
and a second reading of the plan followed. Each row gives the failing case
that the review showed, its severity, the fix now in the specification (or
the reason for none) and the test or run that covers it. A test marked
planned is not yet in the bench or the flow.

First review
------------

===== ============================================== ======== ======================================================== ==========================================
id    failing case                                   severity fix                                                      covered by
===== ============================================== ======== ======================================================== ==========================================
DR-1  a segment shifted by 8 lags gives c[0] = 50.3   serious  correlate mean-removed spectra against mean-removed      model self-check (shifts 0 to 12 lags);
      and c[8] = 48.0 on raw magnitudes, so the               references                                               bench run test=bigshift (at least 9 lags)
      argmax picks lag 0 and the window loses the
      peak
DR-2  after mean removal the peak follows sinc        serious   the vertex of a parabola through the peak and its        python3 tests/fit/speckle.py on random
      squared, and a parabola puts a shift of 0.25              neighbours (design plan, Peak and sub-lag fit). An       range profiles; bench runs test=fraction
      at 0.019                                                  inversion of the averaged sinc-squared shape read a      (with the sublag case)
                                                                single sweep's speckle asymmetry as up to 0.3 lag,
                                                                so the parabola's pull toward whole lags is accepted
DR-3  a 256-word octant of W2048 holds k = 0 to 255,  serious   store k = 1 to 256; W^0 bypasses the multiplier           model check of the transform against a
      but k = 256 (45 degrees) is needed and 1.0                                                                          floating-point FFT; every bench frame
      has no Q1.15 code
DR-4  re-centering on a peak that already holds the   serious   pointers net of drift, the current drift added when      model check; bench run test=drift
      drift adds the drift again: 5 lags of steady              the window is formed
      drift move the pointer 5, then 10
DR-5  a reset of the ADC domain alone clears the      serious   either reset holds both pointers and the capture         bench run test=resets
      write pointer while the read pointer stands               state, released ADC side first; the sweep is dropped
      at 5, and the core reads stale words                      and flagged
DR-6  BIST started during a sweep drops the engine's  serious   BIST only from idle, MEN low and clock stopped around    bench run test=bist
      writes and sends a wrong frame as valid                   BIST_EN changes, valid bits cleared, SPI refused
DR-7  scan_en held at one value in every mode leaves  serious   scan_en free in shift with a 10 ns input budget          signoff --early in every mode (CI)
      its net untimed
DR-8  halving bounds the magnitude only; a clipped    serious   saturate the butterfly outputs                           model check; bench run test=bigshift
      sweep reaches 1.25 of full scale by stage 3
DR-9  the pad ring sits 140 um inside the die and is  serious   die = core + 2 x 320 um + core ring; the floorplan       floorplan check in CI; placement run
      180 um deep, so a 2,650 um die leaves at most             script checks the core against the 1,816 um floor
      1,977 um of core
DR-10 the operand register has four sources and only  serious   every DOUT registered at the pins, selection a stage     placed timing run per macro group;
      0.50 ns are left; DIN and ADDR hold needs                 later; macro inputs get hold delay, counted before        cell count at first synthesis
      about 0.6 ns on about 950 inputs                          LANES is set
DR-11 capture is the likely peak, so a functional     serious   the capture case solved on its own current map           make capture-power (signoff power and ir on
                                                                                                                       the capture run); make em
      drop of 1.6% proves nothing about 2% at 1.25
      times the peak
DR-12 bit i of R0 and R1 lie 784.5 um apart, so a     minor     buffer at each reference DOUT                            placed timing report of the reference path
      mux input is more than 64 fF from its pin
DR-13 the result pads rise in 4.11 ns and fall in     minor     about 0.6 ns of delay on the nine data outputs           output hold in the routed timing run
      3.91 ns into 10 pF, so hold fails by 0.25 to
      0.45 ns
DR-14 ceil(16 / LANES) leaves lanes idle at 5, 7, 9   minor     stream a segment's 512 products over all lanes           model cycle formula; make fiber-cycles at
      or 10                                                                                                                every LANES from 4 to 10
===== ============================================== ======== ======================================================== ==========================================

Second reading
--------------

===== ============================================== ======== ======================================================== ==========================================
id    failing case                                   severity fix                                                      covered by
===== ============================================== ======== ======================================================== ==========================================
R2-1  a segment equal to its reference has a          serious vertex of the parabola through the peak and its           the model on random range profiles,
      symmetric peak; with both neighbours at 0.1             neighbours (design plan, Peak and sub-lag fit), so        python3 tests/fit/speckle.py (an unchanged
      of the peak the larger-neighbour fit reads              equal neighbours read exactly zero and an unchanged       fiber with noise and a new level within
      +0.24 or -0.24 lag, picked by noise                     fiber at a new level reads within 1/8 lag                 1/8 lag in at least 90% of segments);
                                                                                                                        bench run test=fraction (the sublag case)
R2-2  a sweep with 2,047 crossings never completes,   serious  capture ends at TIMEOUT ADC samples or at a second       bench run test=errors
      or takes its last sample from the next sweep,             trigger; the sweep is dropped and flagged, its pair
      and the sequence stops                                    released, and the scheduler moves to the next fiber
R2-3  a via stack that carries 55% of its limit in    serious   wire and via currents solved for the functional and     make em on both current maps
      the workload and 30% in capture is checked               the capture case, each held to 60% at 1.25 times;
      only in capture, and runs at 69% in service               shift and BIST currents reported
R2-4  a rising-edge scan flop directly ahead of a     serious   no falling-edge flip-flop in the design; the stitching   scan_edges rule of make check-layout
      falling-edge one loses its captured value at              script places any falling-edge flop at the scan-in end
      the first shift edge                                      of its chain
===== ============================================== ======== ======================================================== ==========================================

Release 1.1 review
------------------

The release 1.1 plan (a frame check byte, made as an ECO on the release 1.0
database) was read against the requirements and the released specification
in one round.

===== ============================================== ======== ======================================================== ==========================================
id    failing case                                   severity fix                                                      covered by
===== ============================================== ======== ======================================================== ==========================================
DR-15 eight check flops put into the nearest chain   serious  the flops go into chain 2, the one that passes the       scan_chains rule of make check-layout;
      make the chains differ by 7 to 9 flops, and             result port, and single flops move where two chains meet make scan-chains and make scan-flush on
      the chain description still compares with the           (2 to 3, 2 to 1, 1 to 0); the ECO writes its own chain   the ECO database, from the ECO's chain
      placement log's lengths                                 lines                                                    lines
DR-16 the old comparator gates go dead, and a filler serious  the ECO writes every cell it removes, takes fillers out  sign-off's frozen check on the ECO
      removal over the whole die fails the frozen             only under its new cells, and the frozen table's except  database; make eco-check compares the
      placement on the first removed cell                     lists exactly those cells                                removed cells with the two layouts
DR-17 the router cannot hold the trunks in the       serious  route the changed nets in a scratch session from the DEF runs, ECO trial; make eco-check (only nets
      database, so routing only the changed nets              with every other net special and Metal4 on top, then     whose pins changed are rerouted, time);
      fails, and two release-style passes miss 30             write their wiring into the patched database             frozen layers and clock tree; trunk_rule
      minutes                                                                                                          of make check-layout
DR-18 a new ID value changes register_data[0] and    serious  the ID keeps 0x484F0001; bit 4 of frame byte 1 marks a   bench frame checks; the ECO's final check
      [1] on the register read, which holds the               frame with the check byte                                and sign-off's slack in every mode and
      worst setup path (+0.016 ns at slow)                                                                             corner
DR-19 eight new sinks on one leaf buffer break the   serious  each new flop joins the nearest leaf net with fewer than sign-off's electrical and clocks checks;
      kit's fanout limit of 8                                 eight sinks; a leaf buffer is added only where none has  trunk_rule of make check-layout
                                                              room (none was needed)
DR-20 hold delay put ahead of feed_data leaves the   minor    no such delay; the nets from res_data to the pads stay   make eco-check (result data nets
      output hold unchanged, because the port's hold          untouched                                                untouched); port budgets in make reports
      is timed from res_data on res_clk                                                                                at both corners
===== ============================================== ======== ======================================================== ==========================================

Release 1.2 review
------------------

The release 1.2 plan (a base-layer revision with spare cells, shared tie
cells, a clock lead for each memory and setup margin) was read in one round
against the requirements, the release 1.1 records and the flow's stage
scripts.

===== ============================================== ======== ======================================================== ==========================================
id    failing case                                   severity fix                                                      covered by
===== ============================================== ======== ======================================================== ==========================================
DR-21 a spare flop made before stitching joins a     serious  spares are made after stitching, named spare_*, and      make b-check-floorplan and b-check-layout
      chain with its clock tied; one made after               written to a spare map; the scan checks leave out        (spare rules); make b-scan-chains and
      leaves about 90 scan flops on no chain, and             exactly the mapped spares and confirm each spare flop is b-scan-flush with the map;
      every scan check compares chain length with             tied and on no chain                                     tests/check_spares_rejects.sh plants a
      the count of scan flops                                                                                          stitched spare and an unmapped flop
DR-22 the tree builder ignores pin latency and the   serious  each memory gate gets a branch of its own, hung one      make b-leads on the final database (fails
      gate placement missed its single target by up           level above its planned lead, and is trimmed with buffer beyond 0.2 ns); sign-off's slack on the
      to 0.354 ns, so a 0.2 ns tolerance fails                stages after global route; the lead is measured at slow  memory paths
                                                              and fast on the final extracted database
DR-23 taking the leads to what the read needs puts   serious  the window's lower bound counts hold at the inputs,      hold at fast on memory inputs; hold cells
      about 8,400 um2 of delay cells on 514 memory            allowing no more short inputs than release 1.1 had delay by memory against flow/b/memory_holds.tsv;
      inputs and breaks the 1.12 mm2 budget                   cells on; area by kind at the tree stage and on the      area by kind at the tree stage and make
                                                              final database                                           b-area
DR-24 the held-wire method routes a timing ECO of    serious  repair reaches its margin at global route; the ECO puts  the timing ECO's log (markers, nets, time
      four passes in over 30 minutes, and fails on            new and resized cells only on filler sites free of       by step); eco_place.py fails on a trunk
      arbitrary filler sites (194 Metal2 shorts)              Metal2, routes setup and hold fixes in one round, and    net among the changed nets
                                                              checks routing and antennas once at the end
DR-25 editing the shared stage scripts reruns        serious  release 1.2 has its own stage rules (flow/b.mk) and      make stage-digests in CI against the
      release 1.0 and 1.1 with new code, and the 1.0          scripts (flow/scripts/b); the 1.0 and 1.1 stage inputs   release 1.1 run's table
      database loses the md5 sums that 1.1 starts             stay as released
      from
===== ============================================== ======== ======================================================== ==========================================

Status of the covering tests
----------------------------

All twelve bench runs pass on the RTL and on the synthesized and final
netlists (``signoff``, bench and gatesim), so the findings that a bench run
covers (DR-1, DR-2, DR-4, DR-5, DR-6, DR-8, R2-1 and R2-2) hold on the design
as built. The model's self-checks cover DR-1 to DR-4, DR-8 and DR-14 and pass
(``make model``). DR-7 and DR-9 are held by ``signoff --early`` and the
floorplan check in CI, and DR-9 by the layout check on the final database.
``make fiber-cycles`` measures 10,190 core cycles a fiber at every LANES
from 4 to 10 (DR-14). R2-4 holds: the layout check finds no falling-edge scan
flop.

Status after the fifth run (runs, fifth run: electrical, clock and fill
repairs, and the widened VDD ring):

- DR-10 and DR-12 hold: every macro input meets hold at every corner, and
  the reference read meets setup at the slow corner (the worst setup
  endpoint of the chip is at +0.040 ns); it missed by 1.03 ns in the first
  run.
- DR-13 holds: every output meets hold at the fast corner (the worst hold
  of the chip is +0.038 ns).
- DR-11 holds for IR: the capture case drops 1.488% on VDD and 1.198% on
  VSS at 289.7 mW against 1.6% (``make capture-power``); the fourth run
  read 1.618% before the VDD ring was widened.
- R2-3 and the EM half of DR-11 hold: ``make em`` on the fifth run's
  database with the ring drawn as one rectangle a side finds every supply
  wire and via within 60% of the DC limit at 1.25 times the current (worst
  0.762 of the bar, a Metal1 VSS rail in the capture case); on the run's
  own database the check failed on 103 ring connections that lay on no
  single shape.

Status after the seventh run (runs, seventh run: channels, memory clocks
and the ECO's own check):

- DR-10 and DR-12 hold: every macro input meets hold at every corner (the
  least is +0.018 ns at fast, ref_din into u_ref_3), and the reference read
  meets setup at the slow corner with +0.182 ns (u_ref_0 into the loader's
  ref_word_data), its worst path. At global route every memory was clocked
  ahead of the registers that capture its read data, the reference banks by
  0.171 to 0.298 ns. In the sixth run the read missed by 0.067 ns.
- DR-13 holds, with 38 ps: every output meets hold at the fast corner
  (res_data[7] the worst).
- DR-11 holds for IR: capture drops 1.41% on VDD and 1.14% on VSS at
  273.2 mW against 1.6% (``make capture-power``).
- R2-3 and the EM half of DR-11 hold: ``make reports`` finds all 850,508
  supply wires and vias within 60% of the DC limit at 1.25 times the
  current in each of the four modes on its own (worst 0.831 of the bar, in
  capture).
- R2-4 holds: no falling-edge scan flop (``make check-layout``).

Status after the eighth run (runs, eighth run: the release run that stopped
in its ECO, and the capture column before it):

- DR-10 and DR-12: at global route every memory was clocked at least
  0.368 ns ahead of the registers that capture its read data, the reference
  banks by 0.399 to 0.850 ns, with the memory lead now 0.55 ns. The run
  stopped in its ECO. Its database, finished by hand as a trial, met
  setup in every mode at every corner (+0.240 ns at slow, at the result
  buffer's records; no reference read among the 35 worst paths that its
  report lists) and hold at every macro input (+0.025 ns at fast, ref_din
  into u_ref_1), but it is no
  sign-off, so the seventh run's figures above stay the latest signed ones.
- R2-4 holds on the trial's database: no falling-edge scan flop.

Status after the rehearsal of the back half (runs, rehearsal at commit
3bf612d, and fill spacing):

- DR-10 and DR-12: the rehearsal redid the ECO and everything after it on
  the eighth run's routed database, with the ECO now ending on every mode
  at every sign-off corner. Sign-off met setup in every mode at every
  corner (+0.016 ns at slow, on the register file's read from
  u_spi/bus_addr[10]); the worst read from a memory is u_ref_0 into the
  loader's ref_word_data[21] at +0.318 ns, and the worst path into a memory
  input u_ref_2's A_DIN[28] at +0.288 ns. Hold at the macro inputs is met
  (+0.031 ns at fast, ref_din[203] into u_ref_3's A_DIN[11]). The memory
  clock lead is the eighth run's: at global route every memory leads its
  capture registers by at least 0.368 ns, the reference banks by 0.399,
  0.695, 0.850 and 0.696 ns. The rehearsal is no sign-off (its record of
  figures was not renewed), so the seventh run's figures above stay the
  latest signed ones until the release run.
- R2-4 holds on the rehearsal's database: no falling-edge scan flop
  (``make check-layout``).

Status after the release run (runs, release run: release 1.0, at commit
5787aa4):

- The release run is signed off: one ``make signoff`` from a clean checkout
  in an empty build folder gave SIGNOFF PASS, and ``signoff run
  --release`` on its database gave SIGNOFF PASS. Its final database is bit
  for bit the rehearsal's, so the figures of the rehearsal above are now
  signed ones.
- DR-10 and DR-12 hold: setup is met in every mode at every corner
  (+0.016 ns at slow, on the register file's read from
  u_spi/bus_addr[10]); the worst read from a memory is u_ref_0 into the
  loader's ref_word_data[21] at +0.318 ns, and the worst path into a memory
  input u_ref_2's A_DIN[28] at +0.288 ns. Hold at the macro inputs is met
  (+0.031 ns at fast, ref_din[203] into u_ref_3's A_DIN[11]). At global
  route every memory leads its capture registers by at least 0.368 ns, the
  reference banks by 0.399, 0.695, 0.850 and 0.696 ns.
- DR-13 holds, with 43 ps: every output meets hold at the fast corner
  (res_valid the worst, res_data[7] at +0.054 ns; ``make reports``).
- DR-11 holds for IR: capture drops 1.45% on VDD and 1.18% on VSS at
  283.4 mW against 1.6% (``make capture-power``).
- R2-3 and the EM half of DR-11 hold: ``make em`` (operation and capture
  together) passes on all 850,602 supply wires and vias, and ``make
  reports`` finds each of the four modes on its own within 60% of the DC
  limit at 1.25 times the current (worst 0.764 of the bar, in capture).
- R2-4 holds: no falling-edge scan flop (``make check-layout``).
- DR-7 holds on the release run: scan_en is timed in shift against its
  10 ns input budget (+22.045 ns of setup at slow, ``make reports``).
  DR-9 holds: the layout check finds the 83 pads on their edges in the
  planned order, and sign-off's goals check the die at 2,993.76 um square.

Status after the release 1.1 rehearsals (runs, ECO trial, and rehearsal of
release 1.1):

- DR-15 holds on the third rehearsal's database: the chains are 4 x 1,961
  (``make check-layout``), and ``make scan-chains`` and ``make
  scan-flush`` read the ECO's chain lines and flush 256 bits through each
  chain with no mismatch.
- DR-16 holds: sign-off's frozen check passes its ten points with only the
  158 removed gates and the eight new sinks excepted, and ``make eco-check``
  finds the removed cells and nets equal to the ECO's lists.
- DR-17 holds: the ECO routed 394 nets whose pins changed, with every other
  net held, in 11.1 minutes in all; every trunk keeps its wiring and rule,
  and Metal5 to TopMetal2 are unchanged. Two rehearsals failed first, on
  held patches the scratch router did not see and on via landings left
  without their pins, and both causes are mended. The goal on rerouted
  nets failed in the third rehearsal only because sign-off also counts the
  158 removed nets; the goal now counts them, and a run of frozen and goals
  on the same database is in the rehearsal's record.
- DR-18 holds: the ID keeps 0x484F0001, every bench run checks bit 4 of
  byte 1 and the check byte of every frame, and setup at slow stays at
  +0.016 ns on the register read.
- DR-19 holds: each new flop went onto a leaf with room, no leaf buffer was
  added, and sign-off's electrical (fanout at most 8) and clocks checks
  pass.
- DR-20 holds: ``make eco-check`` finds the 24 nets from res_data to the
  pads untouched; the port budgets of ``make eco-reports`` are in the
  rehearsal's record.

Status after the release run of release 1.1 (runs, release run: release
1.1, at commit 96dfa4d), which rebuilt release 1.0's database with its md5
sums and made on it an ECO bit for bit that of the third rehearsal:

- DR-15 holds: the chains are 4 x 1,961 (``make check-layout``), the eight
  check flops are in chain 2, and ``make scan-chains`` and ``make
  scan-flush`` read the ECO's chain lines and flush 256 bits through each
  chain of the ECO's final netlist with no mismatch.
- DR-16 holds: sign-off's frozen check passes its ten points with only the
  158 removed gates and the eight new sinks excepted, and ``make eco-check``
  finds the removed cells (539, 381 of them fillers) and the removed nets
  (158) equal to the ECO's lists.
- DR-17 holds: the ECO routed the 394 nets whose pins changed with every
  other net held, in 10.3 minutes in all; no trunk net was routed, every
  trunk keeps its rule (``make check-layout``: 456 trunk nets), Metal5 to
  TopMetal2 are unchanged, and sign-off's goal nets_rerouted reads 556
  against 556 (394 routed, 4 patched, 158 removed).
- DR-18 holds: the ID keeps 0x484F0001, every bench run checks bit 4 of
  byte 1 and the check byte of every frame (17 of 17 runs, 24 of 24
  gate-level runs), and setup at slow stays at +0.016 ns on the register
  read.
- DR-19 holds: each new flop went onto a leaf with room, no leaf buffer was
  added, and sign-off's electrical (fanout at most 8) and clocks checks
  pass.
- DR-20 holds: ``make eco-check`` finds the 24 nets from res_data to the
  pads untouched, and ``make eco-reports`` reads the result port's output
  hold at fast as release 1.0's, +0.043 ns (res_valid).

Status after the release 1.2 trials to global route (runs, release 1.2
trials to global route), with no 1.2 database routed in detail yet:

- DR-21 holds on the placed database: ``make b-check-floorplan`` passes
  with 95 mapped groups (1,235 spares) left out of the chains of 4 x 1,961,
  every spare flop tied and on no chain, and ``make b-test-check-floorplan``
  rejects the planted stitched spare, the unmapped flop off every chain, a
  spare off its place and a macro one site off. The scan flush and the
  layout check on a final 1.2 database have not run yet.
- DR-22 holds at global route: 12 of 12 leads within 0.133 ns of their
  plan at slow and fast (``make b-leads B_LEADS_DB=5_1_grt``, run 3). The
  table on the final extracted database has not run yet.
- DR-23 is open: the windows of u_tbuf_2 and u_tbuf_3 cross, with the hold
  bound at release 1.1's count of delay cells above the setup bound; the
  tree stage's hold repair put 484 delay cells in (release 1.1: 607 on the
  final database). Area by kind: 1,079,592 um2 at the tree stage and
  1,091,525 um2 at global route, without spares, fill and decap.
- DR-24 is open: the timing ECO's steps ran on release 1.0's routed
  database (fixes, placement on filler sites free of Metal2, one routing
  round, the router's check, a clean-up route), where markers against held
  nets remained after two clean-up routes; it has not run on a 1.2
  database.
- DR-25 holds: ``make stage-digests`` finds the 17 stages and 307 inputs of
  releases 1.0 and 1.1 unchanged against the release 1.1 run's table, and
  the table's stages match 15 of the release run's stamps (the other two
  were rerun by the hand-off or not built in that run).

Status after run 4 of release 1.2 (runs, release 1.2 trials to global
route, run 4), which went through detailed routing into the timing ECO:

- DR-22 holds on the routed, extracted database: 12 of 12 leads within
  0.2 ns of their plan at slow and fast (worst -0.109 ns, u_ref_1), by
  ``make b-leads B_LEADS_DB=5_2_route``.
- DR-24 is open: the ECO kept every new and resized cell on filler sites
  free of Metal2, routed only its 355 nets with one clean-up of 4 nets (two
  of them held), changed no trunk net, and reached a clean router's check
  in 24 minutes, but 28 of its nets broke the antenna rule and the stage
  stopped before its final check.

Status after run 5 of release 1.2 (runs, release 1.2 trials to global
route, run 5), the timing ECO with diodes on run 4's routed database:

- DR-24 is open: the ECO kept its cells on filler sites free of Metal2,
  routed its 355 nets, put diodes on 28 of them in two rounds and routed 6
  in one clean-up (three held nets among them), changed no trunk net, and
  left the routing and antennas clean after 30.9 minutes; its final check
  then failed on setup at slow (-0.922 ns, u_regs/mem_spi_owner into
  u_trk's inputs), so no 1.2 database was finished.

Status after release 2.0's sign-off (runs, release 2.0: the first layout
of the mended design), release 1.0's flow on release 2.0's copy:

- The twelve bench runs and the 24 gate-level runs pass, with the commands
  run in place of the clipped and sublag runs, which now run inside
  test=bigshift and test=fraction. R2-1 and DR-2 hold by the fit on random
  speckle (``make r2-model``) and the sublag case.
- DR-10 and DR-12 hold: every macro input meets hold at every corner (the
  worst hold of the chip, +0.101 ns at fast, is an input of u_tbuf_3), and
  setup at slow is met by +0.258 ns.
- DR-13 holds: the result port's output hold at fast is +0.115 ns
  (res_data[4]) and +0.334 ns (res_valid).
- DR-11 holds: the capture case drops 1.54% on VDD at 295.2 mW against
  1.6%, and ``make em`` finds every supply wire and via within the bar
  (worst 0.689, a Metal1 VDD rail in capture).
- DR-21 to DR-25 belong to release 1.2, which is on hold and was not run.

Status after release 2.1's sign-off (runs, release 2.1: the layout of the
restart mend), release 1.0's flow on release 2.1's copy:

- The twelve bench runs and the 24 gate-level runs pass; the commands run
  now also restarts a measuring capture with RUN and REFCAP and a reference
  capture with RUN alone. R2-1 and DR-2 hold as in release 2.0 (``make
  r2-model``, the sublag case).
- DR-10 and DR-12 hold: every macro input meets hold at every corner, and
  setup at slow is met by +0.214 ns (u_ref_0's read into the loader). The
  worst hold of the chip, +0.043 ns at fast, is inside the transform engine.
- DR-13 holds: the result port's output hold at fast is +0.100 ns
  (res_data[6]) in the sign-off's slack check.
- DR-11 holds: the capture case drops 1.47% on VDD at 290.6 mW against
  1.6%, and ``make em`` finds every supply wire and via within the bar
  (worst 0.573, a Metal1 VSS rail in capture).
- DR-21 to DR-25 belong to release 1.2, which is on hold and was not run.

Status after the sign-off of release 2.1's second layout (runs, release 2.1
with pin diodes and spaced rings), the same design with antenna diodes at
the memory and pad pins and the core rings 5 um apart:

- The twelve bench runs and the 24 gate-level runs on the new final netlist
  pass, and the equivalence and coverage figures match the first layout's.
- DR-10 and DR-12 hold: every macro input meets hold at every corner, and
  setup at slow is met by +0.256 ns (inside the loader). The worst hold of
  the chip, +0.042 ns at fast, is an input of u_tbuf_3 (B_DIN[0]).
- DR-13 holds: the result port's output hold at fast is +0.066 ns
  (res_valid) and +0.095 ns (res_data[4]) (``make r2-reports``).
- DR-11 holds: the capture case drops 1.46% on VDD at 290.9 mW against
  1.6%, and ``make em`` finds every supply wire and via within the bar
  (worst 0.604, a Metal1 VSS rail in capture).
- DR-21 to DR-25 belong to release 1.2, which is on hold and was not run.
