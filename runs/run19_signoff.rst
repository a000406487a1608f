Run 19: make signoff in the RTL-freeze outline, with the threshold round
=======================================================================

Run 19 lays out the RTL of 15837fd (cases O1 to O4 and S6 of the design review) in the floorplan that holds the RTL-freeze outline, 227.34 x 175.5 um.
It was one clean clone with its build folder started empty: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record RUN_NAME="run 19"``, started at 60a9f9f at 14:10.
That sign-off failed on one setup path by 0.98 ps and met the die area and the VDD drop, which ``signoff/pending`` then listed as missed, so sign-off asked for both rows to be removed.
The clone was then brought to d7fbf84, which adds the threshold round after the ECO (4343749: flow/scripts/vt_swap.tcl and its stage in flow/backend.mk) and removes the two pending rows, and the same command ran again: every stage up to the ECO was up to date, and the threshold round, views, sign-off and own checks ran from the inputs of d7fbf84.
Times: synthesis, floorplan and placement 5 min, clock tree and shift 18 min, routing 46 min (detailed route 28.5 min), finishing 3 min; the ECO's functional round 26 min, settling round 24 min, shift round 20 min, trimming round 22 min; views 12 min, first sign-off 34 min, own checks 15 min; then the threshold round 3 min and views 12 min.
The machine stopped during the second sign-off, after the groups design, size, structure, placement, coverage, bench, lvs, grid, gatesim, crossings and power had passed, so run 19 has no sign-off result of d7fbf84; its build folder did not survive the stop.
Run 20 (runs/run20_signoff.rst) is the same command from a clean clone of d7fbf84.

First sign-off
--------------

The first sign-off, on the ECO's database before the threshold round existed, gave ``SIGNOFF FAIL`` with 24 groups passing:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 1308 s
            fail setup/func/SS: -0.00098 ns (at least 0), u_cfg_ctrl.field_hit[1]$_SDFFE_PN0P_/QN to u_cfg_ctrl.readback_word1[3]$_SDFFE_PN0P_/D; 1 of 38554 endpoints miss, by 0.00098 ns in all
    FAIL  ir           2 of 3 items passed, 1200 s
            fail pending/drop/VDD: nothing fails under the pending row lanark_atx:ir:drop/VDD: remove the row
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row lanark_atx:goals:die_area_um2: remove the row

The die is 39,898 um2 against 40,000, and the drop 2.65% on VDD and 2.39% on VSS against 3%: the outline and the bump feed points agree again.
Its other figures: register setup +225.9 ps at TT and +307.0 ps at FF; lane output setup +8.6 / +18.8 / +23.9 ps at SS / TT / FF; register hold +31.2 / +21.5 / +12.2 ps; lane output hold +2.4 / +16.2 / +24.6 ps; shift-mode hold +4.6 / +13.9 / +9.4 ps; clock-pin slew 46.9 ps at TT; port registers 24.3 ps (``core_clk``) and 14.7 ps (``fab_clk``) from their clock's mean at SS; slew 289.7 ps at SS; power 95.2 mW; no DRC marker; LVS, equivalence, crossings and gate-level simulation pass; 28 of 30 mutants caught by all benches and 20 of 20 by the control bench; 97,573 cells synthesized and 112,888 placed; 828,616 um of wire.
Its own checks all passed: ``core_clk`` insertion 265.4 to 307.7 ps at SS (skew 42.3 ps) and 198.5 to 232.3 ps at FF (33.9 ps); lane spread 24.5 ps at most (lane 1, SS); forwarded edge 498.1 to 532.5 ps at SS and 503.4 to 519.2 ps at FF; timing model within 1.2 ps of the lane table; SLVT 10.5% of 112,900 instances; utilization 55.7%; four-state simulation and scan shift (18,781 flops, 18 chains, 3,875 cycles).
The report files of this sign-off were kept in the build folder and were lost with it; the figures above were read from them during the run.

The one failing path starts at ``u_cfg_ctrl.field_hit[1]``, an SDFHx1 whose QN drives 18.4 fF with 242 ps of slew at SS, and runs through a three-buffer fan-out tree and ``_107248_``, an OA211x2 in RVT that takes 81 ps.
The trimming round's repair read the path at +9.8 ps before its route and -1.0 ps on its own extraction after it: it changed two threshold flavours and swapped the pins of one cell, and the gain did not survive the wires.

Threshold round
---------------

The threshold round reads the ECO's routed database and extraction, and for a functional register path at SS under 3 ps of slack swaps the cell with the longest stage delay that is not yet SLVT to its SLVT twin.
The flavours share the footprint and the pin shapes, so no cell moves and no wire changes; registers, clock gates, clock tree cells and hold buffers are left alone.

.. code-block:: text

    vt: _107248_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL, endpoint slack -1.0 to 35.0 ps, hold through it 126.2 ps
    vt: 1 cells swapped to SLVT

The flow then reads ``core_clk`` setup at +15.3 ps at SS (the next path, from ``u_cfg_ctrl.field_hit[16]``) and hold at +12.2 ps at FF, as before the swap.
The round undoes a swap that leaves under 10 ps of hold through the cell; no swap in this run came near, so that branch has not been seen to act.

Outline and drop
----------------

Placed in the RTL-freeze outline, the netlist fills 55.7% of the core less the keep-out (``make check-utilization``, within 3 points of the 53% target).
Global routing ended without overflow, and detailed routing converged in six iterations:

.. code-block:: text

    cut_keepout: 284775 V1 keep-outs on 18954 cells
    [INFO DRT-0199]   Number of violations = 45587.
    [INFO DRT-0199]   Number of violations = 7151.
    [INFO DRT-0199]   Number of violations = 5775.
    [INFO DRT-0199]   Number of violations = 202.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The worst VDD point is at the north ingest register file's write clock, as in run 17, with 2.65%.

ECO rounds
----------

.. code-block:: text

    functional round:
    eco: 2 stock clock leaves over 50 ps at SS
    eco: 19 of 647 core_clk leaves resized towards 305.3 ps at ss
    eco: 29 of 56 fab_clk leaves resized towards 266.6 ps at ss
    eco: 599 cells added, 69 resized or moved, 0 removed, 1275 nets changed
    eco: 5959 unchanged nets end on a routing-cell line over a pin
    settling round:
    eco: 135 nets over 288 ps of slew, 132 drivers resized, 3 still over
    eco: 11 cells added, 134 resized or moved, 0 removed, 446 nets changed
    shift round:
    eco: 182 hold buffers taken off the listed nets
    eco: 35 endpoints under 10 ps of hold on listed nets take a buffer of their own
    eco: 281 cells added, 5 resized or moved, 182 removed, 589 nets changed
    trimming round:
    eco: 0 cells added, 5 resized or moved, 0 removed, 23 nets changed
    eco: 4514 unchanged nets end on a routing-cell line over a pin

The flow's ``core_clk`` setup at SS after each round: -24.5 ps (functional), +0.6 ps (settling), -1.5 ps before and -1.0 ps after the trimming round.
In shift mode the shift round reads +0.3 ps of hold at SS on ``s_axis_tdest[1]`` to ``u_ingest_rx.s_axis_dest_ready[7]``, where sign-off reads +4.6 ps.
