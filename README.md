# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Placed design by unit with the SRAMs outlined and the core_clk trunk, H-tree and split taps, run 20](runs/run20_units.png)

![Routed layout of Release 1.3, M2 to M7 of run 20's final GDS, drawn by flow/scripts/layout_image.py](runs/run20_layout.png)

Release 1.3 is run 20's database and hand-off views (runs/run20_signoff.rst): `make signoff` from a clean clone gives `SIGNOFF PASS` and every project check passes, and `signoff run --release` passes on the same database (runs/run20_release.rst).
It lays out the RTL with the ordering repairs (requests, shadow reads and read-back served in order across resets) in the RTL-freeze outline of 227.34 x 175.5 um.
The hand-off views, the integration notes (doc/integration.rst) and the serializer constraints (constraints/lanark_atx.serializer.sdc) are run 20's.
Releases 1.2 (run 16, runs/run16_release.rst), 1.1 (run 15) and 1.0 (run 12) came before the ordering repairs; every run is listed in runs/runs.rst.

## Targets and results

Figures are from run 20 (runs/run20_signoff.rst): sign-off and the project's own checks on the database that `make signoff` built in a clean clone of d7fbf84, continued in the same clone at 6668804 and f3ea08a, which change no stage's inputs. The pictures above are from the same run: the unit map from its placement (`make picture`), the wires from its final GDS.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 20, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 20, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | registers +15.3 / +225.9 / +307.0 ps; outputs +8.6 / +18.8 / +23.9 ps | run 20, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | registers +31.2 / +21.5 / +12.2 ps; lane outputs +2.4 / +16.2 / +24.6 ps | run 20, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | +4.6 / +13.9 / +9.4 ps | run 20, sign-off |
| lane window within a lane, SS and FF | 40 ps | 24.5 ps at most (lane 1, SS) | run 20, `make check-lanes` |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 498.1 to 532.5 ps at SS, 503.4 to 519.2 ps at FF | run 20, `make check-lanes` |
| timing model against the lane table | 2 ps | 1.2 ps at most | run 20, `make check-views` |
| scan shift through every chain | 18 chains | pass, 18,781 flops, 3,875 shift cycles | run 20, `make check-scan` |
| core_clk insertion delay | 350 ps | 307.7 ps at SS, 232.3 ps at FF | run 20, `make check-clock` |
| core_clk skew | 80 ps | 42.3 ps at SS, 33.9 ps at FF | run 20, `make check-clock` |
| clock-pin slew at TT | 60 ps | 46.9 ps at most, 0 of 18,781 pins over | run 20, sign-off |
| port registers from their clock's mean | 50 ps | 24.3 ps core_clk, 14.7 ps fab_clk at SS | run 20, sign-off |
| slew, SS | 320 ps | 289.7 ps at most, 0 pins over | run 20, sign-off |
| SLVT share of instances | 28% at most | 10.5% of 112,900 | run 20, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 20, sign-off |
| DRC and LVS | no error beyond a stock block's | no marker beyond a stock block's, on the 83 of the die's 414 windows that the deck ran on; LVS pass (metal traced to the cells' pins, no device-level deck in the kit) | run 20, sign-off |
| static IR drop per rail | 3% | 2.65% VDD, 2.39% VSS, fed at the bumps | run 20, sign-off (estimate: typical SRAM views) |
| power, workload | | 95.2 mW at TT | run 20, sign-off (estimate) |
| starting utilization | 53% | 55.7% over the core less the keep-out (within the 3 points that the check allows) | run 20, `make check-utilization` |
| outline | about 1.3:1, long side south | 227.34 x 175.5 um die (1.30:1) | run 20 |
| die area | 40,000 um2 at most | 39,898 um2 | run 20, sign-off goals |
| size | about 50,000 instances | 97,573 synthesized, 112,888 placed (`LUT_DEPTH` 8) | run 20 |
| CI time | 20 minutes | 30 minutes (1,802 s, exit 0) alone on the machine of run 20: missed there; 13 minutes (806 s) on the machine of run 19 | `bash .ci/run` from clean clones of 161800f and 8e29352, empty HOME |

## Per-lane skew (run 20)

Extracted data-to-clock figures of the eight lanes at SS and FF (late analysis without derates, both transitions of the 17 data and valid pins): the spread within a lane against 40 ps, and the rising edge of `tx_fclk[i]` after the lane's last and first pins against 500 ± 60 ps.
The table is copied from doc/integration.rst, where scripts/integration_tables.py wrote it from run 20's lane arrivals (`make check-lanes`, then `make integration-tables RUN_NAME="run 20"`).
Every lane is within budget; the least margins are +15.5 ps at SS and +30.2 ps at FF. Sign-off's output checks, which add the 5% derates and the clock uncertainty, pass at every corner (lane 7's output hold +2.4 ps at SS is the least).

