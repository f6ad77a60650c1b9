First full run to GDS
=====================

This run took the chip from synthesis through placement, the tree, global
and detailed routing, the hold ECO and the finish stage to a sealed, filled
GDS, and then through a whole sign-off run. It is the first run of the
flow past global routing. Every stage ran with 8 threads.

Outline
-------

The floorplan now sizes the core from the measured growth of the cell area
(1.32 times the synthesized 0.857 mm2 at the tree stage of the previous run)
and rounds it to the nearest 30.24 um step rather than up. That gave a core
of 2,268.00 um (was 2,298.24 um) and a die of 2,993.76 um, 8.96 mm2. The
mirrored macros move by up to 0.21 um so that a Metal3 track crosses their
pins: the twiddle macro's height is not a whole number of tracks, and its 86
signal pins had no access point in the previous run (DRT-0418). None is
reported now.

Global routing
--------------

Three global routes overflowed by one track, each time in a gcell that the
lower or upper edge of R1 cuts at its east end, where a trunk net of double
width meets a register-file net::

    violation type: Horizontal congestion
        srcs: net:u_core/u_regs/net9568 net:clknet_7_63_0_core_clk_core_regs
        comment: capacity:2 usage:3 overflow:1
        bbox = (1944.0000, 2095.2000) - (1951.2000, 2102.4000)

Lowering the Metal3 adjustment to 0.45 did not help, and a region
adjustment along the macro edges made the router's capacity figures wrap
(127 million Metal3 tracks reported), so it was dropped. At 0.35 the first
route was clean.

The global routes then showed the placement estimates to be optimistic
where nets go round the macros: func setup read -3.43 ns (TNS -222 ns) from
capture's control gates driving 0.27 pF with 3.7 ns slews. Repair on the
global-route parasitics (190 buffers and 20 resized by repair_design, 48
buffers and 89 resized by setup repair) took that to -0.42 ns. The
incremental reroute after the repair stopped on a heap underflow
(GRT-0183), so the repaired netlist is routed again in full. That second
route left one overflow, at the upper edge of R1 on a trunk net, and the
stage fails on it. Detailed routing was started on that database anyway,
with ``make -o groute``, and routed it without a violation.

Detailed routing and antennas
-----------------------------

