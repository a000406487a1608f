# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Routed design, run 9 (M2 to M7)](runs/run09_route.png)

The design is not signed off. `make signoff` has been run once from a clean checkout (run 9): 20 sign-off groups pass, among them setup in both modes, DRC, LVS, gate-level simulation, power and IR drop, and seven fail (see Status).

## Targets and results

Figures are from run 9 (`make signoff` at commits d7e435a and 4e8134b, runs/run09_signoff.rst) unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | run 9, sign-off bench `test=workload` |
| retransmission, request to first replayed word | 9 cycles at most | 6 | run 9, sign-off bench `test=replay` |
| setup, functional mode, SS/TT/FF | 0 ps or better | +14.6 / +17.5 / +20.1 ps | run 9, sign-off |
| hold, functional mode, SS/TT/FF | 0 ps or better | +1.1 / +15.7 / -3.5 ps (1 endpoint) | run 9, sign-off |
| hold, shift mode, SS/TT/FF | 0 ps or better | -62.4 / -40.9 / -49.4 ps (65 to 161 endpoints) | run 9, sign-off |
| lane window within a lane, SS and FF | 40 ps | 27.4 ps at most (lane 4, SS) | run 9, `make check-lanes` (runs/run09_lane_skew.rst) |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 501.7 to 532.7 ps at SS, 499.3 to 513.2 ps at FF | run 9, `make check-lanes` |
| scan shift through every chain | 18 chains | see runs/run09_signoff.rst | run 9, `make check-scan` |
| core_clk skew | 80 ps | 121.8 ps at SS, 112.0 ps at FF (missed) | run 9, `make check-clock` |
| core_clk insertion delay | 350 ps | 489.2 ps at SS (missed) | run 9, `make check-clock` |
| clock-pin slew at TT | 60 ps | 245.6 ps on 37 of 17,765 pins (missed) | run 9, sign-off |
| port registers from their clock's mean | 50 ps | 71.5 ps on 18 fab_clk port registers (missed) | run 9, sign-off |
| SLVT share of instances | 28% at most | 9.4% of 100,958 | run 9, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 9, sign-off routing |
| DRC and LVS | no error beyond a stock block's | pass (DRC on 83 of 414 windows) | run 9, sign-off |
| static IR drop per rail | 3% | 2.86% VDD, 2.40% VSS, fed at the bumps | run 9, sign-off (estimate: typical SRAM views) |
| power, workload | | 97.2 mW at TT (estimate) | run 9, sign-off |
| starting utilization | 53% | 53.6% over the core less the keep-out | run 9, `make check-utilization` |
| outline | about 1.3:1, long side south | 225 x 173 um (1.30:1) | run 9 |
| size | about 50,000 instances | 91,572 synthesized, 100,958 routed (`LUT_DEPTH` 8) | run 9 |

## Status

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; 28 of 30 and 18 of 20 mutants caught), the constraints of both modes, every flow stage from synthesis to the ECO and the hand-off views, `make signoff` from a clean checkout (run 9), and the project's own check scripts.

Open, each with its figure in `signoff/pending`:

- Structure, equivalence and the RTL comparison fail in run 9 on two output ports (m_axis_tlast, s_axis_tready) that the port buffers left with two drivers in the netlist. The fix is in commit b8ecc6e; structure and equivalence pass on a clock tree database built with it (run 10), not yet on a full rebuild.
- Shift-mode hold misses by 62 ps after routing, on paths from the upstream units' core_clk registers into the balanced domains, because the scan_clk balance aims at the mean of all core_clk registers. Commit b8ecc6e adds a shift round to the ECO, but on run 8 sign-off still found -64.8 ps after it, and the flow's shift session sees no path to the synchronizer pins concerned; the cause of that difference is not found.
- 50 scan-enable pins miss the slew limit; the ECO now repairs the test pins' nets and the flow's extraction takes the cut resistances that sign-off uses (commit b8ecc6e), not yet run on a full rebuild.
- The core_clk tree misses its insertion delay (489 ps against 350) and skew (122 ps against 80). The plan's hand-built trunk is not built; the specification's clock tree section shows from run 8's paths that the levels below the root buffer alone take about 355 ps at SS with this clock entry and these gates. Clock-pin slew at TT and the fab_clk port registers miss on single wide leaves of the stock trees.
- Functional hold at FF misses by 3.5 ps on one scan input.

The size is 1.8 times the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
Four mutants survive the bench: a clock gate's test enable and the test-mode term of a reset copy, seen only in test mode, and a replay row limit that a table of 8 entries cannot reach; the first stage of one upstream reset synchronizer changes only the port's opening time, which the interface bounds from above.
A placed design at 91,800 instances takes about 40 minutes through placement on 4 threads, so CI takes about 50 minutes (a clean-clone trial of commit fbb2e95 with an empty HOME passed) rather than the 20 aimed at, and `make signoff` about three and a half hours.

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
| `make checks` | the project's own checks (clock tree, lane skew, SLVT share, utilization, four-state simulation, scan shift) |
| `make views` | clock trees, routing, GDS, ECO and the hand-off views under `build/flow` and `build/views` |
| `make signoff` | everything from a clean checkout, then sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan database |

The documents are in `doc/`: the specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
