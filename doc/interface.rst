Hopeite-OFDR interface specification
====================================

This document gives everything that is seen at the chip's ports and
registers, fully enough to verify the chip from outside. The number formats
and the processing behind the results are in the design plan (Hopeite-OFDR
design plan, section Number formats).

Ports
-----

============== ===== ==== ================ =====================================================
port           dir   edge clock            function
============== ===== ==== ================ =====================================================
core_clk       in    W    (clock)          core clock, 115.2 MHz
rst_n          in    W    async            chip reset, active low
adc_clk        in    W    (clock)          ADC clock, 57.6 MHz, forwarded with the data
adc_main[13:0] in    W    adc_clk rise     main interferometer channel, two's complement
adc_aux[13:0]  in    S    adc_clk rise     auxiliary interferometer channel, two's complement
sw_sel[2:0]    out   N    core_clk         optical switch position (fiber number)
sw_en          out   N    core_clk         optical switch enable
sweep_trig     in    N    async            start of a laser sweep, rising edge
scan_in[3:0]   in    N    core_clk         scan chain inputs (test mode)
scan_out[3:0]  out   N    core_clk         scan chain outputs (test mode)
scan_en        in    N    core_clk         scan shift enable (test mode)
test_mode      in    N    static           test mode, 0 in operation
res_data[7:0]  out   E    res_clk rise     result byte
res_valid      out   E    res_clk rise     result byte valid
res_clk        out   E    (clock)          result clock, 57.6 MHz, core_clk divided by 2
spi_sclk       in    E    (clock)          SPI clock, up to 20 MHz
spi_cs_n       in    E    spi_sclk         SPI chip select, active low
spi_mosi       in    E    spi_sclk rise    SPI data in
spi_miso       out   E    spi_sclk rise    SPI data out
irq            out   E    core_clk         interrupt, active high, level
============== ===== ==== ================ =====================================================

ADC data is sampled on the rising edge of adc_clk and may change 1.5 ns to
8.0 ns after it at the pads. Outputs drive 10 pF. The result port changes on
the rising edge of res_clk and is sampled by the receiver on the next rising
edge (output delay 7.8 ns, hold 0 ns at the pads).

sweep_trig is sampled by core_clk through a two-flop synchronizer, and no
register latches its edge. It must therefore stay high for at least two
core_clk periods (17.4 ns), and low as long before the next rising edge. A
shorter pulse can be missed, and the fiber then stays armed with no flag.

In test mode the tester runs core_clk at 25 MHz while shifting and at
115.2 MHz for the capture pulse. It changes scan_in and scan_en 0 ns to 10 ns
after a rising core_clk edge at the pins, and reads scan_out 10 ns before the
next edge.

Operation
---------

After reset the chip is idle with sw_en low. Software loads the twiddle table
and either loads references over SPI or sets CTRL.REFCAP, programs NFIBERS and
the other configuration registers, and sets CTRL.RUN.

With RUN set, the scheduler steps through fibers 0 to NFIBERS in turn and
starts again at 0. For each fiber it:

1. drives sw_sel with the fiber number and sw_en high, in the same cycle;
2. waits SETTLE core_clk cycles;
3. waits until a transform-buffer pair is free, then arms capture;
4. waits for a rising edge on sweep_trig (edges while not armed are ignored);
5. captures 2,048 crossings of the auxiliary channel, then hands the pair to
   the transform engine and moves on to the next fiber at step 1.

A rising edge of sweep_trig that reaches the pin more than SETTLE + 1
core_clk cycles after sw_sel changes is taken if a pair is free, and an
earlier one is ignored.

A sweep is dropped, and the scheduler moves on to the next fiber without a
retry, when its 2,048th crossing is not at an ADC sample n < TIMEOUT, with n
counted as in the design plan, section Capture (ERRORS.SWEEP_TIMEOUT), when a second trigger edge arrives during
capture (ERRORS.SWEEP_RETRIG), or when a datapath or ADC reset catches it
(ERRORS.SWEEP_RESET). A dropped sweep gives no frame, increments DROP_COUNT
and sets IRQ_STATUS.DROP. Its buffer pair is released at once.

