Run 1: first placement, 12 lanes
================================

The first complete RTL, with 12 lanes, went through synthesis, floorplan,
scan replacement, grid, global placement, stitching, detailed placement and
the clock tree.

Synthesis gave 114,602 cells, of which 58,325 were buffers that ABC inserts
with the area script. Without them the block holds 56,277 cells, about 1.8
times the plan's first estimate of 32,000. The cell area with scan flops at
their scan size came to 819,867 um2, so the 46% start gave a core of
2039.52 x 1568.70 um.

Placement met the placement target (func WNS -0.079 ns, TNS -0.18 ns, slow
corner). The clock tree then left -0.47 ns, and the worst path started at
``rpt_ready``:

::

    Startpoint: rpt_ready (input port clocked by clk_core)
    Endpoint: u_report.used[2]
    ... about 20 rebuffer cells in a chain ...
    slack (VIOLATED) -0.47

Setup repair after the tree had strung about twenty ``rebuffer`` cells along
a side branch of this path and then stopped on it. The tree itself was poor:
depth 13 to 14 with 282 dummy loads, and the clock report (our own
``scripts/clock_report.tcl``, on placement parasitics) read a register skew of
1.015 ns at the slow corner and 0.602 ns at the fast corner, against our limit
of 0.40 ns.

Fix for run 2: ``flow/cts.tcl`` removes such buffer chains before it repairs
again, and the stages after the tree read the SDC against the built tree.
Without the second change, port hold read -0.96 ns at global route.

=============================  ===========  ===========
Figure                         Run 1        Run 2
=============================  ===========  ===========
WNS after CTS (ns)             -0.47        +0.025
Register skew, slow (ns)       1.015        see run 2
=============================  ===========  ===========
