Release 1.0: the release bars on run 12
=======================================

``signoff run signoff/lanark_atx.toml -j 4 --release`` was run in its own folder on run 12's build (runs/run12_signoff.rst), with the configuration, pending list and record of commit e5f234f; no input of a flow stage changed between 84ada46 and e5f234f.
It took about 47 minutes.

.. code-block:: text

    FAIL  electrical   fail slew/func/SS: 5 pins over; worst _089751_/Y 0.329 ns (at most 0.32)
    FAIL  slack        fail output_hold/func/SS: -0.001107 ns, u_lane_4.u_output.tx_data[3]$_SDFF_PN0_/QN to tx_data[67]; 1 of 180 endpoints miss
                       fail hold/shift/SS: -0.004301 ns, up_data[8] to u_up_rx_2.entry_body[0][36]$_DFFE_PP_/D; 1 of 36471 endpoints miss
    FAIL  clocks       fail slew/func/TT: 101.54 ps (at most 60), u_ingest_fifo.cfg_store[0][35]$_DFFE_PP_/CLK; 4 of 17765 pins over
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 at (94.08, 109.22) [open: listed in signoff/pending]
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL lanark_atx (not signed off): 24 passed; failed: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars an item on the pending list fails as well, so the DRC marker fails here where the plain run had it open.
The groups that pass are size, structure, placement, design, crossings, grid, LVS, coverage, bench, parasitics, corners, power, constrained, exceptions, SDC, gatesim, macros, IR, routing, equivalence, mutants, RTL, goals and record.

Release 1.0 is run 12's database and its views, not signed off; its misses and their causes are in runs/run12_signoff.rst.
