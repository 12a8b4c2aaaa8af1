First synthesis of both levels and the choice of TAPS
=====================================================

The first full-size synthesis of each level, at 137.5 MHz on the slow
corner, counted the cells that set the kernel size and the floorplan.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - first synthesis
     - run
   * - lane (TAPS = 4)
     - 16,000 cells
     - 12,530 cells, 1,393 flops, 181,874 um2 of standard cells
     - warp_lane-01
   * - top
     - 17,000 cells
     - 52,659 cells with 10,819 flops, of which the spline evaluator about 17,200 and the
       tag unit about 23,700
     - warp_top-01 (synthesis log of the top flow)

TAPS sets the lane's window and filter, and the lane is the only level it
moves. With four taps the lane comes to 12,530 cells, 3,470 under the plan.
Three taps would remove a window column, a quarter of the horizontal
products and a vertical tap, and so move the count further from 16,000.
TAPS therefore stays at 4, the planned value, and the RTL implements only
that value.

The top is three times its plan. The plan's 17,000 cells counted the
storage of the tag array, the output FIFO and the fill path, but not the
spline evaluator's set-up and stepping registers (about 3,100 flops), and
the tag unit needs reference counts, a victim search and, since run
warp_top-08, a lookup queue. The locked sign-off size bound of the top is
51,000 cells without buffers and ties (1.5 times 34,000); the pipelined tag
unit takes the top to 53,384 (run warp_top-14), which stands open in
``signoff/pending``.
