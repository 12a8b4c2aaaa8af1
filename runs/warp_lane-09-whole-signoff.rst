warp_lane-09: whole sign-off of the routed lane
===============================================

The first whole sign-off run of the lane, on the routed layout of
warp_lane-08 (``signoff run signoff/warp_lane.toml --out build/signoff_lane``).
It took 8 minutes. Short excerpts of its reports are in
``warp_lane-signoff-excerpts.txt``.

Result
------

``SIGNOFF FAIL``: 22 checks passed, 7 failed, 5 had nothing to judge.
Timing, layout, DRC, LVS, equivalence with the synthesized netlist and with
the RTL all passed::

    PASS  slack        42 of 42 items passed, 44 s
    PASS  routing      6 of 6 items passed, 229 s
    PASS  lvs          10 of 10 items passed, 354 s
    PASS  drc          3 of 3 items passed, 486 s
    figures: ... setup_slack_ns=0.36052 hold_slack_ns=0.047744 timed_endpoints=8888 exceptions=2

Six of the failures had one cause. The lane is tested through the engine's
testbench, whose RTL holds the top's memories, and the lane's configuration
named only the bank::

    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/sram_2p_256x32.v:14:3:
            Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'

The same error stopped coverage, mutants, gatesim, power and ir. The top's
two memories are now listed under ``[[macro]]``, and those checks were run
again with ``--only``. The engine's testbench passes now, so the lane's bench
part does too.

The seventh is ``record``: ``runs/signoff.csv`` has no row for the lane. The
figures belong in that file, which both levels share, with a run with
``--record``. It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - again with ``--only``
   * - bench
     - error, does not build
     - pass, 15 items, 0.80 pixels a cycle on the workload
   * - coverage
     - error
     - pass, lines 100 %, branches 98.1 %
   * - mutants
     - error
     - pass, 26 of 30 and 16 of 20 caught
   * - gatesim
     - error
     - pass, 24 items
   * - power
     - error
     - pass, 15.12 mW at typical
   * - ir
     - error
     - pass, 0.06 % on VDD and 0.062 % on VSS, limit 1.5 %
   * - record
     - error
     - open, listed in ``signoff/pending``

Not checked
-----------

- Density rules were not run; the lane has no metal fill.
- The banks are the kit's black boxes to DRC and LVS.
- The RTL equivalence rests on 20,000 random cycles for 180 of 5,319 compare
  points, all in the horizontal filter's partial sums; the rest is proved.
- The drop is measured with ideal supplies on every TopMetal1 strap, as the
  top's TopMetal2 straps will feed them.
- A second whole run, with the top's memories listed, was not made.
