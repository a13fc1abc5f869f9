Run 23 and after: clock insertion over every register
=====================================================

Run 23: release 3.0's layout read by the restored check
-------------------------------------------------------

Run 23 rebuilt release 3.0's layout with ``make clock-report THREADS=8``
from an empty build folder in a fresh clone at 8fb2218 (47 minutes to the
end of the old clock report). The old clock report printed run 22's figures
to the picosecond (``PASS clock_slow 4811 registers, insertion 2.332 to
2.615 ns (mean 2.438)``; ECO ``worst slack max 0.137``, ``min 0.082``, as
run 22's ECO stage), so the layout is run 22's.

``scripts/clock_report.tcl`` now takes the insertion range over every
register clocked by ``clk_core``, the scheduled ones (the four bank queues'
and the peak search's, 363 registers) included, and keeps those out of the
register skew alone. The same clone with only that script replaced, ``make
clock-report THREADS=8`` on run 23's final database (exit 2)::

    FAIL   clock_slow_insertion   5174 registers (363 scheduled), insertion 2.332 to 3.038 ns (limit 3.00)
    PASS   clock_slow_skew        4811 registers without the scheduled ones, 2.332 to 2.615 ns (mean 2.438), skew 0.283 ns (limit 0.375)
    PASS   clock_fast_insertion   5174 registers (363 scheduled), insertion 0.988 to 1.291 ns (limit 3.00)
    PASS   clock_fast_skew        4811 registers without the scheduled ones, 0.988 to 1.112 ns (mean 1.029), skew 0.124 ns (limit 0.375)
           slow  363 scheduled registers (bank queues, peak search), 0.311 to 0.600 ns after the register mean
           fast  363 scheduled registers (bank queues, peak search), 0.116 to 0.263 ns after the register mean

Release 3.0 therefore misses the plan's insertion target by 0.038 ns at the
slow corner. The latest registers are tone bank queue 2's (0.505 to
0.600 ns after the register mean at slow in run 22's gate report). The tree
stage of run 22 gave that queue's gate five delay cells (sg13g2_buf_2, about
0.095 ns each at slow) until the setup slack into its registers reached
0.15 ns; its register mean had been 0.022 ns after the register mean and
the slack into it -0.210 ns before them. On run 23's tree-stage database
with the stage's placement parasitics, the latest register
(``u_ingest.bank_addr[26]``) switched at 2.989 ns, 0.049 ns before the
extraction's 3.038 ns.

Equivalence with ``test_mode`` free
-----------------------------------

The ``[[inserted]]`` row of ``signoff/rcd.toml`` (and of
``signoff/rcd_idle.toml``) now holds only ``scan_en`` at 0; ``test_mode``
is left free, since the flow inserts nothing on it and the RTL already uses
it (the reset bypass of ``rcd_reset_sync``: port gate and core reset on
``rst_n`` while it is high). ``signoff run signoff/rcd.toml --only
equiv,rtl -j 4 --out build/signoff/equiv_tm`` on run 23's layout (3 min
19 s)::

    PASS  equiv        6 of 6 items passed, 28 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  rtl          7 of 7 items passed, 194 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 16909 compare points rest on 20000 random cycles (gen_lane[8].u_lane.rounded[8])
    SIGNOFF PARTIAL rcd (not signed off): 2 passed; not run: ...

Both passed with ``test_mode`` free: the final netlist equals the
synthesized one, and the synthesized one equals the RTL, in every register's
next state, clock and reset and at every output and macro input, the capture
mode's reset bypass included, so there was nothing to mend. The compare point
left to random cycles is a lane's rounding register, as in run 22 (another
lane's there), and has nothing to do with ``test_mode``.

Trial T23: the tree stage's scheduling limit
--------------------------------------------

Run 22's tree stage, re-read on run 23's tree-stage database with the
stage's placement parasitics, gave queue 2's gate five scheduled delay cells
behind one balancing cell, and below the gate the tree builder's subtree of
five levels for 56 registers; the latest register switched at 2.989 ns. The
ordinary registers' mean stood at 2.427 ns. At about 0.095 ns a cell on top
of that mean and the subtree's own spread, five cells reach 3.0 ns.

``flow/cts.tcl`` (9ced0e9) now stops a scheduled gate where one more cell
would take the latest of its registers past 2.85 ns at slow (the step is
what its last cell moved them; 0.10 ns before the first). T23 ran this flow
from run 23's detailed placement in a clone of 9ced0e9's files (the stages
before the tree are unchanged and were not run again), with ``make final
THREADS=8`` (43 minutes), then ``make clock-report`` and ``make views``.
Its tree stage logged:

