Hopeite-OFDR design plan
========================

Hopeite-OFDR reads up to eight strain-sensing fibers through an external
optical switch. For each fiber the chip waits for one laser sweep, resamples
the main interferometer signal at the zero crossings of the auxiliary
interferometer, transforms the 2,048 resampled points to a range profile, cuts
the profile into 32 gauge segments and turns each segment back into a 32-point
local spectrum. Each spectrum is correlated against a stored reference over 16
lags, and a tracker per segment follows the correlation peak. The reported
strain shift is the peak position, to 1/256 of a lag, less the drift of one
unstrained baseline segment.

The chip is one flat level, ``hopeite``: the top module ``hopeite_chip``
holds the 83-pad ring and ``u_core``, an instance of ``hopeite_core``. What is
seen at the ports and registers is specified in the interface document
(Hopeite-OFDR interface specification). This document gives the internal
structure, the number formats, the budgets and the floorplan.

Clocks
------

========== ================================ ========= ============ ==========================================
clock      source                           frequency STA period   notes
========== ================================ ========= ============ ==========================================
core_clk   pad, west                        115.2 MHz 8.68 ns      test clock in shift (40 ns) and capture
adc_clk    pad, west                        57.6 MHz  17.36 ns     forwarded by the ADC with both channels
spi_sclk   pad, east                        20 MHz    50 ns        runs only during transfers
res_div    divide-by-2 register on core_clk 57.6 MHz  17.36 ns     clocks the result-port registers
res_clk    output pad, east                 57.6 MHz  17.36 ns     res_div forwarded, generated on the port
========== ================================ ========= ============ ==========================================

core_clk, adc_clk and spi_sclk are mutually asynchronous. The board makes
core_clk at twice the ADC rate, but no phase is promised, so no path relies
on it. res_div and res_clk belong to core_clk.

All clock structure sits in ``u_core.u_clocks`` (module ``hopeite_clocks``):

* ``u_res_div``: the divide-by-2 flip-flop on core_clk.
* ``u_adc_mux``, ``u_spi_mux``, ``u_res_mux``: ``clock_mux`` wrappers. Each
  holds one kit mux cell (instance ``u_cell``) that passes the mission clock
  when test_mode is 0 and core_clk when test_mode is 1. So in test mode every
  flip-flop of the chip is clocked by core_clk, and no scan chain needs a
  lockup latch.

Each SRAM wrapper has its own ``clock_gate`` (kit integrated clock gate,
instance ``u_cell``, test enable tied to test_mode), used to stop the macro
clock around a change of its BIST enable.

Clock tree
~~~~~~~~~~

The clock nets from each pad, and from res_div, down to the nets that feed
the leaf buffers are the trunks. They carry the non-default rule
``clock_trunk``, twice the minimum width and spacing.

Where a trunk steps down onto a pin, the detailed router narrows it to the
default width. Most clock pins are narrower than the rule anyway (0.16 to
0.37 um across on Metal1, against 0.40 um on Metal2). The narrow part stays
inside a box drawn three routing pitches around the pin's access points and
rounded out to the next routing grid line, and the router lets a segment run
one grid step past the box before it splits it. With pitches and grid steps
of at most 0.48 um, a taper can therefore reach 1.44 + 0.48 + 0.48 = 2.4 um
beyond the pin. A trunk piece at the default width is allowed only with its
centre line within 2.4 um of the bounding box of a pin of its net, and every
other trunk piece must be at least twice the minimum width.

For example, in the fifth run's final database the trunks that carry the
rule have 2,063 narrow pieces, 2,060 on Metal2 and 3 on Metal3 at the clock
pads. Each is such a taper, and none reaches more than 2.08 um beyond its
pin.

Memory clocks
~~~~~~~~~~~~~

A memory is read at one edge and its DOUT is captured at the next, so the
read path gains whatever the memory's clock leads the capture registers'
clock by. The tree builder, left to itself, puts the memory clock gates on
a macro tree of their own and clocks the memories about 0.85 ns ahead of
the registers. Balanced as plain sinks, the gates would instead add their
own delay, about 0.25 ns at slow, after the registers.

So each gate is taken off the clock net and fixed beside its macro's clock
pin before the tree is built. Once the tree stands, the flow finds the
registers behind each memory's DOUT (through up to six levels of logic,
the bank mux and the BIST comparator among them) and takes the earliest
clock arrival among them, less a lead of 0.55 ns, as the target for the
memory. The gate then joins the register-tree net, with room under the
fanout limit of 8, whose arrival plus its wire and the gate comes closest
to that target. Being late counts twice as much as being early, and 200 um
of wire counts as much as 0.1 ns. A net whose driver lies across a macro row
from the gate is never taken, because its wire would go round the row (the
sixth run's u_ref_0 gate hung on a leaf net 392 um away across its own row,
and its memory was clocked 0.63 ns after the registers at sign-off). The
lead covers the gate's wire, whose estimate is optimistic on long hops.
With a lead of 0.35 ns, the first try of the capture column below hung the
u_ref_0 gate on a net 1,351 um away. Its memory came 0.23 ns later than
estimated at the tree stage and 0.004 ns behind its capture registers at
global route. At 0.55 ns the second try clocked every memory at least
0.368 ns ahead of its registers at global route (runs/adc-column.rst).

