warp_top-12: wider repair margins
=================================

The flow of warp_top-11 again from the clock tree on, with
``HOLD_SLACK_MARGIN`` raised from 0.1 to 0.15 ns and a
``SETUP_SLACK_MARGIN`` of 0.2 ns (``make -f tools/flow_top.mk top-final
NUM_CORES=8``), then the quick sign-off checks. The netlist is still that of
warp_top-09 (RTL of commit 49fd983).

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-11
     - warp_top-12
   * - hold buffers after the tree
     - 776
     - 3,138
   * - hold buffers at global route
     - 363
     - 679
   * - setup after the tree and its repair (ns)
     - +0.92
     - +0.84
   * - setup at global route (ns)
     - +0.99
     - +1.13
   * - global route overflow
     - 225 tracks on 208 edges
     - 211 tracks on 197 edges, none short of tracks
   * - detailed route violations
     - 0
     - 0
   * - setup, flow's final report (ns)
     - +0.53
     - +0.97
   * - sign-off setup, both modes and corners (ns)
     - +0.090
     - +0.517
   * - sign-off hold, both modes and corners (ns)
     - -0.013
     - +0.065

Sign-off's slack and electrical checks both pass::

    PASS  electrical   19 of 19 items passed, 225 s
    PASS  slack        48 of 48 items passed, 226 s
    figures: period_ns=7.2727 setup_slack_ns=0.51714 hold_slack_ns=0.065363

The SRAMs' paths after the tree's repair (``4_sram_paths.txt``), slow corner
unless marked:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read (ns)
     - enables (ns)
     - address and data (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``u_delay_fifo.u_dfifo_hi``
     - +1.186
     - +2.016
     - +5.269
     - +0.327
     - +0.153
   * - ``u_delay_fifo.u_dfifo_lo``
     - +1.237
     - +2.221
     - +5.446
     - +0.291
     - +0.150
   * - ``u_grid_buffer.u_grid0``
     - +1.228
     - +4.340
     - +2.394
     - +0.266
     - +0.153
   * - ``u_grid_buffer.u_grid1``
     - +1.303
     - +4.451
     - +4.030
     - +0.347
     - +0.154

The 3,817 hold buffers take 35,285 um2, 2.7 % of the cell area of
1,293,404 um2 (67,349 cells, fill aside), against 1,139 hold buffers in
warp_top-11. They did not crowd the routing, and setup gained, so the
margins stay. We did not find out which checks took most of the new
buffers.
