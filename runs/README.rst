Pokeweed-RCD runs
=================

One row per run of the flow that decided something. Timing is func mode at the
slow corner (setup) and the fast corner (hold), from the flow's own reports
unless the row says sign-off. Area is the standard-cell area without fill.
A record of each run sits beside this table.

========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ===============================
Run       Commit    Stage        WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)   Record
========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ===============================
1         (a)       placement    -0.079     -0.18       n/a        n/a       n/a    819,867 (b)  ``run1_first_placement.rst``
1         (a)       CTS          -0.47      n/a         n/a        n/a       n/a    819,867 (b)  ``run1_first_placement.rst``
2         11bf435   placement    -0.088     -0.09       n/a        n/a       n/a    790,042 (b)  ``run2_ten_lanes.rst``    
2         11bf435   CTS          +0.025     0.00        +0.100     n/a       n/a    n/a          ``run2_ten_lanes.rst``    
2         11bf435   global rt    -0.90      -107.35     +0.012     0         n/a    n/a          ``run2_ten_lanes.rst``    
3         (c)       placement    -0.088     -0.09       n/a        n/a       n/a    830,681      ``run3_routed.rst``
3         (c)       CTS          +0.025     0.00        +0.100     n/a       n/a    877,707      ``run3_routed.rst``
3         (c)       global rt    -0.083     -0.70       +0.098     0         n/a    882,559      ``run3_routed.rst``
3         (c)       final        +0.309     0.00        -0.011     n/a       0      882,619      ``run3_routed.rst``
3         (c)       sign-off     +0.190     0.00        -0.034     n/a       0      882,619      ``run3_routed.rst``
3         (c)       ECO (d)      +0.005     0.00        +0.030     n/a       0      883,313      ``run3_routed.rst``
4         d20b0af   placement    -0.075     -0.08       n/a        n/a       n/a    831,870      ``run4_clean.rst``
4         d20b0af   CTS          -0.026     -0.06       +0.100     n/a       n/a    878,181      ``run4_clean.rst``
4         d20b0af   global rt    -0.029     -0.12       +0.099     0         n/a    883,246      ``run4_clean.rst``
4         d20b0af   final        +0.318     0.00        -0.015     n/a       0      883,295      ``run4_clean.rst``
4         d20b0af   sign-off     +0.247     0.00        -0.0003    n/a       0      883,295      ``run4_clean.rst``
5         021a494   ECO          +0.291     0.00        +0.037     n/a       0      883,513      ``run5_eco.rst``
5         021a494   sign-off     +0.246     0.00        +0.031     n/a       0      883,513      ``run5_eco.rst``
6         0bef574   placement    -0.075     -0.08       n/a        n/a       n/a    n/a          ``run6_spares.rst``
6         0bef574   CTS          +0.000     0.00        +0.100     n/a       n/a    n/a          ``run6_spares.rst``
6         0bef574   global rt    -0.052     -0.27       +0.102     0         n/a    n/a          ``run6_spares.rst``
6         0bef574   final        +0.207     0.00        +0.003     n/a       0      n/a          ``run6_spares.rst``
6         0bef574   sign-off     +0.207     0.00        +0.031     n/a       0      891,960      ``run6_spares.rst``
7         b150c54   placement    -0.075     -0.08       n/a        n/a       n/a    n/a          ``run7_clean.rst``
7         b150c54   CTS          +0.002     0.00        +0.100     n/a       n/a    n/a          ``run7_clean.rst``
7         b150c54   global rt    -0.004     -0.01       +0.099     0         n/a    n/a          ``run7_clean.rst``
7         b150c54   final        +0.234     0.00        -0.007     n/a       0      n/a          ``run7_clean.rst``
7         b150c54   ECO          +0.227     0.00        +0.038     n/a       0      n/a          ``run7_clean.rst``
7         b150c54   sign-off     +0.163     0.00        +0.032     n/a       0      892,405      ``run7_clean.rst``
7         4b374c9   release      +0.163     0.00        +0.032     n/a       0      892,405      ``run7_release.txt``
T1        (e)       B7 ECO       n/a        n/a         n/a        n/a       0      n/a          ``run9_release_1_1.rst``
T2        (e)       B7 ECO       +0.133     0.00        +0.032     n/a       0      n/a          ``run9_release_1_1.rst``
T2        (e)       sign-off     n/a        n/a         n/a        n/a       n/a    n/a          ``run9_release_1_1.rst``
8         e0725fd   synthesis    n/a        n/a         n/a        n/a       n/a    n/a          ``run9_release_1_1.rst``
8         3cae5d6   placement    n/a        n/a         n/a        n/a       n/a    n/a          ``run9_release_1_1.rst``
T3        2b79640   B7 ECO       +0.133     0.00        +0.032     n/a       0      n/a          ``run9_release_1_1.rst``
T3        (f)       sign-off     +0.163     0.00        +0.032     n/a       0      892,405      ``run9_release_1_1.rst``
9         71b13a1   B7 ECO       +0.133     0.00        +0.032     n/a       0      n/a          ``run9_release_1_1.rst``
9         71b13a1   sign-off     +0.163     0.00        +0.032     n/a       0      892,405      ``run9_release_1_1.rst``
9         ac03d93   release      +0.163     0.00        +0.032     n/a       0      892,405      ``run9_release.txt``
9         (g)       idle power   n/a        n/a         n/a        n/a       n/a    n/a          ``run9_idle.rst``
T4        7beed18   placement    +0.029     0.00        n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
T4        7beed18   CTS          -0.09      -6.02       +0.100     n/a       n/a    n/a          ``run10_release_2_0.rst``
T5        (h)       CTS          -0.10      -2.12       +0.100     n/a       n/a    n/a          ``run10_release_2_0.rst``
T6        5592250   placement    -0.044     -0.04       n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
T6        (i)       CTS          -0.22      -3.07       +0.100     n/a       n/a    n/a          ``run10_release_2_0.rst``
T7        (i)       CTS          stopped    n/a         n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
T8        1d6775c   CTS          stopped    n/a         n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
10        1d6775c   CTS          stopped    n/a         n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
T9        f921d3b   CTS          -0.21      -3.54       +0.100     n/a       n/a    n/a          ``run10_release_2_0.rst``
10        f921d3b   placement    -0.044     -0.04       n/a        n/a       n/a    n/a          ``run10_release_2_0.rst``
10        f921d3b   CTS          -0.21      -3.54       +0.100     n/a       n/a    n/a          ``run10_release_2_0.rst``
10        f921d3b   global rt    -0.57      -32.24      +0.100     0         n/a    n/a          ``run10_release_2_0.rst``
10        f921d3b   final        +0.079     0.00        -0.053     n/a       0      n/a          ``run10_release_2_0.rst``
10        f921d3b   ECO          +0.067     0.00        +0.042     n/a       0      n/a          ``run10_release_2_0.rst``
10        (j)       sign-off     -0.067     n/a         +0.033     n/a       n/a    n/a          ``run10_signoff.txt``
10        53fad3c   sign-off     +0.147     0.00        +0.033     n/a       n/a    n/a          ``run10_signoff.txt``
10        d40634d   ECO          +0.074     0.00        +0.035     n/a       0      n/a          ``run10_release_2_0.rst``
10        d40634d   sign-off     +0.146     0.00        +0.033     n/a       0      878,986      ``run10_signoff.txt``
10        7d62bad   release      +0.146     0.00        +0.033     n/a       0      878,986      ``run10_release.txt``
T10       (k)       ECO          +0.080     0.00        +0.034     n/a       0      n/a          ``run13_release_2_0.rst``
11        997c3e8   sign-off     +0.146     0.00        +0.033     n/a       0      878,986      ``run13_release_2_0.rst``
12        1ffeb6d   ECO          +0.080     0.00        -0.002     n/a       0      n/a          ``run13_release_2_0.rst``
12        1ffeb6d   sign-off     +0.147     n/a         +0.009     n/a       0      879,302      ``run13_release_2_0.rst``
T11       (l)       ECO          +0.079     0.00        +0.035     n/a       0      n/a          ``run13_release_2_0.rst``
T11       (l)       sign-off(m)  +0.145     n/a         +0.035     n/a       n/a    n/a          ``run13_release_2_0.rst``
13        03c1f50   placement    -0.044     -0.04       n/a        n/a       n/a    n/a          ``run13_release_2_0.rst``
13        03c1f50   CTS          -0.21      -3.54       +0.100     n/a       n/a    n/a          ``run13_release_2_0.rst``
13        03c1f50   global rt    -0.57      -32.24      +0.100     0         n/a    n/a          ``run13_release_2_0.rst``
13        03c1f50   final        +0.079     0.00        -0.053     n/a       0      n/a          ``run13_release_2_0.rst``
13        03c1f50   ECO          +0.079     0.00        +0.035     n/a       0      n/a          ``run13_release_2_0.rst``
13        03c1f50   sign-off     +0.145     0.00        +0.035     n/a       0      879,708      ``run13_signoff.txt``
13        f42f91d   release      +0.145     0.00        +0.035     n/a       0      879,708      ``run13_release.txt``
M1        (n)       placement    -0.843     -42.08      n/a        n/a       n/a    n/a          ``m1_speed_measure.rst``
T12       (o)       placement    -0.539     -24.70      n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
T12       (o)       CTS          -0.565     -4.03       n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
T12       (o)       global rt    stopped    n/a         n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
T13       (p)       CTS          stopped    n/a         n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
T14       (p)       CTS          stopped    n/a         n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
T15       2352b5c   CTS          -0.170     -0.57       +0.100     n/a       n/a    n/a          ``run16_release_3_0.rst``
T15       2352b5c   global rt    -0.584     -24.3       n/a        stopped   n/a    n/a          ``run16_release_3_0.rst``
T16       7dea7fa   global rt    -0.609     -22.21      +0.095     0         n/a    n/a          ``run16_release_3_0.rst``
T16       7dea7fa   final        -0.219     -0.51       +0.083     n/a       0      n/a          ``run16_release_3_0.rst``
14        7dea7fa   placement    -0.60      -31.42      n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
14        7dea7fa   CTS          -0.29      -0.78       +0.100     n/a       n/a    n/a          ``run16_release_3_0.rst``
14        7dea7fa   global rt    -0.86      -19.45      +0.099     0         n/a    n/a          ``run16_release_3_0.rst``
14        7dea7fa   final        -0.436     -1.25       +0.077     n/a       0      n/a          ``run16_release_3_0.rst``
14        7dea7fa   ECO          -0.519     n/a         +0.082     n/a       0      n/a          ``run16_release_3_0.rst``
15        e635510   placement    -0.60      -23.71      n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
15        e635510   CTS          -0.12      -0.24       +0.100     n/a       n/a    n/a          ``run16_release_3_0.rst``
15        e635510   global rt    -0.74      -22.47      +0.100     0         n/a    n/a          ``run16_release_3_0.rst``
15        e635510   final        -0.08      -0.09       +0.093     n/a       0      n/a          ``run16_release_3_0.rst``
15        e635510   ECO          stopped    n/a         n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
14        7dea7fa   sign-off     -0.572     -3.61       +0.084     n/a       0      896,696      ``run14_signoff.txt``
16        cf67a36   placement    -0.60      -23.71      n/a        n/a       n/a    n/a          ``run16_release_3_0.rst``
16        cf67a36   CTS          -0.12      -0.24       +0.100     n/a       n/a    n/a          ``run16_release_3_0.rst``
16        cf67a36   global rt    -0.74      -22.47      +0.100     0         n/a    n/a          ``run16_release_3_0.rst``
16        cf67a36   final        -0.08      -0.08       +0.089     n/a       0      n/a          ``run16_release_3_0.rst``
16        cf67a36   ECO          -0.163     n/a         +0.088     n/a       0      n/a          ``run16_release_3_0.rst``
16        cf67a36   sign-off     -0.326     -2.43       +0.087     n/a       0      895,452      ``run16_release_3_0.rst``
T17       19044dc   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run17_release_3_0.rst``
T17       19044dc   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run17_release_3_0.rst``
T17       19044dc   global rt    -0.065     -0.06       +0.101     0         n/a    n/a          ``run17_release_3_0.rst``
17        459a27b   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run17_release_3_0.rst``
17        459a27b   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run17_release_3_0.rst``
17        459a27b   global rt    -0.065     -0.06       +0.101     0         n/a    n/a          ``run17_release_3_0.rst``
17        459a27b   final (q)    +0.178     0.00        +0.085     n/a       0      n/a          ``run17_release_3_0.rst``
17        459a27b   ECO (q)      -0.179     -0.45       +0.074     n/a       0      n/a          ``run17_release_3_0.rst``
17        459a27b   sign-off     -0.427     -0.96       n/a        n/a       n/a    n/a          ``run17_release_3_0.rst``
T18       234e1cf   ECO          stopped    n/a         n/a        n/a       n/a    n/a          ``run17_release_3_0.rst``
T19       0fe68e8   ECO          -0.016     -0.02       +0.079     n/a       0      n/a          ``run17_release_3_0.rst``
T20       4b4bff9   ECO          +0.104     0.00        +0.078     n/a       0      n/a          ``run17_release_3_0.rst``
18        4b4bff9   global rt    -0.065     -0.06       +0.101     0         n/a    n/a          ``run17_release_3_0.rst``
18        4b4bff9   ECO          +0.104     0.00        +0.078     n/a       0      n/a          ``run17_release_3_0.rst``
18        bd66a77   sign-off     +0.104     0.00        +0.078     n/a       n/a    n/a          ``run17_release_3_0.rst``
19        d4682e8   ECO          stopped    n/a         n/a        n/a       n/a    n/a          ``run17_release_3_0.rst``
20        64d9b7d   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run20_release_3_0.rst``
20        64d9b7d   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run20_release_3_0.rst``
20        64d9b7d   global rt    -0.065     -0.06       +0.101     0         n/a    n/a          ``run20_release_3_0.rst``
20        64d9b7d   final        +0.059     0.00        +0.082     n/a       0      n/a          ``run20_release_3_0.rst``
20        64d9b7d   ECO          +0.104     0.00        +0.078     n/a       0      n/a          ``run20_release_3_0.rst``
20        64d9b7d   sign-off     +0.104     0.00        +0.078     n/a       0      894,271      ``run20_signoff.txt``
21        664ae1d   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run20_release_3_0.rst``
21        664ae1d   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run20_release_3_0.rst``
21        664ae1d   global rt    -0.064     -0.06       +0.096     0         n/a    n/a          ``run20_release_3_0.rst``
21        664ae1d   final        +0.001     0.00        +0.082     n/a       0      n/a          ``run20_release_3_0.rst``
21        664ae1d   ECO          +0.137     0.00        +0.082     n/a       0      n/a          ``run20_release_3_0.rst``
21        664ae1d   sign-off     stopped    n/a         n/a        n/a       n/a    n/a          ``run20_release_3_0.rst``
22        5421a3d   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run20_release_3_0.rst``
22        5421a3d   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run20_release_3_0.rst``
22        5421a3d   global rt    -0.064     -0.06       +0.096     0         n/a    n/a          ``run20_release_3_0.rst``
22        5421a3d   final        +0.001     0.00        +0.082     n/a       0      n/a          ``run20_release_3_0.rst``
22        5421a3d   ECO          +0.137     0.00        +0.082     n/a       0      n/a          ``run20_release_3_0.rst``
22        5421a3d   sign-off     +0.097     0.00        +0.082     n/a       0      894,418      ``run22_signoff.txt``
22        8fb2218   release      +0.097     0.00        +0.082     n/a       0      894,418      ``run22_release.txt``
23        8fb2218   ECO          +0.137     0.00        +0.082     n/a       0      n/a          ``run23_insertion.rst``
T23       9ced0e9   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run23_insertion.rst``
T23       9ced0e9   global rt    -0.032     -0.07       +0.095     0         n/a    n/a          ``run23_insertion.rst``
T23       9ced0e9   final        +0.069     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
T23       9ced0e9   ECO          +0.110     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
T23       9ced0e9   sign-off(r)  +0.111     n/a         +0.059     n/a       n/a    n/a          ``run23_insertion.rst``
24        f42f91d   ECO          +0.079     0.00        +0.035     n/a       0      n/a          ``run23_insertion.rst``
25        6a593d8   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run23_insertion.rst``
25        6a593d8   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run23_insertion.rst``
25        6a593d8   global rt    -0.032     -0.07       +0.095     0         n/a    n/a          ``run23_insertion.rst``
25        6a593d8   final        +0.069     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
25        6a593d8   ECO          +0.110     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
25        6a593d8   sign-off     +0.111     0.00        +0.059     n/a       0      892,701      ``run25_signoff.txt``
26        59597df   placement    -0.417     -21.16      n/a        n/a       n/a    n/a          ``run23_insertion.rst``
26        59597df   CTS          +0.062     0.00        +0.100     n/a       n/a    n/a          ``run23_insertion.rst``
26        59597df   global rt    -0.032     -0.07       +0.095     0         n/a    n/a          ``run23_insertion.rst``
26        59597df   final        +0.069     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
26        59597df   ECO          +0.110     0.00        +0.068     n/a       0      n/a          ``run23_insertion.rst``
26        59597df   sign-off     +0.111     0.00        +0.059     n/a       0      892,701      ``run26_signoff.txt``
26        6a3bf1a   release      +0.111     0.00        +0.059     n/a       0      892,701      ``run26_release.txt``
========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ===============================

