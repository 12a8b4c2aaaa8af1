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
Both levels are routed and signed off (runs warp_lane-15 and warp_top-23).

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
channel A. In run warp_lane-14, with the window in its region, the fill
registers of data bits 0 to 31 moved to the south end of channel A, up to
1.03 mm from their pins; the fill crossing still has +2.759 ns in flat
timing (run flat-timing-4). Why the placer moved them was not established.

Logic block
~~~~~~~~~~~

The weight registers, the window, both filter passes and the result
register are placed east of the banks, from x = 615 um to the east edge of
the core (933 um), over the core's full height. Placement is timing and
routability driven, with a target density of 0.60, a little above the 56.0 %
of the rows that the cells take at the start.

The window's rows take one word from each bank's capture registers, two of
them in channel A and two in channel B, and hand their taps to the filter.
Placed freely (run warp_lane-13), a quarter of the rows' registers and their
select logic stood in the two channels, and the capture stage's shift and
row registers stood in channel A. The worst path then ran from
``capture_shift[2]`` in channel A through eleven buffers to bank 2's select
gates in channel B, back to channel A, and from a ``sg13g2_nand3_1`` over
530 um to a tap register, with a transition of 1.87 ns. The floorplan
therefore gives the window a region along the west side of the logic block
(``flow/warp_lane/window_region.tcl``). It holds the rows' registers, the
capture stage's control registers and every gate that feeds them back to the
nearest register, 661 registers and 1,646 gates (61,528 um2), and is as wide
as these need at 60 %, x = 615 to 738 um. Only the bank words cross the banks
now. In run warp_lane-14 the worst tap path has +0.858 ns at sign-off
instead of +0.229 ns, and the lane's worst path is the vertical filter's
sum (+0.398 ns).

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

The top times the lanes by views written from the lane's routed database,
one corner a session, with parasitics that openroad extracts from the
lane's DEF as sign-off does (the cut resistances of the technology LEF, the
kit's pattern rules, and the capacitance scaled by 1.12 at slow and 0.88 at
fast). The same files are the lane's hand-off views, and the GDS is the
lane flow's own, on which the lane's sign-off ran its DRC and LVS.

Until run warp_top-22 the views took the lane flow's own final SPEF, one
extraction for all three corners. Those views read the lane's worst path
0.21 ns short and its input holds up to 0.08 ns kind against the lane's own
timing on sign-off's extraction, so the top now uses the hand-off views,
which the view check compares with the lane's own timing port by port
(see "Hand-off views" below).

.. list-table::
   :header-rows: 1

   * - lane view, slow corner
     - minimum period (ns)
     - clock insertion, least input transition (ns)
   * - from the lane flow's own SPEF (lane of run warp_lane-14)
     - 6.665
     - 1.126
   * - hand-off, on sign-off's extraction (same lane)
     - 6.877
     - 1.187
   * - sign-off of run warp_lane-14, period less the setup slack
     - 6.875
     - 1.33 (mean arrival at the registers)
   * - hand-off, on sign-off's extraction (lane of run warp_lane-15)
     - 6.833
     - 1.273
   * - sign-off of run warp_lane-15, period less the setup slack
     - 6.830
     - 1.335 (mean arrival at the registers)

The view's insertion is the lane's largest, from an ideal clock edge at its
pin. Sign-off's mean arrival counts the clock port's driver as well.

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

