warp_lane-07: global route of the flat banks
============================================

Global routing of the lane as placed in warp_lane-05 and given its tree in
warp_lane-06 (banks flat in the south-west, a corridor of 200 um east of
them), with 0.65 of Metal2 held back, 0.5 of Metal3 and 0.15 of Metal4 and
Metal5 (``make -f tools/flow.mk lane-grt``). The run was stopped after its
30 rounds of congestion removal, and the floorplan was changed.

Report
------

::

    [INFO GRT-9038] Overflow of the first routes: 19047 tracks on 9021 gcell edges, 6746 edges short of tracks.
    [INFO GRT-9038] Overflow: 13163 tracks on 8179 gcell edges, 3372 edges short of tracks.
    [WARNING GRT-1285] 815 nets must cross the edge of the area from (0.0, 0.0) to (998.9, 576.0) um,
      but at these settings the router counts 484 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The line along the top of the bank stack (y = 576 um) can only be crossed in
the corridor, on Metal2 and Metal4, since the banks block Metal1 to Metal4
and Metal5 runs east-west. That is 832 tracks with no adjustment at all.
A script that counts the nets with pins on both sides of the line found 813,
against the 300 that the plan had expected:

.. list-table::
   :header-rows: 1

   * - driver
     - nets across the line
   * - synthesized gates
     - 158
   * - repair buffers
     - 159
   * - capture registers (read data)
     - 126
   * - horizontal filter partial sums
     - 93
   * - window taps and words
     - 42
   * - ``scan_en`` and ``rst_n`` trees
     - 87
   * - other registers, clock and tie cells
     - 148

The placer had put about 70,000 um2 of cells in the corridor below the line,
among them the vertical filter and the ends of the horizontal filter, since
the 196,000 um2 north of the banks cannot hold the lane's logic. A fence for
the window in the corridor took 2,619 nets across the line instead, because
nothing but the window could then stand there, tie cells of the banks
included. A count of the nets between the parts of the datapath gave 383
between window and horizontal filter, 269 inside the horizontal filter and
202 between capture registers and window, so no split between the two sides
stays under about 400 nets with both sides under 75 % full.

Fix
---

The banks stand upright side by side from the west edge, each the full
height of the core, and the logic gets a block of its own east of them
(run warp_lane-08). The channels reach it over the banks on Metal5.

.. list-table::
   :header-rows: 1

   * - banks
     - nets across the tightest line
     - tracks there
     - overflow after global route
     - wire (um)
   * - flat, corridor of 200 um
     - 815
     - 484
     - 13,607 tracks (stopped)
     - 1,692,132
   * - upright, logic block of 374 um
     - none reported
     -
     - 2 tracks
     - 1,226,254

The lane's pins moved with the logic, to the north edge above the block.
