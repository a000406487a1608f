Runs 2 and 3: synthesis at LUT_DEPTH 8 and placement
====================================================

Run 2 synthesized commit 8b792af (``LUT_DEPTH`` 8) and carried it through the project's floorplan, macro, pin, power-grid, scan-swap and placement stages.
Run 3 placed the same netlist again with the placement settings of commit e53581e: timing-driven global placement with ``-keep_resize_below_overflow 0``, so that its repairs stay virtual, then one ``repair_design``. Non-virtual timing-driven placement had been very slow, and the whole flow through placement still takes about 37 minutes on 4 threads, most of it in the virtual repair passes of global placement.

.. code-block:: text

       91441 1.92E+04 cells
       Chip area for module '\lanark_atx': 19200.782320
    outline: cells 13749.9 um2, macros 6882.0 um2, core 224.964 x 173.070 um
    [INFO IFP-0104] Effective utilization:                0.530
    Design area 20887 um^2 54% utilization.

The scan swap adds about 1,430 um2 to the 12,319 um2 of logic, so the outline was sized after it.
The core is 225 x 173 um, 1.30:1 with the long side south, and ``make check-floorplan`` passes (utilization, aspect, keep-out, pin sides and lane order, macro orientation and overlap, routing layers).

Timing at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - run 2 setup WNS (ps)
     - run 3 setup WNS (ps)
     - hold WNS (ps)
   * - core_clk
     - +15.9
     - -1.0
     - +40.4
   * - fab_clk
     - +210.7
     - +208.2
     - -6.4
   * - tx_fclk_0 to 7
     - -83.5 to -88.9
     - -83.2 to -95.3
     - about +135
   * - crossings (set_max_delay)
     - 
     - +404.7
     -

The worst core_clk path in run 3 is the RS encoder's parity update (``u_lane_7.u_rs.parity[16]``), the one-cycle path that the architecture fixes, 1 ps short.
The forwarded-clock outputs miss by the latency of the ``tx_fclk`` inverter and buffers, which ideal clocks leave out:

.. code-block:: text

    ^ u_lane_4.u_output.tx_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    v u_lane_4.u_output.tx_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)    63.2
    ^ tx_valid[4] (out)                                               125.3
      clock tx_fclk_4 (rise edge)                                     500.0
      clock network delay (ideal)                                       0.0
      output external delay                                          -440.0
      slack (VIOLATED)                                                -95.3

These clear once the tree is built and the branch is balanced to land the edge 511 ps after the data.
The fab_clk hold miss is also an ideal-clock figure, repaired after the tree.

Placement: ``run03_place.png``.
The window SRAMs stand in one row above the south band, the register files at the north edge and the shadow SRAMs at the west and east edges, as the floorplan plans.
