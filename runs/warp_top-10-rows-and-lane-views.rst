warp_top-10: rows split around the SRAMs, and the lane's hand-off views
=======================================================================

The run of warp_top-09 again, on the same netlist and lane views, with the
rows split around every macro after the row cutter
(``make -f tools/flow_top.mk top-final NUM_CORES=8``, then
``signoff run signoff/warp_top.toml --only slack,electrical --out
build/signoff_top_quick``).

Layout
------

Four rows were split again, and detailed routing ended clean::

    Rows: 4 rows split again around macros
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - stage
     - warp_top-09
     - warp_top-10
   * - setup after the tree and its repair (ns)
     - +0.72
     - +0.88
   * - global route overflow
     - 274 tracks, none short
     - 444 tracks on 331 edges, none short
   * - detailed route violations
     - 6 shorts
     - 0
   * - setup, flow's final report (ns)
     - +0.30
     - +0.47

Sign-off's slack and electrical checks
--------------------------------------

The electrical limits passed. Setup and hold passed at every corner (setup
+0.116 ns, hold +0.038 ns), but the lanes' clock pins failed their minimum
period::

    fail min_period/func/slow_1p08V_125C: -8.0475 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss
    fail min_period/func/typ_1p20V_25C: -1.4463 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss

The hand-off views give the lane a ``minimum_period`` of 15.32 ns at the slow
corner and 8.72 ns at typical. Each was written from a SPEF of the kit's
maximum, nominal or minimum rules for the extractor. We timed the routed lane
alone at the slow corner with three SPEF files of the same layout:

.. list-table::
   :header-rows: 1

   * - parasitics of the routed lane
     - worst setup (ns)
     - minimum period (ns)
   * - the lane flow's own extraction (``6_final.spef``)
     - +0.75
     - 6.52
   * - sign-off's extraction (whole lane run)
     - +0.36
     - 6.91
   * - the hand-off view's slow SPEF (kit's maximum rules)
     - -8.05
     - 15.32

Net by net, the hand-off SPEF carries 2.8 times the capacitance of the lane
flow's own (median of 16,347 nets, 1.6 to 3.9 times), and the worst path
inside the lane, into the window's taps, arrives at 16.1 ns instead of
7.4 ns.

Decision
--------

The hand-off views are not sound for timing the top: the lane meets the clock
by sign-off's own extraction, and its slow and typical views say it can't. The
top takes its lane views from the lane's routed database and the lane flow's
own extraction again, one corner at a time, as before warp_top-09, and the
GDS that the lane's own sign-off checked (run warp_top-11). The hand-off
SPEF and views are the lane flow's to mend.
