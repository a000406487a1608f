Run 20: make signoff from a clean clone of d7fbf84
==================================================

Run 20 lays out the same RTL and outline as run 19 (runs/run19_signoff.rst), from a clean clone with its build folder started empty, on a machine on which each stage takes two to three times as long as on the one that ran run 19.
The command is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record RUN_NAME="run 20"``, started at d7fbf84 at 18:46.
At 21:27, once routing had ended and its stamp was written, make was stopped during the finishing stage and started again with the same command in the same clone brought to 6668804, which changes only how the ECO stage copies its databases (0b50da7, b284ceb) and the run records; no stage's inputs changed, so every stage up to routing was up to date and the finishing stage ran again from its start.

The run was stopped at 00:19, during the detailed route of the ECO's shift round, after the functional and settling rounds had ended and kept their databases (6_eco_func.* and 6_eco_settle.*) with their stamps.
It has no sign-off, own checks or hand-off views yet. The same command in the same clone, with its build folder, goes on from the shift round.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 20 (min)
     - run 19 (min)
   * - synthesis, floorplan and placement
     - 13
     - 5
   * - clock tree and shift-mode repair
     - 42
     - 18
   * - routing (global route 23, detailed route 82)
     - 106
     - 46
   * - finishing
     - 8
     - 3
   * - ECO, functional round
     - 72
     - 26
   * - ECO, settling round
     - 61
     - 24

Every figure of run 19 that its record keeps up to here is the same in run 20: 284,775 V1 keep-outs on 18,954 cells; detailed route from 45,587 markers to 0 in six iterations, with no overflow in global routing; and in the ECO's functional round 599 cells added, 69 resized or moved and 1,275 nets changed, with 5,959 unchanged nets routed again and ``core_clk`` at -24.5 ps at SS after it.
The settling round too matches run 19: 135 nets over 288 ps of slew and 132 drivers resized, 11 cells added and 134 resized or moved, and ``core_clk`` setup at +0.6 ps at SS after it; run 20 reads ``core_clk`` hold at +12.2 ps there.
