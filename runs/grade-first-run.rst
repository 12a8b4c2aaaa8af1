grade-first-run: release 1.3's layouts timed at 6.734 ns
=========================================================

Before any change for the 148.5 MHz grade, release 1.3's routed layouts
were timed at the grade's period with the project's own timing checks: the
lane of warp_lane-24, the ECO'd top of warp_top_eco1-6, their hand-off
netlists and the parasitics of their sign-off runs. The constraints were
the grade's, which differ from release 1.3's only in the clk period
(7.2727 to 6.7340 ns) and the crossings' bound (7.0 to 6.5 ns). The checks
took the constraint folder and the period from those files
(``make flat-timing-148mhz``, ``crosstalk-bound-148mhz``,
``noise-bound-148mhz``, ``bus-plan-148mhz`` with the inputs pointed at
release 1.3, four threads, results in ``build/grade_148mhz/first/own``).

The same targets with release 1.3's constraints (runs flat-timing-12,
crosstalk-bound-16, noise-bound-17 and bus-plan-18) gave every figure of
flat-timing-10, crosstalk-bound-14, noise-bound-15 and bus-plan-16. The
summaries, endpoint lists and reports are equal once the folder names are
taken out, so the parameters change nothing at release 1.3's period.

Results
-------

Every setup slack against ``clk`` falls by 0.539 ns, the change of the
period. Paths bounded by ``set_max_delay`` lose 0.5 ns, paths on ``hclk``
and every hold figure stay. Only the crosstalk bound and the bus plan
fail::

    func   slow  setup     0.373   -0.295    0.042   -0.446      6316    0.587    0.281     0.000        0
    CROSSTALK BOUND FAIL func slow: 149 failures (8 s)
    CROSSTALK BOUND FAIL (1 of 4 mode and corner runs)

    OVER CEILING command: 2.3 ns against 2.2 ns
    BUS PLAN FAIL: derived budgets are over the ceiling of 2.2 ns (command 2.3)

The bus plan's failure came from its ceiling as it then read, a third of
the period rounded down to 0.1 ns, against the command's rounded budget of
2.3 ns. The ceiling now bounds each derived sum before rounding, a third of
the period exactly (2.245 ns), and the command's sum of 2.223 ns is within
it. Run again that way, the first run's bus plan passes (run bus-plan-24).

.. list-table::
   :header-rows: 1

   * - check (run)
     - release 1.3 (ns)
     - at 6.734 ns (ns)
     - verdict at 6.734 ns
   * - flat timing, crossings, func setup at slow, typical and fast (flat-timing-11)
     - +1.126, +2.074, +2.584
     - +0.587, +1.535, +2.045
     - PASS
   * - flat timing, crossings, hold at slow, typical and fast
     - +0.527, +0.302, +0.170
     - +0.527, +0.302, +0.170
     - PASS
   * - crosstalk bound, func setup at slow, top, lanes, crossings, nominal (crosstalk-bound-15)
     - +0.912, +0.581, +1.126
     - +0.373, +0.042, +0.587
     -
   * - the same under the bound
     - +0.243, +0.093, +0.820
     - -0.295, -0.446, +0.281
     - FAIL (128 lane and 21 top endpoints)
   * - crosstalk bound, func hold at fast under the bound
     - +0.014, +0.067, +0.113
     - +0.014, +0.067, +0.113
     - PASS
   * - noise bound (noise-bound-16)
     - 0 of 194,860 receivers, worst crossing 0.859 of its margin
     - the same
     - PASS
   * - bus plan, least setup spare under the bound (bus-plan-17)
     - +0.131 (``res_data``, lane 1)
     - +0.131 (``res_data``, lane 1)
     - FAIL on the ceiling as it then read; pass with the ceiling on the derived sums
       (bus-plan-24)

Sign-off's timing of both levels at 6.734 ns on the same layouts gives
+0.043 ns of setup in the lane and +0.374 ns at the top, 0.539 ns below
release 1.3's +0.582 and +0.913 ns, within 1 ps of flat timing, and hold
as before (+0.070 and +0.100 ns).

By class of path, func mode, setup at slow and hold at fast, nominally and
under the bound (coupling of data nets counted twice for setup and not at
all for hold):

.. list-table::
   :header-rows: 1

   * - level, class
     - setup, nominal and bound (ns)
     - hold, nominal and bound (ns)
     - worst path under the bound
   * - lane, vertical filter's partial sums
     - +0.042, -0.446
     - +0.114, +0.111
     - ``u_hfilter.vertical_weight_out[12]`` to ``u_vfilter.partial_low[23]``
   * - lane, horizontal filter rows
     - +0.100, -0.397
     - +0.125, +0.122
     - ``u_window.weight_out[18]`` to ``u_hfilter.g_row[1].partial_high[18]``
   * - lane, window
     - +0.573, -0.303
     - +0.070, +0.067
     - ``capture_row[5]`` to ``u_window.g_row[2].taps[26]``
   * - lane, vertical filter's sum and result
     - +0.322, -0.005
     - +0.114, +0.082
     - ``u_vfilter.partial_high[1]`` to ``u_vfilter.sum[14]``
   * - top, spline evaluator
     - +0.373, +0.163
     - +0.128, +0.127
     - ``u_mac.accumulator[8]`` to ``sigma[34]``
   * - top, tag unit
     - +0.672, -0.266
     - +0.133, +0.117
     - ``allocated_slot[0]`` to ``req_x[11]``
   * - top, output FIFO
     - +0.977, -0.295
     - +0.131, +0.129
     - result station of lane 0 to ``pix_data[38]``
   * - top, delay FIFO
     - +0.521, -0.218
     - +0.136, +0.135
     - ``u_fill_queue.beat_count[1]`` to ``stored[8]``
   * - buses: fill, command, weights
     - +3.771, +3.500; +3.925, +3.724; +3.909, +3.658
     - +0.391, +0.384; +0.482, +0.464; +0.442, +0.423
     - lanes 2, 0 and 0
   * - buses: result, lane reset
     - +4.725, +4.528; +2.472, +1.912
     - +0.170, +0.113; +0.651, +0.612
     - lanes 1 and 3
   * - ports: scan into the lanes
     - +0.587, +0.281
     - +0.084, +0.014
     - ``scan_in[14]`` to ``u_lane2/spare_added_0_flop``
   * - ports: keyer, field store
     - +0.752, +0.653; +1.440, +0.922
     - +0.193, +0.183; +0.130, +0.104
     - ``pix_ready``; ``u_tag_unit.req_y[10]`` to ``fs_req_y[10]``

