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

Run 17 is one ``make signoff SIGNOFF_FLAGS=--record`` at 459a27b (T17's flow
and the late-leaf step) in a fresh clone with an empty build folder, 8
threads, started at 13:35.
