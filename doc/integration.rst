Hopeite-OFDR integration and test notes
=======================================

Hopeite-OFDR is a bare die of 2,993.76 um by 2,993.76 um in IHP SG13G2 with
83 bond pads on a single ring. The core runs at 1.2 V and the pads at 3.3 V.
The board supplies three clocks (core_clk, adc_clk, spi_sclk) and gets one
back (res_clk), and everything the chip does is set up and read over SPI.
This note collects what a board designer and a test engineer need. Ports,
registers and the result frame are specified in the interface document
(Hopeite-OFDR interface specification), which this note does not repeat.

This note describes release 1.0, the release run (runs, release run:
release 1.0): the flow from a clean checkout of commit 5787aa4 in an
empty build folder, with no stage run by hand, signed off by that run's
``make signoff`` and by ``signoff run --release`` on its database. Every
figure below comes from that run and from ``make reports`` and ``make
handoff`` on its database. Where a figure comes from somewhere else, that
is said next to it. Release 1.1 changes only the result frame; the next
section gives what differs in it.

Release 1.1
-----------

Release 1.1 (runs, release run: release 1.1) is release 1.0's database
with one ECO: every result frame gets a CRC-8 check byte as byte 132, and
bit 4 of byte 1 marks the 133-byte frame (interface specification, Result
frame). The ECO moved no cell and changed no pad, no pin, no clock tree net
and nothing on Metal5, TopMetal1 or TopMetal2, so the supplies, pads, clocks,
resets, board timing, BIST and the process monitor square below hold for
both releases. These figures differ, all from the release 1.1 run, its
``make eco-reports`` and its ``make eco-handoff``:

- Power and IR drop (signoff power and ir at the typical corner): operation
  104.0 mW with 0.72% of drop on VDD and 0.62% on VSS, memory BIST
  147.8 mW, 1.03% and 0.85%, scan shift 62.0 mW, 0.32% and 0.26%,
  at-speed capture 281.1 mW, 1.45% and 1.18%.
