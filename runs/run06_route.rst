Run 6: clock trees, routing and GDS
===================================

Run 6 took the placed netlist of run 3 (the RTL of commit 8b792af, before the commit-mux and reset changes) through the stages of commit 7ca7fcd: scan stitching, clock trees, timing repair, global and detailed routing, fill and streaming.
It reached a GDS and the hand-off views; the ECO stage did not finish.
Figures are at SS for setup and FF for hold, with parasitics extracted from the final layout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS core_clk (ps)
     - hold WNS (ps)
     - other
   * - clock tree
     - -1.4 / -1.4
     - -24.5 (34 endpoints)
     - insertion 401 to 554 ps, skew 153 ps; 5,332 hold buffers
   * - global route
     - +6.8
     - -29.7 (34)
     - overflow 0 on every layer
   * - detailed route
     -
     -
     - markers 38,054, 6,496, 4,779, 247, 1, 1, 0; 784 mm of wire, 1.17 million vias, nothing on M8 or M9; 33.6 minutes on 8 threads
   * - final, extracted
     - -23.3 / -113.7 (11)
     - -26.5 (34)
     - insertion 380 to 523 ps, skew 143 ps; fab_clk +52.0 / +12.4

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    core_clk   ss  14641  380.0  439.4  523.1  143.0  latest u_shadow.u_ram_west.u_macro/clk

The 11 setup misses start at the core reset synchronizer, the net that runs 4 and 5 showed and commit a62f3a3 splits per unit.
The 34 hold misses run from a lane's output flip-flops to the next flip-flop's scan input; those nets were held from repair, and the stage scripts now leave them free.
The core_clk tree misses both limits (350 ps and 80 ps).
About 130 ps is spent before the tree's root (the port's driver, a buffer and the AO22 test clock mux), and each gated branch adds about four levels above its gate and four below; variants of the stock tree builder gave 388 to 556 ps, and ``-no_insertion_delay`` 238 ps of skew.
The planned hand-built trunk from the keep-out's west face was not built in this run.

The forwarded clocks were balanced by hand (an INVx1, an HB2xp67 and an HB1xp67 ahead of the port's BUFx2) and measured one corner per session:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack (ps)
     - hold slack (ps)
     - edge after data (ps)
   * - SS
     - 19.6 to 28.9
     - 1.1 to 8.1
     - 489.6 to 550.9
   * - FF
     - 19.8 to 25.3
     - 33.1 to 36.0
     - 489.8 to 518.9

Every lane is inside the 440 to 560 ps window at both corners, with the 17 pins of each lane within 14 ps of each other.
The report of the whole design with both corners loaded shows these ports at about -240 ps; that figure mixes the corners' latencies on the generated clocks and is not the sign-off view, which loads one corner at a time.

The ECO stage's repair reached +1.3 ps of setup with hold clean, but its detailed routing stopped at DRT-1231 (no pin access on ``u_cfg_ctrl.event_count[6]/SE``, a net it had not touched), and a second try that rerouted every net within 1 um of a changed cell had not finished after 25 minutes and was stopped.

Sign-off's timing and layout groups on run 6
--------------------------------------------

``signoff run --only timing,layout`` was run on run 6's final database and GDS (with the final netlist standing in for the synthesized one, since run 3's synthesis was no longer on disk), so the function, logic and deck groups were not run.
Placement, grid, macros, parasitics, corners, sdc and exceptions passed; these failed:

.. code-block:: text

    FAIL  routing      fail rules/Short/M1: 7941 ... _000029_ and inst:FILLER_418_2390 at 130.500 114.068 um
    FAIL  constrained  fail crossings/func: core_clk to up_clk_0: no bound on the paths to u_up_rx_0.crc[9]$_SDFFCE_PP1P_/SI
    FAIL  clocks       fail slew/func/TT: 122.66 ps (at most 60), u_ingest_fifo.u_cfg_rptr.binary[0]$_SDFFE_PN0P_/CLK; 86 of 17712 pins over
    FAIL  electrical   fail slew/func/SS: 571 pins over; worst u_ingest_fifo.u_cg_read.u_icg/SE 0.9114 ns (at most 0.32)
                       fail port_buffers: 58 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  slack        fail setup/func/SS: -0.023343 ns ... u_core_rst_sync.stage2$_DFF_P_/QN to u_cfg_ctrl.event_count[303]$_SDFFE_PN0P_/D
                       fail hold/func/FF: -0.026521 ns ... u_lane_3.u_output.tx_data[14]$_SDFF_PN0_/QN to u_lane_3.u_replay.fifo_row[2][47]$_DFFE_PP_/SI
                       fail hold/shift/SS: -0.23893 ns ... u_up_rx_2.write_gray[1]$_SDFFE_PP0P_/QN to u_up_rx_2.u_sync_write_gray.stage1[1]$_DFF_P_/D; 510 of 36277 endpoints
    ERROR power, ir    the workload test=workload fails on the final netlist: MISMATCH core cycle 1: scan_out not 0 in functional mode

The causes, and what was changed for the next run:

- The M1 shorts are with decap cells placed as fill after routing. The finish and ECO stages now place filler cells only.
- The functional SDC false-pathed the scan inputs, and a false path removes the bound that a crossing needs; the first flip-flop of each chain is in another domain than core_clk, against which the scan ports are timed. The scan ports now take ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, as the other asynchronous pins do.
- ``scan_out`` followed the last flip-flop of each chain in functional mode, where the interface document holds it at 0. The scan stitch now gates each scan output with ``scan_en`` and puts a buffer at every scan port.
- The setup misses are on the core reset net, split per unit in commit a62f3a3.
- Not yet addressed: hold repair in shift mode, the slew on the clock gates' test-enable nets, clock-pin slew at TT, and the other port buffers. Each stands in ``signoff/pending``.
