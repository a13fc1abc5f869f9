# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 with four two-port tone banks and one single-port metric store, and
goes to the baseband top as a hard block with its views.

Two speed grades: release 2.0 (commit f42f91d) is signed off at 120 MHz
(8.333 ns), and release 3.1 (commit 6a3bf1a, layout of run 26) is signed off
at 133 MHz (7.5 ns), with the same function, macros, outline, pins and power
grid (section *Release 3.1*). The 120 MHz baseband revision takes 2.0, the
133 MHz revision 3.1. Release 3.0 (commit 8fb2218), the first 133 MHz
layout, misses the plan's clock insertion target (3.038 ns at the slow
corner against 3.0 ns) and is replaced by 3.1.

![Routed layout of release 3.1 from run 26](runs/run26_final.png)

The picture is release 3.1's layout from run 26: the four tone banks in the
corners, the metric store on the west edge, the 153 pins centred on the
south edge and the 54 spare-cell clusters (magenta). Releases 3.0 (run 22)
and 2.0 (run 13) look the same at this scale (`runs/run22_final.png`,
`runs/run13_final.png`).

## Release 3.1 (133 MHz): targets and results

Release 3.1 is release 3.0 with the plan's clock insertion target (at most
3.0 ns, plan *Clocking and reset*) met over every register. RTL, function,
macros, outline, pins, power grid, spare-cell plan, locked limits and locked
testbench are 3.0's. It is signed off by run 26, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8` from an empty build folder
in a fresh clone at 59597df, from start to end (91 minutes), and released
at 6a3bf1a, which adds run 26's figures (`runs/signoff.csv`) and picture to
59597df (record `runs/run23_insertion.rst`; lines in
`runs/run26_signoff.txt` and `runs/run26_release.txt`). Run 25, the same
flow at 6a593d8, built the same layout byte for byte (DEF and netlist).

What changed from 3.0:

- The clock report (`scripts/clock_report.tcl`) takes the insertion delay
  over every register clocked by `clk_core`, the scheduled ones (the four
  bank queues' and the peak search's, 363 registers) included, and leaves
  them out of the register skew alone.
- The tree stage (`flow/cts.tcl`) gives a scheduled gate no delay cell that
  would put the latest of its registers past 2.85 ns at the slow corner
  with the stage's placement parasitics (`scheduled_latest_max` in
  `flow/settings.tcl`; 0.15 ns are left for the extraction and the ECO
  stage). Run 26's tree stage placed 11 such cells where 3.0's placed 20;
  the slack into the queues' registers that the removed cells had bought
  came back from the stage's repair, and the worst setup path is now the
  turn-back path into a bank queue.
- Sign-off's `equiv` and `rtl` checks compare with `test_mode` free
  (`[[inserted]]` holds only `scan_en`): every register's reset, which the
  capture mode's reset bypass drives, and every output are proved equal
  from the RTL to the synthesized netlist and from it to the final one.
- The views: Liberty models and SDC view from 3.1's layout (the models'
  largest insertion falls from 2.955 to 2.670 ns at slow); LEF abstract and
  pin list equal to 3.0's and 2.0's.
- Documents: the interface specification states where ingest pauses the
  tone stream (one cycle at each end of a kept symbol, one more at a start
  mark that cuts a symbol or packet short), how fast it writes zeros, when
  `tone_ready` rises after reset and after a slot frees, the cycle budget
  under framing rule 6 and what an invalid configuration leaves running.
  The RTL is unchanged.

Release 3.1's targets against run 26 (commit 59597df), beside release 3.0's
run 22:

