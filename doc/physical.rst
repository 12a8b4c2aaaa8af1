Physical design of the warp engine
==================================

The engine is laid out as one top level (``warp_top``) and four copies of one
hardened lane (``warp_lane``). The top's own logic and its four SRAMs fill a
strip along the north edge of the die, about 0.35 mm tall and the full width.
The lanes stand below it side by side, ``u_lane0`` to ``u_lane3`` from west to
east, 40 um apart. Every bus runs east-west inside the strip and drops into
its lane from the north, so no bus crosses a lane and the lanes carry no
feedthroughs.

Figures below name the run that made them (see ``runs/``). All timing is at
the slow corner (1.08 V, 125 C) with 5 % derates unless it says otherwise.
Both levels are routed (runs warp_lane-08 and warp_top-14).

.. image:: ../runs/warp_lane_routed.png
   :width: 480

The routed lane (run warp_lane-08): the four banks standing upright from the
west edge, the two channels between them, the logic east of the banks, and
the pins on the north edge above that logic. TopMetal1 straps run
north-south. Metal5 wires cross the banks east-west.

Lane floorplan
--------------

Size
~~~~

We size the lane from its first synthesis (run warp_lane-01), not from the
plan's estimate of 16,000 cells.

- The netlist holds 12,530 cells, 1,393 of them flops. After the flow's tie
  repair the standard cells take 185,922 um2.
- The scan swap replaces each ``sg13g2_dfrbp_1`` (52.62 um2) with
  ``sg13g2_sdfrbp_1`` (68.95 um2), 16.33 um2 more a flop, so the cells that
  placement starts from take 208,669 um2.
- Utilization is the standard-cell area over the core area less the area of
  the four banks. At 52 % the free area is 401,290 um2, and with the banks'
  372,722 um2 the core is 774,010 um2.
- The width of 2,061 sites of 0.48 um (989.28 um) is kept from the first
  floorplan, whose banks lay flat. An upright bank is 784.48 um tall, so the
  core takes 208 rows of 3.78 um (786.24 um). The starting utilization is
  then 51.5 %.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 998.88 x 793.80 um
   * - core
     - 989.28 x 786.24 um, inset 4.80 um at the sides and 3.78 um at the bottom and top
   * - banks
     - 4 x 118.78 x 784.48 um, 372,722 um2
   * - standard cells at the start
     - 208,669 um2, 51.5 % of the free area
   * - standard cells when routed (run warp_lane-08)
     - 231,467 um2 in 15,256 cells, fill, banks and antenna diodes aside

The plan's lane of about 1.02 x 1.31 mm assumed 20 um2 a cell. The lane
synthesizes to 14.5 um2 a cell, and so it is 0.79 mm tall, not 1.31 mm. See
`Open points`_ for what that does to the outline.

Banks
~~~~~

The banks (``u_bank0`` to ``u_bank3``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``)
stand upright side by side from the west edge of the core, each the full
height of the core. A bank's pins lie along one long edge (its bottom edge in
R0), so we pair them across common channels.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - lower left (um)
     - pins face
   * - ``u_bank0``
     - R90
     - (4.80, 3.78)
     - east, into channel A
   * - ``u_bank1``
     - MXR90
     - (183.84, 3.78)
     - west, into channel A
   * - ``u_bank2``
     - R90
     - (312.48, 3.78)
     - east, into channel B
   * - ``u_bank3``
     - MXR90
     - (491.52, 3.78)
     - west, into channel B

- Each channel is 60.3 um between the pin edges. Bank 1 and bank 2 stand
  back to back, their keep-outs apart (9.86 um).
- R90 and MXR90 put bit i of both banks of a pair at the same height, so a
  bit of the write data reaches both pins of a channel on one row.
- Keep-outs are 4.8 um along a bank's long edges and one row at its ends. The
  rows are cut there before any cell is fixed in them, so no cell lands in a
  keep-out.
- A bank's read data comes 5.15 to 5.43 ns after the clock edge, and its
  output pins drive at most 64 fF. Each capture register is therefore fixed
  straight beside its pin, in the first free column of the channel, before
  placement, and the read data nets are kept from repair. The four capture
  clock gates start in the middle of their channels, unfenced: with fences
  the clock tree could not buffer the capture registers from inside the
  channels and ran a skew of 0.91 ns (run warp_lane-06). The placer fills the
  rest of the channels with the banks' tie cells, the hold buffers of their
  inputs, part of the command and fill registers, and about a third of the
  window's A and B words with their select logic (run warp_lane-08).
