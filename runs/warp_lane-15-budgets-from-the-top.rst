warp_lane-15: port budgets from the routed top
==============================================

The lane's input and output delays were derived from the plan's wire
lengths at 0.4 ns/mm. The bus plan now measures, flat across both levels,
each lane port's delay as the routed top gives it, counted from the lane's
reference register as the lane's constraints count it (``scripts/bus_plan.tcl``,
"BUDGET USE"). On the layouts of runs warp_lane-14 and warp_top-22 the top
used far more than the budgets gave it, while flat timing met every
crossing, because the lane took much less than its share::

    func   weights      u_lane3     5.082    1.600   -3.482  cmd_weight[27]
    func   command      u_lane3     4.456    1.600   -2.856  cmd_bank_addr[7]
    func   fill         u_lane2     3.369    1.500   -1.869  fill_data[28]
    BUS PLAN FAIL: the top exceeds 29 lane budgets, see .../bus_plan.rpt

The weights to lane 3 leave the footprint unit's output register about
1 mm from the west edge and pass 6 to 10 repeaters over 2.7 mm. The plan's
0.4 ns/mm holds for a repeated wire driven to time, but the top's repair
leaves a path alone once the whole crossing meets, so these wires run at
about 1.7 ns/mm.

These delays were read with the top flow's own parasitics and the lane's
hand-off SPEF, since sign-off's were not at hand for those layouts. Each
budget is now the largest delay that the routed top gave any of the four
lanes, plus 0.3 ns for the top's movement between layouts, rounded up to
0.1 ns. On the release layouts, read with sign-off's parasitics, the top
keeps every budget; the weights to lane 3 take 5.109 of 5.4 ns, where the
flow's extraction reads 4.587 ns (run warp_top-23). The weights are split from the other command pins. Minimum
delays stay at 0.

.. list-table::
   :header-rows: 1

   * - lane ports
     - budget before (ns)
     - top's largest delay, warp_top-22 (ns)
     - budget now (ns)
   * - ``fill_*``
     - 1.5
     - 3.369
     - 3.7
   * - ``cmd_*`` but the weights
     - 1.6
     - 4.456
     - 4.8
   * - ``cmd_weight``
     - 1.6
     - 5.082
     - 5.4
   * - ``rst_n``
     - 1.8
     - 2.800
     - 3.1
   * - ``res_data``
     - 0.9
     - 0.500
     - 0.8
   * - ``scan_in``, func
     - 4.1
     - 4.829
     - 5.2
   * - ``scan_out``, func
     - 3.4
     - 4.242
     - 4.6
   * - ``scan_in``, shift
     - 8.0
     - 9.229
     - 9.6
   * - ``scan_out``, shift
     - 8.0
     - 9.342
     - 9.7

The lane's constraints and its sign-off configuration carry the new
figures. The lane was rebuilt from synthesis (``make all``, 3 minutes) and
signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - sign-off
     - warp_lane-14
     - warp_lane-15
   * - setup, func, slow (ns)
     - +0.398
     - +0.443
   * - hold, func, fast (ns)
     - +0.010
     - +0.061
   * - cell area without fill (um2)
     - 238,049
     - 238,472
   * - power, workload (mW)
     - 15.4
     - 15.5
   * - static drop, worst rail
     - 0.057 %
     - 0.040 %
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks)

The worst setup path is still inside the lane. The hold figure moved
because the lane was synthesized and placed again; no hold setting changed.
With the new budgets the lane's port paths keep this much setup slack at
slow, on sign-off's parasitics (a timing session on the final database with
the lane's constraints)::

    fill_*                              +1.789  fill_data[8]
    cmd_pixel, cmd_bank_*, cmd_offset*  +1.360  cmd_bank_addr[8]
    cmd_weight*                         +0.593  cmd_weight[37]
    rst_n                               +2.453
    scan_in*                            +0.955  scan_in[1]
    res_data*                           +4.959  res_data[10]
    scan_out*                           +0.958  scan_out[1]
