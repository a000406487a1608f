Run 7: the frozen RTL from synthesis to GDS
===========================================

Run 7 took the frozen RTL (commit a62f3a3, with one registered core reset per unit) through every stage of commit 3452c7a with ``make finish``: synthesis, floorplan, placement, scan stitch with gated scan outputs and port buffers, clock trees, routing, filler cells and streaming.
The ECO stage and the hand-off views were not run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS core_clk (ps)
     - hold WNS (ps)
     - other
   * - placement, ideal clocks
     - +18.5 / 0
     - +37.3
     - fab_clk +179.1, hold -6.6
   * - clock tree
     - +13.6 / 0
     - +10.4
     - insertion 404 to 556 ps, skew 151 ps
   * - global route, after repair
     - -31.4 / -31.4 (1)
     - -4.4 (2)
     - overflow 0 on every layer, 971 mm
   * - detailed route
     -
     -
     - markers 38,863, 6,304, 4,492, 107, 18, 0
   * - final, extracted
     - -29.0 / -43.2 (3)
     - -2.1 (1)
     - fab_clk +57.8 / +6.2; 101,160 instances, 21,902 um2 (56%)

The reset fix of commit a62f3a3 holds: no miss starts at a reset any more.
The worst setup path now runs from ``u_ingest_dispatch.rd_queue[0]`` to the read address of the ingest register file, through eleven hold buffers:

.. code-block:: text

    ^ clkbuf_leaf_7_u_ingest_dispatch.gclk/Y (BUFx16f_ASAP7_75t_L)            400.8
    v u_ingest_dispatch.rd_queue[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)          470.3
    v hold13978/Y (BUFx2_ASAP7_75t_R)                                           507.3
      ... ten more hold buffers ...
      slack (VIOLATED)                                                          -29.0

The register file's read clock is the latest sink of the whole tree (``u_ingest_fifo.u_ram_lo.u_macro/rclk``), so hold repair at its address pins built about 300 ps of buffers, which setup then misses.
The same late SRAM clock sets the tree's insertion delay and skew, measured by ``make check-clock`` on the extracted layout:

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       14694     12        366.3      564.0    197.7
    FF       14694     12        226.5      406.6    180.1
    FAIL clock insertion 564.0 ps at SS (u_ingest_fifo.u_ram_lo.u_macro/rclk)
    FAIL clock skew 197.7 ps at SS

The next run should give each SRAM clock pin its own leaf ahead of the register leaves, as the closing notes of the tree builder suggest, and build the plan's trunk.

The forwarded clocks, from the finish stage's own report (edge after the lane's data at the pins, lowest, median and highest over the 17 pins):

.. code-block:: text

    lane  corner  lowest_ps  median_ps highest_ps
    0     ss          511.0      517.1      520.5
    0     ff          502.4      508.5      510.0
    7     ss          491.3      513.8      518.8
    7     ff          494.5      507.5      510.0

Every lane lies inside 500 ± 60 ps at both corners.
The project's own lane script, ``make check-lanes``, first crashed in its SS session (OpenROAD, signal 11 in ``sta::Graph::pinVertices``), because it asked for a pin's arrival before the timing graph existed; it now builds the graph first.
On the extracted layout every lane passes at both corners (``run07_lane_skew.rst``): the 17 pins of a lane spread by 34.3 ps at most (lane 7 at SS, limit 40), and the forwarded edge lands 491.9 to 528.8 ps after them at SS and 495.6 to 512.0 ps at FF.

``make check-scan``: all 18 chains shift (17,765 flip-flops, 2,898 shift cycles).

``make check-slvt``: 9.4% of 101,160 instances are SLVT (limit 28%).

Routed picture: ``run07_route.png`` (M2 to M7).

Sign-off's timing and layout groups on run 7
--------------------------------------------

``signoff run --only timing,layout`` on run 7's final database and GDS, with ``signoff/pending`` as it then stood:

.. code-block:: text

    PASS  placement, grid, macros, parasitics, corners
    FAIL  power        fail pending/*: nothing fails under the pending row lanark_atx:power: remove the row
    fail drop/VDD: 3.3293 % (at most 3), 23.3 mV at u_ingest_fifo.u_ram_lo.u_macro (109.49, 157.632)
    fail drop/VSS: 3.4863 % (at most 3), 24.4 mV at u_ingest_fifo.u_ram_lo.u_macro (109.49, 157.248)
    fail setup/func/SS: -0.029008 ns ... u_ingest_dispatch.rd_queue[0]$_SDFF_PN0_/QN to u_ingest_fifo.u_ram_lo.u_macro/raddr_in[0]
    fail hold/func/FF: -0.002108 ns ... 1 of 36177 endpoints miss
    fail hold/shift/SS: -0.29392 ns ... u_up_rx_1.u_clear_write.ack$_SDFF_PN0_/QN to u_up_rx_1.u_clear_read.u_ack_sync.stage1$_DFF_P_/D; 518 of 36362 endpoints miss
    fail slew/func/SS: 540 pins over; worst _162399_/A 1.143 ns (at most 0.32)
    fail port_buffers: 45 ports meet logic with no buffer or pad between: s_axis_tdest[0], ...

With the scan outputs gated, the workload now runs on the final netlist, so power and static IR drop were measured for the first time.
The drop misses by 0.3 and 0.5 points at the ingest register files, with the block fed over its M9 straps; the power plan's bump sources (a 50 um grid of 16 um pads) are not given to sign-off yet, so this is not yet the drop that the plan budgets.
The power and IR figures rest on typical-only SRAM views and are estimates.
The rest of the run then finished:

.. code-block:: text

    FAIL  routing      fail pending/rules/*: nothing fails under the pending row lanark_atx:routing:rules/*: remove the row
    FAIL  constrained  fail pending/crossings/func: nothing fails under the pending row lanark_atx:constrained:crossings/func: remove the row
    OPEN  clocks       fail slew/func/TT: 163.65 ps (at most 60), u_ingest_fifo.cfg_has1$_SDFF_PN0_/CLK; 118 of 17765 pins over
    FAIL  exceptions   fail paths: 2 of 19 exceptions match no path in any mode: set_max_delay at constraints/lanark_atx.func.sdc:103, set_false_path at constraints/lanark_atx.func.sdc:105
    PASS  sdc
    figures: ... cell_area_um2=14848 wire_length_um=7.814e+05 power_mw=97.022 ...

The router's rules and the crossing bounds now pass, so their pending rows are removed.
The two exceptions that match no path are the scan outputs' bound and hold false path: with ``scan_out`` gated by ``scan_en``, which is 0 in functional mode, no path reaches those ports, and the two lines are removed from the functional SDC.
Power on the workload is 97.0 mW (estimate, typical-only SRAM views).
