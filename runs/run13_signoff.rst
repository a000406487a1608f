Run 13: the ECO fixes of run 12's misses
========================================

Run 13 was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean clone, with its build folder started empty, at commit a3b2cfe (ECO: slew repaired 20% inside the limit in both rounds, shift round's hold margin 25 ps).
The clone was brought to efa12fe (lanes' output leaves keep their size in the ECO's leaf balance) and a8814c2 (the ECO splits stock clock leaves with a sink over 50 ps of slew at SS) before its ECO stage started; no input of an earlier stage changed in between, except that a8814c2 gives a clock tree procedure an argument whose default keeps the clock tree stage's behaviour.
Stages: placement done 5 min after the start, clock tree and shift 20 min, global route and repair 10 min, detailed route about 40 min (beside run 12's ECO), finishing 3 min, the ECO's functional round 33 min.

Functional round
----------------

.. code-block:: text

    eco: 2 stock clock leaves over 50 ps at SS
    clock leaves: clkbuf_leaf_0_fab_clock over 30 sinks split into 2 groups
    clock leaves: clkbuf_leaf_6_fab_clock over 30 sinks split into 2 groups
    eco: 34 of 594 core_clk leaves resized towards 360.4 ps at ss
    eco: 12 of 54 fab_clk leaves resized towards 210.2 ps at ss
    eco: 924 cells added, 79 resized or moved, 0 removed, 1832 nets changed
    eco: 5559 unchanged nets end on a routing-cell line over a pin
    eco: 7391 nets routed again in 1 rounds of detailed route

The round added 924 cells against run 12's 595, most of them slew buffers of the 20% margin.
The flow's timing after it, on the round's own extraction, missed where run 12's had not:

.. list-table:: flow's timing at SS after the ECO's functional round (ps)
   :header-rows: 1

   * - run
     - core_clk setup
     - core_clk hold
     - lane 4 forwarded edge after data
   * - 12
     - +4.1
     - +3.5
     - 516.0 to 528.2
   * - 13
     - -32.8 (2 endpoints)
     - -5.9 (1 endpoint)
     - 513.1 to 525.1

The setup miss runs from ``u_lane_0.u_gearbox.read_select[0]`` to ``u_lane_0.u_packetizer.pkt_word[15]`` through two cells with over 170 ps of slew after routing, one of them a buffer that repair had put on a long wire (``wire9557``, BUFx2 driving 25.7 fF).
The round repairs on estimated parasitics for the nets it changes and does not time the result again after its detailed route, so what the route adds is not repaired.
The hold miss is from a reset copy, ``u_rst_up_4.u_flop``, into ``u_shadow.rd_resp_addr[21]``.

Shift round
-----------

With a hold margin of 25 ps, 13,715 endpoints lay under the margin, and hold repair stopped at its buffer limit:

.. code-block:: text

    [INFO RSZ-0046] Found 13715 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -76.640 | -3597.250 | u_up_rx_1.crc_mismatch$_DFFE_PP_/D
    final |       0 |    5495 |            0 |    +1.8% |  16.519 |   0.000 | u_shadow.rd_resp_addr[21]$_DFFE_PP_/SI
    [ERROR RSZ-0060] Max buffer count reached.

``make signoff`` stopped there.
The margin went back to 10 ps (commit 7dc3500).

Shift round at 10 ps, views and sign-off
----------------------------------------

The shift round was then run by hand on run 13's database after its functional round, with ``eco.tcl`` at 7dc3500 (margin 10 ps): 315 cells added, one detailed route, flow's shift-mode hold +10.5 ps.
The views were written corner by corner as ``make views`` does, and ``signoff run signoff/lanark_atx.toml -j 8`` ran in its own folder with the pending list of run 12.
These steps follow the flow's scripts but are not a ``make signoff`` from a clean checkout.

.. code-block:: text

    FAIL  electrical   fail slew/func/SS: 6 pins over; worst u_cfg_ctrl.cmd_read$_SDFFE_PN0P_/SI 0.3605 ns (at most 0.32), wire9782/A 0.3462 ns
    FAIL  slack        fail setup/func/SS: -0.03355 ns, u_lane_0.u_gearbox.read_select[0]$_SDFFE_PN1P_/QN to u_lane_0.u_packetizer.pkt_word[15]$_SDFFE_PN0P_/D; 12 of 36510 endpoints miss
    FAIL  drc          fail pending/rule/*: nothing fails under the pending row lanark_atx:drc:rule/*: remove the row
    PASS  clocks       37 of 37 items passed

Against run 12: lane 4's output hold, shift-mode hold, functional hold and clock-pin slew pass, and DRC finds no marker (the V0.M1.AUX.3 marker of runs 11 and 12 does not recur); setup misses by 33.6 ps at SS on 12 endpoints, the path that the flow's timing showed after the functional round, and 6 pins are over the slew limit, up to 0.3605 ns, on nets that the ECO routed again, although slew was repaired 20% inside the limit.
The routing and record groups had not reported when this record was written, and the own checks were not run on run 13.
Run 12 stays the released database: its misses are smaller, and it is the output of one ``make signoff``.
What both runs show is that the ECO's result after its own detailed route is not timed and repaired again; a round that reads its routed parasitics and repairs setup, hold and slew once more is the next step.
