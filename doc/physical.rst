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
Nothing here has been routed yet.

.. image:: ../runs/warp_lane_placed.png
   :width: 480

The lane after detailed placement (run warp_lane-05): the four banks in the
south-west, the two channels between them, the corridor on the east, and the
pins on the north edge. TopMetal1 straps run north-south.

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
- The width is fixed by a bank (784.48 um), its 4.8 um keep-out and a corridor
  of about 200 um, which gives 2,061 sites of 0.48 um (989.28 um). The height
  is then 207 rows of 3.78 um (782.46 um).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 998.88 x 790.02 um
   * - core
     - 989.28 x 782.46 um, inset 4.80 um at the sides and 3.78 um at the bottom and top
   * - banks
     - 4 x 784.48 x 118.78 um, 372,722 um2
   * - standard cells at the start
     - 208,669 um2, 52.0 % of the free area (75.1 % with the banks)
   * - rows left free by the banks and their keep-outs
     - 371,139 um2, of which the cells take 56 %

The plan's lane of about 1.02 x 1.31 mm assumed 20 um2 a cell. The lane
synthesizes to 14.5 um2 a cell, and so it is 0.78 mm tall, not 1.31 mm. See
`Open points`_ for what that does to the outline.

Banks
~~~~~

The banks (``u_bank0`` to ``u_bank3``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``)
are stacked in the southern part, flush with the west edge of the core. Their
pins are on Metal2 along the bottom edge in R0, spread over the whole width,
so we pair them across common channels.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - lower left (um)
     - pins face
   * - ``u_bank0``
     - MX
     - (4.80, 3.78)
     - north, into channel A
   * - ``u_bank1``
     - R0
     - (4.80, 170.10)
     - south, into channel A
   * - ``u_bank2``
     - MX
     - (4.80, 298.62)
     - north, into channel B
   * - ``u_bank3``
     - R0
     - (4.80, 464.94)
     - south, into channel B

- Each channel is twelve rows (45 um) between the pin edges. Bank 1 and
  bank 2 stand back to back, two rows apart, with no rows between them.
- Keep-outs are 4.8 um at a bank's sides and one row at its long edges. The
  rows are cut there, so no cell lands in them.
- A bank's read data comes 5.15 to 5.43 ns after the clock edge, and its
  output pins drive at most 64 fF. Each capture register is therefore fixed
  straight beside its pin, in the two channel rows nearest its bank, before
  placement, and the read data nets are kept from repair. The four capture
  clock gates are fenced into their channels. The placer fills the rest of
  the channels with the banks' address and write data logic.
- The banks' Liberty and LEF are taken from the PDK. The flow platform's copy
  of the Liberty gives the read data's capacitance limit as 6.4e-14 in a
  picofarad library, which no wire can meet (run warp_lane-03).

Corridor and northern part
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks block Metal1 to Metal4, and Metal5 runs east-west, so every
north-south signal passes the 200 um corridor east of the banks on Metal2 and
Metal4 (832 vertical tracks). About 300 nets need it: the four 48-bit read
words going north to the window, and the write data, addresses and enables
going south. The fill, command and weight registers, the window and the
filter are placed above the banks and in the corridor.

Pins
~~~~

Every port is on the north edge, on Metal4, where the top's buses drop in.
The groups are placed by ``flow/warp_lane/pins.tcl`` over the logic that
they feed.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - x (um)
   * - scan
     - ``scan_in[1:0]``, ``scan_en``, ``scan_out[1:0]``
     - 20 to 80
   * - result
     - ``res_data[11:0]``
     - 100 to 200
   * - weights
     - ``cmd_weight[63:0]``
     - 220 to 499
   * - clock and reset
     - ``clk``, ``rst_n``
     - 519 to 559
   * - command
     - ``cmd_pixel``, ``cmd_offset``, ``cmd_bank_en``, ``cmd_bank_row``, ``cmd_bank_addr``
     - 579 to 779
   * - fill
     - ``fill_valid``, ``fill_bank``, ``fill_addr``, ``fill_data``
     - 799 to 979, above the corridor, where the fill register sits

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
- The kit's fanout limit of 8 binds the clock tree as well as the data.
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

The lane's grid has three layers.

- Metal1 rails, 0.44 um, along the rows.
- TopMetal1 straps, 3.2 um wide at a 50.16 um pitch (19 VDD and 20 VSS), the
  full height of the lane. They are the lane's supply pins, where the top's
  TopMetal2 straps land.
- Metal5 straps across each bank, 2.0 um wide at a 20 um pitch, joined to the
  bank's Metal4 supply pins below (``VDD!`` in the lower 38.8 um,
  ``VDDARRAY!`` in the upper 73.3 um, ``VSS!`` the full height) and to
  TopMetal1 above. ``VDD!`` and ``VDDARRAY!`` both join VDD.

Over the logic, the rails join TopMetal1 directly and Metal5 carries signals
only (run warp_lane-02). The top adds Metal1 rails, Metal5 and TopMetal1
straps in the strip, and TopMetal2 straps over the whole die for chip power.

The static drop is limited to 3 % of the supply a rail, split as 1.5 % in
the lane and 1.5 % at the top, since their drops add. The top's drop is
taken from TopMetal2 points at the chip's bump pitch. Neither has been
measured yet.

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

Open points
-----------

- With the lane at 0.78 mm the die comes to about 4.12 x 1.14 mm, 3.6:1,
  against the 2.5:1 outline. Keeping 52 % in the lane, the outline can only
  be met by a taller strip or by lanes of another shape. The outline is fixed
  from both levels' measured areas at RTL freeze.
- Hold is not yet repaired. Before the clock tree the banks' write data
  pins miss it by up to 0.36 ns at the slow corner (run warp_lane-05).
- Repair warns that neighbours could upset ten nets of the lane's reset
  tree. This is to be checked after routing.
