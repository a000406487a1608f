Run 18: make signoff with the ordering repairs and V1 keep-outs
===============================================================

Run 18 lays out the RTL of 15837fd, which repairs the cases O1 to O4 and S6 of the design review (requests, shadow reads and read-back served in order across resets), with the V1 keep-outs of the same commit for the detailed router.
It was one clean clone with its build folder started empty: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record RUN_NAME="run 18"``, started at 15837fd at 08:45.
Its ECO stopped at its first step (a clock leaf copy's name was already taken), so the clone was brought to 7645423, which changes only flow/scripts/eco.tcl, and the same command restarted from the ECO.
Its first sign-off stopped after the crossings group failed on synchronizer sources that the new synthesis merges differently. The clone was brought to 40b7a1c, which changes only the sign-off configuration and the design review, and the same command ran sign-off and the own checks again.
Every stage before the ECO ran from the inputs of 15837fd, and the ECO, views, sign-off and own checks from those of 40b7a1c.
Times: synthesis, floorplan and placement 5 min, clock tree and shift 15 min, routing 51 min (detailed route 32 min), finishing 3 min; the ECO's functional round 28 min, settling round 26 min, shift round 23 min, trimming round 5 min (no change, no route); views 13 min, sign-off 33 min, own checks about 15 min.

Sign-off
--------

``SIGNOFF FAIL``: 24 groups pass, and ir, drc and goals fail; lock, frozen, antenna, rebuilt, levels, faults and record are not applicable (no lock folder beside the clone; ``--record`` wrote the figures to runs/signoff.csv).

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1208 s
            fail pending/rule/V1.S.2: nothing fails under the pending row lanark_atx:drc:rule/V1.S.2: remove the row
    FAIL  ir           1 of 2 items passed, 1572 s
            fail drop/VDD: 3.1931 % (at most 3), 22.4 mV at u_ingest_fifo.u_ram_hi.u_macro (119.956, 160.896)
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 41397 (at most 40000)
    PASS  crossings    7 of 7 items passed, 793 s
    PASS  slack        36 of 36 items passed, 1049 s
    PASS  clocks       37 of 37 items passed, 1682 s

The drc group fails only on the row for V1.S.2 in ``signoff/pending``: the deck found no V1.S.2 marker in its 87 windows, against one in run 17, so the row was removed after the run.
The die area and the VDD drop are listed in ``signoff/pending`` instead.

.. list-table:: sign-off timing (ps)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, registers
     - +9.8
     - +220.2
     - +311.8
   * - setup, lane outputs
     - +0.4
     - +15.2
     - +22.9
   * - hold, registers
     - +30.4
     - +20.3
     - +13.0
   * - hold, lane outputs
     - +3.4
     - +16.2
     - +23.8
   * - hold, shift mode
     - +11.1
     - +18.7
     - +13.0

Slew is 297.6 ps at most at SS (limit 320), the clock-pin slew 55.6 ps at TT (limit 60, on ``u_shadow.data_lane_read[4]``), the port registers lie 19.3 ps (``core_clk``) and 13.3 ps (``fab_clk``) from their clock's mean at SS, static drop 3.19% on VDD and 2.54% on VSS, and power 95.2 mW at TT on the workload (run 17: 94.4 mW).
LVS, equivalence with the synthesized netlist, the RTL comparison, structure, crossings, the gate-level bench, coverage and mutants pass.

Own checks: all pass. ``make check-clock``: SS 276.2 to 322.0 ps, skew 45.8 ps; FF 202.2 to 242.6 ps, skew 40.4 ps. ``make check-lanes``: spread 33.5 ps at most (lane 7, SS), forwarded edge 490.7 to 531.7 ps after the data at SS and 504.0 to 519.9 ps at FF. ``make check-views``: 1.2 ps at most. ``make check-slvt``: 10.5% of 112,826 instances. ``make check-utilization``: 53.7%. Four-state and scan (18,781 flops in 18 chains, 3,875 shift cycles) pass.

Die area and drop
-----------------

Run 18's floorplan sized the core so that cells and macros filled 53% of it.
The repaired RTL adds four response places per lane to the shadow engine and a held second word to the read-back queue: synthesis gives 97,573 cells against run 17's 91,572, and the floorplan stage 14,580 um2 of cells against about 13,800, so the die came out at 231.61 x 178.74 um (41,397 um2) against 227.34 x 175.5 um.
The outline was meant to stay at its RTL-freeze size.
Commit 8e29352 holds it there. Placed with that outline, the same netlist fills 55.0% of the core at floorplan (the floorplan check allows 53 +- 2 points) and 55.7% of the core less the keep-out after placement (``make check-utilization``, within 3 points), with ``core_clk`` setup at -7.0 ps at placement against +20.2 ps on run 18's die; it was not routed.

The drop analysis feeds VDD and VSS at the bump points that ``make power-sources`` wrote for the 227.34 x 175.5 um die.
On run 18's larger die the worst VDD point is at the north ingest register file, 3.19% against run 17's 2.61%.
Whether the moved straps or the added logic cause most of it was not separated; the outline fix removes the first.

V1 keep-outs
------------

Every V1 of every placed cell, in pins and obstructions, is covered by an obstruction 5 nm larger on each side while the detailed router runs, and the obstructions are removed before the database is written.

.. code-block:: text

    cut_keepout: 284927 V1 keep-outs on 18962 cells
    [INFO DRT-0199]   Number of violations = 44128.
    [INFO DRT-0199]   Number of violations = 7322.
    [INFO DRT-0199]   Number of violations = 5891.
    [INFO DRT-0199]   Number of violations = 249.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

Most keep-outs lie on the registers, whose cells also draw V1s.
The route converged in six iterations and 32 minutes at 12 threads; no run without the keep-outs on this netlist was made, so their cost in time and wire is not separated.
The deck's sampled windows held no V1.S.2 marker; windows it did not draw were not checked.

ECO rounds
----------

.. code-block:: text

    functional round:
    eco: 1 stock clock leaves over 50 ps at SS
    eco: 39 of 645 core_clk leaves resized towards 314.1 ps at ss
    eco: 608 cells added, 76 resized or moved, 0 removed, 1331 nets changed
    eco: 6062 unchanged nets end on a routing-cell line over a pin
    settling round:
    eco: 127 nets over 288 ps of slew, 125 drivers resized, 2 still over
    eco: 3 cells added, 126 resized or moved, 0 removed, 422 nets changed
    shift round:
    eco: 35 hold buffers taken off the listed nets
    eco: 259 cells added, 8 resized or moved, 35 removed, 521 nets changed
    trimming round:
    eco: 0 cells added, 0 resized or moved, 0 removed, 0 nets changed
    eco: no change, 6_final.odb kept without routing

The functional round's first try stopped when it split the slow ``fab_clk`` leaf ``clkbuf_leaf_48_fab_clock``: the clock tree stage had already made its copies ``_split0`` to ``_split4``, and the round named its own copy ``_split0`` again, so the instance was not created.
Since 7645423 a new clock cell or net whose name is taken gets a suffix; the round was seen to split that leaf on a copy of the finished database before the restart.

Not checked in this run
-----------------------

``signoff run --release`` was not run on this database, since it fails on the die area and the drop.
The integration notes and hand-off tables stay with run 16's views.