- Timing: setup +0.016 ns at slow (the register file's read, as before),
  shift +1.243 ns; hold +0.032 ns at fast (ref_din[203] into u_ref_3's
  A_DIN[11]); the result port's output hold +0.043 ns at fast (res_valid),
  since the ECO left the nets from res_data to the pads untouched.
- Scan: four chains of 1,961 flops each, 7,844 flip-flops in all. The
  eight check flops u_core/u_result/crc[7:0] sit in chain 2, and eight
  single flops moved between neighbouring chains where two chains meet. The
  first and last flop of each chain are those of the table in section Test
  modes. The
  check flops are on core_clk directly and take the datapath reset
  (u_core/dp_rst_n), which follows rst_n in test mode. ``make scan-flush``
  shifted 256 bits through each chain of the ECO's final netlist with no
  mismatch.
- Hand-off views: ``make eco-handoff`` collects the same eighteen files and
  manifest from the ECO's final database into build/eco/flow/handoff, with
  the same names. Its scan-chain description has the four lengths of 1,961
  and the eight new flop records.

Supplies
--------

======= ======= ======================= ===== =================================================
rail    nominal sign-off corners         pads  pad names
======= ======= ======================= ===== =================================================
VDD     1.2 V   1.08 V, 1.20 V, 1.32 V  6     vdd_w0, vdd_s0, vdd_s1, vdd_n0, vdd_n1, vdd_e0
VSS     0 V                             6     vss_w0, vss_s0, vss_s1, vss_n0, vss_n1, vss_e0
IOVDD   3.3 V   3.0 V, 3.3 V, 3.6 V     5     iovdd_w0, iovdd_s0, iovdd_n0, iovdd_e0, iovdd_e1
IOVSS   0 V                             5     iovss_w0, iovss_s0, iovss_n0, iovss_e0, iovss_e1
======= ======= ======================= ===== =================================================

The pad instance is ``u_pad_<name>``, and the edge letter is part of the
name. VDD and VSS feed a core ring on TopMetal1 and TopMetal2. The IR
figures below assume that all six VDD and all six VSS pads are bonded.

Core power and static IR drop of the release run (signoff power and ir at the
typical corner, each mode on its own bench run; the bar is 1.6% for each
case):

========================= ========= ============ ============
case                      power     VDD drop     VSS drop
========================= ========= ============ ============
operation (workload run)  103.9 mW  0.72%        0.62%
memory BIST               147.8 mW  1.02%        0.85%
scan shift at 25 MHz      61.4 mW   0.32%        0.26%
at-speed capture          283.4 mW  1.45%        1.18%
========================= ========= ============ ============

The figures cover the core alone. The pads' own current was left out, and
IOVDD and IOVSS were not analysed. At-speed capture is the peak, which at
1.2 V is about 236 mA on VDD.

Pad ring and bond pads
----------------------

The kit's I/O cells (80 um by 180 um) stand 140 um to 320 um inside the die
edge, with corner cells and pad fillers between them. Each I/O cell carries a
70 um by 70 um bond pad on TopMetal2, whose centre is 105 um from the die
edge. The seal ring runs 32.2 um to 36.4 um inside the die edge. Pads are
numbered counterclockwise from the north end of the west edge, and their
bond pads are evenly pitched along each edge. The centres below are in die
coordinates with the origin at the southwest corner, first read from the
sixth run's final database; the release run's hand-off pad table
(hopeite_chip_pads.tsv) gives the same centres.

===== ====== ===================== ===================================================================
pads  edge   bond-pad centres (um) pads in order of their numbers
===== ====== ===================== ===================================================================
1-21  west   x 105, y 2,590 down   rst_n, vdd_w0, core_clk, vss_w0, adc_clk, iovdd_w0,
             to 390, every 110     adc_main[13..7], iovss_w0, adc_main[6..0]
22-41 south  y 105, x 395 up to    adc_aux[0..6], iovdd_s0, adc_aux[7..13], iovss_s0, vdd_s0, vss_s0,
             2,580, every 115      vdd_s1, vss_s1
42-62 east   x 2,888, y 390 up to  res_data[0..3], iovdd_e0, iovss_e0, res_data[4..7], res_valid,
             2,590, every 110      res_clk, vdd_e0, vss_e0, spi_sclk, spi_cs_n, spi_mosi, spi_miso,
                                   iovdd_e1, iovss_e1, irq
63-83 north  y 2,888, x 2,590 down vss_n1, vdd_n1, scan_out[3..0], iovss_n0, iovdd_n0, scan_in[3..0],
             to 390, every 110     scan_en, test_mode, vss_n0, vdd_n0, sw_sel[2..0], sw_en, sweep_trig
===== ====== ===================== ===================================================================

For example, core_clk is pad 3, with its bond pad centred at (105, 2,370) um,
and spi_sclk is pad 56 at (2,888, 1,930) um. The hand-off folder lists every
pad with its number, cell and bond-pad centre (section Hand-off views).

Inputs use sg13g2_IOPadIn. The switch, interrupt and scan outputs
(sw_sel, sw_en, irq, scan_out) use sg13g2_IOPadOut16mA, and the result port
and spi_miso use sg13g2_IOPadOut30mA. The pad cells' Liberty limits their
load to 0.7 pF to 2.6 pF, below the 10 pF board load of the interface
specification. The timing was computed with 10 pF, which lies within the
cells' delay tables, so a board load above 10 pF is not covered.

Clocks
------

========= ===== ================================ ========== ==============================================
clock     pad   source                           frequency  notes
========= ===== ================================ ========== ==============================================
core_clk  west  board oscillator                 115.2 MHz  8.68 ns in operation and at-speed capture,
                                                            40 ns (25 MHz) in scan shift
adc_clk   west  the ADC, forwarded with its data 57.6 MHz   no phase relation to core_clk is assumed
spi_sclk  east  SPI master                       to 20 MHz  runs only while spi_cs_n is low
res_clk   east  output, core_clk divided by 2    57.6 MHz   forwarded with res_data and res_valid
========= ===== ================================ ========== ==============================================

There is no PLL. core_clk, adc_clk and spi_sclk are treated as mutually
asynchronous, and every crossing goes through a synchronizer or a Gray-coded
FIFO (design plan, section Clocks). In test mode (test_mode = 1) three kit
clock muxes replace adc_clk, spi_sclk and the result clock by core_clk, so
that every flip-flop of the chip runs on core_clk. res_clk then carries
core_clk itself.

Besides the rise of rst_n (section Resets), adc_clk must run while a capture
is armed or under way and during the command resets. At other times it may
stop.

Resets
------

rst_n is the only reset pin. It asserts asynchronously and must be held low
for at least 70 ns (four ADC cycles). It is released through a synchronizer
in each clock domain, so core_clk and adc_clk must be running when rst_n
rises. The first SPI frame may start 200 ns after rst_n rises. While
rst_n is low, sw_en, res_valid, irq, spi_miso, res_data and sw_sel are 0 and
res_clk is low. ``make reset-x`` found no output at X or Z from reset on, on
the release run's final netlist and on the RTL.

The two command resets (CTRL.DP_RESET and CTRL.ADC_RESET) are self-timed.
The SPI logic is reset while spi_cs_n is high, which must last at least
200 ns between frames. Lengths and effects of each reset are in the
interface specification, section Resets.

Board timing
------------

Budgets are given at the pads. The constraint column names the commands
that hold them in the functional and BIST modes (flow/sdc/func.sdc and
bist.sdc, which source mission.tcl and async.tcl). flow/sdc/electrical.tcl
adds 0.26 ns of setup and 0.05 ns of hold uncertainty and a 5% derate in
every mode. Slack is the release run's worst at
any of the slow, typical and fast corners (``make reports``, whose port budgets agree with sign-off; the switch row from sign-off's own reports).

=============== =========================================== ============================= ================= ================
interface       requirement at the pads                     constraint                    setup slack       hold slack
=============== =========================================== ============================= ================= ================
ADC             adc_main and adc_aux change 1.5 ns to       set_input_delay -max 8.0      +7.573 ns         +0.613 ns
                8.0 ns after the rising edge of adc_clk;    -min 1.5 against adc_clk      (adc_aux[6],      (adc_aux[9],
                the chip samples on the next rising edge                                  slow)             slow)
result port     res_data and res_valid change on the        set_output_delay -max 7.8     +6.672 ns         +0.043 ns
                rising edge of res_clk; the receiver        -min 0.0 against res_clk,     (res_data[2],     (res_valid,
                samples them on the next rising edge with   a clock generated on the      slow)             fast)
                at most 7.8 ns setup and 0 ns hold          port
SPI inputs      spi_mosi and spi_cs_n change within 20 ns   set_input_delay -max 20.0     +26.806 ns        +0.149 ns
                after a rising edge of spi_sclk (mode 0)    -min 0.0 against spi_sclk     (spi_cs_n, slow)  (spi_cs_n, fast)
SPI output      spi_miso is launched on a rising edge of    set_output_delay -max 20.0    +21.544 ns        +2.363 ns
                spi_sclk and sampled by the master on the   -min 0.0 against spi_sclk     (slow)            (fast)
                next rising edge
switch, irq     sw_sel, sw_en and irq are levels, read long set_max_delay 8.68 to the     +2.246 ns         not checked
                after they change                           ports, no hold check          (sw_sel[2], slow)
sweep_trig      asynchronous, high for at least 17.4 ns     set_max_delay 8.68, no hold   not a budget      not checked
                (two core_clk periods) and low as long
                before each rising edge
=============== =========================================== ============================= ================= ================

The result port has little hold margin at the fast corner, so res_clk must
not reach the receiver later than res_data and res_valid. Route the ten
signals as one matched group. The SPI reply is one edge later than in the
usual mode 0 (interface specification, section SPI), so a standard master
must sample spi_miso on the following rising edge. Outputs are timed into
10 pF.

Test modes
----------

=========== ========= ========= =================== ============================================
mode        test_mode scan_en   core_clk            constraints
=========== ========= ========= =================== ============================================
operation   0         0         8.68 ns             flow/sdc/func.sdc
memory BIST 0         0         8.68 ns             flow/sdc/bist.sdc (the same as operation)
scan shift  1         1         40 ns (25 MHz)      flow/sdc/shift.sdc
capture     1         0         8.68 ns, one pulse  flow/sdc/capture.sdc
=========== ========= ========= =================== ============================================

test_mode is static and must be 0 in operation. In test mode every
flip-flop is clocked by core_clk through the clock muxes, and the
asynchronous resets come straight from rst_n, bypassing the synchronizers.
The tester holds rst_n high through shift and capture, and leaves test mode
with test_mode at 0 followed by an rst_n pulse.

While shifting, the tester changes scan_in and scan_en 0 ns to 10 ns after
a rising edge of core_clk at the pins, and reads scan_out 10 ns before the
next one. In the release run shift met setup with +1.243 ns at the slow
corner and hold with +0.031 ns at the fast corner. Capture uses one core_clk
period of 8.68 ns with scan_en low and met setup with +0.016 ns (slow) on
the register file's read, as operation did. The other inputs are held steady by the tester between shift and capture, and are
bounded to one core period with no hold check.

The four chains were stitched after placement, balanced and ordered by
location (a serpentine over 50 um bands from south to north), so chain 0
covers the south of the core and chain 3 the north. None inverts, none
needs a lockup latch, and there is no falling-edge flip-flop. Chain n runs
from scan_in[n] to scan_out[n]. The lengths and the first and last flops
are from the scan-chain description of the release run's final netlist
(below), and ``make scan-flush`` shifted 256 bits through each chain of
that netlist with no mismatch:

===== ====== ======================================== ========================================
chain flops  first flop, after scan_in                last flop, before scan_out
===== ====== ======================================== ========================================
0     1,959  u_core/u_capture/aux_port[9]             u_core/u_capture/u_divider/tag[0][5]
1     1,959  u_core/u_capture/u_divider/tag[0][8]     u_core/u_result/records[11][23]
2     1,959  u_core/u_spec_1/b_dout[31]               u_core/u_corr/u_load/queue[12][2]
3     1,959  u_core/u_corr/u_load/queue[13][2]        u_core/u_corr/reference_ring[11][13]
===== ====== ======================================== ========================================

That is all 7,836 flip-flops of the chip. Flop names are given without the
suffix that synthesis appends (``$_DFF_P_`` and the like). The full order
of each chain, with those suffixes, is in the scan-chain description below.

The twelve SRAM macros are not on the chains and have no bypass, so the
registers at their DOUT pins capture whatever the macros read. A test
program must model the macros or mask those registers. No test patterns or
fault coverage figure have been produced.

Scan-chain description
~~~~~~~~~~~~~~~~~~~~~~

The hand-off file hopeite_chip_scan_chains.tsv describes the chains for the
test program. ``make scan-chains`` writes it from the final netlist
(6_final.v) with tests/gate/scan_chains.py, which walks each chain from its
scan_out pad back to its scan_in pad through buffers, delay cells and
inverters. The script also follows the clock and the reset of every chain
flop back to the pads, with test_mode, scan_en and rst_n at their shift and
capture values and every other input and register unknown. It writes no
file if a flop is then not clocked by core_clk or not out of reset, so the
held values in the file are all that the chains need.

Fields are separated by tabs. Lines that begin with ``#`` are comments, and
the first field of every other line names the record. A comment line with
the field names comes before the first record of each kind.

============ ==================================================================
record       fields
============ ==================================================================
format       format name (hopeite-scan-chains) and version (1)
design       top module
netlist      file name and sha256 of the netlist it was written from
clock        shift clock port, active edge, off state, shift period and
             capture period in ns
hold         port, value in shift, value in capture
chain        chain number, scan-in port, scan-out port, length, 1 if the
             chain inverts
clock_mux    instance, cell, select pin, its value in shift and in capture,
             number of chain flops behind the mux
clock_gate   instance, cell, test enable pin, its value in shift and in
             capture, number of chain flops behind the gate
reset        reset net (``tie`` for flops whose reset is tied high), driving
             cell, its value in shift and in capture, number of chain flops
flop         chain, position, instance, cell, output pin on the chain,
             inversion from scan-in, inversion to scan-out, active edge,
             clock mux in operation (``-`` for none), reset net
============ ==================================================================

The header of the release run's file reads as follows, with the tabs shown as
spaces::

    clock   core_clk    rise        0           40.0    8.68
    hold    test_mode   1           1
    hold    scan_en     1           0
    hold    rst_n       1           1
    chain   0           scan_in[0]  scan_out[0] 1959    0

Positions count from 0 at the flop next to scan_in up to length - 1 at
the flop next to scan_out. When a chain of length L is loaded with L
shifts, the bit shifted in on shift n (counting from 0) ends at position
L - 1 - n, so the last bit in lands at position 0. On unload, position L - 1 is at scan_out
before the first shift edge and position p appears after L - 1 - p edges.
A flop holds the scan_in bit inverted when its inversion from scan-in is 1,
and scan_out shows the flop's value inverted when its inversion to scan-out
is 1. For example, the line::

    flop  0  0  u_core/u_capture/aux_port[9]$_DFF_P_  sg13g2_sdfrbpq_1  Q  0  0  rise  u_core/u_clocks/u_adc_mux/u_cell  tie

says that this register is the first flop of chain 0, takes scan_in[0]
uninverted, leaves the chain through Q, and is on adc_clk in operation and
on core_clk in test mode. Its reset is tied high.

In test mode the three clock muxes pass core_clk, so every chain flop
shifts on the rising edge of core_clk. In the release run 7,471 flops are on
core_clk directly and 365 come through the muxes (261 through the ADC mux,
93 through the SPI mux and 11 through the result-clock mux). The twelve
memory clock gates (sg13g2_slgcp_1) have their test enable on test_mode and
are open in test mode. They clock only the SRAM macros, which are not on the
chains. Of the chain flops, 6,056 have their reset tied high. The other
1,780 take a reset that follows rst_n in test mode, through the bypass of
each domain's synchronizer, of the two self-timed resets and of the SPI
chip-select reset (design plan, section Resets). They are all released while
rst_n is 1, and spi_cs_n plays no part. No chain inverts, every flop leaves
its chain through Q, and no flop shifts on a falling edge.

The scan flush reads the file as well. It compares the file with the
netlist record by record and fails on any difference, and the bench takes
its lengths, inversions, shift period and held values from the file. On the
release run's final netlist the file (7,884 lines) agreed with the netlist
and 256 bits went through each chain with no mismatch. The release run's
hand-off folder contains it.

Memory BIST
-----------

BIST is a mission-mode function, run with test_mode at 0 and core_clk at
8.68 ns. The sequencer ``u_core/u_bist`` runs March C- on all twelve macros
at once through the macros' own BIST ports, over 512 addresses, first
through port A (A_BIST_*) and then through port B (B_BIST_*). The
single-port macros are marched again in the second pass, and the 256-word
macros ignore the upper half of the addresses. The march takes 10,240
cycles, ten operations an address in each pass.

A test program runs it over SPI:

1. Check that STATUS (0x0002) reads IDLE.
2. Write 0x00000004 to CTRL (0x0001), which sets BIST_START.
3. Poll STATUS until BIST_DONE (bit 2) is set. STATUS then reads
   0x0000000D for a pass (IDLE, BIST_DONE and BIST_PASS).
4. Read BIST_FAIL (0x0012), which has one bit per failing macro. With
   IRQ_EN.BIST set, irq rises when BIST ends as well.
5. Load the twiddles again (and the references, or capture new ones).
   BIST overwrites those memories and clears TWID_VALID, REF_VALID and
   TRK_VALID, so RUN is refused until then.

A BIST_START while the chip is not idle is refused and sets
ERRORS.BIST_REFUSED. The register fields are in the interface
specification, section Memory BIST.

=========== ================== =================================
BIST_FAIL   instance           macro
=========== ================== =================================
bits 3:0    u_tbuf_0 to 3      RM_IHPSG13_2P_512x32_c2_bm_bist
bit 4       u_twid             RM_IHPSG13_1P_256x32_c2_bm_bist
bits 6:5    u_spec_0, u_spec_1 RM_IHPSG13_2P_256x32_c2_bm_bist
bits 10:7   u_ref_0 to 3       RM_IHPSG13_1P_512x64_c2_bm_bist
bit 11      u_trk              RM_IHPSG13_1P_256x64_c2_bm_bist
=========== ================== =================================

On the release run's final netlist the bench's BIST run (``signoff``,
gatesim, run test=bist, zero delay with the kit's memory models) passed, from three random starts and from all ones.
It starts BIST by that SPI write, reads STATUS 0x0000000D, BIST_FAIL 0 and
IRQ_STATUS.BIST over SPI, and sees irq rise. From the BIST_START write to
the STATUS read that showed BIST_DONE it counted at most 10,717 core cycles
(93.0 us) in the fifth run, polling included. The capture run repeats BIST
after scan shifting, over memories left with scan data.

A separate bench run, test=bistfail (``signoff``, extra bench on the RTL),
holds one output bit of one macro at a time stuck, at 0 or at 1, on port A
or B, all twelve macros in turn. Each BIST run must end with BIST_DONE set
and BIST_PASS clear, BIST_FAIL holding that macro's bit alone, and
IRQ_STATUS.BIST set; the last one runs with IRQ_EN.BIST clear and checks
that irq stays low. The run forces the macros' DOUT pins from inside the
macro cells, so it stays out of the main bench. It passes on the RTL
(release run's sign-off; at ``--release`` an extra bench does not count
towards coverage and mutants, and was left out there).

Process monitor square
----------------------

The northeast corner of the core is kept for the process monitor. In the
sixth run's final database it spans from (2,347.20, 2,344.10) um to
(2,630.88, 2,630.88) um, die coordinates, which is 283.68 um by 286.78 um
with its north and east edges on the core boundary. The floorplan script
derives it from one eighth of the core side (283.5 um), rounded outward to
the site grid on the west and to a row boundary on the south. Its blockages
start 0.5 um above that boundary, so that the Metal1 rail of the row below
stays whole.

The list below is from the sixth run's final database. The floorplan
script gives the same square in every later run; in the release run the
layout check again found no cell and no signal net in it. Its grid and
fill were not measured again.

- There is no standard cell and no row. A placement blockage covers the
  square, and the rows end at its west edge.
- There is no signal wire or via, and no Metal1 supply rail. Routing
  obstructions cover Metal1 to Metal5, and ``make check-layout`` found no
  signal net in the square.
- The core grid crosses it on TopMetal1 and TopMetal2, with four VDD and
  three VSS straps of 4 um on each layer and the TopVia2 cuts between them.
- The GDS is filled there as everywhere else, on Activ and GatPoly and on
  Metal1 to TopMetal2 (33% to 73% of the square on each layer).

No pad and no signal are reserved for the monitor, and the fill in its
footprint must be removed when it is placed.

Hand-off views
--------------

``make handoff`` copies the views of the final database into
build/flow/handoff/ and writes a manifest. It builds ``make views`` first,
which runs one corner and one mode a session, and it refuses a GDS that the
last sign-off did not read or on which LVS did not pass. It also refuses a
scan-chain description whose netlist checksum is not that of 6_final.v.

================================== ==========================================================
file                               content
================================== ==========================================================
hopeite_chip.gds                   sealed and filled layout, the one that DRC and LVS read
hopeite_chip_lvs.v                 LVS netlist: every instance with its supply pins
hopeite_chip.v                     netlist without supply pins
hopeite_chip_pg.v                  netlist with supply pins
hopeite_chip.lef                   abstract LEF
hopeite_chip_{slow,typical,fast}   timing model of the functional mode at each corner
.lib
hopeite_chip_{slow,typical,fast}   parasitics at the max, nominal and min RC corner
.spef
hopeite_chip_{func,bist,shift,     constraints of each mode
capture}.sdc
hopeite_chip_pads.tsv              pad number, edge, position, I/O cell, net and bond-pad
                                   centre, read from the final database
hopeite_chip_pads_check.txt        that order compared with the design plan and the
                                   interface specification
hopeite_chip_scan_chains.tsv       scan-chain description of the final netlist (section
                                   Scan-chain description)
manifest.txt                       generated list of the files with their size, checksum,
                                   source run, stage log time and commit
================================== ==========================================================

The hand-off folder of release 1.0 was collected from the release run's
final database after its sign-off by ``make handoff``, with nothing
rebuilt. Its manifest names the checkout at 5787aa4, with runs/signoff.csv
changed by sign-off's record of its figures (the one file that it lists as
not committed). The pad check
found all 83 pads on the edges, and in the numbers, that the design plan
and the interface specification give. Neither document gives the order
along an edge, so that order is checked only against the flow's own pad
list, by ``make check-layout``.

Known limits and open items
---------------------------

Releases 1.0 and 1.1 are signed off and the pending list is empty. These
limits stand for both:

- Setup at the slow corner is met by 16 ps, on the register file's read
  from the SPI bus address; the chip has little setup margin at 8.68 ns
  at 1.08 V and 125 C.
- The result port's hold margin at the fast corner is 43 ps (res_valid),
  so res_clk must not reach the receiver later than the data.
- The reference memories are clocked ahead of the loader's registers, so
  their inputs have the least hold margin of the chip, 31 ps at the fast
  corner (ref_din[203] into u_ref_3's A_DIN[11]).
- Antenna rules were not checked on the bond pads and the output pads,
  whose LEF gives no gate area. IOVDD and IOVSS were not analysed.
- Sign-off's gate-level runs of the final netlist are zero delay, and the
  scan flush adds only a clock-to-output delay to the flops, so timing rests
  on static analysis alone.
- There are no scan test patterns yet, and the process monitor has no pad.
