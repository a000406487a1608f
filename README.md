# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Placed design by unit with the SRAMs outlined and the core_clk trunk, H-tree and split taps, run 20](runs/run20_units.png)

Run 19, one `make signoff` from a clean clone of 60a9f9f, lays out the RTL with the ordering repairs (requests, shadow reads and read-back served in order across resets) in the RTL-freeze outline of 227.34 x 175.5 um (runs/run19_signoff.rst).
Its sign-off gives `SIGNOFF FAIL` on one functional setup path at SS, short by 0.98 ps; the die area and the static drop on both rails are met, the deck finds no DRC marker, every other timing, clock and crossing group passes, and every project check passes.
Since d7fbf84 the flow ends with a threshold round after the ECO, which on run 19's database swapped that path's slowest cell to SLVT and left the flow's `core_clk` setup at +15.3 ps at SS; no sign-off of that commit has ended, so the layout is not signed off (run 20, runs/run20_signoff.rst, has reached the ECO).

No release is signed off. Release 1.2 (run 16's database and views, commit eae6302) passes `signoff run --release` (runs/run16_release.rst), but its `make check-clock` misses the `core_clk` insertion and skew limits at SS (395.9 and 93.5 ps), and its RTL has none of the ordering repairs; its views remain the only hand-off set. Release 1.1 was run 15's database (runs/run15_release.rst) and Release 1.0 run 12's (runs/run12_release.rst). Open items are listed under Status.

## Targets and results

Figures are from run 19 (runs/run19_signoff.rst): sign-off and the project's own checks on the database that `make signoff` built in a clean clone of 60a9f9f, before the threshold round. The picture above is from run 20, whose placement stage has the same inputs as run 19's.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 19, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 19, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | registers -1.0 (missed, one endpoint) / +225.9 / +307.0 ps; outputs +8.6 / +18.8 / +23.9 ps | run 19, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | registers +31.2 / +21.5 / +12.2 ps; lane outputs +2.4 / +16.2 / +24.6 ps | run 19, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | +4.6 / +13.9 / +9.4 ps | run 19, sign-off |
| lane window within a lane, SS and FF | 40 ps | 24.5 ps at most (lane 1, SS) | run 19, `make check-lanes` |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 498.1 to 532.5 ps at SS, 503.4 to 519.2 ps at FF | run 19, `make check-lanes` |
| timing model against the lane table | 2 ps | 1.2 ps at most | run 19, `make check-views` |
| scan shift through every chain | 18 chains | pass, 18,781 flops, 3,875 shift cycles | run 19, `make check-scan` |
| core_clk insertion delay | 350 ps | 307.7 ps at SS, 232.3 ps at FF | run 19, `make check-clock` |
| core_clk skew | 80 ps | 42.3 ps at SS, 33.9 ps at FF | run 19, `make check-clock` |
| clock-pin slew at TT | 60 ps | 46.9 ps at most, 0 of 18,781 pins over | run 19, sign-off |
| port registers from their clock's mean | 50 ps | 24.3 ps core_clk, 14.7 ps fab_clk at SS | run 19, sign-off |
| slew, SS | 320 ps | 289.7 ps at most, 0 pins over | run 19, sign-off |
| SLVT share of instances | 28% at most | 10.5% of 112,900 | run 19, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 19, sign-off |
| DRC and LVS | no error beyond a stock block's | no marker beyond a stock block's; LVS pass | run 19, sign-off |
| static IR drop per rail | 3% | 2.65% VDD, 2.39% VSS, fed at the bumps | run 19, sign-off (estimate: typical SRAM views) |
| power, workload | | 95.2 mW at TT | run 19, sign-off (estimate) |
| starting utilization | 53% | 55.7% over the core less the keep-out (within the 3 points that the check allows) | run 19, `make check-utilization` |
| outline | about 1.3:1, long side south | 227.34 x 175.5 um die (1.30:1) | run 19 |
| die area | 40,000 um2 at most | 39,898 um2 | run 19, sign-off goals |
| size | about 50,000 instances | 97,573 synthesized, 112,888 placed (`LUT_DEPTH` 8) | run 19 |
| CI time | 20 minutes | 13 minutes (806 s) alone on the machine of run 19; 33 minutes (2,000 s) on the machine of run 20 beside its ECO at 12 threads, not measured alone there | `bash .ci/run` from clean clones of 8e29352 and 6668804, empty HOME |

## Per-lane skew, Release 1.2 (run 16)

Extracted data-to-clock figures of the eight lanes at SS and FF (late analysis without derates, both transitions of the 17 data and valid pins): the spread within a lane against 40 ps, and the rising edge of `tx_fclk[i]` after the lane's last and first pins against 500 ± 60 ps.
The table is copied from doc/integration.rst, where scripts/integration_tables.py wrote it from run 16's lane arrivals (`make check-lanes`, then `make integration-tables RUN_NAME="run 16"`). The integration notes and the serializer constraints stay with the views of run 16; run 19's lane figures are in the targets above.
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

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; in run 19's sign-off, 28 of 30 mutants caught by all benches together and 20 of 20 by the control bench), the constraints of both modes, every flow stage from synthesis through the ECO and the threshold round to the hand-off views, the integration notes (doc/integration.rst, tables from run 16), and the project's own check scripts.
The `core_clk` tree has every cell in SLVT, ICGx8DC gate copies and taps of at most eight copies (runs/run17_clock_tree.rst).
The detailed router keeps 5 nm more than the LEF's V1 spacing around every cell's own V1s (flow/scripts/cut_keepout.tcl), for the deck's 23 nm corner rule (V1.S.2), in routing and in each ECO round.
The ECO has four rounds (flow/scripts/eco.tcl): the functional round; a settling round that repairs again on the functional round's own extraction, since the repairs time the nets they add without wire (runs/run13_eco_settle.rst); the shift round, which puts its hold buffers on the branches that need them (flow/scripts/eco_branches.tcl); and a trimming round that repairs functional setup by sizes and threshold flavours only, with every hold buffer held. Slew is fixed first by sizing up the drivers of nets over 288 ps, which keeps the extraction valid. A round that changes no cell, placement or connection keeps its database without a route. Each round reads the extraction before its constraints, so that the ports are timed from a register chosen on the extracted tree. Each round starts from a copy of the previous round's result and keeps its own, so that a stopped ECO goes on after the last round that ended.
After the ECO, the threshold round (flow/scripts/vt_swap.tcl) swaps cells on functional register paths under 3 ps of setup slack at SS to their SLVT twins, which share footprint and pins, so nothing is routed again; a swap that leaves under 10 ps of hold through the cell is undone.
Every ECO script in the tree runs within `make signoff`; there is no separate patch.

Open, each with its figure:

- No sign-off of the current flow has ended. Run 19's sign-off, before the threshold round, misses functional setup at SS by 0.98 ps on one endpoint, `u_cfg_ctrl.field_hit[1]` to `u_cfg_ctrl.readback_word1[3]`: the trimming round read +9.8 ps on it before its route and -1.0 ps after. The threshold round's swap of `_107248_` to SLVT gives the flow +35.0 ps on that endpoint and +15.3 ps on the next `core_clk` path at SS, with 126.2 ps of hold left through the cell (run 19).
- In shift mode the flow reads the inputs' hold about 4 ps below sign-off at SS (run 19: +0.3 ps in the shift round's report, +4.6 ps in sign-off, `s_axis_tdest[1]` to `u_ingest_rx.s_axis_dest_ready[7]`): a session with both corners holds one reference register for the port constraints, sign-off one for each corner.
- Each ECO round that changes anything still routes about 4,500 to 6,000 unchanged nets whose wires end on a routing-cell line over a pin (run 19: 5,959 in the functional round). The cause is the grid's origin against the tracks; the global router's grid origin option does not move the database's grid that the detailed router reads (runs/run17_signoff.rst).
- The threshold round's undo branch (hold under 10 ps through a swapped cell) has not been seen to act: run 19's one swap left 126.2 ps.
- `make signoff` from a clean clone took about four hours in run 19. Run 20, the same command at d7fbf84 on a machine on which each stage takes two to three times as long, had ended the ECO's functional and settling rounds when it was stopped (runs/run20_signoff.rst); its figures up to there equal run 19's. Each stage keeps its database and the ECO each round's, so that the run goes on from the last one that ended.

Two mutants of the current draw survive the bench (run 19's sign-off): a lane gate's test enable (`u_lane_6.u_cg`, stuck at 0), which changes nothing at the ports once a reset has acted, and the first stage of one upstream reset synchronizer (`u_up_rst_sync_4`, stuck at 1), which the clear handshake hides (runs/run11_mutants.rst).
The replay from the window row being filled is reached only at a table depth above 8, so `make bench-depth` runs it at 32 outside sign-off, whose runs keep the design's depth.
The size is about twice the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
`make signoff` took about four hours at 8 and 12 threads in run 19: placement done within 5 minutes, clock trees 18 minutes, routing 46 minutes, finishing 3 minutes, the ECO's four rounds 93 minutes, views 12 minutes, sign-off 34 minutes and the own checks about 15 minutes; the threshold round took 3 minutes.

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
