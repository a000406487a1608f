# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Placed design by unit with the SRAMs outlined and the core_clk trunk and H-tree, run 12](runs/run12_units.png)

The design is not signed off. Run 15, run 14's `make signoff` database from a clean checkout with the ECO's trimming round run on it outside `make`, gave `SIGNOFF FAIL` with 26 groups passing and one miss: setup at SS by 0.28 ps on one endpoint, an input path of `fab_clk` (listed in `signoff/pending`). The project's clock check misses its insertion and skew targets at SS.

**Release 1.1** is run 15's database and its views (run 14's clean `make signoff` build with the trimming round run outside `make` at commit 00ec110, views with `RUN_NAME="run 15"`; documents and integration tables at commit 1b784a0), released not signed off: `signoff run --release` on it gives `SIGNOFF FAIL` with 27 groups passing and slack failing on the one endpoint above (runs/run15_release.rst). Release 1.0 was run 12's database (runs/run12_release.rst), with electrical, slack, clocks and drc failing. Closed and open items are listed under Status.

## Targets and results

Figures are from run 15 (runs/run15_signoff.rst): run 14's database, built by `make signoff` from a clean clone (commit 9c46208 to the finishing stage, 58988d4 from the ECO on), after the ECO's trimming round run outside ``make`` at commit 00ec110; sign-off, and the project's own checks on the same database.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 15, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 15, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | registers -0.28 / +167.1 / +255.0 ps (missed at SS on one endpoint, from `s_axis_tdest[0]`); outputs +11.0 / +22.8 / +28.3 ps | run 15, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | registers +32.5 / +19.5 / +10.2 ps; lane outputs +1.8 / +14.4 / +22.3 ps | run 15, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | +10.4 / +9.2 / +9.6 ps | run 15, sign-off |
| lane window within a lane, SS and FF | 40 ps | 20.1 ps at most (lane 0, SS) | run 15, `make check-lanes` |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 501.1 to 532.4 ps at SS, 508.0 to 521.0 ps at FF | run 15, `make check-lanes` |
| timing model against the lane table | 2 ps | 1.3 ps at most | run 15, `make check-views` |
| scan shift through every chain | 18 chains | pass, 17,765 flops, 2,898 shift cycles | run 15, `make check-scan` |
| core_clk insertion delay | 350 ps | 396.4 ps at SS (missed), 267.7 ps at FF | run 15, `make check-clock` |
| core_clk skew | 80 ps | 94.0 ps at SS (missed), 66.5 ps at FF | run 15, `make check-clock` |
| clock-pin slew at TT | 60 ps | 40.2 ps at most, 0 of 17,765 pins over | run 15, sign-off |
| port registers from their clock's mean | 50 ps | 38.8 ps core_clk, 18.7 ps fab_clk at SS | run 15, sign-off |
| slew, SS | 320 ps | 286.6 ps at most, 0 pins over | run 15, sign-off |
| SLVT share of instances | 28% at most | 9.3% of 103,952 | run 15, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 15, sign-off |
| DRC and LVS | no error beyond a stock block's | 0 markers; LVS pass | run 15, sign-off |
| static IR drop per rail | 3% | 2.76% VDD, 2.39% VSS, fed at the bumps | run 15, sign-off (estimate: typical SRAM views) |
| power, workload | | 92.9 mW at TT | run 15, sign-off (estimate) |
| starting utilization | 53% | 53.6% over the core less the keep-out | run 15, `make check-utilization` |
| outline | about 1.3:1, long side south | 227.34 x 175.5 um die (1.30:1) | run 15 |
| die area | 40,000 um2 at most | 39,898 um2 | run 15, sign-off goals |
| size | about 50,000 instances | 91,572 synthesized, 103,940 placed (`LUT_DEPTH` 8) | run 15 |
| CI time | 20 minutes | 13 minutes (800 s) | `bash .ci/run` from a clean clone of 1b784a0, empty HOME |

## Per-lane skew, run 15

Extracted data-to-clock figures of the eight lanes at SS and FF (late analysis without derates, both transitions of the 17 data and valid pins): the spread within a lane against 40 ps, and the rising edge of `tx_fclk[i]` after the lane's last and first pins against 500 ± 60 ps.
The table is copied from doc/integration.rst, where scripts/integration_tables.py wrote it from run 15's lane arrivals (`make check-lanes`, then `make integration-tables RUN_NAME="run 15"`).
Every lane is within budget here; the least margins are +19.9 ps at SS and +32.1 ps at FF. Sign-off's output checks, which add the 5% derates and the clock uncertainty, pass at every corner (lane 4's output hold +1.8 ps at SS is the least).

