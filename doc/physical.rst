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
Release 1.1 is routed and signed off at both levels (runs warp_lane-18 and
warp_top-27). Figures of release 1.0 (runs warp_lane-15 and warp_top-23)
stay where they explain a choice.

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

Every data port has its buffer beside the pin. After port buffering,
``flow/warp_lane/pin_buffers.tcl`` makes each of the 186 port buffers (all
ports but ``clk``, ``rst_n`` and ``scan_en``, which have their trees) an
``sg13g2_buf_4`` and fixes it in the nearest free site of the rows under the
pin, at most 18.3 um away in run warp_lane-22. Where repair left an
inverter or several cells on a port's net, a buffer is added. The port net
and the buffer are kept from repair. Left to placement, the input buffers
stood up to 680 um from their pins, and the top's last repeater carried the
lane's wire and its coupling to the neighbouring bits (noise bound, run
noise-bound-2). The lane's own wire now hangs on the buffer's far side.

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

From release 1.1 the outline is frozen at 185 strip rows
(``FROZEN_STRIP_ROWS``), so the die stays 3,878.88 x 1,549.80 um whatever
the top's netlist. The row script still derives the rows from the netlist,
and fails when the netlist no longer fills the 185 rows within 2 points of
52 %. Without the freeze, a netlist 600 um2 smaller would have taken the
strip to 184 rows, and one about 7,000 um2 larger to 186, past the locked
area. The bus repeaters and the spare cells are made in the layout and
leave the netlist, and so the rows, as they are (see `Spare cells`_).

The top's netlist can still change with the RTL frozen, because synthesis
sees each lane only as a cell of its slow timing view, which is written
from the routed lane. Release 1.1's top (run warp_top-27) and the working
build of run warp_top-28 synthesized to 54,101 cells, 51,813 of them logic
cells by sign-off's count. Release 1.2's top (run warp_top-42) has 54,573
and 52,332 from the same RTL, constraints and synthesis script. Its lane
(run warp_lane-25, the layout of warp_lane-24) has every port's buffer
beside its pin, so the view's input pins load 6.0 fF on average instead of
48.9 fF, and its arcs and pin limits moved with them. Synthesized against
release 1.1's lane view, the same sources give release 1.1's netlist byte
for byte (run synth-views-1). The registers and every instance named from the RTL are the
same. The change is in the mapping of the gates between them, with 1,133
fewer ``sg13g2_o21ai_1``, 1,050 more ``sg13g2_a22oi_1``, 1,408 more
``sg13g2_inv_1`` and 47 fewer buffers and ties, and the cells take
3,669 um2 more (0.4 %). The frozen strip goes from 51.9 % to 52.0 % of its
rows.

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
- Both trees are released for repair after the clock tree. Repair sized
  about 1,000 of the scan-enable tree's buffers and 1,600 of the reset
  trees' down to ``sg13g2_buf_1`` and ``sg13g2_buf_2``, and their holding
  resistance of up to 4.6 kohm failed the noise bound (run noise-bound-2).
  Each tree buffer therefore gets its built size back after that repair,
  any buffer that repair added to a tree is at least ``sg13g2_buf_8``, and
  all are kept from later repair (4,121 of 5,597 changed in run
  warp_top-36).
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
     - the strip's rows checked against the synthesized netlist and the LEFs, at every reading of the configuration, and frozen at 185
     - the outline and the starting utilization follow both levels (run warp_top-17); since release 1.1 a new netlist can't move the outline
   * - floorplan
     - bus source regions, bus repeaters and spare clusters, after the station regions
     - the buses as planned (`Bus plan`_) and the spares (`Spare cells`_), made before the stitch so that no scan net forks
   * - floorplan
     - rows split around every macro after the row cutter
     - the cutter left rows whole under the delay FIFO SRAMs, and their rails shorted the SRAMs (run warp_top-09)
   * - clock tree
     - clusters of 8, skew bound 0.25 ns, the constraints read again with the tree built
     - the kit's fanout limit, and port budgets that count from the mean arrival
   * - placement
     - after the stitch, the bus nets and repeaters kept from repair and the source registers made ``sg13g2_sdfrbp_2``
     - repair would size the runs' repeaters down where the lanes' views leave slack
   * - clock tree
     - the source registers made ``sg13g2_sdfrbp_2`` again, then hold aimed 0.15 ns and setup 0.2 ns past every check, at both corners, and 0.3 ns past hold into the SRAMs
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
     - diodes at the lane pins, then the layer adjustments above; after routing, the bus runs' guides moved to Metal5 and Metal4
     - the lane's abstract carries no antenna values; the plan's layers for the buses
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

On the release 1.1 top (run warp_top-27) the flow's timer on sign-off's
extraction reads the 20 worst setup endpoints within 1 ps in func mode and
2 ps in shift mode, and the worst hold endpoints exactly; the placement
estimate reads the func setup endpoints up to 0.649 ns apart. The history
below explains the check.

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

In release 1.1 the project's own scripts set where the buses' registers
stand, which layers their long runs take and where their repeaters go,
before timing repair starts. Release 1.0 left all three to repair, which
stops on a crossing once the whole path meets, and its long buses ran on
small inverters at about 1.7 ns/mm (run warp_top-23).

Source registers and stations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/warp_top/bus_sources.tcl`` finds each source register by query from
the lane pins after the floorplan and keeps each group in a region of 24
rows in the lowest free rows of the strip. A region is wide enough for its
registers and the first repeater of each run at 55 %.

.. list-table::
   :header-rows: 1

   * - registers
     - drive
     - placed at
     - region x (mm), run warp_top-27
   * - head register, 44 bits
     - ``cmd_bank_*`` of all four lanes
     - the centre of those pins, x = 1.711 mm
     - 1.64 to 1.78
   * - head register, ``cmd_offset`` and ``cmd_pixel``
     - pins at the lanes' east end
     - the centre of those pins, x = 2.364 mm
     - 2.34 to 2.39
   * - footprint unit's output register, 64 bits
     - ``cmd_weight`` of all four lanes
     - the centre of those pins, x = 2.244 mm
     - 2.14 to 2.35
   * - fill station of lane L, 59 bits each
     - lane L's ``fill_*``
     - midway between the west edge and lane L's fill pins, x = 0.187, 0.675, 1.164 and 1.653 mm
     - 0.12 to 0.25, 0.61 to 0.74, 1.10 to 1.23, 1.58 to 1.72

