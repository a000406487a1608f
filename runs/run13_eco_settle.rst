Setup and slew after the ECO's route: the settling round
========================================================

The class: the ECO repairs a routed database and then routes it again, and its own result came out of that route short of setup and over the slew limit.
Runs 11 to 13 each ended with slew pins on nets that the ECO had just made, and run 13's functional round, with slew repaired 20% inside the limit, came out of its route 32.8 ps short of setup at SS in the flow's own timing (runs/run13_signoff.rst).

Cause
-----

Each round reads the previous stage's extraction, so the nets that it leaves alone are timed on their routed wires.
A net that a repair makes or splits has no extracted parasitics, and the resizer then times it without wire; every repair command of the round prints it:

.. code-block:: text

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 354 slew violations.
    [INFO RSZ-0038] Inserted 450 buffers in 338 nets.
    [INFO RSZ-0098] No setup violations found

(run 13, functional round.) One of those 450 buffers, ``wire9557`` (BUFx2), drives about 100 um of wire; on the extraction after the route it drives 25.8 fF with 172 ps of slew, and the gate after it takes 124 ps.
It lies on run 13's worst setup path at SS in sign-off:

.. code-block:: text

     1    6.9792    0.0598    0.0615    0.9433 ^ _158989_/Y (AO21x2_ASAP7_75t_R)
     1   25.8074    0.1719    0.0820    1.0253 ^ wire9557/Y (BUFx2_ASAP7_75t_L)
     1    3.0448    0.0349    0.1242    1.1495 ^ _158990_/Y (OA21x2_ASAP7_75t_R)
    ...
                                       -0.0336   slack (VIOLATED)

The more the round adds, the more of the design is timed without wire: run 12's functional round (no slew margin) added 107 slew buffers and read +4.1 ps of setup after its route; run 13's (20% margin) added 450 and read -32.8 ps.
A larger margin does not cover it: sign-off found slew up to 3% over the limit after run 12 and up to 13% over after run 13.

Two ways to give the new nets wire were tried in a session on run 13's ECO database and dropped:

- ``estimate_parasitics -global_routing`` after the extraction is read replaces every net's extracted parasitics with the global router's estimate (the session's worst slack, on a forwarded-clock check that repair sessions leave out, moved from -197.6 to -221.6 ps without a change to the design), and ``repair_design`` then stopped with RSZ-0074 on a net whose guides the detailed route had left incomplete.
- ``estimate_parasitics -placement`` before the extraction is read, so that changed nets would be estimated from placement while the rest kept their extraction: the repair commands then stop with EST-0104 (inconsistent parasitics state). The placement estimate alone reads the same path at +28.5 ps where the extraction reads -33.6 ps.

Also seen in that session: ``repair_design`` on the extraction found 7 slew violations and changed nothing, since it judges each net by its own wire estimate, which is lighter than the extraction.

Fix
---

The ECO gets a third round between the functional and shift rounds (9d64b43). The settling round reads the functional round's extraction, in which that round's buffers have their routed wires, and

- sizes up the driver of each net with a pin over 288 ps of slew (10% inside the Liberty's 320 ps) to the smallest size of its cell that brings the net within it, twice over; a size change keeps the net's extraction valid. Registers, clock gates and the lanes' output stages keep their size;
- runs ``repair_design`` at a 10% margin, ``repair_timing -setup`` at a 5 ps margin and ``repair_timing -hold`` at 10 ps, and routes as the other rounds do.

The functional round's slew margin goes back to none. The shift round sizes drivers in the same way before its ``repair_design``, at a 10% margin.

Trials on run 13's ECO database
-------------------------------

The first trial ran the settling round with ``repair_design`` at 10%, setup at 5 ps and hold at 15 ps, on run 13's final database (after its functional and shift rounds): 13 resizes and one pin swap for setup, 82 hold buffers (79 endpoints lay between 10.5 and 15 ps, hence the hold margin of 10 ps above), 4,407 nets routed again in one round of detailed route with no violation left.
Figures are the flow's timing on each database's own extraction (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - database
     - core_clk setup (ps)
     - fab_clk setup (ps)
     - core_clk hold (ps)
     - fab_clk hold (ps)
   * - run 13 after its ECO
     - -33.6 (10 endpoints)
     - -19.2 (2 endpoints)
     - +10.5
     - +11.4
   * - after the settling trial
     - +2.9
     - +9.0
     - +14.5
     - +15.0
   * - after a second settling round at 9d64b43
     - +8.7
     - +9.2
     - +14.5
     - +15.0

The second round ran the committed script (9d64b43) on the first trial's database: the driver sizing found 4 nets over 288 ps and resized their 4 drivers, ``repair_design`` then found 3 violations within its 10% margin and changed nothing, and setup repair resized one cell; the round added no cell and routed 4,190 nets again, nearly all of them unchanged nets with a wire end on a routing-cell line over a pin.
Run 13's sign-off read -33.6 ps on run 13's database, as the flow did.
In a separate session on run 13's database, the driver sizing found 7 nets over 288 ps and resized all 7 drivers, after which no pin was over 320 ps (21 s).
Sign-off was not run on the trial's database; the full run that carries the round is run 14.
