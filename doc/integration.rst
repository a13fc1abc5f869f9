Pokeweed-RCD integration notes
==============================

The baseband top places three copies of ``rcd``, one per sector. Each copy
is a hard block with its own supply straps, one clock and all 153 signal pins
on its south edge, facing the demapper and the MAC link. This page gives what
the top owner needs to place, feed, time and test it. The port list and the
protocols are in the interface specification (*Pokeweed-RCD interface*).

Every figure on this page comes from a named run and is collected in the
table of figures at the end, so that a later run renews one table.

Views
-----

``make views`` builds every hand-off view from ``final.odb``, the database
that sign-off signs off, into ``build/rcd/views/``. The LEF abstract, both
timing models, the constraints and the pin list are also committed under
``views/`` (``make views-commit`` copies them there), and sign-off's rebuilt
check compares each committed file with a fresh build. Each of these files
names the script that wrote it in its first line.

===============  ==========  ====================================================
File             Committed   Content
===============  ==========  ====================================================
rcd.gds          no          layout, streamed from the final database
rcd.v            no          final netlist, scan stitched
rcd_slow.spef    no          parasitics at the slow corner (max RC, C x 1.12)
rcd_fast.spef    no          parasitics at the fast corner (min RC, C x 0.88)
rcd.lef          yes         abstract: outline, pins, supply straps, obstructions
rcd_slow.lib     yes         timing model at slow_1p08V_125C, func mode
rcd_fast.lib     yes         timing model at fast_1p32V_m40C, func mode
rcd_func.sdc     yes         the block's func-mode constraints against its tree
pins.txt         yes         every pin with its centre, layer and size
===============  ==========  ====================================================

The views stage reads the abstract and the pin list back and holds them to
the database: the outline, every signal pin at its placed shape on Metal4 at
the south edge, the supply straps and the obstructions over the whole
outline. ``make check-liberty`` reads the models back and times them against
the block (see *Timing models*).

Outline and pins
----------------

The die is 2039.04 x 1576.26 um with the long edge south, and the LEF origin
is its south-west corner. The abstract covers the whole outline with
obstructions on Metal1 to Metal5 and TopMetal1, so no signal of the top may
cross the block below TopMetal2. The pins lie under these obstructions, as in
any abstract made by ``write_abstract_lef -bloat_occupied_layers``, and are
reached on Metal4 from the south.

Every signal pin is a Metal4 rectangle of 0.70 x 1.00 um that touches the south
edge, so its centre is 0.50 um above the die's edge. The centres are exactly
2.000 um apart, west to east in the order of the port table, bus bits from bit
0 in the west:

==============  ==========  ===================
Port            Bits        Centre x (um)
==============  ==========  ===================
tone_ready      1           867.36
tone_valid      1           869.36
tone_last       1           871.36
tone_data       0 to 63     873.36 to 999.36
rpt_valid       1           1001.36
rpt_data        0 to 63     1003.36 to 1129.36
rpt_ready       1           1131.36
clk             1           1133.36
rst_n           1           1135.36
scan_en         1           1137.36
test_mode       1           1139.36
scan_in         0 to 7      1141.36 to 1155.36
scan_out        0 to 7      1157.36 to 1171.36
==============  ==========  ===================

The group spans 304 um and is centred in the gap between the two southern
tone banks. The Metal4 tracks are 0.48 um apart, so the offset of a pin centre
from its nearest track repeats every six pins (0, 0.08, 0.16, 0.24, -0.16,
-0.08 um). A 0.20 um wire on the nearest track always lies inside the pin.

Supply
------

The supply pins are the block's vertical TopMetal1 straps, 4.0 um wide, 27 for
each net at a 75.6 um pitch. The VSS straps are centred at 30.08 + 75.6 k um
and the VDD straps at 42.08 + 75.6 k um (k = 0 to 26), and all run from about
11 um to 1565.14 um in y. TopMetal2 belongs to the chip and is never drawn in
the block.

We assume that the chip runs horizontal TopMetal2 straps of both nets over the
block and drops vias onto every TopMetal1 strap of the same net that it
crosses. The VDD straps are assumed at y = 75 + 150 j um and the VSS straps at
y = 150 + 150 j um (j = 0 to 9), so each net has a strap every 150 um and 270
feed points. The block's static drop is taken with those crossings as the only
ideal sources, and is its own share of the 3% per rail that the top shares
with it. The drop from the pads to the TopMetal2 straps comes on top and must
be budgeted at the top. If the top's straps run elsewhere or further apart,
the block's figure no longer holds and must be taken again.