No register is cloned, so the synthesized netlist and the strip's rows stay
as they were. The farthest lane pin is then 1.52 mm along the strip from the
head register and 1.54 mm from the footprint unit's register, against 3.00
and 2.78 mm in release 1.0. After the scan stitch the flow gives each of
the 347 source registers the stronger flop of the same pins
(``sg13g2_sdfrbp_2``), once after the first placement and again after the
clock tree, because the timing-driven placement had sized 152 of them back.
Loads of a source register outside its bus (the delay FIFO's release logic,
the output FIFO's pixel stage) move behind an ``sg13g2_buf_4`` of their own
in the region, so the register drives only the repeaters beside it and its
scan successor.

Repeaters and runs
~~~~~~~~~~~~~~~~~~

``flow/warp_top/bus_repeaters.tcl`` gives every bit its repeaters before
placement. Each bit runs straight along a row of its own, the longest runs
in the lowest rows, two runs a row over any x. From its source it runs each
way to its farthest sink. The way is counted as the climb from the source's
region to the run's row, the run and the drop from the row to the farthest
sink, and is cut into equal steps of at most 800 um. The first repeater of
each way stands in the source's region, beside the register, and the others
are fixed in the run's row at their step, in a slot wide enough for a
larger cell. A sink joins the run at the last repeater before it. The
repeaters are ``sg13g2_buf_16`` (see `Repeaters on the long runs`_ below for
the derivation). After the scan stitch their nets and the repeaters
themselves are kept from repair, so repair neither sizes nor restructures
them. Left free, repair had sized first repeaters down to ``sg13g2_buf_2``
wherever a lane's timing view left slack.

``flow/warp_top/bus_layers.tcl`` runs after global routing. It moves every
east-west stretch of a run's guides longer than one routing cell to Metal5,
and every north-south stretch to Metal4, with a stack of vias allowed at
both ends. A stretch stays on Metal3 only where Metal5 would go over 15
tracks in a routing cell of 7.2 um, counting the guides of every net, and
the longest stretches are moved first. The runs keep the minimum spacing:
double spacing cost more in jogs and vias than it saved in coupling (runs
warp_top-24 and warp_top-25).

As built
~~~~~~~~

The measured figures below come from the routed layouts of runs warp_top-27
and warp_lane-18, with the hand-off netlists and the parasitics of their
sign-off runs (``make -f tools/signoff_own.mk bus-plan``, run bus-plan-8).
The script ``scripts/bus_plan.tcl`` finds each bus by the pins of
``u_lane0`` to ``u_lane3``. From every input pin it walks back through
buffers and inverters to the register that launches the bit, and on through
any register that takes the bit straight from another register. We call
such a register a station. From every output pin it walks forward in the
same way to the registers that capture the bit. It adds up the routed wire
of every net on the way by layer, measures each bit's long run, times the
same paths flat across both levels and measures how much of each lane port
budget the top uses (see `Budgets`_ below), nominally and on the parasitics
of the crosstalk bound.

A bit's long run goes from the first repeater after the register that
drives the lane pin to the last repeater before the pin. Its delay per mm
is the latest arrival at the last repeater's input less that at the
first's, over their Manhattan distance, at slow in func mode, on runs of
500 um or more. Shares are of the bus's wire. Release 1.0's figures (run
bus-plan-3) stand beside each.

.. list-table::
   :header-rows: 1

   * - bus
     - ns/mm, all bits (1.0)
     - ns/mm, slowest bit (1.0)
     - ns/mm with coupling twice
     - Metal5, Metal3, Metal4 (%) (1.0)
     - repeaters a bit (1.0)
     - farthest register from its pins (mm) (1.0)
   * - fill, lane 1
     - 0.312 (0.996)
     - 0.426 (1.694)
     - 0.351
     - 36, 8, 54 (60, 33, 6)
     - 2.3 (2.9)
     - 0.89 (1.39)
   * - fill, lane 2
     - 0.337 (0.842)
     - 0.398 (1.200)
     - 0.389
     - 51, 11, 37 (70, 22, 7)
     - 3.0 (4.5)
     - 1.32 (2.46)
   * - fill, lane 3
     - 0.302 (1.217)
     - 0.334 (1.832)
     - 0.343
     - 68, 10, 22 (59, 25, 13)
     - 3.0 (2.5)
     - 1.83 (1.17)
   * - command
     - 0.490 (1.094)
     - 0.646 (1.990)
     - 0.553
     - 70, 15, 13 (57, 26, 15)
     - 2.3 (4.2)
     - 1.78 (3.00)
   * - weights
     - 0.503 (1.055)
     - 0.608 (2.722)
     - 0.573
     - 65, 16, 19 (55, 32, 11)
     - 2.0 (4.1)
     - 1.76 (2.78)

- Lane 0's fill runs only 0.1 to 0.3 mm along the strip, mostly the drop
  on Metal4, and 9 of its 59 bits have a long run (0.344 ns/mm).
- Distances are Manhattan, from the register's pin to the lane pin, so they
  include the climb and the drop. Lane 3's fill station stands midway, so
  its distance grew from release 1.0, where the station stood beside lane
  3's pins and the whole way ran before it.
- The command and the weights take 0.490 and 0.503 ns/mm, at the plan's aim
  of 0.5, and the fill runs about 0.31 to 0.34 ns/mm. A command or weight
  run feeds a second lane from a repeater partway along, and each such tap
  adds the branch's load to a stage.
- The top carries 1,579 repeaters on the three buses: 955 on the fill runs,
  268 on the command and 356 on the weights (release 1.0: 732, 480 and 574
  repair cells, mostly ``sg13g2_inv_1`` and ``sg13g2_inv_2``).
- After global routing 11.8 mm of the runs' 1,065 mm of guides stayed on
  Metal3 where Metal5 was full, 131 stretches in all (run warp_top-27).
  The detailed router then took more of them down for pin access and
  crossings, which the shares above include.

The result bus keeps the release 1.0 design: each lane's 12 station
registers stand in a region of eight rows by 96 um right above its result
pins (``flow/warp_top/station_regions.tcl``), and the way east to the output
FIFO is the station's, inside the top. Its figures change little (0.951
ns/mm on the station's way to the FIFO, 53 % on Metal5).

.. list-table::
   :header-rows: 1

   * - run bus-plan-8, worst slack (ns)
     - func, setup at slow
     - func, hold at fast
     - shift, setup at slow
     - shift, hold at fast
   * - fill
     - +4.656 (lane 3)
     - +0.343 (lane 0)
     - +37.384
     - +0.343
   * - into the fill stations
     - +4.959 (lane 3)
     - +0.207 (lane 1)
     - +37.686
     - +0.207
   * - command
     - +4.558 (lane 3)
     - +0.473 (lane 1)
     - +37.285
     - +0.473
   * - weights
     - +4.336 (lane 0)
     - +0.440 (lane 1)
     - +37.063
     - +0.440
   * - result
     - +5.387 (lane 3)
     - +0.160 (lane 2)
     - +38.114
     - +0.160
   * - lane reset
     - +3.039 (lane 3)
     - +0.686 (lane 0)
     - +2.114 (lane 3)
     - no hold check
   * - scan in
     - +1.575 (lane 0)
     - +0.239 (lane 3)
     - +29.902
     - +0.239
   * - scan out
     - +1.154 (lane 0)
     - +0.348 (lane 3)
     - +28.781
     - +0.348

Inside the lane (run warp_lane-18) each bus input passes one to three
buffers to its register. The registers of fill data bits 0 to 31 stand at
the south end of channel A, 0.8 to 1.0 mm from their pins, because each
drives the write data pin of that bit on all four banks, whose pins lie on
their south edges. Their input buffer stands with them, so those fill pins
carry up to 240 fF of the lane's own wire, which the top's last repeater
drives.

The two fixed latencies were measured again on the routed netlists
(``make -f tools/signoff_own.mk latency-netlist``, run latency-6). Both
equal their RTL values.

.. list-table::
   :header-rows: 1

   * - latency
     - RTL
     - routed netlists (run latency-6)
     - specification's limit
   * - fill beat at the west port to its bank write in every lane
     - E + 3
     - E + 3
     - 4 cycles
   * - pixel command leaving the head register to ``pix_valid``
     - p + 11
     - p + 11
     - 14 cycles

The script fails when a lane instance, a bus's pins, a routed net, a
netlist, a parasitics file, a budget, the crosstalk bound's parasitics or
one of its own timing runs is missing, when a bus has no timed path in a
mode that needs one, when a budget derived from the plan comes to more than
a third of the period, or when the top exceeds a lane port budget
nominally or under the crosstalk bound. With ``BUS_PLAN_DAMAGE=lane`` the
target takes ``u_lane2`` out of its copy of the top's DEF, and the run stops
with ``BUS PLAN FAIL: the layout holds no lane instance u_lane2``. With
``BUS_PLAN_DAMAGE=budgets`` it cuts the fill, command and weight budgets by
0.5 ns in its copy of the lane's constraints, and on the layouts of run
warp_top-25 it failed under the bound (``func setup command on u_lane3
under the bound (-0.032)``) while every nominal figure still met.

Not measured here:

- The spline evaluator's bus to the tag unit, which stays inside the top
  and crosses no lane pin.
- ``scan_en``, which is constant in both modes and carries no timed path.
- The way from each result station to the output FIFO, which stays inside
  the top and is timed by the top's own sign-off.

Repeaters on the long runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill, command and weight buses run east-west on Metal5 and drop to the
lane pins on Metal4. Route guides hold each bit's run to these layers
(``flow/warp_top/bus_layers.tcl``). Every run carries ``sg13g2_buf_16``,
the first beside its source register and the others in the run's row
(``flow/warp_top/bus_repeaters.tcl``). The flow counts a run's way as the
climb from the source's region to the run's row, the run itself and the
drop to the farthest sink, and splits it into equal steps of at most
800 um. The runs are routed on single spacing. At the slow corner such a
run takes 0.419 ns/mm on the extraction rules' worst context, and
0.640 ns/mm with its coupling counted twice. ``scripts/repeater_plan.py``
derives these figures from the wire's RC and the cell's drive in under a
second and prints the table of candidates on both spacings.

The wire
^^^^^^^^

Metal5 is 0.20 um wide on a track pitch of 0.42 um, so neighbours on
adjacent tracks stand 0.22 um apart. A rule of double spacing would keep
them 0.42 um apart. We take resistance and capacitance from the extraction
rules that sign-off uses (``IHP_rcx_patterns.rules`` of the kit's librelane
set), in the context that gives the most capacitance, with a neighbour on
each side:

.. list-table::
   :header-rows: 1

   * - spacing
     - ground (fF/um)
     - coupling (fF/um)
     - total (fF/um)
     - total at slow (fF/um)
     - at slow, coupling counted twice (fF/um)
   * - single, 0.22 um
     - 0.032
     - 0.239
     - 0.271
     - 0.303
     - 0.570
   * - double, 0.42 um
     - 0.033
     - 0.145
     - 0.178
     - 0.199
     - 0.361

The resistance is 0.440 ohm/um. Sign-off sets every via cut to 20 ohm, and
a repeater reaches Metal5 through four of them, so each stage has 80 ohm at
its driver and 80 ohm at its load. Sign-off's slow parasitics scale every
capacitance by 1.12 (the slow SPEF's ``C_UNIT``), and resistance not at
all. On the 426 nets of run warp_top-26 that run 300 um or more, at least
90 % of it on Metal5, sign-off's slow extraction gives 0.442 ohm/um once
20 ohm a via is taken off.

The rules' worst context puts a neighbour at minimum spacing on both sides
of every um. Few routed runs keep that over their whole length. On the
routed top of run warp_top-26, sign-off's slow extraction gives the 1,392
nets of 500 um or more that ``sg13g2_buf_16`` drives, clock nets aside,
these figures over their whole routed length
(``repeater_plan.py --def --spef`` on that layout):

.. list-table::
   :header-rows: 1

   * - fF/um at slow
     - median
     - 90 %
     - largest
   * - ground
     - 0.110
     - 0.128
     - 0.166
   * - coupling
     - 0.077
     - 0.127
     - 0.226
   * - total
     - 0.187
     - 0.221
     - 0.277

Even the largest stays below the rules' 0.303 fF/um. The choice of cell,
pitch and spacing compares the candidates on the rules. The budgets take
the 90th percentile of the routed runs, 0.221 fF/um, and 0.348 fF/um with
the coupling counted twice, on which the chosen run takes 0.347 and
0.457 ns/mm. The routed top of run warp_top-25 gave 0.219 fF/um in total
and 0.123 fF/um of coupling at the same percentile.

Spacing
^^^^^^^

The plan first routed the runs on double spacing, a non-default rule given
to the run nets after global routing, because it lowers their coupling by
40 %. The detailed router then jogged the runs between tracks to keep the
wider spacing, and each jog took the bit down to Metal3 or Metal2 and back.

.. list-table::
   :header-rows: 1

   * - on the 1,010 run nets
     - double spacing (warp_top-24)
     - single spacing (warp_top-25)
   * - Via4 cuts
     - 21,888
     - 11,430
   * - Via3 cuts
     - 19,841
     - 5,266
   * - Metal2
     - 105 mm
     - 2 mm
   * - Metal3
     - 246 mm
     - 100 mm
   * - Metal5
     - 448 mm
     - 594 mm

On double spacing one fill net to lane 2 took 0.51 ns of wire delay. We
therefore route the runs on single spacing and count their larger coupling
in the crosstalk allowance of the budgets.

Cell and pitch
^^^^^^^^^^^^^^

A stage is one repeater driving its step of wire into the next repeater.
Its delay is the cell's Liberty delay at slow (1.08 V, 125 C) at its input
slew and its whole load, plus the Elmore delay of the wire and vias, both
derated by 5 % as sign-off derates them. The slew at the next input is the
root of the sum of squares of the cell's output transition and ln 9 times
the Elmore delay. The input slew is iterated until it settles, at both
edges, and the worse edge counts. A lumped load and ln 9 both err on the
slow side for the kit's 20 to 80 % thresholds. Where a lane's branch leaves
a run, its repeater drives two branches of a full pitch each, and this tap
is where the slew is largest.

The candidates are ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and every pair of
inverters from ``sg13g2_inv_2`` to ``sg13g2_inv_16`` at one site, at
pitches from 100 to 1,500 um. A candidate must meet these, with the
parasitics as extracted, as sign-off judges them:

- at most 0.5 ns/mm, the plan's aim
- at most 0.4 ns of slew at every repeater input and tap. The lane's pins
  allow 0.5 ns, and the plan keeps 0.1 ns for detours, climbs and drops.
- no load beyond the cell's ``max_capacitance``

The delay with the coupling counted twice is no limit. Its difference to
the delay as extracted is the crosstalk allowance of the budgets, and the
bus plan checks the top against the budgets under the crosstalk bound.

.. list-table::
   :header-rows: 1

   * - repeater, spacing
     - pitch (um)
     - area a bit (um2/mm)
     - ns/mm at slow
     - coupling counted twice
     - largest slew (ns)
     - coupling counted twice
   * - ``sg13g2_buf_16``, single
     - 800
     - 56.7
     - 0.419
     - 0.640
     - 0.30
     - 0.53
   * - ``sg13g2_buf_16``, single
     - 900
     - 50.4
     - 0.414
     - 0.637
     - 0.34
     - 0.61
   * - ``sg13g2_buf_16``, single
     - 1,025
     - 44.3
     - 0.413
     - 0.639
     - 0.40
     - 0.71
   * - ``sg13g2_buf_16``, double
     - 800
     - 56.7
     - 0.327
     - 0.468
     - 0.21
     - 0.35

On single spacing the least area within the limits is ``sg13g2_buf_16``
every 1,025 um. We place it every 800 um. The table's stages end on a
repeater input, but the last step of a run ends on a lane pin with up to
240 fF of the lane's own wire behind it, and that step also carries the
drop from the run's row. The fill runs of lanes 0 to 2 stand highest, up
to 548 um above their pins (lane 1). At 900 um, run warp_top-25 reached
u_lane1/fill_data[16] with 0.529 ns of transition, over the lane pins'
0.5 ns. At 800 um, with the climb and the drop counted in the steps,
sign-off's worst lane pin of run warp_top-26 is u_lane1/fill_data[18]
with 0.479 ns. The shorter pitch costs
12.5 % more repeater area than 900 um and changes the delay by
0.005 ns/mm.

Crosstalk bound
~~~~~~~~~~~~~~~

A coupling capacitor between two nets adds its capacitance to each driver
only while the other net holds still. When the neighbour switches the
other way at the same time, the voltage across the capacitor changes twice
as fast and the driver sees twice the capacitance (the Miller effect).
When it switches the same way, the driver sees none. The crosstalk bound
takes these two ends on every data net: twice the extracted coupling for
setup at the slow corner, and none for hold at the fast corner. It needs
no timing windows and holds whatever the neighbours do. It is pessimistic
wherever two neighbours can't switch together.

Clock nets keep their extracted coupling once. Scaling them as well would
move the launch and capture clocks together with the data, and the slack
would then depend on how the tree shares its delay between the two
(design review, R17). A capacitor between a clock net and a data net is
therefore counted twice or not at all on the data side and once on the
clock side, and every register's clock arrives as in nominal timing. The
clock network is found by the timer from the constraints' clocks, not from
net names.

The bound covers the delay of every data net at both levels, with all the
coupling that the extraction writes. From release 1.2 it judges setup at
slow and hold at fast at every endpoint of both levels and on every path
across a lane boundary, in both modes (own sign-off checks, "Crosstalk
bound"). Both levels are timed flat, the lanes' netlists linked under the
top with their own parasitics. For each failing path the report names the
five nets whose coupling adds most delay and their share of the path's
change. It does not cover:

- timing windows, which would narrow it
- glitches on nets that hold their value, which can upset a register, a
  reset or an SRAM enable without any delay changing. No noise analysis
  was run, and the transition limit of 1.0 ns and the stronger reset trees
  (see `Transition limit`_) are the only measures against them.
- a change of the clock's own delay by coupling
- coupling below 0.1 fF a pair, which the extractor grounds
- coupling between wires more than the minimum spacing apart, which the
  extraction rules report as ground capacitance. The buses run on single
  spacing, so their neighbours' coupling is seen.
- setup at fast and hold at slow, which the flat timing checks nominally
- the lane on its own against its port budgets: the flat run times the
  lanes with the top's real drivers instead

On the release 1.0 layouts the bound failed on four weight bits and one
command bit to lane 3 in func mode (run crosstalk-bound-1, worst -0.849 ns
against +1.093 ns nominal): those buses ran on small inverters whose stages
drove up to 0.25 pF, so their delay followed their coupling. Hold failed
inside both levels without coupling, on SRAM address pins (-0.016 ns at the
top and -0.015 ns in the lane). Release 1.1 fixes both at their cause: the
buses are repeated to plan, and both levels give their SRAMs' inputs more
hold margin (`Hold into the SRAMs`_).

On the release 1.1 layouts (run crosstalk-bound-6, on the parasitics of the
sign-off runs of warp_top-27 and warp_lane-18):

.. list-table::
   :header-rows: 1

   * - mode, check
     - worst at the top, nominal and bound (ns)
     - worst in the lanes, nominal and bound (ns)
     - crossing endpoints
     - worst crossing, nominal and bound (ns)
   * - func, setup at slow
     - +0.863, -0.055
     - +0.541, -0.211
     - 6,316
     - +1.154, +0.748
   * - func, hold at fast
     - +0.053, +0.051
     - +0.100, +0.098
     - 6,316
     - +0.160, +0.090
   * - shift, setup at slow
     - +1.195, +0.918
     - +2.114, +1.492
     - 6,316
     - +2.114, +1.492
   * - shift, hold at fast
     - +0.053, +0.051
     - +0.100, +0.098
     - 744
     - +0.160, +0.090

Every crossing meets under the bound in both modes, and hold meets at every
endpoint of both levels. Setup inside the levels goes negative under the
bound at the top (-0.055 ns) and in the lane (-0.211 ns). Release 1.1 only
reported those paths; judged at every endpoint, the bound fails on these
layouts (run crosstalk-bound-7). The failing paths and their nets are
described in the next section.

Crosstalk repair
~~~~~~~~~~~~~~~~

The paths that failed the bound in release 1.1 are short logic paths, not
bus runs: the vertical filter's partial sums ``partial_low[16..23]`` in the
lane and four tag unit registers at the top. Coupling adds 0.9 to 1.2 ns
to each. The nets that the bound names are driven by small cells
(``sg13g2_xor2_1``, ``o21ai_1``, ``inv_1``, ``buf_1``) and carry more
coupling than ground capacitance, so doubling the coupling nearly doubles
their stage delay (run crosstalk-bound-7). The fix is a stronger driver on
those nets.

Both levels therefore repair their paths under the bound on the detailed
routes, in a hook after detailed routing. The routed block is written as
DEF and extracted the way sign-off extracts it (the router's own extractor
reads other coupling), the data nets' coupling is counted twice at slow and
not at all at fast, and setup at slow and hold at fast are repaired against
those parasitics. The repair may size cells up and add buffers. It moves no
other cell, clones no gate, adds no margin and aims at zero slack. New and
resized cells are legalised with every other cell locked, and only their
nets are routed again. The round repeats, up to three times, until the
block meets the bound.

.. list-table::
   :header-rows: 1

   * - level
     - bounded setup at slow, before and after (ns)
     - cells new or resized
     - nets routed again
   * - lane (warp_lane-19)
     - -0.211, +0.004
     - 8
     - 18
   * - top (warp_top-28)
     - -0.202, +0.128
     - 24
     - 47

The lane's changes are upsized drivers only (``sg13g2_inv_4`` to
``inv_8``, ``nand2_1`` to ``nand2_2``, the buffer of ``net2402`` to
``buf_4`` and five more). Its placement up to detailed routing is that of
release 1.1, so its nets compare by name (run crosstalk-bound-7). The top
is placed again with the new lane views, and its own bounded setup before
the repair was -0.202 ns.

The repair aims at zero, so the lane keeps only +0.004 ns under the bound.
That margin holds only because the hook extracts exactly as sign-off does.
The lane's flat figure under the bound equals its figure alone
(-0.211 ns on both before the repair).

On the release 1.2 working build (run crosstalk-bound-9, on the parasitics
of the sign-off runs of warp_top-37 and warp_lane-24) every endpoint meets.
With the lane's port buffers at the pins the lane keeps +0.093 ns under the
bound. The top's hold under the bound is the thinnest figure (+0.014 ns):

.. list-table::
   :header-rows: 1

   * - mode, check
     - worst at the top, nominal and bound (ns)
     - worst in the lanes, nominal and bound (ns)
     - crossing endpoints
     - worst crossing, nominal and bound (ns)
   * - func, setup at slow
     - +0.917, +0.296
     - +0.581, +0.093
     - 6,316
     - +1.164, +0.895
   * - func, hold at fast
     - +0.076, +0.014
     - +0.070, +0.067
     - 6,316
     - +0.172, +0.115
   * - shift, setup at slow
     - +1.196, +0.794
     - +2.438, +1.776
     - 6,316
     - +2.438, +1.776
   * - shift, hold at fast
     - +0.076, +0.014
     - +0.070, +0.067
     - 744
     - +0.172, +0.115

The earlier working build (run crosstalk-bound-8, warp_top-28 and
warp_lane-19) read +0.128 and +0.004 ns for setup at the top and in the
lanes.

Noise bound
~~~~~~~~~~~

A net that its driver holds can still be upset by its neighbours'
switching: each coupling capacitor injects charge, and the glitch at a
receiver is bounded by Devgan's metric over the net's RC tree. For every
coupling capacitor k on the net, the resistance that its node shares with
the receiver on the way to the driver, the driver's holding resistance
included, times Cc_k V / t_k, summed over k and capped at the supply. t_k
is the aggressor's least transition at the corner, Liberty's 20 to 80 %
figure divided by 0.6 (design review, R25). A net across a lane boundary is
one tree, the lane's part hung on the top's at the lane pin (R19). Both
slow and fast are taken, with each corner's parasitics and transitions.

The holding resistance of a standard cell is the largest slope of its
output delay against load at the smallest input slew, in its Liberty view
(the falling arc for a victim held low, the rising arc for one held high).
Tie cells have no arc, so theirs comes from a DC sweep of their SPICE
model (R23): ``sg13g2_tiehi`` holds with 4,194 ohm at slow and 1,694 ohm at
fast, ``sg13g2_tielo`` with 2,844 and 1,145 ohm (chord to the least margin).

The glitch is judged against the receiver's DC noise margin. Each receiving
cell type and input pin is swept in ngspice with the kit's models, its
other inputs at every non-controlling value, and its unity-gain points give
VIL and VIH: NML = VIL for a victim held low and NMH = VDD - VIH for one
held high. The SRAMs' clock, enable and write-enable pins are swept from
their input stages in the kit's CDL netlists (R24). The table is generated
(``doc/noise_margins.csv``, ``make noise-margins``). The least standard-cell
margin is 0.452 V at slow and 0.525 V at fast; the SRAMs' control pins have
0.501 V and 0.471 V at slow.

The bound judges clock nets, asynchronous resets (the spare flops' tied
resets included), the SRAMs' clock, enable and write-enable pins,
``scan_en``, ``test_mode`` and every net across a lane boundary, and
reports the worst 20 other nets. A DC margin ignores the receiver's
filtering of short glitches, and the least transition is taken for every
aggressor at once, so the bound is pessimistic.

The bound also leaves out coupling between two parts of the victim's own
net (about 320,000 entries a corner), since a held net does not switch
against itself.

It failed on release 1.1 (run noise-bound-1, 627 of 190,876 judged
receivers) and on the first release 1.2 build (run noise-bound-2, 701 of
195,692). Its failing list named three causes, each fixed at its driver
(run record ``runs/warp_top-29-36-noise-causes.rst``):

- Two spare flops' resets hung on a tie that also held the cluster's gates,
  4.2 kohm at slow on a net over both rows. Each flop's reset now has a tie
  of its own beside the pin (see `Spare cells`_).
- Repair after the clock tree had sized the scan-enable and reset trees
  down to ``sg13g2_buf_1`` (4.6 kohm at slow). They get their built sizes
  back (see `Scan and trees`_).
- The lanes' port buffers stood up to 680 um from their pins, so the top's
  last repeater held the lane's wire, which ran beside the other bits of
  its bus. They now stand at the pins (lane floorplan, "Pins").

On the release 1.2 build before the noise repair (run noise-bound-10 on
warp_lane-24 and warp_top-37), 192 of 194,860 judged receivers failed. All
were on 84 of the top's bus runs, 183 of them at fast, behind a
``sg13g2_buf_16`` that holds 131 ohm at fast. The bits of a bus run side
by side at minimum spacing over whole 800 um steps. The worst,
``bus_run_340`` in run warp_top-36, carried 90 fF of coupling to two
neighbouring bits and 850 ohm of wire, so its wire added 1.23 V to the
0.32 V that the holding resistance gave. Failing runs carried a median of
57 fF of coupling at fast, passing runs 23 fF. A repeater every 400 um on
every run cut the failures to five nets in a trial (run noise-bound-7), at
0.09 ns/mm and most of the command's spare, so it was not taken.

Noise repair
^^^^^^^^^^^^

Only the runs that need it get a repeater. The glitch's wire part grows
with the square of the held length, so one repeater partway along leaves a
split run about a third of its glitch. The top's detailed-route stage
does this before the crosstalk repair (``flow/warp_top/noise_repair.tcl``,
run record ``runs/warp_top-38-41-noise-repair.rst``). Each round:

1. The routed top is extracted as sign-off extracts it, and timed at slow
   and at fast for each driver's least transition.
2. ``scripts/noise_repair.py`` bounds every net of a bus or across a lane
   boundary with the metric above, on the top's parasitics alone.
3. Each net at or over 0.85 of its margin gets an ``sg13g2_buf_16``. It
   stands midway between the driver and the sinks in the net's far half,
   and drives those sinks. Only the new repeaters are legalised, and only
   the changed nets are routed again.

The share of 0.85 covers the lane's part of each net, at most 20 um from
the pin to the port buffer, which that bound leaves out. Rounds repeat
until no net is listed, at most ten, because rerouted nets land beside
other runs.

On the working build the rounds listed 292, 122, 43, 15, 5, 5 and 1 nets,
and the eighth listed none: 483 repeaters in all (run warp_top-41, the
same as the trial warp_top-40). The noise bound then passes (run
noise-bound-14 on warp_lane-24 and warp_top-41): none of 194,860 judged
receivers reaches its margin.

.. list-table::
   :header-rows: 1

   * - class
     - worst glitch and margin at slow (V)
     - worst glitch and margin at fast (V)
     - worst receiver
   * - clock
     - 0.251, 0.469
     - 0.382, 0.567
     - a register's clock pin behind a leaf buffer
   * - reset
     - 0.266, 0.469
     - 0.397, 0.567
     - a reset-tree buffer's input
   * - SRAM controls
     - 0.142, 0.471
     - 0.210, 0.565
     - a delay FIFO bank's write enable
   * - ``scan_en``
     - 0.289, 0.467
     - 0.432, 0.567
     - a branch of the scan-enable tree
   * - ``test_mode``
     - 0.068, 0.467
     - 0.079, 0.567
     - a multiplexer's select
   * - across a lane boundary
     - 0.265, 0.452
     - 0.487, 0.567
     - a bus run's repeater (ratio 0.859)

The repeaters cost the buses' longest paths 0.1 to 0.2 ns under the bound.
The command's least spare fell from +0.571 to +0.404 ns, and the fill's
from +0.606 to +0.404 ns (runs bus-plan-11 and bus-plan-15). Every lane
port keeps more than 0.1 ns (integration notes, lane port budgets). The
crosstalk repair closes the top's setup under the bound again.

The nets that the bound only reports include combinational nets in the
top's logic whose bound reaches the supply (1.32 V at fast). They run
beside busy logic and are held by ``sg13g2_inv_1`` or a flop's ``Q_N``. A
glitch there only matters where it reaches a register inside the setup
and hold window. The bound does not judge them and the repair leaves them
(`Open points`_).

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

Both levels repair hold after the tree and again on the global routes,
aiming past every check by a margin (0.1 ns in the lane, 0.15 ns at the
top). Into the SRAMs that margin was spent by the wires. An SRAM's address
and write data need 0.3 to 0.41 ns of hold at the fast corner, and their
nets run up to 0.7 mm. Sign-off's fast extraction scales capacitance by
0.88, which the flow's estimate does not, and the crosstalk bound takes the
data nets' coupling away for hold, about half of a long wire's capacitance.
The data then arrives earlier, and its sharper edge also raises the SRAM's
hold requirement. In the lane of run warp_lane-15 the fill register's
paths into the banks kept +0.061 ns nominally and +0.016 ns without
coupling, and bank 3's address bit 0 failed (-0.011 ns); at the top the
grid SRAM's address failed by 0.016 ns (run crosstalk-bound-1).

The banks' and the SRAMs' clocks are not late: at the fast corner the
lane's fill registers are clocked at 0.496 to 0.517 ns and the banks at
0.491 to 0.496 ns. Each level's hook after the tree therefore sets a hold
uncertainty on its SRAMs' clock pins, 0.2 ns more than elsewhere in the
lane (``BANK_HOLD_MARGIN``) and 0.15 ns more at the top
(``SRAM_HOLD_MARGIN``), and repairs hold once more. The uncertainty stays
in the flow's own constraints for the repair on the global routes. Sign-off
reads the project's constraints, which are unchanged, and the lane's timing
model is the same with and without it. Every path into a bank keeps more
than 3.9 ns of setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - hold at fast (ns)
     - release 1.0 (warp_lane-15, warp_top-23)
     - bank margin alone (warp_lane-16)
     - release 1.1 (warp_lane-18, warp_top-27)
   * - lane, fill into the banks
     - +0.061
     - +0.260
     - +0.286 (+0.201 with every net's coupling left out)
   * - lane, any endpoint, without coupling
     - -0.015
     - +0.057
     - +0.098
   * - top, any endpoint, without coupling
     - -0.016
     - (not built)
     - +0.051

Run warp_lane-16 tried 0.1, 0.2 and 0.3 ns of extra margin: the fill into
the banks kept +0.159, +0.260 and +0.361 ns, and +0.119, +0.233 and
+0.305 ns without coupling, for 76, 90 and 163 hold buffers. Setup moved
between +0.399 and +0.525 ns on a path of the horizontal filter that none
of them touches.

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
- A slow edge is the one that a neighbour moves most. About 1 ns at the
  slow corner is the usual bound for this clock.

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
The delay that coupling adds is bounded by the crosstalk bound above; no
noise analysis was run.

Budgets
~~~~~~~

A lane's input delay is the time from the clock edge to the signal's
arrival at the lane pin, and an output delay the time that the top needs
after the pin. Both count from the mean clock arrival at the lane's
registers (``at_mean_arrival`` in the constraints, which picks the register
nearest that mean as the reference). The lane is closed against these
figures alone, and the top must deliver within them.

The fill, command and weight budgets follow from the bus plan. Each is the
delay from the source register's clock to the farthest lane pin, taken
stage by stage, plus 0.3 ns of skew between the levels and a crosstalk
allowance, rounded up to 0.1 ns:

- The source register is an ``sg13g2_sdfrbp_2`` at slow with a clock slew
  of 0.15 ns. The flow swaps it in after the scan stitch. It drives its own
  net, the first repeater of each run that it starts and its scan
  successor's ``SCD``. A head register also drives the ``sg13g2_buf_4``
  that the flow puts in its region for the loads outside the bus.
- The climb to the run's row, the run and the drop to the farthest pin are
  cut into equal steps of at most 800 um, as the flow places them.
- Another lane's branch leaves the run at the last repeater before it and
  loads that repeater with its drop and its pin.
- The last stage ends on the lane pin, at the largest input capacitance
  that the lane's timing view gives that bus.
- Each stage is timed as above on the routed runs' wire (0.221 fF/um), and
  the crosstalk allowance is the same path with the coupling counted twice
  (0.348 fF/um) less the path as extracted.

The head register and the footprint unit's output register stand at the
centre of the lane pins that they drive. ``cmd_offset`` and ``cmd_pixel``
lie at the lanes' east end, so their register takes a centre of its own.
Each lane's fill station stands midway between the fill queue's port
registers at the west edge and that lane's fill pins, so lane 3's station
stands at x = 1.65 mm, 1.711 mm from its farthest pin.

The source's own net, the climb and the drop depend on the placement of
the regions and rows. We take the largest that the runs to the farthest
lanes show on the routed top of release 1.1 (run warp_top-27; lane 3 for
the fill, lanes 0 and 3 for the others), rounded up to 50 um. The lane
pins' load is the largest in the slow timing view of the lane of release
1.1 (run warp_lane-18), rounded up to 1 fF. ``scripts/budget_figures.py``
measures all four from the top's DEF, the lane's LEF and that view. It
walks back from every lane pin of a bus through buffers to the register
that launches the bit:

- the source's own net is the routed length of the register's output net;
- the climb is the height from the way's first repeater, beside the
  register in its region, to the first repeater in the run's row;
- the drop is the height from the last repeater in the row to the lane pin.

The script fails on a file that it cannot read to the end, on a lane pin
on no net and on a walk that ends anywhere but at a register (seen on a
truncated DEF, on a DEF without one lane pin's connection and on a view
without one pin's capacitance).

.. list-table::
   :header-rows: 1

   * - figure of the derivation, measured in brackets (warp_top-27, warp_lane-18)
     - fill
     - command
     - weights
   * - source register's own net (um)
     - 150 (125.2, ``fill_data[13]`` of lane 3)
     - 250 (248.2, ``cmd_bank_addr[12]``)
     - 250 (214.3, ``cmd_weight[20]``)
   * - climb to the run's row (um)
     - 300 (260.8, ``fill_data[3]`` of lane 3)
     - 200 (158.8, ``cmd_bank_addr[11]`` of lane 3)
     - 100 (64.3, ``cmd_weight[52]`` of lane 0)
   * - drop to the lane pin (um)
     - 350 (327.3, ``fill_addr[0]`` of lane 3)
     - 100 (96.8, ``cmd_pixel`` of lane 0)
     - 250 (217.7, ``cmd_weight[41]`` of lane 0)
   * - lane pin (fF)
     - 228 (227.3, ``fill_data[9]``)
     - 162 (161.2, ``cmd_bank_en[2]``)
     - 55 (54.8, ``cmd_weight[17]``)

Release 1.1 took these figures from runs warp_top-26 and warp_lane-17,
whose layouts are no longer at hand, so the script was checked on the top
of run warp_top-25 instead, where it gives the sources' own nets as 175,
220 and 299 um, the figures noted for that run. Against the release 1.1
figures, the fill's climb grew from 250 to 300 um, the fill pins' largest
load fell from 240 to 228 fF, and ``cmd_bank_en[2]`` carries 161.2 fF
against 134.7 fF. That load takes the command to 2.223 ns, so its budget
is 2.3 ns in release 1.2, fixed before the layouts were built again. The
fill stays at 2.2 ns (2.178 ns before rounding) and the weights at 2.2 ns.
The release 1.2 lane has its port buffers at the pins, so its own pins
carry far less than these loads, and the derivation is pessimistic there.

.. list-table::
   :header-rows: 1

   * - lane ports
     - farthest pin
     - stages (um)
     - clock to output + wire and repeaters + skew + crosstalk (ns)
     - budget (ns)
     - left inside the lane (ns)
   * - ``fill_*`` in
     - ``u_lane3/fill_valid``
     - 787, 787 and 787
     - 0.573 + 1.013 + 0.30 + 0.292 = 2.178
     - 2.2
     - 4.85
   * - ``cmd_*`` in, weights aside
     - ``u_lane0/cmd_bank_addr[0]``, one tap
     - 606, 606 and 606
     - 0.673 + 0.975 + 0.30 + 0.274 = 2.223
     - 2.3
     - 4.75
   * - ``cmd_weight`` in
     - ``u_lane0/cmd_weight[0]``, one tap
     - 631, 631 and 631
     - 0.664 + 0.862 + 0.30 + 0.297 = 2.123
     - 2.2
     - 4.85

The last column is the period less the setup uncertainty (0.22 ns) and the
budget. All three stay within a third of the period (2.424 ns). The
derivation reaches lane 3's fill pins with 0.39 ns of slew, and 0.46 ns
with the coupling counted twice. ``scripts/lane_budgets.py`` computes
every budget from the plan, the lane's LEF and the lane placements. With
``--check`` it fails unless the constraints and the sign-off configuration
carry exactly these values, and it fails when the sum of fill, command or
weights, before it is rounded up, comes to more than a third of the period.

On run warp_top-26 the timing-driven placement had sized 153 of the 347
source registers back to ``sg13g2_sdfrbp_1``, and the command then used
2.124 ns under the crosstalk bound. On ``u_delay_fifo.cmd_bank_addr[29]``,
which drives 99 fF (141 fF with the coupling counted twice), the clock to
output was 0.779 ns (0.966 ns) with 0.63 ns (0.89 ns) of slew. With
``sg13g2_sdfrbp_1`` as source register the derivation itself gives 2.331,
2.499 and 2.425 ns, over the ceiling for the command and the weights. The
flow therefore makes the source registers strong again after the clock
tree, and run warp_top-27 holds all 347 as ``sg13g2_sdfrbp_2``. There the
top uses 1.808, 1.954 and 1.940 ns under the bound, 0.37, 0.24 and 0.19 ns
below the sums before rounding.

The source registers' clocks arrive 0.05 to 0.22 ns after the reference
register of the lane they drive, on the slowest fill, command and weight
bits of warp_top-26, within the 0.3 ns allowed.

The other budgets are not derived from the plan. Each is the largest delay
that the routed top of run warp_top-26 gave any lane with the data nets'
coupling counted twice (run bus-plan-7, on the parasitics of run
crosstalk-bound-5), plus 0.3 ns for the top's movement between layouts,
rounded up to 0.1 ns. A budget never drops below its release 1.0 value.

.. list-table::
   :header-rows: 1

   * - lane ports
     - mode
     - largest delay under the bound (ns)
     - plus 0.3 ns, rounded up
     - release 1.0 budget (ns)
     - budget (ns)
   * - ``rst_n`` in
     - func
     - 2.567 (lane 3)
     - 2.9
     - 3.1
     - 3.1
   * - ``res_data`` out
     - func
     - 0.696 (lane 3)
     - 1.0
     - 0.8
     - 1.0
   * - ``scan_in`` in
     - func
     - 5.158 (lane 0)
     - 5.5
     - 5.2
     - 5.5
   * - ``scan_out`` out
     - func
     - 4.657 (lane 0)
     - 5.0
     - 4.6
     - 5.0
   * - ``scan_in`` in
     - shift
     - 9.558 (lane 0)
     - 9.9
     - 9.6
     - 9.9
   * - ``scan_out`` out
     - shift
     - 9.757 (lane 0)
     - 10.1
     - 9.7
     - 10.1

Every other port has 8.0 ns in shift mode. Minimum delays are 0 ns, and
the top's earliest arrival must not fall below it.

Run bus-plan-8 timed the top of warp_top-27 against these budgets, on the
parasitics of its sign-off run and on those of the crosstalk bound (run
crosstalk-bound-6). Setup counts the data nets' coupling twice at slow, and
hold none at fast.

.. list-table::
   :header-rows: 1

   * - lane ports, func mode
     - budget (ns)
     - largest delay, as extracted and bounded (ns)
     - spare under the bound (ns)
     - smallest delay at fast, as extracted and bounded (ns)
   * - ``fill_*``
     - 2.2
     - 1.619, 1.808 (lane 3)
     - +0.392
     - 0.296, 0.292
   * - ``cmd_*``, weights aside
     - 2.2
     - 1.740, 1.954 (lane 3)
     - +0.246
     - 0.387, 0.376
   * - ``cmd_weight``
     - 2.2
     - 1.737, 1.940 (lane 0)
     - +0.260
     - 0.384, 0.359
   * - ``rst_n``
     - 3.1
     - 2.334, 2.699 (lane 3)
     - +0.401
     - 0.461, 0.415
   * - ``res_data``
     - 1.0
     - 0.410, 0.480 (lanes 3 and 2)
     - +0.520
     - 0.039, 0.021
   * - ``scan_in``
     - 5.5 (shift 9.9)
     - 4.737, 4.892 (lane 0)
     - +0.608
     - 0.174, 0.151
   * - ``scan_out``
     - 5.0 (shift 10.1)
     - 4.651, 4.971 (lane 0)
     - +0.029
     - 0.247, 0.209

For outputs the smallest delay is the hold time that the top needs past the
clock at the lane, which the lane's minimum output delay of 0 covers. The
scan output of lane 0 keeps least under the bound. Its budget follows the
top's delay on run warp_top-26 (4.657 ns under the bound), and on run
warp_top-27 the same port takes 4.971 ns.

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
- The spare flops are made before the stitch and chained like every flop:
  the lane's 1,415 flops, 22 of them spares, form chains of 708 and 707, and
  the top's 78 spare flops share its ``clk`` chains (run warp_top-27).


Spare cells
-----------

Both levels carry spare cells for metal-only changes, in clusters on a
regular grid over each level's standard-cell rows, so that every standard
cell lies within 150 um of a cluster's centre. The lane's spares are part of
the one lane layout, so each of ``u_lane0`` to ``u_lane3`` holds them. How a
change uses them is in the integration notes ("Spare cells").


Cluster
~~~~~~~

Each cluster is two rows high and 24.96 um wide, and its cells take 170.6 um2. The gates and
their two ties stand in the lower row, the flop and the tie of its reset in the upper row.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - tied to
     - reason
   * - ``sg13g2_inv_2``
     - 2
     - one low, one high
     - an inversion or a small repeater; size 2 drives the wire of up to 150 um to the logic it serves for 0.48 um more than size 1
   * - ``sg13g2_nand2_2``
     - 1
     - low
     - any two-input function with the inverters
   * - ``sg13g2_nor2_2``
     - 1
     - high
     - as the NAND2; size 2 because the kit's NOR2 rises through two series PMOS
   * - ``sg13g2_mux2_2``
     - 1
     - low (``A0``, ``A1``, ``S``)
     - a select or bypass, or with an inverter any two-input function
   * - ``sg13g2_buf_8``
     - 1
     - high
     - a strong driver for a long or heavily loaded net; it is the reset trees' upper cell, whereas ``sg13g2_buf_16`` takes twice the width for a rare need
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``D`` low, ``RESET_B`` high
     - the design's scan flop, so a spare register is chained and clocked as every other
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - (drivers)
     - seven and four loads, within the kit's fanout limit of 8; a change can also take a constant from them
   * - ``sg13g2_tiehi``
     - 1
     - (driver)
     - the flop's reset alone, beside its pin. Shared with the gates, the tie's 4.2 kohm held a net that its neighbours moved by 0.60 V against a margin of 0.46 V at slow (run noise-bound-2)

Seven of the ten cells are spare logic. Every gate input is tied and every
gate output left open. The flop's clock is on the level's ``clk`` port net
ahead of every clock gate, its scan enable on ``scan_en``, its scan input is
left to the stitch, and only its data input is tied.

Flow
~~~~

``flow/common/spare_cells.tcl`` makes and places the clusters after the scan
swap and before the first placement:

- At the top it runs at the end of the floorplan hook, after the station and
  bus regions and the bus repeaters.
- In the lane it runs after the macro step, because the banks, their capture
  registers and the window region are placed there, after the floorplan
  hook.

The script finds the level's cell rows (the rows less every macro with its
placement halo and less any gap of at most 40 um between side by side
macros, the plain channels between the lanes) and the free rows (the cell
rows less every region, placement blockage and already placed cell). Each
cluster is fixed (``FIRM``) at legal sites, so placement does not move it and
the rows stay as the floorplan made them. The gates, ties and tie nets are
dont_touch. The flop is not, since a dont_touch flop would stop the tree
builder. The scan stitch chains the flops and the clock tree balances them.

Grid and count
~~~~~~~~~~~~~~

A square grid cell of pitch p keeps every point within p / sqrt(2) of its
centre, so a reach of 150 um allows a pitch of 212.1 um. The grid spans the
extent of the cell rows with the fewest columns and rows that keep the pitch
within 212.1 um. A grid cell with cell rows in it takes its cluster at the
free place nearest its centre. Where a region or a macro still keeps some
row point beyond 150 um from every cluster, a cluster is added at the free
place nearest that point.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - clusters
     - spare cells and ties
     - farthest cell from a cluster
   * - lane
     - 5 x 4, 3 cells over the banks without rows
     - 185.57 x 208.84
     - 17 on the grid, 5 added
     - 154 and 66, 3,752 um2
     - 144.7 um (run warp_lane-22)
   * - top
     - 19 x 4
     - 203.65 x 172.94
     - 76 on the grid, 2 added
     - 546 and 234, 13,303 um2
     - 147.7 um (run warp_top-35)

In the lane the window region takes x = 615 to 738 um over the core's full
height, so the grid column over it takes its clusters from the region's east
edge, and four clusters are added there to cover the region's west side. A
fifth covers the north-west corner of the band above the banks. At the top
the two added clusters stand in the gap between the SRAM pairs at the north
edge.

The share follows from the contents and the grid. Sign-off counts 12,268
logic cells in the lane's synthesized netlist and 51,813 at the top (buffers
and ties aside), so 1 % is 123 and 518 cells, or 17.5 and 74 clusters of
seven. The grid alone gives 17 and 76 clusters. With the added clusters the
spares are 1.26 % of the lane's logic cells and 1.05 % of the top's. In the
routed layouts, where repair has added cells, the layout checks count 1.23 %
of 12,509 and 1.01 % of 53,887 logic cells.

Each lane holds 22 clusters and the top 78, so the engine has 166 clusters
in all.

Area
~~~~

The spares, like the bus repeaters, are made in the layout, so the
synthesized netlist and the outline stay as they were. The layout checks
judge the starting utilization on the netlist's cells and report it with
the added cells beside it (runs warp_lane-18 and warp_top-27).

.. list-table::
   :header-rows: 1

   * - level
     - starting utilization, netlist (judged)
     - with the spares (and at the top the bus repeaters)
     - placed
     - routed, fill aside
   * - lane (core less the banks)
     - 51.9 % (52 within 1 point)
     - 52.8 % (spares 3,593 um2)
     - 
     - 60.6 % (243,670 um2)
   * - top (the strip's rows)
     - 51.9 % (52 within 2 points)
     - 55.5 % (repeaters and spares 84,361 um2)
     - 59.8 %
     - 63.1 % (1,474,518 um2)

.. list-table::
   :header-rows: 1

   * - level
     - logic cells of the netlist, sign-off (planned at RTL freeze)
     - cells as routed, fill aside
     - of them spares and ties
     - of them bus repeaters
   * - lane
     - 12,268 (12,500)
     - 16,145
     - 198
     - 
   * - top
     - 51,813 (52,000)
     - 74,450
     - 702
     - 1,579

Sign-off's size check counts the synthesized netlist, which holds neither
the spares nor the repeaters, so both levels stay within their planned
size. The spares are 1.23 % of the lane's 12,509 logic cells as the routed
layout counts them and 1.01 % of the top's 53,887.

Checks
~~~~~~

The layout checks count the clusters and their spare share (0.75 to 1.5 %
of the layout's logic cells), and check each cluster's contents, that every
spare is fixed, that every gate input is tied and every gate output open,
dont_touch on gates and ties but not on the flop, and the flop's clock
(``clk`` through buffers and inverters only, no clock gate), scan enable,
tied reset and tied data. They measure the largest distance from any
standard cell's centre to its nearest cluster's centre and fail above
150 um. On the release layouts, which have no spares, both checks fail on
the cluster count, the share and the distance.

The scan shift simulation runs every chain with its spare flops. A spare
flop has no reset, so its content is unknown after the reset until it has
shifted out. The testbench allows an unknown sample exactly where a flop
without reset reaches the output, and nowhere else.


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
     - hold aimed 0.1 ns past every check, at both corners, and 0.3 ns past it into the banks
     - the banks' write data and mask need 1.05 ns of hold at slow and 0.41 ns at fast, and the kit's SRAMs have needed that margin once extracted; the banks' inputs more, for the crosstalk bound (see `Hold into the SRAMs`_)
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

On release 1.1 (run views-2, on warp_lane-18 and warp_top-27) the view
check passes at both levels: every port path of each timing view agrees
with the level's own timing within 5 ps, and ``rst_n`` reads 0.232 ns
pessimistic. Figures of earlier runs below name their run.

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

ECO 1
-----

Release 1.3 is release 1.2's routed top with a metal-only change of its
gates (the interface note gives the function, "Counts"; the release notes
list the cells and nets). ``rtl/``, the flow and the constraints stay as
release 1.2, so ``make`` rebuilds release 1.2's routed top, and the ECO
stage (``make eco1-final``) starts from its final DEF in every build. No
cell is added, removed, moved or resized. Only Metal1 to Metal4 and Via1 to
Via3 change, so a respin remakes at most those seven masks.

The patch was read off release 1.2's synthesis around the registers that
the change drives, not taken from the patched RTL's synthesis, which is
structured differently (54,167 cells against 54,573 by sign-off's count) and only serves as
sign-off's reference for equivalence. It uses the spare clusters nearest
those gates, ``spare_14_3`` beside the register file and ``spare_16_3``
and ``spare_17_3`` beside the AHB slave's read data.

We route the patch nets alone. An incremental route of the whole top
reruns the router's first passes and moves neighbours and clock trunks
whatever is marked fixed, and the strip's neighbours are the Metal5 bus
runs, so the stage works in three sessions on the DEF:

1. The patch moves pins to new nets and clears the wires of every net whose
   pins changed (``flow/warp_top/eco1_patch.tcl``). The spare cells and
   their ties are dont_touch, so the hold is lifted for each edit alone.
2. A second session loads that DEF, holds every other routed net as a
   special net with its own shapes, routes the patch nets on Metal2 to
   Metal4, checks their antennas and layers and writes them out
   (``flow/warp_top/eco1_route.tcl``). Their wiring is spliced into the
   patched DEF (``scripts/def_splice.py``), which fails on a net whose pins
   differ between the two files.
3. A third session reads the final DEF into the database that the views and
   own checks take, and gives it release 1.2's dont_touch marks, placement
   statuses, routing layers and core area, which the DEF does not carry
   (``flow/warp_top/eco1_database.tcl``).

Synthesis built the drop clear twice, once for the low bits as an AND4 and
once for bit 5 and the high bits from a NOR2 that the commit shares, so
both had to change (run warp_top_eco1-1). The first try of ID bit 1 took
word 0's NAND4_1 to a spare 100 um away and slowed its edge to 1.036 ns
against the 1.0 ns limit. The ID read's own term, which already drives the
other ID bits, now reaches the multiplexer through the buffer of the
cluster beside its driver. The router found no access to
``spare_16_3_inv_a/Y`` under the held neighbours, so the inverter of
``spare_16_3`` is not used. Runs ``warp_top_eco1-1`` to ``-5`` have the
record.

The touched paths lose up to 0.78 ns of setup (``hrdata[1]`` on ``hclk``,
+7.034 ns left) and 0.44 ns on the count registers (+3.043 ns left), and
no hold (``make eco1-paths``). No hold or slew repair was needed, so no
spare buffer or inverter was spent on it.

Release 1.4: the 148.5 MHz grade
--------------------------------

The grade is release 1.3's function, rebuilt on the base layers at a
``clk`` period of 6.734 ns. It drops into release 1.3's slot, so the top's
die, pins, pin order and TopMetal2 straps stay, and the lane keeps its
outline and pin places. Releases 1.2 and 1.3 keep rebuilding beside it.

Sources and settings
~~~~~~~~~~~~~~~~~~~~

- The RTL is ECO 1's patched copy (``build/eco1/src``). No report asked for
  an RTL change, so the grade has no RTL patch of its own and no register
  moves across logic.
- The constraints are generated from release 1.3's by
  ``scripts/grade_constraints.py`` (``make grade-constraints``). Only the
  ``clk`` period (7.2727 to 6.7340 ns) and the crossings' bound (7.0 to
  6.5 ns) change, as ``make grade-constraints-diff`` shows. The port delays
  stay in nanoseconds.
- Each grade level has a flow configuration that includes the released one
  (``flow/warp_lane_148mhz/config.mk``, ``flow/warp_top_148mhz/config.mk``),
  and builds under ``build/grade_148mhz``. The stage stamps read both
  files, so a grade setting redoes only the grade's stages.
- Shared scripts take a grade value only from a variable whose default is
  release 1.3's (``CROSSING_BOUND`` for the test-mode reset's repair bound).
  ``make`` holds the rebuilt final DEFs of release 1.2's lane and top and
  release 1.3's ECO'd top to checksums recorded at release 1.3
  (``flow/released_defs.sha256``, ``scripts/released_defs.py``), and stops on
  a difference. A clean checkout rebuilt all three equal (run released-1).
  With the lane's placement density at 0.62 the lane's DEF differed, and
  ``make`` stopped at ECO 1's script, whose named nets no longer existed (run
  released-fault-1).

First run
~~~~~~~~~

Release 1.3's routed layouts timed at 6.734 ns lose 0.539 ns on every
``clk`` path and keep their hold (runs warp_lane_148mhz-1,
warp_top_148mhz-1, and the run record grade-first-run). Sign-off's timing
still passes, with +0.043 ns in the lane and +0.374 ns at the top. The
crosstalk bound fails on 128 lane endpoints and 21 top endpoints:

.. list-table::
   :header-rows: 1

   * - class of path
     - setup at 6.734 ns, nominal
     - under the bound
   * - lane, horizontal filter rows into the vertical partial sums
     - +0.042 ns
     - -0.446 ns
   * - lane, window
     - +0.573 ns
     - -0.303 ns
   * - top, spline evaluator
     - +0.373 ns
     - +0.163 ns
   * - top, tag unit
     - +0.672 ns
     - -0.266 ns
   * - top, output FIFO behind lane 0's result station
     - +0.977 ns
     - -0.295 ns
   * - buses (fill, command, weights)
     - +3.771, +3.925, +3.909 ns
     - +3.500, +3.724, +3.658 ns
   * - scan ports into the lanes
     - +0.587 ns
     - +0.281 ns

The lane's worst path gains 0.488 ns from coupling, spread over many nets,
none over 12 % of it.

Closure
~~~~~~~

Both levels closed on the first layout with the grade's constraints alone,
without a change of regions, density or RTL:

- Synthesis at 6.734 ns, with the same effort and goal as release 1.3's,
  took the lane's estimate from a 0.14 ns margin at 7.27 ns to 0.13 ns at
  6.73 ns for 0.2 % more area (12,674 cells), and the top to 54,291 cells
  with 0.03 % less area (run warp_top_148mhz-2).
- The lane's crosstalk repair on the detailed routes now aims at the grade's
  period. It took the lane from -1.008 ns under the bound to +0.022 ns in
  two rounds (run warp_lane_148mhz-2).
- The top's first layout passed sign-off (run warp_top_148mhz-3) but failed
  the noise bound on the scan enable's port net (run noise-bound-19).
  Global placement had pulled the scan enable tree's root 1.7 mm from its
  pin, a repair buffer then split the port net, and the port's driver saw a
  glitch of 1.08 V against a margin of 0.57 V. The grade's top now puts the
  root back beside its pin before repair and detailed placement
  (``flow/warp_top_148mhz/fanout_roots.tcl``). No receiver fails since, and
  the top's setup under the bound rose from +0.012 to +0.032 ns (runs
  noise-bound-21 and crosstalk-bound-20).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - grade
   * - lane setup, hold (sign-off)
     - +0.582, +0.070 ns (warp_lane-26)
     - +0.083, +0.090 ns (warp_lane_148mhz-3)
   * - top setup, hold (sign-off)
     - +0.913, +0.100 ns (warp_top_eco1-7)
     - +0.695, +0.118 ns (warp_top_148mhz-5)
   * - setup under the bound: top, lanes, crossings
     - +0.243, +0.093, +0.820 ns (crosstalk-bound-14)
     - +0.032, +0.104, +0.913 ns (crosstalk-bound-20)
   * - hold under the bound: top, lanes, crossings
     - +0.014, +0.067, +0.113 ns (crosstalk-bound-14)
     - +0.068, +0.089, +0.139 ns (crosstalk-bound-20)
   * - flat timing, func setup at slow, typical, fast
     - +1.126, +2.074, +2.584 ns (flat-timing-10)
     - +1.104, +1.806, +2.200 ns (flat-timing-16)
   * - lane cells placed, cell area
     - 16,182, 244,519 um2 (warp_lane-26)
     - 16,662, 250,224 um2 (warp_lane_148mhz-3)
   * - top cells placed, cell area
     - 76,912, 1,575,124 um2 (warp_top_eco1-7)
     - 75,696, 1,559,676 um2 (warp_top_148mhz-5)
   * - power on the workload, IR drop at the top
     - 131.3 mW, 0.092 % (warp_top_eco1-7)
     - 139.2 mW, 0.100 % (warp_top_148mhz-5)

The lane's worst setup at sign-off is now a scan input in functional mode
(``scan_in[0]`` to the added spare flop), whose budget of 5.5 ns leaves the
lane 1.01 ns of the period. The filter's paths keep +0.104 ns under the
bound.

Bus plan at 6.734 ns
~~~~~~~~~~~~~~~~~~~~

The repeaters, layers and stations stay as release 1.3's: ``sg13g2_buf_16``
every 800 um on single spacing, Metal5 runs with Metal4 drops, and the same
stations per path. None of the repeater limits depends on the period. The
lane's pins stay where release 1.3 placed them, and the budgets derived at
the grade's period (``make grade-bus-plan-derive``) equal release 1.3's:

.. list-table::
   :header-rows: 1

   * - bus
     - derived sum, share of 6.734 ns
     - budget, share
     - the grade's top under the bound, worst lane
     - spare
   * - fill
     - 2.178 ns, 32.3 %
     - 2.2 ns, 32.7 %
     - 1.718 ns, lane 2
     - +0.482 ns
   * - command
     - 2.223 ns, 33.0 %
     - 2.3 ns, 34.2 %
     - 2.102 ns, lane 0
     - +0.198 ns
   * - weights
     - 2.123 ns, 31.5 %
     - 2.2 ns, 32.7 %
     - 1.916 ns, lane 0
     - +0.284 ns

The derivation's farthest pins are lane 3's for the fill and lane 0's for
the command and weights, as at release 1.3. The least setup spare of any
lane port under the bound is now the command's to lane 0, +0.198 ns; at
release 1.3 it was the result's to lane 1, +0.131 ns (runs bus-plan-23 and
bus-plan-16).