The tree stage and global routing each write a table of every memory port's
clock against its capture registers (reports/4_cts_memory_clocks.txt and
reports/5_1_grt_memory_clocks.txt). The capture registers themselves are
left where the placer puts them, in the reference street, and not moved to
where the four banks' outputs meet.

Resets
------

rst_n (pad, west) asserts asynchronously in every domain. It is released in
each free-running domain through a ``reset_sync`` wrapper (two flip-flops). In
test mode the asynchronous resets come from rst_n directly, bypassing the
synchronizers, so that scan can control them.

The SPI domain has no free-running clock. Its shift logic is held in reset
while spi_cs_n is high (or rst_n is low). The interface document gives the
chip-select setup time that stands in for a release synchronizer.

Two self-timed register resets act on one domain alone. Both are started by
writing a 1 to a CTRL bit and end without further writes:

* The datapath reset (CTRL.DP_RESET) resets the core-clock datapath: capture
  (core side), transform engine, correlator, tracker, scheduler sequence and
  result port, together with the ADC side of capture (see below). Register
  file and SPI are not reset.
* The ADC reset (CTRL.ADC_RESET) resets only the capture path, on both sides
  of the ADC FIFO.

Either one holds both pointers of the ADC FIFO and the core's capture state,
because a pointer cleared on one side only makes the other side read words
that were never written. ``u_core.u_resets`` (module ``reset_ctrl``) drives a
request of 16 core_clk cycles into the ADC domain, where it asserts
asynchronously and is released through its own synchronizer. The core side is
released only after a synchronizer in the core domain has seen the ADC side
leave reset, and then through the core's own release. A sweep caught by
either reset is dropped and flagged (ERRORS.SWEEP_RESET). The trigger
synchronizer and the trigger's last level follow rst_n alone, and so do the
result port's output registers. The datapath reset empties the port's feed,
which the output registers take at their next edge. Each reset's minimum
length and its effect at the ports are given in the interface document,
section Resets.

Modes
-----

======== ========================== ============================================
mode     clocks                     held by case analysis
======== ========================== ============================================
func     all five                   test_mode = 0, scan_en = 0
bist     all five                   as func; the BIST sequencer runs
shift    core_clk at 40 ns only     test_mode = 1; scan_en free, with input delay
capture  core_clk at 8.68 ns only   test_mode = 1, scan_en = 0
======== ========================== ============================================

The BIST enables are register outputs, not ports, so the bist mode differs
from func only in the paths that the BIST sequencer exercises.

Scan ports are declared in the RTL, with outputs tied low, and the four chains
are stitched after placement, balanced by length and ordered by location. No
chain ends on the first stage of a synchronizer. The design has no
falling-edge flip-flop. Should one appear, the stitching script places every
falling-edge flip-flop of a chain together at its scan-in end, ahead of the
rising-edge ones, because a rising-edge flop directly ahead of a falling-edge
one loses its captured value at the first shift edge.

Units
-----

``hopeite_core`` instantiates the units below, the twelve memory wrappers,
``hopeite_clocks`` and ``reset_ctrl``. The SPI slave and the register file
arbitrate SPI access to the memories, the BIST sequencer drives every
wrapper's BIST port, and the scheduler sequences the datapath.

============ =============== =================================================================
instance     module          job
============ =============== =================================================================
u_capture    capture         ADC port registers, Gray FIFO, trigger, zero crossings, interpolation
u_fft        fft_engine      butterfly, 1,024-point transform, real split, segment transforms,
                             magnitudes and segment means
u_corr       correlator      LANES multiply-accumulate lanes, reference capture, 4:1 bank mux
u_track      tracker         argmax, sub-lag fit, window re-centering, drift, filtering
u_sched      scheduler       fiber sequence, switch, settle timer, arming, buffer pairs
u_result     result_port     frame FIFO and the byte stream on res_data
u_spi        spi_slave       SPI mode 0 slave in the spi_sclk domain
u_regs       regfile         registers, interrupt, SPI access to memories
u_bist       mbist           March C- through every macro's BIST port
============ =============== =================================================================

Memories
--------

================ ================================ ===================== ==========================================
wrapper          macro                            instances             use
================ ================================ ===================== ==========================================
sram_tbuf        RM_IHPSG13_2P_512x32_c2_bm_bist  u_tbuf_0 .. u_tbuf_3  transform buffers; pair p is
                                                                        u_tbuf_{2p} (bank 0) and u_tbuf_{2p+1}
sram_twid        RM_IHPSG13_1P_256x32_c2_bm_bist  u_twid                twiddles W2048^1 to W2048^256
sram_spec        RM_IHPSG13_2P_256x32_c2_bm_bist  u_spec_0, u_spec_1    segment spectra, even and odd segments
sram_ref         RM_IHPSG13_1P_512x64_c2_bm_bist  u_ref_0 .. u_ref_3    references, two fibers a bank
sram_trk         RM_IHPSG13_1P_256x64_c2_bm_bist  u_trk                 tracker state
================ ================================ ===================== ==========================================

The macro inside every wrapper is named ``u_sram``. A wrapper holds the
macro, its clock gate, the register that takes DOUT at the macro's pins, and
the BIST comparator. Port A and port B of the two-port macros each read and
write. A_DLY and B_DLY are tied to 1. The byte masks are driven all ones
except where a unit writes half a word.

