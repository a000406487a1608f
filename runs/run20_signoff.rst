Run 20: make signoff from a clean clone of d7fbf84
==================================================

Run 20 lays out the same RTL and outline as run 19 (runs/run19_signoff.rst), from a clean clone with its build folder started empty, on a machine on which each stage takes two to three times as long as on the one that ran run 19.
The command is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record RUN_NAME="run 20"``, started at d7fbf84 at 18:46.
At 21:27, once routing had ended and its stamp was written, make was stopped during the finishing stage and started again with the same command in the same clone brought to 6668804, which changes only how the ECO stage copies its databases (0b50da7, b284ceb) and the run records; no stage's inputs changed, so every stage up to routing was up to date and the finishing stage ran again from its start.

At 00:19 make was stopped during the detailed route of the ECO's shift round, after the functional and settling rounds had ended and kept their databases (6_eco_func.* and 6_eco_settle.*) with their stamps.
At 00:52 the same command ran again in the same clone, brought to f3ea08a, which changes only the README, the run records, the picture under runs/ and that picture's default name in flow/flow.mk, none of them a stage's input: every stage up to the settling round was up to date, and the shift round, trimming round, threshold round, views, sign-off and own checks ran.
The record that ``--record`` wrote is runs/signoff.csv of d026477.

Sign-off
--------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 2714 s
    PASS  clocks       37 of 37 items passed, 4088 s
    PASS  ir           2 of 2 items passed, 2758 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_lane_words_per_kcycle=1000 bench_replay_latency_cycles=6 synth_cells=97573 die_area_um2=39898 core_area_um2=39033 cell_area_um2=16085 wire_length_um=8.2862e+05 power_mw=95.201 period_ns=1 setup_slack_ns=0.008617 hold_slack_ns=0.002429 timed_endpoints=77455 exceptions=17 excepted_endpoints=1376 max_delays_ns=1
    SIGNOFF PASS lanark_atx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable because the clone has no lock folder beside it; the release run compares it (runs/run20_release.rst).
Sign-off took 70 minutes at 8 cores (03:12 to 04:22).

