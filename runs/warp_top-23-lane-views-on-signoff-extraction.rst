warp_top-23: lane views on sign-off's extraction, budgets kept
==============================================================

The top flow wrote the lane's timing views from the lane flow's own final
SPEF, one extraction for all three corners. Against the lane's own timing
on sign-off's extraction, those views read the lane's worst internal path
0.21 ns short (minimum period 6.665 ns against 6.875 ns) and lane input
holds up to 0.08 ns kind at the slow corner. The top's lane views are now
written from openroad's extraction of the lane's DEF, one SPEF a corner, as
sign-off extracts, and they are also the lane's hand-off views. This run is
the top rebuilt on them and on the lane of run warp_lane-15, whose port
budgets were re-derived from the routed top (``make all``, 4 minutes for
the top), then signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - sign-off
     - warp_top-22
     - warp_top-23
   * - setup, func, slow (ns)
     - +0.751
     - +1.062
   * - hold, func, fast (ns)
     - +0.082
     - +0.117
   * - setup, shift, slow (ns)
     - +2.370
     - +1.515
   * - synthesized cells (logic cells)
     - 54,417 (52,000)
     - 54,101 (51,813)
   * - cell area without fill (um2)
     - 1,427,310
     - 1,397,928
   * - mean clk arrival at the registers, slow (ns)
     - 1.915
     - 2.214
   * - static drop, VDD and VSS
     - 0.085 %, 0.088 %
     - 0.080 %, 0.087 %
   * - power, workload (mW)
     - 125.2
     - 125.3
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)

The lane's views now give a larger clock insertion (1.273 ns against
1.126 ns at slow, least input transition), and the top's tree follows it,
so the top's registers see ``clk`` 0.3 ns later. The port budgets count from
that arrival. The tightest lane pin is ``u_lane2/res_data[7]``, 74.0 of
76.3 fF. The worst data transitions, by ``flow/common/worst_slew.tcl`` on
each sign-off run's parasitics, are 0.850 ns at the top and 0.880 ns in the
lane.

The project's own checks on both runs (``make signoff-own``, working build
of commit ed971fb) all pass:

- flat timing (run flat-timing-5): func setup +1.093 ns at slow (weights
  to lane 3), hold +0.159 ns at fast; shift setup +2.243 ns, hold
  +0.159 ns;
- the bus plan (run bus-plan-3): every lane port budget kept, the least
  spare 0.251 ns in setup (``u_lane2/res_data[8]``, 0.549 of 0.8 ns; the
  weights to lane 3 take 5.109 of 5.4 ns) and 0.042 ns in hold;
- the hand-off views (run views-1): both levels pass, every port path of
  the views within 5 ps of the levels' own timing;
- flow timing against sign-off: 0.001 ns in func, 0.002 ns in shift on the
  20 worst endpoints;
- scan shift at both levels, the four-state run, the latencies (E + 3,
  p + 11), the floorplan checks and the lane's full equivalence proof.
