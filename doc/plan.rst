Pokeweed-RCD plan
=================

Pokeweed-RCD finds 802.16e CDMA ranging and bandwidth-request codes in the
uplink ranging region of one sector with two receive antennas. The baseband
carries three of these blocks, one per sector. Each is one flat block on IHP
SG13G2, clocked at 120 MHz (``clk_core``), with five SRAM macros. This page is
the specification: what the block computes, how it is built, and the
floorplan and clocking. The ports, beat formats and reset behaviour are in
the interface specification (*Pokeweed-RCD interface*).

Data flow
---------

Ingest takes the tone stream, matches each tone to its place in the tile map,
turns the tones of the second symbol back by the cyclic prefix phase step, and
writes them into four tone banks, one per tone position in a tile. The
banks hold three region slots. When both symbols of a region are in, the
detector takes the slot. A sweep reads the slot one tile per cycle and
broadcasts each tile to ``LANES`` code lanes. Every lane generates its own
144-chip code and accumulates the energy of the code-signed tile sums. After
``ceil(256 / LANES)`` passes the metric store holds all 256 energies and their
sum. The peak search scales the mean by the threshold factor and picks the
strongest code above it. The estimate-and-cancel pass then reads the slot
again, forms the chosen code's tile estimates and phase slope, and writes the
residuals back, so the next sweep can find a weaker user. The CORDIC turns the
slope into the timing word, and the report unit queues the reports for the
MAC.

==================  ====================================================================
Unit                Job
==================  ====================================================================
rcd_ingest          parses beats, decodes packets, matches tones to tiles, turns symbol 1
                    back, zero-fills missing tones, queues bank writes, frames regions
rcd_slots           owns the three region slots and their captured configuration
rcd_bank_port       one per tone bank: port A writes from ingest, port B reads for sweeps
                    and reads and writes for cancel
rcd_sweep           passes, bank read addresses, lane seeds by PRBS jump, lane control,
                    drain to the metric store
rcd_broadcast       one copy of the tile registers for each group of four lanes
rcd_lane            steps its PRBS, signs and sums the tile, rounds, squares, accumulates
rcd_metric_store    the single-port 256x32 store, drain writes, the energy sum
rcd_peak            reads the store, forms the threshold, picks the code
rcd_cancel          despreads the chosen code, tile estimates, residuals, phase slope
rcd_cordic          vectoring of the slope sums to the timing word
rcd_report          formats reports and queues them
rcd_control         runs sweep, peak, estimate and cancel for each user, ends the region
wrappers            rcd_sram_2p_512x32, rcd_sram_1p_256x32, rcd_clock_gate,
                    rcd_reset_sync: the only places where kit cells and macros appear
==================  ====================================================================

Arithmetic
----------

Every figure in a report is defined here bit for bit. The reference model
(``model/``) implements exactly these rules. ``>>`` is an arithmetic shift
right (rounding towards minus infinity), and ``clamp(v, lo, hi)`` limits v to
the range.

Codes
~~~~~

The ranging PRBS has the generator 1 + x + x^4 + x^7 + x^15. Its state is 15
bits, s[0] to s[14], loaded with the configured seed (seed bit i into s[i]).
Each step gives one bit, b = s[0] xor s[3] xor s[6] xor s[14], and then shifts:
the new state is (s << 1 | b), kept to 15 bits. Bit n of the sequence is the b
of step n, counting from 0 at the seed. Code k (0 to 255) is bits 144k to
144k + 143, and its chip j is +1 for a bit of 0 and -1 for a bit of 1. Chip
4t + p of a code signs tone p of tile t, in both symbols and both antennas.
A seed of 0 gives all-plus chips for every code, which is legal but useless.

Energy
~~~~~~

For code k, tile t, symbol s and antenna a, with tones x_p (p = 0 to 3) from
bank p:

* tile sum: T = sum over p of c(4t+p) x_p, separately for I and Q (15 bits,
  -8192 to +8192)
* rounded sum: R = clamp((T + 8) >> 4, -512, 511), separately for I and Q
* energy term: R_I^2 + R_Q^2 (at most 524,288, when both R are -512)
* code energy: E(k) = min(sum of all 144 terms, 2^24 - 1)

The sum runs over 36 tiles, two symbols and two antennas. Accumulating with
saturation at every step gives the same result, because every term is
positive.

Threshold and peak
~~~~~~~~~~~~~~~~~~

* energy sum: S = sum of E(k) over the 256 codes (32 bits, no overflow)
* mean: S >> 8
* threshold: (S x F) >> 12, with F the threshold factor (so mean times F/16)
* candidates: codes with E(k) above the threshold (strictly) that have not
  been reported for this region
* chosen code: the candidate with the largest E(k), the lowest code number on
  a tie

With no candidate, the region ends.

Estimate, residual and slope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chosen code, every tile t, symbol s and antenna a, with tones x_p:

* despread tones: d_p = c(4t+p) x_p (13 bits, -2048 to +2048)
* tile sum: T = d_0 + d_1 + d_2 + d_3 (15 bits)
* estimate: E = (T + 2) >> 2 (13 bits, -2048 to +2048)
* residual: r_p = clamp(x_p - c(4t+p) E, -2048, 2047), for I and Q
* slope terms: for p = 0, 1, 2, the product conj(d_p) d_(p+1), that is
  real part d_p,I d_(p+1),I + d_p,Q d_(p+1),Q and imaginary part
  d_p,I d_(p+1),Q - d_p,Q d_(p+1),I

The slope sums P_0 and P_1 add the slope terms of symbol 0 and symbol 1
over all tiles and both antennas (32 bits each part, no overflow). The
residuals replace the tones in the banks, except on the last user that the
user limit allows, where nothing is written.

Timing word
~~~~~~~~~~~

Ingest has already turned symbol 1 back by the cyclic prefix phase step
(interface specification, *Tone matching and missing tones*), so both
symbols give the same slope and their sums simply add. The CORDIC runs 16
vectoring iterations on 36-bit signed x and y and a 16-bit angle z in units of
pi/32768. The angle table is
A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
(round(atan(2^-i) / pi x 32768)).

Vectoring of (x, y):

