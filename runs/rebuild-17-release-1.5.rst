rebuild-17: make signoff from a clean checkout of release 1.5
=============================================================

A fresh clone of commit adf65d0 with an empty build folder ran ``make
signoff`` in 2 hours 44 minutes: the four flows in 28 minutes, the four
sign-off runs in 64, and the own checks with the decks and the fill of both
tops beside them in the rest. It ended with exit status 0.

::

  RELEASED LAYOUTS PASS: 4 rebuilt DEFs equal the release record
  SIGNOFF PASS warp_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS warp_top: 32 passed; not applicable: frozen, rebuilt
  SIGNOFF PASS warp_lane_148mhz: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS warp_top_148mhz: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold (ns)
     - power, IR drop
     - cells routed, fill aside
     - run
   * - ``warp_lane``
     - +0.582, +0.070
     - 16.03 mW, 0.050 %
     - 16,182
     - warp_lane-29
   * - ``warp_top``
     - +0.984, +0.123
     - 131.56 mW, 0.088 %
     - 76,630
     - warp_top-49
   * - ``warp_lane_148mhz``
     - +0.083, +0.090
     - 17.03 mW, 0.054 %
     - 16,662
     - warp_lane_148mhz-5
   * - ``warp_top_148mhz``
     - +0.529, +0.094
     - 139.90 mW, 0.096 %
     - 76,346
     - warp_top_148mhz-11

Every own check passed on both levels of both grades: the grid write reset
test at 7.2727 and 6.734 ns, scan shift of both levels, the four-state run,
flat timing (released func setup +1.663 ns and hold +0.236 ns at fast,
flat-timing-18; grade +1.105 and +0.209 ns, flat-timing-19), the crosstalk
bound (top +0.080 and +0.044 ns), the bus plan (no budget exceeded, the
grade's least spare under the bound +0.180 ns), the noise bound (no judged
receiver at its margin), latencies on the routed netlists, the layout
checks (top strip 52.0 % and 51.97 %, spares 1.00 % and 0.98 %, farthest
cell 149.3 and 149.9 um), flow timing against sign-off (2 ps and 0 ps on the
worst 20 endpoints), the lane's full proof and the multiply-accumulate
proof, the views' check, the strict antenna deck, density, and the fill
(filled tops +0.801 and +0.446 ns of setup; the filled lane's own report
lists TopMetal2 under its global minimum, which the lane does not draw and
the fill does not judge).

Release runs. ``signoff run signoff/warp_top.toml --release`` ran on the
working build, whose four DEFs this run rebuilt byte for byte, beside this
run's flows: SIGNOFF PASS, 32 checks (warp_top-48). The grade top's release
run on this build was killed when memory ran out (exit 137) while the two
fill streams' density workers held about 40 GB, before it reached its
decks. Run again beside the decks, it failed on mutants alone, 25 of 30
against the bar of 26 (warp_top_148mhz-12)::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 3 set aside)
  survivor 26 (all): .../pos_fifo.v:24: u_spline_eval.u_fifo.entry1 is never reset

That mutant is set aside only when its analysis ends within a CPU-time
limit, which it met in this run's own sign-off of the grade top (26 of 30,
warp_top_148mhz-11) and missed beside the decks (verification notes,
"Mutants not caught"). It was run again alone on 5 jobs once
the make signoff run had ended (warp_top_148mhz-13); SIGNOFF PASS, 32 checks,
26 of 30 mutants caught.
