Run 10, idle power and frame figure of release 2.0
==================================================

The same measurement as for release 1.1 (``run9_idle.rst``), on run 10's
final layout of release 2.0:

::

   signoff run signoff/rcd_idle.toml --only power -D build=<run 10>/rcd -j 4 --out build/signoff/idle_2.0
   PASS  power        3 of 3 items passed
           note: activity is counted from 52000 to 514000 ns of the run's 555915
   figures: power_mw=5.62

==========================  ==========  ==========  ==========  ==========
Unit (mW)                   Workload    Workload    Idle        Idle
                            1.1         2.0         1.1         2.0
==========================  ==========  ==========  ==========  ==========
clock buffers               18.21       9.53        14.07       2.24
ingest and slots            7.77        1.66        8.02        0.86
bank 0 to 3 with ports      12.84       12.75       2.30        0.00
lanes (all)                 9.97        9.74        0.48        0.32
broadcast pipeline          2.40        2.07        1.50        0.00
sweep                       2.22        0.75        2.58        0.50
report                      1.29        0.11        1.28        0.11
peak                        0.63        0.13        0.72        0.07
cancel and CORDIC           0.58        0.59        0.00        0.00
metric store                0.45        0.16        0.47        0.04
control and reset           0.48        0.47        0.57        0.57
spare cells                 0.34        0.34        0.34        0.34
buffers, gates and other    1.37        1.90        0.14        0.58
total                       58.55       40.21       32.49       5.62
==========================  ==========  ==========  ==========  ==========

The idle power is 4.06 mW internal, 1.55 mW switching and 0.013 mW leakage,
of which the clock network draws 3.53 mW and the registers 1.92 mW. What
stays clocked in idle is the control unit, the sweep's sequencer and tags,
the slot and queue pointers, the queue flags, the reset synchronizer, the
spare flops and the tree above the gates.

The frame figure (``scripts/frame_power.py``, eight regions in the workload):

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 2.0
==========================================  ==============  ==============
Workload power                              58.55 mW        40.21 mW
Idle power                                  32.49 mW        5.62 mW
Energy of one region                        10,048.0 nJ     6,899.6 nJ
Time of one region                          171.61 us       171.61 us
Frame figure (5 ms, one four-user region)   33.39 mW        6.81 mW
==========================================  ==============  ==============

Not measured: glitch power, and power at other corners.
