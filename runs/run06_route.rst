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
