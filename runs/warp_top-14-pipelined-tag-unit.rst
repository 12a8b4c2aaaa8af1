warp_top-14: the pipelined tag unit
===================================

The tag unit was pipelined for the strip's wire lengths in commit efb5ccb,
while the whole sign-off of warp_top-13 ran. This run takes the top from
synthesis on that RTL (commit 8f65c71, ``make -f tools/flow_top.mk top-final
NUM_CORES=8``) with the settings of warp_top-12, then the quick sign-off
checks (``--only slack,electrical``). No whole sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-12 (RTL 49fd983)
     - warp_top-14 (RTL 8f65c71)
   * - synthesized cells, flops
     - 52,747, 10,819
     - 55,587, 11,773
   * - ``clk`` chains
     - 9 of 1,189 flops
     - 9 of 1,295 flops
   * - ``clk`` tree: buffers, levels, skew
     - 2,402, 5 to 16, 260 ps
     - 2,525, 6 to 16, 271 ps
   * - setup after the tree, before its repair (ns)
     - -1.53
     - +0.65
   * - hold buffers, tree and global route
     - 3,138 and 679
     - 3,612 and 573
   * - global route overflow
     - 211 tracks on 197 edges
     - 215 tracks on 202 edges, none short of tracks
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup, flow's final report (ns)
     - +0.97
     - +1.09
   * - sign-off setup, both modes and corners (ns)
     - +0.517
     - +0.614
   * - sign-off hold (ns)
     - +0.065
     - +0.055
   * - cells, fill aside
     - 67,349 in 1,293,404 um2
     - 70,534 in 1,378,051 um2
   * - signal wire
     - 4.84 m
     - 4.98 m

The tag unit no longer sets the clock: its worst register path,
``u_tag_unit.allocated_slot[5]`` to ``u_tag_unit.req_x[9]``, has 1.01 ns to
spare at sign-off, and the worst register path of the top is now the fill
queue's beat count into lane 3's fill station (+0.93 ns).

Size
----

The new RTL passes the size bar no longer::

    fail cells: 53384 cells (at most 51000), buffers and ties aside; 34000 planned

``signoff run signoff/warp_top.toml --only size`` counted 50,058 cells on
the RTL of warp_top-13 and 53,384 on this one. The pipeline registers and
the lookup queue add 954 flops and 3,326 cells, which take the top over the
specification's 1.5 times its planned 34,000 cells. That is for the RTL or
the plan, not the layout.

Not checked here: everything but slack, the electrical limits and the size.
The whole sign-off stands on warp_top-13.