Every read goes straight from DOUT into a register in the wrapper, so a
wrapper's read data appears two clock edges after the address: the macro
latches the address at edge 1 and the wrapper register takes DOUT at edge 2.
The one exception is ``sram_ref``, whose DOUT leaves the wrapper unregistered
and goes through the correlator's four-way bank mux into a register in the
same cycle (section Timing paths fixed by the architecture).

Macro input hold is met with delay cells placed by the flow's hold repair,
not with falling-edge launch (section Timing paths fixed by the
architecture).

BIST port of each wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~

Every wrapper has the same BIST bundle, driven by ``u_bist``: bist_en (level,
selects the BIST port of the macro; for two-port macros both ports),
bist_clk_en (clock gate enable, low while bist_en changes), bist_men,
bist_wen, bist_ren, bist_port, bist_addr, bist_data (a one-bit background,
replicated to the macro's width), bist_cmp (compare the read data of this
cycle's read, taken two edges later, against the background of the read) and the sticky output bist_fail,
cleared by bist_clear. Port B of a two-port macro is tested through its own
BIST inputs in a second pass.

Number formats
--------------

All arithmetic is on two's complement integers and is exact unless a rounding
rule is given. ``x >>> n`` is an arithmetic shift right (floor division by
2^n). ``sat16`` clamps to [-32768, 32767]. The reference model
(``model/hopeite_model.py``) implements this section bit for bit.

Capture
~~~~~~~

ADC samples are 14-bit two's complement: main m[n] and auxiliary a[n], where
n counts ADC samples from the first one that the core reads after it has
detected the trigger edge (n = 0). At the pins, n = 0 is the sample latched
one or two adc_clk edges before the first adc_clk edge after the rising edge
of sweep_trig, depending on the phase of the clocks. A synchronizer that
resolves late can move it by one more sample either way. A zero crossing
occurs at sample n >= 1 when the sign bits of a[n-1] and a[n] differ (zero
counts as positive), in either direction. For each crossing:

* num = \|a[n-1]\|, den = \|a[n-1]\| + \|a[n]\| (15 bits, den >= 1)
* t = floor(256 * num / den), 0 to 256 (a 9-bit quotient)
* s = (m[n-1] << 2) + (((m[n] - m[n-1]) * t) >>> 6), a 16-bit sample

The k-th crossing (k from 0) gives sample s_k. Capture stops at k = 2047.
Samples are packed in pairs: word j = 0..1023 holds s_{2j} in bits 15:0
(real part) and s_{2j+1} in bits 31:16 (imaginary part). Word j is written to
bank parity(j) (the exclusive OR of all ten bits of j) of the buffer pair, at
address j >> 1.

Twiddles
~~~~~~~~

The twiddle memory holds, at address k-1 for k = 1..256, the word
{S[k], C[k]} (S in bits 31:16), with C[k] = min(32767, round(32768 cos(2 pi
k / 2048))) and S[k] = min(32767, round(32768 sin(2 pi k / 2048))). The
twiddle W^k = C - jS for 0 <= k < 1024 is formed as:

================== ===================================
k                  (C, S)
================== ===================================
0                  (32768, 0), bypassing the multiplier
1 .. 256           (C[k], S[k])
257 .. 511         (S[512-k], C[512-k])
512                (0, 32768)
513 .. 1023        (-S', C') where (C', S') is W^(k-512)
================== ===================================

C and S are therefore 17-bit signed values. W1024^k is W2048^(2k) and W32^k
is W2048^(64k).

Butterfly
~~~~~~~~~

Every transform stage uses one decimation-in-frequency butterfly on complex
16-bit inputs a (lower index) and b (upper index), the twiddle (C, S) and the
stage's scale bit sc from the SCALE register:

* Ar = sat16(sc ? (ar + br + 1) >>> 1 : ar + br), and Ai alike
* dr = ar - br, di = ai - bi
* Br = sat16((dr C + di S + 2^(14+sc)) >>> (15+sc))
* Bi = sat16((di C - dr S + 2^(14+sc)) >>> (15+sc))

Outputs saturate rather than wrap, because halving at each stage bounds the
magnitude but not the real and imaginary parts: a clipped sweep reaches about
1.25 of full scale by stage 3.

Long transform
~~~~~~~~~~~~~~

The 1,024 words are the complex sequence z[i] = s_{2i} + j s_{2i+1}. Stage
s = 0..9 has span h = 512 >> s and pairs every i whose bit (9-s) is 0 with
i + h, using W2048^((i mod h) << (s+1)) and scale bit SCALE[s]. After the ten
stages position i holds Z[bitrev10(i)], in place.

Real split
~~~~~~~~~~

For each range bin k = 0..1023, with k' = (1024 - k) mod 1024:

* er = Zr[k] + Zr[k'], ei = Zi[k] - Zi[k']
* fr = Zr[k] - Zr[k'], fi = Zi[k] + Zi[k']
* (C, S) = W2048^k, sc = SCALE[10]
* Xr[k] = sat16((32768 er - S fr + C fi + 2^(14+sc)) >>> (15+sc))
* Xi[k] = sat16((32768 ei - S fi - C fr + 2^(14+sc)) >>> (15+sc))

With sc = 1 this is the 2,048-point transform of the real sweep. X[k] is
written where Z[k] was, at position bitrev10(k). Bins k and 1024-k are
computed from one pair of reads, so the split takes 511 pair operations and
two single ones (k = 0 and k = 512).

Segment transforms
~~~~~~~~~~~~~~~~~~

Segment g = 0..31 is x_g[n] = X[32g + n], n = 0..31. Its forward 32-point
transform runs in place with the same butterfly: stage t = 0..4 has span
h = 16 >> t, pairs n (bit 4-t clear) with n + h, uses W2048^(64 ((n mod h)
<< t)) and scale bit SCALE[11+t]. After five stages local position n holds
Y_g[bitrev5(n)].

Magnitude and mean
~~~~~~~~~~~~~~~~~~

M_g[m] = mag(Y_g[m]), where with a = max(\|re\|, \|im\|) and b = min(\|re\|,
\|im\|) (16-bit unsigned), mag = max(a, a - (a >> 3) + (b >> 1)). M is
16-bit unsigned. The segment mean is mean_g = (sum of M_g[m] over m) >> 5.

Segment g's spectrum is stored in spectra bank g mod 2 at word
(g >> 1) * 16 + (m >> 1), with even m in bits 15:0 and odd m in bits 31:16.

Correlation
~~~~~~~~~~~

The mean-removed spectrum is d[m] = M_g[m] - mean_g (17-bit signed). The
reference r[m] is 16-bit signed. For a window starting at lag p (p from -31
to 16), the correlator forms, for L = p .. p+15,

  c[L] = sum over m with 0 <= m <= 31 and 0 <= m - L <= 31 of d[m] r[m - L]

exactly (at most 39 bits signed). A positive L means that the spectrum has
moved to higher index than the reference.

A reference sweep stores r[m] = sat16(M_g[m] - mean_g) for fiber f and
segment g in bank f >> 1, word (f mod 2) * 256 + g * 8 + (m >> 2), bits
16 (m mod 4) + 15 down to 16 (m mod 4).

Correlation uses mean-removed values, because with raw magnitudes a wrong lag
averages about 1.57 sigma^2 against 2 at the true lag, and lag L sums 32 - \|L\|
products, so the argmax drifts toward lag zero beyond about 7 lags of shift.

Peak and sub-lag fit
~~~~~~~~~~~~~~~~~~~~

With c[0..15] the window's values (index i is lag p + i):

* i* is the lowest index of the largest value.
* If i* is 0 or 15 the peak is at the window edge: frac = 0, flag EDGE.
* Else, with c0 = c[i*], cl = c[i*-1], cr = c[i*+1]: if c0 <= 0, frac = 0,
  flag WEAK. Otherwise, with d = cr - cl and D = 2 c0 - cl - cr,
  q8 = min(255, floor(256 \|d\| / D)) and frac = sign(d) * ((q8 + 1) >> 1).
* The position is P = 256 (p + i*) + frac, in 1/256 lag (16-bit signed).

The fit puts the peak at the vertex of the parabola through cl, c0 and cr,
d / (2 D) of a lag from i*. frac is 128 \|d\| / D rounded half up, with the
sign of d, so it runs from -128 to +128 and equal neighbours read exactly
zero. Because i* is the lowest index of the largest value, cl < c0 and
cr <= c0, so D >= c0 - cl > 0 and \|d\| <= D. q8 saturates only when cr = c0,
where the peak lies half way between the two lags and frac = 128. The tracker
forms q8 in eight restoring division steps on 42-bit operands, because D
reaches 2^41 for 40-bit correlation values.

The vertex is linear in the neighbour difference, so the small random
asymmetry of a single sweep's neighbours moves it only a little, and a
whole-lag shift or an unchanged fiber reads within 1/8 lag whatever the signal
level. A fit that inverted the sinc-squared shape of the speckle-averaged peak
would be steep near zero and read that asymmetry as a sizeable fraction. The
price is a pull toward the nearest whole lag. On the averaged peak a shift of
0.25 lag reads 0.02 and a shift of 0.4375 reads 0.20, as the model's
self-check prints.

The error on speckle below comes from ``python3 tests/fit/speckle.py`` on
the model that ``make r2-src`` writes (seed 4096, four runs a case, NFIBERS 1,
FILTER 0, SCALE 0x2DA9). Each run draws a range profile with complex Gaussian
bins 1 to 1,023. A sweep is the real 2,048-point inverse transform of the
profile, scaled to a peak of 4,000 to 8,100 LSB, with every crossing on an ADC
sample. Segment g of a measuring sweep is shifted by s_g lags through the
phase ramp exp(j 2 pi s_g n / 32) over its 32 range bins, and the baseline
segment stays unshifted. The three cases are whole-lag shifts of -3 to +3,
shifts drawn uniformly from -3 to +3, and an unchanged fiber whose every sweep
has a new level and complex Gaussian noise of 2% of the bins' rms in every bin.

================= ======== ======================= ===============================
case              segments whole-lag peak p + i*   P / 256
================= ======== ======================= ===============================
whole-lag shifts  744      exact in every segment  0.014 lag rms, all within 1/8
fractional shifts 720      0.284 lag rms           0.237 lag rms
unchanged fiber   1,920    exact in every segment  0.006 lag rms, all within 1/8
================= ======== ======================= ===============================

In the fractional case 24 of 744 segments lose the whole-lag peak to speckle
and are left out of the rms, because no fit between neighbours can mend them.
Shifts up to 1/4 lag from a whole lag read that whole lag to within 0.003 lag
on average, shifts 1/4 to 3/8 lag off read 0.04 lag and shifts 3/8 to 1/2 lag
off read 0.23 lag. The script fails unless at least 90% of the segments of the
first and third cases lie within 1/8 lag of the shift and the fit's rms in the
second case is below the whole-lag peak's.

Tracking and drift
~~~~~~~~~~~~~~~~~~

Each fiber f and segment g has a tracker state word at address 32 f + g:

========= ======= =====================================================
bits      field   meaning
========= ======= =====================================================
5:0       p_net   window start, signed; absolute for the baseline segment,
                  net of drift for the others
21:6      last_p  last position P, signed 16-bit
37:22     y       filtered shift, signed 16-bit
63:38     zero
========= ======= =====================================================

The baseline segment (BASE_SEG) is processed first in every sweep. Its
window starts at p = clamp(p_net, -31, 16), and its position b = P is the
drift of this sweep, with D = (b + 128) >>> 8 in whole lags. Every other
segment's window starts at p = clamp(p_net + D, -31, 16), and its shift is
x = sat16(P - b). For the baseline, x = b. Pointers are kept net of drift and
D is added when the window is formed, so the drift is counted once: with 5
lags of steady drift and no strain every pointer stays where it is.

After each segment the state is rewritten with

* p_net = clamp(((x + 128) >>> 8) - 8, -31, 16) (for the baseline, from b)
* last_p = P
* y = x on the first sweep after the fiber's reference was set (state not yet
  valid), else y + ((x - y) >>> FILTER)

