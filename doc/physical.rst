Physical design of the warp engine
==================================

The engine is laid out as one top level (``warp_top``) and four copies of one
hardened lane (``warp_lane``). The top's own logic and its four SRAMs fill a
strip along the north edge of the die, about 0.69 mm tall and the full width.
The lanes stand below it side by side, ``u_lane0`` to ``u_lane3`` from west to
east, 40 um apart. Every bus runs east-west inside the strip and drops into
its lane from the north, so no bus crosses a lane and the lanes carry no
feedthroughs.

Figures below name the run that made them (see ``runs/``). All timing is at
the slow corner (1.08 V, 125 C) with 5 % derates unless it says otherwise.
Both levels are routed (runs warp_lane-13 and warp_top-21).

.. image:: ../runs/warp_lane_routed.png
   :width: 480

The routed lane (run warp_lane-13): the four banks standing upright from the
west edge, the two channels between them, the band of rows above the banks,
the logic east of the banks, and the pins on the north edge over the two
middle banks and over the logic. TopMetal1 straps run north-south. Metal5
wires cross the banks east-west.

Lane floorplan
--------------

Size
~~~~

We size the lane from its first synthesis (run warp_lane-01), not from the
plan's estimate of 16,000 cells, and shape it so that four lanes under the
top's strip give the engine the specification's outline.

- The netlist holds 12,530 cells, 1,393 of them flops. After the flow's tie
  repair the standard cells take 185,922 um2.
- The scan swap replaces each ``sg13g2_dfrbp_1`` (52.62 um2) with
  ``sg13g2_sdfrbp_1`` (68.95 um2), 16.33 um2 more a flop, so the cells that
  placement starts from take 208,669 um2.
- Utilization is the standard-cell area over the core area less the area of
  the four banks. At 52 % the free area is 401,290 um2, and with the banks'
  372,722 um2 the core is 774,010 um2.

The core's area is thus fixed, and its shape follows from the engine's
outline. The top is four lanes wide, with three channels of 39.84 um and a
site of margin at each side, and as tall as a lane plus the top's strip and
a row of margin at the bottom and top. The strip needs 2,704,894 um2 of rows
for the top's cells at 52 % with its SRAMs and their keep-outs (run
warp_top-18), over the top's core width. For a lane of width w and height h:

- top width W = 2 x 4.80 + 4 w + 3 x 39.84
- strip height s = 2,704,894 / (W - 9.60), rounded up to whole rows
- top height H = 2 x 3.78 + h + s

The first lane (998.88 x 793.80 um) made the engine 2.89:1 at the strip of
that time. Since the top is four lanes wide and one lane tall, a narrower
and taller lane of the same area brings the ratio down. On the site and row
grid, a core of 1,933 sites (927.84 um) by 221 rows (835.38 um) leaves
402,377 um2 free, so the starting utilization is 51.9 %. The lane is then
937.44 x 842.94 um, and:

- W = 9.60 + 4 x 937.44 + 119.52 = 3,878.88 um
- s = 2,704,894 / 3,869.28 = 699.1 um, so 185 rows (699.30 um), and the
  strip starts at 52.0 %
- H = 7.56 + 842.94 + 699.30 = 1,549.80 um, and W / H = 2.503

One row more or less in the strip moves the ratio by 0.006, and the strip
grows with the top's netlist. A core of 220 rows by 1,931 sites would give
52.4 % and 2.500:1 with a strip of 186 rows, at 51.7 %. Run warp_lane-11
shaped the lane for the strip of run warp_top-05 (2,567,153 um2), which the
top has since outgrown.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 937.44 x 842.94 um
   * - core
     - 927.84 x 835.38 um, inset 4.80 um at the sides and 3.78 um at the bottom and top
   * - banks
     - 4 x 118.78 x 784.48 um, 372,722 um2
   * - band above the banks
     - 12 rows, 45.36 um, the full width of the core
   * - standard cells at the start
     - 208,669 um2 in 13,158 cells, 51.9 % of the free area
   * - standard cells when routed (run warp_lane-13)
     - 232,475 um2 in 15,321 cells, fill, banks and antenna diodes aside

