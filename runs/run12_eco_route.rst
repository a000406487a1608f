ECO detailed route: pins without access point (DRT-1231)
========================================================

Run 11's ECO stage stopped in its functional round.
Its detailed route ran two iterations and then stopped in the third with one pin without access point, and each repeat after destroying that pin's net stopped at another pin (three rounds in run 11, the same pins in the same order in a repeat with a higher round limit):

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 10505.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 599.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_lane_4.u_output.parity_left\[0\]$_SDFFE_PP0P_/SI does not have access point

    round 2: u_ingest_rx.in_data\[106\]$_DFF_P_/SI
    round 3: u_lane_4.u_replay.entry_length\[1\]\[27\]$_DFFE_PP_/SE, u_lane_5.u_replay.entry_length\[1\]\[2\]$_DFFE_PP_/SE

Cause
-----

The ECO script saved its database just before detailed route (after repair, legalization and the incremental global route), and the four pins were read there.
Each pin has an access point after ``pin_access`` (none of 370,147 signal pins lacks one), and none of the four instances is new or moved.
Each pin carries an old wire of an unchanged net that ends exactly on a line of the routing-cell grid (570 nm) across the pin:
``u_lane_4.u_output.parity_left[0]``'s SI pin spans x = 116,723 to 116,852 nm, and its M2 wire starts at x = 116,850, which is 1,140 nm past a multiple of 3,990 (seven routing cells); the other three pins alike.
The router works in tiles of seven by seven routing cells and shifts the tiles from one iteration to the next (the third iteration's edges lie 1,140 nm past the first's).
A tile whose edge cuts such a pin takes the pin in through the old wire's end and finds all of the pin's access points in the next tile, and stops.
The ECO script rerouted unchanged nets with a wire end on the first iteration's tile edges (784 nets), which is why the first two iterations passed.

Fix
---

The ECO script now reroutes every unchanged net that has a wire end on any line of the routing-cell grid over one of its pins, since any line can become a tile edge in some iteration (commit 1114f8d).
The retry on a pin without access point stays as it was.

.. list-table:: detailed route of run 11's ECO, functional round, on the database saved before it (8 threads)
   :header-rows: 1

   * - script
     - nets routed again
     - result
   * - run 11 (first iteration's tile edges)
     - 1,527 changed, 784 on tile edges
     - DRT-1231 in the third iteration, in each of three rounds
   * - commit 1114f8d (every grid line)
     - 1,527 changed, 784 + 4,724 on grid lines
     - complete in 17 min 03 s after 3 min 42 s of pin access; violations 24,932, 1,934, 1,175, 113, 14, 6, 3, 3, 0