Fed at those points, sign-off measures a static drop of 0.95 mV on VDD and
1.04 mV on VSS, 0.080 % and 0.087 % of 1.2 V, against the top's share of
1.5 % (run warp_top-23). The power behind it is 125.3 mW on the workload
run, 65.1 mW of it in the SRAMs and lanes.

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
     - then setup in shift mode, with the bound from ``rst_n`` to the lanes' ``rst_n`` pins tightened by the lane's largest clock insertion, read from its slow view (7.0 ns less 1.415 ns), by sizing up and new buffers only
     - the lanes' views check that pin net of their own clock insertion, about 1.5 ns at slow, so the test-mode reset missed by 0.467 ns in flat timing while the top's own timing passed (run warp_top-20); with every move allowed, repair on the 40 ns shift clock sized 1,053 cells down and left functional setup at -0.78 ns
   * - clock tree
     - first, the reset and scan enable trees released and repaired for transition and capacitance,
       with the case analysis on ``scan_en`` and ``test_mode`` lifted for that repair
     - placement spreads the trees' groups, and sign-off read 2.9 ns at reset pins and 1.5 ns at scan
       enables against the limit of 1.0 ns (run warp_top-22)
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

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own final report read the top's worst setup paths up to 0.45 ns
faster than sign-off (runs warp_top-11, warp_top-12). ``make -f
tools/flow_top.mk top-correlation`` times the 20 worst setup endpoints (slow
corner) and the 20 worst hold endpoints (fast corner) of each mode of a
sign-off run on the routed top, and compares them endpoint by endpoint. On
the layout of run warp_top-21 (run warp_top-22 of the records) the causes
came apart one at a time:

.. list-table::
   :header-rows: 1

   * - parasitics read by the flow's timer
     - func, setup
     - func, hold
     - shift, setup
     - shift, hold
   * - the flow's final extraction, one file for both corners
     - 0.291
     - 0.068
     - 0.452
     - 0.068
   * - the layout tool's extractor, sign-off's rules, cut resistance and corner scaling
     - 0.075
     - 0.012
     - 0.029
     - 0.012
   * - openroad's extractor, as sign-off runs it
     - 0.001
     - 0.000
     - 0.008
     - 0.000
   * - sign-off's own SPEF
     - 0.001
     - 0.000
     - not run
     - not run

The figures are the largest difference over the 20 endpoints, in ns. The
flow's final report scaled no capacitance for the slow and fast corners and
kept a tenth of the vias' resistance, which made up most of the gap. The
rest is the extractor: the layout tool's own reads some wires differently
from openroad's, up to 75 ps on the spline evaluator's multiply-accumulate
paths. With sign-off's own parasitics the timer agrees to 1 ps, so the lane
views, the derates and the clock latencies are the same on both sides. The
correlation target therefore extracts with openroad (``flow/common/write_spef.tcl``
from the DEF) and fails beyond 50 ps. On the layout of run warp_top-22,
against its own sign-off timing, it reads 1 ps at most in both modes, and on
that of run warp_top-23 1 ps in func and 2 ps in shift. With
one slack of the flow's report raised by 0.1 ns the comparison failed ("mode
func differs by more than 0.05 ns"), and with an endpoint missing from the
report it failed on that endpoint.

Repair after the clock tree works on wires estimated from the placement.
That estimate was timed on the same endpoints of the routed netlists. On the
layout of run warp_top-21 it read them from 0.37 ns slower to 0.42 ns faster
than sign-off, 0.07 ns faster at the median, and on that of run warp_top-22
from 0.29 ns slower to 1.54 ns faster, the largest errors on the weights to
lane 3, 2.7 mm of repeated wire. Half of the endpoints lie within 0.1 ns. On
the layout of run warp_top-23 the largest difference is 0.85 ns in func
mode and 0.26 ns in shift.
That spread is why repair still aims 0.2 ns past every setup check, and why
it runs again on the global routes, which see the long wires as they are.

The test-mode reset bound to the lanes' ``rst_n`` pins is no longer typed in.
The top's clock tree hook reads the lane's largest clock insertion from the
``max_clock_tree_path`` table of its slow timing view and takes it off the
7.0 ns of the shift constraints: 1.596 ns and 5.404 ns on the lane of run
warp_lane-13, 1.415 ns and 5.585 ns on that of run warp_lane-14, and
1.555 ns and 5.445 ns on that of run warp_lane-15, whose views come from
sign-off's extraction.

Bus plan
--------

Every bus that crosses a partition runs east-west in the strip and drops
into its lane from the north, to lane pins on Metal4. No lane has a
feedthrough pin. Every bus reaches its lane from the strip above, and a
feedthrough would stand in all four copies of the lane, three of them unused.
The top's timing repair places the repeaters.

