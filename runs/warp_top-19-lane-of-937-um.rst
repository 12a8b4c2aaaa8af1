warp_top-19: the top on the lane of 937.44 x 842.94 um
======================================================

The flow of run warp_top-18 again, unchanged, on views written from the
routed lane of 937.44 x 842.94 um (``make -f tools/flow_top.mk top-final
NUM_CORES=6``, 5 minutes), then sign-off's slack and electrical checks
(``signoff run signoff/warp_top.toml --only slack,electrical --out
build/signoff_top_quick -j 6``, 3.5 minutes). The netlist was synthesized
again against the new lane's slow view: 54,275 cells, 11,773 flops. The
supply bumps were written into the sign-off configuration again from the
routed DEF (``tclsh flow/warp_top/bump_plan.tcl``): 19 columns by 7 rows.

Outline
-------

At 52 % the strip needs 185 rows, and they put the die within 1 % of 2.5:1,
so the strip keeps them::

    rows needed at 52 %: 2332498 um2, blocked by the SRAMs and the lanes' keep-out: 370155 um2
    strip at 52 %: (2332498 + 370155) / 3869.28 = 698.5 um, 185 rows of 3.78 um
    185 rows make the die 2.503:1; 182 to 189 rows keep it within 1 % of 2.5:1
    strip: 185 rows, 51.9 % of its free rows, die 3878.88 x 1549.80 um, 2.503:1

The layout check passes at the floorplan, placed and routed::

    pass  die 3878.88 x 1549.80 um, 2.503:1 (2.5:1 within 1 %)
    pass  starting utilization of the strip 51.9 % (52 within 2 points)

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - detailed placement, ideal clocks
     - +0.945
     - -0.672
     -
   * - clock tree, after repair (3,994 hold buffers)
     - +1.02
     - +0.15
     -
   * - global route (651 hold buffers)
     - +1.08
     - +0.15
     - 129 tracks on 120 gcell edges, none short of tracks
   * - detailed route
     -
     -
     - 0 violations, 0 antenna violations
   * - flow's final report
     - +1.08
     - +0.12
     -
   * - sign-off, both modes and three corners
     - +0.653
     - +0.088
     -

::

    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        48 of 48 items passed, 206 s
    figures: period_ns=7.2727 setup_slack_ns=0.65309 hold_slack_ns=0.088106

The worst setup check at sign-off is shift mode's bound on ``rst_n`` into
``u_lane3/rst_n`` (+0.653 ns). In functional mode the worst is in the tag
unit, ``u_tag_unit.u_victim.candidate[1]`` into the lookup queue
(+0.902 ns). The worst hold is inside the tag array at the fast corner
(+0.088 ns). The lanes' clock pins keep 0.51 ns of their minimum period at
slow, against 0.82 ns on the lane of run warp_top-18.

The fullest gcells lie in the strip's lowest 200 um between x = 1.2 and
2.0 mm, where the command bus drops into lanes 1 and 2, at 98 % of what
detailed routing can fill. Detailed routing ended clean.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-18 (lane 926.88 x 854.28 um)
     - this run (lane 937.44 x 842.94 um)
   * - strip rows, starting utilization
     - 182, 53.7 %
     - 185, 51.9 %
   * - die
     - 3,836.64 x 1,549.80 um, 2.476:1
     - 3,878.88 x 1,549.80 um, 2.503:1
   * - logic cells by sign-off's count
     - 52,235
     - 51,943
   * - cells when routed, fill aside
     - 70,369 in 1,385,700 um2
     - 69,538 in 1,379,960 um2
   * - global route overflow
     - 113 tracks on 107 edges
     - 129 tracks on 120 edges
   * - sign-off setup, hold (ns)
     - +0.604, +0.063
     - +0.653, +0.088