A segment whose state is not yet valid uses p_net = -8, so its window starts
at clamp(-8 + D, -31, 16), and at -8 for the baseline.

Cycle budget
------------

The budget is 10,240 core cycles a fiber (88.9 us, or 5,120 ADC samples).
The butterfly is the bottleneck:

======================================= =================
work                                    butterfly cycles
======================================= =================
10 stages of 512 butterflies            5,120
real split, 513 operations              512 to 1,024
32 segments of 5 stages of 16           2,560
magnitudes (two a cycle on write-back)  hidden
stage bubbles, hidden by alternating    about 600
======================================= =================

That is 8,192 to 8,704 cycles of work, and the engine must finish a fiber in
at most 9,700 cycles, 5% inside the budget. Stage bubbles of the long
transform cost one pipeline depth per stage (10 stages); in the segment phase
two segments are interleaved so that one fills the other's bubbles.

As built, the engine takes 8,394 cycles from start to done (unit bench of
the engine). The long transform has no bubbles, because each stage runs in
index order and an operand was written at least 256 cycles before it is
read; the 170 split pairs whose bins share a bank take two cycles each and
run last; two segments alternate stage by stage in the segment phase.

The correlator streams a segment's 512 products over all lanes, so every lane
works at any LANES: a segment takes ceil(512 / LANES) cycles plus the
pipeline fill, 2,048 cycles a fiber at 8 lanes and 4,096 at 4. As built, the
tracker grants the next window only after it has finished the previous
segment, so a segment takes 167 cycles at LANES 4 and 103 at LANES 8, 5,344
and 3,296 cycles a fiber. It runs behind
the engine's segment phase and finishes during the next fiber's long
transform, so the budget holds from 4 to 10 lanes. The bench's workload run
measures 10,190 core cycles between frames at LANES 4 and at LANES 10 (make
fiber-cycles): the rate is set by the sweeps themselves, whose 2,048th
crossing comes about 5,050 ADC samples after the trigger. The tracker takes about 40
cycles a segment. Capture of fiber n+1 overlaps processing of fiber n, so the
sustained rate is one fiber for every max(sweep time, engine time).

