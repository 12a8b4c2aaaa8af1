Runs warp_top-38 to 41: noise repair on the bus runs
===================================================

The noise bound failed on the top's bus runs alone (run noise-bound-10 on
warp_top-37: 192 of 194,860 judged receivers on 84 runs, worst 2.45 times
the margin). Each failing run is a ``sg13g2_buf_16`` holding up to 800 um
of Metal5 beside the other bits of its bus. The held net shares up to
500 ohm of wire with its far receiver and carries 50 to 90 fF of
coupling, so the wire gives most of the glitch (1.13 V of 1.32 V on the
worst) and the driver's holding resistance the rest.

A repeater partway along halves both the wire that the held half shares
with its receiver and the coupling on it. The wire part of the metric goes
with the square of the length, so a split net keeps about a third of its
glitch. The top's detailed-route stage now does this before the crosstalk
repair (``flow/warp_top/noise_repair.tcl``):

1. The routed top is extracted as sign-off extracts it, and timed at slow
   and at fast, with the lanes as their views, for each driver's least
   transition.
2. ``scripts/noise_repair.py`` bounds every net of a bus or across a lane
   boundary with the noise bound's own metric, on the top's parasitics
   alone. A lane pin takes the least standard-cell margin of the corner.
3. Each net at or over 0.85 of its margin gets an ``sg13g2_buf_16`` midway
   between its driver and the sinks in its far half, which the repeater
   then drives. Only the new repeaters are legalised, and only the changed
   nets are routed again.
4. The rounds repeat until no net is listed (at most ten), because nets
   routed again land beside other runs.

The share of 0.85 leaves room for the lane's part of each net, at most
20 um from the pin to the port buffer, and for the lane port buffer's own
margin. The noise bound itself judges the result, flat, on both levels'
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - rounds
     - nets listed in each round
     - repeaters added
     - noise bound
     - crosstalk bound at the top (setup, hold)
     - least budget spare under the bound
   * - warp_top-37
     - none
     - none
     - none
     - noise-bound-10: 192 failing (84 runs), worst ratio 2.45
     - crosstalk-bound-9: +0.296, +0.014 ns
     - bus-plan-11: +0.127 ns
   * - warp_top-38
     - 2
     - 292, 122 (43 left)
     - 414
     - noise-bound-11: 15 failing (7 runs)
     - crosstalk-bound-10: +0.199, +0.013 ns
     - bus-plan-12: +0.126 ns
   * - warp_top-39
     - 5
     - 292, 122, 43, 15, 5 (5 left)
     - 477
     - noise-bound-12: 1 failing, 0.545 V against 0.539 V
     - crosstalk-bound-11: +0.244, +0.014 ns
     - bus-plan-13: +0.131 ns
   * - warp_top-40
     - 7, the eighth lists none
     - 292, 122, 43, 15, 5, 5, 1
     - 483
     - noise-bound-13: none failing, worst crossing ratio 0.859
     - crosstalk-bound-12: +0.243, +0.014 ns
     - bus-plan-14: +0.131 ns (``res_data``, lane 1)

Each run's rounds begin the same way, since the flow repeats exactly. Each
round after the first lists nets that the one before had not, and each
time fewer and lower: nets routed again take tracks beside other runs.
The new repeaters cost the buses' longest paths 0.1 to 0.2 ns under the
bound. The least spare under the bound, in ns, for bus-plan-11
(warp_top-37) and then bus-plan-14 (warp_top-40):

- fill: +0.606, then +0.404
- command: +0.571, then +0.404
- weights: +0.433, then +0.324
- reset: +0.216, then +0.178
- result: +0.127, then +0.131
- scan_in: +0.397, then +0.322
- scan_out: +0.676, then +0.654

The worst command run now takes 0.722 ns/mm, against 0.517 before.
Every lane port keeps more than 0.1 ns.

The crosstalk repair then closes the top's setup to +0.243 ns under the
bound. It starts from -1.52 ns on paths whose bus runs now have one more
repeater.

Runs warp_top-38 to 40 were trial builds in folders of their own. They
were timed on their own extraction (hand-off views), not signed off. Run
warp_top-41 is the working build from the committed flow.
