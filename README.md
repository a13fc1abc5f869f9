# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 at 120 MHz with four two-port tone banks and one single-port metric
store.

![Placed layout of run 2](runs/run2_placed.png)

The picture is run 2 after detailed placement (commit 11bf435): the four tone
banks in the corners, the metric store on the west edge, the pins centred on
the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | bench `test=workload`, 11bf435 |
| Bench runs against the model | all pass | 11 of 11 | sign-off `bench`, acfa0f8 |
| Line and branch coverage | 90% each | 100% and 98.5% | sign-off `coverage`, acfa0f8 |
| Mutants caught | 85% all, 70% control | 86.7% and 80% | sign-off `mutants`, acfa0f8 |
| clk_core setup, slow corner | WNS >= 0 | -0.088 ns placed, -0.90 ns at global route | run 2, 11bf435 |
| Hold, slow and fast corners | >= 0 | +0.100 ns after the tree (flow's estimate) | run 2, 11bf435 |
| Starting utilization | 46% | 46.0% (47.2% after placement) | run 2, 11bf435 |
| Outline | 1.3:1, south edge long | 2039.04 x 1576.26 um die | run 2, 11bf435 |
| Pins | south edge, stated order, 2 um pitch | all 153 pass | floorplan check, run 2 |
| Scan | eight balanced chains | 8 x 633, all shift | scan shift check, run 2 netlist |
| Static IR drop | within 3% per rail | not measured yet | |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run on a routed layout yet | |

## What is closed and what is open

Closed: the specification and its review, the bit-exact model, the RTL at full
size, the testbench with its eleven runs, coverage and mutants, the
constraints for func, shift and capture, and the flow through placement and
the clock tree on the designed floorplan.

Open: routing, the GDS and the whole sign-off run. Global route of run 2 left
-0.90 ns on wide additions into the CORDIC and cancel unit (runs, run 2).
The block is not signed off. Items that fail stand in `signoff/pending`.

## Using it

The project needs the machine's tools on the PATH: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with the floorplan check, `signoff run --early` on the placed database |
| `make bench` | the testbench against the model's cases |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow, stage by stage, into `build/rcd` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/rcd.toml` and our own checks (floorplan and pins, clock skew and insertion delay, scan shift through every chain, four-state start-up) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `doc/integration.rst`: views, pins, supply and timing for the baseband top.
- `runs/`: the run table and a record of each run.
