warp_top-04: exceptions lost at the scan swap
=============================================

The scan swap after the floorplan gives every flop its scan twin. The timer
takes each swapped flop as a new object and drops every exception that names
a flop or one of its pins. The floorplan stage then writes the constraints
that all later stages read, and warns::

    [WARNING STA-3158] .../floorplan.tcl line 161, write_sdc: 4 exception(s)
    are left out: all objects of one of their lists are gone.

Of the ten exceptions of the functional constraints, the floorplan's
constraints kept four (the two bounds from a clock to the synchronizers and
the pair on ``rst_n``). The hold false paths on the synchronizers' first
stages and both pairs on the bridge's held data were gone, so placement
timed the held data as ordinary paths between unrelated clocks.

Fix
---

The top's floorplan hook reads the constraints again right after the swap
(``flow/warp_top/post_floorplan.tcl``), so that they name the new flops. On
the netlist of warp_top-03 the floorplan's constraints then hold all ten
exceptions, plus two copies that the timer had carried over to the new
flops, which change nothing:

.. list-table::
   :header-rows: 1

   * - floorplan hook
     - exception commands written
   * - swap alone
     - 4
   * - swap, then the constraints again
     - 12

The lane's constraints name no flop, so its flow is not affected.