Unit interfaces
---------------

All units run on core_clk except the ADC side of capture (adc_clk), the SPI
slave (spi_sclk) and the result-port output registers (res_div). Handshakes
inside the core are single-cycle pulses unless stated.

capture
~~~~~~~

Inputs from the scheduler: cap_arm (pulse), cap_disarm (level, only while
armed and not yet triggered; it wins over a trigger in the same cycle),
cap_timeout[15:0] (ADC samples).
Input from the pad: sweep_trig, synchronized inside capture by a sync_2ff.
Outputs: cap_armed (level, waiting for the trigger), cap_busy (capturing),
cap_done (pulse, all 1,024 words written), cap_drop (pulse) with
cap_drop_cause[1:0] (1 timeout, 2 retrigger). Write port toward the engine:
cap_wr_valid, cap_wr_index[9:0] (word j), cap_wr_data[31:0]. The engine routes
the write to the idle pair. A trigger edge that arrives while not armed is
ignored; one that arrives while capturing drops the sweep.

fft_engine
~~~~~~~~~~

Inputs: fft_start (pulse) with fft_pair, cap_pair (the pair that capture
fills), scale[15:0], base_seg[4:0], seg_consumed (pulse from the correlator:
one segment slot of the previous fiber has been read). Outputs: fft_busy,
fft_done (pulse, last segment written), seg_ready (pulse) with seg_index[4:0]
and seg_mean[15:0]. Memory ports: both ports of the four tbuf wrappers, read
port of the twiddle wrapper, write port (A) of both spectra wrappers.
Segments are produced in processing order (BASE_SEG, then the others
ascending). The engine does not write the o-th segment of a fiber until the
correlator has consumed the o-th segment of the previous fiber.

