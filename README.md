# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 at 120 MHz with four two-port tone banks and one single-port metric
store.

![Routed layout of run 5](runs/run5_final.png)

The picture is run 5's signed layout (RTL of commit 11bf435, flow of
021a494): the four tone banks in the corners, the metric store on the west
edge, the 153 pins centred on the south edge.

## Targets and results

The figures are from run 5: one `make signoff SIGNOFF_FLAGS=--record` in a
clone at commit 021a494, whose flow stages up to routing were unchanged from
run 4's build in the same clone (run 4 built everything from an empty folder
at d20b0af). Sign-off is the machine's `signoff run signoff/rcd.toml`, in full.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | bench `test=workload` |
| Bench runs against the model | all pass | 11 of 11, on RTL and both netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% each | 100% and 98.5% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | 86.7% and 85% | sign-off `mutants` |
| clk_core 120 MHz setup, slow corner with OCV | slack >= 0 | +0.246 ns | sign-off `slack`, all modes |
| Hold, slow and fast corners | slack >= 0 | +0.031 ns | sign-off `slack`, all modes |
| Port budgets, tone 3.3 ns and report 4.2 ns | met | met, port registers within 0.25 ns of the mean | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout, port buffers | within limits | met | sign-off `electrical` |
| Clock tree | insertion <= 3.0 ns, register skew <= 0.40 ns (plan) | insertion up to 1.746 ns, skew 0.345 ns at slow and 0.154 ns at fast | own clock report |
| Starting utilization | 46% | 46.0% (49.0% routed) | floorplan check, sign-off `placement` |
| Outline | 1.3:1, south edge long | die 2039.04 x 1576.26 um, core 2018.88 x 1553.58 um | fixed at RTL freeze |
| Pins | south edge, stated order, 2 um pitch | all 153 pass | floorplan check |
| Signals on Metal2 to Metal5, no TopMetal2 | yes | yes | floorplan check, sign-off `routing` |
| Static IR drop | within 3% per rail | 0.044% at 57.9 mW, fed at assumed TopMetal2 crossings | sign-off `power`, `ir` |
| DRC and LVS | clean | clean, extra rules included | sign-off `drc`, `lvs` |
| Scan | eight balanced chains | 8 x 633, all shift | own scan shift check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `runs/run5_signoff.txt` |

## What is closed and what is open

The block is signed off. Run 5's whole sign-off run ended in SIGNOFF PASS
(29 checks passed, and frozen, rebuilt, levels, faults and record not
applicable, the last because that run wrote `runs/signoff.csv`), and every own
check passed in the same `make signoff`. Run 4, the first `make signoff` from
an empty build folder, reached GDS and the whole sign-off run and missed hold
by 0.3 ps on one tone bank input, which the ECO stage now repairs
(`runs/run4_clean.rst`, `runs/run5_eco.rst`). The figures above hold for
commit 021a494 and for later commits that leave the RTL, the constraints and
the flow unchanged.

`make ci`, which `.ci/run` runs, passed at commit dece502 in 14 minutes with
an empty HOME. RTL freeze is declared at commit 11bf435 (the plan, section
*Floorplan*), and the flow uses the outline above.

Our own checks stand beside sign-off: the floorplan check (pins, macros,
halos, scan chains, routing layers, supplies, constraints) on the final
layout, the clock report, a scan shift through all eight chains of the final
netlist and a four-state start-up run. `make own-checks` plants one fault
for each of them and requires it to fail (`tests/own_checks`).

Open items:

- The timing word is 18182 when every slope term is zero (review B7). The fix
  needs an RTL change after the freeze and has not been made.
- The timing estimate is poor with two users, and the workload finds 29 of
  32 placed users. Both follow from the specified arithmetic (plan, *Known
  weaknesses*).
- Seven mutants of sign-off's draw survive. Each has a written argument that
  it cannot change an output (bench cases, *Surviving mutants*), but none is
  a formal proof.
- Ingest takes one beat behind a region start that waits for a slot. The
  interface specification now says so (review B9), but no bench check covers
  it.
- The locked limits plan 64,000 cells against the requirements' estimate of
  about 32,000. The design places 61,673 cells and no check fails on it. The
  row stands in `signoff/pending`.

## Using it

The project needs the machine's tools on the PATH: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with the floorplan check, `signoff run --early` on the placed database (about 20 minutes) |
| `make bench` | the testbench against the model's cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `views` | the flow, stage by stage, into `build/rcd`, and the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, pin list). The last stage is the ECO, which repairs the routed layout against its extracted parasitics and writes `final.odb`, `final.def`, `final.v` and `final.spef`. A stage runs again when the content of its inputs changes. |
| `make signoff` | rebuilds what is out of date to GDS, runs `signoff run signoff/rcd.toml` and our own checks (floorplan and pins, clock skew and insertion delay, scan shift through every chain, four-state start-up, the planted faults); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | each own check on a copy of the build with one fault planted, where it must fail |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `doc/integration.rst`: views, pins, supply and timing for the baseband top.
- `runs/`: the run table and a record of each run.