The plan's lane of about 1.02 x 1.31 mm assumed 20 um2 a cell. The lane
synthesizes to 14.5 um2 a cell, and so it is 0.84 mm tall, not 1.31 mm.

Banks
~~~~~

The banks (``u_bank0`` to ``u_bank3``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``)
stand upright side by side from the west edge of the core, on its south
edge. A bank's pins lie along one long edge (its bottom edge in R0), so we
pair them across common channels.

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
  inputs, part of the command registers, and about a quarter of the window's
  cells, mostly the A and B words with their select logic (run warp_lane-13).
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

Upright, the banks leave the logic a block of its own east of them, with all
four routing layers (Metal2 to Metal5) free. The channels reach that block
over the banks on Metal5, which has 1,870 tracks along the banks' length.
Global routing of the first upright lane ended with 2 tracks of overflow
(run warp_lane-08).

Band above the banks
~~~~~~~~~~~~~~~~~~~~

The core is 47.1 um taller than a bank and its keep-out, so 12 rows
(45.4 um) run the full width of the core above the banks. They join the
tops of both channels and the logic block, and the placer uses them for the
registers that serve both channels. In run warp_lane-13 the band holds 42 of
the 48 fill registers and 44 of the vertical filter's 81 registers, among
16,700 um2 of cells. Most of the command address registers stand in
channel A.

Logic block
~~~~~~~~~~~

The weight registers, most of the window, both filter passes and the result
register are placed east of the banks, from x = 615 um to the east edge of
the core (933 um), over the core's full height. Placement is timing and
routability driven, with a target density of 0.60, a little above the 56.0 %
of the rows that the cells take at the start.

Pins
~~~~

Every port is on the north edge, on Metal4, where the top's buses drop in.
The groups are placed by ``flow/warp_lane/pins.tcl`` over the logic that
they feed. The bank command and the fill slice stand over the band above the
two middle banks, between the channels, since their registers drive the
banks in both channels. With those pins over the logic block, the placer
still put the registers in the band, and about 110 port nets ran up to
600 um west along the north edge, where global routing found 114 tracks of
overflow (run warp_lane-11). The other groups stand over the logic
block. Every pin has rows straight below it, which the layout check tests.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - x (um)
   * - command
     - ``cmd_bank_en``, ``cmd_bank_row``, ``cmd_bank_addr``
     - 190 to 292
   * - fill
     - ``fill_valid``, ``fill_bank``, ``fill_addr``, ``fill_data``
     - 303 to 425
   * - scan
     - ``scan_in[1:0]``, ``scan_en``, ``scan_out[1:0]``
     - 621 to 636
   * - result
     - ``res_data[11:0]``
     - 646 to 686
   * - weights
     - ``cmd_weight[63:0]``
     - 697 to 850
   * - clock and reset
     - ``clk``, ``rst_n``
     - 864 to 872
   * - pixel flag and offset
     - ``cmd_pixel``, ``cmd_offset``
     - 887 to 900

Top floorplan
-------------

The strip holds, from west to east:

- the field-store port registers, the fill queue and the tag unit, under the
  west pins and the delay FIFO
- the two delay FIFO SRAMs (``u_dfifo_lo``, ``u_dfifo_hi``, 702.83 x
  136.97 um) side by side
- the footprint unit near the middle, at about x = 2.1 mm
- the grid SRAMs (``u_grid0``, ``u_grid1``, 596.48 x 118.78 um) with the
  spline evaluator and the sequencer
- the AHB slave and bridge under their pins
- the output FIFO, the result stations and the keyer port at the east end

The SRAMs sit on the strip's north edge in R0, so their pins (Metal2, bottom
edge) face the logic below them. The north-edge pins (AHB, raster timing,
test, clocks) stand where no SRAM lies below them. The four SRAMs take
2.6 mm of the 3.9 mm edge.

With lanes of 937.44 um and channels of 39.84 um the core is 3,869.28 um
wide. Each lane's west edge lies at x = 4.80 + 977.28 i um for lane i. The
channels between the lanes hold no cells.

Top level as placed
-------------------