``detailed_route`` converged to 0 violations in 37 minutes, and the stage
took 68 minutes with the antenna rounds. The antenna repair found 315 nets
and put in 816 diodes, a second round 86 more, and 2 nets still broke the
rule after it (13 after the ECO's reroute). The stage's log was overwritten
by a restart that was stopped at once, so these figures were read from it
before that. Wire length is 4,453,763 um with
476,919 vias (Metal2 1,122,442 um, Metal3 1,963,603 um, Metal4 795,754 um,
Metal5 571,962 um, nothing on Metal1 or the top metals).

Timing
------

Slack in ns, one corner a session (``make timing``), flow constraints for
the trees and the repairs, the mode's constraints here:

================ ======= ======= ======= ======= =========================
stage            func    func    shift   shift   parasitics
                 setup   hold    hold    hold
                 slow    fast    fast    slow
================ ======= ======= ======= ======= =========================
placement        -0.102  -0.250  -0.250  -0.615  placement, ideal clocks
tree             -0.453  -0.212  -0.359  -0.075  placement
global route     -0.421  -0.414  -0.734  -0.548  global routes
detailed route   +0.503  -0.357  -0.478  -1.004  extracted
================ ======= ======= ======= ======= =========================

Once extracted, setup is met in every mode (worst +0.503 ns, func at the
slow corner). Hold is not. The ECO (``flow/scripts/eco.tcl``, fast corner
only) inserts two delay cells after the scan_en pad, which take the enable
from -0.478 ns to +0.193 ns, and hold repair then put in 105 delay cells of
the 119 endpoints it found. After the ECO, with extracted parasitics:

============ ============== ============== ============== ==============
mode         setup slow     setup fast     hold slow      hold fast
============ ============== ============== ============== ==============
func         +0.503         +5.475         -0.853 (-432)  -0.348 (-183)
bist         +0.503         +5.475         -0.853 (-432)  -0.348 (-183)
shift        +3.096         +6.236         -0.853 (-431)  -0.347 (-181)
capture      +0.503         +5.475         -0.853 (-431)  -0.347 (-181)
============ ============== ============== ============== ==============

(WNS in ns, TNS in brackets, ``make timing STAGE_DB=5_3_eco``.) The worst
hold misses at both corners are the writes into the spectra memories:
write_data of u_fft/u_spectra drives the same input of u_spec_0 and
u_spec_1, and their clock arrives 0.14 ns (fast) to 0.34 ns (slow) after the
launching register's::

    Startpoint: u_core/u_fft/u_spectra/write_data[14]$_DFF_P_
    Endpoint: u_core/u_spec_1/u_sram
       0.78    0.78   clock network delay (propagated)
       0.92    0.92   clock network delay (propagated)
              -0.35   slack (VIOLATED)

The repair in the ECO saw only 119 endpoints, against several hundred in
the timing report of the same database, so its parasitics were not those of
the timing report. The ECO extracts in one session and reads the SPEF in
the next, since extraction rewrites the wires in memory and the incremental
detailed route then stops on non-orthogonal segments (DRT-1010, seen on the
first try). Whether the SPEF annotates every net in the repair session has
not been checked. The slow corner's hold is not repaired at all in this
run, because the ECO loads one corner to keep the result clock's latency
from mixing corners.

Sign-off
--------

``signoff run signoff/hopeite.toml --record -j 8`` on the final database and
GDS. Passing: lock, design, size, bench (12 runs), coverage, mutants,
gatesim, structure, equiv, crossings, placement, macros, grid, power, ir,
corners, constrained, exceptions and sdc. The misses, each in
signoff/pending:

- slack: setup -1.034 ns in func and bist at the slow corner (75 endpoints,
  u_ref_0 A_DOUT into u_corr/u_load/ref_word_data), against +0.503 ns in the
  flow's report, which uses nominal RC and no derate. Hold -0.254 ns slow,
  -0.171 typical and -0.156 fast at macro inputs (u_tbuf_1 B_DIN, u_ref_0
  A_DIN), and -0.283 ns at the res_valid output at the fast corner. Shift and
  capture pass at every corner.
- routing: 302 clock nets are open in sign-off's trace, with 561 Min_Area and
  2 spacing markers on clock nets, although the router reported none. The
  same 302 nets lack parasitics. The cause is not found yet. 61 nets above
  Metal5 are the pad-to-bond-pad connections on TopMetal2.
- antenna: 13 nets, worst adc_aux_core[10] (ratio 1,077 against 200).
- clocks: clock-pin slew 389 ps against 150 ps on 4 register clock pins.
- electrical: the SPI clock root drives 16 loads against 8, and the output
  pads' slews and loads into 10 pF (now listed under [[timing.macro_pin]]).

The layout check (``make check-layout``) passes every rule but the trunk
rules: 3 of 442 trunk nets lost the double rule in global routing, and 136
wire pieces on 112 trunk nets are narrower than twice the minimum width.
The scan flush (4 chains of 1,963 flops) and the four-state reset run pass
on the final netlist.

Power, IR and EM
----------------

================ ======== ========== ============================
case             power    IR drop    run
================ ======== ========== ============================
functional       below    below 1.6% ``signoff``
capture, 8.68 ns 287 mW   1.47%      ``make capture-power``
shift, 40 ns     64 mW    0.33%      ``make shift-power``
BIST             146 mW   0.98%      ``make bist-power``
================ ======== ========== ============================

The functional figures stand in the sign-off report; the ir check passes
against 1.6%.

``make em`` on the functional and capture current maps fails: 298 of
871,538 supply wires and vias are over 60% of the DC limit at 1.25 times,
all of them Metal1 rails between the core ring and the first TopMetal1
strap, worst 1.694 times the bar (0.358 mA on a 0.44 um VDD rail at
x = 343.5 to 349.7 um, y = 2,294.5 um, capture case). Every other layer is at
most 0.525 of it. The ring feeds the straps through those rail ends, so the
fix is in the grid (rails not joined to the ring, or a strap beside it).

Stage times
-----------

========================= ==========
stage                     minutes
========================= ==========
synthesis                 1.9
floorplan and scan        0.4
placement                 4.3
tree                      3.6
global route with repair  12
detailed route, antennas  68
hold ECO                  22
========================= ==========

Not done in this run
--------------------

Setup repair on the routed database was written and then left out for
time, since setup is met once extracted. Slow-corner hold repair, the
spectra write hold, the grid change above and the last antenna nets are
open. The global-route stage never passed its own overflow check, so later
stages were run with ``make -o groute``.
