warp_lane-08: upright banks, routed to GDS
==========================================

The lane with its banks standing upright (R90 and MXR90 pairs from the west
edge, channels of 60 um, logic east of the banks), taken from synthesis to
GDS (``make -f tools/flow.mk lane-final``).

Power grid
----------

The first route of this floorplan closed with no violations, but the
flow's final step stopped on the grid::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 6 part(s) with 6043 cell and 8 block pins.
      The largest: (436.320, 3.560) - (486.720, 790.240) um, 3023 cell and 0 block pins, with a port; ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The banks cut the rows into three parts, so a channel's rails met only the
TopMetal1 straps that crossed that channel, which at a 50.16 um pitch was one
net's, and a strap over a bank met only that bank. OpenROAD's
``check_power_grid`` failed the same way. Three changes followed, each seen
in a run of its own:

.. list-table::
   :header-rows: 1

   * - grid
     - grid check
     - Metal2 / Metal4 tracks at global route
     - detailed route violations
   * - TopMetal1 at 50.16 um, offset 12.0
     - 6 parts a net
     - 32,809 / 81,096
     - 0
   * - TopMetal1 at 25.08 um, Metal5 links 2.0 um wide
     - connected
     - 26,160 / 67,907
     - 284 (36 ``Minimum Cut`` on the links' vias, and spacing)
   * - TopMetal1 at 50.16 um, offset 24.88; links 1.2 um wide, two rows of cuts
     - connected
     - 32,708 / 80,660
     - 108 ``Metal Spacing`` on Metal5
   * - as above, one row of three cuts, no link beside a bank's via
     - connected
     - 32,708 / 80,660
     - 0

- The offset of 24.88 um puts a VDD and a VSS strap inside each channel. The
  25.08 um pitch did the same, but its stacks of vias took a fifth of the
  Metal2 and Metal4 tracks.
- Metal5 wider than 1.4 um wants two cuts in a via, so a 2.0 um link with
  single-cut vias broke the kit's minimum cut rule. At 1.2 um it does not.
- With two rows of cuts, the cuts' Metal5 stood 0.13 um outside the link,
  0.22 um from the next cut's. One row keeps it inside.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 244 buffers, latency 1.11 to 1.38 ns, skew 0.27 ns, slew at a register 102 ps (slow)
   * - clock tree, after repair
     - setup +0.75 ns, hold +0.10 ns on placement estimates; 171 hold buffers
   * - global route
     - overflow 2 tracks on 2 gcell edges, 1,226,254 um of wire, setup +0.70 ns (slow)
   * - antenna repair
     - 82 diodes; none left after detailed routing
   * - detailed route
     - 0 violations
   * - final report, both corners, flow's extraction
     - setup +0.75 ns; IR drop 8.5 mV on VDD, 10.8 mV on VSS
   * - sign-off slack and electrical (``--only slack,electrical``)
     - PASS, setup +0.361 ns, hold +0.048 ns, both modes and corners
   * - cells
     - 15,256 and 231,467 um2 without fill, banks and diodes; 16,460 fill cells

Setup and hold come out tighter at sign-off than in the flow's own report,
since sign-off extracts with 1.12 times the nominal capacitance at slow and
0.88 at fast, and times one corner a session.

The floorplan and scan check passes on the floorplan and the placed database
(utilization 51.5 %, banks R90 MXR90 R90 MXR90 with channels of 60.3 um, no
pin over a bank, two chains of 697 and 696 flops). Its trace of chain 0 had
first ended on ``res_data[8]``, which the chain's last flop also drives; it
now takes the chain's own port where there is one. On a copy of the placed
database with bank 1 turned to R90 and ``res_data[0]`` moved over bank 0 it
fails five items (orientations, banks off the south edge, channel A at
-58.5 um, 1,231 cells in keep-outs, one pin over a bank).
