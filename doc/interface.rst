Lanark-ATX interface
====================

This document gives what is seen at the ports and registers of ``lanark_atx``.
A testbench and a reference model can be written from it alone.
Word, byte and bit numbering is little-endian throughout: bit 0 is the least significant bit, and byte 0 of a bus is bits 7 to 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 16 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - network clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``up_clk[7:0]``
     - in
     - 8
     -
     - upstream clock of lane i, 25 MHz, asynchronous to every other clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - network-side reset, active low
   * - ``up_rst_n[7:0]``
     - in
     - 8
     - asynchronous
     - reset of the upstream receiver of lane i, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - ``scan_clk``
     - scan chains; ``scan_out`` is 0 in functional mode
   * - ``s_axis_tdata[127:0]``
     - in
     - 128
     - ``fab_clk``
     - ingest data
   * - ``s_axis_tkeep[15:0]``
     - in
     - 16
     - ``fab_clk``
     - byte enables
   * - ``s_axis_tdest[3:0]``
     - in
     - 4
     - ``fab_clk``
     - destination: 0 to 7 lanes, 15 configuration
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1
     - ``fab_clk``
     - AXI4-Stream
   * - ``s_axis_tready``
     - out
     - 1
     - ``fab_clk``
     - AXI4-Stream
   * - ``s_axis_dest_ready[8:0]``
     - out
     - 9
     - ``fab_clk``
     - per-destination ready; bit 8 is TDEST 15
   * - ``m_axis_tdata[31:0]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 34
     - ``fab_clk``
     - read-back stream
   * - ``m_axis_tready``
     - in
     - 1
     - ``fab_clk``
     - read-back stream
   * - ``tx_data[127:0]``
     - out
     - 128
     - ``tx_fclk[i]``
     - lane i word on bits 16i+15 to 16i
   * - ``tx_valid[7:0]``
     - out
     - 8
     - ``tx_fclk[i]``
     - lane i word valid
   * - ``tx_fclk[7:0]``
     - out
     - 8
     -
     - forwarded clock of lane i, ``core_clk`` inverted
   * - ``up_data[31:0]``
     - in
     - 32
     - ``up_clk[i]``
     - lane i upstream nibble on bits 4i+3 to 4i
   * - ``up_valid[7:0]``
     - in
     - 8
     - ``up_clk[i]``
     - lane i nibble valid

Every input is sampled on the rising edge of its clock.
``tx_data`` and ``tx_valid`` change on the rising edge of ``core_clk`` and are captured by the serializer on the rising edge of ``tx_fclk[i]``, half a period later.
While ``tx_valid[i]`` is low, lane i's bits of ``tx_data`` are 0.
``tx_fclk`` runs whenever ``core_clk`` runs, in reset too, once ``core_rst_n`` has reached the lanes: from power-up it may stand still until the fourth rising edge of ``core_clk`` after ``core_rst_n`` is first asserted.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk``, ``fab_clk``, ``up_clk[7:0]``
   * - scan shift
     - 1
     - 1
     - ``scan_clk`` clocks every register

In scan shift, chain k shifts from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of ``scan_clk``.
Chains 0 to 7 hold lane k's ``core_clk`` registers, chains 8 to 15 lane k-8's ``up_clk`` registers, chain 16 the ``fab_clk`` registers and chain 17 the shared ``core_clk`` registers.
The chain lengths are given by the layout and listed in the integration notes.

In functional mode ``core_clk`` may stop between edges.
Upstream messages then wait in the crossing (within the limit given under Crossing) and beats wait in the ingest queues, so nothing is lost.

Ingest
------

Beats
~~~~~

A beat is taken in each ``fab_clk`` cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
A packet is the run of beats to one destination up to and including the beat with ``s_axis_tlast`` high.
Packets to different destinations may be interleaved beat by beat.

The bytes of a beat are those whose ``s_axis_tkeep`` bit is 1.
They must be contiguous from byte 0, so ``s_axis_tkeep`` is one of 0x0000, 0x0001, 0x0003, and so on to 0xFFFF.
Each beat is checked as follows.