- The banks' Liberty and LEF are taken from the PDK. The flow platform's copy
  of the Liberty gives the read data's capacitance limit as 6.4e-14 in a
  picofarad library, which no wire can meet (run warp_lane-03).

Why the banks stand upright
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan stacked the banks flat in the south-west, with a
corridor of 200 um east of them for every north-south wire. The banks block
Metal1 to Metal4 and Metal5 runs east-west, so only the corridor's Metal2 and
Metal4 tracks cross the line along the top of the bank stack. Global routing
counted 815 nets across that line against 484 tracks (run warp_lane-07). The
logic of the lane does not fit north of the banks, so the window and filter
straddle the line whatever the placer does. No split of the datapath
between the two sides gave a cut under about 400 nets with both sides below
75 % full.

Upright, the banks leave the logic one block of 374 um by 786 um east of
them, with all four routing layers (Metal2 to Metal5) free. The channels reach that block over the
banks on Metal5, which has 1,870 tracks along the banks' length. Global
routing then ended with 2 tracks of overflow (run warp_lane-08).

Logic block
~~~~~~~~~~~

Most of the fill, command and weight registers and of the window, both
filter passes and the result register are placed east of the banks, from
x = 615 um to the east edge of the core. Placement is timing and routability
driven, with a target density of 0.60.

Pins
~~~~

Every port is on the north edge, on Metal4, where the top's buses drop in.
The upright banks reach from the core's south edge to its north edge, so a
pin above them could not reach down, and every pin stands over the logic
block. The groups are placed by ``flow/warp_lane/pins.tcl`` over the logic
that they feed.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - x (um)
   * - scan
     - ``scan_in[1:0]``, ``scan_en``, ``scan_out[1:0]``
     - 622 to 639
   * - result
     - ``res_data[11:0]``
     - 650 to 684
   * - weights
     - ``cmd_weight[63:0]``
     - 694 to 804
   * - clock and reset
     - ``clk``, ``rst_n``
     - 816 to 823
   * - command
     - ``cmd_pixel``, ``cmd_offset``, ``cmd_bank_en``, ``cmd_bank_row``, ``cmd_bank_addr``
     - 835 to 907
   * - fill
     - ``fill_valid``, ``fill_bank``, ``fill_addr``, ``fill_data``
     - 916 to 989

Top floorplan
-------------

The strip holds, from west to east:

- the field-store port registers, the tag unit and the fill queue, under the
  west pins
- the two delay FIFO SRAMs (``u_dfifo_lo``, ``u_dfifo_hi``, 702.83 x
  136.97 um) side by side
- the footprint unit and the head register near the middle, at about
  x = 2.1 mm
- the grid SRAMs (``u_grid0``, ``u_grid1``, 596.48 x 118.78 um) with the
  spline evaluator and the sequencer
- the AHB slave and bridge under their pins
- the output FIFO, the result stations and the keyer port at the east end

The SRAMs sit on the strip's north edge in R0, so their pins (Metal2, bottom
edge) face the logic below them. The north-edge pins (AHB, raster timing,
test, clocks) stand where no SRAM lies below them. The four SRAMs take
2.6 mm of the 4.1 mm edge.

With lanes of 998.88 um and channels of 40 um the die is 4,115.5 um wide.
Each lane's west edge lies at x = 1,038.88 i um for lane i. The 40 um
channels between the lanes hold no cells.

Top level as placed
-------------------

We size the top from its synthesized netlist and the lane's LEF. The flow
reads the lane's size from that LEF, so the die follows the lane. Figures
here are from run warp_top-05, which placed the lanes' views from the lane's
placed layout. Once the lane is routed the flow takes its views from the
routed layout instead (run warp_top-07).

.. image:: ../runs/warp_top_placed.png
   :width: 600

The top after detailed placement (run warp_top-07): the strip with its four
SRAMs along the north edge, the four lanes below it, and the pins on the
west, north and east edges.

The width holds four lanes of 998.88 um, three channels of 39.84 um (83
sites, the widest on the site grid under 40 um) and a margin of one site on
each side: 2 x 4.80 + 4 x 998.88 + 3 x 39.84 = 4,124.64 um.

The strip is sized for 52 % of its free rows:

- Synthesis gives 52,709 cells, 10,819 of them flops, and 970,880 um2.
- The scan swap adds 16.33 um2 to each flop, 176,670 um2, so the cells need
  1,147,549 / 0.52 = 2,206,826 um2 of rows.
- The SRAMs with their keep-outs and the row cut above the lanes take
  360,327 um2 of the strip.
