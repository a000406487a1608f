# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Placed design by unit with the SRAMs outlined and the core_clk trunk, H-tree and split taps, run 18](runs/run18_units.png)

Run 18, one `make signoff` from a clean clone (commit 15837fd to the finishing stage, 7645423 for the ECO and views, 40b7a1c for sign-off), lays out the RTL with the ordering repairs (requests, shadow reads and read-back served in order across resets) and routes with V1 keep-outs around every cell's own vias. Sign-off finds no DRC marker, passes every timing, clock and crossing group, and gives `SIGNOFF FAIL` on two misses, listed in `signoff/pending`: the die area (41,397 um2 against 40,000), because the floorplan sized the outline from the larger repaired netlist (held at its RTL-freeze size since 8e29352, placed but not yet routed), and the VDD drop (3.19% against 3%) on that larger die (runs/run18_signoff.rst). Every project check passes.

No release is signed off. Release 1.2 (run 16's database and views, commit eae6302) passes `signoff run --release` (runs/run16_release.rst), but its `make check-clock` misses the `core_clk` insertion and skew limits at SS (395.9 and 93.5 ps), so it is not signed off either; its views remain the hand-off set. Release 1.1 was run 15's database (runs/run15_release.rst) and Release 1.0 run 12's (runs/run12_release.rst). Open items are listed under Status.

## Targets and results

Figures are from run 18 (runs/run18_signoff.rst): sign-off and the project's own checks on the database that `make signoff` built in a clean clone. The picture above is from the same run.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 18, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 18, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | registers +9.8 / +220.2 / +311.8 ps; outputs +0.4 / +15.2 / +22.9 ps | run 18, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | registers +30.4 / +20.3 / +13.0 ps; lane outputs +3.4 / +16.2 / +23.8 ps | run 18, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | +11.1 / +18.7 / +13.0 ps | run 18, sign-off |
| lane window within a lane, SS and FF | 40 ps | 33.5 ps at most (lane 7, SS) | run 18, `make check-lanes` |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 490.7 to 531.7 ps at SS, 504.0 to 519.9 ps at FF | run 18, `make check-lanes` |
| timing model against the lane table | 2 ps | 1.2 ps at most | run 18, `make check-views` |
| scan shift through every chain | 18 chains | pass, 18,781 flops, 3,875 shift cycles | run 18, `make check-scan` |
| core_clk insertion delay | 350 ps | 322.0 ps at SS, 242.6 ps at FF | run 18, `make check-clock` |
| core_clk skew | 80 ps | 45.8 ps at SS, 40.4 ps at FF | run 18, `make check-clock` |
| clock-pin slew at TT | 60 ps | 55.6 ps at most, 0 of 18,781 pins over | run 18, sign-off |
| port registers from their clock's mean | 50 ps | 19.3 ps core_clk, 13.3 ps fab_clk at SS | run 18, sign-off |
| slew, SS | 320 ps | 297.6 ps at most, 0 pins over | run 18, sign-off |
| SLVT share of instances | 28% at most | 10.5% of 112,826 | run 18, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 18, sign-off |
| DRC and LVS | no error beyond a stock block's | no marker beyond a stock block's; LVS pass | run 18, sign-off |
| static IR drop per rail | 3% | 3.19% VDD (missed, listed), 2.54% VSS, fed at the bumps | run 18, sign-off (estimate: typical SRAM views) |
| power, workload | | 95.2 mW at TT | run 18, sign-off (estimate) |
| starting utilization | 53% | 53.7% over the core less the keep-out | run 18, `make check-utilization` |
| outline | about 1.3:1, long side south | 231.61 x 178.74 um die (1.30:1) | run 18 |
| die area | 40,000 um2 at most | 41,397 um2 (missed, listed) | run 18, sign-off goals |
| size | about 50,000 instances | 97,573 synthesized, 112,814 placed (`LUT_DEPTH` 8) | run 18 |
| CI time | 20 minutes | 13 minutes (806 s) | `bash .ci/run` from a clean clone of 8e29352, empty HOME |

## Per-lane skew, Release 1.2 (run 16)

Extracted data-to-clock figures of the eight lanes at SS and FF (late analysis without derates, both transitions of the 17 data and valid pins): the spread within a lane against 40 ps, and the rising edge of `tx_fclk[i]` after the lane's last and first pins against 500 ± 60 ps.
The table is copied from doc/integration.rst, where scripts/integration_tables.py wrote it from run 16's lane arrivals (`make check-lanes`, then `make integration-tables RUN_NAME="run 16"`). The integration notes and the serializer constraints stay with the views of run 16; run 18's lane figures are in the targets above.
Every lane is within budget here; the least margins are +19.9 ps at SS and +32.1 ps at FF. Sign-off's output checks, which add the 5% derates and the clock uncertainty, pass at every corner (lane 4's output hold +1.8 ps at SS is the least).

