# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Placed design by unit with the SRAMs outlined and the core_clk trunk and H-tree, run 12](runs/run12_units.png)

The design is not signed off. Run 12, `make signoff` from a clean checkout, ran every stage through the ECO and the hand-off views; sign-off gave `SIGNOFF FAIL` with 22 groups passing and five misses of a few picoseconds or pins, and the project's clock check misses its insertion and skew targets at SS.

**Release 1.0** is run 12's database and its views (`make views`; build at commit 84ada46, documents and integration tables at commit e5f234f), released not signed off: `signoff run --release` on it gives `SIGNOFF FAIL` with 24 groups passing and electrical, slack, clocks and drc failing (runs/run12_release.rst). Closed and open items are listed under Status.

## Targets and results

Figures are from run 12 (commit 84ada46 from the clock tree stage on, clean clone, build started empty; runs/run12_signoff.rst): sign-off, and the project's own checks on the same database.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 12, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 12, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | +3.9 / +24.0 / +29.1 ps | run 12, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | registers +32.4 / +20.7 / +10.4 ps; lane outputs -1.1 / +13.2 / +21.7 ps (missed on one pin of lane 4 at SS) | run 12, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | -4.3 / +5.7 / +9.9 ps (missed on one upstream data input at SS) | run 12, sign-off |
| lane window within a lane, SS and FF | 40 ps | 20.9 ps at most (lane 0, SS) | run 12, `make check-lanes` |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 504.5 to 535.7 ps at SS, 508.8 to 521.6 ps at FF | run 12, `make check-lanes` |
| timing model against the lane table | 2 ps | 1.2 ps at most | run 12, `make check-views` |
| scan shift through every chain | 18 chains | pass, 17,765 flops, 2,898 shift cycles | run 12, `make check-scan` |
| core_clk insertion delay | 350 ps | 396.3 ps at SS (missed), 267.8 ps at FF | run 12, `make check-clock` |
| core_clk skew | 80 ps | 90.1 ps at SS (missed), 66.7 ps at FF | run 12, `make check-clock` |
| clock-pin slew at TT | 60 ps | 101.5 ps on 4 of 17,765 pins, on one leaf of the stock `fab_clk` tree (missed) | run 12, sign-off |
| port registers from their clock's mean | 50 ps | 31.0 ps core_clk, 36.7 ps fab_clk at SS | run 12, sign-off |
| slew, SS | 320 ps | 5 pins over, worst 329.0 ps (missed) | run 12, sign-off |
| SLVT share of instances | 28% at most | 9.2% of 103,869 | run 12, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 12, sign-off |
| DRC and LVS | no error beyond a stock block's | 1 marker of V0.M1.AUX.3 (missed); LVS pass | run 12, sign-off |
| static IR drop per rail | 3% | 2.76% VDD, 2.39% VSS, fed at the bumps | run 12, sign-off (estimate: typical SRAM views) |
| power, workload | | 92.9 mW at TT | run 12, sign-off (estimate) |
| starting utilization | 53% | 53.6% over the core less the keep-out | run 12, `make check-utilization` |
| outline | about 1.3:1, long side south | 227.34 x 175.5 um die (1.30:1) | run 12 |
| die area | 40,000 um2 at most | 39,898 um2 | run 12, sign-off goals |
| size | about 50,000 instances | 91,572 synthesized, 103,857 placed (`LUT_DEPTH` 8) | run 12 |
| CI time | 20 minutes | 13 minutes (783 s) | `bash .ci/run` from a clean clone of 84c7250, empty HOME |

## Per-lane skew, run 12

Extracted data-to-clock figures of the eight lanes at SS and FF (late analysis without derates, both transitions of the 17 data and valid pins): the spread within a lane against 40 ps, and the rising edge of `tx_fclk[i]` after the lane's last and first pins against 500 ± 60 ps.
The table is copied from doc/integration.rst, where scripts/integration_tables.py wrote it from run 12's lane arrivals (`make check-lanes`, then `make integration-tables RUN_NAME="run 12"`).
Every lane is within budget here; the least margins are +19.1 ps at SS and +32.1 ps at FF. Sign-off's output checks, which add the 5% derates and the clock uncertainty, find lane 4's output hold 1.1 ps short at SS on one pin (see Status).

