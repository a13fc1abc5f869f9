Run 6: spare cells, a trial from the floorplan
==============================================

Run 6 is ``make gds`` in the working build at commit 0bef574, which adds the
540 spare cells at detailed placement (plan, *Spare cells*). The flow's
settings file had changed, so every stage from the floorplan was redone,
with the synthesized netlist of run 4 kept because its inputs were the same.
The floorplan, scan, power grid, global placement and stitched databases came
out byte-identical to run 4's, which confirms that the flow repeats at eight
threads. The trial then ran sign-off without the function group (design,
bench, coverage, mutants), since the bench was being extended at the time.

::

    SIGNOFF FAIL rcd (not signed off): 23 passed; failed: parasitics, goals;
    not applicable: frozen; not run: design, bench, coverage, mutants, rebuilt, levels, faults, record

The goals item failed only because the bench had not run and so gave no
``bench_region_cycles``. The parasitics check failed on one net:

::

    fail slow_1p08V_125C: 1 of 61351 loaded nets have no or partial parasitics (unrouted or open?): spare_5_3_low

Cause and fix
-------------

``spare_5_3_low`` was the one tie-low net of cluster 5_3, with 18 pins over
both rows of the cluster. The router left it as separate wire paths, and the
stub that joins the upper row's two inverters to the rest is a Metal2 path
that only touches the end of another path, with no junction between them.
The layout is connected (sign-off's lvs passed), but extraction follows the
paths and gave the upper row's part no resistor to the tie cell. The flow's
own extraction showed the same. ``scripts/spef_opens.py`` now lists such nets
in a SPEF file. It found exactly this net in both the flow's and sign-off's
parasitics.

Routing the net again in the ECO gave the same wire, since the router
repeats itself exactly. The spare clusters now have one tie-low cell in each
row, so no tie net spans two rows (commit b150c54). The ECO still routes
again any net that the check lists, and fails the stage if the final
extraction still has one.

Figures
-------

===================  ==========  ==========  ===========  =========
Layout               Setup (ns)  Hold (ns)   Cell area    Power
===================  ==========  ==========  ===========  =========
run 5, sign-off      +0.246      +0.031      883,513      57.9 mW
run 6, sign-off      +0.207      +0.031      891,960      58.4 mW
===================  ==========  ==========  ===========  =========

The worst setup path moved from ingest (``u_ingest.turn_sin[4]`` to
``u_ingest.low_qs[17]``) to cancel (``u_cancel.tone_chips[2]`` to
``u_cancel.wr_tile[58]``). The ECO repairs setup only below its 0.05 ns
margin, so a path that the spare cells' legalization moves by some tens of
picoseconds is left as it falls. drc, lvs, slack in all modes, electrical,
clocks, ir and gatesim passed on this layout. The floorplan check passed the
spare cells at detailed placement (540 in 54 clusters, cluster radius 19.3
um, no core point more than 166 um from a cluster).

A mistake during the run
------------------------

A ``make views`` and a ``make unit-size`` started beside the trial sign-off
found the floorplan's stamp changed (a comment in ``constraints/shift.sdc``
had been corrected meanwhile) and began to rebuild the working build from the
floorplan, at three and eight threads at once. Both were stopped at detailed
routing. The trial's sign-off had already read its inputs, and the final
databases were not overwritten, but the working build's stages 2 to 9 are no
longer run 6's. Run 7 was therefore built in a clone of its own.
