Release 1.3: the release bars on run 20
=======================================

``signoff run signoff/lanark_atx.toml -j 8 --release --out`` (a folder of its own) was run on run 20's build (runs/run20_signoff.rst), in a checkout at d026477, whose stage inputs equal those of the commits that run 20 was built at, with the record that run 20's ``--record`` wrote (committed in d026477), beside run 20's own checks for its first 18 minutes. During the run, 161800f changed the integration notes, the run record and the serializer constraints, none of which sign-off reads. It took about 68 minutes (04:22 to 05:31).

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2160 s
    PASS  ir           2 of 2 items passed, 3418 s
    PASS  clocks       37 of 37 items passed, 4072 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_words_per_kcycle=1000 bench_replay_latency_cycles=6 synth_cells=97573 die_area_um2=39898 core_area_um2=39033 cell_area_um2=16085 wire_length_um=8.2862e+05 power_mw=95.201 period_ns=1 setup_slack_ns=0.008617 hold_slack_ns=0.002429 timed_endpoints=77455 exceptions=17 excepted_endpoints=1376 max_delays_ns=1
    SIGNOFF PASS lanark_atx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The groups that pass are lock, size, structure, design, bench, coverage, grid, crossings, LVS, placement, gatesim, electrical, parasitics, slack, corners, power, macros, DRC, equivalence, mutants, IR, RTL, routing, constrained, exceptions, clocks, SDC, goals and record.
The lock group compared the project's limits with the locked ones and passed; the record group compared this run's figures with runs/signoff.csv and passed.
Every figure equals run 20's sign-off. The DRC deck ran on a sample of the die's windows, as in run 20's sign-off.
Under the release bars, mutants count by the design's own bench alone. The group passes with 28 of 30 of the main draw (93.3%, at least 85) and 19 of 20 of the control draw (95.0%, at least 70), and names three survivors: the two of the main draw that run 20's sign-off names, and control mutant 106, ``u_cfg_ctrl.test_mode`` stuck at 0 in the reset stage of ``u_up_rx_6.u_clear_read`` (rtl/reset_stage.sv, line 21), which only the scan bench (``lanark_atx_tb.test=scan``) catches.
No test of the design's own bench yet drives that reset bypass; it is listed as open in the README.

Release 1.3 is run 20's database and its views (build/flow and build/views of that build), signed off, with the integration notes and serializer constraints that ``make integration-tables RUN_NAME="run 20"`` wrote from them.
