Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan.
Each worked concrete cases through it and reported only faults that a failing case shows.
A second reading of the plan and the requirements found cases S1 to S6, and the Murphi models of the retransmission protocol found M1 and M2.
Every fix below is in the specification and the interface document, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One in-order queue: a full-window replay on lane 3 (about 1,100 cycles without taking words) puts a lane-3 beat at the head within 8 reads, and the other seven lanes underrun for about 1,000 cycles. Blanking, a disabled lane, a line sent as one burst or a configuration read held by ``m_axis_tready`` do the same.
     - high
     - Per-lane queues of 16 beats in the two register files and a 4-beat configuration queue, round-robin dispatch over queues whose gearbox has room, and ``s_axis_dest_ready[8:0]``, which the source must obey.
     - bench ``test=workload`` (replay on one lane, ``m_axis_tready`` low, every lane at 1000 words per 1000 cycles); bench ``test=config`` (blanking and a disabled lane under load)
   * - R2
     - The packetizer registers packet N+1's header in cycle -1 and the request arrives in cycle 0. N+1 is either finished first (first replayed word near cycle 75) or cut. A request that waits mid-packet for the oldest entry replays words overwritten while it waited.
     - high
     - The output mux is the commit point for sequence numbers, table entries and window writes. From cycle 0 a waiting request keeps the mux from taking a new header, which waits in the packetizer's output register, and the request is matched only when it wins the mux.
     - bench ``test=replay`` (requests in each of the four cycles before a packet start, a request mid-packet for the oldest entry)
   * - R3
     - The window SRAM has no write mask. With full rows only, a request for the newest packet replays stale words as its CRC. With a partial row flushed, the oldest packet's first words are overwritten.
     - high
     - Whole-row writes only, and the reader takes the row being filled from the packer register.
     - bench ``test=replay`` (newest packet ending mid-row, oldest starting mid-row); Murphi model of the replay pipeline at 4 rows
   * - R4
     - With ``up_rst_n[3]`` held 40 ns the upstream side clears its pointer only at its second synchronized edge (about 130 ns), while the core side, open from 56 ns, reads three old messages. With ``up_clk`` stopped, ``core_rst_n`` alone does the same at any length.
     - high
     - A four-phase clear handshake per crossing that the read side must see complete after its own reset, a clock-alive detector per ``up_clk``, the lane's upstream closed while its clock is stopped, and least reset lengths derived from the synchronizers.
     - bench ``test=resets`` (``core_rst_n`` with ``up_clk`` stopped and restarted, each reset alone at its least length in mid-traffic); bench ``test=sweep`` (a reset in each cycle of a crossing transfer)
   * - R5
     - With k reads outstanding, a serial drain puts the first replayed word at cycle 7 + k, 10 cycles at k = 3.
     - medium
     - The new read issues the cycle after the pointer moves, and responses carry an epoch bit, so stale ones are dropped on return.
     - bench ``test=replay`` (latency figure, request during a replay)
   * - R6
     - ``set_max_delay -datapath_only`` stops OpenSTA's ``read_sdc``, and with the ASAP7 Liberty units ``-max 0.44`` means 0.44 ps.
     - high
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and every SDC value in ps and fF.
     - CI flow through global placement; ``signoff run --early`` in both modes
   * - R7
     - An inverter alone puts the forwarded edge about 445 ps after the data at SS, 437 ps with derates, and misses the checked window (470 to 552 ps) by 33 ps at SS and 3 ps at FF.
     - high
     - An inverter and a buffer chain sized from the Liberty to land at 511 ps at both corners, then the same output buffer and wire as the data.
     - lane skew table at SS and FF; sign-off output delay items of every lane
   * - R8
     - About 144 gates below the taps (one per table entry, lane and parity) add 47 to 98 ps behind each at SS, giving 72 to 123 ps of skew and up to 398 ps of insertion.
     - high
     - Gates at tap level only, ICGx4 or stronger, every sink behind exactly one gate, D-input enables for narrow registers.
     - the project's ``core_clk`` skew and insertion script on the routed design
   * - R9
     - Table entries behind a gate whose enable is 0 during reset keep their power-up valid bits, so the first request after reset can hit two entries and replay unwritten words.
     - high
     - Every gate's enable includes its domain's synchronized reset.
     - gate-level simulation from random starts with a request as the first access after reset; the four-state simulation with lanes disabled
   * - R10
     - A write that disables lane 2 or changes its line length is applied while the frame's last line is still queued, so the tail is cut or packed with new settings.
     - medium
     - Lane settings are double-buffered and applied at the next frame start (enable at the next packet boundary), with a frame counter for the host.
     - bench ``test=config`` (line length and enable changed with data queued)
   * - R11
     - After ``core_rst_n`` alone the source resumes mid-packet and ``cfg_ctrl`` takes a data beat as a header. A beat with TKEEP 0 and TLAST 1 needs a 17th byte count.
     - medium
     - After a clear, each destination's beats are dropped through its next TLAST and counted. Null beats carry no bytes and are not queued.
     - bench ``test=sweep`` (resets across a configuration beat); bench ``test=resets`` (drop after a clear); bench ``test=errors`` (null last beat)
   * - R12
     - At the window row's height, eight 24 um columns and an 8.36 um shadow SRAM need 200.36 um of a 200 um core.
     - medium
     - Both shadow SRAMs stand above the window row, flush with the west and east edges, with channels.
     - CI floorplan check (overlap, halo, channels, pin sides)
   * - S1
     - Thirteen packets of 93 words: the write pointer is 185, so the packer holds only word 184 of row 46, and packet 2 starts at word 186. A request for it reads row 46, and a whole-row bypass returns leftover data in words 186 and 187 that the SRAM still holds correctly. The encoder then adds valid parity over wrong words. Lengths that are multiples of four hide it.
     - high
     - The bypass selects per word: words below the packer's fill level come from the packer, the rest from the SRAM.
     - bench ``test=replay`` (oldest packet at every row offset); reference model test of the same case
   * - S2
     - Eight lanes leave blanking together with two beats in each gearbox. Dispatch grants fall in cycles 8 to 15, and the last lane's beat reaches its gearbox in cycle 18, so words are missing in cycles 16 and 17 inside a packet. The planned workload starts its lanes staggered and can pass.
     - medium
     - Three beats per gearbox, counting beats in flight, so a refill has 16 cycles against 11 needed.
     - bench ``test=burst`` (all lanes start payload in the same cycle after blanking)
   * - S3
     - After power-up the host sends a one-beat configuration packet with TLAST. Dropping through the next TLAST after any clear discards it, and the first line to each lane is lost the same way.
     - medium
     - A mid-packet bit per destination survives ``core_rst_n``, and only the rest of an interrupted packet is dropped. After ``fab_rst_n``, which loses the bits, the source sends a null last beat to each destination first.
     - bench ``test=resets``; reference model test
   * - S4
     - A read blocked by a full read-back queue holds a settings write in the configuration queue while the frame's first line reaches the packetizer through its own queue, so the frame starts with the old settings.
     - medium
     - The interface document fixes the host's order: write after the previous frame has started, read back, then send the new frame's first line.
     - bench ``test=config`` (read-back stalled)
   * - S5
     - Parity follows the last packet word for 8 cycles. A request that arrives as the last word leaves the mux finds the encoder busy until cycle 10, and its first word reaches the pins in cycle 11.
     - high
     - Parity counts as part of the packet, and the match and first read are done during the parity, so the first replayed word follows the last parity word with no idle cycle.
     - bench ``test=replay`` (requests in every cycle of the parity)
   * - S6
     - ``core_rst_n`` alone, with ``fab_clk`` running and ``m_axis_tready`` low: the read-back clear withdraws an offered word 4 to 5 ``fab_clk`` cycles later without a handshake, against AXI4-Stream, and when word 0 was taken before the reset, word 1 never comes and the NoC sees a packet of three words.
     - high
     - A packet is read from the queue whole and its second word held on the ``fab_clk`` side, so an offered word stays until taken and an offered packet ends with its TLAST. No new packet is offered once the reset has acted.
     - bench ``test=readback`` (``core_rst_n`` alone with word 0 or word 1 waiting); the bench's ``m_axis`` stability assertion in every run
   * - M1
     - The plan's rule that the first replayed word follows the last parity word with no idle cycle: a request that reaches the crossing output in the last two parity cycles is matched too late for that, since match, read and capture take 3 cycles (counterexample of the replay pipeline model).
     - low
     - The interface document gives the general timing, first replayed word at max(c+6, P+1), which stays within the 9-cycle limit.
     - bench ``test=replay`` (a request in each of the last three parity cycles)
   * - M2
     - If stale responses stay in the response queue after a request moves the pointer and drain one per cycle, the count holds back the new read and the restarted replay starts one cycle late (counterexample of the replay pipeline model, R5 again).
     - medium
     - The response queue is emptied when the pointer moves, and only the read still in the SRAM is dropped by its epoch bit.
     - bench ``test=replay`` (a request during a replay with the reader ahead); the replay pipeline model