.. list-table::
   :header-rows: 1

   * - beat
     - action
   * - TDEST 0 to 7 or 15, contiguous TKEEP
     - queued for its destination
   * - TDEST 8 to 14
     - taken and dropped, counted in ``INGEST_BAD_DEST`` only, whatever its TKEEP
   * - TKEEP not contiguous from byte 0
     - queued as a beat of no bytes with its TLAST, counted in ``INGEST_FORMAT_ERRORS``
   * - TKEEP 0 with TLAST 1 (null last beat)
     - ends the packet, carries no bytes, not an error
   * - TKEEP 0 with TLAST 0
     - taken and dropped, counted in ``INGEST_FORMAT_ERRORS``

A beat dropped for its TDEST, or for TKEEP 0 without TLAST, neither starts nor ends a packet, and leaves the drop rule's per-destination bit below unchanged.
A beat that the drop rule takes sets or clears that bit like any other beat.
A beat counts at most once in each counter.
A beat with a non-contiguous TKEEP counts in ``INGEST_FORMAT_ERRORS`` whether or not the drop rule below takes it, and in ``INGEST_DROPPED`` as well when it does.
A configuration beat with another fault counts in ``INGEST_FORMAT_ERRORS`` only when the drop rule does not take it.
A beat with TKEEP 0 and TLAST 0 counts only in ``INGEST_FORMAT_ERRORS`` and never ends a drop.

Flow control
~~~~~~~~~~~~

Each lane has a queue of 16 beats and the configuration destination a queue of 4 beats.
``s_axis_dest_ready[d]`` (bit 8 for TDEST 15) is high while queue d can take at least 4 more beats, counting the beat taken in the same cycle.
The source must offer a beat for destination d only in a cycle in which ``s_axis_dest_ready[d]`` is high.
A source that keeps this rule never sees ``s_axis_tready`` low outside a reset or a clear.

``s_axis_tready`` is low while the ingest side is in reset or a clear is in progress, and in the cycle after a beat has filled any queue.
A source that breaks the rule therefore stalls every destination until the full queue drains.
Both outputs are registered and depend on no input in the same cycle.

A lane that stops taking words (while disabled, during blanking or a replay) lets its own queue fill and its ready bit fall.
Other lanes go on at full rate.

Lane data
~~~~~~~~~

A lane sees its beats as a stream of 16-bit words.
A beat of n bytes gives ceil(n/2) words, word k being bytes 2k (low) and 2k+1 (high).
If n is odd, the high byte of the last word is 0.
A lane ignores TLAST, and a line is exactly ``LINE_LENGTH`` words of this stream.
Beats of no bytes give no words.

Drop after a clear
~~~~~~~~~~~~~~~~~~

The ingest side keeps, per destination, a bit that is set by a beat without TLAST and cleared by a beat with TLAST.
When the queues are cleared by ``core_rst_n`` while ``fab_rst_n`` is high, each destination whose bit is set drops its next beats up to and including the next beat with TLAST.
A destination whose bit is clear loses nothing more.

After ``fab_rst_n`` the bits are lost, so every destination drops its beats up to and including its first beat with TLAST.
After a ``fab_rst_n`` (power-up included) the source must therefore send a null last beat to each destination it will use before that destination's first packet.

Every beat dropped by this rule is counted in ``INGEST_DROPPED``, the beat with TLAST that ends the drop included.
A beat taken between the start of a reset and the fall of ``s_axis_tready`` is lost with the queues, and may or may not be counted.

Configuration
-------------

Commands
~~~~~~~~

Each beat to TDEST 15 with TKEEP 0xFFFF is one command.
Commands are executed in the order they were taken.
A null last beat is ignored.
Any other TKEEP is counted in ``INGEST_FORMAT_ERRORS`` and the command is not executed.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - opcode: 0x01 write, 0x02 read; any other value is counted in ``INGEST_FORMAT_ERRORS`` and ignored
   * - 15:8
     - ignored
   * - 31:16
     - register address
   * - 63:32
     - write data
   * - 127:64
     - ignored