The chip's TopMetal2 straps over the block must keep the kit's wide-line rule:
two TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must be at least 5 um apart. The tech LEF gives only the 2 um minimum spacing,
so the router will not enforce the wide rule.

Clock
-----

``clk`` carries ``clk_core`` (8.333 ns in release 2.0, 7.5 ns in releases
3.0 and 3.1) in service and ``clk_scan`` (40 ns) in test. The tree inside
the block is built from the pin, so the block is one clock sink with the
insertion delay and skew of the table of figures (releases 3.1 and 3.0:
their own tables in *Release 3.1* and *Release 3.0*). The SRAM clock pins
are tapped ahead of the register mean on purpose (2.0: 0.39 to 0.98 ns at
slow; 3.1: 0.98 to 1.13 ns at slow). The top's tree should treat the pin as a sink with that insertion
delay, so that the demapper's and the MAC link's registers are clocked at the
block's register mean.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. As in
OpenSTA's reference-pin delays, setup counts from the late arrival and hold
from the early arrival of the register nearest the mean.

===========================  =========  ================  ========  ==========
Ports                        Dir        Budget (max/min)  Load      Driver
===========================  =========  ================  ========  ==========
tone_valid, tone_last,       in         3.3 / 0.0 ns      10 fF     buf_2
tone_data
tone_ready                   out        3.3 / 0.0 ns      10 fF
rpt_valid, rpt_data          out        4.2 / 0.0 ns      20 fF
rpt_ready                    in         4.2 / 0.0 ns      20 fF     buf_2
rst_n, scan_en, test_mode,   in         2.083 / 0.0 ns    10 fF     buf_2
scan_in
scan_out                     out        2.083 / 0.0 ns    10 fF
clk                          in                           10 fF     buf_8
===========================  =========  ================  ========  ==========

The max budget is the time that the neighbour may use for its own register and
wire in the cycle. The min budget of 0 ns means that the neighbour's data must
not change before the block's register mean, and the hold arcs assume exactly
that. Skew between the neighbour's registers and the block's register mean
eats into the block's hold slack at its ports, whose worst figure at the fast
corner is in the table of figures, and the top must keep its skew below it.
``rst_n`` has a bound of one period on its wire to the synchronizer, and no
hold check.

Timing models
-------------

Each model is written in an OpenROAD session of its own with only that
corner loaded, because a session with both corners gives the fast model the
slow clock-to-output, which would hide hold misses at the top. The session
reads ``rcd_func.sdc`` with the func mode's clock driver (sg13g2_buf_8) and
the port's 0.010 pF on ``clk``, so that the tree sees its real slope. The
model's clock arcs have no slope index, so they hold for that drive.
``write_timing_model`` times its own copy of the constraints, which drops the
clock port's load and so puts the whole tree about 10 ps early at the slow
corner. The flow therefore reads the parasitics again after writing, measures
the insertion delay and the input margins in the block's own state, and moves
the clock arcs by the difference. The driver's own delay into the pin
capacitance is then taken out of every clock arc, because the top computes it
again with its own driver. The arcs therefore count from the clock edge at
the pin.

``write_timing_model`` leaves the block's derates out of every arc. The
clock-to-output arcs therefore come out nominal, and the top must apply the
func mode's cell and net derates (0.95 early, 1.05 late) to the instance, as
it does to its own cells. The setup and hold arcs mix a data path and a clock
path that are derated the other way, so the flow measures each input's
margins again with the derates on and writes those into the model, without
the input's driving cell, which the top adds itself. The top must not derate
the block's timing checks again (no ``-cell_check`` derate on the instance).

``make check-liberty`` reads each model with OpenSTA and Yosys, holds its
pins, buses and arcs to the RTL top, and times a one-instance wrapper with the
model, the written constraints and the func mode's drivers and loads. Each
port's worst setup and hold slack must lie within 10 ps or 2% of the period
(167 ps), whichever is larger, of the block timed from its netlist and
parasitics at the same corner, and the check also counts the ports that
differ by more than 10 ps. In the wrapper every budget carries the arrival of
the block's reference register, late for ``-max`` and early for ``-min``,
which is what OpenSTA adds for a reference pin. The largest differences are
in the table of figures. ``rst_n`` is left out of the comparison, because its
bound ignores the clock latency and no Liberty arc can carry that (see
below).

The models leave out:

* The shift and capture modes. Only the func mode is modelled, with
  ``scan_en`` and ``test_mode`` at 0. These two have no arcs, ``scan_in``
  keeps only the arcs that remain with ``scan_en`` low, and ``scan_out`` has
  the func-mode clock-to-output of each chain's last flop. The top must time
  scan shift (``clk_scan``, 40 ns) and capture with the netlist and SPEF
  views.
