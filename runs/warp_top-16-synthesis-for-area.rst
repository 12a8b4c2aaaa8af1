warp_top-16: synthesis of the top for area
==========================================

The top's logic came to 53,384 cells, buffers and ties aside, against the
specification's size limit of 51,000 (run warp_top-15). Its routed setup had
0.61 ns to spare, so we synthesized the same RTL (commit eb06a83) with more
effort and area as the goal, each build on 4 threads, and counted the
netlists' cells the way the size check does.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - buffers and ties
     - logic cells
     - area with the lanes (um2)
     - setup estimate (ns)
     - time
   * - medium, balanced (warp_top-14 and 15)
     - 55,587
     - 2,195
     - 53,392
     - 4,372,800
     - +0.09
     - 1.5 min
   * - medium, area
     - 55,455
     - 2,271
     - 53,184
     - 4,372,539
     - +0.12
     - 0.4 min
   * - high, area
     - 54,201
     - 2,242
     - 51,959
     - 4,366,839
     - +0.02
     - 1.0 min
   * - highest, area
     - 53,884
     - about 2,245
     - about 51,640
     - 4,364,871
     - +0.007
     - 2.5 min

More effort builds the same logic from larger cells: the area moves by 0.2 %
while the count falls by 2.7 %. The flop count (11,773) does not move, since
the registers are kept by name for the sign-off's RTL check. Neither build
reaches 51,000. We take high effort for area for the top, which keeps more
of the setup estimate than the highest effort, and leave the lane at medium.

What remains is about 960 cells, 1.9 % of the top's logic. The flops of the
top are spread over the tag array (2,438), the fill queue (759), the victim
search (715), the spline window (672), the reference counts (640) and the
spline set-up registers (1,504); no single unit holds a reduction of that
size without a change of the microarchitecture, so the size row stays in
signoff/pending.

One RTL probe was made on a copy of the reference counts: a plain 9-bit
add in place of the carry-select upper part. Built alone at high effort for
area, the tag unit fell from 25,919 to 25,561 cells (358), and the
reference counts' own estimated slack from 1.58 to 0.24 ns. That is a
third of the gap for most of the unit's margin, so the RTL was not changed.
