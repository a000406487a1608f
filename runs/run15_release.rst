Release 1.1: the release bars on run 15
=======================================

``signoff run signoff/lanark_atx.toml -j 8 --release`` was run in its own folder on run 15's build (runs/run15_signoff.rst), with the configuration and pending list of commit 00ec110 and the record that run 15's ``--record`` wrote (committed in 1b784a0); beside run 15's own checks. It took about 30 minutes.

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 711 s
            fail setup/func/SS: -0.000281 ns (at least 0), s_axis_tdest[0] to u_ingest_rx.s_axis_tready$_SDFF_PN0_/D; 1 of 36510 endpoints miss, by 0.000281 ns in all
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lanark_atx (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The groups that pass are size, placement, structure, grid, bench, design, coverage, crossings, LVS, parasitics, electrical, corners, power, gatesim, macros, IR, DRC, equivalence, mutants, constrained, exceptions, clocks, SDC, routing, RTL, goals and record.

Release 1.1 is run 15's database and its views, not signed off; its one sign-off miss and its cause are in runs/run15_signoff.rst and ``signoff/pending``, and the project's clock check misses insertion and skew at SS.
