warp_lane-01: first synthesis
=============================

The first synthesis of the lane RTL, with every flop on
``sg13g2_dfrbp_1``, register names kept, the banks' slow Liberty and the
functional constraints (``make -f tools/flow.mk lane-synth``). Synthesis
counted 12,530 cells, 1,393 of them flops, and 554,594 um2 with the banks. By
its estimate of the layout the clock is met with 0.14 ns to spare, on a path
from ``u_hfilter.vertical_weight_out[27]`` to ``u_vfilter.partial_high[21]``.

The four banks take 372,722 um2 of that, so the standard cells come to
181,874 um2, 14.5 um2 a cell. The architecture had planned 16,000 cells at
20 um2 (0.32 mm2), which gave a lane of about 1.02 x 1.31 mm.

Decision
--------

The lane is sized from this netlist, not from the plan. After the flow's tie
repair the netlist holds 185,922 um2, and the scan swap adds 16.33 um2 to
each of the 1,393 flops, 208,669 um2 in all. At 52 % of the core less the
banks, the core is 774,072 um2: 2,061 sites (989.28 um) by 207 rows
(782.46 um). The physical design notes carry the derivation.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - cells
     - 16,000
     - 12,530
   * - flops
     - about 2,400 (15 %)
     - 1,393
   * - standard-cell area
     - 320,000 um2
     - 181,874 um2 (208,669 um2 with scan)
   * - lane core
     - 1.02 x 1.31 mm
     - 0.989 x 0.782 mm

Not checked here: the lane's height now misses the 2.5:1 outline of the
engine by the plan's strip of 0.35 mm (see the physical design notes).