* The reset bound. ``rst_n`` has a setup arc only, and the block's bound of
  one period that ignores the clock latency has no form in the model, so its
  arc reads 110 to 200 ps off the block. The top must take the bound from
  ``rcd_func.sdc`` (``set_max_delay -ignore_clock_latency`` of one period
  from ``rst_n``) or time ``rst_n`` from the netlist and SPEF views.
* The unread inputs ``tone_data[61:60]`` and the constant outputs
  ``rpt_data[59]``, ``rpt_data[61]`` and ``rpt_data[62]``, which have no arcs.
* Slope dependence. The setup and hold values are single numbers taken at the
  buf_2 input slope and the buf_8 clock slope, and the output arcs are indexed
  by load only.
* Power, noise and crosstalk.

Reset
-----

``rst_n`` is asserted low, may fall and rise at any time and is synchronized
inside the block in both directions. It must stay low for at least 4 cycles of
``clk`` with the clock running. ``tone_ready`` and ``rpt_valid`` are low from
the 3rd edge after ``rst_n`` falls, and every other register is in reset from
the 4th. The block leaves reset on the 4th edge after ``rst_n`` rises, and
``tone_ready`` rises on the 5th. The demapper need not be reset with the
block, because ingest drops beats until the next start mark.

Test
----

The block has eight scan chains of 640 mux-D flops each, ``scan_in[i]`` to
``scan_out[i]``. In shift mode (``test_mode``, ``scan_en`` and ``rst_n`` high)
the chains shift on ``clk`` with ``clk_scan`` at 40 ns (25 MHz), and the clock
gates are held open by ``scan_en``. In capture mode (``test_mode`` high,
``scan_en`` low) ``rst_n`` drives the flops' resets directly. In service
``scan_en``, ``test_mode`` and ``scan_in`` must be held low, and ``scan_out``
has no meaning.

Release 3.1
-----------

Release 3.1 is the 133 MHz speed grade that the 133 MHz baseband revision
takes. It is release 3.0 with the clock tree's insertion delay within the
plan's 3.0 ns over every register: release 3.0 clocked tone bank queue 2's
registers up to 3.038 ns after the pin at the slow corner. Function, ports,
period, port budgets, macros, outline, pins and supply grid are 3.0's; the
LEF abstract and the pin list are byte-equal to 3.0's and 2.0's.

The top must take again the GDS, the netlist, both SPEF files, both Liberty
models and the functional SDC view (new reference register). In the models
the largest clock insertion falls from 2.955 to 2.670 ns at slow and from
1.261 to 1.125 ns at fast. The port arcs change with the new layout: on
the functional ports by at most 0.143 ns at slow and 0.039 ns at fast (both
``rpt_ready``'s setup), on the scan ports by at most 0.70 ns at slow and
0.28 ns at fast (``scan_in[0]``, whose first flop and hold buffers moved).
The bank queues' and the peak search's registers are still clocked late on
purpose (useful skew), now 0.18 to 0.30 ns after the register mean at slow
(3.0: 0.31 to 0.60 ns); they are internal, and no port path starts or ends
there.

Release 3.1's figures are from run 25, its sign-off run (layout of
6a593d8, released at 6a3bf1a). They replace the table of figures below,
which is release 2.0's, for a top that takes 3.1.

==================================  ===============================================  =========================
Figure                              Value                                            Source
==================================  ===============================================  =========================
Period of ``clk_core``              7.5 ns (133 MHz)                                 ``rcd_func.sdc``
Die                                 2039.04 x 1576.26 um, as 2.0                     sign-off ``placement``
Static IR drop                      0.059% (VDD), 0.045% (VSS), limit 3%             sign-off ``ir``
Power on the workload               44.37 mW at typ_1p20V_25C (54,828 nJ)            sign-off ``power``
Power idle, between regions         6.393 mW at typ_1p20V_25C                        ``make idle-power``
Clock insertion, slow               2.331 to 2.751 ns over every register,           ``scripts/clock_report.tcl``
                                    register mean 2.448 ns (target 3.0 ns)
Register skew, slow                 0.287 ns (limit 0.375 ns)                        ``scripts/clock_report.tcl``
Clock insertion, fast               0.988 to 1.155 ns over every register,           ``scripts/clock_report.tcl``
                                    register mean 1.032 ns