Processing of fiber n overlaps capture of fiber n+1. Each processed sweep
gives one result frame. The sustained rate is one fiber per 10,240 core_clk
cycles or better, provided the sweeps come that fast.

A testbench can rely on two bounds. sw_sel changes to the next fiber within
26 core_clk cycles of the adc_clk edge that latches the sample which
completes or drops a sweep (about 23 as built). At LANES 4, with sweeps
ending at least 10,240 core_clk cycles apart, the last byte of a frame
leaves within 12,000 core_clk cycles of the end of its capture (about 11,500
as built).

Clearing RUN stops the sequence at the next fiber boundary: no capture is
armed after that, a capture that is armed but has seen no trigger is
disarmed (no drop is counted), a capture in progress completes, and every captured sweep
is processed and sent. STATUS.IDLE is set when all of that has finished and
the result FIFO is empty, and sw_en then goes low. RUN set again before
STATUS.IDLE is accepted. A capture still under way then goes on to the next
fiber, and otherwise the sequence starts again at fiber 0. Either way the
sequence starts as from idle, with REFCAP as the write leaves it: with
REFCAP set, the reference pass begins at that fiber; with REFCAP clear, no
reference pass goes on, even one that the stop interrupted. The capture
under way keeps the kind that it began with.

RUN is refused (it stays 0 and ERRORS.RUN_REFUSED is set) if TWID_VALID is
0, or if REFCAP is 0 and REF_VALID is 0 for any fiber from 0 to NFIBERS. It
is also refused while DP_RESET reads 1, and when it is written in the same
word as DP_RESET or as a BIST_START that is accepted. BIST then starts. A
write that sets RUN and REFCAP together starts a reference pass.

Reference sweeps
~~~~~~~~~~~~~~~~

When RUN is set with REFCAP set, the sequence begins with a reference pass:
each fiber's spectra are stored as its reference (design plan, section
Correlation) instead of being correlated. A fiber whose reference sweep is
dropped gets another at its next turn, and after the first round the pass
visits only the fibers still without a captured reference sweep. REFCAP
clears itself once every fiber from 0 to NFIBERS has had its reference
sweep captured in the pass, so no fiber is measured against a reference that
was never stored. The sequence then goes on with measuring passes from the
next fiber in turn. A reference sweep gives a frame with the REF flag set
and all records zero.

A fiber's REF_VALID is 0 from the start of its reference sweep in the
engine, before any of its reference is overwritten, until its 32nd reference
segment is written, which sets REF_VALID and clears TRK_VALID. A store cut
short by DP_RESET leaves REF_VALID at 0, and RUN without REFCAP is then
refused (RUN_REFUSED) until the reference is stored again.

Result frame
------------

Each processed sweep gives one frame of 133 bytes (release 1.1), sent one
byte per res_clk cycle with res_valid high, and res_valid low for at least
one cycle between frames. res_data is 0 while res_valid is low.

====== ========================================================
byte   content
====== ========================================================
0      0xA5
1      bit 4 CHECK (always 1), bit 3 REF, bits 2:0 fiber
2      frame sequence number, counting every frame mod 256
3      drift D of this sweep in whole lags, signed
4..131 32 records of 4 bytes, segment 0 first
132    check byte (see Check byte below)
====== ========================================================

====== ==========================================================
byte   record content
====== ==========================================================
0      filtered shift y, bits 15:8 (1/256 lag, signed)
1      filtered shift y, bits 7:0
2      window start p used in this sweep, signed
3      flags: bit 0 VALID, bit 1 EDGE, bit 2 WEAK, bit 3 BASE,
       bit 4 FIRST (first sweep after the reference)
====== ==========================================================

VALID is set in every record of a measuring frame; EDGE and WEAK say that
the position has no fraction (design plan, section Peak and sub-lag fit).
BASE marks the baseline segment, whose y is the drift, filtered like every
other shift. FIRST marks the first sweep after the fiber's reference was set,
where y equals the raw shift.

The frame sequence number and DROP_COUNT are cleared by rst_n and by the
datapath reset. A sweep that the datapath reset drops therefore sets
ERRORS.SWEEP_RESET and IRQ_STATUS.DROP but leaves DROP_COUNT at 0.

Check byte
~~~~~~~~~~