#. If x < 0 and y >= 0: (x, y) becomes (y, -x) and z starts at 16384. If
   x < 0 and y < 0: (x, y) becomes (-y, x) and z starts at -16384. Otherwise z
   starts at 0.
#. For i = 0 to 15: if y >= 0, (x, y, z) becomes
   (x + (y >> i), y - (x >> i), z + A_i), else
   (x - (y >> i), y + (x >> i), z - A_i).

The timing word is the low 16 bits of z after vectoring
V = P_0 + P_1. Every z is kept to 16 bits, two's complement, throughout.
When V = 0 the timing word is 0. The vectoring alone would give the sum of
the angle table there, 18182, which is no slope, and release 1.0 reported
it (review B7).

We do not test the 72 bits of V. After the quarter turn x is zero or
positive, and each iteration adds at least ``|y >> i|`` to it, while the first
one adds ``|y|`` in full. So x after vectoring is zero exactly when V is zero,
and rcd_cordic clears the word on a zero test of x's 36 bits. In release
1.1 that test is wired on spare gates (*Spare cells*).

Region sequence
~~~~~~~~~~~~~~~

For a region with user limit L (values above 4 act as 4):

#. For user u = 0 to L - 1: sweep, peak. Without a chosen code, stop. Else
   estimate (with residual writes if u < L - 1), CORDIC, and the user report
   with E(k) of this sweep.
#. The end-of-region report, with the mean of the last sweep (0 if L is 0) and
   the number of users reported.

Memories
--------

The tone banks are four two-port RM_IHPSG13_2P_512x32_c2_bm_bist macros, one
tone per word. A slot holds 36 tiles x 2 symbols x 2 antennas = 144 words per
bank, and three slots use 432 of the 512 words. The address is
slot x 144 + tile x 4 + symbol x 2 + antenna. Ingest owns port A and writes
only the slot that it fills. The detector owns port B and touches only the
slot that it processes. The macro has no conflict handling, and slot control
never hands one slot to both sides. The metric store is one single-port
RM_IHPSG13_1P_256x32_c2_bm_bist, one energy per word in bits [23:0].

Ingest writes two words (both antennas) for each ranging tone. Consecutive
tones of a tile go to different banks, so a write queue of two entries per bank
takes one tone beat per cycle; the pauses at symbol boundaries are ingest's
framing (interface specification, *Flow control*).

Sweep and lane pipeline
-----------------------

A pass loads the seeds of ``LANES`` codes, reads the 144 words of the slot in
address order (one tile of four tones per cycle, broadcast to every lane),
drains the pipeline and moves the energies to holding registers. They are
written to the metric store one a cycle while the next pass runs. The seed of
lane l in a pass is the seed of the pass's first code advanced by l jumps of
144 steps, from a fixed jump matrix, so no lane runs the PRBS through other
codes. Lanes whose code is 256 or more (the last pass, unless ``LANES`` is
16) stay disabled with their clock stopped, write nothing and add nothing to
the sum.

A tile takes six cycles from the bank address register to the accumulator,
and the accumulate closes in one cycle.

=====  ======================================  ============================================
Stage  Register at its end                     Work
=====  ======================================  ============================================
1      macro input latch                       address from the bank port register
2      bank output register, at DOUT           macro access (6.56 to 6.86 ns, slow corner)
3      broadcast registers, one copy a group   wire from the bank to the centre
4      tile sums, 2 x 15 bits                  chip signs, four-tone sums
5      squares, 2 x 19 bits                    rounding with saturation, squares
6      energy, 24 bits                         I^2 + Q^2, saturating accumulate
=====  ======================================  ============================================

Flat synthesis would merge the broadcast copies, which have equal inputs,
into one register per bit driving every lane, above the kit's fanout limit
of 8. The copies are kept apart by a keep attribute, and the floorplan check
counts them in the netlist.

Cancel pass
-----------

The cancel pass reads one word (four tones) of the chosen code's slot every
other cycle on port B and writes the four residuals in the free cycles.
A write trails its read by seven cycles: the bank port register, the macro,
the bank output register, the cancel input register, the sum, the residual,
and a second register at the bank port that carries the residual back across
the die. The lag is odd, so a write never meets a read. A pass takes
2 x 144 + 7 = 295 cycles, and the next sweep starts after the last write.

Cycle budget
------------

With 12 lanes a sweep is 22 passes of about 151 cycles (1 seed load, 144
reads, 6 drain), that is about 3,322 cycles, and 26 x 151 = 3,926 with 10
lanes. The peak search reads 256 energies (about 260 cycles), a cancel pass
takes 295 cycles and the CORDIC about 20. A four-user region then takes four
sweeps, four peak searches, four estimate passes and the CORDIC runs, about
15,600 cycles with 12 lanes and 18,000 with 10, against the 24,000 cycles
(200 us) that the MAC allows so that it can answer in the next frame. The
budget holds for a region that finds the detector idle. Ranging regions come
once a frame (5 ms, 600,000 cycles), so a region waits behind another only in
a burst.

Clocking and reset
------------------

``clk_core`` is the only functional clock. Every register is on one tree
built from the ``clk`` pin. Clock gates (``rcd_clock_gate`` on
sg13g2_slgcp_1) stop every unit that has nothing to do: each lane, the cancel
unit and the CORDIC since release 1.0, and since release 2.0 also ingest, the
slots, each bank port, the sweep's seed chain and holding registers, the
broadcast copies, peak search, the metric store and the report queue
(section *Power*). A lane gate is open while its lane holds a code below 256
in the current pass, from the seed load to the end of the drain. The gates'
test enable is ``scan_en``, so shift reaches every flop.

The SRAM clock pins are tapped from the tree ahead of the registers, by
``sram_clock_advance`` (0.30 ns in releases 1.0 to 2.0, 0.90 ns since 3.0;
section *Speed grade*). The lead gives the tone banks' read paths time and
gives back the macro inputs' hold (0.85 to 1.09 ns at the slow corner); hold
repair covers what the lead does not.

The tree's targets are an insertion delay of at most 3.0 ns and a register
skew of at most 5% of the period at every corner (0.40 ns up to release 2.0,
0.375 ns at 7.5 ns), which ``scripts/clock_report.tcl`` measures on the routed
layout. The insertion delay counts every register, the scheduled ones
included. The bank queues' and the peak search's registers are clocked late
on purpose (section *Speed grade*) and are left out of the skew alone.

