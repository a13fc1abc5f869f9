# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 at 120 MHz with four two-port tone banks and one single-port metric
store, and goes to the baseband top as a hard block with its views.

![Routed layout of run 7](runs/run7_final.png)

The picture is run 7's signed layout: the four tone banks in the corners, the
metric store on the west edge, the 153 pins centred on the south edge and the
54 spare-cell clusters (in magenta).

## Targets and results

Every figure is from run 7: one `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder in a fresh clone at commit b150c54. Sign-off is the
machine's `signoff run signoff/rcd.toml`, in full.

| Target | Specification | Run 7 | Source |
|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | bench `test=workload` |
| Bench runs against the model | all pass | 11 of 11, on RTL and both netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% each | 100% and 98.5% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | 86.7% and 85% | sign-off `mutants` |
| clk_core 120 MHz setup, slow corner with OCV | slack >= 0 | +0.163 ns | sign-off `slack`, all modes |
| Hold, slow and fast corners | slack >= 0 | +0.032 ns | sign-off `slack`, all modes |
| Port budgets, tone 3.3 ns and report 4.2 ns | met | met, port registers within 0.25 ns of the mean | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout, port buffers | within limits | met | sign-off `electrical` |
| Clock tree | insertion <= 3.0 ns, register skew <= 0.40 ns (plan) | insertion 1.401 to 1.746 ns at slow, skew 0.345 ns at slow and 0.154 ns at fast | own clock report |
| Outline, fixed at RTL freeze | die at most 3,215,000 um2, 1.3:1, south edge long | die 2039.04 x 1576.26 um (3,214,057 um2) | sign-off `goals` |
| Starting utilization | 46% | 46.0% (49.2% routed) | floorplan check, sign-off `placement` |
| Size | about 62,000 placed cells at LANES 10 (plan, *Size*) | 62,318 placed cells, 52,503 logic cells, 540 spare cells | sign-off `size`, `runs/run7_unit_size.rst` |
| Pins | south edge, stated order, 2 um pitch | all 153 pass | floorplan check |
| Signals on Metal2 to Metal5, no TopMetal2 | yes | yes | floorplan check, sign-off `routing` |
| Static IR drop | within 3% per rail | 0.048% (VDD) and 0.043% (VSS) at 58.5 mW, fed at assumed TopMetal2 crossings | sign-off `power`, `ir` |
| DRC and LVS | clean | clean, the kit's extra rules included | sign-off `drc`, `lvs` |
| Scan | eight balanced chains | 8 x 633, all shift in the final netlist | own scan shift check |
| Hand-off views | committed, equal to a fresh build | 5 of 5 equal; Liberty models within 0.8 ps of the block | sign-off `rebuilt` (release run), `make check-liberty` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `runs/run7_signoff.txt` |

## Release 1.0

Release 1.0 is commit 4b374c9: run 7's flow (b150c54) with the hand-off
views of run 7's layout committed under `views/`. Nothing that the flow reads
differs between the two commits, so the layout of 4b374c9 is run 7's.
`make release` at 4b374c9, on that layout, ended in SIGNOFF PASS with 31
checks passed, the committed views equal to the rebuilt ones and the figures
within 2% of the recorded ones (`runs/run7_release.txt`). The release bars do
not run the kit's extra DRC rules on a block of over 10,000 cells, so those
stand on run 7's whole sign-off run, which ran them.

What goes to the baseband top is in the integration notes: GDS, LEF, netlist,
Liberty at the slow and fast corners, SPEF, the functional SDC and the pin
list. Signed off: function (bench on RTL and both netlists, coverage,
mutants), equivalence, timing in func, shift and capture at every corner,
electrical rules, clocks, power and IR drop, DRC and LVS, and the views.
Open in 1.0, and listed as errata for the top: review B7 (timing word 18182
when every slope term is zero), to be fixed by a functional ECO with the spare
cells; the two-user timing estimate and the 29 of 32 users of the workload,
which are the specified arithmetic; and mutant 15, whose proof is undecided.

To rebuild the release from a clean checkout, with the tools below on the
PATH:

```
git checkout 4b374c9
make signoff      # synthesis to GDS, views, sign-off and our own checks (about two hours on 8 threads)
make release      # sign-off's release bars on the same layout
```

`make` rebuilds every result from committed files. A stage runs again only
when the content of its inputs changes, and the flow repeats exactly at a
fixed thread count (`THREADS`, 8 by default).

## What is closed and what is open

Closed: one `make signoff` from an empty build folder at one commit (run 7,
b150c54) ended in SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable, rebuilt because the views were committed only after this run and record because the run wrote `runs/signoff.csv`), and every own check passed in the same run: the
floorplan check on the routed layout (pins, macros, halos, scan chains,
routing layers, supplies, constraints, and the spare cells' count, mix, ties
and spread), the Liberty model check, the clock report, the cells by unit, a
scan shift through all eight chains of the final netlist, a four-state
start-up run, and the planted-fault self-test, where each own check fails on
its fault. `signoff/pending` is empty. `.ci/run` passed at commit 3e3fb3f in
20 minutes with an empty HOME, on this machine.

The surviving mutants of sign-off's draw (tests/cases, *Surviving mutants*)
are closed except one. Mutants 2, 20, 27, 30, 97 and 101 are proved with SBY
to change no output under any inputs (`tests/formal`, `make formal`, with a
self-test in which each proof is refuted on a bad input). Mutant 95 changes
an output on a seed-0 region, and an own test kills it on the RTL
(`tests/mutants`, `make mutant-tests`). That region cannot join the bench,
because sign-off's mutant simulation (Verilator on the read_slang netlist)
loses the control unit's list of reported codes on it, so the mutants check
would fail with no mutant on. `tests/mutants/verilator_slang` reproduces that
defect of the tool's simulation path.

Open:

- Review B7: the timing word is 18182 when every slope term is zero. The fix
  needs an RTL change after the freeze and is planned as a functional ECO
  after release, built from the spare cells (plan, *Spare cells*). The fix as
  the review describes it needs about 90 gates, more than the clusters near
  the CORDIC hold.
- The timing estimate is poor with two users, and the workload finds 29 of
  32 placed users. Both follow from the specified arithmetic (plan, *Known
  weaknesses*).
- Mutant 15 (the cancel unit's clock gate held open) survives. Its proof has
  a gate model and a self-test that catches the gate held shut, but the
  induction did not finish in 600 s. A bench check would have to look inside
  the design, which sign-off does not allow for a bench.
- Setup slack fell from run 5's +0.246 ns to +0.163 ns. The worst path is now
  the `rpt_ready` input into the report queue; the spare cells moved the
  placement, and the ECO repairs setup only below its 0.05 ns margin
  (`runs/run7_clean.rst`).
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
| `make ci` | model self-check, the mutant proofs and their self-test, the mutant 95 test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with the floorplan check, `signoff run --early` on the placed database |
| `make bench` | the testbench against the model's cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, into `build/rcd`. The last stage is the ECO, which repairs the routed layout against its extracted parasitics and writes `final.odb`, `final.def`, `final.v` and `final.spef`. |
| `make views` | the hand-off views in `build/rcd/views` (GDS, LEF, netlist, Liberty and SPEF at both corners, functional SDC, pin list); `make views-commit` copies the committed ones to `views/` |
| `make signoff` | rebuilds what is out of date to GDS and views, runs `signoff run signoff/rcd.toml` and our own checks (floorplan, pins and spare cells, the Liberty models, clock skew and insertion delay, cells by unit, scan shift through every chain, four-state start-up, the planted faults); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `signoff run --release` on the built layout |
| `make formal`, `make mutant-tests`, `make own-checks` | the mutant proofs, the mutant 95 test, each own check on a planted fault |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, size, floorplan, spare cells and clocking.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/integration.rst`: views, outline and pins, supply, clock, budgets, reset, scan and errata for the baseband top.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `runs/`: the run table and a record of each run; `views/`: the committed hand-off views.
- `tests/cases`, `tests/formal`, `tests/mutants`, `tests/own_checks`: bench cases, mutant proofs, the mutant 95 test, planted faults for our own checks.
