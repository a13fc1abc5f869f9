Pokeweed-RCD integration notes
==============================

The baseband top places three copies of ``rcd``, one per sector. Each copy
is a hard block with its own supply straps, one clock and all 153 pins on its
south edge, facing the demapper and the MAC link. This page gives what the
top owner needs to place, feed and time it. The port list and protocols are
in the interface specification (*Pokeweed-RCD interface*).

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/rcd/views/``:

=====================  ==========================================================
File                   Content
=====================  ==========================================================
rcd.gds                layout, streamed from the final database
rcd.lef                abstract: outline, pins, obstructions on Metal1 to TopMetal1
rcd.v                  final netlist, scan stitched
rcd_slow.lib           timing model at slow_1p08V_125C
rcd_fast.lib           timing model at fast_1p32V_m40C
rcd_slow.spef          parasitics at the slow corner (max RC)
rcd_fast.spef          parasitics at the fast corner (min RC)
rcd_func.sdc           the block's func-mode constraints
pins.txt               pin order and centres on the south edge
=====================  ==========================================================

Each timing model is written in an OpenROAD session of its own with only
that corner loaded, because a session with both corners gives the fast model
the slow clock-to-output. The models are written from an SDC without a
driving cell on ``clk``, since ``write_timing_model`` would otherwise add that
cell's delay to every arc.

Outline and pins
----------------

The outline is a 1.3:1 rectangle with the long edge south. The core sits
10.08 um (21 sites) inside the die in x and 11.34 um (3 rows) in y. Sizes are
in the plan (section *Floorplan*).

The pins are Metal4 rectangles of 0.70 x 1.00 um at the die's south edge.
Their centres are exactly 2.000 um apart, on a 0.01 um grid, in the order of
the interface specification's port table. The first centre is the multiple of
0.48 um nearest to (die width - 304) / 2, so the group is centred in the gap
between the two southern tone banks. The Metal4 tracks are 0.48 um apart, so
the offset of a pin centre from its nearest track repeats every six pins (0,
0.08, 0.16, 0.24, -0.16, -0.08 um). A 0.20 um wire on the nearest track always
lies inside the pin. The demapper and MAC link should arrive on Metal4 or
reach the pins from Metal3 or Metal5 with a via on the pin.

Supply
------

The block's supply pins are its vertical TopMetal1 straps: 4.0 um wide, one
VDD and one VSS in each 75.6 um, 8 um apart. TopMetal2 belongs to the chip and
is never drawn in the block. We assume that the chip runs horizontal
TopMetal2 straps of both nets over the block every 150 um and drops vias onto
every TopMetal1 strap that it crosses. The IR-drop figures of the block are
taken with those crossings as the only feed points, so they are the block's
own share of the drop. The chip's drop from the pads to those straps comes on
top and must be budgeted at the top.

Inside the block, Metal1 rails run under every row and reach TopMetal1 by via
stacks. The SRAMs bring their supply up on Metal4 (VDD!, VDDARRAY! and VSS!).
Metal5 straps of 2.0 um at a 20 um pitch cross them and join TopMetal1. The
pitch is short enough to cross the VDD! shapes of a tone bank, most of which
stop 47 um short of its pin edge.

Clock and timing
----------------

``clk`` carries ``clk_core`` (8.333 ns) in service and ``clk_scan`` (40 ns) in
test. The tree inside the block is built from the pin, so the block presents
one clock sink with the insertion delay that its timing models give. The SRAM
clock pins are fed from early taps of the tree. The port budgets assume the
demapper drives the tone inputs and samples ``tone_ready`` with 3.3 ns of its
own, and the MAC link 4.2 ns, both counted from the mean clock arrival at the
block's registers. The top must balance the block's clock pin against the
neighbours' registers by that arrival.

``rst_n`` is asynchronous and is synchronized inside the block. ``scan_en``,
``test_mode`` and ``scan_in`` are static in service and must be held low.

Test
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, of mux-D
flops in balanced lengths. In shift mode (``test_mode`` and ``scan_en`` high,
``rst_n`` high) the chains shift on ``clk`` at 25 MHz. The clock gates are
held open by ``scan_en``. In capture mode ``rst_n`` drives the flops' resets
directly.