| lane | corner | spread (ps) | margin to 40 ps | edge after last pin (ps) | edge after first pin (ps) | margin to 440 and 560 ps |
|---|---|---|---|---|---|---|
| 0 | SS | 20.9 | +19.1 | 510.9 | 531.8 | +28.2 |
| 1 | SS | 16.2 | +23.8 | 513.1 | 529.3 | +30.7 |
| 2 | SS | 15.8 | +24.2 | 512.3 | 528.1 | +31.9 |
| 3 | SS | 19.2 | +20.8 | 504.5 | 523.7 | +36.3 |
| 4 | SS | 19.2 | +20.8 | 516.5 | 535.7 | +24.3 |
| 5 | SS | 15.1 | +24.9 | 509.7 | 524.7 | +35.3 |
| 6 | SS | 20.4 | +19.6 | 505.0 | 525.4 | +34.6 |
| 7 | SS | 17.2 | +22.8 | 511.0 | 528.2 | +31.8 |
| 0 | FF | 7.9 | +32.1 | 510.9 | 518.9 | +41.1 |
| 1 | FF | 7.4 | +32.6 | 510.4 | 517.8 | +42.2 |
| 2 | FF | 6.4 | +33.6 | 511.1 | 517.5 | +42.5 |
| 3 | FF | 6.9 | +33.1 | 508.8 | 515.8 | +44.2 |
| 4 | FF | 6.9 | +33.1 | 514.6 | 521.6 | +38.4 |
| 5 | FF | 6.2 | +33.8 | 509.8 | 516.0 | +44.0 |
| 6 | FF | 7.1 | +32.9 | 509.4 | 516.5 | +43.5 |
| 7 | FF | 7.9 | +32.1 | 509.3 | 517.2 | +42.8 |

## Status

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; 28 of 30 and 18 of 20 mutants caught by the design's own bench, 19 of 20 with the test-mode run), the constraints of both modes, every flow stage from synthesis through the ECO to the hand-off views, the integration notes (doc/integration.rst, tables from run 12), and the project's own check scripts.
Since run 11: the ECO's detailed route no longer stops on pins without access point (runs/run12_eco_route.rst); the trunk's rule keeps double spacing only, which removed the 44 width-rule markers and the 27 rect-only route markers; each lane's output registers and forwarded clock hang on one tap and one gate.

Open, each with its figure in `signoff/pending` or below:

- Four sign-off misses of run 12: lane 4's output hold (-1.1 ps at SS, one pin), shift-mode hold on one upstream data input (-4.3 ps at SS), 5 slew pins (up to 0.329 ns) and 4 clock pins of one stock `fab_clk` leaf at TT (101.5 ps). Run 13 carried fixes for all four (runs/run13_signoff.rst) and did not reach sign-off through `make signoff`: its ECO's functional round, with slew repaired 20% inside the limit, added 924 cells and came out of its detailed route 32.8 ps short of setup at SS in the flow's own timing, and its shift round, with a hold margin of 25 ps, stopped at the buffer limit (RSZ-0060). With the shift round run again by hand at 10 ps (7dc3500), sign-off on run 13 passed clocks, every hold check and DRC, and missed setup by 33.6 ps at SS on 12 endpoints and slew on 6 pins (0.3605 ns); run 12 stays the released database. The leaf-size and leaf-split fixes (efa12fe, a8814c2) and the slew margin stay in the ECO script. The ECO repairs on estimated parasitics and does not time its routed result again, which is what a next step has to add.
- DRC finds one marker of V0.M1.AUX.3 at the edge of an OR2x2 cell, under two M1-to-M2 vias of one net on one pin; run 11 had one at another place. Detailed routing may use M1 for signals and does not read the kit's deck. Not fixed.
- The `core_clk` tree misses its insertion delay at SS (396.3 ps against 350) and its skew at SS (90.1 ps against 80); both pass at FF. Three structures were built and measured (runs/run11_clock_tree.rst); a variant with gate copies of at most three leaves instead of six kept the mean (392.8 against 389.1 ps at SS on run 11's placement, placement parasitics) and put the latest sink later (421.8 against 414.4 ps; runs/run12_signoff.rst). What limits it is about 30 ps a level over 320 um of wire from the pin to the taps.

Three mutants survive the bench (runs/run11_mutants.rst): a lane gate's test enable, which changes nothing at the ports once a reset has acted; the first stage of one upstream reset synchronizer, which the clear handshake hides; and a replay row limit that the table depth of 8 cannot reach.
The size is about twice the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
`make signoff` takes about three hours; detailed routing 34 minutes and the ECO's two rounds about an hour (runs/run12_signoff.rst).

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