The measured figures below come from the routed layouts of runs warp_top-23
and warp_lane-15, with the hand-off netlists and the parasitics of their
sign-off runs (``make -f tools/signoff_own.mk bus-plan``, run bus-plan-3).
The script ``scripts/bus_plan.tcl`` finds each bus by the pins of
``u_lane0`` to ``u_lane3``. From every input pin it walks back through
buffers and inverters to the register that launches the bit, and on through
any register that takes the bit straight from another register. We call
such a register a station. From every output pin it walks forward in the
same way to the registers that capture the bit. It adds up the routed wire
of every net on the way by layer, times the same paths flat across both
levels, and measures how much of each lane port budget the top uses (see
Budgets below). Its crossing slacks are those of run flat-timing-5.

.. list-table::
   :header-rows: 1

   * - bus
     - lane pins
     - path as routed
     - stations, plan
     - stations, measured
     - repeaters on a bit
   * - fill slice, bank and address
     - 59
     - west port register, fill station, lane fill register, bank
     - one for each lane
     - one on 56 bits (``fill_valid`` and ``fill_bank`` are computed in the fill queue, so the station is their first register)
     - 1 to 8
   * - command (bank enables, rows, addresses, offset, pixel flag)
     - 47 (plan 49)
     - head register, lane command register, bank
     - none
     - none
     - 1 to 9
   * - weights
     - 64
     - footprint unit's output register, lane weight register
     - none
     - none
     - 1 to 10
   * - result
     - 12
     - lane result register, result station, output FIFO
     - one for each lane
     - one for each lane
     - 0 to 2
   * - lane reset
     - 1
     - test bypass mux, every lane flop
     - none
     - none
     - 4, 9, 11 or 14 (lanes 0 to 3)
   * - scan
     - 2 in, 2 out
     - engine scan ports, lane chains
     - none
     - none
     - 1 to 4

.. list-table::
   :header-rows: 1

   * - bus
     - wire over the four lanes (mm)
     - on Metal3, Metal4, Metal5 (%)
     - longest net (mm)
     - farthest register from its lane pins, plan (mm)
     - measured (mm)
   * - fill
     - 313
     - 26, 13, 58
     - 1.13
     - 1.8
     - 2.46, lane 2's station
   * - command
     - 169
     - 26, 15, 57
     - 1.34
     - 2.2 (lane 3)
     - 3.00 (lane 3)
   * - weights
     - 219
     - 32, 11, 55
     - 1.26
     - 2.2 (lane 0)
     - 2.78 (lane 3)
   * - result
     - 2.5
     - 25, 39, 16
     - 0.07
     - 0.45
     - 0.08, the stations of lanes 1 and 3
   * - lane reset
     - 3.7
     - 27, 19, 52
     - 0.79
     - 2.2
     - 3.47 (lane 3)
   * - scan
     - 17.3
     - 4, 56, 31
     - 0.91
     - 0.45
     - 1.26 (lane 2)

A net that feeds several lanes counts once in the wire. Metal2 carries the
rest, 2 to 3 % of each long bus but 19 % of the short result wires, and
TopMetal1 7 % of the scan wires. Distances are Manhattan, from the
register's pin (or the port or the mux) to the lane pin. Over the four
lanes the fill bus carries 732 distinct repeaters, the weights 574 and the
command 480, most of them small inverters. The weights to lane 3 pass 5 to
10 of them on a bit.

.. list-table::
   :header-rows: 1

   * - run bus-plan-3, worst slack (ns)
     - func, setup at slow
     - func, hold at fast
     - shift, setup at slow
     - shift, hold at fast
   * - fill
     - +2.461 (lane 2)
     - +0.272 (lane 2)
     - +35.188
     - +0.272
   * - into the fill stations
     - +3.150 (lane 3)
     - +0.140 (lane 3)
     - +35.877
     - +0.140
   * - command
     - +1.852 (lane 3)
     - +0.425 (lane 1)
     - +34.579
     - +0.425
   * - weights
     - +1.093 (lane 3)
     - +0.394 (lane 0)
     - +33.820
     - +0.394
   * - result
     - +5.264 (lane 2)
     - +0.159 (lane 1)
     - +37.992
     - +0.159
   * - lane reset
     - +3.287 (lane 3)
     - +0.629 (lane 0)
     - +2.243 (lane 3)
     - no hold check
   * - scan in
     - +1.630 (lane 1)
     - +0.257 (lane 3)
     - +29.957
     - +0.257
   * - scan out
     - +1.443 (lane 2)
     - +0.243 (lane 3)
     - +29.070
     - +0.243