Byte 132 is a CRC-8 of bytes 0 to 131 with the polynomial x^8 + x^2 + x + 1
(0x07). The register starts at 0, each byte is taken most significant bit
first, and neither the input nor the result is reflected or inverted. The
check value of this CRC, over the ASCII string "123456789", is 0xF4. The CRC
starts again at byte 0 of every frame. A frame cut short by rst_n or the
datapath reset leaves nothing behind, so the next frame's check byte covers
that frame alone. A receiver can also run the CRC over all 133 bytes, which
gives 0 for a frame received without error.

As an example, the reference frame of fiber 0 with sequence number 0 is
0xA5, 0x18, 0x00, 0x00 and then 128 zero bytes. The CRC register reads 0x72
after byte 0, 0x11 after byte 1 and 0x42 after byte 3, and the zero records
take it to 0xC9, which is sent as byte 132.

Release 1.0 frames
~~~~~~~~~~~~~~~~~~

Release 1.0 sends 132 bytes a frame. Bit 4 of byte 1 is 0 and there is no
check byte, so res_valid falls after byte 131. Bytes 0 to 131 are otherwise
the same in both releases. The ID register reads 0x484F0001 in both, so a
receiver tells them apart by bit 4 of byte 1, which it has before the first
record, or by the frame length.

Interrupt
---------

irq is high while (IRQ_STATUS and IRQ_EN) is not zero. IRQ_STATUS bits are
set by hardware and cleared by writing 1. A hardware set in the same cycle as
a clearing write wins, so no event is lost. ERROR is set with every ERRORS
bit, the sweep errors included.

SPI
---

The SPI slave uses mode 0 (CPOL 0): spi_mosi is sampled on the rising edge of
spi_sclk. spi_miso is launched on the rising edge of spi_sclk and is sampled
by the master on the next rising edge, so the reply is one edge later than in
the usual mode 0. spi_sclk runs at up to 20 MHz and is high and low for at
least 25 ns each. spi_cs_n must fall at least 50 ns before the first rising
edge and rise at least 50 ns after the last falling edge, and stay high for
at least 200 ns between frames.

A frame is a command byte, a 16-bit word address (most significant bit
first) and then data words of 32 bits, most significant bit first. The
address increments after every word and wraps from 0xFFFF to 0x0000.
Rising edges are numbered from 0 after spi_cs_n falls.

========= ================================================================
command   frame
========= ================================================================
0x02      write: edges 0-7 command, 8-23 address, then words at 24 + 32 w;
          a word is written when its 32nd bit is in
0x03      read: edges 0-7 command, 8-23 address, edges 24-31 dummy; bit b
          (31 down to 0) of word w is sampled by the master at edge
          32 + 32 w + (31 - b), launched at the edge before
other     ignored until spi_cs_n rises; spi_miso stays 0
========= ================================================================

spi_miso is 0 while spi_cs_n is high, during command, address and dummy
bits, and during the data words of a write. A read fetches the next word of
a burst while the current one is shifted out, so a read burst that ends just
below a memory window fetches one word of the window, which counts as a
refused access while the chip is not idle. A partial word at the end of a frame is dropped. A read that the
core could not answer in time returns 0 (it cannot happen at 20 MHz).

Registers
---------

Addresses are SPI word addresses. Unlisted addresses read 0 and ignore
writes. Reset values apply after rst_n. The datapath reset does not change
registers, except that it clears RUN and REFCAP.

======= ============ ==== ============ =================================================
address name         type reset        fields
======= ============ ==== ============ =================================================
0x0000  ID           RO   0x484F0001   chip identifier
0x0001  CTRL         RW   0            bit 0 RUN, bit 1 REFCAP, bit 2 BIST_START,
                                       bit 3 DP_RESET, bit 4 ADC_RESET
0x0002  STATUS       RO   see below    bit 0 IDLE, bit 1 BIST_BUSY, bit 2 BIST_DONE,
                                       bit 3 BIST_PASS, bit 4 TWID_VALID,
                                       bit 5 CAPTURING, bit 6 DP_RST_BUSY,
                                       bit 7 ADC_RST_BUSY, bits 15:8 REF_VALID[7:0],
                                       bits 23:16 TRK_VALID[7:0],
                                       bits 26:24 the fiber on sw_sel
