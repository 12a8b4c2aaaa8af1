warp_lane_148mhz-2 to -3, warp_top_148mhz-2 to -5: the grade's layouts
=======================================================================

Both grade levels were built from release 1.3's function (ECO 1's patched
RTL copy) with the grade's constraints and release 1.3's flow settings,
each in its own folder under ``build/grade_148mhz`` (``make
grade-lane-final grade-top-final``). The lane took 1.5 minutes to GDS and
the top 9.4.

Lane
----

Synthesis at 6.734 ns kept the lane's estimate at 0.13 ns to spare, for
12,674 cells and 0.2 % more area than release 1.3's mapping at 7.27 ns. The
flow's crosstalk repair on the detailed routes, which times the
constraints that it is given, did the rest::

    XTALK ECO round 1 before: setup -1.008 ns at slow, hold -0.112 ns at fast, bounded
    XTALK ECO round 2 before: setup -0.010 ns at slow, hold 0.065 ns at fast, bounded
    XTALK ECO round 3 before: setup 0.022 ns at slow, hold 0.065 ns at fast, bounded

The lane's whole sign-off passed on this first layout (warp_lane_148mhz-3,
28 checks, ``--record``). Its worst setup path is now ``scan_in[0]`` to the
added spare flop in functional mode, +0.083 ns, whose 5.5 ns budget leaves
the lane 1.01 ns of the period.

Top
---

The top's first layout passed sign-off as a whole (warp_top_148mhz-3, 31
checks, frozen 4 of 4) and every own timing check but the noise bound
(noise-bound-19)::

    scan_en fast held high: load_slew9007/A glitch 1.0803 V, margin 0.5669 V, driver scan_en (541 ohm)
    NOISE BOUND FAIL (4 judged receivers at or over their margin)

The scan enable's tree root, which the tree script places beside the pin,
had been pulled 1.7 mm east by global placement (to x = 1,804 um, the pin
at x = 69 um), and repair after the tree split the port net with
``load_slew9007``. The port's weak driver then held a 950 um wire whose
neighbours switch. Release 1.3's root stood 240 um from the pin, and its
port net passed. The grade's top now moves each fanout tree root back
beside its pin before repair and detailed placement
(``flow/warp_top_148mhz/fanout_roots.tcl``; ``Fanout tree root
scan_en_tree_4_0 of scan_en moved 1727.5 um back to its pin``).

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (warp_top_148mhz-3)
     - root at the pin (warp_top_148mhz-5)
   * - sign-off setup, hold
     - +0.672, +0.114 ns
     - +0.695, +0.118 ns
   * - setup under the bound: top, lanes, crossings
     - +0.012, +0.104, +0.630 ns (crosstalk-bound-18)
     - +0.032, +0.104, +0.913 ns (crosstalk-bound-20)
   * - hold under the bound: top, lanes, crossings
     - +0.085, +0.089, +0.106 ns
     - +0.068, +0.089, +0.139 ns
   * - noise bound
     - 4 receivers fail (noise-bound-19)
     - none of 193,852 fails, worst crossing 0.857 (noise-bound-21)
   * - flat timing, func setup at slow
     - +0.877 ns (flat-timing-15)
     - +1.104 ns (flat-timing-16)
   * - power, IR drop
     - 139.04 mW, 0.102 %
     - 139.21 mW, 0.100 %
   * - placed cells, cell area
     - 75,561, 1,557,133 um2
     - 75,696, 1,559,676 um2

Both whole runs were made with ``--record``, the second last, so
``runs/signoff.csv`` holds warp_top_148mhz-5's figures. The lane was not
built again. The own function, layout and views checks of both grade
levels ran on the second top and passed (physical design notes, "Release
1.4: the 148.5 MHz grade", and the sign-off notes of the project's own
checks).