The ceiling of the derivation is a third of the period. It bounds the
derived sum before the sum is rounded up to its budget: 2.424 ns at
7.2727 ns and 2.245 ns at 6.734 ns. The command's sum of 2.223 ns is
within it, and only its rounded budget of 2.3 ns is above, so the lane
keeps 4.21 ns of the period behind its command pins, where it uses at most
0.53 ns. The grade's bus plan check holds every lane port to 0.1 ns of
spare under the bound (runs bus-plan-23 and bus-plan-24).

Release 1.5: both tops laid out again
-------------------------------------

Release 1.5 mends the core reset of the registers that drive the grid
SRAMs (microarchitecture notes, "Common signals"), so both tops are
synthesized and laid out again from ECO 1's patched copy of the RTL with
the flow and floorplan of release 1.4. The lanes are release 1.4's, rebuilt
byte for byte. Both tops keep release 1.2's die, pin section and TopMetal2
shapes exactly (compared line by line in the DEFs), and the grade's frozen
check holds its top to the released one. Three changes of the top's flow
came out of the first layouts (run record warp_top-45 to warp_top-47):

- Fanout tree roots. The hook that puts the root of the scan enable's
  fanout tree back beside its pin before the repair now serves both tops.
  Global placement had pulled the released top's root 1.74 mm away, and 23
  scan enable receivers failed the noise bound.