| lane | corner | spread (ps) | margin to 40 ps | edge after last pin (ps) | edge after first pin (ps) | margin to 440 and 560 ps |
|---|---|---|---|---|---|---|
| 0 | SS | 20.1 | +19.9 | 508.3 | 528.4 | +31.6 |
| 1 | SS | 16.3 | +23.7 | 509.9 | 526.2 | +33.8 |
| 2 | SS | 15.4 | +24.6 | 509.2 | 524.6 | +35.4 |
| 3 | SS | 19.4 | +20.6 | 500.9 | 520.4 | +39.6 |
| 4 | SS | 17.9 | +22.1 | 514.4 | 532.4 | +27.6 |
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

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught by the design's own bench at 059d894), the constraints of both modes, every flow stage from synthesis through the ECO to the hand-off views, the integration notes (doc/integration.rst, tables from run 16), and the project's own check scripts.
The `core_clk` tree meets its insertion and skew limits (runs 17 and 18): every cell in SLVT, ICGx8DC gate copies and taps of at most eight copies (runs/run17_clock_tree.rst).
The detailed router keeps 5 nm more than the LEF's V1 spacing around every cell's own V1s (flow/scripts/cut_keepout.tcl), for the deck's 23 nm corner rule (V1.S.2) that run 17's one DRC marker broke; run 18's sign-off found none.
The ECO has four rounds (flow/scripts/eco.tcl): the functional round; a settling round that repairs again on the functional round's own extraction, since the repairs time the nets they add without wire (runs/run13_eco_settle.rst); the shift round; and a trimming round that repairs functional setup by sizes and threshold flavours only, with every hold buffer held. Slew is fixed first by sizing up the drivers of nets over 288 ps, which keeps the extraction valid. A round that changes no cell, placement or connection keeps its database without a route.
The shift round puts its hold buffers on the branches that need them (flow/scripts/eco_branches.tcl), and each round reads the extraction before its constraints, so that the ports are timed from a register chosen on the extracted tree.

Open, each with its figure in `signoff/pending` or below:

- Die area 41,397 um2 against 40,000 (run 18): run 18's floorplan sized the core from the netlist at 53%, and the repaired RTL added 5.3% of cell area. Since aefe4a8 the floorplan holds the RTL-freeze outline (227.34 x 175.5 um die), where the same netlist fills 55.0% of the core at floorplan and 55.7% of the core less the keep-out at placement, within both checks' tolerances; it has been placed, not routed.
- Static drop on VDD 3.19% against 3% (run 18), at the north ingest register file, with the bump feed points written for the smaller die (run 17: 2.61%).
- In shift mode the flow reads the inputs' hold 3.3 to 3.4 ps below sign-off at SS (run 17, runs/run17_signoff.rst, not measured again in run 18): a session with both corners holds one reference register for the port constraints, sign-off one for each corner. Between registers the two agree within 0.1 ps.
- Each ECO round that changes anything still routes about 4,200 unchanged nets whose wires end on a routing-cell line over a pin (run 18: 6,062 in the functional round). The cause is the grid's origin against the tracks; the global router's grid origin option does not move the database's grid that the detailed router reads (runs/run17_signoff.rst).

Two mutants of the current draw survive the bench (sign-off mutants at 059d894): a lane gate's test enable, which changes nothing at the ports once a reset has acted, and the first stage of one upstream reset synchronizer, which the clear handshake hides (runs/run11_mutants.rst).
The replay from the window row being filled is reached only at a table depth above 8, so `make bench-depth` runs it at 32 outside sign-off, whose runs keep the design's depth.
The size is about twice the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
`make signoff` takes about three and a half hours at 8 and 12 threads (run 18): placement done within 5 minutes, clock trees 15 minutes, routing 51 minutes, the ECO's four rounds 82 minutes, views 13 minutes, sign-off 33 minutes and the own checks about 15 minutes.

## RTL freeze

The RTL is frozen at commit a62f3a3.
Since then, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names it.
Commit 15837fd changed it for cases O1 to O4 and S6 of the design review, each with a bench test that fails without the change.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off.
It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with slang, Verilator, Icarus Verilog, KLayout, Python 3, pytest for the distribution's Python (Debian package python3-pytest, which `.ci/run` installs where it is missing), and rumur (Debian package) for `make model`.

## Use

The test command is `bash .ci/run`. It runs `make ci`: sign-off's function checks (lock, design, bench, mutants, coverage), the bench's depth-32 run, the reference model's tests, the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make bench` | the bench on the RTL through sign-off |
| `make bench-depth` | the bench's window-row replay run at a table depth of 32, outside sign-off |
| `make test-model` | the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | the project's own checks (clock tree, lane skew, SLVT share, utilization, four-state simulation, scan shift, timing model against the lane table) |
| `make integration-tables` | the generated tables of the integration notes and the serializer constraints, from the views (`RUN_NAME="run N"`) |
| `make picture` | the unit map of the placed design with the `core_clk` trunk (runs/run18_units.png) |
| `make views` | clock trees, routing, GDS, ECO and the hand-off views under `build/flow` and `build/views` |
| `make signoff` | everything from a clean checkout, then sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan database |

The documents are in `doc/`: the specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
