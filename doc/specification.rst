Lanark-ATX specification
========================

Lanark-ATX is the eight-lane MIPI A-PHY frame-injection transmitter of a camera-emulation test chip.
It takes recorded video lines from the chip's network on ``fab_clk`` and sends them as A-PHY packets with header, CRC-32 and Reed-Solomon parity, one 16-bit word per ``core_clk`` cycle on each of eight lanes, each with a forwarded clock.
Each lane keeps the last 2 KiB it sent and replays it when the link partner asks.
An upstream channel per lane carries retransmission requests and tunneled I2C and GPIO, and a shadow register engine answers the tunneled I2C from a copy of each emulated sensor's register map.

The block is built in ASAP7 at 1.0 GHz and implemented flat as one level, ``lanark_atx``.
Its ports, registers, packet formats and reset behaviour are given in the interface document, which is the reference for verification.
This document gives the structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

Beats enter on a 128-bit AXI4-Stream on ``fab_clk``.
``ingest_rx`` checks each beat and writes it into the queue of its destination.
``ingest_fifo`` holds eight lane queues of 16 beats in two 128x64 two-clock register files (bits 63:0 and 127:64), with the byte counts and a 4-beat configuration queue in flip-flops.
Gray-coded pointers cross into ``core_clk``.
``ingest_dispatch`` serves, round robin, each lane queue whose gearbox has room, and drives the beat onto a broadcast bus with a register stage at the west and at the east quarter of the block.
Configuration commands go to ``cfg_ctrl``, and read answers leave through ``readback_tx`` on a 32-bit AXI4-Stream on ``fab_clk``.

Each lane runs ``lane_gearbox -> lane_packetizer -> output mux -> rs_encoder -> output registers``.
The gearbox holds three beats and gives one word per cycle.
The packetizer paces lines, builds the header and CRC-32 and holds a prepared packet in its output register.
The output mux in ``lane_output`` chooses between new packets and the replay, and is the commit point.
Only there does a packet take its place in the window and the lookup table.
The encoder adds 16 parity symbols, two symbols per cycle, and the output registers drive the pins next to the lane's forwarded clock.

``lane_replay`` holds the window (one 256x64 SRAM, the last 1024 words committed), the row packer, the lookup table and the replay reader.
``up_receiver`` deframes the 4-bit upstream of its lane on ``up_clk[i]``, checks the CRC, and passes messages through a four-entry queue into ``core_clk``.
``shadow_engine`` keeps 64 words per lane in two 256x32 SRAMs, lanes 0 to 3 in the west one and lanes 4 to 7 in the east one.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ingest_rx``
     - ``fab_clk``
     - beat checks, per-destination ready, drop after a clear, queue write side
   * - ``ingest_fifo``
     - ``fab_clk``, ``core_clk``
     - lane and configuration queues, Gray pointers, clear handshake
   * - ``ingest_dispatch``
     - ``core_clk``
     - round-robin service, gearbox credit, broadcast bus
   * - ``cfg_ctrl``
     - ``core_clk``
     - command execution, register map, counters, pending settings
   * - ``readback_tx``
     - ``core_clk``, ``fab_clk``
     - read-back queue of 8 words in flip-flops, ``m_axis``
   * - ``shadow_engine``
     - ``core_clk``
     - shadow SRAMs, tunneled and host access, fixed arbitration
   * - ``lane_gearbox``
     - ``core_clk``
     - three-beat buffer, 128 to 16 bits
   * - ``lane_packetizer``
     - ``core_clk``
     - pacing, frames, header, CRC-32, control packets, sequence numbers
   * - ``rs_encoder``
     - ``core_clk``
     - RS parity, two symbols per cycle
   * - ``lane_replay``
     - ``core_clk``
     - window, row packer and bypass, lookup table, replay reader
   * - ``lane_output``
     - ``core_clk``
     - commit mux, output registers, forwarded clock
   * - ``up_receiver``
     - ``up_clk[i]``, ``core_clk``
     - deframer, CRC-16 check, message queue, clock-alive detector

Wrappers hide every SRAM (``window_ram``, ``shadow_ram``, ``ingest_ram``), clock gate (``clock_gate``), clock mux (``clock_mux``) and synchronizer (``bit_sync``, ``reset_sync``, ``crossing_clear_read``, ``crossing_clear_write``).

Gearbox depth
~~~~~~~~~~~~~

