Release 3.0: trial T17 and run 17
=================================

The record of release 3.0 (7.5 ns) from run 16 on; runs 14 to 16 and the
trials before them are in ``run16_release_3_0.rst``. Each figure names the
run that made it. The plan's *Speed grade* section gives the reasons for
each change.

What run 16 left open
---------------------

Run 16 (cf67a36) failed sign-off's ``slack`` check alone: -0.326 ns on the
CORDIC's iteration (34 endpoints, all into ``u_cordic.x`` and ``u_cordic.y``),
and our own clock and gate reports found the register skew at slow at
0.464 ns (target 0.375 ns).

Reading of the CORDIC path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16's synthesized netlist, timed alone at slow without wires
(OpenSTA, ideal clock), has the path from ``u_cordic.shift[0]`` to
``u_cordic.y[35]`` through 5 buffers, the barrel shifter's selects and then
about 36 levels of NAND2 and NAND3 with ABC's buffers between them. The
CORDIC synthesized alone (``rcd_cordic.sv`` with the platform's Kogge-Stone
map and ABC's area script, as the flow maps it) gave:

==================================================  ==========  ==========
Variant (the CORDIC alone, slow, no wires)          Worst path  Area (um2)
==================================================  ==========  ==========
RTL as it is, the flow's mapping                    5.31 ns     26,430
the same with ABC delay targets of 3.0 to 6.0 ns    5.31 ns     26,430
ABC's speed script                                  5.57 ns     36,148
area script without ``dch``                         5.58 ns     27,143
carry-select split of the 36-bit adds in the RTL    5.38 ns     26,588
carry tree given as cells (``flow/lcu_cells.v``)    4.46 ns     29,508
==================================================  ==========  ==========

Before ABC, Yosys's Kogge-Stone carry tree gives 20 gate levels from the
``x`` register to ``y[32]``; after ABC, 56 levels of its generic gates. The
area script gives ABC no delay target, so the flow's
``ABC_CLOCK_PERIOD_IN_PS`` has no effect there. The carry tree as cells keeps
its six AO21 levels through ABC. The scratch scripts of this comparison were
not kept in the repository; ``flow/lcu_cells.v`` and ``flow/config.mk`` hold
the result.

Reading of the late registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on run 16's final database with its routed parasitics (each corner
read as the final stage reads it) put the 4,811 unscheduled registers' clock
arrival at slow at a mean of 2.478 ns, with 4,735 of them within -0.134 and
+0.20 ns of it and 76 from +0.22 to +0.33 ns. Those 76 hang on the free
clock's tree (``clk_regs``): leaves of sg13g2_buf_4 (0.20 to 0.25 ns each,
up to eight registers) 350 to 450 um from sg13g2_buf_8 parents that drive
six or seven such leaves (0.16 to 0.21 ns). No delay buffer stands above
them, so neither balancing step of 2.0 reached them. ``flow/clock_balance.tcl``
now upsizes such leaves and then their parents; sourced on run 16's final
database, it changed 41 buffers (35 leaves to sg13g2_buf_8 and then _16, 6
parents to sg13g2_buf_16) and put the skew at slow at 0.332 ns (2.344 to
2.676 ns), with setup and hold unchanged (-0.326 and +0.087 ns against the
same parasitics, before any repair).

Trial T17
---------