A write to an address with no register, or to a read-only register, has no effect.

Read-back
~~~~~~~~~

Each read gives a packet of two words on ``m_axis`` (AXI4-Stream, a word moves when ``m_axis_tvalid`` and ``m_axis_tready`` are high).

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:16
     - register address
   * - 0
     - 15:0
     - status: 0 for a register, 1 for an address with no register (data 0)
   * - 1
     - 31:0
     - register value; ``m_axis_tlast`` is high on this word

The read-back queue holds 8 words.
While it cannot take a read's two words, command execution stops, and the configuration queue fills.
``m_axis_tready`` low therefore holds back configuration only.

In ``core_rst_n`` alone (``fab_rst_n`` high, ``fab_clk`` running), a word already offered on ``m_axis`` stays, with its data and TLAST, until it is taken, and a packet whose word 0 has been offered ends with its word 1 and TLAST.
Read-backs not yet offered are lost with the queue, and no new packet is offered from 8 ``fab_clk`` cycles after the start of ``core_rst_n`` until the clear ends.
In ``fab_rst_n``, the answer of a read that has not entered the read-back queue when the reset reaches ``core_clk`` is discarded, as is a command taken from the configuration queue whose execution has not started.
A write command whose execution has started completes.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide, and unused bits read 0.
Lane counters are 16 bits and the ingest counters 8 bits.
All counters count from 0 after the reset of their domain, and wrap.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C415458
   * - 0x0001
     - ``CAPABILITY``
     - RO
     - bits 7:0 ``LUT_DEPTH``
   * - 0x0002
     - ``INGEST_DROPPED``
     - RO
     - beats dropped after a clear (8 bits)
   * - 0x0003
     - ``INGEST_BAD_DEST``
     - RO
     - beats to TDEST 8 to 14 (8 bits)
   * - 0x0004
     - ``INGEST_FORMAT_ERRORS``
     - RO
     - beats with a TKEEP or opcode fault (8 bits)
   * - 0x0005
     - ``SCRATCH``
     - RW
     - 32 bits, no function
   * - 0x0100 + 0x20 i
     - ``LANE_ENABLE``
     - RW
     - bit 0, pending copy
   * - 0x0101 + 0x20 i
     - ``LINE_LENGTH``
     - RW
     - bits 6:0, payload words of a line, 1 to 112, pending copy
   * - 0x0102 + 0x20 i
     - ``LINE_PERIOD``
     - RW
     - bits 15:0, pending copy
   * - 0x0103 + 0x20 i
     - ``DATA_TYPE``
     - RW
     - bits 7:0, pending copy
   * - 0x0104 + 0x20 i
     - ``FRAME_LINES``
     - RW
     - bits 15:0, lines of a frame, pending copy
   * - 0x0108 + 0x20 i to 0x010C + 0x20 i
     - active copies
     - RO
     - the values in use, in the order above
   * - 0x0110 + 0x20 i
     - ``FRAME_COUNT``
     - RO
     - frames started
   * - 0x0111 + 0x20 i
     - ``LANE_STATUS``
     - RO
     - bit 0 active enable, bit 1 ``up_clk[i]`` alive, bit 2 replay in progress
   * - 0x0112 + 0x20 i
     - ``UNDERRUNS``
     - RO
     - cycles in which a packet word was missing
   * - 0x0113 + 0x20 i
     - ``PACKETS_SENT``
     - RO
     - new packets committed, control packets included
   * - 0x0114 + 0x20 i
     - ``RETX_REQUESTS``
     - RO
     - retransmission requests taken
   * - 0x0115 + 0x20 i
     - ``RETX_MISSES``
     - RO
     - requests that matched no table entry
   * - 0x0116 + 0x20 i
     - ``UP_CRC_ERRORS``
     - RO
     - upstream frames with a CRC fault
   * - 0x0117 + 0x20 i
     - ``UP_FRAME_ERRORS``
     - RO
     - upstream frames cut short or of an unknown type
   * - 0x0118 + 0x20 i
     - ``GPIO``
     - RO
     - bits 7:0 of the last GPIO message
   * - 0x1000 + 0x40 i + w
     - shadow word w of lane i
     - RW
     - 32 bits, w from 0 to 63

