Release 3.0: the 133 MHz speed grade
====================================

Release 3.0 closes the block again at ``clk_core`` = 7.5 ns with release 2.0's
function, macros, outline, pins, power grid and spare-cell plan, under the
same locked limits and the locked testbench. This record covers the
measurement (run M1), the trials T12 to T15 and the sign-off run of the
release; each run has a row in the run table (``runs/README.rst``).

Measurement first
-----------------

Run M1 placed release 2.0's RTL and flow at 7.5 ns with nothing else changed;
its record is ``m1_speed_measure.rst`` (table by unit, worst paths by stage,
endpoint histogram, paths through the five macros, the macros' Liberty). In
short: 171 of 20,938 endpoints failed after placement, TNS -42.1 ns. The
classes and the fixes chosen are in the plan, section *Speed grade*:

=====================  =========  ========  ==============================================
Class                  WNS (ns)   Failing   Fix
=====================  =========  ========  ==============================================
tone bank reads        -0.609     96        clock lead on the macros, 0.30 -> 0.90 ns
rebuffer chains        -0.843     27        chains removed after every stage's repair
(CORDIC, peak)
turn-back path into    -0.222     48        the queue gates' place in the tree: delay cells
the bank queues                             at the tree stage, none at the ECO stage
peak threshold         (-0.565)   (8)       found after T12's tree; the peak gate
(after the tree)                            scheduled like the queue gates
=====================  =========  ========  ==============================================

Trials
------

All trials ran in one clone (``/work`` scratch, 8 threads) from the working
tree, with M1's synthesis (byte-identical netlist, same stamp).

T12, at the tree of 1052bb6's flow without the stage reports' clock line:
placement with the fitted wire parasitics and the chain removal gave WNS
-0.539 ns (the bank reads, which the tree's lead fixes), -0.101 for the
turn-back path, -0.129 for the peak threshold, -0.036 for the CORDIC, 136
failing endpoints, TNS -24.7 ns (``scripts/unit_slack.tcl``). The tree stage
gave the SRAMs 1.1 to 2.1 ns of lead (bank reads +0.385 ns after it), and the
queue gates six cells each. It then fought 3,400 recovery misses from
``test_mode`` into the reset tree, a path that exists only in the flow's SDC
(sign-off holds ``test_mode`` by case analysis in every mode), and was
stopped at global routing. In func mode, after the tree, 38 endpoints failed:
the peak threshold -0.565 ns, CORDIC -0.122, cancel -0.094, metric store
-0.061, report -0.045, ingest's partial products -0.044.

T13 (T12's placement, the flow's SDC cutting ``test_mode`` and ``scan_en``
setup paths, the peak gate scheduled): stopped in the tree stage, because the
peak gate's slack out of its registers read 0.976 ns with the paths back into
its own registers counted, so it took no cell.

T14 (the same with the out-slack of other units' endpoints only): stopped in
the tree stage on 3,393 recovery misses from ``rst_n``, which reaches the
reset tree through the synchronizer's test-mode bypass only.

T15 (2352b5c's flow, T12's placement): the tree stage gave 34 delay cells to
the five scheduled gates (six to eight each; the queue gates' slack into their
registers rose from -0.43 to -0.32 ns up to +0.02 to +0.13 ns, the peak
search's from -0.53 to -0.09 ns) and ended at WNS -0.17 ns, TNS -0.57 ns
(flow SDC), with the registers' clock arrival at slow 2.507 ns mean and
0.522 ns spread. At global route the unrepaired timing read -0.806 ns (563
endpoints); repair reached -0.584 ns, and taking the stage's 690 rebuffer
cells out then cost 0.6 ns, after which the incremental routing stopped on
GRT-0116 (congestion).

A probe on T15's tree database compared one path (into ``u_cordic.y[35]``)
with placement and global-route parasitics: -0.170 and -0.802 ns, every stage
10 to 30 ps slower at global route, with 1 to 2 fF more on each net. The
global router's lengths on its cell grid give short nets more wire than the
placement estimate and the extraction do. The clock arrivals agree between
the two within 0.03 ns (below).

T16 (7dea7fa's flow, T15's tree database): the global-route stage without the
chain removal; unrepaired -0.806 ns, repaired -0.609 ns (147 endpoints, the
CORDIC's ``y`` and the cancel unit's products), no overflow, no antenna
violation by the router's count, 1,380 SRAM input diodes. Detailed routing
converged (12,174, 2,319, 2,032, 23 and 0 violations). The final extraction
read -0.219 ns: the worst path, into the cancel unit's products, ran through
26 rebuffer cells in series that the global-route repair had strung (3 ns of
the path). The ECO stage balanced the tree (42 leaf buffers, skew 0.483 to
0.365 ns at slow) and ended its repair at -0.141 ns against the slow corner's
parasitics; T16 was stopped during the ECO stage's routing, to free the
cores for runs 14 and 15.

Runs 14 to 16
-------------

Each is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder, on 8 threads, from start to end.

Run 14, at 7dea7fa (started 07:51): the flow of T16. Its global-route stage
repaired to -0.819 ns, and the final extraction read -0.436 ns: the worst
path, from the sweep's drain register into the metric store's energy sum,
ran through 50 rebuffer cells in series that the global-route repair had
strung, and the CORDIC's ``y`` paths missed by up to 0.19 ns. The ECO stage
ended at -0.519 ns against the slow corner's parasitics, and its clock
balancing left 0.464 ns of register skew at slow (26 leaf buffers; the latest
registers, the sweep's ``chain_step``, stayed 0.31 ns after the mean).
Run 14 was kept running as a rehearsal of the sign-off checks at 7.5 ns. It
ended in

::

    SIGNOFF FAIL rcd (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

``slack``: -0.572 ns at slow in func mode (the chain above), 14 of 10,596
endpoints; hold +0.084 ns. ``electrical``: two SRAM inputs above the macro
tables' 0.595 ns of slew at slow, 0.672 ns at the metric store's
``A_ADDR[4]`` (an sg13g2_sdfrbpq_1 driving 79 fF over 300 um) and 0.599 ns at
``u_bank_0`` ``B_DIN[11]``; 52 of the 1,402 SRAM inputs were above 0.40 ns.
Every other check passed: ``drc`` (the kit's rules with the extra ones, with
the 1,380 SRAM input diodes), ``lvs``, ``gatesim`` (the locked bench on both
netlists at 7.5 ns), ``power`` (44.28 mW, ``workload_energy_nj`` 54,711 nJ,
1.2% below release 2.0's 55,398), ``goals`` (with the new energy goal),
``ir`` (0.045%), ``clocks``, ``mutants``, ``coverage``. Sign-off's own
figures: clock slew 136 ps at typical, clock skew 0.977 ns (the scheduled
registers included), port skew 0.809 ns, 62,923 placed cells, 896,696 um2.
Its own checks failed three: the floorplan check's ``check_setup`` (the
flow's SDC cut every setup path from ``rst_n``, which left the
synchronizer's first stage unconstrained; fixed in 415b725), and the clock
report and the gate report on the register skew at slow (0.447 ns against
0.375). The fast skew, the Liberty models (within 0.8 ps), the held-open
gates (24 caught) and the rest passed. ``make idle-power`` stopped: the idle
case's window, set in ns at 8.333 ns, lay beyond the 7.5 ns run (fixed in
f845383, in cycles). Run with the fixed window on run 14's layout
(``signoff run signoff/rcd_idle.toml --only power`` at f845383), the idle
power is 6.337 mW (target 6.72 mW, 2.0: 5.76 mW), and the frame figure
7.509 mW (2.0: 6.95 mW; ``scripts/frame_power.py``, eight regions).

The late registers of run 14 (``scripts/clock_report.tcl`` counts 4,811
without the scheduled ones, mean 2.484 ns at slow) all hang on the free
clock's register tree (``clk_regs``): 17 of its sg13g2_buf_4 leaves stand
0.21 to 0.33 ns after the mean, under parent buffers that drive up to 208 fF
(``clkbuf_4_13_1_clk_regs``, 0.197 ns). The tree stage saw the same spread
(0.576 ns), but its balancing moves whole gated subtrees and the ECO's
balancer only adds leaf buffers to early registers or removes delay
buffers; neither reaches late leaves of the ungated tree.

Run 15, at e635510 (started 08:49): the chains, and only the chains, come out
after the global-route repair too (95 cells there, 110 after placement). The
tree stage gave the scheduled gates 22 delay cells. Global route repaired to
-0.742 ns, and the final extraction read -0.08 ns (TNS -0.09 ns; the CORDIC's
``y[35]``), hold +0.093 ns. A probe on its final database found two SRAM
inputs above the macro tables' 0.595 ns of slew at slow (0.655 and 0.705 ns,
``u_bank_1`` ``B_ADDR[2]`` and the metric store's ``A_ADDR[1]``), the fault
that failed run 14's electrical check, which the ECO stage of e635510 does
not repair. Run 15 was stopped at 10:02 in the ECO stage.

Run 16, at cf67a36 (started 10:02): run 15's flow with the SRAM input buffers
(``repair_sram_input_slew`` after the global-route and the ECO stage's
electrical repair; on run 15's final database it placed 48). Its stages
repeated run 15's exactly up to global routing, where 59 SRAM inputs got a
buffer (9 more in the ECO stage). The final extraction read -0.08 ns (the
CORDIC), hold +0.089 ns. The ECO stage balanced the tree (30 leaf buffers,
skew 0.611 to 0.475 ns at slow, the latest registers again on the free
clock's tree) and ended its repair at -0.163 ns against the slow corner's
parasitics. The views were built at 11:39. Sign-off's ``electrical`` check
passed (28 of 28): the SRAM input buffers cured run 14's slew misses. Its
``slack`` check failed:

::

    fail setup/func/slow_1p08V_125C: -0.32578 ns (at least 0), u_cordic.shift[0]$_DFFE_PN0P_/Q to
    u_cordic.y[35]$_DFFE_PN0P_/D; 34 of 10596 endpoints miss, by 2.429 ns in all

The worst path is the CORDIC's iteration: the shift count's register drives
the barrel shifter's selects through two buffers and an sg13g2_o21ai_1 with
0.45 ns of slew, and the 36-bit add then ripples through about 36 levels of
nand2 and nand3 (4.2 ns of the path's 6.8 ns). Repair by sizing does not
shorten a ripple adder. Run 16's sign-off ended in

::

    SIGNOFF FAIL rcd (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record

with ``drc`` (the kit's rules and the extra ones, 3,086 s), ``lvs``,
``gatesim`` (the locked bench on both netlists at 7.5 ns), ``electrical``,
``clocks`` (clock slew 130 ps at typical), ``power`` (44.24 mW,
``workload_energy_nj`` 54,666 nJ), ``goals``, ``ir`` (0.043%), ``mutants``
and ``coverage`` passing; hold +0.087 ns; 62,845 placed cells, 895,452 um2,
utilization 49.3%. Of our own checks the floorplan check's ``check_setup``
(the flow SDC fixed in 415b725) and the clock and gate reports' skew at slow
(0.464 ns, insertion 2.344 to 2.808 ns; fast 0.175 ns) failed, and
``make idle-power`` stopped on the idle window of 8.333 ns, as in run 14
(lines in ``run16_signoff.txt``).
With f845383's window on run 16's layout the idle power is 6.290 mW (target
6.72 mW) and the frame figure 7.463 mW.

Correlation of the stages' parasitics
-------------------------------------

The registers' clock arrival at slow and fast (mean and spread, the SRAM clock
pins and the scheduled registers left out) and the worst setup and hold slack
of the func mode, at each stage with the parasitics that the flow used there.
Run 13's rows come from ``scripts/correlation.tcl`` on run 13's databases at
its own period (8.333 ns, func mode SDC), with the platform's wire values (as
run 13 had them) and with 3.0's fitted ones; the global-route row routes run
13's tree-stage database globally as the stage does, before its repair. Run
14's rows come from its stage reports (flow SDC, at 7.5 ns) and, for the final
row, from ``scripts/correlation.tcl`` on its final database (func mode SDC),
which read the same setup slack as sign-off (-0.572 ns). The 12_final row is
the final stage's own extraction, read at nominal for both corners.

=================  ==============  ===========  ============  ===========  ============  ========  =======
Run, stage         Parasitics      Slow mean    Slow spread   Fast mean    Fast spread   Setup     Hold
=================  ==============  ===========  ============  ===========  ============  ========  =======
13, tree           placement, 2.0  2.643        0.482         1.265        0.332         -0.208    +0.100
13, tree           placement, 3.0  2.510        0.440         1.045        0.199         -0.116    -0.050
13, global route   router, 2.0     2.614        0.476         1.164        0.224         -1.019    -0.022
13, global route   router, 3.0     2.543        0.472         1.072        0.201         -0.785    -0.040
13, final          extraction      2.509        0.270         1.059        0.124         +0.145    +0.035
14, tree           placement, 3.0  2.493        0.576         1.035        0.202         -0.29     +0.100
14, global route   router, 3.0     2.522        0.571         1.059        0.213         -0.86     +0.099
14, 12_final       extraction      2.425        0.567         1.044        0.242         -0.436    +0.077
14, final (ECO)    extraction      2.484        0.447         1.044        0.172         -0.572    +0.084
=================  ==============  ===========  ============  ===========  ============  ========  =======

With the fitted values the tree stage's register mean lies within 0.01 ns
(run 13) and 0.01 ns (run 14) of the final extraction, against 0.13 ns with
the platform's; the global-route estimate lies within 0.04 ns. The spread
does not correlate as well: the tree stage saw 0.44 to 0.58 ns where the
routed layout had 0.27 to 0.57 ns before the ECO's balancing, because the
estimate cannot see which registers the tree builder hung a level too high.
The ECO's balancer (``flow/clock_balance.tcl``) still trims the routed tree:
in run 14 it added 26 leaf buffers and took out no delay buffer (skew 0.600 to
0.464 ns at slow against the slow corner's parasitics). Setup reads 0.6 to
0.7 ns worse at global route than at the tree stage, and recovers at the
extraction (probe of T15: every net 1 to 2 fF heavier on the router's cell
grid); that gap remains.

The stricter antenna deck
-------------------------

The kit's antenna deck, made stricter as the sign-off tool's closing notes
give it for IHP (a driver that only a higher metal joins no longer counts),
was run by hand with KLayout on run 14's final GDS (22 minutes): no marker in
any of its 32 rule categories. On run 13's GDS the same copy of the deck had
marked one net, ``u_bank_2.port_b_data[12]`` into ``B_DIN[12]`` (ratio 212.7
against 200, 10 markers). Run 14 has the diode by each SRAM input that the
global-route stage now places (1,380 of them, design review D3).

On run 16's final GDS (22 minutes) the same deck marks one gate and no SRAM
input: an input of the logic cell ``_181879_`` (sg13g2_a21oi_1, at 886.8,
300.5 um), whose cumulative ratio from Metal1 to Metal4 is 200.5 against 200
(8 markers, Metal4 to TopMetal2 cumulative). The kit's deck and sign-off's
``antenna`` check pass it, and the tool's notes let a ratio up to 220 stand.
It is listed, not repaired; the diodes go only on SRAM inputs.

Power by unit
-------------

Run 16's power table (``scripts/power_units.py`` on sign-off's instance
table, 44.24 mW) against run 13's, with each unit's energy over the workload
(power times the workload's length, 1,372,874 ns at 8.333 ns and 1,235,636 ns
at 7.5 ns; ``scripts/power_compare.py``):

::

    Unit                          Before (mW)  After (mW)  Before (nJ)  After (nJ)   Energy
    ingest and slots                     1.66        1.91        2,279       2,360    +3.6%
    bank 0 with its port                 3.20        3.55        4,393       4,387    -0.2%
    bank 1 with its port                 3.16        3.58        4,338       4,424    +2.0%
    bank 2 with its port                 3.21        3.60        4,407       4,448    +0.9%
    bank 3 with its port                 3.18        3.56        4,366       4,399    +0.8%
    broadcast pipeline                   2.07        2.31        2,842       2,854    +0.4%
    lanes (all)                          9.74       10.76       13,372      13,295    -0.6%
    sweep                                0.75        0.83        1,030       1,026    -0.4%
    metric store                         0.16        0.22          220         272   +23.8%
    peak                                 0.13        0.09          178         111   -37.7%
    cancel                               0.59        0.66          810         816    +0.7%
    CORDIC                               0.01        0.01           14          12   -10.0%
    report                               0.09        0.16          124         198   +60.0%
    control and reset                    0.48        0.53          659         655    -0.6%
    clock buffers                        9.55       10.07       13,111      12,443    -5.1%
    clock gates                          0.13        0.14          178         173    -3.1%
    port, hold and repair buffers         1.30        1.30        1,785       1,606   -10.0%
    spare cells                          0.34        0.38          467         470    +0.6%
    other                                0.59        0.58          810         717   -11.5%
    total                               40.35       44.24       55,395      54,665    -1.3%

The block's energy over the workload falls by 1.3% at 7.5 ns, and the clock
buffers' energy by 5.1% (run 16's ECO added 30 leaf buffers where run 13's
added 56). The metric store (+24%) and the report queue (+60%) rise most, from
small bases (0.06 and 0.07 mW more), and ingest with the slots by 3.6%. We
did not break these rises down by cell; the SRAM input buffers by the metric
store and the repair at the shorter period are the likely causes, not
measured ones. The figures are from the instance table of run 16's power
check, which passed, and its report gives the same 44.24 mW.

Not met, and what comes next
----------------------------

* Release 3.0 is not signed off. Two whole runs were made at 7.5 ns (runs
  14 and 16); run 16 misses setup by 0.326 ns on the CORDIC's iteration, an
  internal path of one gated unit (no clock offset helps it). The next step
  is a restructured CORDIC adder (for example a carry-select split of the
  36-bit additions, or the default ABC script for that unit), which changes
  the RTL or the synthesis of one unit and needs the bench, coverage and
  mutants again; a CORDIC that iterates every other cycle would also fit the
  region's cycle budget (about 20 more cycles a user), under a multicycle path
  that a proof must back.
* The register skew at slow (0.447 ns in run 14, 0.475 ns at run 16's ECO)
  is over the 0.375 ns target: the latest registers hang on the free clock's
  register tree, which neither the tree stage's gate balancing nor the ECO's
  balancer reaches. The own clock report and gate report fail on it.
* Runs 14 to 16 ran with the flow SDC that cut every setup path from
  ``rst_n``, so their floorplan check fails ``check_setup`` (fixed in
  415b725), and with the idle window of 8.333 ns, so their ``make idle-power``
  stops (fixed in f845383).
* The global-route estimate reads setup 0.6 to 0.7 ns worse than the tree
  stage and the extraction; its repair works against that.
* Three well-founded attempts are not yet made, so no slower grade is
  released in place of 7.5 ns.