correlator
~~~~~~~~~~

Parameter LANES (4 to 10). Inputs: seg_ready, seg_index, seg_mean from the
engine; corr_fiber[2:0] and corr_refcap (this fiber is a reference sweep),
both set by the scheduler when the engine starts the fiber; win_ack with
win_p (signed 6-bit) from the tracker. Outputs: seg_consumed, win_req with
win_seg[4:0], lag_valid with lag_index[3:0] and lag_value[39:0] (16 values a
segment, lowest index first), corr_seg_done (pulse at the end of a segment,
also for a reference sweep), ref_written (pulse with the fiber, after the
32nd segment of a reference sweep). Memory ports: read port (B) of both
spectra wrappers, the four reference wrappers (read and write).

tracker
~~~~~~~

Inputs: win_req, win_seg; the lag stream; corr_seg_done (which counts the
segments of a reference sweep, where no window is asked for); trk_fiber[2:0],
trk_refcap, base_seg, filter[2:0], trk_valid[7:0]; frame_free from the result
port. Outputs: win_ack, win_p; rec_valid with
rec_seg[4:0] and rec_data[31:0] (the result record); frame_done (pulse, all 32
records of the fiber) with frame_drift[7:0] (D); trk_set_valid (pulse with
the fiber). Memory port: the tracker-state wrapper. The window of a segment
other than the baseline is not granted before the baseline's D is known.
During a reference sweep the tracker writes no state and emits zero records.

scheduler, regfile, spi_slave, result_port, mbist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler owns the fiber sequence and the buffer pairs (interface
document, section Operation). The register file owns every register and the
SPI access to the twiddle, reference and tracker-state memories, which it
takes over only while the datapath is idle. The SPI slave moves requests
into the core with a toggle synchronized in core_clk and data held stable
until acknowledged. The result port takes records and frame ends from the
tracker into one frame buffer and sends the frame on res_div. One buffer is
enough because a frame leaves in 266 core cycles and the next fiber's first
record comes at least 2,500 cycles later; the tracker still holds a fiber's
first window until frame_free says that the previous frame has left.
mbist runs March C- over every macro through the BIST bundles.

Timing paths fixed by the architecture
--------------------------------------

Every SRAM read goes straight into a register at the macro's pins, with no
mux in front of it. Pair and bank selection for the butterfly operands
happens one stage later. The 2P 512x32 takes 7.02 ns from clock to data at
the slow corner with a 0.19 ns clock slew, 34 fF and the 5% derate. With 0.26
ns of setup uncertainty and 0.33 ns of scan-flop setup, about 1.1 ns is left
for wire and clock skew, so the capture register sits in the street in front
of the macro's pins.

The one exception is the reference read, through the four-way bank mux and
into a register in the same cycle. The four reference banks sit two over two
around one street, with bit i of all four at the same offset from their left
edges. Bit i of R0 and R1 lie 784.5 um apart, so each mux input is at least
392 + h/2 um from its pin (h is the street height, 467 um at h = 150 um).
That is more than the 64 fF that a DOUT pin may drive, so every reference
output gets a buffer at the pin, and the path closes with about 0.45 ns to
spare. The mux select is the fiber's bank, which changes only between fibers
and comes from a register. The 256-word macros take 5.1 to 5.3 ns and have
about 2.5 ns to spare.

The macros' input hold times are long at the slow corner (0.85 ns on ADDR,
0.99 ns on DIN and up to 1.05 ns on BM, against 0.40 ns of clock-to-output).
Clocking the macros later would break the read paths. Every macro input is
therefore driven from a register and gets about 0.6 ns of delay from the
flow's hold repair. The hold cells, about one or two for each of about 950
macro inputs, count toward the cell total before LANES is set.

Floorplan
---------

The die is square with the pad ring on all four edges (80 um by 180 um I/O
cells, corner cells, bond pads), a seal ring and fill. Signals route on
Metal1 to Metal5. The power grid uses Metal5, TopMetal1 and TopMetal2, with a
core ring on the top metals fed by the six core pads of each rail, and Metal5
straps across every macro to meet its upright Metal4 supply pins.

Macros take 1.54 mm2. Synthesis gives 0.857 mm2 of standard cells once the
tie cells are split and ABC's buffers are removed, and scan, tie cells on the
reset pins of flops without reset, the clock tree and repair bring that to
1.32 times as much at the tree stage (first full run). With 1.33 times, 52%
utilization needs (1.14 + 1.54) / 0.52 = 5.15 mm2, a core of 2,269 um on a
side. The core is a whole number of 30.24 um steps, so that sites and rows
both divide it, and the nearest step gives a core of 2,268.00 um. Utilization is standard-cell
area (fill and decap excluded) plus macro area, over the core area. The
platform's pad ring puts the I/O row 140 um inside the die edge, and the I/O
cells are 180 um deep, so the die is the core plus 2 x 362.88 um (320 um of
pad ring and 35 um for the core ring, rounded up to the same step), which is
2,993.76 um on a side and 8.96 mm2. Each edge then has 2,354 um between
corner cells for at most 21 pads (1,680 um). The northeast square of the
core, one eighth of the core width on a side (283.5 um), is kept free of
cells and signal wires for the process monitor.

