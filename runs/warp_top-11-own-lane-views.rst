warp_top-11: the top on its own views of the routed lane
========================================================

The flow from the floorplan on, on the netlist of warp_top-09 (RTL of commit
49fd983), with the lane views written by ``make -f tools/flow_top.mk
top-lane-views`` from the lane's routed database and the lane flow's own
extraction, one corner at a time. Their slow view gives the lane a
minimum period of 6.52 ns and an insertion delay of 0.88 to 1.15 ns (1.32 to
1.72 ns in the hand-off view). Then
``signoff run signoff/warp_top.toml --only slack,electrical --out
build/signoff_top_quick``.

Clock tree
----------

With the lanes' shorter insertion delay the tree is three levels shallower.
The ``clk`` tree reaches its sinks 0.57 to 1.96 ns after the edge, lanes'
registers included, with a skew of 260 ps among its own leaves and the
largest slew at a register 100 ps. The ``hclk`` tree arrives 360 to 376 ps
after its edge.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - clock tree, before repair
     - -1.53
     - -0.58
     -
   * - clock tree, after repair (776 hold buffers)
     - +0.92
     - +0.10
     -
   * - global route, after repair (363 hold buffers)
     - +0.99
     - +0.10
     - 225 tracks on 208 gcell edges over the adjusted capacity, none short of tracks
   * - detailed route
     -
     -
     - 0 violations, 0 antenna violations
   * - final report
     - +0.53
     -
     -
   * - sign-off, both modes and corners
     - +0.090
     - -0.013
     -

Sign-off
--------

The electrical limits passed, and so did every setup check. One hold check
failed, at the fast corner in both modes::

    fail hold/func/fast_1p32V_m40C: -0.012897 ns (at least 0),
        u_delay_fifo.write_pointer[4]$_DFFE_PP0P_/Q to u_delay_fifo.u_dfifo_hi.u_mem/A_ADDR[4]

The flow had repaired that path to +0.10 ns. The worst setup path is the tag
unit's lookup, ``u_tag_unit.lookup_y[8]`` to ``u_tag_unit.resolve_slot[4]``,
at +0.090 ns, where the flow's own final report had +0.53 ns. Sign-off's
extraction reads both paths slower than the flow's by about 0.1 ns (hold)
and 0.44 ns (setup).

Fix
---

Repair aims 0.15 ns past every hold check and 0.2 ns past every setup check,
from the clock tree on (run warp_top-12).