- (2,206,826 + 360,327) / 4,115.04 = 623.8 um, so the strip gets 166 rows of
  3.78 um, 627.48 um. The floorplan counts 1,132,305 um2 of cells on
  2,221,778 um2 of rows (51.0 %), after it has removed the synthesis buffers.

The height is then 2 x 3.78 + 793.80 + 627.48 = 1,428.84 um, and the die
4.12 x 1.43 mm (5.89 mm2), 2.89:1.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - warp_top-05
   * - top cells
     - 17,000, 0.43 mm2
     - 52,709, 0.97 mm2 (1.15 mm2 with scan)
   * - top flops
     - about 3,800
     - 10,819
   * - lane
     - 1.02 x 1.31 mm
     - 0.999 x 0.794 mm
   * - strip height
     - 0.35 mm
     - 0.627 mm
   * - die
     - 4.20 x 1.68 mm, 2.5:1
     - 4.12 x 1.43 mm, 2.89:1

Macros
~~~~~~

The floorplan script finds every macro by its cell and places it fixed. The
lanes stand on the core's south edge. The delay FIFO pair ends 150 um west of
the die's middle and the grid pair starts 150 um east of it, each pair 9.6 um
apart, with their tops on the core's top edge and their bottoms on the row
grid. The 300 um gap between the pairs takes the footprint unit, the issue
registers and the core clock's pin. The placer kept the head register under
the delay FIFO (x = 0.8 to 2.0 mm) and put the sequencer with the spline
evaluator (x = 2.5 to 3.2 mm).

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
     - orientation
   * - ``u_lane0`` to ``u_lane3``
     - x = 4.80, 1043.52, 2082.24 and 3120.96, y = 3.78
     - R0
   * - ``u_delay_fifo.u_dfifo_lo``, ``u_dfifo_hi``
     - x = 496.80 and 1209.12, y = 1285.20
     - R0, pins south
   * - ``u_grid_buffer.u_grid0``, ``u_grid1``
     - x = 2212.32 and 2818.08, y = 1304.10
     - R0, pins south

Rows beside and between the lanes are removed, so the channels stay plain
and no cell or repair buffer lands there. Each SRAM's capture registers are
fixed before placement in the second and third rows under it, each under its
read data pin, since the read data leaves the macro 5.15 to 5.43 ns after the
edge and its pins drive at most 64 fF. The read paths then have 1.18 ns to
spare at the slow corner.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - where
   * - west
     - ``fs_fill_*`` (199), then ``fs_req_*`` (44)
     - Metal3
     - the strip's height, 5 to 75 % and 77 to 97 % of it
   * - east
     - ``pix_*`` (50)
     - Metal3
     - 20 to 80 % of the strip's height
   * - north
     - test and scan, ``clk``, ``rst_n``, ``rt_*``, AHB-Lite
     - Metal4
     - only over the three stretches with no SRAM below: west of the delay
       FIFO, the middle gap, east of the grid SRAMs

``scan_en`` and ``test_mode`` take the west stretch, the core clock, reset and
raster timing the middle one, and AHB-Lite the east one. Each scan port goes
to the stretch nearest the chain it serves: a lane's ports towards that
lane's scan pins, the top's ``clk`` chains by the part of the strip they
cover, and the ``hclk`` chain towards the bus slave.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width, pitch (um)
     - extent
     - joins
   * - Metal1
     - 0.44, rails
     - the strip's rows
     - TopMetal1
   * - Metal5
     - 2.0, 20
     - over each SRAM
     - the SRAM's Metal4 pins, TopMetal1
   * - TopMetal1
     - 3.2, 50.16
     - the strip, cut at the lanes
     - Metal1, Metal5, TopMetal2
   * - TopMetal2
     - 6.0, 60.0
     - the whole die, west to east
     - the strip's TopMetal1 and the lanes' TopMetal1 pins

TopMetal2 is the engine's supply pin layer. Over the logic Metal5 is left to
the buses, as in the lane: with Metal5 straps over the whole strip the grid
generator could not join the rails between them (run warp_top-06). Signals
route on Metal2 to TopMetal1. The drop, fed from the chip's bumps, is in
`Bump plan and drop`_.

Scan and trees
~~~~~~~~~~~~~~

- The stitch takes the top's chains from the scan ports that the RTL leaves
  free: all but the last carry ``clk`` chains, the last the ``hclk`` chain.
  In warp_top-05 that is nine chains of 1,189 ``clk`` flops on bits 0 to 8
  and 118 ``hclk`` flops on bit 9. A chain that would pass 1,500 flops stops
  the flow.
- The core reset gets its own tree after the first placement, groups of
  eight by place, five levels, kept from later repair (run warp_top-03).
  ``scan_en`` gets the same kind of tree from the lane's script.
