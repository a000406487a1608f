Release 1.2: the release bars on run 16
=======================================

``signoff run signoff/lanark_atx.toml -j 8 --release`` was run in its own folder on run 16's build (runs/run16_signoff.rst), in run 16's clone at commit 345926d with the record that run 16's ``--record`` wrote (committed in 9577612); beside run 16's own checks and the integration tables. It took about 27 minutes.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_words_per_kcycle=1000 bench_replay_latency_cycles=6 synth_cells=91572 die_area_um2=39898 core_area_um2=39033 cell_area_um2=14977 wire_length_um=7.7691e+05 power_mw=92.924 period_ns=1 setup_slack_ns=0.006627 hold_slack_ns=0.000432 timed_endpoints=73367 exceptions=17 excepted_endpoints=1342 max_delays_ns=41
    SIGNOFF PASS lanark_atx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The groups that pass are size, structure, design, bench, placement, grid, crossings, coverage, LVS, power, parasitics, electrical, slack, corners, macros, gatesim, IR, equivalence, DRC, mutants, exceptions, constrained, clocks, SDC, routing, RTL, goals and record.
Lock is not applicable because the clone has no lock folder beside it; the run compared nothing there.

Release 1.2 is run 16's database and its views (build/flow and build/views of that build), signed off.
The project's clock check misses the core_clk insertion and skew targets at SS (``signoff/pending``); sign-off's clocks group, which judges clock-pin slew and port-register skew, passes.
