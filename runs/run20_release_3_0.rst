Release 3.0: run 20
===================

Record of run 20, the first whole sign-off run of release 3.0 that ends in
SIGNOFF PASS, and of what followed it. Earlier runs of this job are in
``run16_release_3_0.rst`` and ``run17_release_3_0.rst``; the run table is
``README.rst`` in this folder.

Run 20
------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` in a
fresh clone at 64d9b7d with an empty build folder, on the replacement
machine, from 18:06 to 20:09 (123 minutes; the flow reached its views at
19:05). The flow is d4682e8's (the ECO rounds extract a copy of the database
in a process of their own) and the committed views are trial T20's.

Its stages repeated run 18's figures exactly (placement -0.417 ns, TNS
-21.16 ns; tree stage +0.062 ns; global route -0.065 ns, no overflow; final
extraction +0.059 ns, hold +0.082 ns), and the ECO stage took the same steps
as T20's: 33 leaf buffers for early registers, 2 clock buffers up for slew,
4 late leaves up (register skew 0.453 to 0.288 ns at slow), the electrical
and timing repair, then round 1 of sizing against its own extraction
(-0.252 to +0.095 ns, 7 nets routed again) and round 2 at +0.104 ns, hold
+0.078 ns. The views that it built are byte-equal to the committed ones, so
sign-off's ``rebuilt`` check passed 5 of 5. Since d4682e8 the router's
patches stay in the final database: sign-off's ``routing`` check, which
failed run 18, passed.

Sign-off (``run20_signoff.txt``):

::

    SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.104 ns (slow, func: ``u_ingest.turn_data[18]`` to
``u_ingest.high_qc[37]``), hold +0.078 ns (fast, func), ``drc`` (the kit's
rules with the extra ones, 2,335 s), ``lvs``, ``gatesim`` (the locked bench
on both netlists at 7.5 ns), ``power`` (44.381 mW, ``workload_energy_nj``
54,839 nJ against the goal of 58,168), ``ir`` (0.059% VDD, 0.045% VSS),
``clocks`` (clock slew 115 ps at typical), ``electrical``, ``mutants``,
``coverage``, ``goals`` and the rest passing.

Our own checks passed but one. The floorplan check failed on the spare
plan's cluster size:

::

    FAIL   spare_spread           cluster radius 26.0 um (at most 25), farthest core point 166 um from a cluster ...

The spare cells are placed in their clusters at the placement stage, but
every later legalization was free to move them. Read from run 20's databases
stage by stage, the tree stage's legalizations moved 69 of the 702 spare
cells and ties and the global-route stage's 14 more; ``spare_7_2_cell_3`` went 19 um south at the
tree stage, which left cluster ``spare_7_2`` 26.0 um wide (run 16: 14.1 um
at most). The ECO moved two more cells of ``spare_3_1``. Since 664ae1d every
legalization from the placement stage's repair on keeps the spare cells in
place (``legalize`` in ``flow/common.tcl``). Run 20's layout therefore
misses the spare plan, and it is not the release layout; run 21 and what
follows are below.

The other own checks: Liberty models within 0.7 ps of the block (slow and
fast), the clock report (register skew 0.285 ns at slow and 0.122 ns at fast,
insertion 2.337 to 2.623 ns at slow, limit 0.375 and 3.0 ns), the gate report,
scan shift (8 chains of 640), the four-state check, the mutant tests (93 and
15 killed, 24 held-open gates caught), the idle power (6.392 mW) and the own
checks' bad inputs (0 cases failed).

Release 2.0 against run 20
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13 is release 2.0's sign-off run (``run13_release_2_0.rst``). Sign-off's
figures unless the row names another source.

================================  ==========================  ==========================
Figure                            Run 13 (2.0, 8.333 ns)      Run 20 (7.5 ns)
================================  ==========================  ==========================
Period of clk_core                8.333 ns                    7.5 ns
Setup slack, slow, func           +0.145 ns                   +0.104 ns
Hold slack, fast, func            +0.035 ns                   +0.078 ns
Register skew, slow / fast (a)    0.270 / 0.124 ns            0.285 / 0.122 ns
Insertion at slow (a)             2.390 to 2.659 ns           2.337 to 2.623 ns
Clock slew at typical             146 ps                      115 ps
Workload power, typical           40.35 mW                    44.38 mW
Workload energy                   55,398 nJ                   54,839 nJ (-1.0%)
Idle power (b)                    5.76 mW                     6.392 mW
Frame figure (c)                  6.95 mW                     7.565 mW
Four-user region                  18,033 cycles               18,033 cycles
Synthesized cells                 103,495                     105,210
Logic cells (``size``)            50,117                      51,236
Cell area                         879,708 um2                 894,271 um2 (+1.7%)
Utilization at the floorplan (d)  45.4%                       45.8%
Utilization routed (d)            48.8%                       49.3%
Wire length                       2,756,300 um                2,814,200 um
IR drop VDD / VSS                 0.042% / 0.044%             0.059% / 0.045%
DRC, LVS                          clean                       clean
Timed endpoints                   42,230                      42,230
Sign-off                          SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
================================  ==========================  ==========================

(a) Our clock report (``scripts/clock_report.tcl``) with the extraction per
corner and without the scheduled registers; run 13's figures read again with
it. (b) ``make idle-power`` (sign-off's ``power`` on the idle case). (c)
``scripts/frame_power.py``, a 5 ms frame with one four-user region. (d) The
floorplan check. The cell area grew by 14,563 um2: the CORDIC's two carry
trees in AO21 and AND2 cells (about 3,100 um2 at synthesis), the antenna
diode by every SRAM input (1,380 cells) and the SRAM input buffers, and the
larger repair at the shorter period.

Worst paths in each mode
~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's timing reports (``scripts/path_excerpt.py``), register or
port paths outside the asynchronous group. Shift and capture share their
worst hold paths with func, since the tree is the same.

=============  =====================  ==========  =========================================================
Mode           Check, corner          Slack (ns)  Path
=============  =====================  ==========  =========================================================
func           setup, slow            +0.104      ``u_ingest.turn_data[18]`` to ``u_ingest.high_qc[37]``
func           setup, typical         +1.271      ``rpt_ready`` to ``u_report.gen_entry[0]``'s clock gate
func           hold, slow             +0.257      ``u_control.cancel_write`` to ``u_bank_0.back_data[22]`` (SCD)
func           hold, fast             +0.078      ``u_ingest.beat[81]`` to ``u_ingest.read_pointer`` (SCD)
shift          setup, slow            +26.820     ``rpt_ready`` to ``u_report.rpt_data[34]``
shift          hold, fast             +0.078      ``u_ingest.beat[81]`` to ``u_ingest.read_pointer`` (SCD)
capture        setup, slow            +26.820     ``rpt_ready`` to ``u_report.rpt_data[34]``
capture        hold, fast             +0.078      ``u_ingest.beat[81]`` to ``u_ingest.read_pointer`` (SCD)
=============  =====================  ==========  =========================================================

The worst setup path runs inside ingest, from ``turn_data[18]`` (clocked at
2.630 ns, 0.19 ns after the register mean) to ``high_qc[37]`` (2.355 ns after
the period, 0.09 ns before the mean).

Endpoint slack at placement and at the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/unit_slack.tcl`` on copies of run 20's ``7_detail_place`` and
``final`` databases (func mode, slow corner, the flow's SDC, ideal clocks at
placement, propagated clocks and each corner's extraction at the end). The
final count holds seven antenna diode pins that the flow SDC's ``rst_n``
bound reaches (worst +0.016 ns, a path that exists only in the flow's
constraints).

==============  =================  ==============
Slack (ns)      Placement          Final
==============  =================  ==============
-0.5..-0.25     24                 0
-0.25..-0.1     72                 0
-0.1..0.0       0                  0
0.0..0.25       120                30
0.25..0.5       198                199
0.5..1.0        302                669
1.0..2.0        850                1,667
2.0..4.0        7,195              6,388
>=4.0           7,021              6,836
Endpoints       15,782             15,789
Worst           -0.417 (bank read  +0.016 (diode pin);
                into ``b_rdata``)  +0.100 (report)
==============  =================  ==============

At placement the only misses are the 96 tone-bank read paths into
``b_rdata``, which the tree stage's clock lead on the macros serves; every
other unit has slack (ingest +0.053 ns, report +0.152 ns). The placed worst
slack (-0.417 ns) is 5.6% of the period, against the plan's judgment point of
about 5%.

Correlation of the stages' parasitics, run 20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/correlation.tcl`` on copies of run 20's databases, as for runs 13,
14 and 18. The global-route row routes the tree stage's database globally as
the stage does, before its repair; the stage's own report after its repair
read -0.065 ns and +0.101 ns.

=================  ==============  ===========  ============  ===========  ============  ========  =======
Run, stage         Parasitics      Slow mean    Slow spread   Fast mean    Fast spread   Setup     Hold
=================  ==============  ===========  ============  ===========  ============  ========  =======
20, tree           placement, 3.0  2.427        0.443         1.010        0.182         +0.062    +0.100
20, global route   router, 3.0     2.461        0.442         1.036        0.182         -0.582    +0.077
20, 12_final       extraction      2.444        0.453         1.030        0.195         +0.059    +0.082
20, final (ECO)    extraction      2.445        0.285         1.031        0.122         +0.016    +0.078
=================  ==============  ===========  ============  ===========  ============  ========  =======

The tree stage's register mean lies 0.017 ns from the extraction before and
after the ECO; the ECO's balancer still trimmed the spread from 0.453 to
0.285 ns at slow. The final row's setup figure is the flow SDC's ``rst_n``
bound into a diode pin; the worst ``clk_core`` path reads +0.104 ns.

Power by unit
~~~~~~~~~~~~~

``scripts/power_units.py`` on sign-off's instance table (44.38 mW) against
run 13's, with each unit's energy over the workload (1,372,874 ns at 8.333
ns, 1,235,636 ns at 7.5 ns; ``scripts/power_compare.py``):

::

    Unit                          Before (mW)  After (mW)  Before (nJ)  After (nJ)   Energy
    ingest and slots                     1.66        1.98        2,279       2,447    +7.4%
    bank 0 with its port                 3.20        3.60        4,393       4,448    +1.3%
    bank 1 with its port                 3.16        3.56        4,338       4,399    +1.4%
    bank 2 with its port                 3.21        3.60        4,407       4,448    +0.9%
    bank 3 with its port                 3.18        3.58        4,366       4,424    +1.3%
    broadcast pipeline                   2.07        2.32        2,842       2,867    +0.9%
    lanes (all)                          9.74       10.86       13,372      13,419    +0.4%
    sweep                                0.75        0.78        1,030         964    -6.4%
    metric store                         0.16        0.17          220         210    -4.4%
    peak                                 0.13        0.08          178          99   -44.6%
    cancel                               0.59        0.67          810         828    +2.2%
    CORDIC                               0.01        0.07           14          86  +530.0%
    report                               0.09        0.18          124         222   +80.0%
    control and reset                    0.48        0.53          659         655    -0.6%
    clock buffers                        9.55       10.14       13,111      12,529    -4.4%
    clock gates                          0.13        0.14          178         173    -3.1%
    port, hold and repair buffers         1.30        1.14        1,785       1,409   -21.1%
    spare cells                          0.34        0.38          467         470    +0.6%
    other                                0.59        0.62          810         766    -5.4%
    total                               40.35       44.38       55,395      54,838    -1.0%

The block's energy over the workload falls by 1.0%; power rises by 10% with
the clock. Where the speed cost energy: ingest with the slots (+168 nJ), the
report queue (+98 nJ) and the CORDIC (+72 nJ; its two iteration adders are
now carry trees of AO21 and AND2 cells). The clock buffers (-582 nJ) and the
port, hold and repair buffers (-376 nJ) give back more than that. We did not
break these changes down by cell, so their causes inside each unit are not
measured.

The stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck made stricter as the sign-off tool's closing notes give
it for IHP, run by hand with KLayout on run 20's ``final.gds`` (1,288 s): 8
markers on one gate at (1018.5, 1166.7) um, two poly fingers in Metal4 to
TopMetal2 cumulative, ratio 200.8 against 200 (Metal3 106.6, Metal4 92.3), and
no SRAM input. It is the gate that runs 17 and 18 marked. The kit's deck and
sign-off's ``antenna`` check pass it, and the tool's notes let a ratio up to
220 stand; it is listed, not repaired.

Layout
~~~~~~

``run20_final.png`` (``scripts/layout_png.py`` on run 20's ``final.odb``).

Run 21
------

Run 21 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=8`` from an empty build folder in a fresh clone at 664ae1d
(run 20's flow with the spare cells held in place at every legalization),
started at 19:49. Its placement and tree stages read as run 20's (-0.417
and +0.062 ns); global route -0.064 ns, hold +0.096 ns, no overflow; the
final extraction +0.001 ns, hold +0.082 ns. The ECO balanced the tree from
0.481 to 0.283 ns of register skew at slow (33 leaf buffers, 2 buffers up
for slew, 9 late leaves up), repaired, routed 338 nets again, and its sizing
rounds read -0.533 ns on the first extraction (+0.138 ns after sizing, 4
nets routed again) and +0.137 ns on the second, hold +0.082 ns. The views
were built at 20:49: the LEF, the pin list and the SDC view equal the
committed ones, and both Liberty models differ (250 entries at slow, 173 at
fast), as expected of a new layout.

Its sign-off, stopped by us at 20:57 to free the cores for run 22, had
passed every check that had ended (``slack`` with setup +0.0975 ns at slow
from ``rpt_ready`` into ``u_report.rpt_data[41]`` and hold +0.082 ns at
fast, ``electrical``, ``clocks``, ``routing``, ``sdc``, ``macros`` and the
rest of the first 20) except ``rebuilt``, which failed on the two Liberty
models, as expected. The floorplan check on its final database, run by hand,
passed all items, ``spare_spread`` with a cluster radius of 13.8 um.

Run 21's Liberty models are committed at 5421a3d. Run 22 is one ``make
signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` from an empty
build folder in a fresh clone at 5421a3d, started at 20:50.

