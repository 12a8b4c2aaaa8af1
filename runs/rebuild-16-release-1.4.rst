rebuild-16: make signoff from a clean checkout of d154bdf (release 1.4)
======================================================================

``make signoff`` ran in a fresh clone of d154bdf with ``build/`` empty. It
rebuilt release 1.2's lane and top and ECO 1, held them to their record,
built both grade levels and ran the sign-off command on all five
configurations, then the project's own checks::

    RELEASED LAYOUTS PASS: 3 rebuilt DEFs equal the release record
    SIGNOFF PASS warp_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS warp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS warp_top_eco1: 33 passed; not applicable: rebuilt
    SIGNOFF PASS warp_lane_148mhz: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS warp_top_148mhz: 32 passed; not applicable: rebuilt, faults

The grade's final DEFs equal the working build's (warp_lane_148mhz-3 and
warp_top_148mhz-5), and the released ones equal their record. The flows and
the five sign-off runs took 1 hour 50 minutes, with CI (run ci-16) beside
them.

A full disk
-----------

The release run of the lane was started beside the own checks once the
five sign-off runs had passed. About two minutes later the file system
reached the machine's limit, since the build folders of earlier
checkouts and trials were still on it. Every step that wrote then failed
on the write, not on a figure::

    Error: crosstalk_bound.tcl, 194 error writing "file6": no space left on device
    cut: write error: No space left on device
    Error: write_spef.tcl, 59 the extracted SPEF has no capacitance unit of 1 PF to scale

The old folders were removed, and every own check that had run from then
on was run again in the same checkout, on the same layouts, without a
change of any committed file: the hand-off views of the three tops were
written again first (``views``, ``views-eco1``, ``views-148mhz``), then the
34 checks of ``make signoff``'s list that had failed, one after another, and
the decks and fills in four streams beside them.

.. list-table::
   :header-rows: 1

   * - steps
     - first, in make signoff
     - again
   * - the 34 checks that follow the sign-off runs: release 1.2's top (crosstalk bound,
       bus plan, noise bound, latencies, flow against sign-off, the lane's and the
       multiply-accumulate proofs, views check), the ECO'd top's 11 and the grade's 15
       (views check, scan shift of both levels, four-state run, latencies, both layout checks,
       both proofs, spare cells, flat timing, crosstalk bound, noise bound, bus plan, flow
       against sign-off)
     - failed on writes, or on files cut short by them
     - every one passes (``follow.txt``: 37 steps, all exit 0)
   * - ``antenna-strict``, ``density`` (release 1.2's levels)
     - failed on writes before they began
     - pass: the strict antenna deck finds no violation on either level, and no maximum density rule is broken
   * - ``fill``, ``fill-top-eco1``, ``fill-148mhz``
     - failed on writes
     - ``fill`` and ``fill-top-eco1`` pass. The first run again of ``fill-148mhz`` stopped in the filled top's density windows, whose worker processes had lost one when memory ran out beside the release run of the ECO'd top; it was stopped and run again alone and passed in 25 minutes (the lane's setup +0.084 ns unfilled and +0.070 ns filled, the top's +0.695 and +0.647 ns, the same figures as on the working build)
   * - the decks of the ECO'd top and of both grade levels
     - pass
     - not run again
   * - release runs of ``warp_top_eco1``, ``warp_lane_148mhz``, ``warp_top_148mhz``
     - failed at once on the full disk
     - run again: ``warp_lane_148mhz`` and ``warp_top_148mhz`` pass; the ECO'd top's was
       killed once at 12 minutes when the machine's memory ran out beside four deck and
       fill streams (exit 137), and passed run alone: SIGNOFF PASS warp_top_eco1, 33 checks (run warp_top_eco1-8)

The grade's own checks give the working build's figures in this checkout:
flat timing func setup +1.104, +1.806, +2.200 ns at slow, typical and fast;
under the crosstalk bound +0.032 ns at the top, +0.104 ns in the lanes and
+0.913 ns on the crossings; the flow's timing within 0.001 ns of sign-off.