(a) RTL with 12 lanes from before the first commit of the RTL (708d1db),
which differs from it in ingest only.
(c) RTL of 11bf435 (frozen), flow of the commit that adds the routing stages.
(d) Sign-off's timing, layout and structure checks only, on the ECO's layout.
The DRC column of the ECO row is the router's own check.
(b) Synthesized cell area with the scan flops at their scan size, before
placement buffers.
(e) Trials of the B7 ECO stage from the working tree on a copy of run 7's
layout. T1 stopped at the router's DRC report (no reports folder). T2 left
the patch's new nets unrouted, which sign-off's ``parasitics`` check found,
and its ``frozen`` check failed on a misread ``layers`` key. Run 8 stopped
after synthesis (log path), and its second start was stopped by us at
global placement once T2 had shown the missing routes.
(f) T3's layout (the ECO of 2b79640) with sign-off's configuration of
71b13a1; its new-RTL netlist was synthesized before the cancel gate check,
which adds no logic.
(g) Run 9's final layout of release 1.1, measured with the idle
configuration of release 2.0 (``signoff/rcd_idle.toml`` at 9ad6c9e).
(h) Trials of release 2.0 from the working tree, with the flow's stages
started by hand on copies, in folders of their own and with placement
parasitics. T5 is T4's placement with the tree stage that downsizes the
register leaves and follows every buffer for the SRAM taps (30406d7). T7 is
T6's placement with ``-balance_levels`` added to the tree builder, stopped
once its leaves and first rounds matched T6's. T8 stopped when its rounds
diverged (record). The first start of run 10 was stopped at the tree stage
for the same reason.
(i) T6's placement with the tree stage of 5592250's working tree, which
moved late gates up the tree; its first start stopped on EST-0104.
(j) Run 10's first sign-off, on the layout of f921d3b, with the clone at
4ceba1f. It failed setup and electrical and was stopped during drc; the
second (53fad3c) passed setup and hold, failed electrical and was stopped
during drc. Both are recorded in ``run10_release_2_0.rst``.
(k) The ECO stage of 1ffeb6d's working tree, before its new nets got names
of their own, on a copy of run 10's ``12_final`` database, 4 threads. Its
leaf buffers' nets were named like their buffers, so its ``final.spef``
lost their parasitics; the row's hold figure reads without them.
(l) The ECO stage of 03c1f50 on a copy of run 12's ``12_final`` database
(equal to run 10's, as every stage before the ECO is), 4 threads.
(m) Sign-off's ``clocks``, ``slack`` and ``electrical`` checks only
(``--only``), on T11's layout.
(n) Release 2.0's flow (be3c515) with the functional period at 7.5 ns in a
scratch clone, synthesis and placement only; the row gives the worst unit
(the CORDIC, a rebuffer chain) and the TNS over all units, ideal clocks.
(o) The flow of 1052bb6 from the working tree before that commit (without
the stage reports' clock line), on M1's synthesis; slack of the tree stage
in the func mode's SDC, from ``scripts/unit_slack.tcl``. Stopped at global
routing on recovery misses that exist only in the flow's SDC.
(p) T12's placement with the tree stage of the working tree: T13 without
the out-slack filter (the peak gate took no cell), T14 with recovery misses
from ``rst_n``; both stopped in the tree stage.
(q) The stage's own report, which up to run 17 read the nominal extraction
for both corners; sign-off and T19's row read each corner's scaled copy.
(r) Sign-off's ``slack``, ``clocks`` and ``electrical`` checks only
(``--only``), on T23's layout.

Cell counts by ``LANES``
------------------------

The plan asks for the ``LANES`` value (10 to 16) whose placed design comes
nearest to the planned 32,000 cells. Every value lies above it, because the
units around the lanes came out larger than the plan assumed (ingest with its
turn-back multipliers about 14,000 cells, cancel about 8,800), so the smallest
value was taken.

======  ==========================  ===============================  =========================
LANES   Synthesized cells           Without ABC buffers              Run
======  ==========================  ===============================  =========================
12      114,602                     56,277                           1
10      109,180                     53,597                           2
======  ==========================  ===============================  =========================