Run 22: release 3.0's sign-off run
----------------------------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` from an
empty build folder in a fresh clone at 5421a3d, from 20:50 to 22:47 (116.5 minutes; the views were built at 21:56). Its
stages repeated run 21's exactly (its ``final.def`` is byte-equal to run
21's), and the views that it built are byte-equal to the committed ones.

Sign-off (``run22_signoff.txt``):

::

    SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.097 ns (slow, func: ``rpt_ready`` into
``u_report.rpt_data[41]``), hold +0.082 ns (fast, func), ``drc`` (the kit's
rules with the extra ones, 2,101 s), ``lvs``, ``gatesim`` (the locked bench
on both netlists at 7.5 ns), ``power`` (44.40 mW, ``workload_energy_nj``
54,862 nJ against the goal of 58,168), ``ir`` (0.059% VDD, 0.045% VSS),
``clocks`` (clock slew 117 ps at typical), ``electrical``, ``rebuilt`` (5 of
5), ``mutants``, ``coverage``, ``goals`` and the rest passing.

Every own check passed and ``make signoff`` exited 0: the floorplan check
(``spare_spread``: cluster radius 13.8 um), the Liberty models (within 0.7
ps of the block at slow and fast), the clock report (register skew 0.283 ns
at slow and 0.124 ns at fast, insertion 2.332 to 2.615 ns at slow), the gate
report (shift hold of the gated registers), the cells by unit (62,678 final
cells), scan shift (8 chains of 640 in the final netlist), the four-state
start-up, the mutant tests (mutants 93 and 15 killed, 24 held-open gates
caught), the power tables, the idle power (6.413 mW, ``run22_idle.rst``),
the frame figure (7.586 mW) and the own checks' planted faults (0 cases
failed).

Release 2.0 against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13 is release 2.0's sign-off run (``run13_release_2_0.rst``). Sign-off's
figures unless the row names another source.

================================  ==========================  ==========================
Figure                            Run 13 (2.0, 8.333 ns)      Run 22 (3.0, 7.5 ns)
================================  ==========================  ==========================
Period of clk_core                8.333 ns                    7.5 ns
Setup slack, slow, func           +0.145 ns                   +0.097 ns
Hold slack, fast, func            +0.035 ns                   +0.082 ns
Register skew, slow / fast (a)    0.270 / 0.124 ns            0.283 / 0.124 ns
Insertion at slow (a)             2.390 to 2.659 ns           2.332 to 2.615 ns
Insertion at fast (a)             1.000 to 1.123 ns           0.988 to 1.112 ns
SRAM clocks before the mean, slow 0.30 to 0.85 ns             0.98 to 1.14 ns
Clock slew at typical             146 ps                      117 ps
Workload power, typical           40.35 mW                    44.40 mW
Workload energy                   55,398 nJ                   54,862 nJ (-1.0%)
Idle power (b)                    5.76 mW                     6.413 mW
Frame figure (c)                  6.95 mW                     7.586 mW
Four-user region                  18,033 cycles               18,033 cycles
Synthesized cells                 103,495                     105,214
Logic cells (``size``)            50,117                      51,236
Cell area                         879,708 um2                 894,418 um2 (+1.7%)
Utilization at the floorplan (d)  45.4%                       45.8%
Utilization routed (d)            48.8%                       49.3%
Spare cells (d)                   540 in 54 clusters          540 in 54, radius 13.8 um
Wire length                       2,756,300 um                2,814,400 um
IR drop VDD / VSS                 0.042% / 0.044%             0.059% / 0.045%
Models against the block (e)      within 0.8 ps               within 0.7 ps
DRC, LVS                          clean                       clean
Timed endpoints                   42,230                      42,230
Sign-off                          SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
================================  ==========================  ==========================

(a) Our clock report (``scripts/clock_report.tcl``) with the extraction per
corner and without the scheduled registers; run 13's figures read again with
it. The SRAM clock row is the same report's taps against the register mean.
(b) ``make idle-power`` (sign-off's ``power`` on the idle case,
``run22_idle.rst``). (c) ``scripts/frame_power.py``, a 5 ms frame with one
four-user region. (d) The floorplan check. (e) ``make check-liberty``. The
cell area grew by 14,710 um2 (1.7%): the CORDIC's two carry trees in AO21
and AND2 cells (about 3,100 um2 at synthesis), the antenna diode by every
SRAM input (1,380 cells), the SRAM input buffers, and the larger repair at
the shorter period (not broken down further).

Worst paths in each mode
~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's timing reports (``scripts/path_excerpt.py``), register or
port paths outside the asynchronous group. Shift and capture share their
worst hold paths with func, since the tree is the same.

=============  =====================  ==========  =============================================================
Mode           Check, corner          Slack (ns)  Path
=============  =====================  ==========  =============================================================
func           setup, slow            +0.098      ``rpt_ready`` (4.2 ns budget) to ``u_report.rpt_data[41]``
func           setup, typical         +1.269      ``rpt_ready`` to ``u_report.rpt_data[41]``
func           hold, slow             +0.272      ``u_control.cancel_write`` to ``u_bank_0.back_data[22]`` (SCD)
func           hold, fast             +0.082      ``gen_lane[0]``'s ``prbs_ahead[6]`` to ``gen_lane[1]``'s ``prbs_ahead[5]`` (SCD)
shift          setup, slow            +26.798     ``rpt_ready`` to ``u_report.rpt_data[41]``
shift          hold, fast             +0.082      as func
capture        setup, slow            +26.798     ``rpt_ready`` to ``u_report.rpt_data[41]``
capture        hold, fast             +0.082      as func
=============  =====================  ==========  =============================================================

The worst setup path is the report stream's ``rpt_ready`` input: its 4.2 ns
budget counts from the register mean, and the path ends at a report register
clocked 2.287 ns after the edge at slow. In run 20 the worst path lay inside
ingest (+0.104 ns); in run 22 ingest's worst endpoint reads +0.165 ns in the
flow's constraints.

Endpoint slack at placement and at the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/unit_slack.tcl`` on copies of run 22's ``7_detail_place`` and
``final`` databases (func mode, slow corner, the flow's SDC; ideal clocks at
placement, propagated clocks and each corner's extraction at the end). The
final count holds six antenna diode pins that the flow SDC's ``rst_n`` bound
reaches (worst +0.039 ns, a path of the flow's constraints only).

==============  =================  ==============
Slack (ns)      Placement          Final
==============  =================  ==============
-0.5..-0.25     24                 0
-0.25..-0.1     72                 0
-0.1..0.0       0                  0
0.0..0.25       120                29
0.25..0.5       198                199
0.5..1.0        302                667
1.0..2.0        850                2,046
2.0..4.0        7,195              6,012
>=4.0           7,021              6,835
Endpoints       15,782             15,788
Worst           -0.417 (bank read  +0.039 (diode pin);
                into ``b_rdata``)  +0.071 (report)
==============  =================  ==============

Worst final slack by unit (flow SDC, slow): bank ports +0.381, broadcast
+1.701, cancel +0.204, CORDIC +0.428, ingest +0.165, lanes +0.400, metric
store +0.296, peak +0.393, report +0.071, sweep +1.482 ns. The placement
column equals run 20's: the spare cells do not move before the placement
stage's repair.

Correlation of the stages' parasitics, run 22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/correlation.tcl`` on copies of run 22's databases. The global-route
row routes the tree stage's database globally as the stage does, before its
repair; the stage's own report after its repair read -0.064 ns and +0.096 ns.
Run 13's rows are in ``run16_release_3_0.rst``.

=================  ==============  ===========  ============  ===========  ============  ========  =======
Run, stage         Parasitics      Slow mean    Slow spread   Fast mean    Fast spread   Setup     Hold
=================  ==============  ===========  ============  ===========  ============  ========  =======
13, tree           placement, 2.0  2.643        0.482         1.265        0.332         -0.208    +0.100
13, final          extraction      2.509        0.270         1.059        0.124         +0.145    +0.035
22, tree           placement, 3.0  2.427        0.443         1.010        0.182         +0.062    +0.100
22, global route   router, 3.0     2.461        0.441         1.037        0.182         -0.582    +0.077
22, 12_final       extraction      2.437        0.481         1.028        0.209         +0.001    +0.082
22, final (ECO)    extraction      2.438        0.283         1.029        0.124         +0.039    +0.082
=================  ==============  ===========  ============  ===========  ============  ========  =======

The tree stage's register mean lies 0.010 ns from the extraction before the
ECO and 0.011 ns after it (run 13 with 2.0's estimates: 0.134 ns), within
the 0.1 ns that design review finding D1 asks. The spread is where the
estimate falls short: the routed tree before the ECO spread 0.481 ns at slow
where the tree stage saw 0.443 ns, and the ECO's balancer, kept as a trim,
took it to 0.283 ns with 33 leaf buffers for early registers, 2 clock
buffers up for slew and 9 late leaves up. The final row's setup figure is
the flow SDC's ``rst_n`` bound into a diode pin; the worst ``clk_core`` path
reads +0.098 ns, as sign-off read it.

Power by unit
~~~~~~~~~~~~~

``scripts/power_units.py`` on sign-off's instance table (44.40 mW;
``run22_power_units.rst``) against run 13's, with each unit's energy over
the workload (1,372,874 ns at 8.333 ns, 1,235,636 ns at 7.5 ns;
``scripts/power_compare.py``):

::

    Unit                          Before (mW)  After (mW)  Before (nJ)  After (nJ)   Energy
    ingest and slots                     1.66        1.98        2,279       2,447    +7.4%
    bank 0 with its port                 3.20        3.59        4,393       4,436    +1.0%
    bank 1 with its port                 3.16        3.56        4,338       4,399    +1.4%
    bank 2 with its port                 3.21        3.61        4,407       4,461    +1.2%
    bank 3 with its port                 3.18        3.58        4,366       4,424    +1.3%
    broadcast pipeline                   2.07        2.31        2,842       2,854    +0.4%
    lanes (all)                          9.74       10.86       13,372      13,419    +0.4%
    sweep                                0.75        0.78        1,030         964    -6.4%
    metric store                         0.16        0.17          220         210    -4.4%
    peak                                 0.13        0.08          178          99   -44.6%
    cancel                               0.59        0.67          810         828    +2.2%
    CORDIC                               0.01        0.07           14          86  +530.0%
    report                               0.09        0.18          124         222   +80.0%
    control and reset                    0.48        0.53          659         655    -0.6%
    clock buffers                        9.55       10.15       13,111      12,542    -4.3%
    clock gates                          0.13        0.14          178         173    -3.1%
    port, hold and repair buffers         1.30        1.15        1,785       1,421   -20.4%
    spare cells                          0.34        0.38          467         470    +0.6%
    other                                0.59        0.62          810         766    -5.4%
    total                               40.35       44.40       55,395      54,862    -1.0%

The block's energy over the workload falls by 1.0% (sign-off's
``workload_energy_nj`` 54,862 nJ against release 2.0's 55,398), while its
power rises by 10% with the clock. Where the speed cost energy: ingest with
the slots (+168 nJ), the report queue (+98 nJ) and the CORDIC (+72 nJ; its
two iteration adders are now carry trees of AO21 and AND2 cells), and each
bank with its port by 1.0 to 1.4%. The clock buffers (-569 nJ) and the port,
hold and repair buffers (-364 nJ) give back more than that. We did not break
these changes down by cell, so their causes inside each unit are not
measured.

The stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck made stricter as the sign-off tool's closing notes
give it for IHP, run by hand with KLayout on run 22's ``final.gds`` (976 s):
22 markers on two gates.

* An input gate of tone bank 1 under its pin ``B_ADDR[2]`` (markers at
  1660.7, 177.0 to 179.6 um, inside the macro): cumulative ratio 201.9
  against 200. Its net, ``sram_in_net16359``, runs from an SRAM input buffer
  (``sram_in_buffer16367``, sg13g2_buf_4) to the pin. The flow puts the
  antenna diodes by the SRAM inputs before global routing, and the SRAM input
  buffers (``repair_sram_input_slew``) come after them, so the 54 nets from
  those buffers to their pins carry no diode (counted on run 22's final
  database). Design review finding D3 is therefore met for the nets that the
  placement gives but not for these 54; the flow should add a diode on each
  new buffer net. Not repaired in run 22's layout.
* The input of ``fanout16575`` (sg13g2_dlygate4sd3_1, at 944.8, 1040.1 um),
  cumulative ratio 201.8 (Metal3 179.7).

The kit's deck (sign-off's ``drc``) and sign-off's ``antenna`` check pass
both, and the tool's notes let a ratio up to 220 stand. Both are listed.

Layout
~~~~~~

``run22_final.png`` (``scripts/layout_png.py`` on run 22's ``final.odb``):
the four tone banks in the corners, the metric store on the west edge, the
153 pins on the south edge and the 54 spare-cell clusters (magenta).

Release run
~~~~~~~~~~~

``make release`` at 8fb2218 (5421a3d with run 22's ``runs/signoff.csv`` and
picture) in a fresh clone whose build folder holds a copy of run 22's, from
22:33 to 22:50; make rebuilt nothing. It ended in

::

    SIGNOFF PASS rcd: 31 passed; not applicable: frozen, levels, faults

with the committed views equal to the rebuilt ones (5 of 5) and its ``record``
check passing on all 16 figures (``run22_release.txt``). Its ``drc`` ran the kit's
rules without the extra ones (a release of over 10,000 cells); run 22's
sign-off ran them.