After ``core_rst_n``, ``SCRATCH`` and ``GPIO`` read 0, and the pending and active copies hold ``LANE_ENABLE`` 0, ``LINE_LENGTH`` 64, ``LINE_PERIOD`` 0, ``DATA_TYPE`` 0x2B and ``FRAME_LINES`` 1.
A write of ``LINE_LENGTH`` whose 32-bit value is 0 or more than 112 stores 112.
``DATA_TYPE`` values 0xF0 to 0xFF are reserved for control packets and must not be written.
The ingest counters are kept on ``fab_clk`` and read through synchronizers, so a read can lag the count by a few cycles.

Lane settings
~~~~~~~~~~~~~

A write lands in the pending copy.
``LINE_LENGTH``, ``LINE_PERIOD``, ``DATA_TYPE`` and ``FRAME_LINES`` are copied to the active copy at the lane's next frame start, that is, when the first video packet of a frame is started.
``LANE_ENABLE`` is copied in every cycle in which the lane has no packet started, so right after a write to an idle lane its active copy and ``LANE_STATUS`` bit 0 read the new value.
A frame therefore never mixes old and new settings.

``FRAME_COUNT`` reads k after the first line of frame k-1 has started, so frame k takes the pending copy as it stands when its first line starts.
Because configuration and line data travel in separate queues, the host must use this order to change the settings of frame k:

#. wait until ``FRAME_COUNT`` reads k (frame k-1 has started),
#. write the pending copy,
#. read any register and wait for its read-back (commands are executed in order, so the writes have landed),
#. only then send frame k's first line.

A settings write that reaches the lane while frame k-1 is still queued is therefore applied to frame k, never to frame k-1.

Downstream packets
------------------

Format
~~~~~~

Each lane sends packets of 16-bit words.
A packet is a header, a payload, a CRC and the Reed-Solomon parity.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - H0
     - bits 15:8 packet type, bits 7:0 sequence number
   * - H1
     - payload length L in words
   * - H2
     - frame number (bits 15:0 of the frame's ``FRAME_COUNT`` value before it started)
   * - H3
     - line number in the frame, from 0
   * - P0 to P(L-1)
     - payload
   * - C0
     - CRC bits 15:0
   * - C1
     - CRC bits 31:16
   * - R0 to R7
     - Reed-Solomon parity

Packet types:

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - L
     - payload
   * - ``DATA_TYPE``
     - video line
     - ``LINE_LENGTH``
     - the line's words
   * - 0xF0
     - shadow read response
     - 4
     - P0 word address w (bits 5:0), P1 data bits 15:0, P2 data bits 31:16, P3 0
   * - 0xF1
     - retransmission miss
     - 4
     - P0 requested sequence number (bits 7:0), P1 to P3 0

Control packets carry H2 and H3 as 0.
Each lane numbers its new packets 0, 1, 2 and so on after ``core_rst_n``, modulo 256, control packets included.

The CRC is CRC-32 as in IEEE 802.3: polynomial 0x04C11DB7, reflected input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF.
It covers H0 to P(L-1) as bytes, each word low byte first.
(For the bytes of "123456789" it gives 0xCBF43926.)

The parity is a systematic Reed-Solomon code over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02, and the generator g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15).
The message symbols are the bytes of H0 to C1, each word low byte first, the first byte being the highest power.
The parity symbols q0 to q15 are the coefficients of x^15 down to x^0 of the remainder of m(x) x^16 divided by g(x).
Parity word Rj carries q(2j) in bits 7:0 and q(2j+1) in bits 15:8, so the symbols leave in order.
A packet has at most 118 message words (236 symbols), within the code's 239.

Timing
~~~~~~