======================================  =====  ==========================  ================
Scheduled gate                          Cells  Slack into its registers    Latest register
                                               (ns, before repair)         (ns, slow)
======================================  =====  ==========================  ================
``u_ingest.gen_queue[0]``               3      +0.036 (run 22: 5, +0.214)  2.847
``u_ingest.gen_queue[1]``               1      +0.119 (run 22: 2, +0.208)  2.836
``u_ingest.gen_queue[2]``               2      -0.032 (run 22: 5, +0.236)  2.815
``u_ingest.gen_queue[3]``               2      +0.043 (run 22: 4, +0.222)  2.779
``u_peak.u_clock_gate``                 3      +0.126 (run 22: 4, +0.215)  2.837
======================================  =====  ==========================  ================

The stage's repair then met setup as in run 22 (+0.062 ns, hold +0.100 ns).
Global route -0.032 ns (run 22 -0.064 ns), final stage +0.069/+0.068 ns
(run 22 +0.001/+0.082 ns), ECO stage +0.110/+0.068 ns (run 22
+0.137/+0.082 ns). Clock report on T23's final database (exit 0)::

    PASS   clock_slow_insertion   5174 registers (363 scheduled), insertion 2.331 to 2.751 ns (limit 3.00)
    PASS   clock_slow_skew        4811 registers without the scheduled ones, 2.331 to 2.617 ns (mean 2.448), skew 0.287 ns (limit 0.375)
    PASS   clock_fast_insertion   5174 registers (363 scheduled), insertion 0.988 to 1.155 ns (limit 3.00)
    PASS   clock_fast_skew        4811 registers without the scheduled ones, 0.988 to 1.119 ns (mean 1.032), skew 0.131 ns (limit 0.375)
           slow  363 scheduled registers (bank queues, peak search), 0.177 to 0.303 ns after the register mean
           fast  363 scheduled registers (bank queues, peak search), 0.067 to 0.123 ns after the register mean

Sign-off's ``slack``, ``clocks`` and ``electrical`` (``--only``, on T23's
layout): all three passed, setup +0.111 ns, hold +0.059 ns. The extraction
put the scheduled registers' latest arrival 0.096 ns before the tree
stage's estimate here, where run 22's came 0.049 ns after it; the limit's
0.15 ns covers both. T23's Liberty models and SDC view were committed
(6a593d8) for the clean run to compare with; LEF and pin list were equal.

Run 24: release 2.0's insertion over every register
---------------------------------------------------

Run 24 rebuilt release 2.0's layout with ``make final THREADS=6`` in a fresh
clone at f42f91d (52 minutes; its ECO stage printed run 13's clock lines to
the picosecond: ``registers 2.352 ns at slow ... to 2.681, skew 0.329 ns``,
then ``2.373 ... 2.681, skew 0.308 ns``) and read by today's
``scripts/clock_report.tcl`` (run from the main checkout on that build)::

    PASS   clock_slow_insertion   5174 registers (363 scheduled), insertion 2.390 to 2.693 ns (limit 3.00)
    PASS   clock_slow_skew        4811 registers without the scheduled ones, 2.390 to 2.659 ns (mean 2.509), skew 0.270 ns (limit 0.375)
    PASS   clock_fast_insertion   5174 registers (363 scheduled), insertion 1.000 to 1.139 ns (limit 3.00)
    PASS   clock_fast_skew        4811 registers without the scheduled ones, 1.000 to 1.123 ns (mean 1.059), skew 0.124 ns (limit 0.375)

Release 2.0 meets the 3.0 ns target over every register (2.693 ns at slow).
The script takes today's scheduled gates (the peak search's included, which
2.0 did not schedule), which changes only which registers the skew line
leaves out; 2.0's skew limit was 0.40 ns.

