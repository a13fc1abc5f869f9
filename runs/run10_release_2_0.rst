Run 10: release 2.0, power recovery at 1.1's function, outline and limits
=========================================================================

Run 10 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder, on 8 threads. It started at f921d3b at 19:50. At
20:14, while the global router ran, the clone was moved to 4ceba1f, which
only takes the ``[[rebuilt]]`` entries out of ``signoff/rcd.toml`` (the SDC
view names the register nearest the mean clock arrival, so 1.1's file could
not equal 2.0's). The flow then ran from synthesis to GDS and the views in 62
minutes, and the sign-off run began at 20:49.

That first sign-off failed two checks and was stopped at 21:08 after 29
checks, with drc still running. Commit 53fad3c changes the ECO stage alone,
and the same clone was moved to it. By the content-based stamps only the ECO
stage and what follows it ran again: the ECO, the GDS, the views, the
sign-off and the own checks. That second sign-off passed setup and hold but
failed electrical again (below), and was stopped at 21:37 after 28 checks.
Commit d40634d fixes the ECO stage's split, the clone was moved to it, and
the ECO stage onwards ran a third time. Every stage before the ECO, and their
databases, are therefore f921d3b's, whose flow inputs equal d40634d's except
``flow/eco.tcl``.

::

    SIGNOFF PASS rcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The tool's lines and our own checks' results are in ``run10_signoff.txt``,
the layout picture is ``run10_final.png``, and the power tables are
``run10_power_units.rst`` and ``run10_idle.rst``.

The first sign-off
------------------

Two checks failed on the ECO stage's result of f921d3b:

::

    FAIL  electrical   19 of 28 items passed, 192 s
    FAIL  slack        56 of 57 items passed, 200 s

    max fanout
    clkbuf_0_u_report.head_clk/X              8     16     -8 (VIOLATED)

    func slow_1p08V_125C setup: slack -0.0665 ns (VIOLATED)
        from u_ingest.high_qs[20]$_DFF_PN0_ (clock at 2.6785 ns)
        to   u_ingest.queue_data0[28]$_DFF_PN0_ (clock at 10.5678 ns)

The tree builder had given the report head's small gated tree a root buffer
with 16 loads, above the kit's fanout limit of 8, and nothing after it
checks the fanout of clock nets. The setup miss is the turn-back path, the
longest of the block (about 7.3 ns of logic), from the framing pipeline's
partial products into a bank queue's word registers. In 1.1 both ends were on
the free clock. In 2.0 the path starts in the framing gate's tree, which is
deep (a gate, two balancing buffers and eight levels), and ends in a queue
gate's shallow tree, so it lost 0.23 ns to skew. The ECO stage had read the
path at +0.056 ns with its own extraction, 0.12 ns better than sign-off.

The fix, in the ECO stage (53fad3c): clock nets with more loads than the
limit get a second buffer for half of them (which left the root at 9 loads,
the second sign-off's only failure, fixed in d40634d by groups of eight,
each behind its own buffer), the four queue gates get two
delay buffers each in front of their clock pins (about 0.2 ns later capture;
the queues' outputs feed only the bank ports' A registers through one
multiplexer), and setup is repaired with a margin of 0.15 ns. Tried first on
a copy of run 10's extracted layout, the stage ended at +0.074 ns setup (the
scan-enable path into a gate, which sign-off does not time in func mode) with
the queue paths at +0.28 ns, and +0.035 ns hold.

Power
-----

Sign-off's power check on the workload and the idle configuration's on the
idle case, both at typ_1p20V_25C on the final layout (``make power-units``,
``make idle-power``):

=======================================  ==============  ==============
Figure                                   Run 9 (1.1)     Run 10 (2.0)
=======================================  ==============  ==============
Workload power (``power_mw``)            58.55 mW        40.21 mW
  clock network                          18.75 mW        10.88 mW
  sequential                             22.91 mW        12.36 mW
  combinational                          6.48 mW         6.54 mW
  macros                                 10.42 mW        10.42 mW
