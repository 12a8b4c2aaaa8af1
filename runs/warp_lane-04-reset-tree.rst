warp_lane-04: reset recovery
============================

With the capture registers fixed, detailed placement failed recovery by
3.49 ns at the slow corner, 119 ns in total::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: capture_word0[20]$_DFF_PN0_ (recovery check against rising-edge clock clk)
         5    0.290    0.878    0.727    6.864 ^ rebuffer2551/X (sg13g2_buf_2)
         6    0.276    0.874    1.466    8.329 ^ rebuffer2600/X (sg13g2_buf_2)
         5    0.218    1.381    1.306    9.636 ^ rebuffer2467/X (sg13g2_buf_1)
                       1.467    0.281    9.917 ^ capture_word0[20]$_DFF_PN0_/RESET_B
                                        -3.489   slack (VIOLATED)

Diagnosis
---------

The reset reaches all 1,393 flops. Timing-driven placement and then repair
buffered it as a chain of 22 buffers in series, up to 0.29 pF on a ``buf_2``, with
slews of 1.4 ns, and the capture registers at the far south end came last.
The scan enable had the same shape, unseen because it is constant in both
modes.

Fix
---

Both nets now get a tree built from the first placement
(``flow/common/fanout_trees.tcl``): groups of eight neighbouring sinks, a
buffer at each group's centre (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8``
above), four levels, and a root just inside the pin. The trees are kept from
later repair.

.. list-table::
   :header-rows: 1

   * - reset
     - recovery slack, slow (ns)
     - setup total, slow (ns)
   * - chained by repair
     - -3.489
     - -118.984
   * - own tree (warp_lane-05)
     - +3.119
     - 0

Still open: repair warns that neighbours' switching could upset 10 of the
reset tree's nets, by up to 0.72 of the supply on ``rst_n_tree_1_0_net``.
Sign-off does not judge crosstalk; it is to be looked at after routing.
