Run 17: core_clk tree in SLVT with ICGx8DC gate copies
=======================================================

Run 16's ``core_clk`` tree missed its limits at SS: ``make check-clock`` gave 302.4 to 395.9 ps and a skew of 93.5 ps, against 350 and 80 ps.
Its three earlier structures (runs/run11_clock_tree.rst) shared the same cells, all LVT, and the same gate arrangement.
The latest sinks sat behind ICGx4 gate copies, which took 72 ps with six leaves and up to 106 ps into 26.5 fF with an 89 ps slew after routing, while the rest of the path was within a few picoseconds of its budget.

Budget from the Liberty
-----------------------

At SS, with a 40 ps input slew, the kit's SLVT cells are 14 to 19% faster than the LVT ones at the same load, and the ICGx8DC, the kit's strongest clock gate, is much faster than the ICGx4 and slows far less with load.
It has a 5.9 fF clock pin against 2.2 fF, and an enable setup time of 61 to 69 ps against 45 ps for the LVT ICGx4.

.. list-table:: rising delay at SS from the Liberty tables, 40 ps input slew (ps)
   :header-rows: 1

   * - cell
     - load
     - LVT
     - SLVT
   * - AO22x2 (root mux)
     - 8 fF
     - 47.7
     - 38.4
   * - INVx13 (trunk, H-tree, taps)
     - 20 fF
     - 21.9
     - 18.3
   * - INVx13
     - 60 fF
     -
     - 36.2
   * - ICGx4 (gate copy)
     - 25 / 50 fF
     - 58.5 / 90.5
     - 47.9 / 74.9
   * - ICGx8DC (gate copy)
     - 25 / 50 fF
     - 36.2 / 52.3
     - 29.0 / 42.8
   * - BUFx12f (leaf)
     - 21 fF
     - 32.7
     - 26.5

The per-level budget built from these (specification, clock tree section) comes to 305 ps at SS on placement parasitics, against 355 ps for run 16's cells, so the structure keeps its levels and changes its cells: every cell of the tree in SLVT, the gates and copies as ICGx8DC, and the taps as INVx13.
The larger clock pin puts up to 15 copies, about 100 fF, on one tap, so a tap drives at most eight copies and each further group of eight gets an INVx13 of its own at its centre.
The cases that this change opens are C1 to C5 of the design review.

Clock tree stage
----------------

Every trial was built on run 16's placement, which run 17's placement equals byte for byte, at SS on placement parasitics.

.. list-table:: ``core_clk`` at SS, clock tree stage (ps)
   :header-rows: 1

   * - tree
     - earliest / mean / latest
     - skew
   * - run 16 (LVT, ICGx4 copies, INVx11 taps), after the stage's repair
     - 350.7 / 388.9 / 414.4
     - 63.7
   * - SLVT, ICGx8DC copies, INVx13 taps, after the leaf balance
     - 309.1 / 338.3 / 360.0
     - 51.0
   * - the same with taps of at most eight copies (10 more taps), after the leaf balance
     - 309.1 / 333.8 / 353.9
     - 44.8
   * - that tree with every gate swapped to the SLVT ICGx4 in the session, no new balance
     - 287.9 / 324.3 / 348.9
     - 61.0
   * - run 17, the split taps, after the stage's repair
     - 305.2 / 329.9 / 350.0
     - 44.8

In the second trial the taps drove 5 to 15 copies and their outputs spread from 255.6 to 273.3 ps, which the split taps narrowed.
The SLVT ICGx4 gave the same latest sink and a shorter enable setup (37 ps against 63), but its delay grows with load about twice as fast as the ICGx8DC's, and run 16's slowest copies were those that the route had loaded most, so the ICGx8DC was kept.
A bound of 90 um on a copy's spread (width plus height) split no group on this placement and was not kept.

The path to the latest sink at run 17's stage:

.. code-block:: text

     Time   Description
     39.6   u_core_clk_mux.u_mux/Y            AO22x2_ASAP7_75t_SL
    103.4   clock_trunk_repeater2/Y           INVx13_ASAP7_75t_SL   (three trunk stages)
    227.7   clock_htree010/Y                  INVx13_ASAP7_75t_SL   (four H-tree levels)
    274.7   clock_htree0101_split2/Y          INVx13_ASAP7_75t_SL   (a split tap, 7 copies)
    315.9   u_lane_1.u_cg.u_icg/GCLK          ICGx8DC_ASAP7_75t_SL  (six leaves)
    344.4   u_lane_1.u_cg.u_icg_leaf4/Y       BUFx12f_ASAP7_75t_SL
    350.0   u_lane_1.u_packetizer.line_number[9]$_SDFFE_PN0P_/CLK

The H-tree (124 ps against 105) and the split taps (47 against 36) are over their budget: a split tap stands at the centre of its copies, away from the branch point, and the tap outputs spread from 251.7 to 274.7 ps.

After routing
-------------

.. list-table:: ``core_clk`` at SS, flow reports (ps)
   :header-rows: 1

   * - point
     - run 16
     - run 17
   * - global route, after its repair
     - 368.0 / 410.4 / 455.0, skew 87.1
     - 319.6 / 349.2 / 370.8, skew 51.2
   * - detailed route, extracted (finishing stage)
     - 317.5 / 360.4 / 416.0, skew 98.6
     - 275.9 / 306.9 / 334.3, skew 58.5
   * - after the ECO's leaf balance (functional round)
     - 317.5 / 360.4 / 416.0, skew 98.6
     - 279.6 / 307.1 / 334.3, skew 54.8

At global route the skew held its limit with 29 ps to spare, and the latest sink read 370.8 ps on the global router's wire estimate, which in run 16 came down by 59 ps to sign-off; detailed routing went ahead on that.

``make check-clock`` on the final database and its extraction (late arrivals of the rising edge, no derate):

.. list-table:: ``core_clk`` at every register and SRAM clock pin (ps)
   :header-rows: 1

   * - corner
     - run 16
     - run 17
     - limits
   * - SS
     - 302.4 to 395.9, skew 93.5
     - 266.0 to 319.0, skew 53.0
     - 350, skew 80
   * - FF
     - 201.1 to 267.1, skew 66.0
     - 192.0 to 238.6, skew 46.6
     - 350, skew 80

The latest sink at SS is still behind a gate copy of ``u_cfg_ctrl`` (``u_cfg_ctrl.event_count[33]``), and the earliest is a lane 7 register near the pin's corner.
The port registers stay within 22.7 ps of their clock's mean at SS (sign-off, ``u_lane_7.u_output.tx_data[9]``), and ``make check-lanes`` passes at SS and FF.

What failed
-----------

Sign-off's DRC found one marker of V1.S.2 (corner-to-corner spacing of two V1s, 23 nm) at (78.41, 125.11), on the 83 of 414 windows that the deck ran.
One of the two vias is the router's access via of ``clock_htree0110_net`` to the CLK pin of ``u_cfg_ctrl.u_cg.u_icg_copy97``; the other lies inside that ICGx8DC (at 0.248 to 0.266 um by 0.144 to 0.162 um in the cell, mirrored in the row).
The kit's GDS of ICGx8DC_ASAP7_75t_SL draws that V1 and its LEF does not list it as an obstruction, so the router could not keep its via away from it.
A query on run 17's database found 12 V1s in the cell's GDS that its LEF leaves out, and 7 router V1s within 23 nm of one of them across the 146 ICGx8DC cells (four at 20.6 nm corner to corner, the marked one at 18.4 nm, two at 18 nm edge to edge), on the gates' clock and output nets; the deck's windows held only the marked one. Whether the other six break the rule was not checked, and the GDS and LEF of the other cells were not compared.
The marker stands in ``signoff/pending``; the fix is a run-time copy of the LEF that lists the cell's own V1s as obstructions, or an ECO that moves the access vias next to them, and neither has been built or run.