- The constraints are read again after the scan swap, which would otherwise
  drop six of the ten exceptions (run warp_top-04).

Placement settings
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - target density
     - 0.60
     - above the strip's 52 %, so that the placer spreads the cells over it
   * - timing and routability driven
     - on
     - the strip's buses run up to 4 mm
   * - synthesis buffers
     - removed at the floorplan
     - they were sized on wire estimates, and placement builds them again
   * - macro keep-out
     - 9.6 um beside, 7.56 um below
     - room to reach the SRAMs' pins and the lanes' ports
   * - placement regions
     - none
     - a region for the sequencer made timing worse (run warp_top-02)

After detailed placement the rows are 60.2 % full, and setup has 0.29 ns to
spare at the slow corner with ideal clocks, on the tag unit's lookup (run
warp_top-05). With the routed lane's views it misses by 0.46 ns, on the tag
unit's loop from its resolve stage back to the lookup key (run warp_top-07).
The tag unit is the worst in every run, and its margin moves by about 0.5 ns
from one placement to the next.

The outline is the open point: at 52 % and with lanes of 0.79 mm the die is
2.89:1, and 2.5:1 at this width needs a die 1.65 mm tall, so the strip
would be only 37 % full. The lane's shape or the outline has to move.

Top level as routed
-------------------

The top was first routed and signed off on the RTL of commit 49fd983 (runs
warp_top-12 and warp_top-13), and then routed again on the pipelined tag unit
of commit efb5ccb (run warp_top-14), which has only had sign-off's timing and
electrical checks. Figures in this section are from run warp_top-12 unless
they say otherwise. Run warp_top-14 differs from it as follows:

- 55,587 cells and 11,773 flops from synthesis, nine ``clk`` chains of 1,295
  flops, 70,534 cells in 1,378,051 um2 when routed
- setup +0.614 ns and hold +0.055 ns at sign-off, and the tag unit's worst
  path at +1.01 ns
- 53,384 cells against the size bar of 51,000, which the RTL of warp_top-12
  met with 50,058

.. image:: ../runs/warp_top_routed.png
   :width: 600

The routed top (run warp_top-14): the strip's routing along the north edge,
with the four SRAMs on its north edge and the pins on the west, north and
east edges, and the four lanes below it as their abstracts, whose TopMetal1
supply straps run north-south.

Lane views
~~~~~~~~~~

The top times the lanes by views that its own flow writes from the lane's
routed database and the lane flow's own extraction, one corner at a time.
The lane's hand-off views are not used: their slow SPEF, extracted with the
kit's maximum rules, puts the lane's worst internal path at 16.1 ns, against
7.4 ns by sign-off's extraction of the same layout, and gives the lane a
minimum period of 15.32 ns (run warp_top-10). The GDS is the lane flow's
own, on which the lane's sign-off ran its DRC and LVS.

.. list-table::
   :header-rows: 1

   * - lane view
     - minimum period (ns)
     - insertion delay, slow (ns)
     - insertion delay, fast (ns)
   * - the top's own, from the lane flow's extraction
     - 6.52
     - 0.88 to 1.15
     - 0.38 to 0.50
   * - hand-off, from the kit's maximum and minimum rules
     - 15.32
     - 1.32 to 1.72
     - 0.50 to 0.66
   * - the lane's sign-off, mean arrival at its registers (run warp_lane-09)
     - 6.91
     - 1.33
     - 0.54

Our own views are closer to sign-off's, but they read the lane's tree
0.2 to 0.45 ns shorter at the slow corner, so the lanes' registers are
clocked a little later than the top's tree allows for. Only flat timing
across both levels shows what that costs.

Clock tree
~~~~~~~~~~

One ``clk`` tree drives the strip's registers, the four lane clock pins and
the four SRAMs. The tree builder reads each lane's insertion delay from its
view and brings the lane's clock pin that much earlier. The SRAMs hang on
the register tree: their clock pins arrive with the strip's registers, and no
separate tree is built for them. ``hclk`` has its own tree.

