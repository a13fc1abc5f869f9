Run 3: ten lanes, routed, with repair at global route
=====================================================

This run takes the netlist of run 2 (``LANES`` 10, 109,180 cells from
synthesis) through detailed routing, fill and GDS, and is the first one that
went to a whole sign-off run. Floorplan, placement and the clock tree came out
as in run 2, since neither their inputs nor the tools had changed.

=======================  =========  ==========  =========  ========  =====  ===========
Stage                    WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
=======================  =========  ==========  =========  ========  =====  ===========
detailed placement       -0.088     -0.09       n/a        n/a       n/a    830,681
clock tree               +0.025     0.00        +0.100     n/a       n/a    877,707
global route, before     -0.898     -123.33     +0.009     0         n/a    877,707
global route, repaired   -0.083     -0.70       +0.098     0         n/a    882,559
detailed route           n/a        n/a         n/a        n/a       0      882,559
final, extracted         +0.309     0.00        -0.011     n/a       0      882,619
=======================  =========  ==========  =========  ========  =====  ===========

Timing is the flow's own session with both corners loaded, on the flow's SDC.
The final row reads nominal RC. The one-corner sessions that write the Liberty
views, with sign-off's max and min RC, gave +0.203 ns setup and +0.014 ns
hold at the slow corner and +0.004 ns hold at the fast one.

Repair at global route
----------------------

Global routing alone gave the same -0.90 ns as run 2, on the 33-bit additions
into ``u_cordic.x`` and ``u_cordic.y``. The stage now opens an incremental
route and runs ``repair_design``, setup repair with the 0.05 ns margin, hold
repair with 0.10 ns, and a legalisation before closing it:

::

    Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |  WNS   | StTNS | EnTNS  | Viol
       0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -0.898 | -56.3 | -123.3 |  483
    final|       0 |     265 |      251 |      0 |   217 | +0.2% | -0.045 | -11.5 |   -0.2 |   21
    [INFO RSZ-0032] Inserted 9 hold buffers.

The whole stage took four minutes, and the incremental route had no overflow. The
worst path afterwards is ``u_ingest.high_qs[0]`` to ``u_ingest.queue_data1[26]``
at -0.083 ns, and extraction gave all of it back.

Detailed route and antennas
---------------------------

The router went from 12,450 markers to none in five passes (13 minutes of its
17 on 8 threads). A trial on the run 2 database had shown the same on 6
threads in 19 minutes, with three antenna nets left. Here ``check_antennas``
found eight:

::

    [INFO ANT-0002] Found 8 net violations.

A new stage after detailed routing puts diodes on such nets and routes again,
up to three rounds. Two were needed (8 diodes, then 3), each about seven
minutes, and both ended with no marker and no antenna violation.

What sign-off found
-------------------

The whole sign-off run on this layout passed drc (51 minutes, the extra rules
included), lvs, routing, antenna, gatesim, equiv, rtl, power and ir, and
failed three checks of its own. Structure failed on the reserved report bits
and the ignored beat bits, which ``signoff/rcd.toml`` now allows. The other
two are these:

::

    fail hold/capture/fast_1p32V_m40C: -0.033941 ns (at least 0), rst_n to u_reset_sync.meta_n$_DFF_P_/D
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_2.u_sram.u_macro/B_DOUT[6] 76.29 fF (at most 64)
    fail port_buffers: 74 ports meet logic with no buffer or pad between

The flow's SDC is the functional one, which takes ``rst_n`` out of hold, so
nothing repaired the capture-mode hold of the port into the synchronizer. The
flow also inserts no port buffers. The SRAM output drives one gate over a
long wire.

The ECO
-------

``make eco`` edits the routed database against the views' parasitics. It adds
a buffer on every port (78), a delay cell in front of ``u_reset_sync.meta_n``,
runs ``repair_design`` and repairs hold with a margin of 0.03 ns. Of 196 nets
that it routed again, one broke an antenna ratio, and one more round cleared
it. The whole ECO took 26 minutes on 4 threads.

==============  ==========  =========  ==============  ===========
Layout          Setup (ns)  Hold (ns)  Router markers  Area (um2)
==============  ==========  =========  ==============  ===========
final           +0.190      -0.034     0               882,619
ECO             +0.005      +0.030     0               883,313
==============  ==========  =========  ==============  ===========

Both rows are sign-off's, over all modes and corners. On the ECO layout we ran
sign-off with ``--only timing,layout,structure``, so its drc is not known. The
port buffers and the capture hold were repaired, but the worst setup path
now starts at ``rpt_ready``, whose new input buffer (``sg13g2_buf_1``) drives
37 fF of wire in 0.29 ns:

::

    Startpoint: rpt_ready (input port clocked by clk_core)
    Endpoint: u_report.rpt_data[33]$_DFFE_PN0P_
                                            0.0048   slack (MET)

The SRAM output still loads 76.3 fF, since ``repair_design`` left that net
alone. A buffer by the pin (``insert_buffer -net``) and a larger port buffer
are the next edits. The flow itself should insert port buffers after the
floorplan and repair the hold of ``rst_n``, so that the next full run needs no
ECO.
