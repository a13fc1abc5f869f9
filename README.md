# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 at 120 MHz with four two-port tone banks and one single-port metric
store, and goes to the baseband top as a hard block with its views.

![Routed layout of release 1.1 from run 9](runs/run9_final.png)

The picture is release 1.1's signed layout from run 9: the four tone banks in
the corners, the metric store on the west edge, the 153 pins centred on the
south edge and the 54 spare-cell clusters (magenta). The wires of the B7 patch
are cyan, and the 37 spare gates that it wires are white.

## Targets and results

Every figure is from run 9: one `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder in a fresh clone at commit 71b13a1. It builds release
1.0's layout from committed files, applies release 1.1's metal-only ECO to it,
and signs off 1.1. Sign-off is the machine's `signoff run signoff/rcd.toml`,
in full.

| Target | Specification | Run 9 (release 1.1) | Source |
|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | bench `test=workload` |
| Bench runs against the model | all pass | 12 of 12, on RTL and both netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% each | 100% and 98.3% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | 86.7% and 85%; mutants 95 and 15 also killed by our own test | sign-off `mutants` |
| clk_core 120 MHz setup, slow corner with OCV | slack >= 0 | +0.163 ns | sign-off `slack`, all modes |
| Hold, slow and fast corners | slack >= 0 | +0.032 ns | sign-off `slack`, all modes |
| Port budgets, tone 3.3 ns and report 4.2 ns | met | met, port registers within 0.25 ns of the mean | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout, port buffers | within limits | met | sign-off `electrical` |
| Clock tree | insertion <= 3.0 ns, register skew <= 0.40 ns (plan) | insertion 1.401 to 1.746 ns at slow, skew 0.345 ns at slow and 0.154 ns at fast (unchanged from 1.0) | own clock report |
| Outline, fixed at RTL freeze | die at most 3,215,000 um2, 1.3:1, south edge long | die 2039.04 x 1576.26 um (3,214,057 um2) | sign-off `goals` |
| Starting utilization | 46% | 46.0% (49.2% routed) | floorplan check, sign-off `placement` |
| Size | about 62,000 placed cells at LANES 10 (plan, *Size*) | 62,318 placed cells, 52,636 logic cells in the new RTL's synthesis, 540 spare cells (37 wired by the B7 patch) | sign-off `size`, `runs/run9_unit_size.rst` |
| Pins | south edge, stated order, 2 um pitch | all 153 pass | floorplan check |
| Signals on Metal2 to Metal5, no TopMetal2 | yes | yes | floorplan check, sign-off `routing` |
| Static IR drop | within 3% per rail | 0.048% (VDD) and 0.043% (VSS) at 58.6 mW, fed at assumed TopMetal2 crossings | sign-off `power`, `ir` |
| DRC and LVS | clean | clean, the kit's extra rules included | sign-off `drc`, `lvs` |
| Scan | eight balanced chains | 8 x 633, all shift in the final netlist | own scan shift check |
| Metal-only change of 1.0 | no cell added, removed, resized or moved; base masks unchanged | 0 cells added, removed, resized or moved; 101 nets routed again (90 touched, 11 moved by the router); 14 layers below Metal1 and from TopVia1 up identical to 1.0's GDS | sign-off `frozen`, own GDS base-layer compare |
| Hand-off views | committed, equal to a fresh build | 5 of 5 equal; LEF, pin list and SDC unchanged from 1.0 | sign-off `rebuilt`, `make check-liberty` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | `runs/run9_signoff.txt` |

## Release 1.1

Release 1.1 is commit ac03d93: run 9's flow (71b13a1) with nothing
that the flow reads changed. `make release` at that commit, on run 9's
layout, ended in SIGNOFF PASS with 32 checks passed, the committed views equal to the rebuilt ones and the figures within 2% of the recorded ones. The release bars do not run the kit's extra DRC rules on a block of over 10,000 cells, so those stand on run 9's whole sign-off run, which ran them (`runs/run9_release.txt`).

What changed: review B7. A reported code whose slope sums add up to zero
(V = 0) now gets timing word 0, where 1.0 gave 18182 (about -284 samples).
The RTL change is one line in `rcd_cordic` that clears the word when x is zero
after vectoring, which happens exactly when V is zero (plan, *Timing word*; an
SBY proof against 1.0's unit in `tests/formal`). In the layout it is a
metal-only ECO on 1.0's routed database: 37 of 1.0's spare gates form a
six-level OR of x's 36 bits and gate the report's timing enable, three
existing pins move to the new enable, and the touched nets are routed again on
Metal1 to Metal5 (plan, *Spare cells*; `flow/eco_b7.tcl`, which applies the
generated `flow/eco_b7_patch.tcl`). No spare flop is used. The bench case
`zero_slope` fails on 1.0's RTL with 18182 against 0 (`tests/b7`) and passes
on 1.1's RTL and both of its netlists. The RTL also gains an assertion beside
the cancel unit's clock gate, which adds no logic (see mutant 15 below).

What the top takes again: the GDS, the netlist, both SPEF files and both
Liberty models. The LEF abstract, the pin list and the functional SDC are the
same files as in 1.0, and the models moved by at most 7.6 ps (integration
notes, *Release 1.1*).

What is unchanged: every cell and its place, the fill, the clock tree, the
pins, the outline, the supply grid and every layer below Metal1 and from
TopVia1 up. Sign-off's `frozen` check against 1.0's final database and our
own GDS compare against 1.0's GDS show it, so 1.0's base masks serve 1.1.

A clean checkout of main builds both layouts: `build/rcd` is 1.0's, from
`rtl/` with 1.0's copies of the two changed files in `rtl_1.0/` (checked
against 1.0's checksums, and byte-identical to run 7's stages), and
`build/rcd_1.1` is 1.1's, with the new RTL's synthesis for equivalence.

```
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

