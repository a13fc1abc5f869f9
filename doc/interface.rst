Pokeweed-RCD interface
======================

The block takes the subcarrier demapper's tone stream on the ``tone_*`` ports and
returns one report per detected ranging user, and one report at the end of
every region, on the ``rpt_*`` ports. Both streams use valid/ready handshakes:
a beat is transferred on a rising edge of ``clk`` at which valid and ready are
both high. Everything runs on the one clock ``clk`` (``clk_core``, 133 MHz,
7.5 ns, since release 3.0; 120 MHz up to release 2.0). Release 3.0 changes
nothing at the ports but the clock's period: the same ports, beats, packets,
reports, flow control and reset, and the same locked bench passes unchanged.
Arithmetic details that the reports depend on are in the plan (section
*Arithmetic*).

Ports
-----

All ports sit on the south edge in the order of this table, west to east,
bus bits from bit 0 in the west, on a 2 um pitch.

=============  =====  =====  ==========================================================
Port           Dir    Width  Use
=============  =====  =====  ==========================================================
tone_ready     out    1      registered, low in reset
tone_valid     in     1      beat on ``tone_data`` is valid
tone_last      in     1      last beat of a symbol or of a configuration packet
tone_data      in     64     tone beat or configuration beat
rpt_valid      out    1      registered, low in reset
rpt_data       out    64     report word, registered
rpt_ready      in     1      the MAC takes the report
clk            in     1      ``clk_core`` in service, ``clk_scan`` in test
rst_n          in     1      reset, asserted low
scan_en        in     1      scan shift enable, low in service
test_mode      in     1      test mode, low in service
scan_in        in     8      scan chain inputs
scan_out       out    8      scan chain outputs
=============  =====  =====  ==========================================================

``tone_data`` and ``tone_last`` are read only while ``tone_valid`` is high.
``rpt_data`` holds its value while ``rpt_valid`` is high and ``rpt_ready`` is
low, and the MAC must not read it while ``rpt_valid`` is low.

Tone beats
----------

A ranging region is two OFDMA symbols. The demapper sends each symbol as a
run of tone beats in ascending subcarrier order, with ``tone_last`` on its
last beat. It may send any subset of the symbol's subcarriers. The block keeps
the 144 that the tile map names and drops the rest.

=========  ======================================================
Bits       Field
=========  ======================================================
[11:0]     antenna 0, I (signed)
[23:12]    antenna 0, Q (signed)
[35:24]    antenna 1, I (signed)
[47:36]    antenna 1, Q (signed)
[58:48]    subcarrier index, 0 to 2047
[59]       symbol of the region (0 or 1), read on the first beat only
[61:60]    ignored
[62]       first beat of a symbol or packet (the start mark)
[63]       0 for a tone beat
=========  ======================================================

The start mark is set on the first beat of every symbol and every
configuration packet, and on no other beat. It lets the block find the start
of a unit after its own reset while the demapper keeps running (see *Framing
rules*).

Configuration packets
---------------------

A configuration packet is exactly twelve beats with ``tone_data[63]`` set on
every beat, the start mark on the first and ``tone_last`` on the twelfth. Bits
that the table does not name are ignored.

=====  ========  ============================================================
Beat   Bits      Field
=====  ========  ============================================================
0      [14:0]    PRBS seed, bit 0 loads stage 1 of the generator
0      [23:16]   threshold factor, unsigned, 4 integer and 4 fraction bits
0      [26:24]   user limit, 0 to 4 (5 to 7 act as 4)
1..9   [10:0]    start index of tile 4(n-1)
1..9   [22:12]   start index of tile 4(n-1)+1
1..9   [34:24]   start index of tile 4(n-1)+2
1..9   [46:36]   start index of tile 4(n-1)+3
10     [15:0]    C1, signed
10     [31:16]   S1, signed
10     [47:32]   C2, signed
11     [15:0]    S2, signed
11     [31:16]   C3, signed
11     [47:32]   S3, signed
=====  ========  ============================================================

Here n is the beat number. Tile t covers the subcarriers start(t) to
start(t)+3, and tone p of the tile is subcarrier start(t)+p. The starts
should ascend by at least four. The block does not check this, and the tone
matching rule below gives a defined result for any map.

Cp and Sp (p = 1 to 3) are the phase correction of symbol 1, in units of
2^-14. The FFT window of the second symbol starts one symbol plus one cyclic
prefix after the first, so tone k of symbol 1 carries an extra phase of
2 pi k Ncp/N against symbol 0. Ingest turns tone p of every symbol-1 tile back
by p times the step phi = 2 pi Ncp/N, which leaves both symbols of a tile with
the same phase slope and only a constant phase between them. The MAC sends
Cp = round(16384 cos(p phi)) and Sp = round(16384 sin(p phi)). With a cyclic
prefix of N/8, phi is pi/4, and C1 = 11585, S1 = 11585, C2 = 0, S2 = 16384,
C3 = -11585, S3 = 11585. A demapper that removes the rotation itself is served
by Cp = 16384 and Sp = 0, which leave every tone exactly as it is.