We size the top from its synthesized netlist and the lane's LEF. The flow
reads the lane's size from that LEF and the strip's rows from
``flow/warp_top/strip_rows.tcl``, which reads the netlist and the LEFs, so
the die follows both levels. The floorplan prints the die's size and aspect,
and the layout check fails a die more than 1 % off 2.5:1 or a strip whose
starting utilization is more than 2 points off 52 %. Figures here are from
run warp_top-19, on the views of the routed lane of 937.44 x 842.94 um.

.. image:: ../runs/warp_top_placed.png
   :width: 600

The top after detailed placement (run warp_top-19): the strip with its four
SRAMs along the north edge, the four lanes below it, and the pins on the
west, north and east edges.

The width holds four lanes, three channels of 39.84 um (83 sites, the widest
on the site grid under 40 um) and a margin of one site on each side:
2 x 4.80 + 4 x 937.44 + 3 x 39.84 = 3,878.88 um.

The strip is sized for 52 % of its free rows:

- Synthesis gives 54,267 standard cells, 11,773 of them flops. Without its
  2,322 buffers, which the floorplan removes, they take 1,014,772 um2.
- The scan swap adds 16.33 um2 to each flop (192,248 um2), and the floorplan
  gives each of the 810 loads of a tie cell a tie of its own (5,879 um2).
  The cells then take 1,212,899 um2, so they need 2,332,498 um2 of rows at
  52 %.
- The SRAMs with their keep-outs (4.8 um at the sides, one row below) and
  the row above the lanes, which is the lanes' keep-out, take 370,155 um2 of
  the strip.
- (2,332,498 + 370,155) / 3,869.28 = 698.5 um, so the strip gets 185 rows of
  3.78 um, 699.30 um. The floorplan counts 1,212,899 um2 of cells on
  2,335,615 um2 of rows, 51.9 %.

The height is then 2 x 3.78 + 842.94 + 699.30 = 1,549.80 um, and the die
3.88 x 1.55 mm (6.01 mm2), 2.503:1.

The outline also decides where the engine fits in its row of the chip. Where
the rows at 52 % would put the die more than 1 % off 2.5:1, the script gives
the strip the nearest row count within 1 %, as long as the utilization then
stays within 2 points of 52 %. With the lane of 926.88 x 854.28 um that
happened: 52 % needed 187 rows and a die of 2.45:1, so the strip took 182
rows at 53.7 % and the die was 2.476:1 (run warp_top-18). The lane was
then widened to its present shape, where 52 % and 2.5:1 meet.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - warp_top-19
   * - top cells
     - 17,000, 0.43 mm2
     - 54,267, 1.01 mm2 (1.21 mm2 with scan)
   * - top flops
     - about 3,800
     - 11,773
   * - lane
     - 1.02 x 1.31 mm
     - 0.937 x 0.843 mm
   * - strip height
     - 0.35 mm
     - 0.699 mm
   * - starting utilization of the strip
     - 52 %
     - 51.9 %
   * - die
     - 4.20 x 1.68 mm, 2.5:1
     - 3.88 x 1.55 mm, 2.503:1

Macros
~~~~~~

The floorplan script finds every macro by its cell and places it fixed. The
lanes stand on the core's south edge. The delay FIFO pair ends 150 um west of
the die's middle and the grid pair starts 150 um east of it, each pair 9.6 um
apart, with their tops on the core's top edge and their bottoms on the row
grid. The 300 um gap between the pairs takes the footprint unit and the core
clock's pin. The placer spread the tag unit under the delay FIFO (x = 0.4 to
2.0 mm) and put the sequencer with the spline evaluator (x = 2.3 to 3.4 mm).

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
     - orientation
   * - ``u_lane0`` to ``u_lane3``
     - x = 4.80, 982.08, 1959.36 and 2936.64, y = 3.78
     - R0
   * - ``u_delay_fifo.u_dfifo_lo``, ``u_dfifo_hi``
     - x = 373.92 and 1086.24, y = 1406.16
     - R0, pins south
   * - ``u_grid_buffer.u_grid0``, ``u_grid1``
     - x = 2089.44 and 2695.20, y = 1425.06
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
  In warp_top-19 that is nine chains of 1,295 ``clk`` flops on bits 0 to 8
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
     - the strip's buses run up to 3.9 mm
   * - synthesis buffers
     - removed at the floorplan
     - they were sized on wire estimates, and placement builds them again
   * - macro keep-out
     - 9.6 um beside, 7.56 um below
     - room to reach the SRAMs' pins and the lanes' ports
   * - placement regions
     - none
     - a region for the sequencer made timing worse (run warp_top-02)

