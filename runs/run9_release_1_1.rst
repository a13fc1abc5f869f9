Run 9: release 1.1, the B7 patch as a metal-only ECO on release 1.0
===================================================================

Run 9 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 71b13a1 with an empty build folder, on 8 threads. It built release
1.0's layout in ``build/rcd`` from ``rtl/`` with 1.0's two changed files from
``rtl_1.0/``, applied the B7 patch to 1.0's routed database in
``build/rcd_1.1``, synthesized the new RTL for equivalence, wrote the views,
ran the whole sign-off against 1.1 and then every own check. Release 1.0's
layout was complete after 64 minutes, the ECO stage took 9, the GDS, views and the new
RTL's synthesis 6, the sign-off run 49 (most of it drc, 2,926 s) and the own
checks 20. The whole ``make signoff`` took 147 minutes, with the CI and a
trial sign-off sharing the machine for part of it.

::

    SIGNOFF PASS rcd: 31 passed; not applicable: levels, faults, record

The tool's lines and our own checks' results are in ``run9_signoff.txt``, and
the layout picture is ``run9_final.png``, with the patch's wires in cyan and
its spare gates in white.

The base is release 1.0's layout
--------------------------------

The base synthesis runs in a staged folder that holds ``rtl/`` with
``rtl_1.0/rcd_cordic.sv`` and ``rtl_1.0/rcd.sv`` in place, checked against
the checksums of 1.0's RTL. Its netlist came out byte-identical to run 7's,
and so did every database from the floorplan to the final database, netlist
and DEF of 1.0's timing ECO. The GDS streamed from that DEF is as long as run
7's and differs in 2,274 scattered bytes, which we take to be the time stamps
that each of its 378 cells carries; it was not compared with run 7's layer by
layer. 1.0's layout is therefore rebuilt exactly from main, and ``[frozen]``
compares 1.1 with its database.

The patch
---------

The RTL change clears the timing word when x is zero after vectoring. In the
netlist the report already forms its timing field in 16 NAND2 gates whose
other input is ``report_pending`` (``net15992`` and the two buffers
``place15991`` and ``place15990`` below it). The patch gates that enable with
"x is not zero" and leaves the 16 gates alone:

* a six-level OR of ``u_cordic.x[0]`` to ``x[35]`` on 36 spare gates of nine
  clusters (``spare_2_1``, ``2_2``, ``3_1``, ``3_2``, ``4_1``, ``4_2``,
  ``5_1``, ``5_2`` and ``3_0``): 12 NOR2, 7 A21OI used as NOR2, 7 MUX2 used as
  OR2, 9 NAND2 and one inverter, with the net ``b7_zero_36`` high when x is
  zero;
* a MUX2 (``spare_3_0_cell_7``) that gives ``b7_timing_enable``, which is
  ``net15992`` while x is non-zero and 0 otherwise;
* three pins moved from ``net15992`` to ``b7_timing_enable``: ``place15991/A``
  (ahead of bits 2 to 15) and the A pins of the bit 0 and bit 1 gates
  (``_193468_``, ``_193450_``).

The review had estimated a test of V's 72 bits and a clear of the word, about
90 gates. The smaller patch fits 37 of the 540 spare gates, needs no spare
flop, and leaves no logic dead. ``scripts/eco_patch_map.py`` maps it on 1.0's
database, nearest clusters first and one tree level at a time, and writes
``flow/eco_b7_patch.tcl``. The ECO stage checks that every spare is still
free, that every moved pin is on the net that the patch names, and that the
committed patch equals the one that the generator maps on the base.

The stage touched 90 nets: the 37 new ones, the 36 bits of x, ``net15992``
and 16 tie-low nets that lost a spare input. Their old wires were removed and
they were routed again on Metal1 to Metal5 after an incremental global
route. The router started from 164 markers and cleared them in three passes,
with no antenna fault. It moved 11 nets that the patch does not touch
(``_003922_``, ``_019230_``, ``_065572_``, ``_080215_``, ``_080570_``,
``_082638_``, ``_082641_``, ``_098353_``, ``_098361_``, ``net14333`` and
``slope1_re[23]``) to clear conflicts with the new wires, all on Metal1 to
Metal5. No clock net was among them.

Patch paths
-----------

