warp_lane-05: the lane placed at 137.5 MHz
==========================================

The lane from synthesis through detailed placement with scan chains, clock
gates, 5 % derates and 0.22 ns setup uncertainty, timed at both corners on
wires estimated from the placement, with ideal clocks
(``make -f tools/flow.mk lane-timing lane-check``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - setup total (ns)
     - hold, slow / fast (ns)
     - overflow
     - cells
     - standard-cell area (um2)
   * - global placement
     - +0.696
     - 0
     - -0.462 / -0.157
     - 0.0997
     - 14,712
     - 224,808
   * - detailed placement
     - +0.867
     - 0
     - -0.358 / -0.134
     -
     - 14,888
     - 226,083

Setup is met after both placements. Hold is not repaired before the clock
tree; every miss is a write data pin of a bank (whose hold is
1.05 ns at the slow corner and 0.41 ns at the fast), fed from the fill
register.

Worst setup path
----------------

After detailed placement the twelve worst endpoints are all in the
horizontal pass, partial sums and row results::

    Startpoint: u_window.weight_out[27]$_DFF_PN0_
    Endpoint: u_hfilter.g_row[2].partial_high[18]$_DFF_PN0_
         4    0.016    0.126    0.154    1.409 ^ _15229_/Y (sg13g2_inv_1)
         5    0.019    0.134    0.221    1.630 ^ rebuffer2148/X (sg13g2_buf_1)
         7    0.028    0.188    0.300    3.129 ^ rebuffer2152/X (sg13g2_buf_1)
                       0.043    0.000    5.819 v u_hfilter.g_row[2].partial_high[18]$_DFF_PN0_/D
                                         0.867   slack (MET)

The path starts at bit 27 of the window's weight register (tap 3 of the
horizontal weights), recodes it in seven gates (1.4 ns), and then spends
1.7 ns in six buffers that carry it to the partial products of all four
window rows (1.409 to 3.129 ns). The adder that follows takes 2.7 ns. A copy
of the horizontal weights for each window row would remove most of the
buffer tree.

The placement density was set to 0.60, a little above the 56 % that the
cells take of the free rows. Targets of 0.65 and 0.72 also met setup after
detailed placement (+1.035 and +0.778 ns), with no gain worth the tighter
rows in the corridor.

Checks
------

- The floorplan and scan check passes on both stages: utilization 52.0 %,
  banks MX R0 MX R0 flush west with channels of 12.6 rows, no cell in a
  keep-out, every pin on the north edge on Metal4, two chains of 697 and 696
  flops that end on their scan outputs. It fails, as it should, on the
  floorplan database as a placed lane (no chains) and on the placed database
  as a floorplan (56.3 %).
- The early sign-off run on the placed DEF gives SIGNOFF PARTIAL, with lock,
  sdc, constrained and exceptions passed in both modes (8,888 timed
  endpoints, two exceptions, the case analysis of ``scan_en``).
- The reset's recovery slack is +3.119 ns.

Not run yet: clock tree, routing, extraction and the whole sign-off.