Register skew, fast                 0.131 ns (limit 0.375 ns)                        ``scripts/clock_report.tcl``
SRAM clocks against the register    0.98 to 1.13 ns early at slow, 0.42 to 0.46 ns   ``scripts/clock_report.tcl``
mean                                early at fast
Scheduled registers (bank queues,   0.18 to 0.30 ns late at slow, 0.07 to 0.12 ns    ``scripts/clock_report.tcl``
peak search)                        late at fast
Worst setup slack                   +0.111 ns, slow corner (turn-back path into      sign-off ``slack``
                                    a bank queue)
Worst hold slack                    +0.059 ns, fast corner (``scan_in[0]``)          sign-off ``slack``
Model against block, slow           setup +0.8 ps (``rpt_data[2]``), hold -0.6 ps    ``make check-liberty``
                                    (``rpt_data[4]``)
Model against block, fast           setup +0.8 ps (``rpt_valid``), hold -0.5 ps      ``make check-liberty``
                                    (``rpt_data[15]``)
==================================  ===============================================  =========================

Release 3.0
-----------

Release 3.0 clocks tone bank queue 2's registers up to 3.038 ns after the
clock pin at the slow corner, over the plan's 3.0 ns insertion target;
release 3.1 replaces it. The rest of this section is 3.0's.

Release 3.0 is the 133 MHz speed grade: ``clk_core`` at 7.5 ns, with release
2.0's RTL (unchanged), function, macros, outline, pins, supply grid and
spare-cell plan. The netlist and the layout are new, built by the whole flow
from synthesis (plan, *Speed grade*). At the ports nothing changes but the
period: every handshake, report and stall is 2.0's cycle for cycle, and the
port budgets stay in nanoseconds (tone stream 3.3 ns, report stream 4.2 ns;
the test ports' quarter period is now 1.875 ns).

The top must take again the GDS, the netlist, both SPEF files, both Liberty
models and the functional SDC view (now at 7.5 ns, with its own reference
register). The LEF abstract and the pin list are built again in every run and
compared by sign-off's rebuilt check with release 2.0's files.

Inside the block, two things differ from 2.0 that the top sees in the views:

* The SRAM clock pins are tapped 0.98 to 1.14 ns ahead of the register
  mean at the slow corner (2.0: 0.39 to 0.98 ns), for the tone banks' reads.
* Two groups of registers are clocked late on purpose: the four bank queues'
  and the peak search's (useful skew). Both are internal; no port path
  starts or ends there.

Which grade the baseband takes: the 120 MHz baseband revision keeps release
2.0, whose layout is signed off at 8.333 ns and draws less power at that
clock; the 133 MHz revision takes release 3.1 (above). Each is built from its
own commit (README).

Release 3.0's figures are from run 22, its sign-off run (layout of 5421a3d,
released at 8fb2218).

