warp_top-09: the top through clock tree and routing
===================================================

The first run of the top past placement
(``make -f tools/flow_top.mk top-final NUM_CORES=8``), on the RTL of commit
49fd983 (the tag unit that chooses each bank field by comparison), with the
lane's hand-off views from ``build/flow_lane/views/``. Synthesis counted
52,747 cells, 10,819 of them flops. The run added the clock tree with its
hook, the diodes at the lanes' pins, global and detailed routing, fill and
the merged GDS.

Clock tree
----------

The tree builder took the lanes' insertion delay from their timing view and
built one ``clk`` tree of 2,443 buffers for 10,711 sinks, 5 to 19 levels
deep, and an ``hclk`` tree of 21 buffers for 118 flops. The ``clk`` tree
reached its sinks 0.76 to 2.76 ns after the edge, with a skew of 276 ps
among the tree's own leaves and the largest slew at a register 104 ps. One
net behind a clock gate had no buffer of its own and got one from the hook::

    clock net _000403_ is driven by sg13g2_slgcp_1 with no tree buffer

The spread of 2.0 ns counts the lanes' own registers behind their clock
pins. The SRAMs' clock pins arrived 2.60 to 2.65 ns after the edge, against
a mean of 2.70 ns at the strip's registers, so the tree builder hung them on
the register tree and built no separate macro tree for them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - clock tree, before repair
     - -0.71
     - -0.66
     -
   * - clock tree, after repair
     - +0.72
     - +0.10
     -
   * - global route, after repair
     - +0.61
     - +0.10
     - 274 tracks on 245 gcell edges over the adjusted capacity, none short of tracks
   * - detailed route
     -
     -
     - 6 shorts on Metal1
   * - final report
     - +0.30
     -
     -

Repair after the tree resized 1,259 cells and added 74 buffers for setup and
356 for hold, most of them on the SRAMs' data and mask pins. The hook placed
700 diodes at the lane inputs and 56 at the gates that lane outputs drive.

Shorts under the delay FIFO SRAMs
---------------------------------

Detailed routing stopped with six shorts, all between the Metal1 rails and
the two delay FIFO SRAMs::

    violation type: Short
        srcs: net:VDD inst:u_delay_fifo.u_dfifo_lo.u_mem
        bbox = (496.8000, 1292.5400) - (1199.6300, 1292.9800) on Layer Metal1

Two rows (at y = 1292.76 and 1296.54 um) ran the full width of the strip,
under both SRAMs, and the grid generator drew their rails. The row cutter had
left them whole::

    [WARNING ODB-0386] ROW_341 contains 48 placed instances and will not be cut.

Those instances are the grid SRAMs' capture registers, which the floorplan
hook fixes in the second and third rows under their SRAM before the rows are
cut. The grid SRAMs stand 18.9 um higher than the delay FIFO pair, so those
two rows pass under the delay FIFO SRAMs.

Fix
---

``flow/warp_top/rows.tcl`` splits every row that still meets a macro or its
keep-out after the cutter has run (run warp_top-10).

Not checked here: sign-off timing, the power grid's drop, DRC and LVS.
