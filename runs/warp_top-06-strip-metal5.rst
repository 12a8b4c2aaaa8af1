warp_top-06: Metal5 straps over the strip's logic
=================================================

The plan has Metal1 rails, Metal5 and TopMetal1 straps in the strip. A first
grid carried Metal5 straps over the whole strip, as the lane's first grid
did: 1.6 um wide every 30.24 um (eight rows), each centred on a rail of its
own net, joined to TopMetal1, with the rails joined to TopMetal1 directly.
On the netlist of warp_top-05 the grid generator stopped::

    [WARNING PDN-0178] Remaining channel (4.8000, 963.6800) - (4119.8400,
    983.0200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

It reported 31 such channels, each the band of rails between two Metal5
straps across the strip.

Decision
--------

As in the lane (warp_lane-02), Metal5 straps stand only over the SRAMs, in
a grid of each SRAM, 2.0 um wide at a 20 um pitch, where they join the
SRAMs' Metal4 supply pins to TopMetal1. Over the logic the rails join
TopMetal1 directly, and Metal5 is left to the buses that run along the
strip. The grid then builds without a warning on the strip's rails.

Not checked here: the static drop of either grid.
