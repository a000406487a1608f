Run 14: make signoff with the ECO's settling round
==================================================

Run 14 was one clean clone with its build folder started empty.
Synthesis through the finishing stage ran as ``make finish THREADS=4`` at commit 9c46208; the clone was then brought to 58988d4, which adds the ECO's settling round and its driver sizing (9d64b43) and changes no input of an earlier stage, and ``make signoff THREADS=4 SIGNOFF_FLAGS=--record RUN_NAME="run 14"`` reused synthesis through finishing by their content stamps and ran the ECO, the views, sign-off and the own checks.
Up to the finishing stage the run is the same as run 13 (same scripts): the flow's timing after finishing read -2.3 ps of setup at SS and +7.0 ps of hold at FF for core_clk in both.
Times: synthesis and floorplan 3 min, placement 2 min, clock tree and shift 22 min, global route and repair 9 min, detailed route 40 min, finishing 2 min; the ECO's functional round 34 min, settling round 27 min, shift round 25 min; views 14 min, sign-off 29 min (1,745 s), own checks 7 min.

ECO rounds
----------

.. code-block:: text

    (functional round)
    eco: 2 stock clock leaves over 50 ps at SS
    eco: 34 of 594 core_clk leaves resized towards 360.4 ps at ss
    eco: 12 of 54 fab_clk leaves resized towards 210.2 ps at ss
    [INFO RSZ-0034] Found 95 slew violations.
    [INFO RSZ-0038] Inserted 107 buffers in 95 nets.
    [INFO RSZ-0032] Inserted 471 hold buffers.
    eco: 580 cells added, 46 resized or moved, 0 removed, 1198 nets changed
    eco: 6788 nets routed again in 1 rounds of detailed route
    (settling round)
    eco: 58 nets over 288 ps of slew, 56 drivers resized, 2 still over
    eco: 2 nets over 288 ps of slew, 0 drivers resized, 2 still over
    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0038] Inserted 46 buffers in 48 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 49 cells added, 58 resized or moved, 0 removed, 235 nets changed
    eco: 4659 nets routed again in 1 rounds of detailed route
    (shift round)
    eco: 4 nets over 288 ps of slew, 4 drivers resized, 0 still over
    [INFO RSZ-0046] Found 186 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 287 hold buffers.
    eco: 291 cells added, 4 resized or moved, 0 removed, 584 nets changed
    eco: 4829 nets routed again in 1 rounds of detailed route