In shift mode setup at slow keeps +0.686 ns at the top and +1.914 ns in the
lanes (+0.274 and +1.240 ns under the bound), on paths that the crossings'
bound of 6.5 ns holds.

The lane is the grade's main work. Its worst path under the bound gains
0.488 ns from coupling, as it did at release 1.3's period. The five nets
that the report names on it (``net2384``, ``net3890``, ``_02103_``,
``_01961_``, ``net3838``) add 55 % of that, none more than 12 %, so no
single net is the cause. 32 endpoints in each lane fail, all in the filter and
window. At the top the output FIFO's entries behind lane 0's result
station, the tag unit's request registers and the delay FIFO's credits fail
under the bound, while the spline evaluator, the top's worst nominal path,
keeps +0.163 ns.

Where each check judges the period
----------------------------------

- The crosstalk bound fails at 6.734 ns and passes at 7.2727 ns on the same
  inputs.
- Flat timing judges only the paths across the lanes' boundaries, and those
  keep +0.587 ns at the grade, so it passes. It still judges the period it
  is given: its crossing slack falls by exactly 0.539 ns, and with the
  period cut from 6.734 to 5 ns (``FLAT_DAMAGE=period``, run flat-timing-13)
  it fails::

      sed 's/-name clk -period 6.7340/-name clk -period 5.0/' build/grade_148mhz/constraints/warp_top_$mode.sdc
      TOTAL func slow setup 6316 -1.147 -5.909 hold 6316 0.527 0.000
      FLAT TIMING FAIL (2 of 6 corner and mode runs)

- The bus plan's ceiling is a third of the period that it reads. With the
  period given as 6.0 ns, the derivation puts fill, command and weights
  over it (``OVER CEILING fill: derived 2.178 ns against 2.000 ns``, exit
  status 3, on which the bus plan fails; run lane-budgets-1). The top's use
  of every lane port budget does not depend on the period, so every spare
  is release 1.3's.
- The noise bound judges glitches on held nets against DC noise margins.
  It reads the constraints only for the input ports' driving cell and each
  driver's least transition, neither of which depends on the period, and it
  gives release 1.3's report unchanged. It has no failure that the period
  can show.

Bad inputs
----------

Each changed part was seen to fail once on the grade's inputs:

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - failing line
   * - flat-timing-13
     - clk cut from the constraints' 6.734 ns to 5 ns
     - ``FLAT TIMING FAIL (2 of 6 corner and mode runs)``
   * - flat-timing-14
     - constraints whose clk period (4.0 ns) is below the cut
     - ``FLAT TIMING FAIL: the functional clk period '4.0' of ... is not above 5.0 ns to cut``
   * - crosstalk-bound-17
     - coupling taken out of the SPEFs
     - ``CROSSTALK BOUND FAIL: ... warp_top_slow.spef holds no coupling capacitance``
   * - noise-bound-18
     - one reset net's coupling raised
     - 8 of 194,860 judged receivers fail
   * - bus-plan-19
     - a crosstalk bound run of release 1.3's constraints
     - ``BUS PLAN FAIL: the crosstalk bound run in ... did not time build/grade_148mhz/constraints/warp_top_func.sdc``
   * - bus-plan-20
     - least spare of 0.2 ns
     - ``BUS PLAN FAIL: lane ports with less than 0.2 ns of setup spare under the crosstalk bound: func result on u_lane1 (+0.131), func reset on u_lane3 (+0.178)``
   * - bus-plan-21
     - least spare given as text
     - ``BUS PLAN FAIL: LEAST_SPARE is 'tenth', not a spare in ns``
   * - lane budgets
     - a functional SDC without a clk period; a figures file without all buses
     - ``LANE BUDGETS FAIL: ... gives 0 clk periods, not one``; ``LANE BUDGETS FAIL: ... SOURCE_NET does not give command, fill, weights``

The grade targets with their default inputs, before the grade is built,
stop at ``GRADE CHECK FAIL: no build/grade_148mhz/views/warp_top/warp_top.v``.

Not run or not judged
---------------------

- Sign-off at the grade on these layouts ran the slack, clocks and sdc
  groups only, and frozen at the top. Its figures are compared above.
- Flat timing and the crosstalk bound took the sign-off parasitics of
  release 1.3, which do not depend on the period.
- The bus plan's failure on the ceiling was a rule of the plan, not a
  measured shortfall. The rule now bounds the derived sums (physical design
  notes, "Release 1.4: the 148.5 MHz grade").