- Leaf clusters take eight sinks at most (the kit's fanout limit), and the
  skew bound is 0.25 ns, as in the lane.
- The constraints are read again once the tree is built, since the port
  budgets count from the mean arrival at the registers. Setup and hold are
  then repaired at both corners.
- The tree builder left one net behind a clock gate with no buffer. The
  clock tree hook gives every register clock net that is still driven
  straight from a gate or a port one buffer of its own.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - latency (ps)
     - skew of the tree (ps)
   * - ``clk``
     - 10,711 (strip registers, lane clock pins, SRAMs, clock gates)
     - 2,402
     - 5 to 16
     - 566 to 1,956
     - 260
   * - ``hclk``
     - 118
     - 20
     - 3
     - 360 to 376
     - 16

The latency of ``clk`` runs up to 1.96 ns because it counts the lanes' own
registers behind their pins. With the routed wires the arrivals are as
follows (the flow's extraction):

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow (ns)
     - fast (ns)
   * - strip registers, mean
     - 1.853
     - 0.802
   * - lane clock pins
     - 0.557 to 0.739
     - 0.228 to 0.331
   * - lane registers, pin plus the view's insertion delay
     - 1.44 to 1.89
     - 0.61 to 0.83
   * - SRAM clock pins
     - 1.720 to 1.793
     - 0.736 to 0.775

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

An SRAM's read data leaves 5.15 to 5.43 ns after its clock, and its enables
need 0.3 to 1.0 ns of setup. The SRAMs' clock pins arrive 0.06 to 0.13 ns
before the strip's mean, which helps the read path and costs the enables as
much. The flow reports both for every SRAM after the tree's repair
(``4_sram_paths.txt``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - read to capture (ns)
     - into enables (ns)
     - into address and data (ns)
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

The read path binds, by about 1.2 ns, and the enables keep 2.0 ns or more,
so no SRAM needs a branch of its own.

Antennas at the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's abstract has no antenna values, so the router can't see what a
net gathers across the lane's edge. Before global routing a diode
(``sg13g2_antennanp``) is placed in the strip just above every lane input
pin and beside every gate that a lane output drives: 700 and 56 diodes. The
flow's own repair then adds diodes and jumpers where its check finds a
fault, after global and after detailed routing.

Routing
~~~~~~~

Signals route on Metal2 to TopMetal1, and TopMetal2 carries only chip power.
Global routing keeps back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4,
Metal5 and TopMetal1, as in the lane.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - clock tree, after repair
     - +0.84 (placement estimate)
     - +0.15, both corners
     -
   * - global route
     - +1.13
     - +0.15
     - 211 tracks on 197 gcell edges over the adjusted capacity, none short of tracks
   * - detailed route
     - +0.97
     -
     - 0 violations, 0 antenna violations
   * - sign-off parasitics, both modes
     - +0.517
     - +0.065
     -

The routed top holds 67,349 cells in 1,293,404 um2, fill aside, of them 776
diodes and 3,817 hold buffers. Signal wires run 4.84 m, two thirds of it on
Metal3 and Metal5.

Bump plan and drop
~~~~~~~~~~~~~~~~~~

The engine takes chip power on its TopMetal2 straps. The chip's bumps over
the engine stand on a square grid of 200 um centred on the die, VDD and VSS
in a checkerboard: 20 columns by 7 rows, 70 VDD bumps and 70 VSS bumps. Each
lands on the nearest TopMetal2 strap of its own net, at most 30 um from the
bump's centre, since the straps of the two nets alternate every 30 um.
``flow/warp_top/bump_plan.tcl`` writes these feed points into the sign-off
configuration from the routed DEF.

Fed at those points, sign-off measures a static drop of 0.97 mV on VDD and
0.97 mV on VSS, 0.08 % of 1.2 V each, against the top's share of 1.5 %
(run warp_top-13). The power behind it is 55.0 mW at typical, and the
lanes' part of it is an estimate from their timing view, since the lane's
own sign-off run had no power figure.

Top layout flow
~~~~~~~~~~~~~~~

The top's flow runs with ``make -f tools/flow_top.mk`` (targets
``top-place``, ``top-cts``, ``top-grt``, ``top-route``, ``top-final``,
``top-routed-picture`` and ``top-quick``). Like the lane's, every stage
leaves its database and a DEF and is redone only when the content of its
scripts or of its part of ``flow/warp_top/config.mk`` changes, and then
every stage after it too.

.. list-table::
   :header-rows: 1

   * - stage
     - settings
     - reason
   * - floorplan
     - rows split around every macro after the row cutter
     - the cutter left rows whole under the delay FIFO SRAMs, and their rails shorted the SRAMs (run warp_top-09)
   * - clock tree
     - clusters of 8, skew bound 0.25 ns, the constraints read again with the tree built
     - the kit's fanout limit, and port budgets that count from the mean arrival
   * - clock tree
     - hold aimed 0.15 ns and setup 0.2 ns past every check, at both corners
     - with 0.1 ns of hold margin an SRAM address missed hold by 13 ps at sign-off, and sign-off read the tag unit's lookup 0.44 ns slower than the flow (run warp_top-11)
   * - global route
     - diodes at the lane pins, then the layer adjustments above
     - the lane's abstract carries no antenna values
   * - detailed route
     - Metal2 to TopMetal1, the flow's antenna repair after it
     - the specification's layers for the top
   * - fill
     - ``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells
     - the kit's decap cells break rule M1.b beside some cells
   * - final
     - the GDS merged with the lane's and the SRAMs' own, no metal fill
     - sign-off runs no density rules here

What is still open at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off of the top (run warp_top-13) ran on the RTL of commit
  49fd983. The layout of the pipelined tag unit (run warp_top-14) has had
  only the timing and electrical checks, and its RTL takes the top over the
  size bar.
- The lane's hand-off views are not fit to time the top (run warp_top-10):
  their slow SPEF comes from the kit's maximum rules for the extractor, which
  give 2.8 times the wire capacitance of the nominal rules. Sign-off takes
  the kit's nominal rules and scales capacitance by 1.12 at slow and 0.88 at
  fast. The top's own views use the nominal rules at every corner, so they
  read the lane's tree 0.2 to 0.45 ns shorter at slow than the lane's
  sign-off does.
- Sign-off reads the top's worst setup path about 0.45 ns slower than the
  flow's own final report (runs warp_top-11 and warp_top-12). Repair aims
  0.2 ns past every setup check for that reason; the rest of the gap is
  not explained.

Bus plan
--------

Every bus that crosses a partition runs east-west in the strip on Metal5 over
its whole height and on Metal3 in its logic, and drops into the lane on
Metal4. The lane pins of a bus sit above the register that takes it. The
top's timing repair places the repeaters, and we count a repeated Metal5 wire
at 0.4 ns/mm at the slow corner.

No lane has a feedthrough pin. Every bus reaches its lane from the strip
above, and a feedthrough would stand in all four copies of the lane, three of
them unused.

.. list-table::
   :header-rows: 1

   * - bus
     - bits a lane
     - path
     - stations
     - longest wire to the lane pins
   * - fill slice, bank and address
     - 59
     - west port register, fill station, lane fill register, bank
     - one for each lane, at most 1.8 mm from its lane's pins
     - 1.8 mm
   * - command (bank enables, rows, addresses, offset, pixel flag)
     - 49
     - head register, lane command register, bank
     - none
     - 2.2 mm (lane 3)
   * - weights
     - 64
     - footprint unit, lane weight register
     - none
     - 2.2 mm (lane 0)
   * - result
     - 12
     - lane result register, result station, output FIFO
     - one for each lane, above it in the strip
     - 0.45 mm
   * - lane reset
     - 1
     - lane reset register and its test bypass, every lane flop
     - none
     - 2.2 mm
   * - scan
     - 2 in, 2 out
     - engine scan ports on the north edge, lane chains
     - none
     - 0.45 mm

The fill path to lane 3 is the longest: 4.1 mm from the west port register
to fill pins at x = 3.92 to 4.10 mm. Its station stands 1.8 mm from the pins,
a little east of the midpoint, which leaves 2.3 mm (1.7 ns with clock to
output and setup) on the top's side.

Budgets
~~~~~~~

A lane's input delay is the time from the clock edge to the signal's arrival
at the lane pin: clock to output of the top's register, the wire, and an
allowance for the skew between the two levels. An output delay is the wire
from the pin to the top's register and its setup, with the same allowance.
Both count from the mean clock arrival at the lane's registers
(``at_mean_arrival`` in the constraints).

.. list-table::
   :header-rows: 1

   * - term
     - value (ns)
   * - clock to output of ``sg13g2_sdfrbp_1`` at the slow corner, 24 fF load, with the derate
     - 0.40 (0.38 without)
   * - setup of ``sg13g2_sdfrbp_1``, with the derate
     - 0.35 (0.33 without)
   * - repeated Metal5 wire
     - 0.4 a mm
   * - skew between the top's register and the lane's
     - 0.30
   * - the test bypass mux on the lane reset
     - 0.20

.. list-table::
   :header-rows: 1

   * - lane ports
     - derivation (ns)
     - lane budget (ns)
     - left inside the lane (ns)
   * - ``fill_*`` in
     - 0.40 + 1.8 x 0.4 + 0.30 = 1.42
     - 1.5
     - 5.55
   * - ``cmd_*`` in
     - 0.40 + 2.2 x 0.4 + 0.30 = 1.58
     - 1.6
     - 5.45
   * - ``rst_n`` in
     - 0.40 + 0.20 + 2.2 x 0.4 + 0.30 = 1.78
     - 1.8
     - 5.25
   * - ``res_data`` out
     - 0.45 x 0.4 + 0.35 + 0.30 = 0.83
     - 0.9
     - 6.15
   * - ``scan_in`` in
     - 3.6 (engine port) + 0.45 x 0.4 + 0.30 = 4.08
     - 4.1
     - 2.95
   * - ``scan_out`` out
     - 2.9 (engine port) + 0.45 x 0.4 + 0.30 = 3.38
     - 3.4
     - 3.65

The last column is the period less the setup uncertainty (0.22 ns) and the
budget. The lane registers every input straight at its pin and drives
``res_data`` from its result register, so its share is mostly wire. Minimum
delays are 0 throughout. In shift mode every lane port has 8 ns. The top is
held to the same numbers from its side: each lane input must arrive by the
budget, and ``res_data`` leaves the top 0.9 ns for the way to its station.

The engine's own port budgets are the specification's and are not repeated
here.

Clock structure
---------------

- The lane has one clock pin near the middle of its north edge. Fifteen clock
  gates (``sg13g2_slgcp_1`` behind ``clock_gate``) gate the four capture
  registers, the weights, the window's tap stage and rows, and the stages of
  both filter passes. Their test enable is ``scan_en``.
- The kit's fanout limit of 8 binds the clock tree as well as the data, so
  the lane's leaf clusters take eight sinks at most.
- The lane's tree is built with a skew bound of 0.25 ns. Sign-off holds every
  port register within 0.5 ns of the mean arrival (3 % of the period, or
  0.5 ns with macros), and half of that is left for routing and the fast
  corner. The tree step built 244 buffers, with an insertion delay of 1.11 to
  1.38 ns, a skew of 0.27 ns and a largest slew at a register of 102 ps at
  the slow corner (run warp_lane-08).
- At the top, one ``clk`` tree drives the strip's registers, the four lane
  clock pins and the top's SRAMs, and is balanced against each lane's
  insertion delay from the lane's timing view. ``hclk`` has its own tree.
- Port budgets count from the mean clock arrival at each level's registers,
  so the top's tree has to bring its edge to the lane pins as early as the
  lane's tree delay.

Crossings between ``clk`` and ``hclk`` are the bridge and its synchronizers.
Each path into a synchronizer's first stage, and each path from the bridge's
held address, data and answer, is bounded to 7.0 ns without clock latency and
has no hold check. The constraints find the first stages by query (the
``meta`` register of every ``sync_bit``, by the clock that samples it). The
asynchronous ``rst_n`` of the engine is bounded the same way.

Power grid
----------

The upright banks cut the lane's rows into three parts (channel A, channel B
and the logic block), and they leave no rows of their own, so the lane's grid
is joined across the banks on Metal5.

.. list-table::
   :header-rows: 1

   * - layer
     - width, pitch (um)
     - extent
     - joins
   * - Metal1
     - 0.44, rails
     - the rows
     - TopMetal1
   * - Metal5 links
     - 1.2, about 40 for each net
     - the core's width, each on a rail of its own net
     - TopMetal1
   * - TopMetal1
     - 3.2, 50.16 (offset 24.88)
     - the full height of the lane
     - Metal1, Metal5, the banks' Metal4 pins

- TopMetal1 straps are the lane's supply pins, where the top's TopMetal2
  straps land. Their offset puts a VDD and a VSS strap in each channel
  (x = 130.0 and 155.1 um, 456.0 and 481.1 um), since each part of the rows
  reaches only the straps that cross it. A pitch of 25.08 um would have done
  that without the offset, but its stacks of vias took a fifth of the Metal2
  and Metal4 tracks and detailed routing left 284 violations (run
  warp_lane-08).
- A bank's supply pins run along its length on Metal4. Upright they lie
  east-west under four TopMetal1 straps, joined at each crossing by a stack of
  vias. ``VDD!`` and ``VDDARRAY!`` both join VDD.
- The Metal5 links join every TopMetal1 strap of their net, also the straps
  over the banks, which would otherwise reach only their bank. Each lies on a
  rail of its own net, where only that net's vias stand, and is 1.2 um wide,
  under the 1.4 um at which the kit wants two cuts in a via. A link that would
  pass a via of the banks' grid is left out. Twelve links are drawn
  (``flow/warp_lane/supply_links.tcl``), after the grid generator, which
  takes Metal5 straps along the rails for a layer that the rails need and
  stops (runs warp_lane-02 and warp_lane-08).

The static drop is limited to 3 % of the supply a rail, split as 1.5 % in
the lane and 1.5 % at the top, since their drops add. The flow's own
estimate on the routed lane, fed at every TopMetal1 strap, is 8.5 mV on VDD
and 10.8 mV on VSS (0.7 % and 0.9 % of 1.2 V, run warp_lane-08). Sign-off,
with the engine's workload and ideal supplies on every TopMetal1 strap,
measures 0.060 % on VDD and 0.062 % on VSS (run warp_lane-09).

Scan
----

- After the floorplan every flop becomes ``sg13g2_sdfrbp_1`` under its own
  name, with its scan enable on ``scan_en``.
- After a quick first placement the lane's 1,393 flops are cut into two
  chains at the median x, 697 and 696 flops. Each chain runs down and up
  columns 40 um wide, from the north-west of its half, starts at its
  ``scan_in`` port, and ends in a buffer that drives its ``scan_out`` port.
- No chain ends on a synchronizer's first stage. Each has one clock.
- ``scan_en`` and ``rst_n`` each get a tree of fanout 8 from the same
  placement (four levels, ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` above,
  the root just inside the pin), which later repair leaves alone (run
  warp_lane-04).
- The top has at least three ``clk`` chains and one ``hclk`` chain, and takes
  the lanes' eight chains to its ``scan_in`` and ``scan_out`` bits 5 to 12.

Lane layout flow
----------------

The lane's flow runs from synthesis to GDS with ``make -f tools/flow.mk``
(targets ``lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route``,
``lane-final`` and ``lane-views``). Every stage leaves its database and a
DEF. A stage is redone only when the content of its scripts or of its part
of ``flow/warp_lane/config.mk`` changes, and then every stage after it too.

.. list-table::
   :header-rows: 1

   * - stage
     - settings
     - reason
   * - clock tree
     - clusters of 8, skew bound 0.25 ns
     - the kit's fanout limit, and sign-off's port skew (see `Clock structure`_)
   * - clock tree
     - the flow's own repair left out; the constraints read again with the tree built, then setup and hold repaired at both corners and the cells legalised
     - port budgets count from the mean clock arrival, which exists only once the tree is built
   * - clock tree
     - hold aimed 0.1 ns past every check, at both corners
     - the banks' write data and mask need 1.05 ns of hold at slow and 0.41 ns at fast, and the kit's SRAMs have needed that margin once extracted
   * - global route
     - 0.65 of Metal2 held back, 0.5 of Metal3, 0.15 of Metal4 and Metal5
     - Metal2 carries every cell pin and Metal3 the short hops; the long wires get Metal4 and Metal5
   * - global route
     - antenna repair with diodes
     - nets across the banks run long on Metal5
   * - detailed route
     - Metal2 to Metal5, the flow's antenna repair after it
     - the specification's layers for a lane
   * - fill
     - ``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells
     - the kit's decap cells break rule M1.b beside some cells

.. list-table::
   :header-rows: 1

   * - stage (run warp_lane-08)
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - clock tree, after repair
     - +0.75 (placement estimate)
     - +0.10, both corners
     -
   * - global route
     - +0.70
     -
     - 2 tracks on 2 gcell edges
   * - detailed route
     -
     -
     - 0 violations, 0 antenna violations
   * - sign-off parasitics, both modes
     - +0.36
     - +0.05
     -

Hand-off views
~~~~~~~~~~~~~~

``make -f tools/flow.mk lane-views`` writes into ``build/flow_lane/views/``
the GDS, the abstract LEF, the netlist, the SDC, and Liberty and SPEF at
slow, typical and fast. Each Liberty view is written in a session of its
own, from the corner's own SPEF and from constraints without the
``set_driving_cell`` lines: with several corners loaded the fast view takes
the slow clock to output, and the driving cell would be counted into every
arc. The SPEF files come from the kit's maximum, nominal and minimum
extraction rules. The clock to output of ``res_data[0]`` reads 0.82 ns at
fast, 1.31 ns at typical and 2.15 ns at slow in these views.

Open points
-----------

- With the lane at 0.79 mm the engine's outline misses 2.5:1 (see the top
  floorplan). Keeping 52 % in the lane, the outline can only be met by a
  taller strip or by lanes of another shape. The upright banks would allow a
  narrower, taller lane. The outline is fixed from both levels' measured
  areas at RTL freeze.
- The lane's pins moved east, over the logic block, when the banks were
  stood upright (run warp_lane-07). The bus plan's drops into each lane
  follow the new pin table above.
- Repair warns that neighbours' switching could upset six nets of the
  lane's reset tree and push eight bank input pins over their slew limit.
  Sign-off does not judge crosstalk, and nothing here measures it.