Every macro pin edge faces a street of logic. Macros stand in R0 (pins down)
or MX (pins up), never rotated, in facing pairs:

================== ======================= ==================================== ==============
band               lower row (MX, pins up) street                               upper row (R0)
================== ======================= ==================================== ==============
FFT, south edge    B0, B1, twiddles        butterfly, addresses, capture writes B2, B3
spectra            S0, S1                  magnitude writes, spectra reads      tracker state
references, north  R0, R1                  correlator lanes, 4:1 bank mux       R2, R3
================== ======================= ==================================== ==============

B0 is u_tbuf_0 and B2 is u_tbuf_1 (pair 0); B1 is u_tbuf_2 and B3 is u_tbuf_3
(pair 1), so each pair straddles the butterfly street. Rows of neighbouring
bands stand back to back with only a strap gap between them. The spectra,
tracker and reference rows stand 40 um off the west core edge, and the two
reference banks of a row 60 um apart, so with the reserved square the
reference rows need a core of at least (40 + 2 x 784.5 + 60) / (7/8) =
1,907 um, which the floorplan script checks. The capture logic sits in an open column at the southwest
corner, about 200 um wide, between the ADC pads and the FFT street, so all
ADC port registers are in one small region. The control logic sits in the
open column on the east side, next to the east pads.

The capture column is a placement region (capture_column) whose group holds
the ADC port registers, the FIFO and every other register on adc_clk, which
includes the ADC reset synchronizer (u_core/u_resets/u_adc_sync). The
detailed placer keeps every cell outside the group out of the region, so
after the tree is built each ADC tree buffer whose loads all lie in the
column joins the group as well, from the leaves up. Up to the seventh run
the synchronizer was not in the group. Placement put it 330 um north of the
column, beyond the spectra row, and the ADC tree reached it through the
west channel beside that row. The global route took the trunk rule off that
net (clknet_3_7__leaf_u_core/adc_clk_int, 761 um of pin spread) to clear
its overflow. With the synchronizer in the group, a leaf buffer was still
legalized north of the spectra row, since the column was closed to it. With
the tree in the group as well, every adc_clk sink and tree buffer lies
within x 372 to 547 um and y 372 to 1,408 um, inside the column.

Vertical channels
~~~~~~~~~~~~~~~~~

Metal1 to Metal4 stop at a macro, and Metal5, the only routing layer over
one, runs east-west. A wire therefore crosses a macro row north-south only
in a gap between two macros or beside the row. Up to the sixth run the
reference rows started at the west edge with 20 um between the banks, and
the reference street between them was open only at its east end and
through that gap. Nets from the street went round the rows. In the sixth
run's final database, u_core/net12988 (into fanout12984, one of the pins
over its slew limit at sign-off) was routed 6,507 um for a pin spread (half
perimeter) of 1,134 um, and u_core/net10746 (into _1422_) 6,036 um for
1,148 um. The global router also dropped the trunk rule from the two clock
nets that feed the street's leaf buffers, which were routed 563 um for
326 um (clknet_7_62_0) and 806 um for 356 um (clknet_7_63_0).

The rows now have channels, which carry wires only (placement blockages):
40 um at the west edge beside the spectra, tracker and reference rows, and
60 um between the reference banks. A 60 um channel holds 125 tracks each on
Metal2 and Metal4, against 42 in the old gap. The widths were not derived
from the global route's Metal2 and Metal4 demand. They were chosen and then
tried at global route on the sixth run's netlist, where every trunk kept
its rule, no gcell overflowed, and the functional mode read -0.165 ns of
setup at slow against -0.863 ns on the old floorplan.

The global route stores its capacity and usage for every gcell and layer in
the database, and ``make groute`` sums them across each channel
(flow/scripts/congestion.py, reports/5_1_grt_channels.txt) and draws the
free tracks of Metal2 and Metal4 (reports/5_1_grt_congestion.png). Usage
counts the share that the layer adjustments hold back (65% of Metal2, 15%
of Metal4) and every blocked track, so a channel is full where no track is
left free. On the second try of the capture column (runs/adc-column.rst)
the channels read as follows, with tracks counted across the channel and
free tracks at its tightest gcell row:

======================== ====== ============= ============= ============= =============
channel                  width  Metal2 tracks Metal2 free   Metal4 tracks Metal4 free
======================== ====== ============= ============= ============= =============
west of u_spec_0         40 um  60            1             60            6
u_spec_0 to u_spec_1     20 um  30            1             30            3
west of u_trk            40 um  60            5             60            17
west of u_ref_0          40 um  60            5             60            17
u_ref_0 to u_ref_1       60 um  120           3             120           10
west of u_ref_2          40 um  60            12            60            34
u_ref_2 to u_ref_3       60 um  120           28            120           78
u_tbuf_1 to u_tbuf_3     20 um  30            0             30            4
======================== ====== ============= ============= ============= =============

Metal2 is nearly full in every channel, because only 35% of it is open to
the router. Metal4 still has room in all of them, and the narrowest margin
is the 20 um gap between the spectra macros and the one between u_tbuf_1
and u_tbuf_3, with three and four tracks left. No gcell overflowed.