| lane | corner | spread (ps) | margin to 40 ps | edge after last pin (ps) | edge after first pin (ps) | margin to 440 and 560 ps |
|---|---|---|---|---|---|---|
| 0 | SS | 20.1 | +19.9 | 508.3 | 528.4 | +31.6 |
| 1 | SS | 16.5 | +23.5 | 509.7 | 526.2 | +33.8 |
| 2 | SS | 15.4 | +24.6 | 509.2 | 524.6 | +35.4 |
| 3 | SS | 19.3 | +20.7 | 501.1 | 520.4 | +39.6 |
| 4 | SS | 18.0 | +22.0 | 514.4 | 532.4 | +27.6 |
| 5 | SS | 14.9 | +25.1 | 506.7 | 521.6 | +38.4 |
| 6 | SS | 19.6 | +20.4 | 502.4 | 522.0 | +38.0 |
| 7 | SS | 16.7 | +23.3 | 507.9 | 524.7 | +35.3 |
| 0 | FF | 7.6 | +32.4 | 510.5 | 518.1 | +41.9 |
| 1 | FF | 7.5 | +32.5 | 509.9 | 517.4 | +42.6 |
| 2 | FF | 6.6 | +33.4 | 510.3 | 516.9 | +43.1 |
| 3 | FF | 7.0 | +33.0 | 508.0 | 515.0 | +45.0 |
| 4 | FF | 6.7 | +33.3 | 514.2 | 521.0 | +39.0 |
| 5 | FF | 6.1 | +33.9 | 509.3 | 515.4 | +44.6 |
| 6 | FF | 6.4 | +33.6 | 509.5 | 515.9 | +44.1 |
| 7 | FF | 7.9 | +32.1 | 508.5 | 516.4 | +43.6 |

## Status

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; 28 of 30 and 18 of 20 mutants caught by the design's own bench, 19 of 20 with the test-mode run), the constraints of both modes, every flow stage from synthesis through the ECO to the hand-off views, the integration notes (doc/integration.rst, tables from run 15), and the project's own check scripts.
Since run 12: lane 4's output hold, the shift-mode hold of the upstream data inputs, the clock-pin slew of the stock `fab_clk` leaves, the slew limit and the V0.M1.AUX.3 marker all pass in sign-off (runs 14 and 15).
The ECO now has four rounds (flow/scripts/eco.tcl): the functional round; a settling round that repairs again on the functional round's own extraction, since the repairs time the nets they add without wire (runs/run13_eco_settle.rst); the shift round; and a trimming round that repairs functional setup by sizes and threshold flavours only, with the shift round's hold buffers held. Slew is fixed first by sizing up the drivers of nets over 288 ps, which keeps the extraction valid.

Open, each with its figure in `signoff/pending` or below:

- Setup at SS misses by 0.28 ps on one endpoint, s_axis_tdest[0] to u_ingest_rx.s_axis_tready (run 15). The shift round, which times the shift mode only, puts the hold buffers that the s_axis inputs need in shift mode between each port and its port buffer (seven on s_axis_tdest[0], about 200 ps), where the functional branches pass them too; run 14 missed there by 15.6 ps, and the trimming round's sizes took it to -0.28 ps (runs/run14_signoff.rst, runs/run15_signoff.rst). The fix that follows, hold buffers on the branches that need them, has not been written.
- Run 15 is not one clean `make signoff`: it is run 14's database (a clean `make signoff` at 58988d4 from the ECO on) with the trimming round run outside `make` at 00ec110, which also makes the settling and shift rounds size registers. `make signoff` at this commit has not been run.
- The `core_clk` tree misses its insertion delay at SS (396.4 ps against 350) and its skew at SS (94.0 ps against 80); both pass at FF. Three structures were built and measured (runs/run11_clock_tree.rst); a variant with gate copies of at most three leaves instead of six kept the mean (392.8 against 389.1 ps at SS on run 11's placement, placement parasitics) and put the latest sink later (421.8 against 414.4 ps; runs/run12_signoff.rst). What limits it is about 30 ps a level over 320 um of wire from the pin to the taps.
- Every ECO round routes again about 4,200 unchanged nets whose wires end on a routing-cell line over a pin (runs/run12_eco_route.rst), also when the round changed nothing; that is most of each round's 25 minutes.

Three mutants survive the bench (runs/run11_mutants.rst): a lane gate's test enable, which changes nothing at the ports once a reset has acted; the first stage of one upstream reset synchronizer, which the clear handshake hides; and a replay row limit that the table depth of 8 cannot reach.
The size is about twice the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
`make signoff` takes about four hours: placement done within 5 minutes, detailed routing 40 minutes, the ECO's functional, settling and shift rounds about 90 minutes (run 14), and the trimming round about 26 minutes more (run 15).

## RTL freeze

The RTL is frozen at commit a62f3a3.
Since then, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off.
It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package) for `make model`.

## Use

The test command is `bash .ci/run`. It runs `make ci`: sign-off's function checks (lock, design, bench, mutants), the reference model's tests, the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make test-model` | the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the project's own checks (clock tree, lane skew, SLVT share, utilization, four-state simulation, scan shift, timing model against the lane table) |
| `make integration-tables` | the generated tables of the integration notes and the serializer constraints, from the views (`RUN_NAME="run N"`) |
| `make picture` | the unit map of the placed design with the `core_clk` trunk (runs/run12_units.png) |
| `make views` | clock trees, routing, GDS, ECO and the hand-off views under `build/flow` and `build/views` |
| `make signoff` | everything from a clean checkout, then sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan database |

The documents are in `doc/`: the specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