The block holds one configuration. A packet overwrites the fields as its
beats arrive and makes the configuration valid when its twelfth beat carries
``tone_last``. A packet that ends early, runs past twelve beats or is cut by a
start mark leaves the configuration invalid. After reset no configuration is
held. While the configuration is invalid, every symbol is dropped and no
region opens; regions opened before are processed and reported as usual.

A region captures the seed, threshold factor and user limit when it opens, so a packet that arrives while older regions wait or are being
processed changes only the regions that open after it.

Framing rules
-------------

Ingest follows the start marks and ``tone_last``. The first beat of a unit
sets its kind, so bit 63 of the unmarked beats after it is ignored until the
unit ends. Unmarked beats outside a unit are dropped.

#. After reset, ingest drops every beat until a beat with the start mark.
#. A marked configuration beat starts a packet.
#. A marked tone beat with symbol bit 0 opens a region. It needs a valid
   configuration and a free region slot. Without a valid configuration the
   symbol is dropped. Without a free slot the beat is still transferred,
   because ``tone_ready`` is a register and cannot see which beat comes next.
   It waits inside ingest, whose input queue holds two beats, so one more
   beat can be transferred behind it. ``tone_ready`` falls after the edge
   that fills the queue, and no further beat is taken until a slot frees.
#. After symbol 0 ends, the next marked beat must be a tone beat with symbol
   bit 1. Unmarked beats in between are dropped.
#. A marked beat of any other kind at that point (a packet or a symbol 0)
   closes the open region as if its symbol 1 had arrived with no tones, and is
   then taken as a new start.
#. A marked beat inside a symbol ends that symbol as if ``tone_last`` had come
   on the beat before it, and is then taken as a new start. A marked beat
   inside a packet ends the packet, which leaves the configuration invalid
   (only a ``tone_last`` on the twelfth beat makes a packet valid), and is
   then taken as a new start.
#. A marked tone beat with symbol bit 1 while no region is open is dropped,
   with the rest of its symbol.

Tone matching and missing tones
-------------------------------

Each symbol is matched against the tile map in position order. Position e
(0 to 143) is tone e mod 4 of tile e div 4, and its subcarrier is
start(e div 4) + e mod 4. Ingest keeps the next expected position e, which
starts at 0 in each symbol. For each tone beat with subcarrier x:

#. While e < 144 and x is above the subcarrier of position e, position e is
   missing: it is written as zero and e steps on.
#. If e < 144 and x equals the subcarrier of position e, the beat is written
   at position e and e steps on.
#. Otherwise the beat is dropped.

When the symbol ends, every position from e to 143 is written as zero. A
region with any position written as zero is flagged in all of its reports
(bit 60). Ingest writes one zero position a cycle, and ``tone_ready`` may be
low while it does.

A kept tone of symbol 1 at tile position p of 1 to 3 is turned back first,
on each antenna:

* I' = clamp((I Cp + Q Sp + 8192) >> 14, -2048, 2047)
* Q' = clamp((Q Cp - I Sp + 8192) >> 14, -2048, 2047)

Tones of symbol 0, tones at position 0 and zero-filled positions are written
as they are.

Every kept position is written into the four tone banks as two words, one per
antenna. Bank p holds tone p of every tile, at word address
slot x 144 + tile x 4 + symbol x 2 + antenna, with I in bits [11:0], Q in
bits [23:12] and zeros above.

Regions and reports
-------------------

Regions are processed one at a time in the order in which they opened. For
each user up to the region's user limit, the detector sweeps all 256 codes,
picks the strongest code above the threshold that has not been reported for
this region, reports it, and removes its estimate from the banks before the
next sweep. The region ends when the user limit is reached or when no code
is left above the threshold, and then its end-of-region report follows. The
reports of a region come in this order: user 0, user 1 and so on, then the
end-of-region report. The plan (section *Arithmetic*) gives every figure.

User report (bit 63 clear):

=========  ===============================================================
Bits       Field
=========  ===============================================================
[7:0]      code number, 0 to 255
[23:8]     timing: the phase slope across adjacent subcarriers, signed, in
           units of pi/32768
[47:24]    energy of the code in the sweep that found it, unsigned
[50:48]    user number within the region, 0 to 3
[58:51]    region number
[59]       0
[60]       missing tones in this region
[62:61]    0
[63]       0
=========  ===============================================================

End-of-region report (bit 63 set):

=========  ===============================================================
Bits       Field
=========  ===============================================================
[23:0]     0
[47:24]    mean energy of the region's last sweep (0 if the user limit is 0)
[50:48]    number of users reported, 0 to 4
[58:51]    region number
[59]       0
[60]       missing tones in this region
[62:61]    0
[63]       1
=========  ===============================================================

The region number counts the regions opened since reset, from 0, modulo 256.
A region that is closed by rule 5 of the framing rules keeps its number.

For an FFT of N points, a user whose timing word is w arrived
-w x N / 65536 samples late. With N = 1024 a word of -64 is one sample.

