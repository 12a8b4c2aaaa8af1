Runs warp_lane-21 to 23 and warp_top-29 to 36: noise causes
============================================================

The noise bound failed on the release 1.2 working build (run noise-bound-2,
701 of 195,692 judged receivers). Its failing list sorted them into three
causes, each at a driver:

- Two spare flops' resets at the top hung on a tie that also held the
  cluster's gates, 4.2 kohm at slow over a net reaching both rows.
- Repair after the clock tree had sized the top's scan-enable tree down to
  ``sg13g2_buf_1`` (4.6 kohm at slow) and added buffers of that size.
- The lanes' port buffers stood up to 680 um from their pins. The top's
  last repeater held the lane's wire, and the bits of a bus ran side by
  side inside the lane (``fill_data`` against ``fill_data``).

We fixed each at its driver. The lane's 186 data ports get an
``sg13g2_buf_4`` fixed beside the pin (run warp_lane-21, at most 18.3 um
away). The spare flop's reset gets a tie of its own beside the pin, on both
levels. The top's reset and scan-enable trees get their built sizes back
after repair, with added buffers at least ``sg13g2_buf_8``, and are kept
from later repair. The bound also stopped counting coupling between two
parts of the victim's own net (320,000 entries a corner), which a held net
cannot inject into itself. Run noise-bound-5 is the same layout as run
noise-bound-4 with that change.

The lane budgets were set from figures measured again on release 1.1
before the rebuild, which moved the command to 2.3 ns (run warp_lane-22).
The new lane views took the top's lane 0 scan outputs to 5.78 ns under the
crosstalk bound against their 5.0 ns budget (run warp_top-30, bus-plan on
its quick sign-off parasitics). Repair had built that 4.2 mm path with
``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells, because the functional
constraints leave it about 1 ns of slack beyond the budget. The top's
post-route repair now bounds those paths by the budget less 0.1 ns, under
the bound's parasitics (``flow/warp_top/lane_port_bounds.tcl``). Run
warp_top-35 had a wrong bound of 2.0 ns and was stopped during detailed
routing. Run warp_top-36 reused its placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - failing receivers (crossing nets)
     - worst crossing glitch / margin
   * - noise-bound-2 (warp_top-28)
     - release 1.2 working build
     - 701: 660 crossing (232), 31 scan_en, 10 reset
     - 2.34
   * - noise-bound-4 (warp_lane-21, warp_top-29)
     - port buffers at the pins, reset ties, scan-enable tree sizes back
     - 238: 213 crossing (100), 25 scan_en
     - 2.45
   * - noise-bound-5 (same layout)
     - self-coupling left out
     - 145: 141 crossing (69), 4 scan_en
     - 2.45
   * - noise-bound-6 (warp_lane-22, warp_top-30)
     - command budget 2.3 ns, every scan-enable tree buffer restored
     - 207 crossing (86)
     - 2.40
   * - noise-bound-9 (warp_lane-23, warp_top-36)
     - reset trees restored too, added tree buffers at least buf_8, scan-output bound
     - 203 crossing (88)
     - 2.45

The remaining failures all lie on the top's bus runs. On the worst,
``bus_run_340`` to ``u_lane3/cmd_weight[15]``, the run takes 618 um of
Metal5, 121 um of Metal4 and 18 Via4 cuts where the router jogged between
tracks (850 ohm in all), with 90 fF of coupling to two neighbouring bus
bits. The holding part is 0.32 V and the wire part 1.23 V at fast, against
0.54 V of margin. Failing runs carry a median of 57 fF of coupling at
fast, and passing runs 23 fF.

Three trial tops at a shorter repeater pitch (no other change) show the
dependence. They were timed on their own extraction (hand-off views) and
were not signed off:

.. list-table::
   :header-rows: 1

   * - run
     - repeaters
     - failing receivers (crossing nets)
     - worst crossing glitch / margin
     - bus plan
   * - warp_top-31
     - ``sg13g2_buf_8`` every 400 um
     - stopped at the floorplan: no free slot for a repeater
     -
     -
   * - warp_top-32 (noise-bound-7)
     - ``sg13g2_buf_16`` every 400 um, 2,675 repeaters
     - 9: 8 crossing (5), 1 scan_en
     - 1.23
     - runs at 0.42 to 0.58 ns/mm, the command keeps +0.098 ns under the bound
   * - warp_top-33
     - ``sg13g2_buf_16`` every 350 um
     - stopped at the floorplan: no free slot for a repeater
     -
     -
   * - warp_top-34 (noise-bound-8)
     - ``sg13g2_buf_16`` every 450 um, 2,421 repeaters
     - 45: 24 crossing (13), 21 reset
     - 1.95
     -

Halving the pitch cuts the failures to a few nets, but it does not clear
them, and it costs about 0.09 ns/mm and the command's spare. The runs keep
the plan's 800 um. The remaining cause is bus bits at minimum spacing over
whole steps, which a grounded shield between them would remove. Wider
spacing alone would only move the coupling out of the extraction's sight
(design review R18).

Whole sign-off of warp_lane-23 and warp_top-36 passed. The layouts signed off for the notes are warp_lane-24 (the same lane routed again) and warp_top-37, warp_top-36 again from the clock tree with the scan-output bound taken off after each repair, since left in the stage constraints it cut the top views' scan_out arcs.
