warp_top-45 to warp_top-47 and warp_top_148mhz-7 to warp_top_148mhz-10: release 1.5's tops
==========================================================================================

Both tops were laid out again from ECO 1's patched copy of the mended RTL,
with release 1.4's floorplan scripts, so release 1.2's die, pin section and
TopMetal2 shapes came out equal in every layout below (a comparison of the
DEFs' outline, pin section and TopMetal2 lines with release 1.2's routed
top, rebuilt in this build). The lanes are release 1.4's, byte for byte
(warp_lane-28: whole sign-off PASS, 29 checks). Synthesis gives 54,427
cells (52,146 logic cells, 11,775 flops) at 7.2727 ns and 54,163 at
6.734 ns, against release 1.3's 54,167 and the grade's 54,283.

First layouts
-------------

warp_top-45 passed its whole sign-off run (31 checks, recorded): setup
+0.805 ns, hold +0.091 ns, 131.43 mW, IR 0.106 %, 26 of 30 and 19 of 20
mutants. Flat timing (flat-timing-17) and the crosstalk bound
(crosstalk-bound-21: top +0.019 ns, lanes +0.093 ns, crossings +1.460 ns)
passed, but two own checks failed::

  noise-bound-22  NOISE BOUND FAIL (23 judged receivers at or over their margin)
    scan_en fast held high: load_slew8965/A glitch 0.7555 V, margin 0.5669 V, driver scan_en (541 ohm)
  bus-plan-25     budgets exceeded: func hold result on u_lane1 (-0.008),
                  func hold result on u_lane1 under the bound (-0.009)

The scan enable tree's root had been pulled 1.74 mm from its pin, so the
port's own weak driver held a long net, as on the grade's first layout in
release 1.4. The result bus is held by the lane's hold budget of 0 ns, and
the top's hold slack through the lane's view also holds the lane's own clock
to output beyond its insertion, which the general margin of 0.15 ns did not
cover on lane 1. warp_top_148mhz-7 passed slack (+0.547, +0.089 ns), the
crosstalk bound (crosstalk-bound-22: +0.172, +0.104, +0.903 ns), the noise
bound (noise-bound-23) and the bus plan (bus-plan-26).

Fixes. The grade's hook that puts each fanout tree's root back at its pin
serves both tops, and the 48 result station registers get a hold
uncertainty of 0.20 ns in the clock tree stage's repair (physical design
notes, "Release 1.5").

Second layouts
--------------

warp_top-46 (+0.983, +0.123 ns in sign-off's slack check) moved the root
back 1,740 um, and crosstalk-bound-23 passed (+0.021 ns at the top), but
the noise bound still failed on 10 receivers (noise-bound-24)::

  scan_en fast held high: scan_en_tree_1_141/A glitch 0.8282 V, margin 0.5669 V, driver fanout8999/X (256 ohm)

A repair buffer drove level-1 tree buffers over a net beside the bus runs'
noise repeaters. The flow's noise repair bounded only bus and crossing nets,
so it never saw that net. It now bounds the scan enable's whole buffer tree
too (2,784 nets on that layout), and splits such a net like a bus run.
warp_top_148mhz-8 (+0.482, +0.104 ns) passed the crosstalk bound (+0.005 ns
at the top, crosstalk-bound-24) and the noise bound (noise-bound-25).

Third layouts
-------------

warp_top-47 passes every check that was run on it: slack +0.984 ns and
hold +0.123 ns (recorded; its whole runs are warp_top-48 and warp_top-49), the crosstalk bound (crosstalk-bound-25: top
+0.080, lanes +0.093, crossings +1.532 ns; hold +0.067, +0.067, +0.189 ns),
the noise bound with none of 195,116 judged receivers at its margin
(noise-bound-26), and the bus plan (bus-plan-27), whose results keep 0.137
to 0.165 ns of hold and at least 0.22 ns of setup spare under the bound.
warp_top_148mhz-9 passed the crosstalk and noise bounds but failed its bus
plan (bus-plan-28)::

  budgets exceeded: func setup result on u_lane1 (-0.028), func setup result on u_lane1
  under the bound (-0.088), func setup result on u_lane2 under the bound (-0.026)

The uncertainty of 0.20 ns had added hold delay for a lane share of up to
0.30 ns that the fast view's tables allow, where the second layout measured
about 0.21 ns, and at 6.734 ns the results then had no setup left. The
grade aims at the measured share, 0.11 ns.

Fourth layout of the grade
--------------------------

warp_top_148mhz-10 takes the hold uncertainty of 0.11 ns: slack +0.529 ns
and hold +0.094 ns (recorded), the crosstalk bound (crosstalk-bound-27: top
+0.044, lanes +0.104, crossings +0.949 ns; hold +0.092, +0.089, +0.162 ns),
the noise bound with none of 194,240 judged receivers at its margin
(noise-bound-28), and the bus plan (bus-plan-29), whose results keep 0.080
to 0.148 ns of hold and at least 0.180 ns of setup spare under the bound,
above the grade's 0.1 ns.

.. list-table::
   :header-rows: 1

   * - run
     - setup, hold at sign-off (ns)
     - crosstalk bound, top (ns)
     - noise bound
     - bus plan
   * - warp_top-45
     - +0.805, +0.091
     - +0.019
     - 23 fail
     - lane 1 result hold -0.008
   * - warp_top-46
     - +0.983, +0.123
     - +0.021
     - 10 fail
     - not run
   * - warp_top-47
     - +0.984, +0.123
     - +0.080
     - pass
     - pass
   * - warp_top_148mhz-7
     - +0.547, +0.089
     - +0.172
     - pass
     - pass
   * - warp_top_148mhz-8
     - +0.482, +0.104
     - +0.005
     - pass
     - not run
   * - warp_top_148mhz-9
     - +0.482, +0.104
     - +0.005
     - pass
     - result setup -0.088 under the bound
   * - warp_top_148mhz-10
     - +0.529, +0.094
     - +0.044
     - pass
     - pass

The checks above ran on the working build with the parasitics of
``--only`` sign-off runs; the whole runs of the released layouts are those
of the clean checkout (run rebuild-17).