Words of one packet leave on consecutive cycles, with ``tx_valid[i]`` high, provided that a video packet's line arrives in full beats (16 bytes), its last beat excepted.
Where the next word of a video line has not reached the lane (an underrun), the packet pauses, with ``tx_valid[i]`` low, until the word arrives, and each such cycle is counted in ``UNDERRUNS``.
A lane is fed one beat at a time and holds three beats, so shorter beats can pause a packet in this way although every word is queued.
The parity words follow C1 with no gap.
Packets are sent back to back when the lane has data and ``LINE_PERIOD`` allows.

``LINE_PERIOD`` is the least number of cycles between the H0 words of two consecutive new video packets of a lane, and replayed and control packets do not restart the count.
The gap before the first packet of a frame is set by the copy in use for the packet before it.
A value of 0 or less than the packet length gives back-to-back packets.

A video packet starts only while the lane is enabled, and when the lane has the line's first word.
Control packets are sent whether the lane is enabled or not, and go ahead of the next video packet.
A lane that is disabled while a video packet is in progress finishes that packet.

Line and frame
~~~~~~~~~~~~~~

Video packets of a frame carry line numbers 0 to ``FRAME_LINES`` - 1 (0 is taken as 1).
The frame number of frame k is k, counted from 0 after ``core_rst_n``.
``FRAME_COUNT`` increments when line 0 of a frame starts.

Upstream
--------

Frames
~~~~~~

Lane i receives nibbles on ``up_data[4i+3:4i]`` at each rising edge of ``up_clk[i]`` with ``up_valid[i]`` high.
A frame is 16 nibbles, first nibble most significant, giving 64 bits F[63:0].
A frame starts at the first nibble after ``up_valid[i]`` was low, or after the last nibble of a frame.
Frames may follow each other with no gap.
A frame in which ``up_valid[i]`` falls before its 16th nibble is dropped and counted in ``UP_FRAME_ERRORS``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type
   * - 59:56
     - 0
   * - 55:48
     - argument
   * - 47:16
     - data
   * - 15:0
     - CRC

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR, over F[63:16] from bit 63 down.
(For "123456789" it gives 0x29B1.)
A frame with a wrong CRC is dropped and counted in ``UP_CRC_ERRORS``.
A frame with a good CRC and a type or bits 59:56 not in the table below is dropped and counted in ``UP_FRAME_ERRORS``.

.. list-table::
   :header-rows: 1

   * - type
     - message
     - argument
     - data
   * - 0x1
     - retransmission request
     - sequence number
     - ignored
   * - 0x2
     - shadow write
     - bits 5:0 word address, bits 7:6 ignored
     - value
   * - 0x3
     - shadow read
     - bits 5:0 word address, bits 7:6 ignored
     - ignored
   * - 0x4
     - GPIO
     - ignored
     - bits 7:0 to ``GPIO``

Crossing
~~~~~~~~

Good messages pass a queue of 4 messages into ``core_clk``.
A message is in the crossing output register at the third or fourth rising edge of ``core_clk`` after the rising edge of ``up_clk[i]`` that samples its last nibble, depending on where the synchronizer resolves, provided the queue ahead of it is empty.
Messages of one lane are executed in the order they arrived.
A retransmission request stays in the crossing output register until it is served, that is, matched against the table.
This happens at a packet boundary, and only once the answer to the lane's previous request has started: its first replayed word taken by the output mux, or its miss packet built.
The lane's next message enters the register in the following ``core_clk`` cycle.
A message still in the crossing, its output register included, is discarded when ``up_clk[i]`` is taken as stopped or ``up_rst_n[i]`` is asserted.

The queue has no full flag, because nothing but the clear handshake crosses back into ``up_clk[i]``, and a fifth waiting message overwrites the oldest one.
At the stated rates messages wait only while a request waits behind a packet that an underrun holds up, or while ``core_clk`` is stopped.
The host must therefore keep either from lasting longer than four upstream frames (64 ``up_clk[i]`` cycles) while the link partner can send.

Retransmission
--------------

Window and table
~~~~~~~~~~~~~~~~

