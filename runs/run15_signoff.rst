Run 15: run 14's database after the ECO's trimming round
========================================================

Run 15 is run 14's final database (runs/run14_signoff.rst) after one more ECO round, the trimming round, run outside ``make`` at commit 00ec110 in its own folder with 8 threads, on run 14's final database and extraction:
``ECO_MODE=trim openroad -threads 8 -exit flow/scripts/eco.tcl``.
The views were then written at 00ec110 (one session a corner, ``RUN_NAME="run 15"``), and ``signoff run signoff/lanark_atx.toml -j 8 --record`` and ``make -k checks`` ran on the result in run 14's clone, brought to 00ec110.
A first start of the round at 450b8bb, whose slew sizing still skipped registers, was stopped in its detailed route; the sizing was changed to take registers (00ec110) and the round started again from run 14's database.
``make signoff`` at 00ec110 would also size registers in the settling and shift rounds, so a clean run of that commit is not the same as run 15.
Times: the round 26 min (its detailed route 18 min), views 15 min, sign-off 29 min, own checks about 8 min.

Trimming round
--------------

.. code-block:: text

    eco: 8 nets over 288 ps of slew, 8 drivers resized, 0 still over
    eco: 0 nets over 288 ps of slew, 0 drivers resized, 0 still over
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -18.996 |      -19.0 |      -34.7 |      3 | u_ingest_rx.s_axis_dest_ready\[2\]$_SDFF_PN0_/D
        final |       0 |       8 |        0 |      0 |     3 |    +0.0% |    0.131 |        0.0 |        0.0 |      1 | u_ingest_rx.s_axis_tready$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 8 instances: 6 up, 0 up match, 0 down, 2 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 0 cells added, 13 resized or moved, 0 removed, 55 nets changed
    eco: 4249 nets routed again in 1 rounds of detailed route

The 8 nets over 288 ps of slew were driven by registers, as run 14's three slew pins were. Setup repair, held to sizes, flavours and pin swaps with every hold buffer kept, reached +0.1 ps of its 5 ps margin before the route; after the route the flow read -2.9 ps at SS on u_ingest_rx.s_axis_tready (fab_clk) and +7.3 ps on core_clk, with hold +10.2 and +11.1 ps at FF. The detailed route ended with no violation.

Sign-off
--------

``SIGNOFF FAIL``: 26 groups pass; slack fails on one endpoint by 0.28 ps.
Electrical (slew 286.6 ps at most at SS), DRC (no marker beyond the rules that stock blocks break too), clocks, routing, LVS, equivalence, RTL, structure, IR drop (2.76% VDD, 2.39% VSS), power (92.9 mW at TT), gatesim, crossings, mutants and the goals pass.

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 692 s
            fail setup/func/SS: -0.000281 ns (at least 0), s_axis_tdest[0] to u_ingest_rx.s_axis_tready$_SDFF_PN0_/D; 1 of 36510 endpoints miss, by 0.000281 ns in all
    SIGNOFF FAIL lanark_atx (not signed off): 26 passed; failed: slack

.. list-table:: run 14 against run 15 (sign-off)
   :header-rows: 1

   * - item
     - run 14
     - run 15
   * - setup, registers, SS / TT / FF (ps)
     - -15.6 (2 endpoints) / +154.3 / +244.3
     - -0.28 (1 endpoint) / +167.1 / +255.0
   * - setup, outputs, SS / TT / FF (ps)
     - +11.0 / +22.8 / +28.3
     - +11.0 / +22.8 / +28.3
   * - hold, functional registers, SS / TT / FF (ps)
     - +32.6 / +19.5 / +10.2
     - +32.5 / +19.5 / +10.2
   * - output hold, SS / TT / FF (ps)
     - +1.8 / +14.4 / +22.3
     - +1.8 / +14.4 / +22.3
   * - shift hold, SS / TT / FF (ps)
     - +9.2 / +9.7 / +9.5
     - +10.4 / +9.2 / +9.6
   * - slew at SS
     - 3 pins over, 0.3313 ns
     - 0 pins over, 0.2866 ns at most
   * - DRC markers
     - 0 (pending row left over)
     - 0

What is left on the missing path is the shift round's doing: seven hold buffers between s_axis_tdest[0] and its port buffer, about 200 ps in all, which every branch of the input passes.
The shift round times the shift mode only, in which the s_axis inputs need hold delay at the u_ingest_rx input registers (the worst shift hold at SS, +10.4 ps, is s_axis_tdata[92] to u_ingest_rx.in_data[92]); it puts the buffers where one chain serves every violating branch, which is ahead of the port buffer.
The fix that follows is in the shift round: hold buffers on the branches that need them, off the nets that functional setup needs. It was not written or run here; the miss stands in ``signoff/pending``.

Own checks
----------

``make -k checks``: check-clock fails (insertion 302.4 to 396.4 ps and skew 94.0 ps at SS against 350 and 80 ps; 201.2 to 267.7 ps and 66.5 ps at FF); lanes (spread 20.1 ps at most; forwarded edge 501.1 to 532.4 ps after data at SS, 508.0 to 521.0 ps at FF), views (1.3 ps at most from the lane table), SLVT (9.3% of 103,952 instances), utilization (53.6%) and four-state and scan (18 chains, 17,765 flops, 2,898 shift cycles) pass; ``make -k checks`` exits with an error for check-clock only.