After detailed placement the rows are 55.5 % full, and setup has 0.95 ns to
spare at the slow corner with ideal clocks, in the spline evaluator's
multiply-accumulate operand (run warp_top-19). Before the tag unit was
pipelined it was the worst in every run, and its margin moved by about
0.5 ns from one placement to the next (runs warp_top-05 and warp_top-07).

Top level as routed
-------------------

The top is routed on the outline of 3.88 x 1.55 mm, with the lane of
937.44 x 842.94 um and the pipelined tag unit synthesized at high effort for
area (run warp_top-19). Figures in this section are from that run unless
they say otherwise. Earlier layouts on the lane of 998.88 x 793.80 um were
routed and signed off in runs warp_top-12 to warp_top-15, and one on the
lane of 926.88 x 854.28 um in run warp_top-18.

- 54,267 cells and 11,773 flops from synthesis, 51,943 of them logic cells
  by sign-off's count, nine ``clk`` chains of 1,295 flops
- 69,538 cells in 1,379,960 um2 when routed, fill aside
- setup +0.653 ns and hold +0.088 ns at sign-off's quick checks

.. image:: ../runs/warp_top_routed.png
   :width: 600

The routed top (run warp_top-19): the strip's routing along the north edge,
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

The table compares the views of the earlier lane of 998.88 x 793.80 um
(runs warp_top-10 and warp_top-11). For the lane of run warp_top-19,
sign-off's minimum period check on the top's own slow view leaves 0.51 ns
of the period.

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
     - 11,665 (strip registers, lane clock pins, SRAMs, clock gates)
     - 2,506
     - up to 16
     - 571 to 1,993
     - 197 among the strip's registers
   * - ``hclk``
     - 118
     - 19
     - 3
     - 351 to 355
     - 4

