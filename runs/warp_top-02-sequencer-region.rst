warp_top-02: a placement region for the sequencer
=================================================

In warp_top-01 the placer pulled the sequencer's registers east to
x = 3580 um, beside the core registers whose active values they read, and
the ready chain from the tag unit ended with 1.1 mm of wire into them. The
architecture puts the sequencer with the spline evaluator under the grid
SRAMs, so this run kept its registers in an inclusive region over the grid
SRAMs' span (x = 2212 to 3415 um, the whole strip height). Only registers
keep their unit's name in the netlist, and the logic between them follows by
its wires.

The comparison is on one netlist (52,981 cells), the same floorplan
otherwise, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
   * - with the region
     - global placement
     - -1.009
     - -3.995
   * - with the region
     - detailed placement
     - -0.728
     - -7.734
   * - without it
     - global placement
     - -0.048
     - -0.048
   * - without it
     - detailed placement
     - 0.129
     - 0

With the region the worst path was inside the tag unit
(``lookup_word[4]`` to ``resolve_found[0]``, 18 cells, 2.3 mm) and the grid
SRAM's capture registers ended with 1.7 mm of wire from ``u_grid1``'s pins
(slack -0.381 ns). Without it the sequencer's paths from the tag unit met
with 0.85 ns to spare.

Decision
--------

No region: the placer's own spread, anchored by the SRAMs and the pins, was
better. The floorplan keeps no groups.
