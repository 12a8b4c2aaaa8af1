warp_top-18: the top routed on the new outline
==============================================

The flow of run warp_top-17 to GDS, on views written from the routed lane of
926.88 x 854.28 um and its own extraction (``make -f tools/flow_top.mk
top-final NUM_CORES=6``, 5 minutes), then sign-off's slack and electrical
checks (``signoff run signoff/warp_top.toml --only slack,electrical --out
build/signoff_top_quick -j 6``, 4 minutes). The netlist was synthesized again
against the routed lane's slow view: 54,497 cells, 11,773 flops. No setting
was changed from run warp_top-15.

The routed lane's abstract has the same size and pins as the placed one.
The make rule for the lane views went by the files' times, so views written
from the placed lane a minute after the routed lane's database looked newer
than it and were kept. The rule now follows a stamp of the lane stage's
content and name.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - detailed placement, ideal clocks
     - +0.423
     - -0.719
     -
   * - clock tree, after repair (3,917 hold buffers)
     - +0.66
     - +0.15
     -
   * - global route (889 hold buffers)
     - +0.77
     - +0.15
     - 113 tracks on 107 gcell edges, none short of tracks
   * - detailed route
     -
     -
     - 0 violations, 0 antenna violations
   * - flow's final report
     - +0.75
     - +0.09
     -
   * - sign-off, both modes and three corners
     - +0.604
     - +0.063
     -

::

    PASS  electrical   19 of 19 items passed, 247 s
    PASS  slack        48 of 48 items passed, 248 s
    figures: period_ns=7.2727 setup_slack_ns=0.60374 hold_slack_ns=0.062543

The worst setup path at sign-off runs inside the spline evaluator,
``u_spline_eval.op_sum[1]`` to ``u_spline_eval.u_mac.operand_a[29]`` (25
cells and 0.8 mm of wire after placement). The worst hold is
``fs_fill_data[127]`` into its port register at the fast corner. The lanes'
clock pins keep 0.82 ns of their minimum period at slow. Sign-off reads
setup 0.14 ns slower than the flow's final report, against 0.45 ns in runs
warp_top-11 and warp_top-12.

The global router's fullest gcells lie in the strip's lowest 200 um between
x = 0.8 and 1.6 mm, where the command bus from the delay FIFO drops into the
lanes, at 98 % of what detailed routing can fill. Detailed routing ended
clean, and the layout picture shows no crowded stretch, so no change was
made for another layout.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-14 and 15
     - this run
   * - die
     - 4,124.64 x 1,428.84 um, 2.89:1
     - 3,836.64 x 1,549.80 um, 2.48:1
   * - logic cells by sign-off's count
     - 53,384
     - 52,235
   * - cells when routed, fill aside
     - 70,534 in 1,378,051 um2
     - 70,369 in 1,385,700 um2
   * - global route overflow
     - 215 tracks on 202 edges
     - 113 tracks on 107 edges
   * - sign-off setup, hold (ns)
     - +0.614, +0.055
     - +0.604, +0.063

Own scripts
-----------

Run on this layout before the whole sign-off, with the lane's netlist and
its flow's extraction, since neither level had a whole sign-off run of the
new outline yet:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make -f tools/signoff_own.mk top-check-own``
     - CHECK PASS at the floorplan, placed and routed, die 2.476:1, 53.7 % at the start
   * - ``make -f tools/scan.mk scan-shift-top``
     - SCAN SHIFT PASS, 18 chains (nine of 1,295 ``clk`` flops, 118 ``hclk`` flops, eight lane chains), 1,423 shifts
   * - ``make -f tools/scan.mk sim-four-state``
     - FOUR-STATE PASS, 879 ``clk`` and 319 ``hclk`` edges
   * - ``make -f tools/signoff_own.mk latency-netlist``
     - LATENCY PASS, fill at E + 3 in all four lanes, pixels at p + 11
   * - ``make -f tools/signoff_own.mk flat-timing``
     - FLAT TIMING PASS, setup +1.646 ns at slow and hold +0.199 ns at fast across the lanes' boundaries

The scan and four-state runs wrote into ``build/own/scan`` (``SCAN_DIR``).

Decision
--------

The layout is sound, but its outline rests on the strip of 182 rows at
53.7 %, because the lane of 926.88 um left no row count that met both
targets (run warp_top-17). With the lane's own area kept, a lane of about
938 x 847 um gives 52 % in both levels and 2.5:1: a wider lane both widens
the die and shortens the strip. The lane was reshaped to 937.44 x 842.94 um,
and the top was laid out again on it (run warp_top-19).
