Run 9: make signoff from a clean checkout
========================================

Run 9 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit d7e435a, with ``build/`` empty.
The clone was brought to commit 4e8134b while routing ran, before the ECO stage started; that commit changes only ``flow/scripts/eco.tcl``, so every stage before the ECO ran on the same inputs.
It rebuilt everything from the RTL (frozen at a62f3a3) to GDS, wrote the hand-off views, ran every sign-off group and then the project's own checks.
The run took about 3 hours 30 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS / TNS core_clk (ps)
     - hold WNS (ps)
     - other
   * - synthesis and floorplan
     - 3
     -
     -
     - 91,572 cells; M7 at 5.4 um, M8 and M9 2 um wide at 12.5 um
   * - placement
     - 42
     - -2.1 / -2.1 (1)
     - +37.9
     - ideal clocks
   * - clock tree and shift balance
     - 16
     - +7.0 / 0
     - +14.7
     - shift hold +14.3 after 303 buffers
   * - global route, after repair
     - 14
     - +6.4 / 0
     - +14.8
     - no overflow
   * - detailed route and finish
     - 53
     - -33.5 / -725.7 (32)
     - +2.2
     - 0 markers; the worst paths from ``u_cfg_ctrl.cmd_addr[8]``
   * - ECO (functional round)
     - 25
     - +16.3 / 0
     - -3.5 (1)
     - 632 cells added, 2,059 nets routed again in one round, 0 markers
   * - views
     - 8
     -
     -
     - GDS, LEF, netlist, SDC, Liberty and SPEF for SS, TT and FF
   * - sign-off
     - 28
     -
     -
     - 8 cores

The flow's figures are from its own reports at SS (setup) and FF (hold).

Sign-off
--------

.. code-block:: text

    PASS  size, placement, design, bench, crossings, coverage, lvs, parasitics, grid, corners,
          gatesim, power, macros, drc, mutants, exceptions, constrained, sdc, routing, goals
    FAIL  structure    loop: (_089750_), (_089786_); drivers: m_axis_tlast, s_axis_tready
    FAIL  equiv        outputs: 2 of 188 differ (m_axis_tlast, s_axis_tready); 13 registers; loops
    FAIL  rtl          the same two outputs, 1,789 registers in their fan-out, the same loops
    FAIL  slack        hold/func/FF -3.5 ps (1); hold/shift/SS -62.4 ps (65), TT -40.9 (93), FF -49.4 (161)
    FAIL  electrical   slew/func/SS 50 pins, worst 0.366 ns at u_lane_4.u_gearbox.write_select[2]/SE
    FAIL  clocks       port_skew fab_clk 71.5 ps at SS (18 of 210); slew at TT 245.6 ps (37 pins)
    FAIL  ir           only the pending row, which nothing fails under any more
    N/A   lock (no lock beside the clone), frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL lanark_atx (not signed off): 20 passed

Setup passes in both modes at every corner (+14.6 ps at SS).
IR drop passes at the bump feeds: 2.86% on VDD (20.0 mV, at the north edge above the ingest register files) and 2.40% on VSS.
Port buffers and scan output hold pass.
DRC passes on 83 of the die's 414 windows and LVS on the whole die.
Gate-level simulation passes every bench run on the synthesized and final netlists from three random starts and from all ones, although the final netlist carries the port fault below.
Power on the workload run is 97.2 mW at TT, 55.6 mW of it in the SRAMs, whose Liberty is typical only, so power and drop are estimates.
``--record`` wrote 15 figures to ``runs/signoff.csv``.

Structure, equivalence and the RTL comparison fail on one fault of the port buffers.
For an output port that also feeds logic inside (m_axis_tlast, s_axis_tready), ``ports.tcl`` moved the port to the buffer's net and left the logic on the old net, which carries the port's name.
The written netlist then drives the port both from the buffer, through an ``assign``, and from the logic:

.. code-block:: text

    INVx1_ASAP7_75t_SL _089750_ (.A(_001524_), .Y(s_axis_tready));
    BUFx4f_ASAP7_75t_L port_buffer_m_axis_tlast (.A(m_axis_tlast), .Y(port_buffer_m_axis_tlast_net));
    assign m_axis_tlast = port_buffer_m_axis_tlast_net;

The fix keeps the port on its net and moves the driver and the inside loads to a new one (commit b8ecc6e).
Run 10 rebuilt only the clock tree stage on run 7's placement with it, and ``structure`` and ``equiv`` pass there (6 of 6 items each); the netlist has no ``assign``.

Shift-mode hold, repaired before routing to +14.3 ps, reads -62.4 ps at SS in sign-off on paths between domains and from the scan inputs.
Two causes were found.
The ECO repaired the functional mode only, and the flow's own extraction gave the cuts no resistance, because the technology LEF has none, while sign-off's extraction gives them the platform's values.
Commit b8ecc6e adds a shift round to the ECO and the cut resistances to the flow's extraction.
Both ECO rounds ran on run 8's final database (the shift round in 35 minutes, 8 hold buffers, 704 nets routed again, 0 markers), and the flow's own report then read +10.8 ps of shift hold.
Sign-off on that database still finds -64.8 ps at SS on 54 endpoints, with setup +4.2 ps and functional hold -0.3 ps.
Its worst path starts at ``u_up_rx_0.u_clear_read.req`` on the ``core_clk`` tree (clock at 425 ps) and ends at the first synchronizer stage of the ``up_clk_0`` domain, whose clock arrives at 551 ps behind 13 balance buffers, because the balance aimed at the mean of all ``core_clk`` registers rather than at the registers that exchange data with the domain.
``report_checks`` to that pin in a flow session with the shift constraints found no path, so the flow's shift round cannot see these misses; the cause of that difference is not found yet.
A full rebuild with both changes has not been run.

The 50 slew misses are scan-enable leaf nets, held at 0 by case analysis, which the ECO's repair did not touch; the ECO now releases the test pins as the clock tree stage does.
The clock slew at TT (37 pins, worst 245.6 ps) and the fab_clk port registers are on single late leaves of the stock trees.

The project's own checks
------------------------

The checks ran after sign-off on the final database and the flow's SPEF, whose cuts had no resistance.

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       14694     12        367.4      489.2    121.8
    FF       14694     12        224.8      336.8    112.0
    FAIL clock insertion 489.2 ps at SS (u_shadow.host_rdata[14]$_DFFE_PP_/CLK)
    FAIL clock skew 121.8 ps at SS
    PASS lanes          (runs/run09_lane_skew.rst: spread 27.4 ps at most, edge 501.7 to 532.7 ps at SS)
    PASS slvt 9.4% of 100958 instances, limit 28%
    PASS utilization 53.6% against the 53% starting target (within 3 points)
    PASS four-state     (4048 samples, 0 unknown)
    PASS scan           (17765 flops in 18 chains, 2898 shift cycles)

The latest clock sink, ``u_shadow.host_rdata[14]``, hangs on a leaf net that spans 90 um (x 46.8 to 136.9 um), 68 um from its leaf buffer.
The same pin has the worst clock slew at TT in sign-off.
``make signoff`` ended with "signoff exit 1, own checks exit 2", so the target failed, as it must.

Layout picture: ``run09_route.png`` (M2 to M7).