| Target | Target value | Run 26 (3.1) | Run 22 (3.0) | Source |
|---|---|---|---|---|
| Period | clk_core 7.5 ns | 7.5 ns | 7.5 ns | sign-off `sdc` |
| Setup, slow corner with OCV | slack >= 0 in every mode | +0.111 ns (turn-back path `u_ingest.high_ic[1]` into `u_ingest.queue_data1[35]`) | +0.097 ns (`rpt_ready` into the report queue) | sign-off `slack` |
| Hold, slow and fast | slack >= 0 in every mode | +0.059 ns (`scan_in[0]` into `u_ingest.bank_addr[5]`, fast) | +0.082 ns | sign-off `slack` |
| Scan shift and capture | met at 25 MHz | met (setup +26.9 ns) | met | sign-off `slack` |
| Slew, capacitance, fanout | within limits | met | met | sign-off `electrical` |
| Clock insertion, every register | at most 3.0 ns | 2.331 to 2.751 ns at slow, 0.988 to 1.155 ns at fast | 2.332 to 3.038 ns at slow (missed), 0.988 to 1.291 ns at fast | own clock report |
| Register skew, slow / fast | at most 0.375 ns, scheduled registers aside | 0.287 / 0.131 ns | 0.283 / 0.124 ns | own clock report |
| Scheduled registers after the register mean | useful skew, no target | 0.177 to 0.303 ns at slow | 0.311 to 0.600 ns | own clock report |
| Clock slew at typical | at most 150 ps | 128 ps | 117 ps | sign-off `clocks` |
| Workload energy | at most 58,168 nJ (2.0's 55,398 + 5%) | 54,828 nJ | 54,862 nJ | sign-off `power`, `goals` |
| Workload power | at most 52.7 mW | 44.37 mW | 44.40 mW | sign-off `power`, `goals` |
| Idle power | at most 6.72 mW | 6.393 mW | 6.413 mW | `make idle-power` |
| Frame figure, 5 ms with one four-user region | given | 7.567 mW | 7.586 mW | `scripts/frame_power.py` |
| Four-user region | within 24,000 cycles | 18,033 cycles | 18,033 | bench `test=workload` |
| Bench, coverage, mutants | locked bench passes; 90%; 85% and 70% | passed on RTL and both netlists; 90% and 80% mutants (`bench`, `gatesim`, `coverage`, `mutants`; our mutant tests) | passed | sign-off, `make mutant-tests` |
| Equivalence | RTL to final netlist | passed with only `scan_en` held (3 of 16,909 RTL compare points rest on random cycles, lanes' rounding registers) | passed with `scan_en` and `test_mode` held | sign-off `rtl`, `equiv` |
| IR drop | within 3% per rail | 0.059% / 0.045% | 0.059% / 0.045% | sign-off `ir` |
| Routing rules, DRC and LVS | clean, the kit's extra rules included | clean | clean | sign-off `routing`, `drc`, `lvs` |
| Outline, pins | 2.0's, fixed | die 2039.04 x 1576.26 um; LEF and pin list equal to 2.0's; views rebuilt 5 of 5 | same | sign-off `goals`, `rebuilt` |
| Utilization | stated | 45.8% at the floorplan, 49.3% routed; cell area 892,701 um2 (3.0: 894,418) | 45.8%, 49.3% | floorplan check, sign-off `placement` |
| Spare cells | 540 in 54 clusters, each within 25 um | 540 in 54, radius 13.8 um | 540 in 54, radius 13.8 um | floorplan check |
| Scan | eight balanced chains | 8 x 640, all shift in the final netlist | same | own scan shift check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | sign-off |
| Own checks | all pass | all pass; every planted fault caught | the clock report fails it on insertion (3.038 ns, run 23) | `make signoff` |
| Release | `make release` passes | passed at 6a3bf1a, `SIGNOFF PASS rcd: 31 passed` (`runs/run26_release.txt`) | passed at 8fb2218 | `make release` |

To rebuild release 3.1, with the tools below on the PATH:

```
git checkout 6a3bf1a
make signoff      # synthesis to GDS, views, sign-off and our own checks (91 minutes on 8 threads here)
make release      # sign-off's release bars on the same layout
```

Runs of this job (all in `runs/README.rst`, record
`runs/run23_insertion.rst`): run 23 rebuilt 3.0's layout at 8fb2218 and
its clock report, restored to every register, failed (3.038 ns); trial T23
ran the tree stage's limit from run 23's placement to the ECO stage (2.751
ns); run 24 rebuilt 2.0's layout at f42f91d, which meets 3.0 ns over every
register (2.693 ns); run 25 built 3.1's layout but its own-check self-test
still read the clock report's old lines; run 26 signs 3.1 off.

## Release 3.0 (133 MHz): targets and results

Release 3.0 clocks tone bank queue 2's registers up to 3.038 ns after the
clock pin at the slow corner, over the plan's 3.0 ns insertion target;
release 3.1 replaces it. The rest of this section is 3.0's as released.

Release 3.0 is the 133 MHz speed grade: `clk_core` at 7.5 ns with release
2.0's RTL, function, macros, outline, pins, power grid and spare-cell plan,
under the same locked limits and the locked testbench (plan, *Speed grade*;
records `runs/run16_release_3_0.rst`, `runs/run17_release_3_0.rst` and
`runs/run20_release_3_0.rst`; the measurement before any change in
`runs/m1_speed_measure.rst`). It is signed off by run 22, one `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone at
5421a3d, from start to end on 8 threads, and released at 8fb2218, which adds
run 22's figures (`runs/signoff.csv`) and picture to 5421a3d.

Which grade the baseband takes: the 120 MHz baseband revision keeps release
2.0, which is signed off at 8.333 ns with more setup margin there and draws
less power at that clock (40.35 against 44.40 mW on the workload); the
133 MHz revision takes release 3.0, the only one timed at 7.5 ns. The top
takes again every view of 3.0: the GDS, the netlist, both SPEF files, both
Liberty models and the SDC view at 7.5 ns; the LEF abstract and the pin list
are byte-equal to 2.0's (integration notes, *Release 3.0*).

What changed, all in synthesis, the flow and the constraints (the RTL is 2.0's):

- The period: `constraints/func.sdc` and `design.json` at 7.5 ns. The port
  budgets stay in nanoseconds; the test ports' quarter period is 1.875 ns.
- The CORDIC's two 36-bit iteration adders get their carry tree as the kit's
  AO21 and AND2 cells (`flow/lcu_cells.v`), which ABC keeps: ABC's area
  script had mapped them to about 36 levels of NAND gates, and it takes no
  delay target. Run 16 missed setup by 0.326 ns there; trial T17's tree
  stage read +0.062 ns (run 16: -0.119 ns) for 0.4% more placed area.
- Wire parasitics: every estimate (placement, tree, global route) uses R and
  C fitted to the kit's extraction of run 13's layout (`flow/wire_rc.tcl`,
  written by `scripts/wire_rc_fit.py`). The tree stage's register mean lies
  within 0.02 ns of the final extraction (runs 13, 14 and 18).
- The tone banks' reads (6.94 ns of derated access) take a 0.90 ns clock lead
  on the macros (0.30 ns in 2.0), chosen over a two-cycle read with figures
  in the plan.
- Scheduled gates: the four bank queue gates and the peak search's gate take
  delay cells at the tree stage, sized by the slack into and out of their
  registers (useful skew for the turn-back path and the peak threshold); the
  ECO stage no longer adds the queue gates' two delay buffers.
- Rebuffer chains (runs of three or more rebuffer cells in series, up to 50
  in run 14) come out after the placement, tree and global-route repair.
- Every signal net into an SRAM input gets an antenna diode by its pin, and
  SRAM inputs slower than 0.40 ns get a buffer by their pin.
- The ECO stage: late leaves of the tree and then their parents take a
  larger buffer, and clock buffers above 0.20 ns of slew at slow too
  (`flow/clock_balance.tcl`); the electrical repair's new buffers are at
  least sg13g2_buf_4; after its routing the stage extracts a copy of its
  database in a process of its own and repairs setup by sizing alone, for
  at most two rounds; the final and ECO stages' reports read each corner's
  extraction, as sign-off does.
- The flow's SDC cuts the setup paths of `test_mode`, `scan_en` and `rst_n`,
  which exist only with the test-mode bypass that sign-off times at 40 ns.
- The clock report, the gate report and the probes read the extraction per
  corner (up to 2.0 they timed ideal wires, design review D5); the skew limit
  is 0.375 ns (5% of 7.5 ns) without the scheduled registers.
- Proofs of the two fixed latencies (six cycles from the bank address
  register to the accumulator, the accumulate in one cycle) in
  `tests/formal/latency.sh`.
- Every legalization after the spare cells are placed holds them in place
  (`legalize` in `flow/common.tcl`, 664ae1d): run 20's tree stage had moved
  one cluster 26.0 um wide against the spare plan's 25 um.

Release 3.0's targets against run 22 (commit 5421a3d; lines in
`runs/run22_signoff.txt`) and run 20 (64d9b7d, the same flow before the
spare cells were held; `runs/run20_signoff.txt`), beside release 2.0's run 13:

| Target | Release 3.0 target | Run 22 (3.0, 7.5 ns) | Run 20 (7.5 ns) | Run 13 (2.0, 8.333 ns) | Source |
|---|---|---|---|---|---|
| Period | clk_core 7.5 ns (specification: at most 8.333 ns) | 7.5 ns | 7.5 ns | 8.333 ns | sign-off `sdc` |
| Setup, slow corner with OCV | slack >= 0 in every mode | +0.097 ns (`rpt_ready` into the report queue) | +0.104 ns | +0.145 ns | sign-off `slack` |
| Hold, slow and fast | slack >= 0 in every mode | +0.082 ns | +0.078 ns | +0.035 ns | sign-off `slack` |
| Scan shift and capture | met at 25 MHz | met (setup +26.8 ns, hold +0.082 ns) | met | met | sign-off `slack` |
| Slew, capacitance, fanout | within limits | met | met | met | sign-off `electrical` |
| Register skew, slow / fast | at most 0.375 ns | 0.283 / 0.124 ns | 0.285 / 0.122 ns | 0.270 / 0.124 ns | own clock report |
| Clock insertion, every register | at most 3.0 ns | 2.332 to 3.038 ns at slow: missed by 0.038 ns at the bank queues' scheduled registers | 2.337 to 2.623 ns without the scheduled registers (not read again) | 2.390 to 2.693 ns (read on run 24, release 2.0 rebuilt) | own clock report |
| Clock slew at typical | at most 150 ps | 117 ps | 115 ps | 146 ps | sign-off `clocks` |
| Workload energy | at most 58,168 nJ (2.0's 55,398 + 5%) | 54,862 nJ (1.0% below 2.0) | 54,839 nJ | 55,398 nJ | sign-off `power`, `goals` |
| Workload power | at most 52.7 mW | 44.40 mW | 44.38 mW | 40.35 mW | sign-off `power`, `goals` |
| Idle power | at most 6.72 mW | 6.413 mW | 6.392 mW | 5.76 mW | `make idle-power` |
| Frame figure, 5 ms with one four-user region | given | 7.586 mW | 7.565 mW | 6.95 mW | `scripts/frame_power.py` |
| Four-user region | within 24,000 cycles | 18,033 cycles | 18,033 | 18,033 | bench `test=workload` |
| Bench, coverage, mutants | locked bench passes; 90%; 85% and 70% | passed on RTL and both netlists (`bench`, `gatesim`, `coverage`, `mutants`; our mutant tests) | passed | passed | sign-off, `make mutant-tests` |
| IR drop | within 3% per rail | 0.059% / 0.045% | 0.059% / 0.045% | 0.042% / 0.044% | sign-off `ir` |
| Routing rules, DRC and LVS | clean, the kit's extra rules included | clean | clean | clean | sign-off `routing`, `drc`, `lvs` |
| Outline, pins | 2.0's, fixed | die 2039.04 x 1576.26 um; LEF and pin list equal to 2.0's; views rebuilt 5 of 5 | same | same | sign-off `goals`, `rebuilt` |
| Utilization | stated, growth explained | 45.8% at the floorplan, 49.3% routed; cell area 894,418 um2, +1.7% on 2.0 (record) | same | 45.4%, 48.8% | floorplan check |
| Spare cells | 540 in 54 clusters, each within 25 um (plan) | 540 in 54, radius 13.8 um | one cluster 26.0 um (missed) | met | floorplan check |
| Scan | eight balanced chains | 8 x 640, all shift in the final netlist | same | same | own scan shift check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | sign-off |
| Own checks | all pass | all pass | `spare_spread` failed | all pass | `make signoff` |
| Release | `make release` passes | passed at 8fb2218, `SIGNOFF PASS rcd: 31 passed` (`runs/run22_release.txt`) | not run | passed (f42f91d) | `make release` |

Release 3.0 is commit 8fb2218: the flow and views of 5421a3d (Liberty
models from run 21's layout, which run 22 rebuilt byte for byte) with run
22's record of figures (`runs/signoff.csv`). The commits after it are
release 3.1's. To rebuild release 3.0, with the tools below on the PATH:

```
git checkout 8fb2218
make signoff      # synthesis to GDS, views, sign-off and our own checks (116 minutes on 8 threads here)
make release      # sign-off's release bars on the same layout
```

Runs of this job (all in `runs/README.rst`): M1 (2.0 placed at 7.5 ns: 171
failing endpoints, -42.1 ns), trials T12 to T20, runs 14 to 16 (record
`runs/run16_release_3_0.rst`), runs 17 to 19 (`runs/run17_release_3_0.rst`:
run 17 missed setup through an ECO buffer timed without its wire, run 18
lost the router's patches, run 19 was lost with its machine), run 20 (SIGNOFF
PASS, spare cluster missed), run 21 (the held spares; views committed from
it, sign-off stopped after its first 20 checks) and run 22
(`runs/run20_release_3_0.rst`).

## Targets and results of release 2.0 (120 MHz)

Every figure is from run 13, one `make signoff SIGNOFF_FLAGS=--record` from
an empty build folder in a fresh clone at commit 03c1f50, from start to end.
Sign-off is the machine's `signoff run signoff/rcd.toml`, in full. Release
1.1's figures are from run 9.

| Target | Specification | Run 13 (release 2.0) | Run 9 (release 1.1) | Source |
|---|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | 18,033 | bench `test=workload` |
| Bench runs against the model | all pass, testbench locked | 12 of 12, on RTL and both netlists | 12 of 12 | sign-off `lock`, `bench`, `gatesim` |
| Line and branch coverage | 90% each | 100% and 98.3% | 100% and 98.3% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | 90% and 80%; survivors 2, 8, 25, 94, 96 and 99 proved, 93 killed by our own test | 86.7% and 85% | sign-off `mutants`, `make formal`, `make mutant-tests` |
| Workload power, typical corner | at most 52.7 mW (10% below 1.1) | 40.35 mW (31% below) | 58.55 mW | sign-off `power`, `goals` |
| Idle power, typical corner | at least 50% below 1.1 | 5.76 mW (82% below) | 32.49 mW | `make idle-power` (sign-off `power` on the idle case) |
| Frame figure, 5 ms with one four-user region | given for 1.1 and 2.0 | 6.95 mW (79% below) | 33.39 mW | `scripts/frame_power.py` |
| clk_core 120 MHz setup, slow corner with OCV | slack >= 0, no worse than 1.1 | +0.145 ns (turn-back path into a bank queue; 0.018 ns below 1.1, see *Open*) | +0.163 ns (`rpt_ready` path) | sign-off `slack`, all modes |
| Hold, slow and fast corners | slack >= 0, no worse than 1.1 | +0.035 ns | +0.032 ns | sign-off `slack`, all modes |
| Port budgets, tone 3.3 ns and report 4.2 ns | met | met | met | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout, port buffers | within limits | met; clock slew 146 ps against 150 ps at typical | met | sign-off `electrical`, `clocks` |
| Clock tree | insertion <= 3.0 ns, register skew <= 0.40 ns (plan) | insertion 2.390 to 2.693 ns at slow over every register; skew 0.270 ns at slow, 0.124 ns at fast (sign-off's own figure 0.303 ns) (a) | 1.401 to 1.746 ns; 0.345 and 0.154 ns (a) | own clock report |
| Outline | die at most 3,215,000 um2, 1.3:1, south edge long, 1.1's | die 2039.04 x 1576.26 um (3,214,057 um2), unchanged | same | sign-off `goals`, floorplan check |
| Starting utilization | 46%, within a point | 45.4% (48.8% routed) | 46.0% (49.2%) | floorplan check, sign-off `placement` |
| Size | about 62,000 placed cells at LANES 10 (plan, *Size*) | 60,300 placed cells, 50,117 logic cells, 540 spare cells in 54 clusters | 62,318 | sign-off `size` |
| Pins | south edge, stated order, 2 um pitch | all 153 pass; LEF and pin list byte-identical to 1.1's | all 153 | floorplan check, sign-off `rebuilt` |
| Signals on Metal2 to Metal5, no TopMetal2 | yes | yes | yes | floorplan check, sign-off `routing` |
| Static IR drop | within 3% per rail | 0.042% (VDD) and 0.044% (VSS) at 40.4 mW, fed at assumed TopMetal2 crossings | 0.048% and 0.043% at 58.6 mW | sign-off `power`, `ir` |
| DRC and LVS | clean, the kit's extra rules included | clean, the kit's 862 rules in KLayout | clean | sign-off `drc`, `lvs` |
| Scan | eight balanced chains | 8 x 640, all shift in the final netlist | 8 x 633 | own scan shift check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | `runs/run13_signoff.txt` |

(a) Run 13's figures in this row were read by today's clock report on run
13's layout rebuilt at f42f91d (`runs/run23_insertion.rst`): the extraction
per corner, every register in the insertion delay, the scheduled registers
(bank queues, peak search) left out of the skew. Run 9's figures are as
recorded then, with ideal wires (design review D5).

## Release 2.0

Release 2.0 cuts power at release 1.1's function, outline, pins, clock and
locked limits, with a new netlist and layout built by the whole flow from
synthesis (plan, *Power*; records `runs/run13_release_2_0.rst` and, for the first attempt, `runs/run10_release_2_0.rst`).

What changed:

- Clock gates. Release 1.1 gated only the lanes, cancel and the CORDIC.
  Release 2.0 adds 24 gates (`rcd_clock_gate`, test enable `scan_en`): ingest's
  two skid entries, its configuration, its framing pipeline and each bank
  queue, each slot's configuration, each bank port, the sweep's seed chain
  and holding registers, the broadcast copies, peak search, the metric store,
  and the report queue's head and entries. Each enable is the OR of its
  registers' load conditions, and a check in the wrapper fires on any gated
  edge with the enable low.
- The report queue. The `rpt_data` register is still the head, and the other
  three entries are a circular buffer, so `rpt_ready` no longer moves every
  entry. It was 1.0's and 1.1's worst setup path. At the ports nothing changes
  except `rpt_data` while `rpt_valid` is low, where it has no meaning
  (interface specification, *Flow control*); SBY proves the queue equal to
  1.1's otherwise (`tests/formal/report_queue.sh`).
- The clock tree. Register leaves are downsized to sg13g2_buf_4 where that
  delays them by at most 0.03 ns, the SRAM clock taps follow every buffer of
  the tree, and early gates get delay buffers in rounds. The timing ECO stage
  splits clock nets over the fanout limit and then balances the tree once
  more against the routed layout's extracted parasitics
  (`flow/clock_balance.tcl`, plan *Clocking and reset*): registers that the
  tree builder hung one level too high get leaf buffers, and delay buffers
  above late registers come out. It then delays the four bank queue gates by
  two buffers and repairs setup with 0.15 ns of margin.
- The metal-only ECO flow of 1.1 is a target of its own, `make metal-eco`
  (`flow/metal_eco.tcl`), outside `make signoff`; 1.1's B7 fix is in the RTL.

What the top takes again: the GDS, the netlist, both SPEF files and both
Liberty models. The LEF abstract and the pin list are byte-identical to
1.1's. The functional SDC view differs from 1.1's only in its reference
register, the register nearest the mean clock arrival of the new tree
(integration notes, *Release 2.0*).

RTL freeze: commit 5592250 (plan, *Floorplan*). The ECO and tree changes
after it are flow changes only.

Release 2.0 is commit f42f91d: the flow of 03c1f50, with run 13's views
committed at 6632a82 and named under `[[rebuilt]]`, and run 13's record of
figures (`runs/signoff.csv`). Sign-off's command and every own check pass on
its layout (run 13, below). The commits after it up to be3c515 change
records and documents only; release 3.0's work follows. To rebuild release
2.0, with the tools below on the PATH:

```
git checkout f42f91d
make signoff      # synthesis to GDS, views, sign-off and our own checks (about three hours on 8 threads)
make release      # sign-off's release bars on the same layout
```

## Release 1.1

Release 1.1 is commit ac03d93: review B7's fix (timing word 0 when the slope
sums add up to zero) as a metal-only ECO of release 1.0, signed off by run 9
(SIGNOFF PASS, 31 checks) and by `make release` at that commit (32 checks,
`runs/run9_release.txt`, `runs/run9_release_1_1.rst`). To rebuild it, with
the tools below on the PATH:

```
git checkout ac03d93
make signoff      # 1.0's layout, 1.1's ECO, views, sign-off and our own checks (about two and a half hours on 8 threads)
make release      # sign-off's release bars on the same layout
```

## Release 1.0

Release 1.0 is commit 4b374c9: run 7's flow (b150c54) with the hand-off
views of run 7's layout committed under `views/`. `make release` at 4b374c9,
on that layout, ended in SIGNOFF PASS with 31 checks passed
(`runs/run7_release.txt`). The release bars do not run the kit's extra DRC
rules on a block of over 10,000 cells, so those stand on run 7's whole
sign-off run, which ran them. Its erratum B7 is fixed in 1.1, and the rest of
its open items carry over (below).

To rebuild release 1.0 by itself, with the tools below on the PATH:

```
git checkout 4b374c9
make signoff      # synthesis to GDS, views, sign-off and our own checks (about two hours on 8 threads)
make release      # sign-off's release bars on the same layout
```

`make` rebuilds every result from committed files. A stage runs again only
when the content of its inputs changes, and the flow repeats exactly at a
fixed thread count (`THREADS`, 8 by default).

## What is closed and what is open

Release 3.1's sign-off: run 26 (record `runs/run23_insertion.rst`) is one
`make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8` from an empty
build folder in a fresh clone at 59597df, from start to end (91 minutes). It
ended in `SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record`
(`runs/run26_signoff.txt`); every own check in the same `make signoff`
passed, and `make signoff` exited 0: the floorplan check, the Liberty
models, the clock report (insertion 2.331 to 2.751 ns at slow over every
register, register skew 0.287 and 0.131 ns), the gate report, the cells by
unit, scan shift through all eight chains, the four-state start-up, the
mutant tests and the planted faults of the own checks (the clock report's
skew and insertion cases included). Release: `make release` at 6a3bf1a on run 26's layout
(a fresh clone whose build folder holds a copy of run 26's; it rebuilt
nothing) ended in `SIGNOFF PASS rcd: 31 passed; not applicable: frozen, levels, faults`,
with the committed views equal to the rebuilt ones (5 of 5) and its
`record` check passing (16 of 16 figures) (`runs/run26_release.txt`). Run 25, the same
flow at 6a593d8, passed sign-off too, but its planted-fault self-test still
read the clock report's old result lines (`runs/run25_signoff.txt`).

Release 3.0's sign-off (3.0 is replaced by 3.1; its insertion miss is in
the open list): run 22 (record `runs/run20_release_3_0.rst`) is
one `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8` from an
empty build folder in a fresh clone at 5421a3d, from start to end (116.5 minutes). It
ended in `SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record`
(`runs/run22_signoff.txt`); every own check in the same `make signoff`
passed, and `make signoff` exited 0: the floorplan check (spare clusters within 13.8 um), the Liberty
models (within 0.7 ps of the block at slow and fast), the clock report
(register skew 0.283 and 0.124 ns), the gate report, the cells by unit,
scan shift through all eight chains, the four-state start-up, the mutant
tests (mutants 93 and 15 killed, 24 held-open gates caught) and the planted
faults of the own checks. Release: `make release` at 8fb2218 on run 22's
layout (a fresh clone whose build folder holds a copy of run 22's; it
rebuilt nothing) ended in `SIGNOFF PASS rcd: 31 passed; not applicable: frozen, levels, faults`,
with the committed views equal to the rebuilt ones (5 of 5) and its `record`
check passing (16 of 16 figures) (`runs/run22_release.txt`). The
release bars do not run the kit's extra DRC rules on a block of over 10,000
cells; run 22's sign-off ran them.

Release 2.0's sign-off: run 13 (record `runs/run13_release_2_0.rst`) is one
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a fresh
clone at 03c1f50, from start to end, on 8 threads (2 h 26 min to the end of
sign-off). It ended in `SIGNOFF PASS rcd: 30 passed; not applicable: frozen, levels, faults, record` (`runs/run13_signoff.txt`).

Our own checks in the same `make signoff` all passed, and `make signoff`
exited 0: the floorplan check on the routed layout (pins, macros, halos,
8 x 640 scan chains, layers, supplies, the 540 spare cells with none wired),
the Liberty model check (within 0.8 ps of the block), the clock report
(register skew 0.294 ns at slow and 0.134 ns at fast, insertion at most
2.088 ns, all with ideal wires, design review D5; read again per corner as
note (a) says: 0.270 and 0.124 ns, insertion at most 2.693 ns over every
register), the gate report (every enable's setup, the subtrees, and the gated
registers' scan-shift hold, +0.035 ns at fast), the cells by unit, the scan
shift through all eight chains of the final netlist, the four-state
start-up, the mutant tests (survivor 93, mutant 15, the 24 held-open gates),
and the planted-fault self-test (every fault caught, the new shift-hold case
included). The power tables, the idle power and the frame figure were
written (`runs/run13_power_units.rst`, `runs/run13_idle.rst`).

Release: `make release` at f42f91d on run 13's layout ended in `SIGNOFF PASS rcd: 31 passed; not applicable: frozen, levels, faults`, with the committed views equal to the rebuilt ones (5 of 5) and the figures within 2% of the recorded ones (16 of 16) (`runs/run13_release.txt`). The release bars do not run the kit's extra DRC rules on a block of over 10,000 cells; run 13's sign-off ran all 862 rules.

CI: `.ci/run` passed at 6a3bf1a (release 3.1) in 799 s and at c6bcfc6 in
783 s (4 threads, empty HOME), at af2ab76 in 915 s (8 threads) and at
64d9b7d in 1,032 s (4 threads), and before that at bd66a77 (1,434 s),
bd21f5a (1,273 s), 0220ae1 (1,374 s) and 415b725 (1,507 s); it had failed at
5766916 on the floorplan check's `check_setup`, which 415b725 fixed. The
commits after 6a3bf1a change records and documents only. For release 2.0, CI passed at 9b3fd6a (1,161 s on 8 threads) and at
03c1f50 (1,355 s on 4 threads).

Earlier runs of release 2.0: run 10 passed sign-off but missed the plan's
register skew (0.491 ns at slow), and its clone moved three times while it
ran; run 11 repeated run 10's flow at one commit (997c3e8) and came out equal
to it; run 12 (1ffeb6d) met the skew but failed sign-off's clock slew at the
typical corner and its `rebuilt` check (run table, `runs/README.rst`).

Open:

- Release 3.0 (replaced by 3.1): clock insertion delay 2.332 to 3.038 ns
  at the slow corner over every register (run 22's layout, rebuilt at
  8fb2218 as run 23 and read by the clock report as it stands now), against
  the plan's 3.0 ns. The latest registers are tone bank queue 2's, which the
  tree stage clocks 0.505 to 0.600 ns after the register mean (useful skew,
  five delay cells in front of their gate).
- The tree stage's scheduling limit (2.85 ns) works on its placement
  estimate of the scheduled registers' arrivals; the extraction put their
  latest arrival 0.049 ns after that estimate in run 22 and 0.096 ns before
  it in run 25, inside the 0.15 ns that the limit leaves. Release 3.1 keeps
  0.249 ns to the 3.0 ns target, and the turn-back path into the bank
  queues, which the removed delay cells served, is now the worst setup path
  (+0.111 ns).
- The SRAM input buffers of releases 3.0 and 3.1: the flow puts an antenna
  diode by every SRAM input before global routing, but the 54 input buffers
  that the global-route and ECO stages add by slow SRAM inputs come later,
  and their new nets to the pins carry no diode. The stricter antenna deck
  (below) marks one of them on run 22's GDS (3.0), tone bank 1's
  `B_ADDR[2]` at 201.9 against 200, and nothing on run 25's GDS (3.1's
  layout). Design review finding D3 stands fixed for the other inputs only;
  the flow should give each new buffer net a diode. Not repaired.
- The placed setup slack of releases 3.0 and 3.1 is -0.417 ns (5.6% of the
  period, all on the tone-bank reads that the tree's clock lead on the
  macros serves), against the plan's judgment point of about 5%; the tree
  stage reads +0.062 ns.
- Runs 14 to 16 ran with a flow SDC that cut every setup path from `rst_n`,
  which the floorplan check's `check_setup` rejects, and with the idle window
  of 8.333 ns, which stops `make idle-power`; both are fixed (415b725,
  f845383) after those runs, so their `make signoff` fails those steps.
- The ECO's electrical repair still times the nets of its new buffers on
  their pins alone (placement estimates under the extraction stop the
  resizer, T18); the minimum sg13g2_buf_4 and the sizing rounds against the
  ECO's own extraction stand in for that.
- The global-route stage reads data paths 0.6 to 0.7 ns worse than the tree
  stage and the final extraction (T15 probe: 1 to 2 fF more on each short
  net from the router's cell grid); its repair works against that margin.
- Release 2.0: setup slack is +0.145 ns, 0.018 ns below 1.1's +0.163 ns. The worst path is
  now the turn-back path from the framing pipeline's products into a bank
  queue's words, which crosses from a deep gated tree into a shallow one; the
  ECO delays the queue gates by two buffers for it. The old worst path, from
  `rpt_ready` into the report queue, has 1.70 ns at the typical corner.
- The stricter copy of the kit's antenna deck, run by hand on run 13's GDS,
  marks one net: `u_bank_2.port_b_data[12]` into tone bank 2's `B_DIN[12]`,
  at a cumulative ratio of 212.7 against 200 (the kit's deck and sign-off's
  `antenna` check pass it; the sign-off tool's notes let up to 220 stand).
  Not repaired in 2.0's layout. Release 3.0's flow puts a diode by every SRAM
  input: the same deck finds nothing on run 14's GDS, on run 16's one
  logic gate (`_181879_`, sg13g2_a21oi_1) at 200.5 against 200, on runs
  17's, 18's and 20's one gate at 200.8, on release 3.0's run 22 one
  logic gate at 201.8 and the SRAM input above at 201.9 (listed, not
  repaired; the kit's deck and sign-off's `antenna` pass them, and the
  sign-off tool's notes let up to 220 stand; run 23's rebuilt GDS of 3.0
  gives the same two nets), and on release 3.1's run 25 nothing.
- Ten of the 24 new gates are transparent: held open, they change no output,
  and only the check in `rcd_clock_gate` sees them, in our own mutant test.
  Sign-off's mutant simulation keeps no assertion, so such a gate, if drawn,
  would be a survivor; none is in the present draw.
- The timing estimate is poor with two users, and the workload finds 29 of
  32 placed users. Both follow from the specified arithmetic (plan, *Known
  weaknesses*).
- The Liberty models leave out the shift and capture modes and the `rst_n`
  bound, which the top takes from the SDC and the netlist views (integration
  notes, *Timing models*).
- The metal-only ECO flow (`make metal-eco`) was replayed with 1.1's patch on
  1.0's layout and gave 1.1's netlist and DEF byte for byte, but no patch for
  2.0's layout exists, so it has not run on 2.0.
- The clock balancing of the ECO stage tunes the tree on the routed database;
  its leaf buffers and removals are judged by the final extraction and
  sign-off, but it moves nothing that the tree stage's placement-based
  balancing got wrong before routing, so the global-route timing still sees
  the old skew.

## Using it

The project needs the machine's tools on the PATH: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, SBY with Yices, Verilator, Icarus Verilog, KLayout and Python 3,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | model self-check, the formal proofs and their self-test, the mutant tests, the clock gate check from power-up, the B7 test on 1.0's CORDIC, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with the floorplan check, `signoff run --early` on the placed database |
| `make bench` | the testbench against the model's cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow from `rtl/`, stage by stage, into `build/rcd`. Its last stage is the timing ECO, which repairs the routed layout against its extracted parasitics and writes `final.odb`, `final.def`, `final.v` and `final.spef`. |
| `make metal-eco ECO_PATCH=FILE` | a metal-only ECO of the final layout in `build/rcd_eco` (`flow/metal_eco.tcl`): the patch's spare gates wired, the touched nets routed again, extraction and GDS, then the floorplan check with the patch's spare gates and `make gds-compare`. New nets must match `ECO_NEW_NETS` (`eco_*` by default). Release 1.1's `flow/eco_b7_patch.tcl` shows the patch format and does not apply to this layout. Not part of `make signoff`. |
| `make views` | the hand-off views in `build/rcd/views` (GDS, LEF, netlist, Liberty and SPEF at both corners, functional SDC, pin list). `make views-commit` copies the committed ones to `views/`. |
| `make signoff` | rebuilds what is out of date to the layout and the views, runs `signoff run signoff/rcd.toml` and our own checks (floorplan, pins and spare cells with none wired, the Liberty models, clock skew and insertion delay, the clock gates, cells by unit, scan shift through every chain, four-state start-up, the mutant tests on the final netlist, the planted faults), and writes the power reports of `make power-units` and `make idle-power`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make gate-report` | each clock gate's registers, enable setup slack at the slow corner and subtree arrivals against the register mean, and the gated registers' hold in scan shift, one corner a session with that corner's parasitics as sign-off times it, on the final layout |
| `make power-units` | power by unit from the sign-off run's power table, in `build/rcd/reports/power_units.rst` |
| `make idle-power` | `signoff run signoff/rcd_idle.toml --only power`, then the mean power of a frame with one region (`WORKLOAD_REGIONS` is the number of regions in the workload case) in `build/rcd/reports/frame_power.rst` and the idle power by unit in `build/rcd/reports/idle_units.rst` |
| `make release` | `signoff run --release` on the built layout |
| `make formal`, `make mutant-tests`, `make b7-test`, `make own-checks`, `make gds-compare` | the formal proofs (with the two fixed latencies of the sweep and lane pipeline and their planted faults), the mutant tests (survivor 93 and every clock gate held open), the B7 case on 1.0's CORDIC, each own check on a planted fault, and the base layers of the final GDS against the metal ECO's |
| `make gate-check` | the clock gate check from power-up in a four-state simulation, quiet there, and firing once its guard against unknown enables is taken out |
| `make report-proof` | SBY proof that the report queue equals release 1.1's at the ports while `rpt_valid` is high (about ten minutes, outside CI), and its self-test |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `CHECK_STAGE=... openroad -no_init -exit scripts/unit_slack.tcl` | setup slack of a stage's database by unit, each unit's worst path, the endpoint histogram and the paths through the five macros; `scripts/unit_slack_record.py` writes its record (run M1) |
| `CHECK_STAGE=... PARASITICS=... openroad -no_init -exit scripts/correlation.tcl` | the registers' clock arrival and the worst slack of a stage with the parasitics of its kind (placement, global route, extraction), one row of the correlation table |
| `$PYTHON_EXE scripts/wire_rc_fit.py` | fits `flow/wire_rc.tcl` to a routed DEF and its SPEF; `--selftest` shows it fail on bad inputs |
| `python3 scripts/macro_timing.py` | the macros' access, setup and hold from the kit's Liberty, and what a one-cycle read leaves at a period |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, size, floorplan, spare cells, clocking and power.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/integration.rst`: views, outline and pins, supply, clock, budgets, reset, scan, releases 3.0, 2.0 and 1.1 and errata for the baseband top.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `runs/`: the run table and a record of each run; `views/`: the committed hand-off views.
- `tests/cases`, `tests/b7`, `tests/formal`, `tests/mutants`, `tests/gate_check`, `tests/own_checks`: bench cases and the idle case, the B7 test, formal proofs, mutant tests, the gate check from power-up, planted faults for our own checks.