0x0003  ERRORS       W1C  0            bit 0 SWEEP_TIMEOUT, bit 1 SWEEP_RETRIG,
                                       bit 2 SWEEP_RESET, bit 3 MEM_REFUSED,
                                       bit 4 BIST_REFUSED, bit 5 CFG_REFUSED,
                                       bit 6 RUN_REFUSED
0x0004  IRQ_EN       RW   0            bit 0 FRAME, bit 1 DROP, bit 2 BIST, bit 3 ERROR
0x0005  IRQ_STATUS   W1C  0            bits as IRQ_EN
0x0008  NFIBERS      CFG  7            bits 2:0, number of fibers minus one
0x0009  SETTLE       CFG  1024         bits 15:0, core_clk cycles
0x000A  TIMEOUT      CFG  8192         bits 15:0, ADC samples from n = 0 (Operation)
0x000B  BASE_SEG     CFG  0            bits 4:0, the baseline segment
0x000C  SCALE        CFG  0xFFFF       bits 15:0, halving per stage (design plan)
0x000D  FILTER       CFG  0            bits 2:0, shift of the tracking filter
0x0010  FRAME_COUNT  RO   0            bits 15:0, frames sent, wraps from 65,535 to 0
0x0011  DROP_COUNT   RO   0            bits 15:0, sweeps dropped, wraps from 65,535
                                       to 0
0x0012  BIST_FAIL    RO   0            bits 11:0, one per macro (see below)
0x1000  TWIDDLE      MEM  none         256 words, word k-1 = {S[k], C[k]}
0x2000  REFERENCE    MEM  none         4 banks x 512 words x 2 halves
0x4000  TRACKER      MEM  none         256 words x 2 halves
======= ============ ==== ============ =================================================

Bits that are not listed read 0. STATUS reads 0x00000001 after rst_n (idle,
nothing valid). STATUS.CAPTURING is 1 from the trigger edge until the sweep
is captured or dropped, not while capture is armed.

CTRL
~~~~

RUN and REFCAP are ordinary bits with the rules of section Operation. While
RUN is 1, a write of 0 clears REFCAP but changes no pass under way, and
setting REFCAP is refused (CFG_REFUSED). Note that a write that clears RUN
also clears REFCAP unless it writes REFCAP as 1. BIST_START,
DP_RESET and ADC_RESET are commands: a write of 1 starts the action, and the
bit reads 1 until the action is over. Writing 0 to a command bit has no
effect.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

CFG registers can be written only while STATUS.IDLE is 1. A write at any
other time is ignored and sets ERRORS.CFG_REFUSED.

Memory windows
~~~~~~~~~~~~~~

The memory windows are open only while STATUS.IDLE is 1 and BIST is not
running. Any other access is refused: a write has no effect, a read returns
0, and ERRORS.MEM_REFUSED is set. So SPI never meets the datapath or BIST on
a memory.

* TWIDDLE: address 0x1000 + (k-1). Writing word k-1 = 255 (address 0x10FF)
  sets TWID_VALID.
* REFERENCE: address 0x2000 + 2 (512 bank + word) + half, with half 0 the
  bits 31:0 and half 1 the bits 63:32 of the 64-bit word. Fiber f uses bank
  f >> 1, words (f mod 2) 256 to (f mod 2) 256 + 255 (design plan, section
  Correlation). A write to half 0 is held; a write to half 1 writes the
  whole word with the held half 0. A read of either half reads the word.
  Writing half 1 of a fiber's last word ((f mod 2) 256 + 255) sets that
  fiber's REF_VALID and clears its TRK_VALID.
* TRACKER: address 0x4000 + 2 (32 f + g) + half, with the same half rules,
  in the format of the design plan, section Tracking and drift. REFERENCE
  and TRACKER share one held half 0. A TRACKER write leaves TRK_VALID
  unchanged.

Memory BIST
~~~~~~~~~~~

