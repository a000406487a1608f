Run 12: make signoff through the ECO
=====================================

Run 12 was ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean clone, with its build folder started empty.
Synthesis, floorplan and placement ran at commit 1114f8d; the run was then stopped in its clock tree stage and started again in the same folder at 84ada46, which changes only the clock tree scripts, so synthesis, floorplan and placement were reused by their content stamps and every later stage ran at 84ada46.
From the restart, the clock tree stage took 17 min, global route and repair about 10 min, detailed route 34 min (0 violations at the end), finishing 3 min, the ECO's functional round 34 min (its detailed route 20 min), the shift round 24 min (15 min), the views 13 min, sign-off 30 min and the own checks about 7 min.

Both ECO rounds ran through in one detailed route each (runs/run12_eco_route.rst):

.. code-block:: text

    eco: 42 of 602 core_clk leaves resized towards 360.4 ps at ss
    eco: 10 of 52 fab_clk leaves resized towards 210.7 ps at ss
    eco: 595 cells added, 52 resized or moved, 0 removed, 1243 nets changed
    eco: 5589 unchanged nets end on a routing-cell line over a pin
    eco: 6832 nets routed again in 1 rounds of detailed route
    (shift round)
    eco: 242 cells added, 0 resized or moved, 0 removed, 484 nets changed
    eco: 4419 unchanged nets end on a routing-cell line over a pin
    eco: 4903 nets routed again in 1 rounds of detailed route

Sign-off
--------

``SIGNOFF FAIL``: 22 groups pass, among them structure, equivalence, RTL, LVS, IR drop, power, gatesim, crossings and mutants.
Routing and record fail only on pending rows that nothing fails any more; slack fails on such rows and on two misses that have none.

.. code-block:: text

    FAIL  slack   fail output_hold/func/SS: -0.001107 ns (at least 0), u_lane_4.u_output.tx_data[3]$_SDFF_PN0_/QN to tx_data[67]; 1 of 180 endpoints miss
                  fail hold/shift/SS: -0.004301 ns (at least 0), up_data[8] to u_up_rx_2.entry_body[0][36]$_DFFE_PP_/D; 1 of 36471 endpoints miss
    OPEN  electrical  fail slew/func/SS: 5 pins over; worst _089751_/Y 0.329 ns (at most 0.32)
    OPEN  drc     fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (94.08, 109.22)
    OPEN  clocks  fail slew/func/TT: 101.54 ps (at most 60), u_ingest_fifo.cfg_store[0][35]$_DFFE_PP_/CLK; 4 of 17765 pins over

.. list-table:: run 11 (sign-off before its ECO) against run 12 (sign-off after the ECO)
   :header-rows: 1

   * - item
     - run 11
     - run 12
   * - setup, SS / TT / FF (ps)
     - -36.9 / +6.3 / +9.7
     - +3.9 / +24.0 / +29.1 (at SS a clock gate's enable; at TT and FF lane 3's outputs)
   * - hold, functional, SS / TT / FF (ps)
     - -5.5 at FF (13 endpoints)
     - +32.4 / +20.7 / +10.4
   * - output hold, SS / TT / FF (ps)
     - -48.9 / -23.8 / -9.5 (lane 4)
     - -1.1 / +13.2 / +21.7 (lane 4, one pin at SS)
   * - shift hold, SS / TT / FF (ps)
     - -79.0 / -32.9 / -26.5
     - -4.3 / +5.7 / +9.9 (one endpoint at SS)
   * - slew at SS
     - 311 pins, 0.383 ns
     - 5 pins, 0.329 ns
   * - clock-pin slew at TT
     - 4 pins, 105.7 ps
     - 4 pins, 101.5 ps
   * - route markers, DRC
     - 28, 45
     - 0, 1
   * - port registers from their clock's mean, SS (ps)
     - 36.5 core_clk, 38.7 fab_clk
     - 31.0 core_clk, 36.7 fab_clk
   * - IR drop VDD / VSS
     - 2.84% / 2.39%
     - 2.76% / 2.39%
   * - power at TT, workload
     - 93.0 mW
     - 92.9 mW

Causes of the misses, read from the reports:

- Lane 4's output hold: the data registers and the forwarded clock now share one gate and one leaf, but the ECO's leaf balance took that leaf from BUFx4f to BUFx4, whose falling edge, which the forwarded clock's inverter takes, is 9.5 ps slower than its rising edge at SS. Fixed in efa12fe (the output leaves keep their size).
- Shift hold: an upstream data input timed from the mean core_clk arrival; the flow's shift round read +10.4 ps at the 10 ps margin. Fixed in a3b2cfe (margin 25 ps).
- Slew: five pins up to 2.8% over after the ECO's routes, as in run 11's ECO (11% over). Fixed in a3b2cfe (repair 20% inside the limit in both rounds).
- Clock-pin slew: one stock fab_clk leaf drove 26 registers at its place and 4 more 25 um away (a group of 38 um, under the clock tree stage's 60 um split). Fixed in a8814c2 (the ECO splits such leaves at their widest gap).
- DRC: one V0.M1.AUX.3 marker at the west edge of an OR2x2 cell, under two M1-to-M2 vias of one net on one pin. Not fixed; listed in ``signoff/pending``.

Own checks
----------

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       14694     12        306.2      396.3     90.1
    FF       14694     12        201.0      267.8     66.7
    FAIL clock insertion 396.3 ps at SS (u_cfg_ctrl.event_count[51]$_SDFFE_PN0P_/CLK)
    FAIL clock skew 90.1 ps at SS
    PASS lanes   (spread at most 20.9 ps; edge 504.5 to 535.7 ps after the data at SS, 508.8 to 521.6 ps at FF)
    PASS views   (Liberty against the lane table within 2.0 ps)
    PASS slvt 9.2% of 103869 instances, limit 28%
    PASS utilization 53.6% against the 53% starting target (within 3 points)
    PASS four-state
    PASS scan (17765 flops in 18 chains, 2898 shift cycles)

``make signoff`` ended with "signoff exit 1, own checks exit 2": sign-off failed, and of the own checks only check-clock missed.

Clock tree variant: gate copies of fewer leaves
-----------------------------------------------

Run 11's latest sinks sat behind a gate copy of six leaves (106 ps in one ICGx4).
The clock tree stage was run once more on run 11's placement with each copy limited to 84 sinks (three leaves) instead of 168; everything else as at commit 1954e79.
It gave 189 copies instead of 110, and at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - copies of at most
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - six leaves (1954e79)
     - 350.7
     - 389.1
     - 414.4
     - 63.7
   * - three leaves
     - 361.8
     - 392.8
     - 421.8 (an SRAM clock pin)
     - 60.0

The whole distribution stays where it was, so the gate copies are not what holds the insertion delay above 350 ps; the variant was not kept.
