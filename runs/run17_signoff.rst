Run 17: make signoff with the SLVT core_clk tree
================================================

Run 17 was one clean clone with its build folder started empty: ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record RUN_NAME="run 17"``, started at commit 8142530.
Before the ECO began, the clone was brought to bd41d95, which changes only flow/scripts/eco.tcl (the extraction is read ahead of the SDC, and the shift round reports hold at SS), so every stage ran from the inputs of bd41d95.
Times: synthesis, floorplan and placement 5 min, clock tree and shift 18 min, routing 47 min, finishing 4 min; the ECO's functional round 35 min, settling round 32 min, shift round 30 min, trimming round 27 min; views 17 min, sign-off 34 min, own checks about 15 min.
The placement is byte for byte run 16's, although the clear request's bound changed in the functional constraints.

The tree is described in runs/run17_clock_tree.rst.

Sign-off
--------

``SIGNOFF FAIL``: 26 groups pass and drc fails on one marker; lock, frozen, antenna, rebuilt, levels, faults and record are not applicable (no lock folder beside the clone; ``--record`` wrote the figures to runs/signoff.csv).

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1509 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (78.41, 125.11) in lanark_atx; stock blocks have none
    PASS  slack        36 of 36 items passed, 965 s
    PASS  clocks       37 of 37 items passed, 1883 s
    PASS  electrical   13 of 13 items passed, 961 s

.. list-table:: sign-off timing (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, registers
     - +10.2
     - +258.1
     - +333.7
   * - setup, lane outputs
     - +10.0
     - +20.4
     - +25.6
   * - hold, registers
     - +34.3
     - +22.7
     - +11.2
   * - hold, lane outputs
     - +8.0
     - +18.3
     - +24.6
   * - hold, shift mode
     - +9.5
     - +17.8
     - +11.2

Against run 16, the worst setup at SS moved from +6.6 ps (a gating check) to +10.2 ps, lane output hold at SS from +1.8 to +8.0 ps, and shift-mode hold at SS from +0.4 to +9.5 ps.
Slew is 287.4 ps at most at SS (limit 320), the clock-pin slew 44.2 ps at TT (limit 60), static drop 2.61% on VDD and 2.39% on VSS, and power 94.4 mW at TT on the workload (run 16: 92.9 mW).
With the marker's row in ``signoff/pending``, ``signoff run --only drc`` on run 17's database (own output folder) lists drc as open rather than failed.
LVS, equivalence with the synthesized netlist, the RTL comparison, structure, crossings, the gate-level bench and mutants pass.

Own checks: ``make check-clock`` passes (SS 266.0 to 319.0 ps, skew 53.0 ps; FF 192.0 to 238.6 ps, skew 46.6 ps), and so do check-lanes (spread 21.1 ps at most, forwarded edge 498.5 to 527.2 ps after the data at SS), check-views (1.3 ps), check-slvt (9.9%), check-utilization (53.6%), four-state and scan.

ECO rounds
----------

.. code-block:: text

    functional round:
    eco: 32 of 594 core_clk leaves resized towards 306.9 ps at ss
    eco: 604 cells added, 46 resized or moved, 0 removed, 1260 nets changed
    eco: 5574 unchanged nets end on a routing-cell line over a pin
    settling round:
    eco: 11 cells added, 96 resized or moved, 0 removed, 362 nets changed
    shift round:
    eco: 428 hold buffers taken off the listed nets
    eco: 308 cells added, 3 resized or moved, 428 removed, 693 nets changed
    trimming round:
    eco: 1 nets over 288 ps of slew, 1 drivers resized, 0 still over
    eco: 0 cells added, 1 resized or moved, 0 removed, 5 nets changed
    eco: 4168 unchanged nets end on a routing-cell line over a pin

The trimming round changed one driver, so it routed; a round that changes nothing now keeps its database without a route (seen on run 16's database, where the trimming round ended in about 4 minutes and left 6_final.odb and its extraction unchanged).

Shift-mode hold: flow against sign-off
--------------------------------------

The constraints time the ports from the register nearest the mean clock arrival (``at_mean_arrival``).
The ECO used to read its SDC before its extraction, so the register was chosen on arrivals without wire: on run 16's final database the mean ``scan_clk`` arrival at SS read 316.7 ps without wire and 574.8 ps with it, and the chosen register lay 27.5 ps from the extracted mean.
There the flow read +0.8 ps on ``s_axis_tdest[0]`` to ``u_ingest_rx.in_queue[4]`` against sign-off's +0.4 ps only because the register it happened to take, ``u_cfg_ctrl.event_count[338]``, lay 0.9 ps from the mean.
The ECO now reads the extraction first, as sign-off does.
A session with both corners can still hold one reference register only, the one nearest both corners' means, while sign-off chooses one for each corner: on run 16's database that put the flow at -1.7 ps on the same path, and an SS-only session gave +0.4 ps, sign-off's figure.

.. list-table:: shift-mode hold at SS on run 17's final database (ps)
   :header-rows: 1

   * - path
     - flow, shift round
     - sign-off
   * - ``u_readback_tx.entry[3][9]`` to ``u_readback_tx.m_axis_tdata[9]``
     - +9.5
     - +9.5
   * - ``up_rst_n[0]`` to ``u_up_rst_sync_0.stage1``
     - +9.0
     - +12.4
   * - ``up_data[7]`` to ``u_up_rx_1.entry_body[2][11]``
     - +9.6
     - +12.9
   * - ``s_axis_tdata[10]`` to ``u_ingest_rx.in_data[10]``
     - +9.9
     - +13.2

Between registers the two agree within 0.1 ps.
On the inputs the flow reads 3.3 to 3.4 ps less than sign-off, so it repairs a little more than needed; the 1 ps agreement on inputs is not reached, because that needs a reference register for each corner in one session.
The clock tree stage's shift session (flow/scripts/shift.tcl) still reads its constraints before it has any parasitics and was not changed.

Unchanged nets routed again
---------------------------

The nets that each round routes again are found by eco.tcl itself: an unchanged net whose M1 or M2 wire has an edge on a line of the routing-cell grid over a pin.
On run 16's routed database 5,636 nets matched, nearly all by horizontal M2 shapes.
They are coincidences of the grid with the tracks, not wires cut at tile edges: the grid starts at the origin with a step of 570 nm, M2 wires end at vias on M1 tracks (x = 9 + 36k nm), and 570 is 30 modulo 36, so every third vertical line falls on such an end; two of every nine horizontal lines fall on the edges of the M2 tracks at 81 and 189 nm of each row.
A grid that starts 1 nm off the origin would meet none of them (0 nets on run 16's wires), but ``global_route -grid_origin {1 1}`` left the database's grid at 0, 570, 1140 (read back on run 16's clock tree database), and the detailed router and the scan both read that grid, so the route stage was not changed.
Moving the database's grid under guides that the global router made on another grid was not tried.
