warp_top-17: the outline from the netlist, on the placed lane
=============================================================

The lane was reshaped to 926.88 x 854.28 um (same netlist and free area) so
that the engine could come to 2.5:1. The top's strip had been a fixed 166
rows, sized in run warp_top-05 for a smaller netlist. This run takes the
strip's rows from the design and places the top on the lane's placed views
(``make -f tools/flow_top.mk top-lane-views top-place LANE_STAGE=3_place
NUM_CORES=6``), with synthesis at high effort for area (run warp_top-16).

Strip rows
----------

``flow/warp_top/strip_rows.tcl`` reads the synthesized netlist, the lane's
LEF and the kit's LEFs, and the configuration takes the strip's rows from
it. It counts the cells as the floorplan leaves them: the synthesis buffers
removed, every flop swapped for its scan twin and every load of a tie cell
given a tie of its own. On the netlist of run warp_top-15 and the old lane
it predicted the floorplan's cell area exactly (1,218,090 um2) and its rows
to within 40 um2.

::

    netlist: 54294 cells, 11773 of them flops, 1014133 um2 without the 2276 buffers (20677 um2)
    scan swap: +192248 um2, tie copies: +810 cells, +5879 um2, cells at the floorplan: 1212261 um2
    lane 926.88 x 854.28 um, core 3827.04 um wide
    rows needed at 52 %: 2331270 um2, blocked by the SRAMs and the lanes' keep-out: 369995 um2
    strip at 52 %: (2331270 + 369995) / 3827.04 = 705.8 um, 187 rows of 3.78 um
    187 rows make the die 2.446:1; 174 to 182 rows keep it within 1 % of 2.5:1
    strip: 182 rows, 53.6 % of its free rows, die 3836.64 x 1549.80 um, 2.476:1

The lane was reshaped for a strip of about 178 rows. That figure came from
the physical design notes' derivation of run warp_top-05, which counted
10,819 flops, the synthesis buffers and no tie copies. The pipelined tag
unit has 11,773 flops, and at 52 % the strip needs 187 rows, which makes
the die 2.2 % too tall for 2.5:1. No row count meets both targets exactly.
The outline decides where the engine fits in the chip's row, so the strip
takes the most rows within 1 % of the outline (182), as long as its
utilization stays within 2 points of 52 %.

Layout check
------------

``scripts/check_top_layout.tcl`` now holds the die to 2.5:1 within 1 % at
every stage and the strip's starting utilization to 52 % within 2 points.
On the floorplan of run warp_top-15 it fails both::

    FAIL  die 4124.64 x 1428.84 um, 2.887:1 (2.5:1 within 1 %)
    FAIL  starting utilization of the strip 55.1 % (52 within 2 points)
    CHECK FAIL (2)

On this run's floorplan and placement it passes::

    pass  die 3836.64 x 1549.80 um, 2.476:1 (2.5:1 within 1 %)
    pass  starting utilization of the strip 53.6 % (52 within 2 points)

Placement
---------

Every floorplan and pin script found the new lane by query: the lanes at
x = 4.80, 971.52, 1938.24 and 2904.96 um with channels of 39.84 um, the
SRAM pairs around the die's middle, 424 pins, the lane scan ports aimed at
the lanes' new scan pins, nine ``clk`` chains of 1,295 flops and the core
reset tree of five levels.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-15 (lane 998.88 x 793.80 um)
     - this run (placed lane)
   * - strip rows, die
     - 166, 4,124.64 x 1,428.84 um, 2.89:1
     - 182, 3,836.64 x 1,549.80 um, 2.48:1
   * - starting utilization of the strip
     - 55.1 % (netlist of warp_top-15, 166 rows)
     - 53.6 %
   * - setup after detailed placement, ideal clocks (ns)
     -
     - +0.335
   * - rows full after detailed placement
     -
     - 57.2 %

The worst path after detailed placement runs from the flush bit of the core
registers (``u_core_regs.fs_req_flush``) into the tag unit, through 3.1 mm of
wire and a ``sg13g2_nand3_1`` that drives 125 fF with a 1.7 ns slew. That is
a weak gate on a long wire, which the repair after the clock tree buffers.
The global placer's overflow ended at 0.099 with a target density of 0.60.
Global routing was not run on the placed lane, since the routed lane was
ready by then (run warp_top-18).
