Run 2: ten lanes, to global route
=================================

With ``LANES`` at 10 (commit 11bf435), synthesis gave 109,180 cells, 53,597
without ABC's buffers, and 790,042 um2 of cells with scan flops at their scan
size. The core became 2018.88 x 1553.58 um (die 2039.04 x 1576.26 um). Scan
replacement swapped 5,064 flops, stitched into eight chains of 633.

=====================  =========  ==========  =========  ========
Stage                  WNS (ns)   TNS (ns)    Hold (ns)  Overflow
=====================  =========  ==========  =========  ========
global placement       -0.093     -1.26       n/a        n/a
scan stitching         -0.106     -1.39       n/a        n/a
detailed placement     -0.088     -0.09       n/a        n/a
clock tree             +0.025     0.00        +0.100     n/a
global route           -0.898     -107.35     +0.012     0
=====================  =========  ==========  =========  ========

After the tree the register mean was 2.468 ns at the slow corner and the
SRAM clock pins arrived 0.25 to 0.49 ns before it (1.975 to 2.214 ns). At the
fast corner the mean was 1.265 ns and the SRAMs 0.12 to 0.23 ns ahead. The
tree added 567 hold buffers.

At global route the worst paths are wide additions:

::

    Startpoint: u_cancel.slope1_re[1]
    Endpoint: u_cordic.x[35]
    ... 33-bit carry chain, about 35 cells ...
    10.858   data arrival time
     9.960   data required time
    -0.898   slack (VIOLATED)

The next ones end at ``u_cordic.x[32..34]``, ``u_cordic.y[32,35]``,
``u_ingest.queue_data1`` (-0.63 to -0.68) and ``u_cancel.product[22]``
(-0.66). ABC's area script maps a 33-bit addition as a ripple chain, about
8 ns at the slow corner, and the CORDIC's first step adds the two slope sums
in one cycle. Global route adds about 0.6 ns to such paths against the tree
stage, and extraction usually gives part of it back.

No repair was run at global route in this run. The next run repairs there,
and a faster adder structure or a split of the slope addition in the RTL is
the fallback if the routed slack stays negative.