Each lane keeps the last 1024 words it committed (H0 to C1 of its new packets, without parity) and a table of its last ``LUT_DEPTH`` new packets.
A packet is committed as it is sent for the first time.
A table entry is removed when the window overwrites the packet's first word.
``LUT_DEPTH`` is 8, and ``CAPABILITY`` gives it.

Requests
~~~~~~~~

A request for sequence number s means go-back-N.
If s is in the table, the lane sends packet s again, then every later packet in the table in order, each with the same words and parity as the first time, and then goes on with new packets.
Replayed packets keep their sequence numbers, are not committed again and are not counted in ``PACKETS_SENT``.
If s is not in the table, the lane sends a retransmission miss packet (a new packet, with its own sequence number) and counts the miss.
At most one video packet that the lane had already prepared goes ahead of each miss packet.
A miss packet and a shadow read response that wait together leave in either order.

Requests of one lane are served in the order they arrived.
A request that arrives while a packet is being sent (new or replayed, parity included) is served when that packet's last parity word has left.
In general, a request in the crossing output register in cycle c puts its first replayed word at the pins in cycle max(c+6, P+1), where P is the cycle in which the last parity word of the packet in progress reaches the pins.
The first replayed word therefore follows that parity word with no idle cycle when the request arrived at least 5 cycles before it.
A request that arrives during a replay ends the replay at the end of the packet being replayed, and the replay restarts from the request's own sequence number.
If that number is not in the table, the replay ends there and a miss packet follows, as for any miss.
Packets that were queued for sending wait until the replay ends.

Latency
~~~~~~~

The lane is between packets in cycle c when the last parity word of its previous packet reaches the pins no later than cycle c+5, and no new packet word reaches the pins after that except the replay.
A request that is in the crossing output register in cycle c, with the lane between packets, puts the first replayed word (H0) at the pins in cycle c+6.
The requirement's limit is c+9.
The delay from the up_clk edge that samples the request's last nibble to the first replayed word is therefore 9 or 10 ``core_clk`` cycles.

From the cycle in which a request is in the crossing output register, the lane starts no new packet until the request has been served.
A packet whose first word would have reached the pins in cycle c+3 or later, new or replayed, is therefore sent after the replay.
The output mux takes a header three cycles before it reaches the pins, so the packet being replayed, which a request during a replay lets finish, is the one whose header the mux has taken.
The one exception is a request behind a miss packet that has not yet been built.
It waits without holding back new packets, so that the miss packet can leave behind a packet already prepared, and it is served by the general rule once the miss packet's last payload word has reached the output mux.

Shadow registers
----------------

Each lane has 64 shadow words of 32 bits, reached by tunneled messages of that lane and by the host at 0x1000 + 0x40 i + w.
The contents are not cleared by any reset and are unknown after power-up until written.
A tunneled read answers with a shadow read response packet on its own lane, holding the word's value when the read is executed.
The read is executed within 16 ``core_clk`` cycles of reaching the crossing output register, and its response goes ahead of the next video packet that the lane has not yet prepared.
A lane holds up to four responses that wait to be sent, which the limit on waiting messages under Crossing never exceeds.

Accesses of one source are executed in order.
The order between accesses of two sources (the host and a lane, or two lanes) is free unless one access had been answered, or for a tunneled read executed, before the other reached the block.
A host access reaches the block when its command beat is taken, and a tunneled access at the ``up_clk[i]`` edge that samples its last nibble.
A write counts as answered once a later read of its own source has been answered.
A word written by two sources holds the value of whichever write was executed last.
The next read from either source returns that value.

Resets
------

All three resets are asynchronous at the pins and may be asserted in any cycle.
Each is synchronized in every domain it clears, and their effects are as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - least length
     - effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears every ``core_clk`` register: lane settings to their reset values, counters, sequence numbers, the window and table of every lane, configuration and the shadow engine's state. Clears the ingest queues, the read-back queue and all upstream queues by their clear handshakes. The ingest side drops the rest of each interrupted packet (see Drop after a clear).
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - Clears every ``fab_clk`` register, the ingest queues and the read-back queue. Lanes keep their settings and go on sending what they already hold, then underrun if a packet is left unfinished. The next packet to every destination is dropped up to its first TLAST.
   * - ``up_rst_n[i]``
     - 4 ``up_clk[i]`` cycles
     - Clears lane i's upstream receiver and its queue. A frame in progress is lost. Nothing else changes, the counters of lane i included.

