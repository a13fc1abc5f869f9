Run 7: one clean sign-off at one commit
=======================================

Run 7 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit b150c54 with an empty build folder, on 8 threads. It built everything
from synthesis to GDS and the hand-off views, ran the whole sign-off and then
every own check. The flow reached GDS and the views in 89 minutes, with a
trial sign-off, the CI and proofs sharing the machine, and the sign-off run
took 61 minutes, nearly all of it in drc with the kit's extra rules
(3,575 s). With the own checks, the whole ``make signoff`` took 165 minutes.

::

    SIGNOFF PASS rcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The tool's lines and our own checks' results are in ``run7_signoff.txt``.
Synthesis and every stage up to scan stitching came out byte-identical to run
4's and run 6's, so the flow repeats at a fixed thread count. The views were
then committed from this build (commit 4b374c9, which changes nothing that the
flow reads), and the release run at that commit found them equal to a fresh
build (``run7_release.txt``). The release run read a copy of this build
folder. The layout picture is ``run7_final.png``.

Against run 5
-------------

================================  ================  ================
Figure                            Run 5 (021a494)   Run 7 (b150c54)
================================  ================  ================
Setup slack, worst (ns)           +0.246            +0.163
Hold slack, worst (ns)            +0.031            +0.032
Register skew, slow / fast (ns)   0.345 / 0.154     0.345 / 0.154
Clock insertion, slow (ns)        1.401 to 1.746    1.401 to 1.746
Placed cells                      61,673            62,318
Cell area (um2)                   883,513           892,405
Utilization, routed               49.0%             49.2%
Wire length (um)                  2,767,414         2,775,027
Power on the workload (mW)        57.9              58.5
IR drop, worst rail               0.044%            0.048%
DRC, LVS                          clean             clean
Coverage, lines / branches        100% / 98.5%      100% / 98.5%
Mutants, all / control            86.7% / 85%       86.7% / 85%
Sign-off                          PASS, 29          PASS, 29
================================  ================  ================

Run 7 carries the 540 spare cells and 162 tie cells, which account for most of
the added cells and area. Setup moved from +0.246 to +0.163 ns. The worst
path is now the MAC link's ``rpt_ready`` input into the report queue
(``u_report.entry[68]``), a port path whose budget of 4.2 ns leaves the
block 3.8 ns after the tree; in run 5 it was an ingest register path. The
spare cells shift the legalized placement, and with it the repairs, by a few
tens of picoseconds on paths like these, and the ECO repairs setup only
below its 0.05 ns margin, so the margin moved and was not won back. Hold
(+0.032 ns) and the clock skew stayed where they were.

Worst paths
-----------

The path of least slack in each mode and corner, from sign-off's reports
(``scripts/path_excerpt.py``). Shift and capture have the same hold paths as
func, and their setup slack exceeds 25 ns.

::

    func slow_1p08V_125C setup: slack 0.1626 ns (MET)
        from rpt_ready (clock at 2.3461 ns)
        to   u_report.entry[68]$_DFFE_PN0P_ (clock at 10.4451 ns)
        data arrival 9.6718 ns, required 9.8344 ns
    func slow_1p08V_125C hold: slack 0.1129 ns (MET)
        from u_bank_0.port_b_data[0]$_DFF_PN0_ (clock at 2.1432 ns)
        to   u_bank_0.u_sram.u_macro (clock at 1.8126 ns)
        data arrival 2.7471 ns, required 2.6342 ns
    func typ_1p20V_25C setup: slack 1.5905 ns (MET)
        from rpt_ready (clock at 1.4774 ns)
        to   u_report.entry[86]$_DFFE_PN0P_ (clock at 9.6512 ns)
        data arrival 7.5932 ns, required 9.1836 ns
    func typ_1p20V_25C hold: slack 0.0612 ns (MET)
        from u_bank_0.port_b_data[0]$_DFF_PN0_ (clock at 1.3410 ns)
        to   u_bank_0.u_sram.u_macro (clock at 1.1381 ns)
        data arrival 1.7107 ns, required 1.6495 ns
    func fast_1p32V_m40C setup: slack 2.4135 ns (MET)
        from rpt_ready (clock at 1.0012 ns)
        to   u_report.entry[86]$_DFFE_PN0P_ (clock at 9.2277 ns)
        data arrival 6.4297 ns, required 8.8433 ns
    func fast_1p32V_m40C hold: slack 0.0316 ns (MET)
        from u_bank_0.port_b_data[0]$_DFF_PN0_ (clock at 0.9055 ns)
        to   u_bank_0.u_sram.u_macro (clock at 0.7718 ns)
        data arrival 1.1432 ns, required 1.1116 ns

