warp_lane-06: clock tree and the capture fences
===============================================

The first clock tree of the lane, on the placement of warp_lane-05, with
clusters of eight sinks, a skew bound of 0.25 ns, and setup and hold repaired
after the constraints were read again with the tree built
(``make -f tools/flow.mk lane-cts``). The banks still lay flat.

Before
------

The tree met its skew bound only in name. The tree builder reported::

    [INFO CTS-0901]  Latency 1040.7 - 1951.8 ps, skew 911.1 ps, largest slew at a register 483.8 ps, wire 61567 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 1547.2 ps before its last register.

The late and slow sinks were the 192 capture registers. The capture gate of
bank 0 stands at (774.24, 151.20) um, at the mouth of its channel, and the
tree below it ran up to a buffer at (417.12, 589.68), north of the banks, and
back down to leaf buffers at (52.80, 593.46) and (140.16, 589.68), each
driving eight capture registers in the row at y = 128.52 um.

Diagnosis
---------

The fences that keep the four capture clock gates in their channels through
placement let nothing else into the channels, and the tree builder places
its buffers clear of them. The only room near the capture registers was
north of the bank stack and in the corridor.

Fix
---

The fences were removed before the tree was built, by a hook ahead of the
tree step, and the gates kept the places that placement gave them. The
upright floorplan of warp_lane-08 makes no fences at all: the gates start in
the middle of their channels and stay there, and the hook went with the
fences.

.. list-table::
   :header-rows: 1

   * - capture fences at the tree
     - skew (ps)
     - latency (ps)
     - largest slew at a register (ps)
     - clock wire (um)
     - hold buffers
     - setup / hold after repair, slow (ns)
   * - kept
     - 911.1
     - 1040.7 to 1951.8
     - 483.8
     - 61,567
     - 268
     - +0.40 / +0.05
   * - removed
     - 241.8
     - 929.3 to 1171.1
     - 100.3
     - 37,981
     - 115
     - +1.29 / +0.10

Slack is on wires estimated from the placement. The global route of this
layout is run warp_lane-07.