- Noise repair of the scan enable's tree. The flow's noise repair bounds
  the scan enable's whole buffer tree, traced from the port through every
  buffer, as well as the bus runs and the crossings. A repair buffer of the
  tree beside the bus runs' noise repeaters had reached 1.46 times its
  receivers' margin, unseen by the repair.
- Hold of the lanes' results. The 48 result station registers take a hold
  uncertainty in the clock tree stage's repair (``RESULT_HOLD_UNCERTAINTY``),
  because the top's hold slack through the lane's view also holds the
  lane's own clock to output beyond its insertion, and the general margin
  left lane 1 8 ps short of its hold budget of 0 ns. The released top takes
  0.20 ns, derived from the fast view's tables, which keeps its results
  0.137 to 0.165 ns of hold. At 6.734 ns that left the results no setup
  under the crosstalk bound, so the grade takes 0.11 ns, from the share
  measured on the released top's layout.

Open points
-----------

- The noise bound holds because bus runs that need it have a repeater
  partway along (see `Noise repair`_), which is a driver fix. No grounded
  shield was built between bus bits, since OpenROAD has no shielding
  command. The repair selects on the top's parasitics alone, at 0.85 of the
  margin, and the flat bound judges the result. Its worst crossing receiver
  keeps 0.859 of its margin (run noise-bound-14).