The tree builder clocks each gate from its own estimate of the subtree below
it, and that estimate can be off by more than a buffer. In run 3 the cancel
unit's 623 registers came out about 0.16 ns ahead of the rest and alone set
the skew. After the tree is built, the flow therefore compares the mean
arrival of each gate's registers with the register mean at the slow corner,
and puts up to four sg13g2_buf_2 in front of a gate whose registers are more
than 0.05 ns early.

That balancing works on placement parasitics, and in release 2.0 they proved
too rough for the target: on run 10's routed layout they put the register
mean at 2.65 ns where the extraction put it at 1.95 ns, the cancel unit's
registers 0.01 ns after the mean on average where the extraction put them
0.14 ns before, and the slots' registers 0.09 to 0.12 ns after the mean where
the extraction put them 0.19 ns after it (``scripts/clock_estimates.tcl``,
a probe run on run 10's final database). Run 10 missed the skew target
(0.491 ns at slow). The ECO stage
therefore balances the tree once more on the routed database, against the
extracted parasitics of each corner (``flow/clock_balance.tcl``), before any
other edit:

* The tree builder hangs a few registers on nets that also drive the next
  level's buffers, so that they miss one buffer. Where those registers switch
  more than 0.10 ns before the register mean, each group of them within
  30 um of each other gets a leaf buffer (sg13g2_buf_4) placed at the group.
  One buffer for all of a net's registers was tried first (run 12): the net
  held spare flops of several clusters, and the buffer at their centre gave
  them 0.195 ns of clock slew at the typical corner, over sign-off's 0.15 ns.
* A delay buffer of the tree builder's or of the tree stage's comes out when
  every register below it switches more than 0.10 ns after the mean, none of
  them would then be more than 0.05 ns early, no SRAM clock pin is below it,
  and the net above stays within the fanout limit. One buffer comes out above
  any register in a round, for up to three rounds.
* Since release 3.0, a clock buffer whose loads see more than 0.20 ns of
  slew at slow takes the next larger cell, unless it drives an SRAM clock
  pin (sign-off bounds the clock slew at 150 ps at typical, about 0.63 of
  the slow figure there). In run 17 a tree-level sg13g2_buf_8 of the free
  clock drove six spare flops and a register over 660 um, and sign-off read
  151.7 ps at typical at the farthest spare flop.
* Since release 3.0, a leaf buffer above registers that switch more than
  0.18 ns after the mean takes the next larger cell (sg13g2_buf_4, _8, _16),
  and a leaf that already has the largest cell hands the step to its parent,
  one buffer above any register in a round, for up to four rounds, unless a
  register below would then be more than 0.10 ns early or an SRAM clock pin
  or a scheduled register is below. Run 16's latest registers (0.22 to
  0.33 ns after the mean at slow, 76 of them) hung on the free clock's tree,
  whose leaves the tree stage had downsized to sg13g2_buf_4 against
  estimated wires and which stood 350 to 450 um from their parents; no delay
  buffer stood above them. On run 16's final database this step changed 41
  buffers (35 leaves, 6 parents) and the register skew at slow fell from
  0.464 to 0.332 ns (a probe that sourced ``flow/clock_balance.tcl`` there;
  the ECO stage of the next run is the first to route it).
* Up to release 2.0 the bank queues' gates then got their two delay buffers
  (useful skew for the turn-back path); since release 3.0 the tree stage
  schedules them (section *Speed grade*). Setup and hold are repaired; the
  electrical repair's new buffers are at least sg13g2_buf_4, since it times
  their new nets on their pins alone (in run 17 it split a net that an
  antenna diode had taken over the fanout limit with an sg13g2_buf_1 whose
  routed net carried 0.129 pF: -0.427 ns at sign-off).
* Since release 3.0 the ECO stage then extracts its routed result and reads
  it per corner, as sign-off does, and while setup misses, repairs it by
  sizing and pin swaps alone (no new net), legalizes and routes the changed
  nets again, for at most two rounds. On run 17's database (trial T20) the
  first round read -0.252 ns, four cells went up a size, and the second read
  +0.104 ns.

In run 13 this gave 56 leaf buffers on 28 nets and took out two delay
buffers (above the slots' gates and the report head's gate), and the
register skew fell from 0.491 to 0.294 ns at slow and from 0.220 to
0.134 ns at fast (``scripts/clock_report.tcl``). Sign-off's own skew
figure fell from 0.470 to 0.303 ns.

``rst_n`` passes the two-stage synchronizer in ``rcd_reset_sync`` in both
directions. The synchronized reset clears ``tone_ready`` and ``rpt_valid``
through their D inputs, and two more flops later it becomes the internal
asynchronous reset of every register, these two included, so they stay low
until the internal reset is released (interface specification,
*Reset*). With ``test_mode`` high, ``rst_n`` drives both directly.

=======  ====================  =========  =======  ==================
Mode     Clock (period, ns)    test_mode  scan_en  rst_n
=======  ====================  =========  =======  ==================
func     clk_core, 7.5         0          0        free, asynchronous
shift    clk_scan, 40          1          1        1
capture  clk_scan, 40          1          0        free, timed
=======  ====================  =========  =======  ==================

Scan uses mux-D flops (sg13g2_sdfrbp and sg13g2_sdfrbpq) in eight chains of
equal length, swapped in before the power grid and stitched by location after
global placement. No chain ends on the synchronizer's first stage.

Speed grade
-----------

Release 3.0 runs ``clk_core`` at 7.5 ns (133 MHz) with the function, the
macros, the outline, the pins and the power grid of release 2.0. The
specification bounds the functional period at 8.333 ns, so 7.5 ns lies
within it; the port budgets stay in nanoseconds (tone stream 3.3 ns, report
stream 4.2 ns), and the uncertainties (0.25 ns setup, 0.05 ns hold) and the
5% derates are unchanged.

Measurement
~~~~~~~~~~~

