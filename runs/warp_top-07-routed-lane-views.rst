warp_top-07: the routed lane's views
====================================

Once the lane was routed, the top's flow takes the lane's views from its
routed database, with the lane's extracted parasitics and its clock tree
propagated, instead of from its placed one
(``make -f tools/flow_top.mk top-place top-timing top-picture``, which picks
the routed stage when the lane has one). The lane keeps its outline
(998.88 x 793.80 um), so the floorplan is unchanged. Synthesis counted
52,647 cells, 10,819 of them flops.

Slow corner, ideal clocks at the top, 5 % derates, 0.22 ns setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - lane's views from
     - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold, slow (ns)
   * - placed lane (warp_top-05)
     - detailed placement
     - 0.294
     - 0
     - -0.605
   * - routed lane
     - global placement
     - -0.545
     - -1.437
     - -0.608
   * - routed lane
     - detailed placement
     - -0.464
     - -0.535
     - -0.651

No path into or out of a lane comes near the clock with either view. On
this layout the constraints' early check passes, and so do the crossings,
macro (the lane's LEF and Liberty among them), grid and placement checks.
The worst path is again inside the tag unit, this time from the resolve
stage back to the lookup key::

    slack depth wire_um  startpoint -> endpoint
   -0.464    27   2743   u_tag_unit.resolve_y[10] -> u_tag_unit.lookup_y[3]
   -0.071    27   2611   u_tag_unit.resolve_y[10] -> u_tag_unit.lookup_word[15]
    0.310    31   3126   u_tag_unit.resolve_y[10] -> u_sequencer.phase[1]

Both registers stand near x = 2.05 mm, at the tag unit's east end, but the
logic between them sits near x = 1.1 mm: the comparison of ``resolve_y``
runs 1 mm west (an ``or4_1`` on 63 fF, 0.80 ns), ten cells decide there, and
the result runs 1 mm back east to choose the next key, ending in a
``nand3_1`` on 81 fF (0.95 ns). The same decision also reaches the
spline evaluator's skid FIFO and the sequencer through ``pos_ready``, with
0.31 ns to spare.

Decision
--------

The routed lane's views stay, since they carry the lane's clock latency that
the top's tree has to meet. The tag unit's resolve-to-lookup loop is for the
RTL: a register between the resolve outcome and the choice of the next key,
or the loop kept within one quarter of the unit, would take the 2 mm of wire
out of the cycle. Its margin moves by about 0.5 ns from one placement to the
next (warp_top-05), so placement alone will not hold it.

Not checked here: the clock tree, routing and the drop.