Metal density
~~~~~~~~~~~~~

The deck holds Metal1 to Metal5 to at least 25% in every 800 um window,
stepped by 400 um across the die, and to at most 75%. Fill may not go over a
macro, so a window's density is s d_m + (1 - s) d_o, where s is the share of
the window that macros cover, d_m their own density and d_o that of the open
area (cells, routing and fill). ``make macro-density`` reads each master's
layout from the kit:

================================ ====== ====== ====== ====== ======
master                           Metal1 Metal2 Metal3 Metal4 Metal5
================================ ====== ====== ====== ====== ======
RM_IHPSG13_2P_512x32_c2_bm_bist  37.2%  40.5%  45.7%  47.2%  none
RM_IHPSG13_1P_256x32_c2_bm_bist  39.1%  36.5%  40.2%  47.3%  none
RM_IHPSG13_2P_256x32_c2_bm_bist  38.0%  40.2%  44.7%  45.6%  none
RM_IHPSG13_1P_512x64_c2_bm_bist  38.4%  38.0%  41.3%  47.9%  none
RM_IHPSG13_1P_256x64_c2_bm_bist  39.0%  37.1%  40.5%  47.3%  none
================================ ====== ====== ====== ====== ======

On Metal1 to Metal4 every master is above 25%, so a window can hold any
share of macro and still reach the minimum, provided the open area does too.
Where d_o is below 25%, macros help, and a window would need at least
(25 - d_o) / (d_m - d_o) of macro. The memories draw no Metal5, but the
macro grid's straps cross them, and over the macros of the fifth run they
give 32 to 48% in every 200 um square. Macros may therefore stand side by
side or stacked with only a strap gap, and the streets are sized for their
logic alone.

The fifth run's ten windows under 25% (nine on Metal2, one on Metal3) came
from the open area, not the macros. Its streets had 11 to 15% of Metal2,
because the fill left the routed rows almost empty, and one of the failing
windows held no macro at all. The fill now reaches the room between the
wires, since each piece of room sets its own tile grid and a piece too small
for one tile size goes on to the next. The fifth run's layout,
streamed again with it, has at least 26.8% of Metal2 and 26.9% of Metal3 in
every window, and at most 55.5% over the die on any of Metal1 to Metal5,
against the deck's 60%. The floorplan therefore keeps its bands and streets.

Power and sign-off figures
--------------------------

Static IR drop must stay within 2% at 1.25 times the peak load, so each
solved case is held to 1.6%. The peak is the higher of the functional
workload (four back-to-back sweeps, every segment tracked) and at-speed
capture with half the flops toggling. Both cases are solved on their own
current maps, and every supply wire and via is held, in each case, to 60% of
the technology LEF's DC limit at 1.25 times its current (Metal1 0.6 mA/um,
Metal2 to Metal5 1.2 mA/um, Via1 to Via4 0.24 mA a cut, TopVia1 0.84 mA a cut,
TopMetal1 9 mA/um). The shift and BIST currents are reported as well. Clock
trunks, from the pad to the level above the leaf buffers, are routed at twice
the minimum width.

Memory BIST starts only from idle. The scheduler is idle, every macro's MEN
is held low and its clock is stopped around each change of BIST_EN, because
BIST_EN switches the macro's whole port, clock included, and the Liberty has
no arc to time that switch. BIST overwrites the twiddles, references and
tracker state, so their valid bits are cleared when it starts and no sweep is
armed until they are loaded or captured again.

Sizing
------

LANES is set after the first synthesis so that the cell count comes nearest
30,000, within 4 to 10. The first synthesis of the whole chip at LANES 8
gave 57,734 cells, 3,602 of them ABC buffers, with the correlator at about
22,000 cells and about 1,900 cells a lane, so LANES is 4, the count that
comes nearest. The correlator was reworked after that count (registered ring
selects, a single spectrum buffer), which is why LANES 4 now gives about
as many cells as LANES 8 did then. At LANES 4 synthesis gives 57,904 cells in all, about 54,100
logic cells once buffers, ties, pads and macros are set aside, against the
specification's ceiling of 60,000. The planned size of the chip is
therefore about 58,000 synthesized cells at LANES 4, not 30,000. That is the
corrected size in Hopeite-OFDR architecture, section Corrections after the
first full pass,
and the function stays as it is:

============ ======================
unit         cells after synthesis
============ ======================
correlator   19,895 (four lanes)
fft_engine   14,662
result_port  6,037
capture      5,017
tracker      4,872
regfile      2,096
wrappers     3,152 (all twelve)
others       2,173
============ ======================

These are ``make synth`` figures at LANES 4 (runs, placement at LANES 4),
ABC buffers included.

The plan's estimate of about 30,000 cells did not hold: the correlator's
reference and spectrum rings, the engine's three pipelined multipliers and
the result frame buffer are each several thousand cells. The hold cells of
the macro inputs come on top, from the flow's hold repair after the tree.

RTL freeze
----------

The RTL is frozen from the first full run to GDS on (runs, first full run
to GDS). That run called for no RTL change. Setup is met in every mode once
the layout is extracted, and the hold misses that remain (the spectra
memory writes, the slow corner) are left to the flow's hold repair. Coverage
stands at 98.1% of lines and 96.5% of branches and runs in CI beside the
mutants. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.