The latency of ``clk`` starts at 0.57 ns at the lane clock pins, which the
tree brings early by the lanes' insertion delay. With the routed wires the
arrivals are as follows (the flow's extraction, run warp_top-19):

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow (ns)
     - fast (ns)
   * - strip registers
     - 1.796 to 1.993, mean 1.888
     - 0.724 to 0.797, mean 0.757
   * - lane clock pins
     - 0.571 to 0.759
     - 0.242 to 0.325
   * - SRAM clock pins
     - 1.629 to 1.729
     - 0.656 to 0.698

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

An SRAM's read data leaves 5.15 to 5.43 ns after its clock, and its enables
need 0.3 to 1.0 ns of setup. The SRAMs' clock pins arrive 0.16 to 0.26 ns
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
     - +1.124
     - +2.757
     - +5.250
     - +0.349
     - +0.150
   * - ``u_delay_fifo.u_dfifo_lo``
     - +1.251
     - +2.798
     - +5.924
     - +0.329
     - +0.151
   * - ``u_grid_buffer.u_grid0``
     - +1.305
     - +4.137
     - +3.149
     - +0.466
     - +0.151
   * - ``u_grid_buffer.u_grid1``
     - +1.199
     - +5.337
     - +4.757
     - +0.335
     - +0.150

The read path binds, by about 1.1 ns, and the enables keep 2.7 ns or more,
so no SRAM needs a branch of its own.

Antennas at the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's abstract has no antenna values, so the router can't see what a
net gathers across the lane's edge. Before global routing a diode
(``sg13g2_antennanp``) is placed in the strip just above every lane input
pin and beside every gate that a lane output drives: 700 and 56 diodes. The
flow's own repair then adds diodes and jumpers where its check finds a
fault, after global and after detailed routing (6 diodes in run
warp_top-19).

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
     - +1.02 (placement estimate)
     - +0.15, both corners
     -
   * - global route
     - +1.08
     - +0.15
     - 129 tracks on 120 gcell edges over the adjusted capacity, none short of tracks
   * - detailed route
     - +1.08
     -
     - 0 violations, 0 antenna violations
   * - sign-off parasitics, both modes
     - +0.653
     - +0.088
     -

The routed top holds 69,538 cells in 1,379,960 um2, fill aside, of them 762
diodes and 4,645 hold buffers (3,994 after the tree, 651 at global routing).
The router counts 4.78 m of signal wire. The global router's fullest gcells
lie in the strip's lowest 200 um between x = 1.2 and 2.0 mm, where the
command bus drops from the delay FIFO into lanes 1 and 2, at 98 % of what
detailed routing can fill.

Bump plan and drop
~~~~~~~~~~~~~~~~~~

The engine takes chip power on its TopMetal2 straps. The chip's bumps over
the engine stand on a square grid of 200 um centred on the die, VDD and VSS
in a checkerboard: 19 columns by 7 rows over the die of run warp_top-19, 67
VDD bumps and 66 VSS bumps. Each
lands on the nearest TopMetal2 strap of its own net, at most 30 um from the
bump's centre, since the straps of the two nets alternate every 30 um.
``flow/warp_top/bump_plan.tcl`` writes these feed points into the sign-off
configuration from the routed DEF.

Fed at those points, sign-off measures a static drop of 0.98 mV on VDD and
1.10 mV on VSS, 0.082 % and 0.092 % of 1.2 V, against the top's share of
1.5 % (run warp_top-20). The power behind it is 124.2 mW at typical on the
workload run, 64.3 mW of it in the SRAMs and lanes.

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
   * - lane views
     - written again whenever the content of the lane's database, constraints or parasitics changes, or the stage that they are taken from
     - views from the placed lane, written later, would otherwise stand in for the routed lane's
   * - floorplan
     - the strip's rows from the synthesized netlist and the LEFs, at every reading of the configuration
     - the outline and the starting utilization follow both levels (run warp_top-17)
   * - floorplan
     - rows split around every macro after the row cutter
     - the cutter left rows whole under the delay FIFO SRAMs, and their rails shorted the SRAMs (run warp_top-09)
   * - clock tree
     - clusters of 8, skew bound 0.25 ns, the constraints read again with the tree built
     - the kit's fanout limit, and port budgets that count from the mean arrival
   * - clock tree
     - hold aimed 0.15 ns and setup 0.2 ns past every check, at both corners
     - with 0.1 ns of hold margin an SRAM address missed hold by 13 ps at sign-off, and sign-off read the tag unit's lookup 0.44 ns slower than the flow (run warp_top-11)
   * - clock tree
     - then setup in shift mode, with the bound from ``rst_n`` to the lanes' ``rst_n`` pins tightened from 7.0 to 5.4 ns, by sizing up and new buffers only
     - the lanes' views check that pin net of their own clock insertion, about 1.5 ns at slow, so the test-mode reset missed by 0.467 ns in flat timing while the top's own timing passed (run warp_top-20); with every move allowed, repair on the 40 ns shift clock sized 1,053 cells down and left functional setup at -0.78 ns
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

- The top's logic is 51,943 cells against the specification's size limit of
  51,000 (run warp_top-20). Synthesis at higher effort and without the kept
  registers does not close it (runs warp_top-16 and warp_top-21); it needs a
  change of the RTL or of the plan.
- Sign-off reads the top's worst setup path about 0.45 ns slower than the
  flow's own final report (runs warp_top-11 and warp_top-12). Repair aims
  0.2 ns past every setup check for that reason; the rest of the gap is
  not explained.
- The lanes' timing views check ``rst_n`` and the bus inputs at the lane
  pins, net of the lane's own clock insertion. Where the top's constraints
  ignore clock latency, as on the test-mode reset, only flat timing across
  both levels shows the real margin; the flow makes up the difference on
  that path alone (see the table above).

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

The fill path to lane 3 is the longest. Its fill pins stand at x = 3.24 to
3.36 mm, over the lane's two middle banks. In the layout of run warp_top-21
the west port registers lie at a mean x of 0.26 mm, and the placer spreads
lane 3's station over x = 2.24 to 3.31 mm (mean 2.45 mm). That leaves about
2.2 mm on the port register's side of the station and 0.9 mm on the lane's.
The stations of lanes 0 to 2 are spread the same way, between the port
registers and their lanes' pins.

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
  corner. The tree step built 318 buffers, with an insertion delay of 1.06 to
  1.32 ns, a skew of 0.26 ns and a largest slew at a register of 84 ps at
  the slow corner (run warp_lane-13).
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

The upright banks cut the lane's rows below the band into three parts
(channel A, channel B and the logic block). Only the band's rows run the
full width, so the lane's grid is also joined across the banks on Metal5.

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
  pass a via of the banks' grid is left out. Fourteen links are drawn in run
  warp_lane-13 (``flow/warp_lane/supply_links.tcl``), after the grid
  generator, which takes Metal5 straps along the rails for a layer that the
  rails need and stops (runs warp_lane-02 and warp_lane-08).

The static drop is limited to 3 % of the supply a rail, split as 1.5 % in
the lane and 1.5 % at the top, since their drops add. The flow's own
estimate on the routed lane, fed at every TopMetal1 strap, is 11.2 mV on VDD
and 10.5 mV on VSS (0.9 % of 1.2 V each, run warp_lane-13). Sign-off, with
the engine's workload (15.3 mW) and ideal supplies on every TopMetal1 strap,
measures 0.061 % on VDD and 0.053 % on VSS (run warp_lane-13).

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

   * - stage (run warp_lane-13)
     - setup, slow (ns)
     - hold (ns)
     - overflow or violations
   * - clock tree, after repair
     - +0.78 (placement estimate)
     - +0.10, both corners
     -
   * - global route
     - +0.62
     -
     - 92 tracks on 84 gcell edges over the adjusted capacity, none short of tracks
   * - detailed route
     - +0.52 (the flow's extraction)
     -
     - 0 violations, 0 antenna violations
   * - sign-off parasitics, both modes
     - +0.229
     - +0.044
     -

Sign-off reads setup 0.29 ns worse than the flow's final report. The worst
path runs from a capture register's shift stage through the window's select
logic, which stands in both channels, to a tap register in the logic block,
and its last gate drives 530 um of wire. Its slack moves with each placement
(+0.361 ns in run warp_lane-08, +0.716 ns in run warp_lane-11).

Hand-off views
~~~~~~~~~~~~~~

``make -f tools/flow.mk lane-views`` writes into ``build/flow_lane/views/``
the GDS, the abstract LEF, the netlist, the SDC, and Liberty and SPEF at
slow, typical and fast. Each Liberty view is written in a session of its
own, from the corner's own SPEF and from constraints without the
``set_driving_cell`` lines: with several corners loaded the fast view takes
the slow clock to output, and the driving cell would be counted into every
arc. The SPEF files are extracted as sign-off extracts: the technology LEF's
cut resistances, which the database holds at a tenth, the kit's pattern
rules, and the capacitance scaled by 1.12 at slow and 0.88 at fast (run
warp_lane-12). The kit's maximum rules, used before, read 2.8 times the
capacitance and gave the slow view a minimum period of 13.16 ns.

.. list-table::
   :header-rows: 1

   * - run warp_lane-13
     - slow
     - typical
     - fast
   * - net capacitance against sign-off's
     - +2.0 %
     - +2.0 %
     - +2.0 %
   * - minimum period of the view (ns)
     - 7.137
     - 4.247
     - 2.825
   * - clock to output of ``res_data[0]``, least load (ns)
     - 1.91
     - 1.19
     - 0.77

Sign-off's own minimum period at slow is 7.2727 - 0.229 = 7.043 ns, so the
slow view is 94 ps pessimistic on the worst path, whose last net has a slew
of 1.87 ns at sign-off.

Open points
-----------

- The die is 2.503:1 with both levels at 52 % (run warp_top-19). The strip
  grows with the top's netlist, and one row moves the ratio by 0.006, so a
  new netlist of the top can take the die off 2.5:1 again. The floorplan
  script then trades up to 2 points of utilization for the outline, and the
  layout check fails if that is not enough.
- The bank command and fill pins stand over the two middle banks since run
  warp_lane-11, about 500 um west of where they stood in run warp_lane-08.
  The bus plan's fill path above is measured on that pin table (run
  warp_top-21); its wire lengths for the command and weight buses are still
  those of the plan.
- Repair warns that neighbours' switching could upset six nets of the
  lane's reset tree and push eight bank input pins over their slew limit.
  Sign-off does not judge crosstalk, and nothing here measures it.