While a reset or a clear of the ingest queues is in progress, ``s_axis_tready`` and ``s_axis_dest_ready`` are low.
``m_axis_tvalid`` is low in ``fab_rst_n`` (for ``core_rst_n`` alone see Read-back), and ``tx_valid`` is low in ``core_rst_n`` only.
``up_valid[i]`` is ignored in ``core_rst_n`` and ``up_rst_n[i]`` and until the upstream crossing has opened after them.
The ingest outputs fall within 4 ``fab_clk`` cycles of the start of either ``core_rst_n`` or ``fab_rst_n``, ``tx_valid`` within 6 ``core_clk`` cycles of the start of ``core_rst_n``, and ``m_axis_tvalid`` within 8 ``fab_clk`` cycles of the start of ``fab_rst_n``.
A frame that lies entirely inside ``up_rst_n[i]`` is ignored.
An upstream frame that straddles an edge of ``up_rst_n[i]``, or whose last nibble falls during the upstream clear after ``core_rst_n`` or ``up_rst_n[i]`` or within the opening time after them, may be executed, lost, or counted as a frame or CRC error.

After release, each port opens as follows.

.. list-table::
   :header-rows: 1

   * - port
     - opens
     - not before
   * - ``s_axis_tready``, ``s_axis_dest_ready``
     - within 40 cycles of ``fab_clk`` after the later of ``core_rst_n`` and ``fab_rst_n`` rises
     - 8 cycles of ``fab_clk`` after the later reset rises
   * - ``m_axis``
     - within 40 cycles of ``fab_clk`` after the later of the two resets rises
     - 8 cycles of ``fab_clk`` after the later reset rises, except for a packet that finishes across ``core_rst_n`` alone (Read-back)
   * - ``up_data[4i+3:4i]``
     - within 8 ``up_clk[i]`` cycles plus 16 ``core_clk`` cycles after the later of ``core_rst_n`` and ``up_rst_n[i]`` rises, with ``up_clk[i]`` running
     - the sixth rising edge of ``up_clk[i]`` after the later reset rises, or the second if the reset came while the clear handshake after an earlier reset still ran
   * - ``tx_data``
     - lanes are disabled after ``core_rst_n``, and send once enabled and given data
     -

The lower bounds are set by the two-stage synchronizers and hold for any phase of the clocks.
The release and the clear handshake pass four of them in turn, each taking at least two periods, and ``core_clk`` and ``fab_clk`` have the same period.
On the upstream side, the request's rise and its fall each pass two stages in ``up_clk[i]`` and the acknowledge register takes one more edge, so a nibble sampled at one of the first five edges after the release is not taken and a frame that starts there is never executed.
When the reset came while the clear handshake after an earlier reset still ran, a request of that handshake can still be in the ``up_clk[i]`` synchronizer, and its acknowledge completes the new handshake early.
The queue is still cleared after the later release, so nothing received during the reset is executed, but a frame whose first nibble is sampled at the second edge or later can be.

Stopped upstream clock
~~~~~~~~~~~~~~~~~~~~~~

Lane i watches ``up_clk[i]`` from ``core_clk``.
After 128 ``core_clk`` cycles without an ``up_clk[i]`` edge, the clock is taken as stopped, ``LANE_STATUS`` bit 1 falls and the lane's upstream crossing closes.
When the clock runs again, ``LANE_STATUS`` bit 1 rises at the third or fourth rising edge of ``core_clk`` after the first rising edge of ``up_clk[i]``.
The crossing is then cleared by its handshake and opens as after the release of ``up_rst_n[i]``, counted from that first edge, so no message from before the stop is executed.
A ``core_rst_n`` given while ``up_clk[i]`` is stopped is completed the same way once the clock restarts.