Workload energy, 1,372,874 ns            80,384 nJ       55,197 nJ
Idle power                               32.49 mW        5.62 mW
Frame figure                             33.39 mW        6.81 mW
=======================================  ==============  ==============

The workload falls by 31% (target 10%, a goal of 52.7 mW in
``signoff/rcd.toml``, which passed), idle power by 83% (target 50%), and the
frame figure by 80%.

The clock tree's buffers fall from 18.21 to 9.53 mW on the workload and
from 14.07 to 2.24 mW idle, and ingest with the slots from 7.77 to 1.66 and
from 8.02 to 0.86 mW. The tone banks' macros are unchanged (their accesses
are the function). The tables by unit are ``run10_power_units.rst`` and
``run10_idle.rst``, with 1.1's in ``run9_power_units.rst`` and
``run9_idle.rst``.

The clock tree
--------------

The clock tree took six trials before run 10, each on a placed database
with placement parasitics (run table, T4 to T9):

* T4 (7beed18, 32 gates): the stock tree stage gave a register skew of
  1.08 ns at slow. The SRAM clock taps went to nets 1.2 to 1.4 mm away,
  because the walk for taps followed only ``clkbuf_*`` cells and the tree
  builder's ``delaybuf_*`` cells stood in front of the register tree.
* T5: with the walk over every buffer and the register leaves downsized to
  sg13g2_buf_4, the skew fell to 0.725 ns. Ingest's framing gate also
  clocked the four bank queues, which sit at their banks, so its tree spanned
  the core and its registers ranged from 0.18 ns early to 0.43 ns late.
* T6 (5592250): with a gate for each bank queue, and late gates moved up the
  tree, 0.561 ns. The moves chased a register mean that they shifted.
* T7 added ``-balance_levels`` to the tree builder and changed nothing we
  could see, so it was stopped. T8 moved late gates up to two levels against
  a fixed target; each move loaded the net above with a long wire, the
  neighbours came out later, and after four rounds lanes stood 0.2 to 0.33 ns
  late, so it was stopped, and so was the first start of run 10 at the same
  commit.
* T9 (f921d3b): only early gates get delay buffers, in rounds, and leaves keep
  their cell where the smaller one would delay them by over 0.03 ns. 0.482 ns
  at slow and 0.332 ns at fast with placement parasitics.

Run 10's tree stage had T9's inputs at the same thread count, and it
reported the same leaves, balancing rounds and slacks. The databases were
not compared.

On the routed layout (``scripts/clock_report.tcl`` and
``scripts/gate_report.tcl``, own extraction):

::

    FAIL   clock_slow             5174 registers, insertion 1.668 to 2.158 ns (mean 1.953), skew 0.491 ns (limits 3.00, 0.40)
    PASS   clock_fast             5174 registers, insertion 0.724 to 0.944 ns (mean 0.851), skew 0.220 ns (limits 3.00, 0.40)

    gate                                          regs  setup ns slow min/max vs mean    fast min/max vs mean
    u_clock_gate_cancel.u_cell                     623     5.951   -0.285   -0.122         -0.127   -0.057
    u_ingest.u_clock_gate_framing.u_cell           511     5.894   -0.100   +0.063         -0.045   +0.026
    u_ingest.gen_queue\[0\].u_clock_gate.u_cell     56     6.391   +0.072   +0.110         +0.032   +0.048
    u_report.u_clock_gate_head.u_cell               61     2.043   +0.205   +0.205         +0.093   +0.093
    u_slots.gen_slot\[0\].u_clock_gate.u_cell       34     5.109   +0.190   +0.193         +0.086   +0.088
    FAIL   slow register skew 0.491 ns (limit 0.40)

The skew runs from the cancel unit's tree, which still ends early after one
delay buffer, to the report head's tree, which the ECO's split made one
buffer deeper, and the slots' trees, which the balancing leaves late. Every
gate's enable has 1.97 ns or more of setup at the slow corner (the report
entries, whose enables come from ``rpt_ready``), and insertion stays within
3.0 ns. The SRAM clock pins switch 0.30 to 0.85 ns before the register mean at
slow and 0.13 to 0.37 ns at fast. The skew misses the plan's target, which is
listed in ``signoff/pending``. Setup and hold pass in every mode and corner
at sign-off.