Closed: one `make signoff` from an empty build folder at one commit (run 9,
71b13a1) ended in SIGNOFF PASS, 31 passed, with `frozen` passing against 1.0's final
database, and every own check passed in the same run: the floorplan check on
the routed layout (pins, macros, halos, scan chains, routing layers, supplies,
constraints, and the spare cells' count, mix, ties, spread and the patch's
wiring), the GDS base-layer compare against 1.0, the Liberty model check, the
clock report, the cells by unit, a scan shift through all eight chains of the
final netlist, a four-state start-up run, the mutant tests with the seed-0
case on 1.1's final netlist, and the planted-fault self-test, where each own
check fails on its fault. `signoff/pending` is empty. `.ci/run` passed at commit db57076 in 18 minutes with an empty HOME, on this machine; it runs the bench with `zero_slope` and the B7 test. The commits after it change records and documents only.

Review B7 is fixed in release 1.1 (above). The surviving mutants of sign-off's
draw are closed: the draw of 1.1's RTL numbers them 3, 15, 20, 27, 95, 97 and
101. Five of them are proved with SBY to change no output under any inputs
(`tests/formal`, `make formal`, named there by 1.0's draw as 2, 20, 27, 97
and 101, with a self-test in which each proof is refuted on a bad input;
mutant 30 of 1.0's draw is proved too and is not in this draw).
Mutant 95 changes an output on a seed-0 region, and mutant 15 (the cancel
unit's clock gate held open) is caught by the new assertion beside that gate;
an own test kills both on the RTL (`tests/mutants`, `make mutant-tests`). The
same test runs the seed-0 region on 1.1's final netlist, where user 1 (V = 0)
reports timing word 0. Neither mutant can be killed inside sign-off's mutant
simulation: it runs Verilator on the netlist that Yosys's read_slang writes,
which loses the control unit's list of reported codes on the seed-0 region
(`tests/mutants/verilator_slang` reproduces it) and keeps no assertion.

Open:

- The timing estimate is poor with two users, and the workload finds 29 of
  32 placed users. Both follow from the specified arithmetic (plan, *Known
  weaknesses*).
- Mutant 15 has no proof: k-induction did not finish in 600 s and abc pdr
  proved 30 of its 49 properties in 1,260 s. It is killed only by our own
  test through the assertion.
- Setup slack is +0.163 ns, as in 1.0, against run 5's +0.246 ns. The worst path is the `rpt_ready` input into the report queue, whose ready fans out to every entry. A circular queue with a read pointer, or a registered ready with a skid buffer, would cut it in a later RTL revision (`runs/run9_release_1_1.rst`); this ECO leaves it as it is.
- The ECO's router moved 11 nets that the patch does not touch, to clear
  conflicts with the new wires, on Metal1 to Metal5 only. Holding them (as
  special nets in a scratch routing session) was not tried.
- The Liberty models leave out the shift and capture modes and the `rst_n`
  bound, which the top takes from the SDC and the netlist views (integration
  notes, *Timing models*).
- The stricter copy of the kit's antenna deck (for the top's GDS) was not run.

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
| `make gate-report` | each clock gate's registers, enable setup slack at the slow corner and subtree arrivals against the register mean, and the gated registers' hold in scan shift, on the final layout |
| `make power-units` | power by unit from the sign-off run's power table, in `build/rcd/reports/power_units.rst` |
| `make idle-power` | `signoff run signoff/rcd_idle.toml --only power`, then the mean power of a frame with one region (`WORKLOAD_REGIONS` is the number of regions in the workload case) in `build/rcd/reports/frame_power.rst` and the idle power by unit in `build/rcd/reports/idle_units.rst` |
| `make release` | `signoff run --release` on the built layout |
| `make formal`, `make mutant-tests`, `make b7-test`, `make own-checks`, `make gds-compare` | the formal proofs, the mutant tests (survivor 93 and every clock gate held open), the B7 case on 1.0's CORDIC, each own check on a planted fault, and the base layers of the final GDS against the metal ECO's |
| `make gate-check` | the clock gate check from power-up in a four-state simulation, quiet there, and firing once its guard against unknown enables is taken out |
| `make report-proof` | SBY proof that the report queue equals release 1.1's at the ports while `rpt_valid` is high (about ten minutes, outside CI), and its self-test |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, size, floorplan, spare cells, clocking and power.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/integration.rst`: views, outline and pins, supply, clock, budgets, reset, scan, releases 2.0 and 1.1 and errata for the baseband top.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `runs/`: the run table and a record of each run; `views/`: the committed hand-off views.
- `tests/cases`, `tests/b7`, `tests/formal`, `tests/mutants`, `tests/gate_check`, `tests/own_checks`: bench cases and the idle case, the B7 test, formal proofs, mutant tests, the gate check from power-up, planted faults for our own checks.