Run M1 placed 2.0's RTL at 7.5 ns with nothing else changed (the flow of
release 2.0, scan flops, clock gates, derates and uncertainty in, ideal
clocks as at every placement; ``scripts/unit_slack.tcl``, record in the runs
folder). Synthesis does not see the period: its netlist is byte-identical to
run 13's. After the placement stage's own repair, 171 of 20,938 endpoints
failed, with -42.1 ns in all:

=============  ========  ========  =========  ========================================
Unit           Failing   TNS (ns)  WNS (ns)   Worst path
=============  ========  ========  =========  ========================================
bank ports     96        -26.48    -0.609     tone bank read: 6.91 ns access (derated)
                                              into ``b_rdata``
CORDIC         17        -5.36     -0.843     35 rebuffer cells (3.98 ns) strung on a
                                              3.9 ns path by setup repair
ingest         48        -8.76     -0.222     partial products through the rounding
                                              adders into a bank queue word, 39 logic
                                              stages (5.93 ns)
peak search    10        -1.48     -0.306     19 rebuffer cells (2.0 ns) on the
                                              threshold path
lane           0         0         +0.088     the one-cycle accumulate, 41 stages
metric store   0         0         +0.094     energy sum
cancel         0         0         +0.066     tile estimate word
report         0         0         +0.066     report word
=============  ========  ========  =========  ========================================

From the macros' Liberty at the slow corner (``scripts/macro_timing.py``):
a tone bank's access is 6.61 ns at 0.107 ns of clock slew and 5 fF (6.45 to
6.86 ns over the tables), 6.94 ns with the 5% derate; the metric store's is
5.18 ns (5.44 ns derated). Address and data inputs need -0.6 to -0.8 ns of
setup and 0.85 to 0.98 ns of hold (0.17 to 1.38 ns over the tables), the
enables 0.12 to 0.45 ns of setup and 0.38 to 0.41 ns of hold. With a
sampling register's 0.40 ns of setup and 0.25 ns of uncertainty, a one-cycle
bank read at 7.5 ns without a clock lead has -0.09 ns for the wire and the
output buffer, and the metric store 1.41 ns. At placement every macro input
had at least 5.86 ns of setup slack, and every path out of a tone bank's
data outputs failed by 0.18 to 0.61 ns.

Failing classes and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. **Tone bank reads.** Two ways fit 7.5 ns. A scheduled clock lead on the
   macros costs their input paths what it gives the read: with 0.90 ns of
   lead, the inputs keep about 5 ns of setup slack, and their 0.85 to
   1.09 ns of hold need comes almost whole out of the lead instead of out of
   hold buffers. The read then has 0.90 - 0.61 = +0.29 ns at placement, less
   what the tree's spread and the wires take. A two-cycle read needs a
   multicycle path of 2 backed by a proof (address and read enable held for
   two cycles, DOUT never sampled between), halves port B's read rate, so
   that one tile a cycle needs a second read on port A, which ingest uses for
   its writes in every cycle of a tone beat, and its extra cycle must come out
   of the six-cycle tile latency: the broadcast copies would have to merge
   into the DOUT register, which the kit's fanout limit of 8 forbids for
   ten lanes. We take the lead: ``sram_clock_advance`` 0.90 ns, expected
   gain 0.90 ns on 96 endpoints, and fewer hold buffers at the macro inputs.
#. **Rebuffer chains.** The CORDIC's and the peak search's misses are not
   logic: setup repair strung 35 and 19 single buffers on side paths and then
   failed on them, as it did at the tree stage in 2.0. Without the chains the
   CORDIC's worst path is 3.9 ns. The placement stage now takes every
   rebuffer cell out after its repair and repairs again by sizing and pin
   swaps, as the tree stage did (expected: both units near 0 or better; in
   T12 the CORDIC came to -0.036 ns and the peak search to -0.129 ns). The
   global-route stage keeps its rebuffer cells: in trial T15 they were no
   chains, and taking them out cost 0.6 ns there.
#. **The turn-back path into the bank queues.** The partial-product
   registers have only 0.09 ns of slack and the turn registers 1.25 ns, so
   the rounding adders cannot move into the stage before; a register after
   them would add a cycle to every bank write and move the slot hand-off. The
   queue words' outputs, though, have 4.9 ns of slack (one multiplexer to the
   bank ports' A registers). The queue gates therefore take their place in
   the tree at the tree stage: delay cells in front of each queue gate's
   clock pin until the setup slack into its registers reaches 0.15 ns, at
   most eight, while the slack out of them stays above 1.0 ns and while the
   latest of its registers stays within 2.85 ns at the slow corner with the
   stage's placement parasitics, which leaves 0.15 ns of the 3.0 ns
   insertion target for the routed extraction and the ECO stage
   (``flow/cts.tcl``). Paths out of the registers that end below the same
   gate do not count, since the delay moves both ends, and a gate whose last
   cell gained less than 0.02 ns stops. Release 2.0 put two such cells in at
   the ECO stage; 3.0's ECO stage adds none. The queues' registers are
   clocked late on purpose and are reported beside the register skew, not
   in it; they count in the insertion delay.
#. **The peak search's threshold.** At the search's start the bar loads the
   region's energy sum times its factor, shifted by 12: a 32 x 8 product in
   one cycle from the metric store's sum and the slot's factor. It passed at
   placement (-0.13 ns after the rebuffer chains came out) but missed by
   0.57 ns after the tree in trial T12, where the slots' registers came out
   0.35 ns after the peak search's. A multicycle path of 2, or a register
   for the product, would need both inputs to be stable in the cycle before
   the start, held by an assertion or a proof; but the peak search's own
   paths to other units have 3.2 ns of slack after the tree (run 13's tree
   at 7.5 ns). Its gate is therefore a scheduled gate like the queue gates,
   and the RTL stays as it is.
#. **Tight paths.** The lanes' one-cycle accumulate (+0.088 ns), the metric
   store's sum, the cancel unit's estimate word and the report word keep
   their logic; the fixed latencies forbid a register in the accumulate, and
   the stages' repair by sizing covers the rest.
