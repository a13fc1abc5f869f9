Run 9, idle power and frame figure of release 1.1
=================================================

We measured release 1.1's idle power on run 9's final layout (the layout
of release 1.1, built at 71b13a1) with the same sign-off power check as
the workload, from the idle case's 60,000 cycles without beats
(``signoff/rcd_idle.toml``, plan, *Power*):

::

   signoff run signoff/rcd_idle.toml --only power -D build=<run 9>/rcd_1.1 -j 4 --out build/signoff/idle_1.1
   PASS  power        3 of 3 items passed, 258 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 52000 to 514000 ns of the run's 555915
   figures: power_mw=32.491

A second run gave the same figures and the same instance table. The power
check annotated 100% of 199,749 pins, with the clock at 8.333 ns in func
mode at typ_1p20V_25C.

==========================  ==========  ==========
Figure (mW)                 Workload    Idle
==========================  ==========  ==========
power_mw                    58.55       32.49
clock_power_mw              18.75       14.57
sequential_power_mw         22.91       17.80
combinational_power_mw      6.48        0.12
macro_power_mw              10.42       0.00
leakage_power_mw            0.013       0.013
==========================  ==========  ==========

The workload column is run 9's sign-off. In idle the macros and the
combinational logic draw almost nothing, and 32.4 of the 32.5 mW are the
clock tree and the registers that it still clocks. By unit
(``scripts/power_units.py`` on each run's instance table):

==========================  ==========  ==========
Unit (mW)                   Workload    Idle
==========================  ==========  ==========
clock buffers               18.21       14.07
ingest and slots            7.77        8.02
bank 0 to 3 with ports      12.84       2.30
lanes (all)                 9.97        0.48
broadcast pipeline          2.40        1.50
sweep                       2.22        2.58
report                      1.29        1.28
peak                        0.63        0.72
cancel                      0.57        0.00
CORDIC                      0.01        0.00
metric store                0.45        0.47
control and reset           0.48        0.57
spare cells                 0.34        0.34
port, hold, repair buffers  1.23        0.12
clock gates and other       0.14        0.02
total                       58.55       32.49
==========================  ==========  ==========

The frame figure (``scripts/frame_power.py``, with the workload's eight
regions) is 33.39 mW: one region takes 10,048 nJ in 171.6 us, and the
block idles at 32.49 mW for the other 4.83 ms of the frame. The full table of
the workload by unit is ``run9_power_units.rst``.

Not measured: glitch power (the activity has no cell delays), and idle
power at other corners. In the idle case the bench drives random data on
``tone_data`` while ``tone_valid`` is low, which the input buffers and the
skid entries' inputs see.