| lane | corner | spread (ps) | margin to 40 ps | edge after last pin (ps) | edge after first pin (ps) | margin to 440 and 560 ps |
|---|---|---|---|---|---|---|
| 0 | SS | 18.7 | +21.3 | 512.4 | 531.2 | +28.8 |
| 1 | SS | 24.5 | +15.5 | 499.0 | 523.5 | +36.5 |
| 2 | SS | 19.2 | +20.8 | 512.5 | 531.6 | +28.4 |
| 3 | SS | 24.2 | +15.8 | 498.6 | 522.8 | +37.2 |
| 4 | SS | 16.8 | +23.2 | 503.2 | 520.1 | +39.9 |
| 5 | SS | 21.2 | +18.8 | 498.1 | 519.2 | +40.8 |
| 6 | SS | 22.9 | +17.1 | 504.4 | 527.3 | +32.7 |
| 7 | SS | 20.5 | +19.5 | 512.0 | 532.5 | +27.5 |
| 0 | FF | 7.9 | +32.1 | 510.9 | 518.8 | +41.2 |
| 1 | FF | 9.2 | +30.8 | 503.4 | 512.6 | +47.4 |
| 2 | FF | 9.8 | +30.2 | 509.3 | 519.0 | +41.0 |
| 3 | FF | 8.5 | +31.5 | 504.2 | 512.7 | +47.3 |
| 4 | FF | 5.1 | +34.9 | 508.6 | 513.8 | +46.2 |
| 5 | FF | 6.6 | +33.4 | 504.4 | 511.0 | +49.0 |
| 6 | FF | 7.7 | +32.3 | 506.6 | 514.4 | +45.6 |
| 7 | FF | 7.1 | +32.9 | 512.1 | 519.2 | +40.8 |

## Status

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; in run 20's sign-off the design's own bench catches 28 of 30 mutants of the main draw and 19 of 20 of the control draw, and all benches together 20 of 20 of the control draw), the constraints of both modes, every flow stage from synthesis through the ECO and the threshold round to the hand-off views, the integration notes (doc/integration.rst, from run 20), and the project's own check scripts.
The `core_clk` tree has every cell in SLVT, ICGx8DC gate copies and taps of at most eight copies (runs/run17_clock_tree.rst).
The detailed router keeps 5 nm more than the LEF's V1 spacing around every cell's own V1s (flow/scripts/cut_keepout.tcl), for the deck's 23 nm corner rule (V1.S.2), in routing and in each ECO round.
The ECO has four rounds (flow/scripts/eco.tcl): the functional round; a settling round that repairs again on the functional round's own extraction, since the repairs time the nets they add without wire (runs/run13_eco_settle.rst); the shift round, which puts its hold buffers on the branches that need them (flow/scripts/eco_branches.tcl); and a trimming round that repairs functional setup by sizes and threshold flavours only, with every hold buffer held. Slew is fixed first by sizing up the drivers of nets over 288 ps, which keeps the extraction valid. A round that changes no cell, placement or connection keeps its database without a route. Each round reads the extraction before its constraints, so that the ports are timed from a register chosen on the extracted tree. Each round starts from a copy of the previous round's result and keeps its own, so that a stopped ECO goes on after the last round that ended (run 20 went on so from its shift round).
After the ECO, the threshold round (flow/scripts/vt_swap.tcl) swaps cells on functional register paths under 3 ps of setup slack at SS to their SLVT twins, which share footprint and pins, so nothing is routed again; a swap that leaves under 10 ps of hold through the cell is undone.
Every ECO script in the tree runs within `make signoff`; there is no separate patch.

Open, each with its figure:

- In shift mode the flow reads the inputs' hold about 4 ps below sign-off at SS (run 20: +0.3 ps in the shift round's report, +4.6 ps in sign-off, `s_axis_tdest[1]` to `u_ingest_rx.s_axis_dest_ready[7]`): a session with both corners holds one reference register for the port constraints, sign-off one for each corner.
- Each ECO round that changes anything still routes about 4,500 to 6,000 unchanged nets whose wires end on a routing-cell line over a pin (run 20: 5,959 in the functional round). The cause is the grid's origin against the tracks; the global router's grid origin option does not move the database's grid that the detailed router reads (runs/run17_signoff.rst).
- CI takes 30 minutes (1,802 s) against 20 on the machine of run 20, run alone from a clean clone of 161800f; the same checks took 806 s on the machine of run 19.
- The threshold round's undo branch (hold under 10 ps through a swapped cell) did not act in run 20, whose one swap left 126.2 ps of hold through the cell, so that branch has not been seen to act.

Two mutants survive the bench in run 20's sign-off: a lane gate's test enable (`u_lane_6.u_cg`, stuck at 0), which changes nothing at the ports once a reset has acted, and the first stage of one upstream reset synchronizer (`u_up_rst_sync_4`, stuck at 1), which the clear handshake hides (runs/run11_mutants.rst).
Under the release bars, which count the design's own bench alone, control mutant 106 survives as well: `u_cfg_ctrl.test_mode` stuck at 0 in the reset stage of `u_up_rx_6.u_clear_read`, which only the scan bench catches (runs/run20_release.rst). No test of the design's own bench drives that reset bypass yet.
The replay from the window row being filled is reached only at a table depth above 8, so `make bench-depth` runs it at 32 outside sign-off, whose runs keep the design's depth.
The size is about twice the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
`make signoff` at 8 and 12 threads took 530 minutes of stage time in run 20: synthesis, floorplan and placement 13, clock trees 42, routing 106, finishing 8, the ECO's four rounds 240, the threshold round 5, views 28, sign-off 70 and the own checks 18. Each stage there took two to three times as long as on the machine of run 19, where the same stages up to the first sign-off took about four hours.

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
| `make picture` | the unit map of the placed design with the `core_clk` trunk (runs/run20_units.png) |
| `make views` | clock trees, routing, GDS, ECO, threshold round and the hand-off views under `build/flow` and `build/views` |
| `make signoff` | everything from a clean checkout, then sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan database |

The documents are in `doc/`: the specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