==================================  ===============================================  =========================
Figure                              Value                                            Source
==================================  ===============================================  =========================
Period of ``clk_core``              7.5 ns (133 MHz)                                 ``rcd_func.sdc``
Die                                 2039.04 x 1576.26 um, as 2.0                     sign-off ``placement``
Static IR drop                      0.059% (VDD), 0.045% (VSS), limit 3%             sign-off ``ir``
Power on the workload               44.40 mW at typ_1p20V_25C (54,862 nJ)            sign-off ``power``
Power idle, between regions         6.413 mW at typ_1p20V_25C                        ``make idle-power``
Clock insertion, slow               2.332 to 3.038 ns over every register            ``scripts/clock_report.tcl``
                                    (plan's target 3.0 ns missed), register mean
                                    2.438 ns
Register skew, slow                 0.283 ns (limit 0.375 ns)                        ``scripts/clock_report.tcl``
Clock insertion, fast               0.988 to 1.291 ns over every register,           ``scripts/clock_report.tcl``
                                    register mean 1.029 ns
Register skew, fast                 0.124 ns (limit 0.375 ns)                        ``scripts/clock_report.tcl``
SRAM clocks against the register    0.98 to 1.14 ns early at slow, 0.42 to 0.47 ns   ``scripts/clock_report.tcl``
mean                                early at fast
Scheduled registers (bank queues,   0.31 to 0.60 ns late at slow, 0.12 to 0.26 ns    ``scripts/clock_report.tcl``
peak search)                        late at fast
Worst setup slack                   +0.097 ns, slow corner (``rpt_ready`` port)      sign-off ``slack``
Worst hold slack                    +0.082 ns, fast corner                           sign-off ``slack``
Model against block, slow           setup +0.7 ps, hold -0.6 ps (``rpt_data[15]``)   ``make check-liberty``
Model against block, fast           setup +0.7 ps (``rpt_data[4]``), hold -0.6 ps    ``make check-liberty``
                                    (``scan_out[1]``)
==================================  ===============================================  =========================

Release 2.0
-----------

Release 2.0 cuts power at release 1.1's function, outline, pins and clock.
Its RTL stops the clock of every unit that waits (plan, *Power*), and the
report queue no longer moves its entries on ``rpt_ready``. The netlist and
the layout are new, built by the whole flow from synthesis with the same
floorplan, macro places, pins, supply grid and spare-cell plan.

At the ports nothing changes: every handshake, report and stall is the same
cycle for cycle, and only ``rpt_data`` while ``rpt_valid`` is low differs,
where it has no meaning (interface specification, *Flow control*). The top
must take again the GDS, the netlist, both SPEF files, both Liberty models and
the functional SDC view. The LEF abstract and the pin list are built again in
every run, compared by sign-off's rebuilt check, and equal release 1.1's
files byte for byte. The functional SDC view differs from 1.1's only in its
reference register, the register nearest the mean clock arrival of the new
tree (``gen_lane[5].u_lane.energy[19]``), which moves the port budgets'
reference point and nothing else.

Release 1.1
-----------

Release 1.1 fixes review row B7 and changes nothing else in the function. It
is a metal-only change of release 1.0. The patch wires 37 of the spare gates
that 1.0 placed, so every cell, its place, the fill, the clock tree, the pins,
the outline and the supply grid are 1.0's. Its GDS is identical to 1.0's on
every layer below Metal1 and on TopVia1 to TopMetal2, so 1.0's base masks
serve 1.1, and only Metal1 to Metal5 and their vias change.

The top must take again the GDS, the netlist (``rcd.v``), both SPEF files and
both Liberty models. The LEF abstract, the pin list and the functional SDC are
the same files as in 1.0. The models moved by at most 7.6 ps, on the setup
arc of ``rpt_ready`` at the slow corner, whose paths into the report queue now
run beside the patch's new wires. Other arcs moved by 3.2 ps or less. The
figures below are those of 1.1's layout.

Known errata
------------

* Release 1.0 reports timing word 18182 when the slope sums of a code add up
  to zero (review row B7). Release 1.1 reports 0 there. It is the only
  functional change from 1.0 to 1.1.
* The timing estimate is poor with two users, and the workload finds 29 of 32
  placed users. Both follow from the specified arithmetic (plan, *Known
  weaknesses*).
* Ingest takes one beat behind a region start that waits for a slot. The
  interface specification states it (review row B9), and the bench counts
  those beats against the model.

Table of figures
----------------

All figures are from run 13, the sign-off run of release 2.0 (layout of
03c1f50, views committed at 6632a82); rows marked (a) were read by today's
clock report on run 13's layout rebuilt at f42f91d (record
``runs/run23_insertion.rst``), with the parasitics per corner and every
register in the insertion delay. Release 1.1's figures are in the same
table at 1.1's commit (ac03d93), from run 9.

==================================  ===============================================  =========================
Figure                              Value                                            Source
==================================  ===============================================  =========================
Die                                 2039.04 x 1576.26 um                             sign-off ``placement``
Placed cells, macros                60,300 cells (540 spare, none wired), five       sign-off ``size``
                                    SRAM macros
Static IR drop                      0.042% (VDD), 0.044% (VSS), limit 3%             sign-off ``ir``
Power on the workload               40.35 mW at typ_1p20V_25C                        sign-off ``power``
Power idle, between regions         5.76 mW at typ_1p20V_25C                         ``make idle-power``
Clock insertion, slow (a)           2.390 to 2.693 ns over every register,           ``scripts/clock_report.tcl``
                                    register mean 2.509 ns
Register skew, slow (a)             0.270 ns (plan's target 0.40 ns)                 ``scripts/clock_report.tcl``
Clock insertion, fast (a)           1.000 to 1.139 ns over every register,           ``scripts/clock_report.tcl``
                                    register mean 1.059 ns
Register skew, fast (a)             0.124 ns (plan's target 0.40 ns)                 ``scripts/clock_report.tcl``
SRAM clocks against the register    0.39 to 0.98 ns early at slow, 0.16 to 0.41 ns   ``scripts/clock_report.tcl``
mean (a)                            early at fast
Worst setup slack                   +0.145 ns, slow corner                           sign-off ``slack``
Worst hold slack                    +0.035 ns, fast corner                           sign-off ``slack``
Model against block, slow           setup +0.8 ps (rpt_data[37]), hold -0.6 ps       ``make check-liberty``
                                    (rpt_valid)
Model against block, fast           setup +0.8 ps (rpt_valid), hold -0.6 ps          ``make check-liberty``
                                    (rpt_valid)
==================================  ===============================================  =========================
