warp_lane-02: Metal5 straps over the logic
==========================================

The first power grid of the lane had Metal1 rails, TopMetal1 straps and
Metal5 straps across the whole core at a 30.24 um pitch, each centred on a
rail of its own net. The grid generator reported 27 channels on Metal1, one
between every pair of Metal5 straps across the full width (the first from
y = 120.74 to 140.08 um), where it found no connection for VDD and VSS. It
could not repair them and built no grid.

Diagnosis
---------

The generator looks for a strap of the next grid layer above the rails
between every pair of straps. Metal5 runs parallel to the rails, so every
gap between two Metal5 straps counted as a channel with no connection,
whether or not the rails reached TopMetal1 there. Connecting Metal1 to
Metal5 as well gave the same error.

Fix
---

Metal5 straps now lie only over the banks, as a macro grid for each bank
(2.0 um wide, 20 um pitch), joined to the banks' Metal4 supply pins below and
to the TopMetal1 straps above. The logic keeps Metal1 rails joined straight
to TopMetal1, and Metal5 stays free for the signals, which have no other long
horizontal layer above the banks.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal5 over the whole core
     - stopped, no grid
   * - Metal5 over the banks only
     - built, and ``check_power_grid`` finds every shape of VDD and VSS connected

Not checked yet: static drop, which needs the routed lane and its power.