In the layout of run warp_top-23 the registers stand as follows:

- The result stations stand where the plan puts them. Each lane's 12 station
  registers are kept in a region of eight rows by 96 um right above its
  result pins (``flow/warp_top/station_regions.tcl``), at x = 0.67 to 0.70,
  1.64 to 1.68, 2.61 to 2.65 and 3.60 to 3.63 mm, 63 to 76 um from the
  pins. The way east to the output FIFO (x = 3.45 to 3.85 mm) is the
  station's, inside the top. All 24 FIFO registers of bit 47 now stand with
  the FIFO (x = 3.45 to 3.78 mm); in run warp_top-22 five of them stood
  beside lane 0's station.
- The plan put each fill station midway along its own path. Lanes 0 to 2
  keep their port registers at the west edge and the 48 data bits of their
  station beside them (x = 0.05 to 0.40 mm), so nearly the whole way to the
  lane runs after the station. Lane 3's port registers were pulled about
  2.6 mm east through four repeaters, and its station stands at x = 2.26 to
  2.44 mm.
- The head register (x = 0.88 to 1.07 mm) and the footprint unit's output
  register (x = 0.92 to 1.16 mm) stand about 1 mm from the west edge, not
  near the middle of the strip. Lane 3 is therefore the farthest for the
  command and the weights, and its weights are the worst crossing of the
  engine.
- The footprint unit's output register copies its tap registers for taps 0
  to 2 (48 of the 64 weight bits) from nearby. The script reports it as a
  station on those bits, but it belongs to the footprint unit and is left
  out of the tables above.
- The lane reset leaves its register (x = 0.84 mm, near the north edge of
  the strip) and the test bypass mux, and reaches lanes 0 to 3 after 4, 9,
  11 and 14 repeaters that repair placed after the clock tree (see
  Transition limit below).

Every measured distance but the result's is longer than the plan's, and
flat timing meets every crossing with it.

Inside the lane (run warp_lane-15) each bus input passes one to three
buffers and hold delay cells to its register, which stands up to 1.01 mm
(fill), 0.28 mm (weights) and 0.29 mm (command) from the pin. The registers
of fill data bits 0 to 31 stand at the south end of channel A, 0.8 to
1.0 mm from their pins, because each drives the write data pin of that bit
on all four banks, and the banks' pins lie on their south edges. Each
``res_data`` bit leaves the result register through one buffer, up to
0.42 mm from the pin. ``rst_n`` and ``scan_en`` feed trees of 201 and 202
buffers.

The two fixed latencies were measured again on the same routed netlists
(``make -f tools/signoff_own.mk latency-netlist``, run latency-5, hand-off
netlists of the top ``e889faace01c`` and of the lane ``e22e9f8f1f07``).
Both equal their RTL values.

.. list-table::
   :header-rows: 1

   * - latency
     - RTL
     - routed netlists (run latency-5)
     - specification's limit
   * - fill beat at the west port to its bank write in every lane
     - E + 3
     - E + 3 on 224 beats (896 writes)
     - 4 cycles
   * - pixel command leaving the head register to ``pix_valid``
     - p + 11
     - p + 11 on 256 pixels
     - 14 cycles