The three beats are sized for full beats of 8 words, of which a lane empties one every 8 cycles.
Dispatch serves one beat per cycle over eight lanes, so a lane that frees a slot waits at most 8 cycles for its grant.
The SRAM read and the two bus registers add 3 cycles.
With three beats, a lane that frees a slot still holds two beats, which last 16 cycles, against a refill within 11.
Two beats would last 8 cycles and underrun when all eight lanes start together.
Dispatch keeps a credit of three beats per lane, counting beats in flight, so the gearbox never overflows.

Ingest flow control
~~~~~~~~~~~~~~~~~~~

A lane queue holds 16 beats, and ``s_axis_dest_ready[d]`` falls when fewer than 4 would remain free.
The margin covers the source's reaction and the registered ready.
Each queue is sized for the crossing: a pointer takes up to three cycles to reach the other side, and a lane that is served at its full rate of one beat every 8 cycles needs at most 4 beats in the queue.
One full queue never stops the others, because the source offers a beat to d only while bit d is high.

Retransmission
--------------

The window holds the last 1024 words committed, as whole rows of four words.
The SRAM has no write mask, so the row packer writes a row only when it is full, and the replay reader takes the words already in the packer register when it reads the packer's row.
The bypass is per word: words below the packer's fill level come from the packer, the others from the SRAM, which still holds the previous contents of that row.

The lookup table holds ``{valid, sequence, start address, length}`` for the last ``LUT_DEPTH`` packets, in ring order.
An entry is invalidated in the cycle that a word is committed at its start address, so no entry points at overwritten words.
``LUT_DEPTH`` is 8 (see Size).
A stored packet has between 7 and 118 words, so eight packets of full length take 944 words and the table, not the window, limits replay coverage to the last 8 packets.
The window's invalidation of table entries is kept for deeper tables, and at this depth no sequence of packets reaches it.

A request waits in the upstream crossing's output register and is matched only when it wins the output mux.
From the cycle it is there, the mux takes no new header.
The reader uses the request and response form of *Modular Refinement - 2*, section "Request-Response Interface for Synchronous Memory".
It issues reads ahead into a four-entry response queue and counts the reads in flight.
When a request moves the pointer, the reads in flight are dropped as the same document's section on draining the fetch unit describes, but without waiting: the next read issues in the following cycle, and each response carries an epoch bit, so responses of the old epoch are dropped as they return.
The response queue itself is emptied in the same cycle, and the count of reads in flight drops by what it held, so only the one read still in the SRAM is left for the epoch to drop.
Leaving stale responses in the queue to be drained one per cycle would hold back the new read, which is R5's serial drain again.

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - request in the crossing output register
   * - 1
     - sequence match over ``LUT_DEPTH`` entries and address select, registered
   * - 2
     - SRAM read
   * - 3
     - read data registered, first word selected with the bypass
   * - 4
     - output mux register
   * - 5
     - RS encoder register
   * - 6
     - output register, word at the pins

The requirement allows 9 cycles, so 3 are spare.
The previous packet's parity counts as part of that packet, so the lane is between packets only once its last parity word has left.
A request that arrives earlier is matched and read during that parity, and its first word follows the last parity word with no idle cycle.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models, run by ``make model`` outside CI, check the retransmission rules before and beside the RTL.
Both check ownership (no valid table entry points at an overwritten word), data (every replayed word equals the word first sent at that sequence number and offset), order (go-back-N in order, then new packets with no gap or repeat) and freedom from deadlock.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - size
     - left out
   * - ``retransmission.m``
     - partner and lane messages, window and table
     - 4 rows of 4 words, 3 entries, sequence numbers mod 6, packets of 3 to 6 words
     - the upstream queue (one request at a time)
   * - ``replay_pipeline.m``
     - the lane's replay pipeline cycle by cycle: row packer and per-word bypass, single SRAM port, table, match, reader with response queue, count and epoch, commit mux and prepared-packet register, parity as a stall
     - as above, sequence numbers mod 4, packets of 5 or 6 words, a response queue of 2 rows, parity of 3 cycles
     - gearbox underruns, the encoder and output registers (pure delay), more than one request at a time

