Runs
====

Each row is one run of the flow on the full design.
Slack is at SS with 5% OCV, the 10% SRAM derate and 30 ps of setup uncertainty.
Before the clock tree, clocks are ideal, so the forwarded-clock outputs show the inverter chain's latency missing (about -90 ps) and are left out of the core_clk column.
Overflow and DRC are given once the run reaches routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - 4f264b0
     - synthesis, ``LUT_DEPTH`` 16
     -
     -
     -
     -
     -
     - 99,564
     - 20,399
     - run01_synthesis.rst
   * - 2
     - 8b792af
     - placement, ``LUT_DEPTH`` 8
     - +15.9
     - 0
     - -6.4 (fab_clk)
     -
     -
     - 91,811
     - 20,887
     - run02_placement.rst
   * - 3
     - e53581e
     - placement
     - -1.0
     - -1.0
     - -6.4 (fab_clk)
     -
     -
     - 91,811
     - 20,887
     - run02_placement.rst
   * - 4
     - 4c1e07e
     - placement, from a clean checkout by ``.ci/run``
     - -163.1
     - -6,265
     - -6.4 (fab_clk)
     -
     -
     - 91,865
     - 20,928
     - run04_reset_fanout.rst
   * - 5
     - 4c1e07e
     - placement, repeated in the working tree
     - -163.1
     - -6,265
     - -6.4 (fab_clk)
     -
     -
     - 91,865
     - 20,928
     - run04_reset_fanout.rst
   * - 6
     - 7ca7fcd (stages after placement), netlist of run 3
     - detailed route and GDS, before the ECO
     - -23.3
     - -113.7
     - -26.5 (core_clk, FF)
     - 0
     - 0
     - 99,802
     - 21,773
     - run06_route.rst
   * - 7
     - a62f3a3 (RTL), 3452c7a (stages)
     - placement
     - +18.5
     - 0
     - -6.6 (fab_clk)
     -
     -
     - 91,843
     - 
     - run07_route.rst
   * - 7
     - a62f3a3 (RTL), 3452c7a (stages)
     - detailed route and GDS, before the ECO
     - -29.0
     - -43.2
     - -2.1 (core_clk, FF)
     - 0
     - 0
     - 101,160
     - 21,902
     - run07_route.rst
   * - 8
     - a62f3a3 (RTL), run 7's placement, fd26d79 (stages after it)
     - detailed route and GDS, before the ECO
     - -4.0
     - -24.9
     - -9.9 (core_clk, FF); shift -62.7 (sign-off, SS)
     - 0
     - 0
     - 100,343
     - 21,866
     - run08_clock_tree.rst
   * - 8
     - b8ecc6e ECO stage (without the test-pin repair and cut resistances) on run 8
     - ECO, both rounds
     - +4.2 (sign-off, SS)
     - 0
     - -0.3 (core_clk, FF); shift -64.8 (SS)
     - 0
     - 0
     - 
     - 21,903
     - run08_clock_tree.rst
   * - 9
     - d7e435a, 4e8134b from the ECO on (``make signoff``, clean checkout)
     - sign-off and own checks
     - +14.6 (sign-off, SS)
     - 0
     - -3.5 (core_clk, FF); shift -62.4 (SS)
     - 0
     - 0
     - 100,958
     - 21,912
     - run09_signoff.rst
   * - 10
     - b8ecc6e (ports.tcl), run 7's placement
     - clock tree, structure and equivalence only
     -
     -
     -
     -
     -
     -
     -
     - run09_signoff.rst
   * - 11
     - e31dd71 to 90e87d7 (``make signoff``, clean clone)
     - finishing; the ECO stopped on DRT-1231, sign-off and own checks on the finishing stage's database
     - -36.9 (sign-off, SS)
     - -100.2 (4 endpoints)
     - -5.5 (core_clk, FF); shift -79.0 (SS)
     - 0
     - 28 route, 45 DRC
     - 102,960
     - 21,971
     - run11_signoff.rst, run11_clock_tree.rst, run11_shift_hold.rst, run11_placement.rst, run11_mutants.rst
   * - 12
     - 1114f8d to place, 84ada46 from the clock tree stage on (``make signoff``, clean clone)
     - sign-off and own checks after both ECO rounds
     - +3.9 (sign-off, SS)
     - 0
     - -1.1 (lane 4 output, SS); shift -4.3 (SS)
     - 0
     - 0 route, 1 DRC
     - 103,857
     - 21,856
     - run12_signoff.rst, run12_eco_route.rst
   * - 13
     - a3b2cfe to the finishing stage, a8814c2 for the ECO's functional round, 7dc3500 for its shift round by hand (``make signoff`` stopped in the shift round)
     - sign-off after both ECO rounds; own checks not run
     - -33.6 (sign-off, SS, 12 endpoints)
     - -88.3
     - all pass
     - 0
     - 0 DRC
     - 
     - 
     - run13_signoff.rst
   * - 14
     - 9c46208 to the finishing stage, 58988d4 from the ECO on (``make signoff``, clean clone)
     - sign-off and own checks after the ECO's functional, settling and shift rounds
     - -15.6 (sign-off, SS, on 2 fab_clk input paths; outputs +11.0)
     - -28.0 (the 2 fab_clk endpoints)
     - all pass
     - 0
     - 0 route, 0 DRC
     - 103,940
     - 21,863
     - run14_signoff.rst, run13_eco_settle.rst
   * - 15
     - run 14's database, then the ECO's trimming round outside ``make`` at 00ec110
     - sign-off and own checks after the trimming round
     - -0.28 (sign-off, SS, 1 endpoint from ``s_axis_tdest[0]``; outputs +11.0)
     - -0.28
     - all pass
     - 0
     - 0 route, 0 DRC
     - 103,940
     - 21,864
     - run15_signoff.rst
   * - 16
     - fe5309e to the finishing stage, 345926d from the ECO on (``make signoff``, clean clone)
     - sign-off and own checks after the ECO's four rounds, shift-mode hold buffers on their branches
     - +6.6 (sign-off, SS, a core_clk gating check; outputs +10.9)
     - 0
     - all pass (shift mode +0.4 at SS)
     - 0
     - 0 route, 0 DRC
     - 103,879
     - 21,859
     - run16_signoff.rst, run15_shift_branches.rst
   * - 17
     - 8142530 to the finishing stage, bd41d95 from the ECO on (``make signoff``, clean clone)
     - sign-off and own checks after the ECO's four rounds, ``core_clk`` tree in SLVT with ICGx8DC copies
     - +10.0 (sign-off, SS, lane 6 output; registers +10.2)
     - 0
     - all pass (shift mode +9.5 at SS)
     - 0
     - 0 route, 1 DRC (V1.S.2 beside an ICGx8DC)
     - 104,416
     - 21,959
     - run17_signoff.rst, run17_clock_tree.rst
   * - 18
     - 15837fd to the finishing stage, 7645423 for the ECO and views, 40b7a1c for sign-off (``make signoff``, clean clone)
     - sign-off and own checks after the ECO, RTL with the ordering repairs, V1 keep-outs in detailed routing
     - +0.4 (sign-off, SS, lane 7 output; registers +9.8)
     - 0
     - all pass (shift mode +11.1 at SS)
     - 0
     - 0 route, 0 DRC; die area 41,397 um2 and VDD drop 3.19% missed
     - 112,814
     - 22,969
     - run18_signoff.rst
   * - 19
     - 60a9f9f to the first sign-off (``make signoff``, clean clone); d7fbf84 for the threshold round and views
     - sign-off and own checks after the ECO, in the RTL-freeze outline; the second sign-off, after the threshold round, was stopped by the machine's stop
     - -0.98 (sign-off, SS, 1 endpoint ``u_cfg_ctrl.readback_word1[3]``; outputs +8.6)
     - -0.98
     - all pass (shift mode +4.6 at SS)
     - 0
     - 0 route, 0 DRC
     - 112,888
     - not kept (the build folder was lost)
     - run19_signoff.rst
   * - 20
     - d7fbf84 to routing, 6668804 for finishing and the ECO's first two rounds, f3ea08a from the shift round (``make signoff``, clean clone)
     - sign-off and own checks after the ECO and the threshold round; Release 1.3
     - +8.6 (sign-off, SS, lane 3 output; registers +15.3)
     - 0
     - all pass (shift mode +4.6 at SS)
     - 0
     - 0 route, 0 DRC (sampled windows)
     - 112,888
     - 23,139 (flow, after the ECO)
     - run20_signoff.rst, run20_release.rst