The script fails when a lane instance, a bus's pins, a routed net, a
netlist, a parasitics file, a budget or one of its own timing runs is
missing, when a bus has no timed path in a mode that needs one, or when the
top exceeds a lane port budget. With ``BUS_PLAN_DAMAGE=lane`` the target
takes ``u_lane2`` out of its copy of the top's DEF, and the run stops with
``BUS PLAN FAIL: the layout holds no lane instance u_lane2``. A report left
without the shift run at fast stopped with ``BUS PLAN FAIL: the measures
have no section shift,fast,inputs``. On the layouts of runs warp_lane-14 and
warp_top-22, with the budgets of that time, it stopped with ``BUS PLAN FAIL:
the top exceeds 29 lane budgets``.

Not measured here:

- The spline evaluator's bus to the tag unit, which stays inside the top
  and crosses no lane pin.
- Crosstalk. Coupling counts as capacitance to ground.
- ``scan_en``, which is constant in both modes and carries no timed path.
  Its tree reaches lane 3's pin 4.24 mm from the port through 16 buffers.
- The way from each result station to the output FIFO, which stays inside
  the top and is timed by the top's own sign-off.

Transition limit
~~~~~~~~~~~~~~~~

The kit's cells allow transitions up to 2.5 ns, and the lane's worst path of
run warp_lane-13 ended on a transition of 1.87 ns. Both levels' constraints
now hold every net to 1.0 ns at every corner, and sign-off checks that bound
(``max_slew_ns`` in both configurations). We chose it for three reasons:

- The SRAMs' Liberty tables end at an input transition of 1.0 ns, and their
  address, data and enable pins allow 0.595 ns. A slower edge inside the
  logic would be extrapolated, and the pins' own limit stays in force.
- 1.0 ns is 14 % of the 7.27 ns period. A transition of 2 ns takes a quarter
  of the cycle from every stage that it crosses and is slow to recover from
  a disturbance.
- Crosstalk is not analysed here, and a slow edge is the one that a
  neighbour moves most. About 1 ns at the slow corner is the usual bound
  for this clock.

.. list-table::
   :header-rows: 1

   * - worst data transition at slow
     - before
     - after
   * - lane
     - 1.870 ns, the tap path above (warp_lane-13)
     - 0.920 ns (warp_lane-14)
   * - top
     - 1.630 ns on ``u_lane0/res_data[11]`` (warp_top-21); 2.904 ns at the output FIFO's reset pins
       on the first layout with the limit (warp_top-22)
     - 0.880 ns (warp_top-22)

On the release layouts the worst data transitions are 0.880 ns in the lane
(run warp_lane-15) and 0.850 ns at the top (run warp_top-23).

The lane met the limit at the first try. At the top the reset trees and the
scan enable tree, which are kept from repair so that it strings no buffer
chains on them, broke it after placement had spread their groups, and repair
warned that switching neighbours could move four of those reset nets by
0.74 to 0.80 of the supply. The top's flow now releases both trees after the
clock tree is built and repairs them as any net, and the reset tree's
buffers are one size stronger (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8``
above). The transitions are those of ``flow/common/worst_slew.tcl`` on each
sign-off run's parasitics.

The repair's warnings were read again on the final layouts. The lane's, a
reset net that switching neighbours could move by 0.63 of the supply (run
warp_lane-13), are gone in run warp_lane-14, and no bank input pin is
reported. At the top, repair still warns at placement that 13 reset nets
could move by up to 0.78 of the supply and that five tree drivers miss the
limit; after the trees are released and repaired there is no warning left.
Crosstalk itself is still not analysed.

Budgets
~~~~~~~

A lane's input delay is the time from the clock edge to the signal's arrival
at the lane pin, and an output delay the time that the top needs after the
pin. Both count from the mean clock arrival at the lane's registers
(``at_mean_arrival`` in the constraints, which picks the register nearest
that mean as the reference). The lane is closed against these figures alone,
and the top must deliver within them.

