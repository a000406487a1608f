Run 8: SRAM clock buffers, port buffers and scan-shift balance
==============================================================

Run 8 took run 7's placed database (RTL a62f3a3, placement of commit 3452c7a) through the clock tree stage of commit fd26d79, then routing and finishing unchanged.
The stage gained four steps, each aimed at a miss of run 7's sign-off:

- a buffer at each switching port that met logic (44 ports, ``flow/scripts/ports.tcl``);
- repair of the test-pin nets with their case analysis released, because repair leaves a constant net alone (39 nets, 110 buffers);
- a copy of the nearest register's leaf buffer for each SRAM clock pin, fed from the same net and placed at the pin, in place of a connection to the leaf itself;
- a second session in shift mode (``flow/scripts/shift.tcl``) that delays ``scan_clk`` at each shorter domain's mux input up to the ``core_clk`` tree's mean arrival, then repairs hold.

Two tree-builder variants were judged at the clock tree stage and dropped.
With the root clock muxes moved to their pins, every tree came out later (``core_clk`` mean 499.7 ps against 438.4, ``up_clk`` trees 35 to 60 ps later), because the builder then buffers the long root wire itself.
Leaf clusters of 50 sinks within 80 um and only BUFx24 buffers gave a skew of 108.9 ps against 83.3 ps with the run's settings (30 sinks within 60 um).

.. list-table:: ``core_clk`` tree at SS, flow report with derates
   :header-rows: 1

   * - stage
     - run 7 earliest / mean / latest (ps)
     - run 8 earliest / mean / latest (ps)
   * - clock tree, placement parasitics
     - 404.1 / 438.4 / 555.5
     - 399.4 / 434.0 / 482.7
   * - final, extracted
     - 384.7 / 424.7 / 592.2
     - 374.3 / 416.3 / 508.9

The SRAM clock buffers removed the late read clock of the ingest register file, which had set run 7's insertion delay, skew and worst setup path.
The latest sink is now a register of ``u_ingest_dispatch``, whose bus pipeline registers spread along the north band.

The scan clock balance added 84 buffers:

.. code-block:: text

    root                before_ps   after_ps  buffers
    u_fab_clk_mux           407.6      542.6        5
    u_up_clk_mux_0          205.9      538.6       13
    u_up_clk_mux_4          286.2      524.5        9
    u_up_clk_mux_7          379.7      542.0        6
    u_core_clk_mux          548.5

Shift-mode hold then went from -76.1 ps on 175 endpoints to +14.9 ps on placement parasitics, with 330 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS core_clk (ps)
     - hold WNS (ps)
     - other
   * - clock tree
     - +13.6 / 0
     - +14.8
     - shift hold +14.9 after its repair
   * - global route, after repair
     - +16.2 / 0
     - -13.1 (3)
     - no overflow, 978 mm; M2 46%, M3 47%, M5 to M7 under 12%
   * - detailed route
     -
     -
     - 0 markers
   * - final, extracted
     - -4.0 / -24.9 (8)
     - -9.9 (3)
     - 21,866 um2 (56%)

Sign-off's timing groups on the final database (``signoff run --only slack,clocks,electrical,...``):

.. code-block:: text

    fail setup/func/SS: -0.004034 ns, u_cfg_ctrl.cmd_addr[8] to u_cfg_ctrl.set_line_period[60]; 8 of 36401 endpoints
    fail hold/func/FF: -0.009876 ns, u_ingest_dispatch.bus_pipe_data[67] to bus_pipe_data[105]/SI; 3 endpoints
    fail hold/shift/SS: -0.062739 ns, u_up_rx_0.u_clear_read.req to u_up_rx_0.u_clear_write.u_req_sync.stage1/D; 58 endpoints
    fail hold/shift/FF: -0.042134 ns, scan_in[3] to u_lane_3.u_gearbox.slot_data[213]/SI; 129 endpoints
    fail slew/func/SS: 325 pins over; worst _114857_/A 0.4184 ns (at most 0.32)

Against run 7, port buffers and scan output hold now pass, shift-mode hold fell from -294 ps on 518 endpoints to -63 ps on 58 to 129, and slew from 540 pins (worst 1.14 ns) to 325 (worst 0.42 ns), all on data nets whose extracted wire exceeds the global-route estimate.
These are left to the ECO stage, which repairs on the extracted parasitics.

``make check-clock`` on the extracted layout:

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       14694     12        356.5      484.7    128.2
    FF       14694     12        220.8      337.3    116.5
    FAIL clock insertion 484.7 ps at SS (u_ingest_dispatch.bus_pipe_data[70]$_DFF_P_/CLK)
    FAIL clock skew 128.2 ps at SS

Against run 7 (564.0 ps, 197.7 ps) this is 79 ps less insertion and 70 ps less skew, still over the 350 ps and 80 ps limits.
The specification's clock tree section gives the path budget that keeps the insertion delay above 350 ps with this entry point.

ECO rounds on run 8
-------------------

The ECO stage of commit b8ecc6e (before its test-pin repair and cut resistances) then ran on run 8's final database, one round a mode.
The functional round added 490 cells and routed 1,817 nets again in one round of detailed routing (43 minutes on 4 threads); the shift round added 8 hold buffers and routed 704 nets again (35 minutes), both with 0 markers.

.. code-block:: text

    flow report      setup core_clk   hold core_clk   hold scan_clk
    before           -4.0 ps          -9.9 ps         -13.6 ps (after the functional round)
    after            +5.7 ps          -0.5 ps         +10.8 ps

Sign-off on the result (``--only slack,electrical``): setup +4.2 ps at SS, functional hold -0.3 ps at FF on 1 endpoint, shift hold -64.8 ps at SS on 54 endpoints, and 31 slew misses at SS (worst 0.354 ns).
The shift misses are the paths that run 9's record describes, which the flow's shift session does not see.
