Run 4: one make signoff from a clean checkout
=============================================

Run 4 is the first run in which ``make signoff`` built everything from an
empty build folder in a fresh clone, at commit d20b0af (RTL of 11bf435, the
freeze). It started at synthesis and ended with the whole sign-off run and our
own checks. The flow carried three changes that run 3 had called for, all at
detailed placement: a buffer on every switching port, a delay cell between
``rst_n`` and the synchronizer's first stage, and a buffer by each SRAM output
whose net spans more than 150 um. Repair keeps 25% of every capacitance
limit free, and after the tree is built a gate whose registers come out more
than 0.05 ns early gets buffers in front of it.

=======================  =========  ==========  =========  ========  =====  ===========
Stage                    WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
=======================  =========  ==========  =========  ========  =====  ===========
detailed placement       -0.075     -0.08       n/a        n/a       n/a    831,870
clock tree               -0.026     -0.06       +0.100     n/a       n/a    878,181
global route, before     -0.910     -134.33     +0.009     0         n/a    878,181
global route, repaired   -0.029     -0.12       +0.099     0         n/a    883,246
detailed route           n/a        n/a         n/a        n/a       0      883,246
final, extracted         +0.318     0.00        -0.015     n/a       0      883,295
sign-off                 +0.247     0.00        -0.0003    n/a       0      883,295
=======================  =========  ==========  =========  ========  =====  ===========

As in run 3, the flow's rows come from one session with both corners loaded
and nominal RC, on the flow's SDC. The sign-off row is the worst over all
modes and corners.

Buffers at placement
--------------------

``buffer_ports`` put 75 buffers on inputs and 71 on outputs. The clock, the
two ignored beat bits and the three reserved report bits have none, as
sign-off expects. 86 SRAM outputs got a buffer by their pin, and
``repair_design`` then found 4 capacitance, 2 slew and 77 fanout
violations and buffered 83 nets. The cancel unit's clock gate got one buffer in front of it, after which
its 623 registers sat 0.004 ns from the register mean:

::

    u_clock_gate_cancel.u_cell: 623 registers, -0.004 ns early after 1 buffers

Timing at global route came out as in run 3 (-0.91 ns before repair, on the
CORDIC's 33-bit additions, and -0.03 ns after it). The whole flow to GDS took
47 minutes on 8 threads: detailed routing 16, two antenna rounds (7 diodes,
then 2) 14, global placement 3, the clock tree 4 and synthesis 4.

What sign-off found
-------------------

The whole run took 58 minutes, 55 of them in drc, and passed 27 checks,
among them drc, lvs, equiv, gatesim, crossings, clocks, routing, antenna,
power (57.9 mW), ir, coverage and mutants. The electrical checks passed
outright: the SRAM output load, the port buffers and every slew and fanout
limit. Three checks failed:

::

    fail hold/func/fast_1p32V_m40C: -0.000304 ns (at least 0), u_bank_3.port_a_data[23]$_DFF_PN0_/Q to u_bank_3.u_sram.u_macro/A_DIN[23]; 1 of 10458 endpoints miss
    fail pending/capacitance/*: nothing fails under the pending row rcd:electrical:capacitance/*: remove the row
    fail pending/*: nothing fails under the pending row rcd:record: remove the row

The last two are pending rows that this run made obsolete, since it was run
with ``--record``. The hold miss is one path into a tone bank's data input,
which needs 0.37 ns of hold at the fast corner and is clocked 0.13 ns ahead of
its register. Global route had shown it at +0.099 ns, and extraction took
that margin away. The capture-mode hold on ``rst_n`` that failed run 3 passed.

Our own checks all passed on this layout: the floorplan check (now on the
routed database), scan shift through the eight chains of 633 flops, the
four-state start-up, and the clock report:

::

    PASS   clock_slow             5064 registers, insertion 1.401 to 1.746 ns (mean 1.619), skew 0.345 ns (limits 3.00, 0.40)
    PASS   clock_fast             5064 registers, insertion 0.608 to 0.763 ns (mean 0.704), skew 0.154 ns (limits 3.00, 0.40)

Next fix
--------

The flow had no stage that repairs against extracted parasitics, so the ECO
became the last stage of the flow. It reads the final extraction scaled to
sign-off's max and min RC, repairs with a hold margin of 0.03 ns, routes
again only the nets whose pins changed, and writes ``final.odb``,
``final.def``, ``final.v`` and ``final.spef``. A trial of it on this layout,
on 6 threads, added 9 buffers and 6 hold buffers and rerouted 38 nets with one
antenna round, in 22 minutes. Sign-off's timing, electrical, clock and
routing checks on the trial passed with +0.246 ns setup and +0.031 ns hold.
Run 5 is the same checkout with the ECO in place.
