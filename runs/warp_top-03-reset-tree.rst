warp_top-03: a tree for the core reset
======================================

The synchronized core reset reaches the reset pin of every ``clk`` flop
(10,641 pins here). The flow's repair after global placement builds its
buffering for slew and load alone, and on this net it strung long chains.
Two runs on one netlist (53,285 cells), one with the tree that
``flow/warp_top/reset_tree.tcl`` builds after the first placement and one
without, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst recovery slack (ns)
     - cells on that path
     - setup WNS (ns)
   * - without the tree
     - global placement
     - 1.811
     - 15
     - -0.337
   * - without the tree
     - detailed placement
     - 0.428
     - 28
     - 0.065
   * - with the tree
     - global placement
     - 3.361
     - 6
     - 0.218
   * - with the tree
     - detailed placement
     - 3.404
     - 6
     - 0.302

Without the tree the reset to ``u_spline_eval.u_window`` ran through 28
cells after detailed placement, and the clock tree's latency would come on
top of that. The tree groups the sinks in eights by place, level by level
(five levels), with ``sg13g2_buf_2`` at the leaves and ``sg13g2_buf_4``
above, and its nets are kept from later repair.

Decision
--------

The tree stays. The lane's flow builds the same kind of tree for its ports.