The plan derived the budgets from its wire lengths, at 0.4 ns/mm for a
repeated Metal5 wire plus the clock to output of the top's register and
0.3 ns of skew between the levels. The routed top used far more: the top's
repair leaves a crossing alone once the whole path meets, so the long buses
run on small inverters at about 1.7 ns/mm. The bus plan now measures the
delay that the top gives every lane pin, flat across both levels, counted
from the lane's reference register in the whole engine as the lane's
constraints count it: an input's arrival at the lane cells behind the pin,
and for an output the time from the lane cell that drives the pin to the
top's capturing register, setup and uncertainty included. Each budget is
the largest delay that the routed top of run warp_top-22 gave any of the
four lanes, plus 0.3 ns for the top's movement between layouts, rounded up
to 0.1 ns (run warp_lane-15). Minimum delays are 0 ns, and the top's earliest arrival must
not fall below it.

.. list-table::
   :header-rows: 1

   * - lane ports
     - plan's derivation (ns)
     - top's largest delay, warp_top-22 (ns)
     - lane budget (ns)
     - left inside the lane (ns)
   * - ``fill_*`` in
     - 0.40 + 1.8 x 0.4 + 0.30 = 1.42, budget 1.5
     - 3.369
     - 3.7
     - 3.35
   * - ``cmd_*`` in, weights aside
     - 0.40 + 2.2 x 0.4 + 0.30 = 1.58, budget 1.6
     - 4.456
     - 4.8
     - 2.25
   * - ``cmd_weight`` in
     - as the command
     - 5.082
     - 5.4
     - 1.65
   * - ``rst_n`` in
     - 0.40 + 0.20 + 2.2 x 0.4 + 0.30 = 1.78, budget 1.8
     - 2.800
     - 3.1
     - 3.95
   * - ``res_data`` out
     - 0.45 x 0.4 + 0.35 + 0.30 = 0.83, budget 0.9
     - 0.500
     - 0.8
     - 6.25
   * - ``scan_in`` in
     - 3.6 (engine port) + 0.45 x 0.4 + 0.30 = 4.08, budget 4.1
     - 4.829
     - 5.2
     - 1.85
   * - ``scan_out`` out
     - 2.9 (engine port) + 0.45 x 0.4 + 0.30 = 3.38, budget 3.4
     - 4.242
     - 4.6
     - 2.45

The last column is the period less the setup uncertainty (0.22 ns) and the
budget. The lane registers every input at its pin and drives ``res_data``
from its result register, so its share is mostly wire and setup, and the
lane meets every port path with its new budgets (run warp_lane-15: the
weights with +0.593 ns, the others with +0.95 ns or more). In shift mode the
budgets are 8.0 ns on every port but the scan ports, which have 9.6 ns in
and 9.7 ns out: the engine's scan ports have 8.0 ns of their own, and the
top's wire to the lanes comes on top (largest delays 9.229 and 9.342 ns in
run warp_top-22).

On the release layouts the top keeps every budget (run bus-plan-3, from the
parasitics of sign-off runs warp_top-23 and warp_lane-15):

.. list-table::
   :header-rows: 1

   * - lane ports, func mode
     - budget (ns)
     - largest delay, any lane (ns)
     - spare (ns)
     - smallest delay, fast (ns)
   * - ``fill_*``
     - 3.7
     - 3.257 (lane 2)
     - +0.443
     - 0.183
   * - ``cmd_*``, weights aside
     - 4.8
     - 4.252 (lane 3)
     - +0.548
     - 0.312
   * - ``cmd_weight``
     - 5.4
     - 5.109 (lane 3)
     - +0.291
     - 0.274
   * - ``rst_n``
     - 3.1
     - 2.245 (lane 3)
     - +0.855
     - 0.403
   * - ``res_data``
     - 0.8
     - 0.549 (lane 2)
     - +0.251
     - 0.042
   * - ``scan_in``
     - 5.2 (shift 9.6)
     - 4.631 (lane 0; shift 9.031)
     - +0.569
     - 0.184
   * - ``scan_out``
     - 4.6 (shift 9.7)
     - 4.108 (lane 2; shift 9.208)
     - +0.492
     - 0.124

For outputs the smallest delay is the hold time that the top needs past the
clock at the lane, which the lane's minimum output delay of 0 covers.