Ordering after RTL freeze
-------------------------

Cases O1 to O4 were found at the ports with legal input on the RTL frozen at a62f3a3, and each was repaired in the RTL and laid out again in runs 18 to 20; run 20 is signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A packet waits in underrun while requests for 1 and then 2 arrive. The second request is matched while the first replay is still being fetched, empties the response queue and restarts the replay, so packet 1 is never replayed. With ``core_clk`` stopped, only the last of several requests is served.
     - high
     - A request is matched only once the answer to the lane's previous request has started: its first replayed word taken by the mux, or its miss packet built. The waiting request holds back no header meanwhile, so the first replay can start.
     - bench ``test=ordering`` (two requests behind a held packet on every lane, hit and miss in both orders; requests reaching idle lanes while ``core_clk`` is stopped); reference model test of two queued requests
   * - O2
     - At ``LUT_DEPTH`` 9 and above, a replay that starts in the window row being filled, after the write position, reads one row and waits for the rest, so the lane hangs with ``LANE_STATUS`` 7 until ``core_rst_n``.
     - high
     - Such a start reads the whole window, and the row being filled last again for its new words.
     - ``make bench-depth`` (``test=window_row`` at ``LUT_DEPTH`` 32, starts 1021 to 1024 words back at every row position)
   * - O3
     - Two tunneled reads wait behind a packet held in underrun. The engine holds one response per lane, so the second read is executed only after the first response has left, and a video packet goes between the responses. The late read can return a host write that reached the block after it.
     - high
     - Four response places per lane, each kept for a read as it is taken, so every read is executed within 16 cycles. A read on its way holds back the lane's next video packet.
     - bench ``test=ordering`` (two to four reads behind a held packet, host writes to the same words after the reads)
   * - O4
     - ``fab_rst_n`` while a read waits in the command executor for read-back room: after the clear, the answer is pushed into the empty queue and reaches the host after the reset, so every later answer is paired with the wrong read.
     - high
     - ``fab_rst_n`` seen in ``core_clk`` discards a command waiting in the dispatcher and the answer of a read not yet in the read-back queue. A write already started completes.
     - bench ``test=readback`` (the failing case, and ``fab_rst_n`` swept over 26 offsets after a read is taken, with and without read-back room)