The pipeline model needs a response queue smaller than the window, or the count and the epoch never act, and at least 3 parity cycles, since match, read and capture take 3.
Window words that no entry owns are poisoned in it, so reading one is an error.
Each model was seen to fail on injected faults: a whole-row bypass, no bypass, no invalidation, invalidation one word early, a new header while a request waits, no limit on reads in flight and a match in mid-packet.

The models settled these rules:

- A request is matched when the mux would take the next header, which during a replay pre-empts the next replayed header. A second request waits in the crossing output register until the first one's answer has started, with its first replayed word taken by the mux or its miss packet built.
- When a new header lands on the oldest packet's start address, the old entry is invalidated before the new one is allocated in the same cycle.
- The reader reads the rows from the entry's start row to the row that holds the newest word, so the row being filled can be read twice, first for its old words and last for the new ones.
- A full row is written in the cycle after its fourth word leaves the mux, and the first read comes no earlier than the cycle after the match, so the single port never sees a read and a write together.
- A request that reaches the crossing output in the last two parity cycles of the packet in progress sees one or two idle cycles before its first replayed word (the models' counterexample to an earlier rule of no idle cycle at all). The interface document states the general timing.

One-cycle paths
~~~~~~~~~~~~~~~

Two paths are fixed to one cycle by the architecture and have no multicycle exception.
The RS parity update is one GF(2) matrix step over the 128 parity bits and 16 data bits.
The sequence match is one comparator per table entry, a one-hot select and an AND-OR mux of the start address.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port ``core_clk``
     - 1.0 ns
     - dispatch, lanes, configuration, shadow engine
   * - ``fab_clk``
     - port ``fab_clk``
     - 1.0 ns
     - ingest write side, read-back read side
   * - ``up_clk_0`` to ``up_clk_7``
     - ports ``up_clk[7:0]``
     - 40 ns
     - upstream receiver of lane i
   * - ``tx_fclk_0`` to ``tx_fclk_7``
     - generated on ports ``tx_fclk[7:0]``
     - 1.0 ns
     - forwarded clock, ``core_clk`` inverted
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - every register in scan shift

``core_clk``, ``fab_clk`` and each ``up_clk`` are asynchronous to each other.
In scan shift (``test_mode`` 1, ``scan_en`` 1) a clock mux at the root of every domain selects ``scan_clk``.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock.
Derates are 5% early and late on cells and nets, and 10% on the SRAMs, which have a typical view only.

Each reset passes a two-stage synchronizer in every domain it clears, and every register then uses a synchronous reset.
Every clock gate's enable includes its domain's synchronized reset, so gated registers see clock edges during reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``fab_clk``
     - ``core_clk``
     - ``ingest_fifo``: Gray pointers through two-stage synchronizers, SRAM words and byte counts qualified by them
   * - ``core_clk``
     - ``fab_clk``
     - ``readback_tx``: the same scheme in flip-flops
   * - ``up_clk[i]``
     - ``core_clk``
     - ``up_receiver``: the same scheme in flip-flops
   * - ``fab_clk``
     - ``core_clk``
     - ingest counters, Gray-coded, through two-stage synchronizers
   * - reset pins
     - every domain
     - reset synchronizers

Each queue is cleared by a four-phase handshake between its read and write sides.
The read side starts by holding its request low until the acknowledge is seen low, then raises the request, waits for the acknowledge, drops the request and waits for the acknowledge to fall.
Only then does it open.
The write side clears its pointers while it sees the request, and the acknowledge follows the request.
An acknowledge that is high at a reset cannot complete the new handshake, because the request first stays low until that acknowledge has fallen.
A request raised before the reset can still be in the write side's synchronizer, however, and its acknowledge then completes the new handshake early.
The write side still clears its pointers after the later release, so only the opening moves earlier.
The read side starts a new handshake on its own reset, on the other side's reset as synchronized into its domain, and, for the upstream queues, when the other side's clock stops.
Nothing crosses from ``core_clk`` into ``up_clk[i]`` except this handshake.

Every crossing is timed by ``set_max_delay -ignore_clock_latency`` of one destination period with ``set_false_path -hold``, never by a clock group.

Reset lengths
~~~~~~~~~~~~~

A reset synchronizer takes two edges of its clock to pass a level, and every register then takes its synchronous reset at the next edge.
The least length of a reset is therefore three edges of the slowest clock that must see it, rounded up with one spare.
``core_rst_n`` and ``fab_rst_n`` are both seen in ``core_clk`` and ``fab_clk``, giving 4 ns, and the interface asks 8 cycles.
``up_rst_n[i]`` is seen in ``up_clk[i]`` and ``core_clk``, giving 4 cycles of ``up_clk[i]``.
The handshake after release takes four passes through a two-stage synchronizer plus the reset's own three edges, at most 5 cycles each of the slower side, which the port opening times of the interface document bound at 40 cycles.

Lane timing
-----------

``tx_data`` and ``tx_valid`` of lane i leave flip-flops on the rising edge of ``core_clk``.
``tx_fclk[i]`` is ``core_clk`` inverted, made in the lane's output cluster from the same leaf net that clocks those flip-flops.
The serializer captures on the rising edge of ``tx_fclk[i]``, which the requirement places 500 ps, within 60 ps, after the data.

In the SDC, ``tx_fclk_i`` is a generated clock on the port (divide by 1, inverted), and the lane's data and valid ports have an output delay of 440 ps maximum and -440 ps minimum against it.
Setup is then checked at the next rising edge of ``tx_fclk[i]``, 500 ps after launch, and hold at the one before, which holds every pin between 440 and 560 ps before its capturing edge.
With 30 ps of setup and 8 ps of hold uncertainty, sign-off checks the window 470 to 552 ps.
The design aims at its middle, 511 ps.

An inverter alone is much faster than the flip-flop's clock-to-output (about 15 ps against 70 ps at SS).
It would place the edge about 445 ps after the data, below the window.
The clock branch is therefore an inverter and a short chain of buffers, sized from the Liberty to land the edge at 511 ps at SS and FF, followed by the same output buffer and matched wire as the data.
It is balanced by hand and checked by the project's lane skew script, which also holds the 17 data and valid pins of each lane within 40 ps of each other at SS and FF on extracted timing.

The pin groups are evenly spaced along the south edge west of the keep-out, so lane 7's cluster sits west of its column.
The offset lies in the pipeline stage ahead of the output registers, so every lane's last stage is the same cells in the same placement relative to its pins.

Clock tree
----------

``core_clk`` enters at the west face of the PLL keep-out, at the south-east corner.
The root clock mux, which selects ``scan_clk`` in scan shift, is placed by script at the pin, and the tree below it is built by script (``flow/scripts/clock_tree.tcl``), not by the stock tree builder.

- Trunk: inverters about 60 um apart, north from the pin and then west to the centre of the core.
- H-tree: an inverter at each of the four branch levels, halving across x and then y, ending in 16 taps on a 4 x 4 grid.
- Gate copies: each clock gate's sinks go to their nearest tap, and at every tap that has sinks of a gate, a copy of that gate (the same enable and test enable) drives them. A copy serves at most 168 sinks, so it drives at most six leaves.
- Taps: a tap inverter drives at most eight copies. Each further group of up to eight, split by place, has a tap inverter of its own at its centre, fed from the same branch net.
- Leaves: one buffer level below each copy, up to 28 sinks each, split at the median of the longer side so that a leaf stays compact. Each SRAM clock pin has a leaf of its own at the pin.
- Registers that stand ahead of the gates (the reset synchronizers) take a buffer in place of the gate, then leaves as below a gate.

Every cell of the tree is SLVT: the root mux (AO22x2), the trunk, branch and tap inverters (INVx13), the gates and their copies, and the leaves (BUFx12f).
The gates and copies are ICGx8DC, the kit's strongest clock gate, in place of the ICGx4 of the RTL wrapper.
At SS with six leaves it takes about 29 ps against 48 ps for the SLVT ICGx4 and 58 ps for the LVT one, and it slows far less with a wider group (43 ps at 50 fF against 75 and 90 ps).
It costs a clock pin of 5.9 fF, hence the bound of eight copies a tap, and an enable setup time of 61 to 69 ps against 45 ps, which the gating checks carry.
The trunk and H-tree nets carry a rule of double spacing on M4 to M7 with the default width, because the kit forbids a width that is an even multiple of the minimum.
After the tree is built, leaves that arrive more than 10 ps ahead of the clock's mean plus 8 ps take a weaker buffer (down to BUFx4f), the weakest whose sinks then arrive no later than that target and whose slew stays within 45 ps at SS.
The ECO balances the ``core_clk`` and ``fab_clk`` leaves again on the extracted layout: a leaf more than 10 ps from its clock's mean takes the size, in its own threshold flavour, that brings its sinks nearest the mean.
Each gate enable fans out from its register to the copies, which are timed as clock gating checks.
The stock builder builds only the ``fab_clk`` and ``up_clk[i]`` trees.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - limit
   * - insertion delay, every ``core_clk`` register and SRAM clock pin
     - 300 ps
     - 350 ps
   * - skew over the same pins
     - 60 ps
     - 80 ps
   * - port registers from the clock's mean arrival
     - 50 ps
     - 50 ps
   * - clock-pin slew at TT
     - 60 ps
     - 60 ps

The budget below gives each level's delay at SS from the Liberty tables with the loads of the built tree, and the value on the path to the latest sink at run 17's clock tree stage (placement parasitics, 5% late derate not included).
The path from the pin to the farthest tap is about 320 um.

.. list-table::
   :header-rows: 1

   * - level
     - cell and load
     - budget (ps)
     - built (ps)
   * - pin and input wire
     - ``core_clk`` port
     - 2
     - 2
   * - root mux
     - AO22x2, into one INVx13 (8 fF)
     - 38
     - 38
   * - trunk, three stages over 160 um
     - INVx13, 14 to 17 fF
     - 65
     - 64
   * - H-tree, four levels over 150 um
     - INVx13, 16 to 34 fF
     - 105
     - 124
   * - tap
     - INVx13, up to eight copies, 60 fF
     - 36
     - 47
   * - gate copy
     - ICGx8DC, up to six leaves, 14 to 25 fF
     - 29
     - 41
   * - leaf
     - BUFx12f, up to 28 sinks, 21 fF
     - 27
     - 29
   * - wire to the clock pin
     -
     - 3
     - 6
   * - total
     -
     - 305
     - 350

The H-tree and the split taps are over their budget: a split tap sits at the centre of its copies, so its input wire from the branch point is longer than an unsplit tap's, and the tap outputs spread from 251.7 to 274.7 ps at the stage.
The earlier trees are recorded in runs/run11_clock_tree.rst (three structures in LVT) and runs/run17_clock_tree.rst (this one), with their figures after routing.
The port-register rule (5% of the period or 30 ps, whichever is larger, so 50 ps) binds the output clusters, which sit on leaves of their own gates' copies.

Clock gates sit at tap level only, ICGx4 or stronger, and every ``core_clk`` sink is behind exactly one gate or one of its copies.
The gates are each lane's gate, each lane's RS parity gate, each lane's output gate and one gate for each shared unit.
The output gate never stops, so the forwarded clock runs in reset and while the lane is idle.
A gate whose enable never falls still takes it from a register, since OpenSTA passes no edge through an ICG whose enable is a constant.
The reset synchronizers of ``core_clk`` stand at the root, ahead of the gates, because every gate's enable depends on them.
Narrow registers, such as the lookup table entries, use enables on their D inputs.

``fab_clk`` has its own tree from the north edge, and each ``up_clk[i]`` a small tree in the south band.
The primary threshold is LVT for flip-flops and for the ``fab_clk`` and ``up_clk[i]`` trees, and SLVT for the ``core_clk`` tree.
Timing repair may use SLVT, which the project's count holds below 28% of instances, and RVT for hold.

Floorplan
---------

The outline is a rectangle of about 1.3:1 with the long side south, sized from the first synthesis so that standard cells and macros fill 53% of the core.
The plan's estimate, 9,000 um2 of cells and 6,880 um2 of SRAM, gives about 30,000 um2, or 200 x 154 um.
The measured outline is recorded with the run that made it.

Data flows north to south, and lane i sits in column i, west to east.

- North band: the ``s_axis`` pins in the middle of the north edge, ``ingest_rx`` and the two register files flush with the north edge, ``ingest_dispatch`` below them, the ``m_axis`` pins, ``cfg_ctrl`` and ``readback_tx`` beside them.
- Lane band: eight lane columns of about 24 um (gearbox, packetizer, lookup table, encoder). The broadcast bus has a register stage at the west and at the east quarter.
- Window row: the eight window SRAMs in one row, their bottom edge about 22 um above the south edge, so that lane 7's SRAM clears the keep-out. Each SRAM's pins face a strip of its own lane's packer and reader logic.
- South band: per lane, the output cluster (17 output flip-flops and the forwarded clock cells) and the upstream receiver, right at that lane's pin group.
- Shadow SRAMs: in the lane band above the window row, one flush with the west edge next to lanes 0 to 3 and one flush with the east edge next to lanes 4 to 7, pins facing inward, with a channel for their hold buffers.

The PLL keep-out, 20 x 20 um at the south-east corner, is free of cells and of M1 to M7 routing.
Eight columns of 24 um and an 8.36 um shadow SRAM in the window row would need 200.36 um of a 200 um core, so the shadow SRAMs stand above the window row.
Macros are placed by script from queries, flush with an edge or on a channel grid that leaves room for the hold buffers at their pins, and soft blockages keep logic out of the channels between window SRAMs.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``s_axis_*`` in the middle, ``m_axis_*`` beside them, ``fab_clk``
   * - south
     - per lane, west to east: ``tx_data``, ``tx_valid``, ``tx_fclk``, ``up_data``, ``up_valid``, ``up_clk``
   * - west
     - ``scan_*``, ``test_mode``, ``core_rst_n``, ``fab_rst_n``, ``up_rst_n``
   * - keep-out west face
     - ``core_clk`` on M4

Signals route on M1 to M7. M8 and M9 carry power.

Power
-----

VDD and VSS have M1 and M2 followpins, M5 and M6 straps at 5.4 um, and an M7, M8 and M9 mesh (M7 at 5.4 um, M8 and M9 2 um wide at 12.5 um).
The block's supply pins are its M9 straps.
The IR analysis feeds them at flip-chip bump sites on a 50 um grid for each rail.
The VSS grid is the VDD grid shifted by 25 um in x and y, so the two rails interleave.
Coordinates are from the die's lower-left corner, and every site whose centre lies inside the die carries a bump.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
   * - VDD
     - x = 10 + 50i, y = 37.5 + 50j
   * - VSS
     - x = 35 + 50i, y = 12.5 + 50j

With the M9 straps at a 12.5 um pitch from 5 um inside the core edge, this origin leaves a strap of each rail's own net under every pad, and the rows sit 12.5 um in from the south edge.
Each bump is modelled as source points on every strap of its own net under its 16 um x 16 um pad, at the pad's lower edge, centre and upper edge.
``make power-sources`` writes them from the database into ``signoff/lanark_atx.power.toml``, and it stops if a bump has no strap of its net under the pad.

The static drop must stay at or below 3% of 0.7 V, 21 mV, on each rail.
The block is fed straight from the bumps with no level above it, so it takes the whole budget.
The SRAMs add 2.0 mW (256x64), 2.5 mW (128x64) and 1.2 mW (256x32) each, 23.4 mW in all.

Scan
----

Every flip-flop is a scan flip-flop (SDFH), swapped and stitched by the project's own scripts.
There are 18 chains, by domain, so that no chain crosses trees: one per lane on ``core_clk``, one per lane on ``up_clk[i]``, one on ``fab_clk`` and one for the shared ``core_clk`` logic.
No chain ends on a synchronizer's first stage.

``scan_en`` reaches the SE pins through a buffered tree from the west pin: a buffer at the pin, and one branch for each chain, which holds one domain's flip-flops in one region.
Each branch has leaves of up to 24 SE pins and nodes of up to six buffers, each buffer at the centre of its loads, and the branches join in nodes of up to six on the way to the pin buffer.
The clock tree stage and the ECO repair slew, capacitance and fanout on it with the case analysis of both modes released.

In scan shift every domain runs on ``scan_clk``, so a path between domains sees the difference of their trees, up to 300 ps against about 60 ps of data delay.
The flow adds buffers to ``scan_clk`` at the mux input of each shorter domain until the mean arrival at SS of that domain's crossing registers meets the mean of the registers that it exchanges data with in shift mode, found by query, and then repairs hold in shift mode.
The flow's shift-mode sessions read the sequential libraries without the clock gates' ``when`` condition on the falling arc, as sign-off does, because with SE held at 1 OpenSTA otherwise passes no rising edge through a gate and leaves its registers unclocked.

Size
----

The plan estimates about 50,000 synthesized cells, and placement adds the tree, repair and hold buffers.
The lookup table costs about 75 cells per entry per lane, so each step of 8 entries moves the total by about 4,800.
``LUT_DEPTH`` is set from the first synthesis to come nearest 50,000 placed instances, within 8 to 32, and the counts are recorded with that run.