The delays of run warp_top-22 behind the budgets were read with the top
flow's own parasitics, the only ones then at hand for that layout. That
extraction reads the long buses short: on the release layout the weights to
lane 3 take 4.587 ns with it and 5.109 ns with sign-off's parasitics. The
margin of 0.3 ns therefore went mostly to that difference, and the weights
keep 0.291 ns. The bus plan, part of ``make signoff``, reads sign-off's
parasitics and fails when the top exceeds a budget, so a later top that
takes more is caught.

Each lane port also has a driver and a load budget. The lane is timed with
an ``sg13g2_buf_4`` driving every input and 20 fF on every output. The top
owes the lane a transition of at most 0.5 ns at every input but the clock,
and may add at most 20 fF to each output, beyond the lane's own wire from
its driver to the pin. The lane's constraints state both figures
(``set_max_transition`` on the inputs, ``set_load`` on the outputs), and
``scripts/lane_view_budgets.py`` writes them into the lane's timing views as
the pins' ``max_transition`` and ``max_capacitance``. The top's repair and its
sign-off then hold the top to them.

.. list-table::
   :header-rows: 1

   * - lane ports
     - driver in the lane's constraints
     - transition at the pin, top's limit
     - load the top may add
   * - ``fill_*``, ``cmd_*``, ``rst_n``, ``scan_en``, ``scan_in`` in
     - ``sg13g2_buf_4``
     - 0.5 ns
     - (input)
   * - ``clk`` in
     - ``sg13g2_buf_4``
     - the clock tree's own (at most 0.15 ns at typical at every register)
     - (input)
   * - ``res_data``, ``scan_out`` out
     - (output)
     - (output)
     - 20 fF

In run warp_top-21 the four result stations stood beside the output FIFO at
the east end, and lane 0's ``res_data[11]`` carried 259.8 fF. Of that, about
50 fF was the lane's own wire from its result buffer to the pin, which the
lane's view counts as the pin's capacitance, and the rest was the top's wire
across the die. The top's floorplan now keeps each lane's 12 station
registers in a region of eight rows by 96 um right above the lane's result
pins (``flow/warp_top/station_regions.tcl``), and the way east to the FIFO is
the station's. In runs warp_top-22 and warp_top-23 sign-off's capacitance
and transition checks pass on every lane pin in both modes. The tightest
pin of the whole top in run warp_top-23 is ``u_lane2/res_data[7]``: 74.0 fF
against its limit of 76.3 fF, of which 56.3 fF is the lane's own wire, so
the top adds 17.7 fF. Flat timing with both levels' real drivers and loads
meets every crossing path (see the bus plan above).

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
  the lanes' eight chains to its ``scan_in`` and ``scan_out`` bits 10 to 17.

Lane layout flow
----------------

The lane's flow runs from synthesis to GDS with ``make -f tools/flow.mk``
(targets ``lane-place``, ``lane-cts``, ``lane-grt``, ``lane-route`` and
``lane-final``). Every stage leaves its database and a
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

``make views`` (part of ``make``) writes the views of both levels into
``build/views/warp_lane/`` and ``build/views/warp_top/`` from the final
routed databases:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the level's GDS as its sign-off checked it (the top's with the lanes' and SRAMs' layouts merged)
   * - ``NAME.lef``
     - abstract: outline, pins on their layers, obstructions over every routed layer, supply pins
       (TopMetal1 for the lane, TopMetal2 for the top)
   * - ``NAME.v``
     - gate-level netlist with the antenna diodes that the parasitics join, fill and decap left out
   * - ``NAME_slow.spef``, ``_typ``, ``_fast``
     - openroad's extraction of the final DEF as sign-off extracts: the technology LEF's cut
       resistances (the database holds a tenth), the kit's pattern rules, the capacitance scaled
       by 1.12 at slow and 0.88 at fast
   * - ``NAME_slow.lib``, ``_typ``, ``_fast``
     - timing views, one corner a session from that corner's SPEF, written from constraints without
       ``set_driving_cell``; the lane's carry its port budgets as pin limits
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - each mode's constraints written back from a timing session: no file of this machine is read,
       and every budget is a plain number from its reference register

