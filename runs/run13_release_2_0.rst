Run 13: release 2.0 in one run at one commit, with the register skew met
=========================================================================

Run 13 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder, on 8 threads, at 03c1f50 from start to end. It started
at 02:35 and the flow reached the views at 03:47; the sign-off run then
ended in

::

    SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record

and our own checks in the same ``make signoff`` all passed, the register
skew included (below). ``make signoff`` ended with status 0. The tool's
lines and our own checks' results are in ``run13_signoff.txt``, the layout
picture is ``run13_final.png``, and the power tables are
``run13_power_units.rst`` and ``run13_idle.rst``.

Runs 11 to 13 and trials T10 and T11
------------------------------------

Run 10 (``run10_release_2_0.rst``) passed sign-off but missed the plan's
register skew (0.491 ns at slow against 0.40), and its clone had moved three
times while it ran. This session's runs, all in fresh clones with empty
build folders on 8 threads:

* Run 11, at 997c3e8 (run 10's flow, started 23:38): a fallback, in case the
  skew work failed. Its tree, global-route and final stage reports and its
  synthesized netlist equal run 10's by checksum, and its views equal run
  10's committed ones (its ``rebuilt`` check passed, 5 of 5), and it ended in ``SIGNOFF PASS rcd: 30 passed``. Its own
  clock report and gate report failed on the same 0.491 ns skew, so
  ``make signoff`` ended with status 2. It is one clean run of run 10's layout
  at one commit.
* T10: the first version of ``flow/clock_balance.tcl`` in the ECO stage, on
  a copy of run 10's ``12_final`` database (4 threads): 28 leaf buffers and
  two delay buffers out; skew 0.294 ns at slow and 0.134 ns at fast with our
  clock report. Its leaf buffers' nets were named like the buffers, which
  broke their nodes in the SPEF; 1ffeb6d gave new nets names of their own.
* Run 12, at 1ffeb6d: the ECO stage of T10. Sign-off failed two checks:
  ``rebuilt`` (the committed Liberty models and SDC view were run 10's) and
  ``clocks``, where 16 clock pins had 0.195 ns of slew at the typical corner
  against 0.15 ns. The 16 pins were spare flops of several clusters and
  ``u_control.cordic_clock_on``, registers that the tree builder had hung on
  mixed nets far apart from each other; the single leaf buffer that each
  such net got, at its registers' centre, drove them over long wires. With a
  buffer for each group of close registers (T11) the slew was back at
  run 10's. Its hold slack was
  +0.009 ns. Every other check passed, and so did every own check (skew
  0.294 ns).
* T11: the ECO stage of 03c1f50, which gives each group of registers within
  30 um of each other a leaf buffer at the group, on a copy of run 12's
  ``12_final`` database (equal to run 10's). Sign-off's ``clocks``,
  ``slack`` and ``electrical`` checks alone passed on it: clock slew 146 ps
  (the spare flop ``spare_8_4_cell_9``, as in run 10), setup +0.145 ns, hold
  +0.035 ns.
* Run 13, at 03c1f50: the same ECO stage in the full run. 03c1f50 also takes
  the Liberty models and the SDC view out of ``[[rebuilt]]`` for the run,
  since they follow the tree; they were committed from run 13's layout at
  6632a82 and named again there for the release run.

Every stage before the ECO stage had the same inputs in runs 10 to 13, and
runs 11, 12 and 13 wrote the same tree, global-route and final stage reports
and the same synthesized netlist as run 10 (compared by checksum).

The clock tree
--------------

The ECO stage's balancing (``flow/clock_balance.tcl``, plan *Clocking and
reset*) in run 13, against the routed layout's own extraction at the slow
corner, from its log:

::

    ECO: clock before balancing: registers 2.233 ns at slow to 2.704, skew 0.471 ns
    ECO: clock after 56 leaf buffers: registers 2.352 ns at slow to 2.704, skew 0.352 ns
    ECO: clock round 0: delaybuf_26_clk_core (0.096 ns) taken out above 102 registers at +0.130 to +0.198 ns
    ECO: clock round 0: delaybuf_13_clk_core (0.092 ns) taken out above 61 registers at +0.146 to +0.165 ns
    ECO: clock after balancing: registers 2.352 ns at slow to 2.681, skew 0.329 ns
    ECO: clock with the bank queues' delay: registers 2.373 ns at slow to 2.681, skew 0.308 ns

The 56 leaf buffers serve 28 nets that drove both next-level buffers and
registers; the two delay buffers stood above the three slots' gates and the
report head's gate. On the routed layout (``scripts/clock_report.tcl`` and
``scripts/gate_report.tcl``, own extraction):

::

    PASS   clock_slow             5174 registers, insertion 1.794 to 2.088 ns (mean 1.952), skew 0.294 ns (limits 3.00, 0.40)
    PASS   clock_fast             5174 registers, insertion 0.777 to 0.911 ns (mean 0.851), skew 0.134 ns (limits 3.00, 0.40)

    gate                                          regs  setup ns slow min/max vs mean    fast min/max vs mean
    u_bank_0.u_clock_gate.u_cell                   128     5.600   +0.101   +0.136         +0.046   +0.061
    u_clock_gate_cancel.u_cell                     623     5.950   -0.157   -0.004         -0.074   -0.008
    u_ingest.gen_queue\[0\].u_clock_gate.u_cell     56     6.389   +0.073   +0.111         +0.033   +0.049
    u_ingest.u_clock_gate_framing.u_cell           511     5.892   +0.020   +0.065         +0.007   +0.026
    u_report.gen_entry\[0\].u_clock_gate.u_cell     61     1.972   +0.097   +0.132         +0.045   +0.060
    u_report.u_clock_gate_head.u_cell               61     1.960   +0.113   +0.113         +0.052   +0.052
    u_slots.gen_slot\[0\].u_clock_gate.u_cell       34     5.018   +0.098   +0.101         +0.046   +0.048
    PASS   slow register skew 0.294 ns (limit 0.40)
    PASS   fast register skew 0.134 ns (limit 0.40)
    PASS   shift hold of the gated registers at slow, worst 0.167 ns at u_ingest.bank_addr\[16\]$_DFF_PN0_/SCD
    PASS   shift hold of the gated registers at fast, worst 0.035 ns at u_ingest.bank_addr\[16\]$_DFF_PN0_/SCD

The cancel unit's registers now lie 0.157 ns before to 0.004 ns before the
register mean (run 10: 0.285 to 0.122 before), and the slots' and the report
head's 0.10 to 0.11 ns after it (run 10: 0.19 to 0.21). The latest registers
are the bank 0 port's (+0.136 ns) and the report entries' (+0.133 ns), and the earliest
the cancel unit's. Every gate's enable has 1.96 ns or more of setup at the
slow corner. The SRAM clock pins switch 0.30 to 0.85 ns before the register
mean at slow and 0.13 to 0.37 ns at fast, as in run 10. Sign-off's own skew
figure (``clock_skew_ns``, its own extraction, no limit) fell from 0.470 to
0.303 ns.

The gate report's shift-hold part now runs one corner a session with that
corner's parasitics, as sign-off times it (1ffeb6d). It reads +0.035 ns
at the fast corner, where sign-off's shift mode reads +0.035 ns; with one
nominal extraction for both corners it had read -0.049 ns on run 10's
layout.


Power
-----

Sign-off's power check on the workload and the idle configuration's on the
idle case, both at typ_1p20V_25C on the final layout (``make power-units``,
``make idle-power`` in the same ``make signoff``):

=======================================  ==============  ==============  ==============
Figure                                   Run 9 (1.1)     Run 10 (2.0)    Run 13 (2.0)
=======================================  ==============  ==============  ==============
Workload power (``power_mw``)            58.55 mW        40.21 mW        40.35 mW
  clock network                          18.75 mW        10.88 mW        11.02 mW
  sequential                             22.91 mW        12.36 mW        12.37 mW
  combinational                          6.48 mW         6.54 mW         6.54 mW
  macros                                 10.42 mW        10.42 mW        10.42 mW
Workload energy, 1,372,874 ns            80,384 nJ       55,197 nJ       55,398 nJ
Idle power                               32.49 mW        5.62 mW         5.76 mW
  clock network                          n/a             3.53 mW         3.66 mW
Frame figure                             33.39 mW        6.81 mW         6.95 mW
=======================================  ==============  ==============  ==============

Against 1.1 the workload falls by 31% (target 10%, the goal of 52.7 mW in
``signoff/rcd.toml`` passed), idle power by 82% (target 50%), and the frame
figure by 79%. Against run 10 the clock network draws 0.14 mW more on the
workload and 0.13 mW more idle: the ECO stage adds 56 leaf buffers, which
switch on every edge, and takes out two delay buffers. The tables by unit are
``run13_power_units.rst`` and ``run13_idle.rst``. In the same grouping as
run 10's record, with run 9's figures from ``run9_power_units.rst`` and
``run9_idle.rst`` (run 13's are sums of its generated tables' rows):

==========================  ==========  ==========  ==========  ==========
Unit (mW)                   Workload    Workload    Idle        Idle
                            run 9       run 13      run 9       run 13
==========================  ==========  ==========  ==========  ==========
clock buffers               18.21       9.55        14.07       2.25
ingest and slots            7.77        1.66        8.02        0.86
bank 0 to 3 with ports      12.84       12.75       2.30        0.00
lanes (all)                 9.97        9.74        0.48        0.32
broadcast pipeline          2.40        2.07        1.50        0.00
sweep                       2.22        0.75        2.58        0.51
report                      1.29        0.09        1.28        0.09
peak                        0.63        0.13        0.72        0.07
cancel and CORDIC           0.58        0.60        0.00        0.00
metric store                0.45        0.16        0.47        0.04
control and reset           0.48        0.48        0.57        0.58
spare cells                 0.34        0.34        0.34        0.34
buffers, gates and other    1.37        2.02        0.14        0.70
total                       58.55       40.35       32.49       5.76
==========================  ==========  ==========  ==========  ==========


Before and after
----------------

=======================================  ====================  ====================  ====================
Figure                                   Run 9 (1.1)           Run 10 (2.0)          Run 13 (2.0)
=======================================  ====================  ====================  ====================
Sign-off                                 PASS, 31 passed       PASS, 29 passed       PASS, 30 passed
Setup slack, slow                        +0.163 ns             +0.146 ns             +0.145 ns
Hold slack, fast                         +0.032 ns             +0.033 ns             +0.035 ns
Register skew, slow / fast (own)         0.345 / 0.154 ns      0.491 / 0.220 ns      0.294 / 0.134 ns
Register skew, sign-off's figure         n/a                   0.470 ns              0.303 ns
Clock insertion, slow (own)              1.401 to 1.746 ns     1.668 to 2.158 ns     1.794 to 2.088 ns
Clock slew, typical (sign-off)           n/a                   146 ps                146 ps
Workload power                           58.55 mW              40.21 mW              40.35 mW
Idle power                               32.49 mW              5.62 mW               5.76 mW
Frame figure                             33.39 mW              6.81 mW               6.95 mW
Clock gates                              12                    36                    36
Registers (synthesis)                    5,064                 5,120                 5,120
Logic cells, buffers and ties aside      52,636                50,117                50,117
Placed cells                             62,318                60,246                60,300
Cell area                                892,405 um2           878,986 um2           879,708 um2
Utilization, floorplan / routed          46.0% / 49.2%         45.4% / 48.8%         45.4% / 48.8%
Wire length                              2,787,034 um          2,755,913 um          2,756,302 um
Vias                                     397,458               381,435               381,648
Static IR drop, VDD / VSS                0.048% / 0.043%       0.042% / 0.044%       0.042% / 0.044%
Scan chains                              8 x 633               8 x 640               8 x 640
LEF abstract, pin list                   release 1.1's         byte-identical        byte-identical
Router and DRC violations                0 and 0               0 and 0               0 and 0
=======================================  ====================  ====================  ====================

Run 13 has 54 placed cells more than run 10, as many as the ECO's 56 leaf
buffers less the two delay buffers that it took out. The clock slew figure is the
spare flop ``spare_8_4_cell_9`` in both runs.


Worst paths
-----------

From sign-off's timing reports (``scripts/path_excerpt.py``), func mode:

::

    func slow_1p08V_125C setup: slack 0.1447 ns (MET)
        from u_ingest.high_qs[20]$_DFF_PN0_ (clock at 2.6836 ns)
        to   u_ingest.queue_data0[28]$_DFF_PN0_ (clock at 10.7708 ns)
        data arrival 10.0147 ns, required 10.1594 ns
    func slow_1p08V_125C hold: slack 0.1284 ns (MET)
        from u_bank_3.port_a_data[23]$_DFF_PN0_ (clock at 2.2943 ns)
        to   u_bank_3.u_sram.u_macro (clock at 2.2221 ns)
        data arrival 3.3575 ns, required 3.2291 ns
    func typ_1p20V_25C setup: slack 1.7042 ns (MET)
        from rpt_ready (clock at 1.6612 ns)
        to   u_report.u_clock_gate_head.u_cell (clock at 9.4964 ns)
        data arrival 7.3646 ns, required 9.0688 ns
    func fast_1p32V_m40C hold: slack 0.0346 ns (MET)
        from u_bank_1.port_a_addr[1]$_DFF_PN0_ (clock at 0.9820 ns)
        to   u_ingest.bank_addr[16]$_DFF_PN0_ (clock at 1.1833 ns)
        data arrival 1.1155 ns, required 1.0808 ns

Shift and capture have 26 ns or more of setup and the same hold paths as
func. The worst setup path is run 10's, the turn-back path into a bank
queue, 1.4 ps worse. The worst hold path moved from a cancel write-back into
a lane (+0.033 ns in run 10) to a bank port's address register into ingest's
bank address copy at the fast corner (+0.035 ns).


The stricter antenna deck
-------------------------

The kit's antenna deck, made stricter as the sign-off tool's closing notes
give it for IHP (a driver that only a higher metal joins no longer counts),
was run by hand with KLayout on the final GDS of run 10, run 12 and run 13
(22, 20 and 26 minutes). All three give the same single net: ``u_bank_2.port_b_data[12]``,
into the tone bank 2 macro's ``B_DIN[12]``, whose two gate polygons inside
the macro see a cumulative ratio of 212.7 against the deck's 200 (10
markers, Metal3 to TopMetal2 cumulative). The kit's own deck and sign-off's
``antenna`` check pass it, and the notes let a ratio up to 220 stand. It is
listed, not repaired.

Not run or not met
------------------

* Setup slack is +0.145 ns against 1.1's +0.163 ns (run 10: +0.146 ns). The
  worst path is the turn-back path into a bank queue, which crosses from the
  framing gate's deep tree into a queue gate's shallow one; the ECO's two
  delay buffers in front of each queue gate hold it there. The issue's margin
  bar (no worse than 1.1) is therefore missed by 0.018 ns, with this reason.
* The stricter antenna deck marks one net at 212.7 against 200 (above). Not
  repaired.
* The balancing works on the routed database only. The tree stage still
  balances against placement parasitics, so global routing and detailed
  routing see run 10's tree; only the ECO stage and what follows see the
  balanced one.
* Not run: a metal-only ECO on 2.0's layout (no patch exists), glitch power,
  and power at other corners.