Writing CTRL.BIST_START while STATUS.IDLE is 1 starts March C- on all twelve
macros; BIST_BUSY is set until it ends, then BIST_DONE is set, BIST_PASS
gives the result, BIST_FAIL has a bit per failing macro and IRQ_STATUS.BIST
is set. Bits 3:0 of BIST_FAIL are the transform buffers 0 to 3, bit 4 the
twiddles, bits 6:5 the spectra banks, bits 10:7 the reference banks and bit
11 the tracker state. BIST overwrites the twiddles, references and tracker
state, so TWID_VALID, REF_VALID and TRK_VALID are cleared when it starts.
BIST_DONE, BIST_PASS and BIST_FAIL are cleared then as well. STATUS.IDLE
stays 1 while BIST runs, so CFG writes are taken then.

A BIST_START while STATUS.IDLE is 0, or while BIST runs, is refused: nothing
starts and ERRORS.BIST_REFUSED is set. Setting RUN while BIST runs is
refused (RUN_REFUSED).

Resets
------

=============== ================ ================================================ ===============================
reset           minimum length   clears                                           first cycle after release
=============== ================ ================================================ ===============================
rst_n           70 ns (4 ADC     every register of the chip; outputs go to their   SPI frames may start 200 ns
                cycles)          reset values at once, asynchronously              after rst_n rises
DP_RESET        self-timed,      capture on both sides, engine, correlator,        registers answer over SPI
                16 core cycles   tracker, scheduler sequence, result port, RUN,    throughout; a new RUN is
                + ADC release    REFCAP, FRAME_COUNT, DROP_COUNT                   accepted once DP_RESET reads 0
ADC_RESET       self-timed,      capture on both sides: ADC FIFO pointers and      the next armed capture works
                16 core cycles   ADC-side registers, capture state                 normally
                + ADC release
spi_cs_n high   200 ns           SPI shift logic and bit counter                    the next frame starts clean
=============== ================ ================================================ ===============================

The memories keep their contents through every reset. While rst_n is low:
sw_en, res_valid, irq and spi_miso are 0, res_data and sw_sel are 0, and
res_clk is low.

The self-timed resets need adc_clk running, because the ADC side is
released on its own clock. A self-timed reset holds its domains for 16
core_clk cycles; the ADC side is
then released through its synchronizer (two adc_clk edges) and the core side
after the core has seen that release (two core_clk edges). DP_RESET and
ADC_RESET read 1 until the core side is released.

Effects of each reset in traffic:

* A sweep being captured, and any FIFO words in flight, are dropped and
  flagged (SWEEP_RESET, DROP_COUNT, IRQ_STATUS.DROP). No word written before
  the reset is read after it.
* ADC_RESET does not disturb the processing of an earlier sweep, and the
  scheduler arms again after the release. A capture that is armed and has
  seen no trigger is armed again for the same fiber after the release, with
  no drop.
* A capture starts only on a rising edge of sweep_trig that comes after the
  arm. The command resets leave the trigger's synchronizer and last level
  alone, so a line that is already high through a command reset is not
  taken as a rising edge.
* DP_RESET abandons processing and any frame in progress. A sweep already
  captured is abandoned without a flag. res_data and res_valid change only
  at rising edges of res_clk, also when DP_RESET cuts a frame, because only
  rst_n clears them at once. res_valid falls within two res_clk cycles of
  the reset, and the next frame is complete. RUN is cleared, so the chip is
  idle after the release.
* A register written by SPI in the same cycle as a reset's release keeps the
  written value.

Collisions
----------

Where two requests can meet on one address or resource, the outcome is:

=========================================== ===================================================
case                                        outcome
=========================================== ===================================================
SPI and datapath on a memory                SPI refused (memory windows open only when idle)
SPI and BIST on a memory                    SPI refused
BIST_START during a sweep                   refused, BIST_REFUSED
RUN set during BIST                         refused, RUN_REFUSED
reference capture and correlator reads      never meet: a fiber is either captured or
                                            correlated, one segment at a time
capture and butterfly on transform buffers  never meet: capture fills only the pair that the
                                            engine has released; the scheduler waits
engine writes and correlator reads of       the engine does not overwrite a segment slot
spectra                                     before the correlator has read it
IRQ_STATUS clear and hardware set           hardware set wins
ERRORS clear and hardware set               hardware set wins
CFG write while not idle                    refused, CFG_REFUSED
CTRL write of RUN=0 and a fiber boundary    the sequence stops at that boundary
second trigger during capture               sweep dropped, SWEEP_RETRIG
=========================================== ===================================================