When the slope sums of a reported code add up to zero, the slope has no
angle, and the timing word is 0. This happens when every slope term of the
code is zero, for example when every other tone of its despread signal is
zero. Release 1.0 reported 18182 there (about -284 samples at N = 1024),
which is no measurement, so release 1.1 reports 0.

Flow control
------------

The block accepts one tone beat per cycle as long as a region slot is free,
except that ingest takes no beat for one cycle at the start and one at the end
of every symbol that it keeps (the empty symbol 1 of framing rule 5 included),
and for one more cycle at a start mark that cuts a symbol or a packet short
(framing rule 6). ``tone_ready`` can be low for those cycles even with a slot
free. There are three region slots: one being filled, and up to two waiting or
being processed. When all three are taken, the marked first beat of a new
region waits, with at most one beat queued behind it and ``tone_ready`` low,
until the oldest region's end-of-region report enters the report queue, which
frees its slot; ``tone_ready`` rises two edges later, unless the new symbol
begins with a zero fill. Packets and dropped beats never wait for a slot.

Reports wait in a queue of four entries. When it is full, the detector stalls
before it writes the next report, so ``rpt_ready`` held low eventually stops
the detector, then ingest once all slots are taken, and then ``tone_ready``
falls. No report is lost or reordered under back-pressure.

Release 2.0 rebuilt the queue behind the ports. The ``rpt_data`` register is
still its head, and the three other entries now form a circular buffer, so
``rpt_ready`` only selects the head's next source instead of moving every
entry. Every handshake, report and stall is the same cycle for cycle as in
release 1.1. The one difference is in a value with no meaning: while
``rpt_valid`` is low after the queue has emptied, ``rpt_data`` now keeps the
last report, where 1.1 showed an older entry.

A region that finds the detector idle is reported within the cycle budget of
the plan (section *Cycle budget*), counted from the handshake of its last tone
beat to the handshake of its end-of-region report, with ``rpt_ready`` high.
A region whose symbol 1 never starts closes only at the next marked beat
(framing rule 5), and the budget then counts from that beat. So does a region
whose symbol 1 a marked beat ends early (framing rule 6): its budget counts
from that marked beat.

Shared resources
----------------

=========================================  =================================================
Where requests meet                        Outcome
=========================================  =================================================
Ingest and detector on one tone bank       Never on one slot. Ingest writes only the slot
                                           that it fills (port A), the detector reads and
                                           writes only the slot that it processes (port B).
                                           A slot passes to the detector only after its
                                           last write has completed. The two ports are
                                           otherwise independent, and their order is free.
Sweep reads and cancel writes on port B    Never in one cycle. A cancel pass reads on even
                                           cycles and writes on odd ones, each write 7
                                           cycles after the read of the same word, and the
                                           next sweep starts after the last write.
A packet and regions in flight             Regions keep the fields that they captured when
                                           they opened. A packet that starts while a
                                           region waits for its symbol 1 closes that
                                           region (framing rule 5).
A new region and full slots                The first beat waits, and ``tone_ready`` falls
                                           once one more beat is queued behind it.
Drain writes and peak reads on the         In turn. The peak search starts after the last
metric store                               energy of the sweep is written.
Two users on one code                      A code is reported at most once per region.
Two codes with equal energy                The lower code number wins.
Reports and a full queue                   The detector waits. Order is kept.
=========================================  =================================================

Reset
-----

``rst_n`` is asserted low and may fall and rise at any time. It passes a
two-stage synchronizer in both directions, so the block's outputs change only
just after rising edges of ``clk``, even when ``rst_n`` falls while the
neighbours sample them.

==============================================  ===========================================
Edge of ``clk`` after ``rst_n`` moves           Effect
==============================================  ===========================================
3rd edge after ``rst_n`` falls                  ``tone_ready`` and ``rpt_valid`` are low
4th edge after ``rst_n`` falls                  every other register of the block is in reset
4th edge after ``rst_n`` rises                  the block leaves reset
5th edge after ``rst_n`` rises                  ``tone_ready`` rises
==============================================  ===========================================

The minimum reset length is 4 cycles of ``clk``, with the clock running. A
reset clears the configuration, every region slot, the report queue and the
region number. The contents of the tone banks and the metric store are kept
but never read before they are written again. The last transfer on either
port can take place on the third edge after ``rst_n`` falls, and the reset
then discards what ingest took on that edge. From the fourth edge on, no
transfer takes place until ``tone_ready`` or ``rpt_valid`` rises again, after
the block has left reset (table above). The ready and valid
registers are held by the internal reset too, so they stay low until the
block has left reset. After reset, ingest drops beats until the next start mark (framing rule
1), so the demapper need not be reset with the block. A report that was
waiting in the queue is lost, and the MAC sees no end-of-region report for
regions that were open.

After power-up, ``tone_ready`` and ``rpt_valid`` are unknown until the third
edge with ``rst_n`` low, and ``scan_out`` until the block leaves reset.

Test
----

With ``test_mode`` high, ``rst_n`` drives the block's resets directly, and the
clock gates are held open while ``scan_en`` is high. ``scan_en`` selects shift
on the eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In service,
``test_mode`` and ``scan_en`` must be low and ``scan_out`` has no meaning.