T17 ran 19044dc (the CORDIC's carry tree; the ECO stage not yet changed) in
a fresh clone with an empty build folder through global routing, 8 threads.

=============  ============  ============  =========  ==========================
Stage          Setup (ns)    TNS (ns)      Hold (ns)  Run 16 at the same stage
=============  ============  ============  =========  ==========================
placement      -0.417        -21.16        n/a        -0.603 / -23.71 (a)
CTS            +0.062        0.00          +0.100     -0.119 / -0.24
global route   -0.065        -0.06         +0.101     -0.745 / -22.47
=============  ============  ============  =========  ==========================

(a) At placement the clocks are ideal, so the tone banks' reads still miss
by about 0.4 ns there; the SRAM clock lead comes with the tree.

No CORDIC path stood among the worst at the tree stage or at global routing
(the worst: ``u_cancel.product[93]`` at -0.06 ns). Global routing had no
overflow. Placed area: 1,488,671 um2 against run 16's 1,482,792 (+0.4%);
instances before placement 52,336 against 51,211.

Run 17
------

Run 17 was one ``make signoff SIGNOFF_FLAGS=--record`` at 459a27b (T17's flow
and the late-leaf step) in a fresh clone with an empty build folder, 8
threads, started at 13:35. Its stages repeated T17's up to global routing.
The final stage read +0.178 ns of setup and +0.085 ns of hold, but against
the nominal extraction for both corners (the stage's report did so up to
this run). The ECO stage balanced the tree (33 leaf buffers for early
registers, skew at slow 0.453 to 0.339 ns; then 8 upsized buffers, 0.285 ns),
and its electrical repair found 7 fanout and 8 capacitance violations (nets
that the antenna diodes had taken over the fanout limit) and inserted 13
buffers. It read +0.200 ns after its repair, against the parasitics of
before the ECO, and its own final report -0.179 ns, again nominal.

Sign-off read the layout per corner:

::

    fail setup/func/slow_1p08V_125C: -0.42656 ns (at least 0), u_ingest.turn_data[18]$_DFF_PN0_/Q to
    u_ingest.low_qs[38]$_DFF_PN0_/D; 8 of 10596 endpoints miss, by 0.9618 ns in all
    fail slew/func/typ_1p20V_25C: 151.72 ps (at most 150), spare_0_2_cell_9/CLK; 1 of 5174 pins over

(the same clock slew line for the shift and capture modes). Of sign-off's
groups, ``rebuilt``, ``lock``, ``design``, ``bench``, ``placement``,
``coverage``, ``size``, ``structure``, ``antenna``, ``grid``, ``equiv``,
``crossings``, ``macros``, ``parasitics``, ``electrical``, ``corners``,
``routing``, ``exceptions``, ``constrained``, ``sdc``, ``power``,
``gatesim``, ``ir``, ``rtl``, ``mutants`` and ``lvs`` passed; ``drc`` was
still running when we stopped the run at 15:14 to free its cores for the
next, so run 17 has no DRC figure and no sign-off summary line. Its workload
power, summed from sign-off's instance table, is 44.39 mW (run 16: 44.24).

Both misses have causes in the ECO stage:

- Setup: the path runs through ``fanout16572``, an sg13g2_buf_1 that the
  ECO's electrical repair inserted to split a net over the fanout limit. Its
  new net had no extracted parasitics, so the repair timed it on its pins;
  routed, it carried 0.129 pF, with 0.81 ns of slew and 0.71 ns of delay.
- Clock slew: ``clknet_4_4_1_clk_regs``, a tree-level sg13g2_buf_8 of the
  free clock, drives six spare flops and one register spread over 660 um
  (0.275 pF of wire): 0.243 ns at slow at the farthest spare flop. A probe
  that gave its driver an sg13g2_buf_16 read 0.150 ns at slow.

The stricter antenna deck on run 17's GDS (22 minutes) marked one logic
gate's two gate shapes at (1018.3, 1165.0), cumulative ratio 200.8 against
200, no diode (the tool notes allow up to 220); no SRAM input.

ECO trials on run 17's database
-------------------------------

Each ran the ECO stage of a newer commit on a copy of run 17's build folder
(the stages before it reused by their content stamps), 8 threads.

- T18 (234e1cf): the placement estimate made first and each corner's
  extraction read over it, so that the resizer would estimate the nets that
  it makes. The resizer stopped at the first edit with EST-0104
  (inconsistent parasitics state); reverted in 2ee7b78.
- T19 (0fe68e8): a second round after the ECO's routing: the routed result
  extracted and read per corner (-0.427 ns, equal to sign-off's), setup
  repaired by sizing and pin swaps alone (6 cells up, +0.001 ns against a
  margin of 0.05 ns), legalized, 17 nets routed again. Read per corner, its
  final extraction gives -0.016 ns on ``u_ingest.low_qs[38]`` alone (TNS
  -0.016 ns) and +0.079 ns of hold. Sizing alone does not quite recover what
  the buf_1 split cost.
- T20 (4b4bff9, then ``make views``): the ECO stage as run 18 has it. The
  electrical repair's new buffers are at least sg13g2_buf_4 (13 buffers in
  15 nets, as in run 17). The clock-slew step gave two sg13g2_buf_8 of the
  free clock's tree an sg13g2_buf_16 (0.243 ns at ``spare_0_2_cell_9/CLK``
  and 0.240 ns at a leaf's input, at slow), and the late-leaf step four
  leaves of the CORDIC's gated tree an sg13g2_buf_8; the stage's skew line
  read 0.288 ns at slow. After the ECO's routing, round 1 read -0.252 ns per
  corner (``u_ingest.low_ic[18]``, 15 endpoints); sizing put 4 cells up
  (+0.095 ns against the same parasitics) and 7 nets were routed again;
  round 2 read +0.104 ns of setup and +0.078 ns of hold, and the loop ended.
  The stage's final report, now per corner, reads the same. The views built
  from T20's layout are the ones committed in bd66a77 (Liberty slow and
  fast, SDC view; LEF and pin list byte-equal to 2.0's).

Run 18
------

Run 18 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder, 8 threads, started at 15:26 at 4b4bff9. Its clone
was moved to bd66a77 during its detailed routing, before its ECO stage;
that commit adds only the views, sign-off's rebuilt entries and records,
none of them an input of a flow stage. Up to global routing its stage
reports equal run 17's, and its ECO stage repeated T20's: ``final.v`` and
``final.def`` are byte-equal to T20's.

Sign-off (from 17:03) passed ``rebuilt`` (5 of 5: the views of bd66a77
equal run 18's), ``slack`` (setup +0.104 ns at slow, hold +0.078 ns at fast,
every mode), ``clocks``, ``electrical``, ``power`` (44.38 mW, from the
instance table), ``lvs``, ``gatesim``, ``ir``, ``mutants``, ``coverage`` and
the rest, and failed ``routing``:

::

    fail rules/Metal_Spacing/Metal2: 11 ...
    fail rules/Min_Area/Metal2: 8803 ...
    fail rules/Min_Area/Metal3: 640 ...
    fail rules/Min_Area/Metal4: 220 ...

The cause is in the ECO's new rounds: they extracted the block within the
stage's own session, and ``extract_parasitics`` drops the router's patches
from the block it reads (the final and ECO stages' comments said so, and
both write their database before extracting for that reason). The database
that the ECO wrote after its rounds therefore had no patches. We stopped
run 18 at 17:27, during its DRC. Since d4682e8 the rounds extract a copy of
the database in a process of its own (``flow/extract.tcl``) and read its
parasitics per corner.

The stricter antenna deck on run 18's GDS marked the same gate as on run
17's (cumulative ratio 200.8 against 200); that GDS lacks the patches, so
the figure is listed as run 18's, not as a figure of a signed-off layout.

Correlation of the stages' parasitics, run 18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/correlation.tcl`` on run 18's databases, as in the record of runs
14 to 16 (registers' clock arrival without the SRAM clock pins and the
scheduled registers; setup and hold of the flow's constraints over both
corners):

=================  ==============  ===========  ============  ===========  ============  ========  =======
Run, stage         Parasitics      Slow mean    Slow spread   Fast mean    Fast spread   Setup     Hold
=================  ==============  ===========  ============  ===========  ============  ========  =======
18, tree           placement, 3.0  2.427        0.443         1.010        0.182         +0.062    +0.100
18, global route   router, 3.0     2.459        0.444         1.036        0.182         -0.085    +0.099
18, 12_final       extraction      2.444        0.453         1.030        0.195         +0.059    +0.082
18, final (ECO)    extraction      2.445        0.285         1.031        0.122         +0.016    +0.078
=================  ==============  ===========  ============  ===========  ============  ========  =======

The tree stage's register mean lies 0.017 ns from the extraction before the
ECO and 0.018 ns from the final one; the spread at the tree stage (0.443 ns)
matched the routed tree's before the ECO (0.453 ns), and the ECO's balancing
then took it to 0.285 ns (33 leaf buffers for early registers, 2 buffers up
for slew, 4 late leaves up). The final row's setup figure is the flow SDC's
``rst_n`` bypass path into an antenna diode's pin (+0.016 ns), which exists
only in the flow's constraints; the worst ``clk_core`` path reads +0.104 ns,
as sign-off read it.

Run 19
------

Run 19 continues run 18's clone and build at d4682e8: the stages before
the ECO are reused by their content stamps (the final stage runs again,
since its script's helper file changed, and writes the same database), and
the ECO stage onward runs anew. It was in the ECO's detailed routing when
the machine it ran on was shut down; its build folder went with the machine,
and it gave no figure.

Run 20
------

Run 20 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=8`` from an empty build folder in a fresh clone at 64d9b7d (the
flow of d4682e8, the views of T20), started on the replacement machine. If
its layout differs from T20's, sign-off's ``rebuilt`` check fails on the
committed views; they are then committed from run 20's own layout and the
clean run is repeated at that commit.

Run 20's layout equalled T20's, its views passed the ``rebuilt`` check, and
it ended in SIGNOFF PASS; its record is ``run20_release_3_0.rst``.

