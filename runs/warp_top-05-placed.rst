warp_top-05: the top placed
===========================

The top through detailed placement with everything of the earlier records in
place: the strip of 166 rows, the SRAM capture registers fixed at their pins,
the constraints read again after the scan swap, the core reset and scan
enable trees, nine ``clk`` chains and one ``hclk`` chain, and Metal5 only over
the SRAMs (``make -f tools/flow_top.mk top-place top-timing top-picture``).
The lanes' views come from the lane's placed layout (998.88 x 793.80 um).
Synthesis counted 52,709 cells, 10,819 of them flops, 970,880 um2.

Slow corner, ideal clocks, 5 % derates, 0.22 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold, slow (ns)
     - cells
     - cell area (um2)
   * - global placement
     - -1.613
     - -7.666
     - -0.606
     - 59,703
     - 1,211,074
   * - detailed placement
     - 0.294
     - 0
     - -0.605
     - 60,075
     - 1,213,861

At the fast corner setup has 2.30 ns to spare. The hold misses (up to
0.61 ns, 45 ns in all) are mostly on the SRAMs' data, mask and address pins,
whose hold is 0.85 to 1.05 ns at the slow corner, and are left to repair
after the clock tree. Detailed placement fills 60.2 % of the strip's rows.
On this layout the constraints' early check passes (lock, sdc, constrained,
exceptions), and so do the crossings, macro, grid and placement checks.

Worst paths
-----------

After global placement, before repair::

    slack depth wire_um  startpoint -> endpoint
   -1.613    16   3087   u_tag_unit.lookup_word[6] -> u_tag_unit.resolve_slot[3]
   -1.562    17   2945   u_tag_unit.lookup_word[6] -> u_tag_unit.resolve_found[0]
    0.676    31    884   u_spline_eval.op_sum[1] -> u_spline_eval.u_mac.operand_a[41]
    0.697    10   1221   pix_ready -> u_output_fifo.count[2]

After detailed placement::

    0.294    16   1997   u_tag_unit.lookup_y[32] -> u_tag_unit.resolve_slot[8]
    0.732    33    909   u_spline_eval.op_sum[2] -> u_spline_eval.u_mac.operand_a[41]
    0.757    10   1217   pix_ready -> u_output_fifo.count[2]

- Tag lookup, the only path within 0.7 ns of the clock. ``lookup_y[32]``
  stands at (1982, 1111) um, at the east end of the tag unit, whose registers
  spread from x = 303 to 2097 um under the delay FIFO. Its value reaches the
  64 entries' comparators through five buffers (1.5 ns). Three weak gates of
  the comparison then drive long wires: an ``a221oi_1`` on 55 fF (0.82 ns),
  a ``nand4_1`` on 60 fF (1.41 ns) and a ``nor3_1`` on 29 fF (0.89 ns),
  before seven cells of the 64-to-6 encoding end at ``resolve_slot[8]`` at
  x = 926 um. Repair after the clock tree will size the weak gates, but the
  path does the broadcast, the compare and the encoding in one cycle over
  2 mm. To keep margin, the RTL can register the 64 match bits and encode
  in the next cycle, or give each quarter of the array its own copy of the
  lookup key.
- The margin on this path moves with the placement. Two more runs, on
  netlists synthesized again after the lane's views were rewritten (52,651
  and 52,602 cells), ended detailed placement at -0.190 and -0.608 ns, each
  time on a lookup into ``resolve_slot`` or ``resolve_found``.
- The spline evaluator's multiply-accumulate (33 cells, 0.9 mm) and the
  keyer's ``pix_ready`` into the output FIFO's count (10 cells, 1.2 mm, after
  the 3.6 ns input budget) follow with 0.73 and 0.76 ns to spare.
- The SRAM read paths have 1.18 ns to spare, with the capture registers
  under the pins, and the core reset's recovery 3.59 ns.

Checks seen to fail
-------------------

Each check of the floorplan and scan scripts was run once on a bad input:

- a channel of 45.12 um: ``channel between lanes of 45.12 um, outside 0 to
  40 um``
- a strip of 40 rows: ``199 pins on 105.8 um of the west edge, closer than
  0.84 um``
- four ``clk`` chains for 10,437 flops (warp_top-01): ``10437 clk flops need
  chains of 2610 flops, over the limit of 2500``

Shift mode
----------

On the last of the three layouts, with the shift constraints (40 ns, test
mode), setup has 0.59 ns to spare under the 7.0 ns bound on ``rst_n``: from
its pin in the middle of the north edge through the test-mode bypass to
``u_lane3/rst_n``, 11 cells and 5.0 mm of wire. Hold fails on the same SRAM
pins as in functional mode.

The shift simulation of ``scripts/scan_shift.py`` on the same layout, with
the lanes' placed netlist under the four lanes and their chains from bit 10,
traced and shifted all 18 chains (nine of 1,189 flops, the ``hclk`` chain of
118, and the lanes' eight of 696 and 697) and ended ``SCAN SHIFT PASS``. The
lane reset pins stayed high in every shift.

Not checked here: the clock tree, routing and the power grid's drop.