With several corners loaded, every view would take the slow clock to
output, and a driving cell in the constraints would be counted into every
arc, so neither is done. The lane's Liberty, LEF and SPEF are the files
that the top's flow and sign-off read (see "Lane views").

``make views-check`` reads the views as an integrator would: each LEF
against its DEF (size, every signal pin on its layer and edge, supply pins,
an obstruction on every routed layer), each SDC standing alone with a budget
on every port, a timing arc on every Liberty pin, every driven net of the
netlist annotated from each SPEF, and each level's slow view against the
level's own timing on its routed database, port by port, within 2 % of the
port path's time. ``make signoff`` runs it among the project's own checks.

On the layouts of runs warp_lane-15 and warp_top-23 both levels pass (run
views-1):

.. list-table::
   :header-rows: 1

   * - level
     - pins (LEF, DEF)
     - nets annotated
     - setup, view against own timing
     - hold, view against own timing
   * - lane
     - 189, 189, all on the north edge
     - 17,028 of 17,028 (651 open outputs)
     - 187 port paths, worst 1 ps (``scan_out[0]``)
     - 187 port paths, worst 1 ps
   * - top
     - 424, 424 (west 243, east 50, north 131)
     - 80,948 of 80,948 (3,879 open outputs)
     - 412 port paths, worst 5 ps (``fs_req_y[2]``); ``rst_n`` 0.185 ns pessimistic, see below
     - 411 port paths, worst 3 ps

Two points of reading follow from how a timing model is built:

- The model's delay arcs (clock to output) carry no derate, as a cell's
  arcs do not, while its check arcs hold the block's own paths with their
  derates. The integrator's 5 % derates therefore apply to the views as to
  any cell. Read without them, the lane's outputs came out 0.09 to 0.12 ns
  and the top's up to 0.21 ns optimistic, and the check failed on the
  layouts of runs warp_lane-14 and warp_top-22. The top's own constraints
  set the derates on every cell, the lanes included, so the top's flow and
  sign-off read the lanes' outputs correctly.
- A check arc counts from the block's clock pin. ``rst_n`` is bounded to
  7.0 ns with clock latency ignored, so its recovery arc must be read with
  the block's clock insertion taken off the slack: the view's
  ``max_clock_tree_path`` on ``clk`` (2.229 ns at slow, least input
  transition). Read raw, the arc was 1.7 ns optimistic and failed the check.
  With the largest insertion taken off it is 0.185 ns pessimistic, since
  the synchronizer's registers see less, and the check accepts a
  pessimistic reading on such a port only.

Open points
-----------

- The die is 2.503:1 with both levels at 52 % (run warp_top-19), and the
  locked limits hold it between 2.475 and 2.525 and at most 6,012,000 um2
  (run warp_top-23: 6,011,488 um2). The strip grows with the top's netlist,
  and one row moves the ratio by 0.006, so a new netlist of the top can take
  the die off its outline. The floorplan script then trades up to 2 points
  of utilization for the outline, and the layout check fails if that is not
  enough.
- The lane's hold at the fast corner is +0.061 ns (run warp_lane-15), the
  least margin of any timing check. It was +0.010 ns in run warp_lane-14;
  no hold setting changed between the two.
- The weights to lane 3 keep 0.291 ns of their 5.4 ns budget (run
  bus-plan-3), the least of any lane port. The long buses run on small
  inverters at about 1.7 ns/mm because the top's repair stops once the
  crossing meets. Repeating them to time, or placing the footprint unit's
  output register nearer the middle of the strip, would give the budget
  back.
- The placement estimate that repair works on after the clock tree reads
  the top's worst setup endpoints up to 0.85 ns apart from sign-off (run
  warp_top-23, func mode). Repair on the global routes catches them; a
  better estimate of long repeated wires would let the margin shrink.
- Crosstalk is not analysed. The transition limit of 1.0 ns and the
  stronger reset tree answer the repair's warnings, and none is left on the
  routed layouts, but no noise or delta-delay analysis was run.
- Density rules and the kit's stricter antenna deck are not run on either
  level (sign-off notes that density was not checked).
