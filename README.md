# Pokeweed-RCD

Pokeweed-RCD is the 802.16e CDMA ranging and bandwidth-request code detector of
our WiMAX base-station baseband, one per sector with two receive antennas. It
takes the demapper's tone stream, sweeps all 256 ranging codes over a
two-symbol region with ten code lanes, picks and cancels up to four users, and
reports each user's code, timing and energy to the MAC. It is hardened flat on
IHP SG13G2 at 120 MHz with four two-port tone banks and one single-port metric
store.

![Routed layout of run 3](runs/run3_final.png)

The picture is run 3 after routing and fill (RTL of commit 11bf435, flow of
b37c97c): the four tone banks in the corners, the metric store on the west
edge, the 153 pins centred on the south edge.

## Targets and results

Sign-off figures are from the whole `signoff run signoff/rcd.toml` on run 3's
final layout (flow of b37c97c), unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Four-user region | within 24,000 cycles | 18,033 cycles | bench `test=workload` |
| Bench runs against the model | all pass | 11 of 11, on RTL and both netlists | sign-off `bench`, `gatesim` |
| Line and branch coverage | 90% each | 100% and 98.5% | sign-off `coverage` |
| Mutants caught | 85% all, 70% control | 86.7% and 80% | sign-off `mutants` |
| clk_core 120 MHz setup, slow corner with OCV | slack >= 0 | +0.190 ns | sign-off `slack`, all modes |
| Hold, slow and fast corners | slack >= 0 | -0.034 ns, one path: `rst_n` in capture mode (+0.030 after the ECO) | sign-off `slack` |
| Port budgets, tone 3.3 ns and report 4.2 ns | met | met, port registers within 0.33 ns of the mean | sign-off `sdc`, `clocks` |
| Slew, capacitance, fanout | within limits | one SRAM output at 76.3 fF of 64, and no buffers on 74 ports | sign-off `electrical` |
| Starting utilization | 46% | 46.0% (48.9% routed) | floorplan check, sign-off `placement` |
| Outline | 1.3:1, south edge long | die 2039.04 x 1576.26 um, core 2018.88 x 1553.58 um | fixed at RTL freeze |
| Pins | south edge, stated order, 2 um pitch | all 153 pass | floorplan check |
| Signals on Metal2 to Metal5, no TopMetal2 | yes | yes | floorplan check, sign-off `routing` |
| Static IR drop | within 3% per rail | 0.044% at 57.9 mW, fed at assumed TopMetal2 crossings | sign-off `power`, `ir` (run of its own) |
| DRC and LVS | clean | clean, extra rules included | sign-off `drc`, `lvs` |
| Scan | eight balanced chains | 8 x 633, all shift | own scan shift check |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: `slack`, `electrical`, `record` | see below |

## What is closed and what is open

`make ci`, which `.ci/run` runs, passed at commit 0955037 in 17 minutes with an
empty HOME. The block is not signed off. RTL freeze is declared at commit 11bf435 (the
plan, section *Floorplan*), and the flow uses the outline above. The whole
sign-off run on run 3's layout passed 26 checks, among them drc, lvs, equiv,
rtl, gatesim, crossings, clocks, routing, antenna, power and ir. It failed:

- `slack`: capture-mode hold from `rst_n` into the synchronizer, -0.034 ns at
  the fast corner. The flow's SDC is the functional one, which leaves this path
  unrepaired.
- `electrical`: `u_bank_2.u_sram.u_macro/B_DOUT[6]` drives 76.3 fF against the
  macro's 64 fF, and 74 ports reach logic without a buffer.
- `record`: `runs/signoff.csv` has no row yet, because no layout has passed.
- `structure` failed on the reserved report bits and ignored beat bits, which
  `signoff/rcd.toml` now allows. A rerun of that check passes.

The ECO stage (`make eco`) adds the port buffers and a delay cell on `rst_n`,
and repairs hold. Sign-off's timing, layout and structure checks on its layout
pass but for the SRAM output load, with setup at +0.005 ns. Its drc, lvs and
function checks have not run. Each open item stands in `signoff/pending` with
its figure, and `runs/run3_routed.rst` has the details.

Open from the reviews and tests (plan, *Known weaknesses*, and the review
table): the timing word is 18182 when every slope term is zero, the timing
estimate is poor with two users, and one mutant survives because the bench
does not check when `tone_ready` may be low.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, `eco`, `views` | the flow, stage by stage, into `build/rcd`, and the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, pin list) |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/rcd.toml` and our own checks (floorplan and pins, clock skew and insertion delay, scan shift through every chain, four-state start-up) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

`build/` is made by the flow and never committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, beats, packets, framing, reports, flow control and reset.
- `doc/design_review.rst`: the review of the plan and its fixes.
- `doc/integration.rst`: views, pins, supply and timing for the baseband top.
- `runs/`: the run table and a record of each run.
