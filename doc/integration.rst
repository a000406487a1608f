Integration notes
=================

``lanark_atx`` is a flat ASAP7 block with its supply pins on M9 and all signal pins on M4 and below.
This document is for the chip integrator. It gives the lane pin order, the serializer capture view, the constraints by mode and the hand-off views.

Lane pin order
--------------

The lane pin groups stand on the south edge, lane 0 at the west end and lane 7 at the east end, in serializer order.
They are evenly spaced west of the PLL keep-out.
Within a group the pins run west to east in this order: ``up_clk[i]``, ``up_valid[i]``, ``up_data[4i+3:4i]`` (bit 4i first), ``tx_data[16i+15:16i]`` (bit 16i first) with ``tx_valid[i]`` and ``tx_fclk[i]`` in the middle of the data pins.
The exact coordinates are in the LEF, and the floorplan check holds the order.

Serializer capture view
-----------------------

The serializer of lane i captures ``tx_data[16i+15:16i]`` and ``tx_valid[i]`` on the rising edge of ``tx_fclk[i]``.
The block launches data on the rising edge of ``core_clk`` and drives ``tx_fclk[i]`` as ``core_clk`` inverted through a matched branch, so that the capturing edge reaches the pins 440 to 560 ps after the data (the requirement's 500 ps within 60 ps).
The 17 data and valid pins of a lane reach the pins within 40 ps of each other.
The figures at SS and FF, measured on extracted timing for every lane, are in the lane skew table of the last run in ``runs/``.

The serializer therefore needs no clock of its own from the block, and its setup and hold margins are the window less its own aperture.
The timing model of the block carries the relation as a generated clock ``tx_fclk_i`` on each ``tx_fclk[i]`` port, so a top-level timer sees both the data arrival and the forwarded edge.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - case analysis
   * - functional
     - ``constraints/lanark_atx.func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
   * - scan shift
     - ``constraints/lanark_atx.shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, every register on ``scan_clk``

Both files are in ps and fF, as the ASAP7 Liberty requires.
The north-edge ports are budgeted for the abutting NoC port (380 ps in, 400 ps out), the upstream inputs are center-aligned to ``up_clk[i]`` (18 ns maximum, 2 ns minimum), and the reset pins are asynchronous.

Reset and start-up
------------------

After power-up, hold ``core_rst_n``, ``fab_rst_n`` and every ``up_rst_n[i]`` low for at least the lengths of the interface document, with every clock running.
After release, wait for ``s_axis_tready``, then send a null last beat (TKEEP 0, TLAST 1) to every destination that will be used, since the first packet to each destination after ``fab_rst_n`` is dropped up to its TLAST.
Then configure the lanes and send lines.
To change a lane's settings between frames, follow the order given in the interface document, section Lane settings.

Hand-off views
--------------

``make views`` builds the hand-off set under ``build/views``: the GDS, the LEF abstract, Liberty timing models at SS, TT and FF (each written in a session with one corner loaded, from an SDC without a driving cell on the clock ports), the final netlist, the SPEF of each corner and the SDC of each mode.
Each Liberty model carries the eight forwarded clocks as generated clocks on the ``tx_fclk`` pins, inverted from ``core_clk``.
The SDC of each mode sources ``lanark_atx.common.sdc`` beside it and the ``at_mean_arrival`` procedure of the sign-off installation, which sets the port delays against each clock's mean arrival at its registers.
The views of run 9 were written from a database whose netlist drives ``m_axis_tlast`` and ``s_axis_tready`` twice (see the run record), so they are not for integration.

Power is fed at flip-chip bumps on the M9 straps, VDD and VSS on interleaved 50 um grids, as the specification's power section gives.
Run 9 measured a static drop of 2.86% on VDD and 2.40% on VSS at 97.2 mW, with the SRAMs' typical-only views, so both figures are estimates.
