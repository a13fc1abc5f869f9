Run 5: the ECO as the last stage, signed off
============================================

Run 5 is ``make signoff SIGNOFF_FLAGS=--record`` in run 4's clone, moved to
commit 021a494. Only the last two stages had new inputs, so the flow redid
the extraction of the routed layout and the ECO, and kept everything up to
fill from run 4. The sign-off run passed in full:

::

    SIGNOFF PASS rcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole of the tool's lines and our own checks' results are in
``run5_signoff.txt``. The record check had nothing to compare, since this run
wrote ``runs/signoff.csv``.

The ECO
-------

The ECO reads the final extraction with its capacitance scaled to sign-off's
max and min RC (1.12 and 0.88), and repairs with a hold margin of 0.03 ns.
It found run 4's hold miss and a few nets near their limits:

::

    [INFO RSZ-0038] Inserted 9 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO: 38 nets to route again

The router cleared the 57 markers of the rerouted nets in four passes. Four
nets then broke an antenna ratio, and one round with 10 diodes cleared them.
The stage took 19 minutes on 8 threads, the GDS one more, and the sign-off run
58, nearly all of it in drc (3,481 s, with the other checks beside it).

==============  ==========  =========  ==============  ===========
Layout          Setup (ns)  Hold (ns)  Router markers  Area (um2)
==============  ==========  =========  ==============  ===========
run 4, final    +0.247      -0.0003    0               883,295
run 5, ECO      +0.246      +0.031     0               883,513
==============  ==========  =========  ==============  ===========

Both rows are sign-off's, the worst over all modes and corners.

Own checks
----------

The floorplan check passed on the final layout, the scan shift through eight
chains of 633 flops and the four-state start-up passed, and each own check
failed on its planted fault. The clock report read the same tree as run 4,
since the ECO touched no clock net:

::

    PASS   clock_slow             5064 registers, insertion 1.401 to 1.746 ns (mean 1.619), skew 0.345 ns (limits 3.00, 0.40)
    PASS   clock_fast             5064 registers, insertion 0.608 to 0.763 ns (mean 0.704), skew 0.154 ns (limits 3.00, 0.40)

Not run on this layout: ``make views`` (the hand-off views), and a stricter
copy of the kit's antenna deck. Sign-off's own antenna check passed.