#. **The CORDIC's iteration adders** (found in run 16, after the classes
   above were fixed: -0.326 ns at sign-off, 34 endpoints, all into the
   CORDIC's ``x`` and ``y``). The shift count's register drives the barrel
   shifter, and the 36-bit add behind it came out of synthesis as about 36
   levels of NAND2 and NAND3 (4.2 ns of the path's 6.8 ns), though Yosys
   builds a Kogge-Stone carry tree of 20 gate levels for it: the platform's
   ABC area script maps each path only as fast as the network's slowest
   path needs under ABC's own delay model, and it has no place for a delay
   target, so ``ABC_CLOCK_PERIOD_IN_PS`` changes nothing (the CORDIC
   synthesized alone gave the same netlist for targets of 3.0 to 7.5 ns).
   A carry-select split in the RTL gained nothing after ABC (5.38 against
   5.31 ns, the CORDIC alone at slow without wires). The fix is therefore in
   synthesis: the carry tree of adders of 36 bits and more, which are
   exactly the two iteration adders, is given as the kit's AO21 and AND2
   cells (``flow/lcu_cells.v``), which ABC keeps. Alone, the CORDIC's worst
   path fell from 5.31 to 4.46 ns for 3,078 um2 more area (12% of the
   unit, 236 cells). In trial T17 the block's placed area grew by
   5,900 um2 (0.4%) and its instances before placement by 1,125; the rest
   of the count comes from ABC mapping the whole netlist anew, which any
   change of its input does (not broken down by unit). The tree stage's
   worst setup slack rose
   from run 16's -0.119 to +0.062 ns, with no CORDIC path among the worst.

No RTL change is needed (the CORDIC's fix is in synthesis), so release
3.0's RTL is release 2.0's, frozen at
commit 5592250 (section *Floorplan*); the bench, coverage and mutants are
those of the 3.0 sign-off run. The two fixed latencies hold as before: a tile
takes six cycles from the bank address register to the accumulator, and the
accumulate closes in one cycle (section *Sweep and lane pipeline*), both
proved on the RTL in ``tests/formal``. The four-user region's cycle count
does not change with the period.

Where release 3.0 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Run 14 failed on a 50-cell rebuffer chain and two slow SRAM inputs, run 16
on the CORDIC's iteration adders (-0.326 ns), run 17 on an ECO buffer timed
without its wire (-0.427 ns) and a clock slew of 151.7 ps, and run 18 on the
router's patches that the ECO's sizing rounds dropped; each cause is fixed in
the flow (sections above, *Clocking and reset*). Run 20, one clean run at
64d9b7d, ended in SIGNOFF PASS at 7.5 ns, but our floorplan check failed on
it: the tree stage's legalization had moved spare cells, and one cluster
came out 26.0 um wide against the spare plan's 25 um. Since 664ae1d every
legalization after the spares are placed holds them (``legalize`` in
``flow/common.tcl``). Run 22, one clean run at 5421a3d with that flow and the
views of its layout, signs release 3.0 off: SIGNOFF PASS with every own check
passing, setup +0.097 ns and hold +0.082 ns in every mode, register skew
0.283 ns at slow and 0.124 ns at fast, 44.40 mW and 54,862 nJ on the
workload (1.0% below release 2.0; plan target at most 5% above), idle
6.413 mW, and ``make release`` passing at 8fb2218. 7.5 ns is therefore
released as 3.0's grade; no slower grade was needed. The RTL is release
2.0's (freeze above); run 22's bench, coverage and mutants passed on it. The
record of release 3.0 in the runs folder follows each run.

Where release 3.1 stands
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion target counts every register (*Clocking and reset*). Over
every register release 3.0's layout reads 2.332 to 3.038 ns at slow: the
scheduled gates of the bank queues had taken up to five delay cells, and
queue 2's registers came out 0.505 to 0.600 ns after the register mean.
Since release 3.1 a scheduled gate takes no cell that would put its latest
register past 2.85 ns at slow (*Speed grade*, the turn-back path). Run 26,
one clean run at 59597df, signs release 3.1 off with insertion 2.331 to
2.751 ns at slow, register skew 0.287 and 0.131 ns, setup +0.111 ns (now on
the turn-back path) and hold +0.059 ns; figures and record in the README
and the runs folder.

Wire parasitics of the flow's estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.0 the flow estimated wires with the platform's values
(2.07 and 2.49 ohm/um for signal and clock wires, 0.17 and 0.14 fF/um). On
run 13's routed layout the kit's extraction gives about 0.44 ohm/um on
Metal2 to Metal5 and 20 ohm per via, and 0.14 fF/um
(``scripts/wire_rc_fit.py``, which writes ``flow/wire_rc.tcl`` from the DEF
and the SPEF; resistance fits each net within 0.4%, capacitance within 21%
at the median, since coupling varies). Since release 3.0 every estimate uses
these values, each corner's capacitance scaled as its extraction is (slow
1.12, fast 0.88).

The probe that compared the tree stage's clock arrivals with the extraction
(``scripts/clock_estimates.tcl``), and with it the clock report and the gate
report, timed the extraction wrongly up to release 2.0: extracting within the
session annotated an extraction corner that neither timing corner uses, so
their wires had no capacitance. The 1.95 ns register mean of run 13 quoted in
release 2.0 was that of ideal wires; read per corner, as the final stage and
sign-off read it, the extraction gives 2.515 ns at slow, and the register
skew 0.303 ns at slow and 0.139 ns at fast, where 2.0's record gave 0.294
and 0.134 ns. All four scripts now read the extraction per corner
(``read_routed_parasitics`` in ``flow/spef.tcl``).

Size
----

The requirements put the block at about 32,000 placed cells, as an estimate
to be replaced by trial synthesis. The ten-lane RTL of the freeze synthesizes
to 52,503 logic cells (sign-off's count, buffers and ties aside), and the
routed block of run 7 places 62,318 cells. The plan's size is therefore about
62,000 placed cells at ``LANES`` 10, of which 540 are spare cells.

The lanes come to about 1,600 cells each, 16,300 in all. Ingest, whose
turn-back multiplies every tone of symbol 1, and cancel, which despreads,
estimates and writes residuals in one pass, together hold 25,600 cells, more
than all ten lanes. The table gives cells
and cell area by unit. The netlists are flat, so a cell without a unit in
its name is counted with the nearest named cell that it drives
(``scripts/unit_size.py``). Synthesis buffers are removed before placement
and the flow then adds its own, counted in the last rows. The table is from
run 7's netlists (excerpt in the runs folder).

==========================  ===========  =========  ===========  =========
Unit                        Synthesized        um2        Final        um2
==========================  ===========  =========  ===========  =========
ingest                           15,831    208,037       15,824    228,389
slots                               444      9,377          445     11,482
bank ports                          716     25,594        1,669     39,068
broadcast                           291     14,131          288     18,289
sweep                             2,154     39,113        2,158     46,401
lane 0                            1,643     19,978        1,648     21,680
lane 1                            1,623     19,953        1,628     21,678
lane 2                            1,648     20,143        1,648     21,591
lane 3                            1,649     20,020        1,645     21,399
lane 4                            1,647     20,025        1,646     21,488
lane 5                            1,626     19,922        1,625     21,344
lane 6                            1,641     20,071        1,639     21,518
lane 7                            1,612     19,806        1,611     21,232
lane 8                            1,606     19,776        1,606     21,213
lane 9                            1,614     19,796        1,623     21,524
metric store                        431      7,336          551      9,545
peak                              2,293     28,165        2,286     30,106
cancel                            9,813    121,743        9,813    131,207
CORDIC                            2,403     26,774        2,402     28,211
report                            1,386     21,092        1,386     24,779
control                             460      8,170          461      9,740
top-level logic                       0          0            3         22
bank ports (SRAM macros)              4    602,601            4    602,601
metric store (SRAM macros)            1     49,488            1     49,488
synthesis buffers and ties       56,644    536,358            0          0
clock tree                            0          0        1,694     37,277
hold buffers                          0          0          558      9,112
port buffers                          0          0          146      1,061
SRAM output buffers                   0          0           86        924
repair buffers                        0          0        5,411     42,758
antenna diodes                        0          0          116        631
spare cells                           0          0          540      8,034
spare ties                            0          0          162      1,176
total, macros aside             109,175  1,245,379       62,318    892,879
==========================  ===========  =========  ===========  =========

Floorplan
---------

Sizes come from the measured synthesis of the ten-lane RTL (commit 11bf435).
The RTL was frozen at that commit (RTL freeze), and the flow uses the outline
below as fixed. After the freeze an RTL change needs a reason from a report,
a review or a failing test. Release 2.0 keeps the outline, which is not
computed again from its smaller cell area, and its RTL is frozen at commit
5592250, where the clock gates, the new report queue and the bank queues'
gates are in and the bench passes 12 of 12 runs, coverage reaches 100% of
lines and 98.3% of branches, and 27 of 30 and 16 of 20 mutants are caught.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Standard cells, scan flops         790,042 um2
at their scan size
Macros                             4 x 150,650 + 49,490 = 652,090 um2
Core at 46%                        1,442,132 / 0.46 = 3.135 mm2
Core                               2018.88 x 1553.58 um (1.30:1)
Die                                2039.04 x 1576.26 um
Core inset                         10.08 um (21 sites) in x, 11.34 um (3 rows)
                                   in y
Pin group                          153 pins on a 2 um pitch, 304 um
South gap between the banks        2018.88 - 2 x 685.49 = 647.9 um
=================================  ===========================================

The four tone banks (685.5 x 219.8 um) sit in the core's corners, flush with
its edges. Their pins are on one long edge, so the southern pair is placed in
MX and the northern pair in R0, and every pin edge faces the central band.
Bank 0 is south-west, 1 south-east, 2 north-west and 3 north-east. The metric
store (416.6 x 118.8 um) sits against the west edge at mid-height, in R0, with
a 40 um halo. The banks have 10 um halos, which keeps their output registers
close to the DOUT pins and leaves room for pin escape. Macros are placed only
in R0, MX, MY or R180, so their Metal4 supply pins stay vertical.

The pin group is centred in the south gap on Metal4, which keeps it off the
Metal2 that the cells use. Ingest and slot control are pulled towards the
tone pins and the report queue towards the report pins by the placer's own
wire length, not by fences. The lanes and their broadcast copies fill the
centre, and no signal crosses an SRAM: the router sees no Metal4 or Metal5
capacity over them, and Metal2 and Metal3 are in their obstructions.

Every port that switches has a buffer between the pin and the logic, put in
at detailed placement. The SRAM output pins allow only 64 fF, and a routed
wire to a multiplexer 350 um away reached 76 fF in run 3, so an SRAM output
whose net spans more than 150 um gets its own buffer just outside the halo.
A delay cell sits between ``rst_n`` and the synchronizer's first stage. The
capture mode times ``rst_n`` with a hold check, which the functional
constraints of the flow leave out, and without the cell the path missed hold
by 0.034 ns at the fast corner.

Spare cells
~~~~~~~~~~~

After release the logic can change only by a metal ECO, so the layout carries
spare gates. There are 540 of them, about 1% of the 52,503 logic cells, in 54
clusters of ten. The clusters sit at the centres of a 9 x 6 grid of tiles
over the core, 224 um by 259 um, so that no point of the core outside the
macros is more than about 170 um from a cluster. A centre that falls on a
tone bank or its halo moves to the bank's edge facing the centre band. The
clusters go in after global placement, and detailed placement legalizes them
around their centres.

===============  =====  ========================================================
Cell             Count  Use
===============  =====  ========================================================
sg13g2_nand2_2   2      general logic, with the NOR2 any small function
sg13g2_nor2_2    2
sg13g2_inv_2     2      inversion, polarity fixes
sg13g2_a21oi_2   1      AND-OR, a gated select in one cell
sg13g2_mux2_1    1      a select or a hold loop
sg13g2_buf_2     1      a repeater for an ECO wire
sg13g2_dfrbpq_1  1      a register, already clocked from the tree
===============  =====  ========================================================

Each row of a cluster has its own tie-low cell, and the cluster one tie-high
cell. Every gate input is tied low and every output is open. In run 6 the
cluster shared one tie-low net over both rows, and the router left one of
those nets as two paths that touched only end to end, which extraction read
as an open. The flop's clock pin is on the tree and its
reset pin is tied high, so an ECO that needs a register needs no new clock
branch. The gates are dont_touch so that repair neither resizes nor removes
them. The flops are not, because the tree builder stops at a dont_touch sink.
The floorplan check holds the count, the mix, the ties, the cluster radius
(25 um) and the spread (200 um from any core point outside the macros).

The fix of review B7 (timing word 0 when V is 0) is the first user, in
release 1.1. The review estimated a zero test of the 72 bits of V and a
clear of the 16-bit word, about 90 gates. The patch is much smaller. It
tests x after vectoring (*Timing word*), and it needs no clear of its own,
because the report already gates the word with ``report_pending`` in 16
NAND2 gates. Gating that enable with "x is not zero" clears the word. The
patch is a 36-input OR tree of 36 spare gates (12 NOR2, 7 A21OI, 7 MUX2, 9
NAND2, one inverter) over nine clusters, six levels deep, and one MUX2 that
forms the new enable near the report. It moves three existing pins to the
new enable and takes no spare flop. scripts/eco_patch_map.py maps it on
release 1.0's database, nearest clusters first, and writes
flow/eco_b7_patch.tcl, which the ECO stage applies. The stage routes the 90
nets that the patch touches (37 new, 36 bits of x, the old enable and 16 tie
nets) on Metal1 to Metal5. The detailed router also moves a few neighbouring
nets where the new wires conflict with them, 11 in release 1.1.

Power grid
----------

Metal1 rails run under every row and climb by via stacks to vertical
TopMetal1 straps, 4.0 um wide, a VDD and a VSS in every 75.6 um, 8 um apart.
These straps are the block's supply pins. Over the SRAMs, Metal5 straps
(2.0 um at a 20 um pitch) cross the macros' Metal4 supply pins and join
TopMetal1. The 20 um pitch crosses the VDD! shapes of a tone bank, most of
which stop 47 um short of its pin edge. We dropped Metal5 straps over the
logic: running parallel to the Metal1 rails they could not feed them, and they
blocked the rails' via stacks to TopMetal1. TopMetal2 is never drawn. The
static drop is taken with feed points where the chip's TopMetal2 straps are
assumed to cross ours, every 150 um for each net (integration notes,
*Supply*), and must stay within 3% on each rail.

Power
-----

Each of the three blocks in the baseband spends most of a 5 ms frame (600,000
cycles) waiting for its next ranging region, so we judge power by two
figures besides the workload's. Sign-off's power check gives the workload
power (``power_mw``): the mean over the bench run ``workload`` on the final
netlist with extracted parasitics at the typical corner. Idle power is the
same check on the same layout over the gap of the case ``idle``
(``signoff/rcd_idle.toml``): the block is configured, has ended a region and
sent its report, the clock runs, and no beat comes for 60,000 cycles. The
window starts 310 cycles after the report. The frame figure is the mean over
one frame with one four-user region,

   P_frame = (E_region + P_idle x (5 ms - T_region)) / 5 ms,

where E_region and T_region are the workload's energy and time over its
eight regions (``scripts/frame_power.py``). The workload spaces its region
starts 20,000 cycles apart, so E_region includes about 2,000 cycles of
waiting at the workload's own activity.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1 (run 9) draws 58.6 mW on the workload and 32.5 mW idle, and its
frame figure is 33.4 mW, so the idle figure decides the frame. By unit
(``scripts/power_units.py`` on sign-off's instance table):

========================  ==========  ==========
Unit                      Workload    Idle
                          (mW)        (mW)
========================  ==========  ==========
clock buffers             18.21       14.07
ingest and slots          7.77        8.02
tone banks and ports      12.84       2.30
lanes (ten)               9.97        0.48
broadcast copies          2.40        1.50
sweep                     2.22        2.58
report queue              1.29        1.28
peak search               0.63        0.72
cancel and CORDIC         0.58        0.00
metric store              0.45        0.47
control and reset         0.48        0.57
spare cells               0.34        0.34
buffers and clock gates   1.37        0.14
total                     58.55       32.49
========================  ==========  ==========

Most of it is clock. A register that is clocked but holds its value costs
about 4.4 uW at the typical corner (sweep, peak search and control average
4.3 to 4.4 uW a flop), against 0.5 uW for the cancel unit's gated flops, and
its share of the tree's leaves costs about 2.5 uW more (14.07 mW of buffers
for about 5,700 clock pins). In 1.1 only the lanes, cancel and the CORDIC
were gated. Ingest alone has 1,399 flops, and its framing and turn-back
pipeline runs only while beats come, which is 8% of the workload and none of
the idle time. The tone banks' macros draw 10.4 mW of the workload, all of it
in accesses: the Liberty gives a macro no clock power while its enable is
low, and every sweep read and cancel write is needed.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Each change stops clocks where the table shows registers that wait. The
savings expected below take 6.9 uW for each register that the gate stops,
times the share of time it is stopped.

==========================  =====  ==================================  ==========  ==========
Gate                        Flops  Open while                          Workload    Idle
                                                                       (mW)        (mW)
==========================  =====  ==================================  ==========  ==========
ingest skid entries (2)     126    the entry takes a beat              0.8         0.9
ingest configuration        520    a packet beat is written            3.4         3.6
ingest framing pipeline     507    a beat waits, a region is framed,   3.2         3.5
                                   or a turn-back stage holds a tone
ingest bank queues (4)      228    a word is pushed into that queue    1.5         1.6
slot configuration (3)      102    the slot opens                      0.7         0.7
bank ports (4)              440    a request of either port is in      0.5         3.0
                                   flight
broadcast copies            288    a sweep tile is one cycle away      0.5         2.0
sweep seed chain            165    the chain runs (10 of 151 cycles)   1.0         1.1
sweep holding registers     254    capture and drain (11 of 151)       1.6         1.7
peak search                 139    from start until done falls         0.9         1.0
metric store                91     a drain, a read or a sum clear      0.5         0.6
report head and entries     256    that register loads                 1.7         1.8
total                                                                  16          21
==========================  =====  ==================================  ==========  ==========

So we expect about 42 mW on the workload and about 11 mW idle. Several of
these gates also replace a multiplexer: the seed registers now shift each new seed
in at the last lane instead of decoding a lane number, and the holding
registers, skid entries, queue words, slot configurations and report entries
load with no hold path, because the gate is their only enable. Each bank
queue has its own gate because the queues sit at their banks, in the four
corners. Behind one gate with the framing pipeline they made a tree that
spanned the core and came out up to 0.43 ns late (design review, C3).

Measured in release 2.0 (run 13, the same power check on the new layout):
the workload draws 40.35 mW, 31% below 1.1, against the expected 42 mW, and
idle power is 5.76 mW, 82% below 1.1's 32.49 mW, against the expected
11 mW. The frame figure falls from 33.39 mW to 6.95 mW. The clock buffers
draw 9.55 mW on the workload and 2.25 mW idle (1.1: 18.21 and 14.07),
ingest and the slots 1.66 and 0.86 mW (7.77 and 8.02). The savings beat the
estimate, which took 6.9 uW for each stopped register and left out the
smaller tree leaves. We did not break the difference down further. Run 10,
before the ECO stage's clock balancing, drew 40.21 mW and 5.62 mW idle; the
56 leaf buffers that the balancing adds switch on every edge. The tables by
unit are in the run record.

Left alone:

* The lanes, cancel and the CORDIC were gated already. What the lanes draw is
  the arithmetic of real tiles.
* The tone banks' enables are per access already, and nothing remains there:
  the macros draw nothing between accesses. Fewer passes would need more
  lanes, which the fixed outline does not hold.
* The control unit, the sweep's sequencer and read tags, the slot pointers and
  the reset synchronizer stay on the free clock, about 330 flops. They decide
  the gates' enables, and gating them would save under 2 mW idle.
* The 54 spare flops stay clocked from the tree, so that a later ECO can use
  one without a new clock wire (0.34 mW).
* In the idle case the bench drives random data on ``tone_data`` while
  ``tone_valid`` is low. Only the input buffers and the skid entries' inputs
  see it (about 0.1 mW).

Every gate's enable is the OR of the conditions under which one of its
registers loads a value that is later used. For the skid entries, the bank
queues, the slots, the seed chain, the holding registers and the report
entries the gate is the only enable, so a gate stuck open changes an output
and the bench sees it.
For the others (configuration, framing, bank ports, broadcast, peak, metric
store) the registers keep their own load conditions, and a gate stuck open
changes no output. The assertion in ``rcd_clock_gate`` fires on any gated
edge with the enable low, and the own mutant tests hold each gate open and
require a failure.

The report queue
~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the report queue was a shift register, and
``rpt_ready`` decided through the fill count where a push landed and whether
every entry moved. That was the worst setup path of the block (3.1 ns inside
it after the 4.2 ns budget). In release 2.0 the ``rpt_data`` register is the
queue's head, and the other three entries form a circular buffer with read and
write pointers. ``rpt_ready`` now only decides, through three gate levels,
which of the four registers loads, and the entries never move. The ports
behave as before (interface specification, *Flow control*).

Verification
------------

The reference model in ``model/`` follows the *Arithmetic* section and the
interface specification step by step, at transaction level. Its generator
writes the bench cases into ``tests/cases/``, and ``model/test_model.py``
checks the model itself (PRBS bits, vectoring, the full-scale tile, turn-back,
packets and framing). The testbench was written from the two specifications
by someone other than the RTL's authors. It drives the ports only and
compares every report word, in order.

=================  ==================================================================
Bench run          What it sends
=================  ==================================================================
workload           eight four-user regions with the cyclic prefix step, region
                   starts 20,000 cycles apart; prints ``FIGURE region_cycles``
one_user           single users with a known offset, and one with zero offset and
                   a step of pi/4
no_user            noise only, and a region with user limit 0
config_change      packets between regions, a packet between the symbols of a
                   region, a short packet
backpressure       regions back to back with random ``tone_valid`` gaps and
                   ``rpt_ready`` stalls, so slots fill and ``tone_ready`` falls
short_region       missing tones at the start, middle and end of symbols, cut
                   symbols, a missing symbol 1
edges              the full-scale all-minus tile, rounding ties, residual,
                   turn-back and energy saturation, and a reported code that
                   a later cancel makes the strongest again
code_edges         users on codes 0 to 7 and 255
reset_mid          resets inside a symbol, a packet, processing and a full queue
reset_min          resets of exactly 4 cycles, the first from a random state
framing            resets inside a packet and symbol 1, marked beats inside a
                   symbol, junk between units, 400 unmarked beats between the
                   symbols (``tone_ready`` may stay low only while ingest
                   zero-fills)
zero_slope         a reported code whose slope sums cancel (V = 0), which must get
                   timing word 0, between two ordinary regions
=================  ==================================================================

Assertions in ``rcd_bank_port`` check in every run that port B never reads and
writes in one cycle, never writes outside the slot in process, and that ports
A and B never share a slot.

Known weaknesses
~~~~~~~~~~~~~~~~

* The timing estimate uses products of single tones, so a second user's terms
  do not cancel. In the model, one user is estimated within 0.34 samples, but
  with a second user 3.5 dB weaker the error reaches 11 samples.
* Cancelling a code removes its tile means, which takes part of a weaker
  user's energy along on tiles whose chip patterns match. In the workload the
  model finds 29 of 32 placed users, and a residue code wins the fourth place
  in three regions. Both figures are the specified arithmetic, which the RTL
  matches bit for bit.
* Seven of the mutants in sign-off's draw of release 2.0's RTL survive the
  bench. Six of them (2, 8, 25, 94, 96 and 99) are proved with SBY to change
  no output (``tests/formal``). Mutant 93 does change an output, on a seed-0
  region that sign-off's mutant simulation cannot run (its Verilator build of
  the read_slang netlist loses the control unit's code list), so an own test
  kills it on the RTL (``tests/mutants``). Ten of the 24 clock gates
  that release 2.0 adds are transparent: held open, they change no output,
  and only the check in ``rcd_clock_gate`` sees it, in the own mutant test.
  None of them is in the present draw, and sign-off's mutant simulation keeps
  no assertion, so one drawn later would survive there.
* The RTL's assertions are enabled once the synchronized reset is released, not
  once a reset has been seen. An RTL simulation that starts from random state
  without any reset can fire them falsely. The sign-off's RTL runs start from
  zero and its netlist runs carry no assertions.
