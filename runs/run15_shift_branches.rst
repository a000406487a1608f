Shift-mode hold buffers on their branches: trials on run 15's database
======================================================================

Run 15 missed setup at SS on one endpoint by 0.28 ps (runs/run15_signoff.rst), the last sign-off miss.
This record gives the cause, the change to the ECO's shift round (flow/scripts/eco_branches.tcl, commit 345926d) and two trials of it on copies of run 15's final database and extraction, each in a folder of its own with a snapshot of the scripts, 4 threads.

Cause
-----

Sign-off's path, setup at SS (run 15):

.. code-block:: text

    0.3800    0.5914 v input external delay
    0.0066    0.5980 v s_axis_tdest[0] (in)
    0.0383    0.6363 v hold10279/Y (BUFx2_ASAP7_75t_R)
    0.0250    0.6614 v hold5887/Y (BUFx2_ASAP7_75t_SL)
    0.0354    0.6968 v hold10280/Y (BUFx2_ASAP7_75t_R)
    0.0229    0.7197 v hold4197/Y (BUFx2_ASAP7_75t_SL)
    0.0321    0.7518 v hold10281/Y (BUFx2_ASAP7_75t_R)
    0.0207    0.7725 v hold1717/Y (BUFx2_ASAP7_75t_SL)
    0.0244    0.7969 v hold4198/Y (BUFx2_ASAP7_75t_SL)
    0.0289    0.8258 v port_buffer_s_axis_tdest_0/Y (BUFx10_ASAP7_75t_SL)
    0.0375    0.8633 v hold4199/Y (BUFx12f_ASAP7_75t_SL)
    ... eight gates ...
    0.0001    1.1259 ^ u_ingest_rx.s_axis_tready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
             -0.0003   slack (VIOLATED)

In shift mode every input is timed from the register at the mean `scan_clk` arrival (0.517 ns at SS), while the `fab_clk` registers are clocked through the twelve delay buffers of the `fab_clk` mux's scan branch, at about 0.70 ns.
Every branch of an `s_axis` input therefore needs about 190 ps of hold delay in shift mode.
`repair_timing -hold` puts each buffer at the first driver along the failing path whose net it may change, with every failing load of that net behind it; for an `s_axis` input that is the net from the port to its port buffer.
The clock tree stage's shift session and the ECO's shift round, which time the shift mode alone, built the chain above there.
The functional path to `s_axis_tready` passes it too, although that register's own shift-mode hold, through eight gates, needed about 110 ps: in run 15 it held +92 ps of shift-mode hold slack at SS.
In functional mode the same inputs held 193 ps of hold slack at SS and 86 ps at FF, so the chain is not needed there.

Change
------

- The settling round, which times the functional mode on its own extraction, writes each net whose driver has less than 100 ps of functional setup slack at SS (``write_critical_nets``).
- The shift round reads that list (a missing file or an unparsed line stops the round), takes the hold buffers that drive listed nets off by connecting their loads to their input nets, gives each endpoint under the 10 ps hold margin whose own net is listed a buffer of its own (``insert_buffer -load_pins``, named ``hold_branch*``), sets the listed nets dont-touch for ``repair_timing -hold``, and frees them again.
- The list reader was run once, outside the flow, on a list with a line that has no slack and on a missing file; both stopped with their error (``eco: unparsed line in bad_list.txt: net_b``; ``eco: no_such_list.txt is missing; the settling round writes it``).
- ``remove_buffers`` stopped the first start of trial A with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``: with incremental global routing open, the router merges the two nets' old routes. The buffers are taken off through the database instead, and the merged nets are routed again like every other net that the round changed.

Trials
------

Both trials started from run 15's database and extraction; the list came from one session with the functional constraints on that extraction (1,372 nets under 100 ps).
The flow's timing is each trial's shift round's own report (shift mode) and one session with the functional constraints on the round's extraction.

Trial A took hold buffers off only the nets under 25 ps and kept the nets under 100 ps from the repair:

.. code-block:: text

    eco: 13 hold buffers taken off nets under 25 ps of functional setup slack
    eco: 9 endpoints under 10 ps of hold on listed nets take a buffer of their own
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 56 hold buffers.
    eco: 65 cells added, 0 resized or moved, 13 removed, 88 nets changed

The chains of `s_axis_tdest[0]` and `s_axis_tdest[2]` came off, and `s_axis_tdest[1]`'s chain (61 ps of functional slack, so left on) became the worst path to the same register: `fab_clk` setup +3.9 ps at SS in the flow's timing.

Trial B, the change as committed, takes the hold buffers off every listed net:

.. code-block:: text

    eco: 146 hold buffers taken off the listed nets
    eco: 36 endpoints under 10 ps of hold on listed nets take a buffer of their own
    [INFO RSZ-0046] Found 50 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 105 hold buffers.
    eco: 1082 listed nets kept from hold repair
    eco: 141 cells added, 0 resized or moved, 146 removed, 283 nets changed
    eco: 4449 nets routed again in 1 rounds of detailed route

``signoff run signoff/lanark_atx.toml --only slack -j 4`` on trial B's database, in its own folder: slack passes, 36 of 36 items (``SIGNOFF PARTIAL``, the other groups not run).

.. list-table:: run 15 against the trials (SS unless named; ps)
   :header-rows: 1

   * - item
     - run 15
     - trial A
     - trial B
   * - flow: setup fab_clk / core_clk
     - -2.9 / +7.3
     - +3.9 / +6.0
     - +79.5 / +7.1
   * - flow: shift-mode hold
     - +10.2
     - +10.2
     - +10.2
   * - flow: functional hold, fab_clk / core_clk
     - +11.1 / +10.2
     - +11.5 / +10.2
     - +12.4 / +10.2
   * - flow: setup slack of s_axis_tdest[0..3]
     - -2.9 at [0]
     - +147.7 / +3.9 / +84.3 / +21.2
     - +153.3 / +130.9 / +79.5 / +125.1
   * - sign-off: setup, registers, SS / TT / FF
     - -0.28 / +167.1 / +255.0
     - not run
     - +7.1 / +224.7 / +297.4
   * - sign-off: setup, outputs, SS / TT / FF
     - +11.0 / +22.8 / +28.3
     - not run
     - +11.0 / +22.8 / +28.3
   * - sign-off: hold, functional registers, SS / TT / FF
     - +32.5 / +19.5 / +10.2
     - not run
     - +32.6 / +19.5 / +10.2
   * - sign-off: output hold, SS / TT / FF
     - +1.8 / +14.4 / +22.3
     - not run
     - +1.8 / +14.4 / +22.3
   * - sign-off: shift hold, SS / TT / FF
     - +10.4 / +9.2 / +9.6
     - not run
     - +8.6 / +9.2 / +10.0

Trial B's worst setup at SS is now a `core_clk` gating check, `u_ingest_dispatch.bus_lane[1]` to the enable of `u_lane_7.u_cg.u_icg_copy15` (+7.1 ps); the `s_axis` paths hold +79.5 ps or more in the flow's timing.
Trial B's database is a trial, not a run: the change goes into `make signoff` as run 16, where the settling round writes the list on its own extraction.
Times: trial B's shift round 41 min beside another run's ECO (its detailed route about 30 min), the sign-off slack group 7 min.