- The noise bound only reports nets outside its classes. The top's worst
  20 of those, combinational nets in the logic, reach the supply under the
  metric at fast. None was repaired.
- The crosstalk repair aims at zero slack under the bound. The top keeps
  +0.014 ns of hold and the lanes +0.093 ns of setup there (run
  crosstalk-bound-9).
- The command and weight runs take 0.490 and 0.503 ns/mm (run bus-plan-8),
  at the plan's aim of 0.5 ns/mm; their taps feed a second lane from a
  repeater partway along.
- The lane budgets' derivation takes its figures from release 1.1, as the
  plan asks, so the lane pins' load in it (up to 228 fF) is far above what
  the release 1.2 lane, with its port buffers at the pins, presents.
- The extraction reports coupling only between wires at minimum spacing, so
  the bound sees no coupling between wires farther apart.
- The placement estimate that repair works on after the clock tree reads
  the top's worst setup endpoints up to 0.85 ns apart from sign-off (run
  warp_top-23, func mode). Repair on the global routes catches them.
- The lane's Metal2 fill is cut to the gaps between its wires, since the
  fixed pattern left it at 33.97 % against M2.j's 35 %. That fill stands
  0.42 um from the lane's Metal2 wires, the least spacing that the kit
  allows (integration notes, "Metal fill and
  density"). A keep-out of 0.5 um would still give about 37.9 %, with less
  coupling.