The gate report's shift-mode part reads the gated registers' worst hold at
-0.049 ns (``u_bank_0.port_a_data[1]/SCD``), with one nominal extraction for
both corners, while sign-off's shift-mode hold passes at every corner with
its own corner extraction. We have not reconciled the two.

Before and after
----------------

=======================================  ====================  ====================
Figure                                   Run 9 (1.1)           Run 10 (2.0)
=======================================  ====================  ====================
Sign-off                                 PASS, 31 passed       PASS, 29 passed
Setup slack, slow                        +0.163 ns             +0.146 ns
Hold slack, fast                         +0.032 ns             +0.033 ns
Register skew, slow / fast (own)         0.345 / 0.154 ns      0.491 / 0.220 ns
Clock insertion, slow (own)              1.401 to 1.746 ns     1.668 to 2.158 ns
Clock gates                              12                    36
Registers (synthesis)                    5,064                 5,120
Logic cells, buffers and ties aside      52,636                50,117
Placed cells                             62,318                60,246
Cell area                                892,405 um2           878,986 um2
Utilization, floorplan / routed          46.0% / 49.2%         45.4% / 48.8%
Wire length                              2,787,034 um          2,755,913 um
Vias                                     397,458               381,435
Static IR drop, VDD / VSS                0.048% / 0.043%       0.042% / 0.044%
Scan chains                              8 x 633               8 x 640
LEF abstract, pin list                   release 1.1's         byte-identical
Router and DRC violations                0 and 0               0 and 0
=======================================  ====================  ====================

Sign-off reports a register skew of its own (``clock_skew_ns``, 0.470 ns,
from its own extraction), with no limit on it; our clock report holds the
plan's target.

Worst paths
-----------

From sign-off's timing reports (``scripts/path_excerpt.py``), func mode:

::

    func slow_1p08V_125C setup: slack 0.1461 ns (MET)
        from u_ingest.high_qs[20]$_DFF_PN0_ (clock at 2.6785 ns)
        to   u_ingest.queue_data0[28]$_DFF_PN0_ (clock at 10.7687 ns)
        data arrival 10.0111 ns, required 10.1572 ns
    func slow_1p08V_125C hold: slack 0.1283 ns (MET)
        from u_bank_3.port_a_data[23]$_DFF_PN0_ (clock at 2.2928 ns)
        to   u_bank_3.u_sram.u_macro (clock at 2.2207 ns)
        data arrival 3.3560 ns, required 3.2277 ns
    func typ_1p20V_25C setup: slack 1.7616 ns (MET)
        from rpt_ready (clock at 1.6606 ns)
        to   u_report.u_clock_gate_head.u_cell (clock at 9.5537 ns)
        data arrival 7.3640 ns, required 9.1257 ns
    func fast_1p32V_m40C hold: slack 0.0327 ns (MET)
        from u_cancel.wr_tile[87]$_DFF_PN0_ (clock at 0.9009 ns)
        to   gen_lane[4].u_lane.rounded[17]$_DFF_PN0_ (clock at 1.1095 ns)
        data arrival 1.0793 ns, required 1.0467 ns

Shift and capture have 26 ns or more of setup and the same hold paths as
func. The worst hold path is a cancel write-back into a lane's stage-4
register at the fast corner.

Not run or not met
------------------

* The register skew target of the plan (0.40 ns) is missed at the slow
  corner (0.491 ns), above.
* The gate report's shift-mode hold figure and sign-off's disagree, above.
* Setup slack is +0.146 ns against 1.1's +0.163 ns. The worst path moved from
  ``rpt_ready`` into the report queue to the turn-back path into a bank queue.
* The sign-off run is not one run at one commit from start to end: its clone
  moved three times (above). No flow input of the stages before the ECO
  differs between those commits.
* Not run: the stricter antenna deck, a metal-only ECO on 2.0's layout
  (no patch exists), glitch power, and power at other corners.