Run 25: first clean run of release 3.1's flow
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` from an
empty build folder in a fresh clone at 6a593d8 (99 minutes). Its views
equalled T23's (``rebuilt`` 5 of 5), and the run ended in ``SIGNOFF PASS
rcd: 30 passed; not applicable: frozen, levels, faults, record``, setup
+0.111 ns, hold +0.059 ns, 44.37 mW. Every own check passed (clock report:
insertion 2.331 to 2.751 ns at slow) but the planted-fault self-test, which
counted its clock report case as not run: it looked for the report's old
``clock_slow``/``clock_fast`` lines. The report had failed the planted fault
(insertion 3.604 ns, skew 1.273 and 0.548 ns), but ``make signoff`` exited
2. The self-test now reads the new lines and plants the fault as two cases,
skew and insertion (59597df); on run 25's build both were caught. Run 26
repeats the whole run at that commit.

Parasitics correlation (``scripts/correlation.tcl`` on copies of run 25's
tree-stage and final databases; the scheduled registers left out, as in the
report's skew):

=================  ==============  ===========  ============  ===========  ============  ========  =======
Run, stage         Parasitics      Slow mean    Slow spread   Fast mean    Fast spread   Setup     Hold
=================  ==============  ===========  ============  ===========  ============  ========  =======
22, tree           placement, 3.0  2.427        0.443         1.010        0.182         +0.062    +0.100
22, final (ECO)    extraction      2.438        0.283         1.029        0.124         +0.039    +0.082
25, tree           placement, 3.0  2.427        0.443         1.010        0.182         +0.058    +0.100
25, final (ECO)    extraction      2.448        0.287         1.032        0.131         +0.110    +0.057
=================  ==============  ===========  ============  ===========  ============  ========  =======

The tree stage's register mean lies 0.021 ns from the extraction (run 22:
0.011 ns). The ECO stage's balancer trimmed the routed spread from 0.442 to
0.287 ns at slow with 25 leaf buffers for early registers, 2 clock buffers
up for slew and 7 late leaves up.

Run 26: release 3.1's sign-off
------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` from an
empty build folder in a fresh clone at 59597df, 91 minutes from start to
end, ``make signoff`` exit 0 (lines in ``run26_signoff.txt``). Its
``final.def`` and ``final.v`` equal run 25's byte for byte, and its tree
stage logged the same scheduling as T23 (11 cells). ``SIGNOFF PASS rcd: 30
passed; not applicable: frozen, levels, faults, record``: views rebuilt 5 of
5, ``equiv`` and ``rtl`` with only ``scan_en`` held, DRC with the kit's
extra rules, LVS, gate simulation on both netlists, power 44.37 mW (54,828
nJ on the workload), IR 0.059% and 0.045%, clock slew 128.2 ps at typical.
Every own check passed, the planted faults all caught (the clock report's
skew and insertion cases included).

Before and after, release 3.0's run 22 against release 3.1's run 26:

==========================================  ============================  ============================
Figure                                      Run 22 (3.0)                  Run 26 (3.1)
==========================================  ============================  ============================
Clock insertion over every register, slow   2.332 to 3.038 ns             2.331 to 2.751 ns
Clock insertion over every register, fast   0.988 to 1.291 ns             0.988 to 1.155 ns
Register skew, slow / fast                  0.283 / 0.124 ns              0.287 / 0.131 ns
Scheduled registers after the mean, slow    0.311 to 0.600 ns             0.177 to 0.303 ns
Scheduled delay cells (tree stage)          20                            11
SRAM clocks before the mean, slow           0.98 to 1.14 ns               0.98 to 1.13 ns
Setup, slow (sign-off)                      +0.097 ns, ``rpt_ready``      +0.111 ns, turn-back path
                                            into the report queue         into a bank queue
Hold, fast (sign-off)                       +0.082 ns                     +0.059 ns, ``scan_in[0]``
Clock slew at typical                       117 ps                        128 ps
Workload power / energy                     44.40 mW / 54,862 nJ          44.37 mW / 54,828 nJ
Idle power / frame figure                   6.413 / 7.586 mW              6.393 / 7.567 mW
Cell area                                   894,418 um2                   892,701 um2
Stricter antenna deck                       two nets over 200             nothing
==========================================  ============================  ============================

The worst setup path is now the turn-back path that the scheduled cells
serve (``u_ingest.high_ic[1]`` to ``u_ingest.queue_data1[35]``): the
removed cells' slack came back from the tree stage's repair, and the ECO
stage ended at +0.110 ns in the flow's own extraction. The stricter antenna
deck (``signoff help closing``) ran by hand on run 25's GDS (the same
layout): 31 rule categories, no marker; on run 23's GDS of release 3.0 it
marks the two nets that run 22's record lists, on every layer from Metal2
up.

Release 3.1
-----------

6a3bf1a adds run 26's figures (``runs/signoff.csv``), picture and lines to
59597df. ``make release`` at 6a3bf1a in a fresh clone whose build folder
held a copy of run 26's (it rebuilt nothing; 769 s): ``SIGNOFF PASS rcd: 31
passed; not applicable: frozen, levels, faults``, views rebuilt 5 of 5,
``record`` 16 of 16 (lines in ``run26_release.txt``).
