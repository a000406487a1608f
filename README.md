# Lanark-ATX

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip, built in ASAP7 at a 1.0 GHz core clock.
It takes recorded video lines from the chip's network on a 128-bit AXI4-Stream, and sends them on eight lanes as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per cycle per lane, each lane with a forwarded clock.
Every lane keeps the last 2 KiB it sent and replays it when the link partner asks over its 4-bit upstream channel, which also carries tunneled I2C to a shadow copy of each emulated sensor's registers.
The block is one flat level, `lanark_atx`, with 12 SRAM macros.

![Routed design, run 7 (M2 to M7)](runs/run07_route.png)

The design is not signed off. The RTL and its bench pass, and the layout has reached a routed GDS with setup, hold and the core_clk tree still short of their limits; sign-off has not been run in full (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest lane | 1000 words per 1000 cycles | 1000 | bench `test=workload`, commit b22d05a |
| retransmission, request to first replayed word | 9 cycles at most | 6 | bench `test=replay`, commit b22d05a |
| core_clk at SS, setup | 0 ps or better | -29.0 ps routed and extracted (3 endpoints, behind a late SRAM clock) | run 7 |
| core_clk at FF, hold | 0 ps or better | -2.1 ps (1 endpoint) | run 7 |
| fab_clk at SS, setup and hold | 0 ps or better | +57.8 ps and +6.2 ps | run 7 |
| lane window within a lane, SS and FF | 40 ps | 34.3 ps at most (lane 7, SS) | run 7, `make check-lanes` (runs/run07_lane_skew.rst) |
| forwarded edge after data, SS and FF | 500 ± 60 ps | 491.9 to 528.8 ps at SS, 495.6 to 512.0 ps at FF | run 7, `make check-lanes` |
| scan shift through every chain | 18 chains | 18 pass, 17,765 flip-flops | run 7, `make check-scan` |
| core_clk skew | 80 ps | 197.7 ps at SS, 180.1 ps at FF (missed) | run 7, `make check-clock` |
| core_clk insertion delay | 350 ps | 564.0 ps at SS (missed) | run 7, `make check-clock` |
| SLVT share of instances | 28% at most | 9.4% of 101,160 | run 7, `make check-slvt` |
| detailed-route markers | 0 | 0, no overflow | run 7 |
| static IR drop per rail | 3% | not run | |
| starting utilization | 53% | 53.8% over the core less the keep-out | run 2, `make check-utilization` |
| outline | about 1.3:1, long side south | 225 x 173 um (1.30:1) | run 3, commit e53581e |
| size | about 50,000 instances | 91,811 placed, 99,802 routed (`LUT_DEPTH` 8) | runs 2 and 6 |

## Status

Closed: the specification and interface documents, the design review, the Murphi models of retransmission, the reference model, the RTL of every unit at full size, the self-checking bench (every run passes; coverage 100% of lines and branches; 28 of 30 and 18 of 20 mutants caught (commit a62f3a3)), the constraints of both modes, synthesis, floorplan, macro and pin placement, power grid, placement (core_clk +18.5 ps at SS with ideal clocks, run 7), the stages through routing and GDS (run 7: no detailed-route marker), and the project's own check scripts.

Open, each with its figure in `signoff/pending`:

- The core_clk tree misses its insertion delay (564 ps against 350) and skew (198 ps against 80) in run 7, set by the ingest register file's late read clock; the hand-built trunk of the clock plan is not built yet.
- Routed timing in run 7: setup -29.0 ps behind the late SRAM clock and hold -2.1 ps in functional mode, and hold in shift mode, which the flow does not repair yet.
- Slew on the clock gates' test-enable nets and on 86 clock pins at TT, and port buffers on 22 non-scan ports.
- The ECO stage did not finish on run 6 and was not run on run 7, and the hand-off views were written only from run 6.
- A full sign-off run has not been made: the timing and layout groups ran on runs 6 and 7 (run 7: placement, grid, macros, parasitics, corners, routing, crossing bounds and sdc pass; static IR drop 3.33% and 3.49% against 3%, fed over the M9 straps without the bump sources); gate-level simulation, equivalence, structure, crossings, DRC and LVS did not run.

The size is 1.8 times the requirement's estimate of 50,000 instances, although the table depth is at the smallest value accepted; run 1 gives the reason.
Four mutants survive the bench: a clock gate's test enable and the test-mode term of a reset copy, seen only in test mode, and a replay row limit that a table of 8 entries cannot reach; the first stage of one upstream reset synchronizer changes only the port's opening time, which the interface bounds from above.
A placed design at 91,800 instances takes about 33 minutes through placement on 4 threads, so CI takes about 45 minutes rather than the 20 aimed at.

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

The documents are in `doc/`: the specification, the interface, the design review and the integration notes.
Run records are in `runs/`.
