Run 16: make signoff with the shift round's hold buffers on their branches
==========================================================================

Run 16 was one clean clone with its build folder started empty.
Synthesis through the finishing stage ran as ``make finish THREADS=4`` at commit fe5309e; the clone was then brought to 345926d, which changes the ECO's settling and shift rounds (flow/scripts/eco.tcl, flow/scripts/eco_branches.tcl, flow/backend.mk) and the pending list, and no input of an earlier stage, and ``make signoff THREADS=4 SIGNOFF_FLAGS=--record RUN_NAME="run 16"`` reused synthesis through finishing by their content stamps and ran the ECO, the views, sign-off and the own checks.
Up to the finishing stage the run is the same as run 14: the routed database (5_route.odb) is byte for byte the same file.
Times: synthesis and floorplan 3 min, placement 3 min, clock tree and shift 22 min, routing 51 min (beside a trial), finishing 4 min; the ECO's functional round 34 min, settling round 28 min, shift round 26 min, trimming round 25 min; views 14 min, sign-off 31 min, own checks about 15 min (beside the release run).

The change and its trials on run 15's database are in runs/run15_shift_branches.rst.

ECO rounds
----------

.. code-block:: text

    settling round:
    eco: 104 nets over 288 ps of slew, 102 drivers resized, 2 still over
    eco: 6 cells added, 104 resized or moved, 0 removed, 354 nets changed
    eco: 1067 nets under 100 ps of functional setup slack written to eco_settle_critical_nets.txt
    shift round:
    eco: 6 nets over 288 ps of slew, 6 drivers resized, 0 still over
    eco: 127 hold buffers taken off the listed nets
    eco: 21 endpoints under 10 ps of hold on listed nets take a buffer of their own
    [INFO RSZ-0046] Found 223 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 379 hold buffers.
    eco: 940 listed nets kept from hold repair
    eco: 400 cells added, 6 resized or moved, 127 removed, 809 nets changed
    trimming round:
    [INFO RSZ-0098] No setup violations found
    eco: 0 cells added, 0 resized or moved, 0 removed, 0 nets changed
    eco: 4181 unchanged nets end on a routing-cell line over a pin

Every round's detailed route ended with no violation.
The trimming round found nothing to repair and still routed 4,181 unchanged nets again (25 minutes).

.. list-table:: flow timing after each round, on its own extraction (ps; setup at SS, hold over SS and FF)
   :header-rows: 1

   * - round
     - setup core_clk
     - setup fab_clk
     - hold core_clk
     - hold fab_clk
     - shift-mode hold
   * - functional
     - +2.7
     - +63.1
     - +3.6
     - +11.3
     -
   * - settling
     - +6.9
     - +58.5
     - +11.4
     - +11.3
     -
   * - shift
     -
     -
     -
     -
     - +11.4
   * - trimming
     - +6.6
     - +83.1
     - +11.5
     - +11.6
     -

Run 14, with the same rounds up to the settling round but the shift round of before, had read -15.6 ps at SS on `fab_clk` at sign-off.

Sign-off
--------

``SIGNOFF PASS``: 27 groups pass; lock, frozen, antenna, rebuilt, levels, faults and record are not applicable (no lock folder beside the clone; ``--record`` wrote the 15 figures to runs/signoff.csv).

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 808 s
    PASS  slack        36 of 36 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  clocks       37 of 37 items passed, 1725 s
    figures: ... setup_slack_ns=0.006627 hold_slack_ns=0.000432 ...
    SIGNOFF PASS lanark_atx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: run 15 against run 16 (sign-off, ps)
   :header-rows: 1

   * - item
     - run 15
     - run 16
   * - setup, registers, SS / TT / FF
     - -0.28 / +167.1 / +255.0
     - +6.6 / +233.9 / +307.1
   * - setup, outputs, SS / TT / FF
     - +11.0 / +22.8 / +28.3
     - +10.9 / +22.8 / +28.3
   * - hold, functional registers, SS / TT / FF
     - +32.5 / +19.5 / +10.2
     - +34.6 / +20.5 / +11.5
   * - output hold, SS / TT / FF
     - +1.8 / +14.4 / +22.3
     - +1.8 / +14.4 / +22.3
   * - shift hold, SS / TT / FF
     - +10.4 / +9.2 / +9.6
     - +0.4 / +7.5 / +9.2
   * - slew, SS (at most 320)
     - 286.6
     - 287.1
   * - clock-pin slew, TT (at most 60)
     - 40.2
     - 40.2
   * - IR drop, VDD / VSS (at most 3%)
     - 2.76% / 2.39%
     - 2.60% / 2.39%
   * - power, workload at TT (mW)
     - 92.9
     - 92.9
   * - placed instances
     - 103,940
     - 103,879

The worst setup at SS is a `core_clk` gating check, `u_ingest_dispatch.bus_lane[1]` to the enable of `u_lane_7.u_cg.u_icg_copy15`; the `s_axis` paths to `u_ingest_rx.s_axis_tready` hold +233.9 ps at TT, where they are now the worst.
Shift-mode hold at SS is thin: +0.4 ps on `s_axis_tdest[0]` to `u_ingest_rx.in_queue[4]`, where the flow read the round's 10 ps margin (+11.4 ps over all shift-mode endpoints); the flow's and sign-off's shift-mode timing of the upstream inputs differ by about 10 ps, as in run 11 (runs/run11_shift_hold.rst).

Own checks
----------

``make -k checks`` on the same database: check-clock misses (listed in ``signoff/pending``); lanes, views, slvt, utilization, four-state and scan pass.

.. code-block:: text

    corner   sinks  SRAMs  earliest ps  latest ps  skew ps
    SS       14694     12        302.4      395.9     93.5
    FF       14694     12        201.1      267.1     66.0
    FAIL clock insertion 395.9 ps at SS (u_cfg_ctrl.event_count[52]$_SDFFE_PN0P_/CLK)
    FAIL clock skew 93.5 ps at SS
    PASS lanes
    PASS views
    PASS slvt 9.2% of 103891 instances, limit 28%
    PASS utilization 53.6% against the 53% starting target (within 3 points)
    PASS four-state

Lanes: spread 20.1 ps at most (lane 0, SS), forwarded edge 500.9 to 532.4 ps after the data at SS and 508.0 to 521.0 ps at FF; the timing model is within 1.3 ps of the lane table.

Picture
-------

runs/run16_route.png shows the routing layers M2 to M7 of run 16's GDS, written by flow/scripts/layout_image.py (``klayout -zz -r flow/scripts/layout_image.py -rd gds=build/flow/6_final.gds -rd image=runs/run16_route.png``).

.. image:: run16_route.png