The patch's paths from the stage's report (``reports/14_eco_b7_paths.rpt``,
extraction scaled to sign-off's RC corners):

==========  =====================================  ==========  ==========
Corner      Path                                   Setup (ns)  Hold (ns)
==========  =====================================  ==========  ==========
slow        ``u_cordic.x[4]`` to ``rpt_data[23]``  +2.101
slow        ``report_pending`` to ``entry[8]``                 +1.951
fast        ``u_cordic.x[4]`` to ``rpt_data[23]``  +5.879
fast        ``report_pending`` to ``entry[8]``                 +0.689
==========  =====================================  ==========  ==========

The slow setup path runs from ``x[4]`` through seven spare gates in six
clusters (``spare_4_1``, ``2_1``, ``2_2``, ``3_1``, ``5_1`` and ``3_0``) to the
enable and on through the two buffers and the NAND2 of bit 15. The spare
gates and their wires take 3.6 ns of it, the longest hop 0.9 ns from
``spare_3_1`` to ``spare_5_1`` about 450 um away. The hold paths run from
``report_pending`` through the new MUX2, which the patch put ahead of the
old buffers.

The margins of the release: setup +0.163 ns (0.1626 ns against 1.0's 0.1626 ns, 0.02 ps
apart), hold +0.032 ns and register skew 0.345 ns at slow (0.154 ns at fast)
are all unchanged. The worst setup path at slow is still the ``rpt_ready``
input into ``u_report.entry[68]``, and the worst hold path is still the tone
bank's port B data into its macro. The Liberty models moved by at most 7.6 ps
(the ``rpt_ready`` setup arc at slow), and the model check still finds the
models within 0.6 ps of the block.

Before and after
----------------

================================  ================  ================
Figure                            Run 7 (1.0)       Run 9 (1.1)
================================  ================  ================
Setup slack, worst (ns)           +0.163            +0.163
Hold slack, worst (ns)            +0.032            +0.032
Register skew, slow / fast (ns)   0.345 / 0.154     0.345 / 0.154
Clock insertion, slow (ns)        1.401 to 1.746    1.401 to 1.746
Placed cells                      62,318            62,318
Cells added, removed, resized,    --                0, 0, 0, 0
moved
Nets routed again                 --                101
Cell area (um2)                   892,405           892,405
Wire length (um)                  2,775,027         2,787,034
Synthesized cells (new RTL)       109,175           109,423
Power on the workload (mW)        58.5              58.6
IR drop, worst rail               0.048%            0.048%
DRC, LVS                          clean             clean
Coverage, lines / branches        100% / 98.5%      100% / 98.3%
Mutants, all / control            86.7% / 85%       86.7% / 85%
Bench runs                        11                12
Sign-off                          PASS, 29          PASS, 31
================================  ================  ================

The 101 nets that ``frozen`` counts are the 90 that the patch touched and the
11 that the router moved. Sign-off passes two more checks than in run 7:
``frozen`` and ``rebuilt``, which were not applicable then. The new RTL's
synthesis has 248 more cells than 1.0's, 45 of them in the CORDIC's zero test
and clear. The wire length grew by 12,000 um, mostly the patch's tree between
clusters up to 450 um apart.

Trials and stopped runs
-----------------------

Three things went wrong on the way, each found before run 9 started.

The first trial ECO, on a copy of run 7's layout, stopped at the router's DRC
report, because the stage did not make its reports folder. The second trial
routed with no violation, but sign-off's ``parasitics`` check found 37 nets
without parasitics: the new nets. The stage had started the incremental
global route after the patch, so the new nets got no guides and the router
never saw them, while our own extraction check only looked for unjoined pins
on nets that were extracted. The stage now starts the incremental route ahead
of the patch, and fails when a touched net has no wire or no parasitics
(seen failing on that trial's SPEF). The same trial's ``frozen`` check failed
because ``layers`` names the layers that must stay, not those that change. It
now keeps TopVia1 to TopMetal2, and the changed layers are listed beside it.

Run 8, the first clean run, stopped after synthesis: the staged synthesis
wrote its log through a path relative to the wrong folder. Its second start
was stopped by us at global placement once the second trial had shown the
missing routes. The third trial, with the fixed stage, is the one whose views
were committed ahead of run 9. Its sign-off, which read the earlier synthesis
of the new RTL (no assertion, the same logic), passed 31 checks. Only
``record`` failed, because the trial's configuration had a name of its own
with no row in ``runs/signoff.csv``.

What would cut the worst path
-----------------------------

The worst setup path of 1.0 and 1.1 is the MAC link's ``rpt_ready`` input
into the report queue, 3.1 ns inside the block after its 4.2 ns budget,
because ``rpt_ready`` selects the shift of every queue entry. A later RTL
revision could make the queue a circular buffer with a read pointer. A pop
then moves only the two pointer bits and the output register, and the
entries would load only on a push. A registered ready with a two-entry skid
buffer at the output would remove the input path altogether, at the cost of
one more cycle of report latency. Neither is part of this ECO.

Own checks
----------

Every own check passed in the same ``make signoff`` (lines in
``run9_signoff.txt``): the floorplan check with the patch's 37 spare gates
on the patch's nets and every other spare still tied, the GDS base-layer
compare (14 layers, none differ), the Liberty check, the clock report, the
cells by unit (``run9_unit_size.rst``), the scan shift through all eight
chains of the final netlist, the four-state start-up of the new RTL's
netlist, the mutant tests (mutants 95 and 15 killed on the RTL, the seed-0
region passing on 1.1's final netlist with user 1's timing word 0), and the
planted-fault self-test (8 faults caught, 3 good inputs passed, 613 s).

Not checked
-----------

The patch's own timing is reported by the stage at both corners but judged
only by sign-off's ``slack``. The 11 neighbouring nets that the router moved
were not held in place; holding them as special nets in a scratch session
was not tried. The stricter antenna deck was not run on 1.1's GDS.
Sign-off's mutant simulation keeps no assertion, so mutant 15 survives there
and is killed only by our own test.
