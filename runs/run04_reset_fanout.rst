Runs 4 and 5: the core reset net after the commit-mux change
=============================================================

Run 4 is the first run of ``.ci/run`` on a clean checkout (commit 4c1e07e), with an empty ``HOME``.
Every step passed: lock (not applicable outside the project's tree), design, bench, mutants, the model tests, the flow through placement, the floorplan check, and ``signoff run --early`` (placement, exceptions, constrained and sdc, 4 of 4).
The whole script took about 45 minutes, 33 of them in placement.
Run 5 repeated the placement in the working tree and gave the same figures to the picosecond, so the flow repeats exactly at 4 threads.

Setup at SS on core_clk fell from -1.0 ps in run 3 to -163.1 ps, over 94 endpoints.
Every one of them starts at the core reset synchronizer:

.. code-block:: text

    ^ u_core_rst_sync.stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)             0.0
    v u_core_rst_sync.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    218.6 154.1
    ^ _090613_/Y (NAND2x1_ASAP7_75t_R)                          236.7 273.7
    ^ _098503_/Y (BUFx2_ASAP7_75t_SL)                           205.0 354.7
      ...
    ^ _105515_/Y (BUFx2_ASAP7_75t_R)                            287.6 1046.2
    v u_cfg_ctrl.set_data_type[0]$_SDFFE_PN1P_/D               1109.3
      slack (VIOLATED)                                          -163.1

One flip-flop drives the synchronous reset of about 14,600 registers across the whole core, and the repair buffers on it run at 200 to 290 ps of slew.
Run 3, before the commit-mux change (commit 54223e9), had no path from this net among its misses; after it, netlist and placement differ, and the repair of this net fell short.

The fix is structural: the synchronized core reset now feeds one registered copy per unit (``reset_stage``, 21 in all: each lane, each upstream receiver's core side, and each shared unit), so each reset tree is local to its unit and has a whole cycle.
The copy is a kit flip-flop, since synthesis merges equal registers back into one.
The reset reaches the registers one cycle later, within the least reset lengths and port opening times of the interface document.