.. list-table:: Timing at sign-off (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, functional, registers
     - +15.3
     - +225.9
     - +307.0
   * - setup, functional, lane outputs
     - +8.6
     - +18.8
     - +23.9
   * - hold, functional, registers
     - +31.2
     - +21.5
     - +12.2
   * - hold, functional, lane outputs
     - +2.4
     - +16.2
     - +24.6
   * - hold, shift mode
     - +4.6
     - +13.9
     - +9.4

The least functional register setup at SS is ``u_cfg_ctrl.field_hit[16]`` to ``u_cfg_ctrl.readback_word1[8]``, +15.3 ps: the path that failed in run 19's first sign-off (-0.98 ps, to ``readback_word1[3]``) is no longer the least since the threshold round swapped its ``_107248_`` to SLVT.
The least lane output setup is ``tx_data[55]`` (lane 3) at SS, and the least output hold ``tx_data[115]`` (lane 7) at SS.
Other figures: clock-pin slew 46.9 ps at TT with 0 of 18,781 pins over 60 ps; port registers 24.3 ps (``core_clk``) and 14.7 ps (``fab_clk``) from their clock's mean at SS; slew 289.7 ps at SS at most with 0 pins over 320 ps; static drop 2.65% (18.6 mV) on VDD and 2.39% (16.8 mV) on VSS against 3%; power 95.2 mW on the workload at TT; die 39,898 um2 against 40,000; 828,616 um of wire; 97,573 cells synthesized; 0 routing violations, shorts or opens.
The DRC deck ran 258 rules on 83 of the die's 414 windows, a sample that sign-off draws; the 85,890 markers there lie in 17 rules that stock blocks break too, which sign-off does not judge. LVS traced the GDS's metal and vias to the cells' pins with no open or short; the kit has no device-level LVS deck.
Mutants: 28 of 30 of the main draw caught (93.3%, by the design's own bench alone), and 20 of 20 of the control draw (19, 95.0%, by the design's own bench alone), with one more control mutant proved equivalent. The two survivors are the ones of run 19: ``u_lane_6.u_cg`` test enable stuck at 0 and ``u_up_rst_sync_4`` first stage stuck at 1.
Coverage is 100% of lines and branches; the gate-level simulation, equivalence to the synthesized netlist and to the RTL (with ``scan_en`` and ``test_mode`` at 0, the scan outputs not compared), crossings and LVS pass.
Every other figure listed here equals the one that run 19's record keeps for its first sign-off.

Own checks
----------

``make -k checks`` ran after sign-off in the same make (04:22 to 04:40) and every check passed (``signoff exit 0, own checks exit 0``):

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       15679     12        265.4      307.7     42.3
    FF       15679     12        198.5      232.3     33.9
    PASS clock
    PASS lanes
    PASS views
    PASS slvt 10.5% of 112900 instances, limit 28%
    PASS utilization 55.7% against the 53% starting target (within 3 points)
    FOUR_STATE samples 4048 unknown 0
    PASS four-state
    18781 flops in 18 chains, 3875 shift cycles
    PASS scan

The lane spread is 24.5 ps at most (lane 1, SS) against 40 ps; the forwarded edge lands 498.1 to 532.5 ps after the data at SS and 503.4 to 519.2 ps at FF, against 500 ± 60 ps; the timing model's lane figures are within 1.2 ps of the extracted lane table (lane 7, SS), against 2 ps.
The SLVT share is 10.5% of 112,900 instances, 112,888 cells and 12 SRAMs.
Each figure equals the one that run 19's record keeps for its own checks.
``make integration-tables RUN_NAME="run 20"`` then wrote the tables of doc/integration.rst and constraints/lanark_atx.serializer.sdc from this build.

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
   * - ECO, shift round
     - 54
     - 20
   * - ECO, trimming round
     - 53
     - 22
   * - threshold round
     - 5
     - 3
   * - views
     - 28
     - 12
   * - sign-off
     - 70
     - 34
   * - own checks
     - 18
     - 15

Every figure of run 19 that its record keeps up to here is the same in run 20: 284,775 V1 keep-outs on 18,954 cells; detailed route from 45,587 markers to 0 in six iterations, with no overflow in global routing; and in the ECO's functional round 599 cells added, 69 resized or moved and 1,275 nets changed, with 5,959 unchanged nets routed again and ``core_clk`` at -24.5 ps at SS after it.
The settling round too matches run 19: 135 nets over 288 ps of slew and 132 drivers resized, 11 cells added and 134 resized or moved, and ``core_clk`` setup at +0.6 ps at SS after it; run 20 reads ``core_clk`` hold at +12.2 ps there.
The shift round matches run 19 as well: 182 hold buffers taken off the listed nets, 35 endpoints under 10 ps of hold given a buffer of their own, 281 cells added, 5 resized or moved, 182 removed and 589 nets changed; its detailed route went from 16,842 markers to 0 in five iterations. It reads shift-mode hold at +0.3 ps at SS on ``s_axis_tdest[1]`` to ``u_ingest_rx.s_axis_dest_ready[7]``, where sign-off reads +4.6 ps.
The trimming round resized or moved 5 cells and changed 23 nets, with 4,514 unchanged nets routed again; the flow read ``core_clk`` setup at SS at -1.5 ps before it and -1.0 ps after it.
The threshold round then swapped one cell, as on run 19's database:

.. code-block:: text

    vt: _107248_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL, endpoint slack -1.0 to 35.0 ps, hold through it 126.2 ps
    vt: 1 cells swapped to SLVT

After it the flow reads ``core_clk`` setup at +15.3 ps at SS, where sign-off reads +15.3 ps on the same path, and ``core_clk`` hold at +12.2 ps.
No swap came near the 10 ps hold bound, so the round's undo branch did not act.