.. list-table:: flow's timing on each round's own extraction (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - after
     - core_clk setup
     - fab_clk setup
     - core_clk hold
     - fab_clk hold
     - scan_clk hold (shift)
   * - finishing
     - -2.3 (2 endpoints)
     - +64.6
     - +7.0
     - +7.1
     -
   * - functional round
     - +2.7
     - +63.1
     - +3.6
     - +11.3
     -
   * - settling round
     - +7.5
     - +58.4
     - +10.2
     - +11.5
     -
   * - shift round
     -
     -
     -
     -
     - +10.2

Every round's detailed route ended with no violation.

Sign-off
--------

``SIGNOFF FAIL``: 24 groups pass, among them clocks (37 of 37 items: clock-pin slew at TT 40.2 ps at most, every port register within 50 ps of its clock's mean), routing, LVS, equivalence, RTL, structure, IR drop (2.76% VDD, 2.39% VSS), power (92.9 mW at TT), gatesim, crossings, mutants and the goals (die 39,898 um2).
Every hold check passes in both modes at every corner.
DRC found no marker of the kit's deck beyond the rules that stock blocks break too; it fails only because the pending row of run 12's V0.M1.AUX.3 marker had nothing left under it.

.. code-block:: text

    FAIL  electrical   fail slew/func/SS: 3 pins over; worst _100966_/B1 0.3313 ns (at most 0.32), _103940_/A 0.32 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.015607 ns (at least 0), s_axis_tdest[0] to u_ingest_rx.s_axis_dest_ready[2]$_SDFF_PN0_/D; 2 of 36510 endpoints miss, by 0.02797 ns in all
    FAIL  drc          fail pending/rule/*: nothing fails under the pending row lanark_atx:drc:rule/*: remove the row
    SIGNOFF FAIL lanark_atx (not signed off): 24 passed; failed: drc, slack, electrical

.. list-table:: run 12 against run 14 (sign-off)
   :header-rows: 1

   * - item
     - run 12
     - run 14
   * - setup, SS / TT / FF (ps)
     - +3.9 / +24.0 / +29.1
     - registers -15.6 (2 endpoints from fab_clk inputs) / +154.3 / +244.3; outputs +11.0 / +22.8 / +28.3
   * - hold, functional, SS / TT / FF (ps)
     - +32.4 / +20.7 / +10.4
     - +32.6 / +19.5 / +10.2
   * - output hold, SS / TT / FF (ps)
     - -1.1 / +13.2 / +21.7
     - +1.8 / +14.4 / +22.3
   * - shift hold, SS / TT / FF (ps)
     - -4.3 / +5.7 / +9.9
     - +9.2 / +9.7 / +9.5
   * - slew at SS
     - 5 pins, 0.329 ns
     - 3 pins, 0.3313 ns
   * - clock-pin slew at TT
     - 4 pins, 101.5 ps
     - 0 pins, 40.2 ps at most
   * - DRC markers
     - 1 (V0.M1.AUX.3)
     - 0

The two setup misses are new. Their path runs from s_axis_tdest[0] through seven hold buffers to the port buffer and on to a fab_clk register in u_ingest_rx; three of the buffers (hold10279 to hold10281) come from the shift round, which times the shift mode only and puts its hold buffers between the port and the port buffer, where they delay every branch of the input.
In shift mode the same inputs need them: the worst shift hold at SS (+9.2 ps) is on s_axis_tdata[92] to u_ingest_rx.in_data[92].

.. code-block:: text

                              0.3800    0.5906 ^ input external delay
     1    3.6443    0.0197    0.0070    0.5976 ^ s_axis_tdest[0] (in)
     1    2.7668    0.0265    0.0360    0.6337 ^ hold10279/Y (BUFx2_ASAP7_75t_R)
     ...
     1    2.6096    0.0179    0.0215    0.7831 ^ hold4198/Y (BUFx2_ASAP7_75t_SL)
     6   27.1752    0.0806    0.0324    0.8156 ^ port_buffer_s_axis_tdest_0/Y (BUFx4f_ASAP7_75t_SL)
    ...
     1   11.1879    0.1935    0.0850    1.1138 ^ _096853_/Y (AOI21x1_ASAP7_75t_R)
                                       -0.0156   slack (VIOLATED)

The three slew pins lie on two nets driven by SDFHx1 outputs in u_cfg_ctrl (event_count[124] and event_seen[23]); the flow's extraction reads the same slews there (0.3313 ns at _100966_/B1) as sign-off.
The driver sizing left registers alone, and ``repair_design`` at its 10% margin, which judges a net by its own wire estimate, did not buffer them.

Own checks
----------

``make -k checks`` on the same database: check-clock fails (insertion 302.4 to 396.2 ps and skew 93.8 ps at SS; 201.2 to 267.6 ps and 66.4 ps at FF); lanes (spread 20.1 ps at most, forwarded edge 501.1 to 532.4 ps after data at SS and 508.0 to 521.0 ps at FF), views, SLVT (9.3% of 103,952 instances), utilization (53.6%), four-state and scan (18 chains, 17,765 flops) pass.

What followed
-------------

Both misses were taken to the ECO script: a trimming round after the shift round (450b8bb), which repairs setup with sizes, threshold flavours and pin swaps only and holds every hold buffer as it is, and driver sizing that takes registers too (00ec110). The trimming round was run outside ``make`` on run 14's final database; its views and sign-off are run 15 (runs/run15_signoff.rst).