Clock tree of run 17
--------------------

Run 17 rebuilds the ``core_clk`` tree with SLVT cells, the two-stage gate ICGx8DC for every gate and copy, and taps of at most eight copies.
Because this changes the cells that every gate enable and every tap drives, cases C1 to C4 were worked from the SS Liberty and from the clock tree stage on run 16's placement before the tree was routed. C5 was found by run 17's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The ICGx8DC clock pin is 5.9 fF against 2.2 fF for the ICGx4. A tap with 15 copies then carries about 100 fF, and its INVx13 takes about 51 ps with a slew of 96 ps at SS. On run 16's placement the tap outputs spread from 255.6 to 273.3 ps, and the latest sink was 360.0 ps at the clock tree stage.
     - high
     - A tap drives at most eight copies. Each further group, split by place, has an INVx13 of its own at its centre, fed from the same branch net (10 more taps). The latest sink came to 353.9 ps before the leaf balance.
     - clock tree stage of run 17; ``make check-clock`` (run 17: 266.0 to 319.0 ps, skew 53.0 ps at SS)
   * - C2
     - The ICGx8DC needs 61 to 69 ps of enable setup at SS against 45 ps for the LVT ICGx4, so every gating check loses about 18 ps. Run 16's worst setup at SS was +6.6 ps, on such a check.
     - high
     - None in the structure. The registers that drive the enables sit below copies that are 20 to 70 ps faster, which gives most of it back, and the clock tree stage, the route stage and the ECO repair gating checks like any other setup path.
     - sign-off setup at SS (run 17: +10.2 ps, on a register path; no gating check is the worst)
   * - C3
     - Every tree cell in SLVT (about 790 cells, ICGx8DC among them) leaks several times more than in LVT, and SLVT must stay under 28% of instances.
     - low
     - None needed. The tree is under 1% of instances, and leakage at TT is a small part of the workload's power.
     - ``make check-slvt`` (run 17: 9.9%); sign-off power (run 17: 94.4 mW against 92.9 in run 16)
   * - C4
     - A faster tree moves ``core_clk`` against ``fab_clk`` and the ``up_clk[i]`` trees in scan shift, where every domain runs on ``scan_clk``, and shortens the lanes' clock-to-output.
     - medium
     - The clock tree stage balances the domains in shift mode by query, and sizes the forwarded clocks against their lane's registers again, after the tree is built.
     - sign-off hold in shift mode (run 17: +9.5 ps at SS, +11.2 ps at FF); ``make check-lanes`` (run 17: pass)
   * - C5
     - The kit's DRC deck asks 23 nm corner to corner between two V1s that both carry an M2 end cap (V1.S.2), while the technology LEF gives the router 18 nm. The ICGx8DC draws twelve V1s in its pins, so a router via on a pin can land between the two. Run 17's sign-off DRC found one such pair on the clock pin of ``u_cfg_ctrl.u_cg.u_icg_copy97``, 18.4 nm from one of the cell's own V1s.
     - high
     - While the detailed router runs, in the route stage and in each ECO round, every V1 of every placed cell (pins and obstructions) is covered by an obstruction 5 nm larger on each side, and the obstructions are removed before the database is written (flow/scripts/cut_keepout.tcl).
     - sign-off drc (runs 18 to 20: no V1.S.2 marker in the windows that the deck ran on)