The flow's stages
-----------------

=============  ==========  =========  =========  ========
Stage          WNS (ns)    TNS (ns)   Hold (ns)  Overflow
=============  ==========  =========  =========  ========
placement      -0.075      -0.08      n/a        n/a
CTS            +0.002      0.00       +0.100     n/a
global route   -0.004      -0.01      +0.099     0
final          +0.234      0.00       -0.007     n/a
ECO            +0.227      0.00       +0.038     n/a
=============  ==========  =========  =========  ========

These are the flow's own reports (nominal parasitics up to the final stage).
The ECO read the extraction scaled to sign-off's RC corners, where setup read
+0.140 ns, found no net with unjoined parasitics, inserted 4 buffers for
fanout and capacitance and 8 hold buffers, and routed 32 nets again. The
router cleared 111 markers in three passes and no antenna repair was needed.

Own checks
----------

Every own check passed in the same ``make signoff``:

::

    views: 0 checks failed
    PASS   spare_count            540 spare cells (planned 540) in 54 clusters, 0.88% of the 61500 other cells
    PASS   spare_ties             0 spare pins or cells off their ties or dont_touch rule 
    PASS   spare_spread           cluster radius 17.9 um (at most 25), farthest core point 168 um from a cluster at (1140.08 1301.3400000000001) (at most 
    0 checks failed
    PASS   timing_setup   slow  largest difference +0.8 ps at rpt_data[44] (limit 166.7 ps), budgets from gen_group[1].u_broadcast.tile_q[30]$_DFF_PN0_/CL
    PASS   timing_hold    slow  largest difference -0.6 ps at rpt_data[44] (limit 166.7 ps), budgets from gen_group[1].u_broadcast.tile_q[30]$_DFF_PN0_/CL
    PASS   timing_setup   fast  largest difference +0.8 ps at rpt_data[36] (limit 166.7 ps), budgets from u_sweep.lane_seed[83]$_DFFE_PN0P_/CLK at 0.9055 
    PASS   timing_hold    fast  largest difference -0.5 ps at rpt_data[27] (limit 166.7 ps), budgets from u_sweep.lane_seed[83]$_DFFE_PN0P_/CLK at 0.9055 
    check liberty: pass, 0 items failed, corners slow fast
    PASS   clock_slow             5118 registers, insertion 1.401 to 1.746 ns (mean 1.620), skew 0.345 ns (limits 3.00, 0.40)
    PASS   clock_fast             5118 registers, insertion 0.608 to 0.763 ns (mean 0.705), skew 0.154 ns (limits 3.00, 0.40)
    scan shift: build/rcd/final.v, 205542 cells, 5064 scan flops
    scan shift: pass, 5064 flops in 8 of 8 chains, 99 s
    fourstate: pass, build/rcd/1_synth.v, 22 s

The planted-fault self-test caught every fault (pin off the pitch, a spare
cell removed, delay cells on a clock pin, swapped scan inputs, a lost reset,
a Liberty model without one setup arc) and passed the good netlist inputs,
in 520 s. Its lines are in ``run7_signoff.txt``.
