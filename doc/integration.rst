Integration of the warp engine
==============================

The warp engine is handed to the chip as one hard block, ``warp_top``, which
holds the strip of common units and its four lanes. The chip carries two
engines, one in the row of each effects channel, so the integrator places
the same block twice. Each copy has its field-store controller to the west,
its keyer to the east, and the AHB-Lite fabric and raster timing to the
north.

These notes give what the chip must provide and what it must leave alone.
They describe release 1.1. Figures name the run or the document section
that they come from. The layout figures are those of the routed lane of run
warp_lane-18 and the routed top of run warp_top-27, and the pin places and
straps are read from the top's DEF (``6_final.def`` of the top flow). Where
the project's documents do not settle a point, we say that it is not
specified.

The lane's sign-off of run warp_lane-18 passed. The top's sign-off of run
warp_top-27 passed every check except ``levels``, which reads the lane's
sign-off report. The top's run came before the lane's recorded run, so
``levels`` read the lane's previous report, which said FAIL.

Outline and placement
---------------------

The die is 3,878.88 x 1,549.80 um (6,011,488 um2, 2.503 : 1), long side west
to east (README, "Targets and results", run warp_top-27). Its sizes are
derived in the physical design notes ("Top level as placed"), and the
regions below are those of the same run.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 3,878.88
     - 0 to 1,549.80
   * - strip (185 rows of 3.78 um)
     - 4.80 to 3,874.08
     - 846.72 to 1,546.02
   * - ``u_lane0`` to ``u_lane3`` (937.44 x 842.94 um each)
     - 4.80, 982.08, 1,959.36 and 2,936.64 at their west edges
     - 3.78 to 846.72
   * - channels between the lanes (39.84 um each)
     - 942.24, 1,919.52 and 2,896.80 at their west edges
     - 3.78 to 846.72

The block is placed in R0 in both rows. The pin sides follow the neighbours,
and the power grid was measured only in that orientation, so a mirrored or
rotated copy is not covered by any run.

The keep-outs inside the block are set by its own floorplan. The channels
between the lanes hold no rows and no cells, and the SRAMs keep 9.6 um
beside and 7.56 um below them (physical design notes, "Placement
settings"). The block asks nothing of the chip around its outline beyond
access to its pins. A halo or a spacing to the neighbouring blocks is not
specified.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Inside its outline the block uses every layer from Metal1 to TopMetal1.
The strip routes signals up to TopMetal1, and the lanes route up to Metal5
with their grid on Metal5 and TopMetal1. The TopMetal2 straps cover the die
from west to east every 30 um. The chip must therefore route no signal over
the block. TopMetal2 over the
block carries chip power only, and the chip joins it on the straps
described under `Power`_. Sign-off's routing check found no net above
TopMetal1 and no supply above TopMetal2 (run warp_top-27).

Pins
----

Every signal pin is a 0.20 x 0.72 um shape at the die edge, on Metal3 on the
west and east edges and on Metal4 on the north edge. The south edge has no
pins. Positions are the pin centres, measured along the edge from the die's
south-west corner. Bit 0 of every bus lies at the low end of its range. The
block has 424 signal pins and the two supply pins. Shapes, layers and
positions are those of the routed top of run warp_top-27, and its LEF
carries the same 424 pins (run views-2).

Budgets count from the mean clock arrival at the engine's registers, as
given in the constraints of each mode. The "inside" column is what the
engine keeps of the cycle: the period, less the setup uncertainty of
0.22 ns and the budget. Every input is timed with an ``sg13g2_buf_4``
driving it and every output with a load of 20 fF, and every transition is
held to 1.0 ns. Minimum delays are 0 ns throughout.

West edge, field-store controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin or bus
     - dir
     - layer
     - y (um)
     - clock
     - budget (ns)
     - inside (ns)
   * - ``fs_fill_data[191:0]``
     - in
     - Metal3
     - 882.84 to 1,352.82
     - ``clk``
     - 3.3 input delay
     - 3.75
   * - ``fs_fill_slot[5:0]``
     - in
     - Metal3
     - 1,354.92 to 1,367.52
     - ``clk``
     - 3.3 input delay
     - 3.75
   * - ``fs_fill_valid``
     - in
     - Metal3
     - 1,370.04
     - ``clk``
     - 3.3 input delay
     - 3.75
   * - ``fs_req_flush``
     - out
     - Metal3
     - 1,386.84
     - ``clk``
     - 2.9 output delay
     - 4.15
   * - ``fs_req_slot[5:0]``
     - out
     - Metal3
     - 1,390.20 to 1,405.74
     - ``clk``
     - 2.9 output delay
     - 4.15
   * - ``fs_req_valid``
     - out
     - Metal3
     - 1,408.68
     - ``clk``
     - 2.9 output delay
     - 4.15
   * - ``fs_req_x[17:0]``
     - out
     - Metal3
     - 1,412.04 to 1,466.22
     - ``clk``
     - 2.9 output delay
     - 4.15
   * - ``fs_req_y[17:0]``
     - out
     - Metal3
     - 1,469.16 to 1,523.34
     - ``clk``
     - 2.9 output delay
     - 4.15

East edge, keyer
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin or bus
     - dir
     - layer
     - y (um)
     - clock
     - budget (ns)
     - inside (ns)
   * - ``pix_data[47:0]``
     - out
     - Metal3
     - 990.78 to 1,385.16
     - ``clk``
     - 2.9 output delay
     - 4.15
   * - ``pix_ready``
     - in
     - Metal3
     - 1,393.56
     - ``clk``
     - 3.6 input delay
     - 3.45
   * - ``pix_valid``
     - out
     - Metal3
     - 1,401.96
     - ``clk``
     - 2.9 output delay
     - 4.15

North edge, test, clocks, raster timing and AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north pins stand only where no SRAM lies below them: test at the west
end, the core clock, reset and raster timing in the gap between the SRAM
pairs, and AHB-Lite at the east end (physical design notes, "Pins"). The
scan ports are listed under `Test mode and scan`_.

.. list-table::
   :header-rows: 1

   * - pin or bus
     - dir
     - layer
     - x (um)
     - clock
     - budget (ns)
     - inside (ns)
   * - ``scan_en``
     - in
     - Metal4
     - 19.68
     - static in each mode
     - none, held constant
     -
   * - ``test_mode``
     - in
     - Metal4
     - 49.92
     - static
     - none, held constant
     -
   * - ``clk``
     - in
     - Metal4
     - 1,895.04
     - clock, 137.5 MHz
     -
     -
   * - ``rst_n``
     - in
     - Metal4
     - 1,909.92
     - asynchronous
     - 7.0 maximum delay to the synchronizer, no hold check
     -
   * - ``rt_field_parity``, ``rt_field_start``, ``rt_line_start``
     - in
     - Metal4
     - 1,924.32, 1,939.20, 1,954.08
     - ``clk``
     - 2.6 input delay
     - 4.45
   * - ``haddr[11:0]``
     - in
     - Metal4
     - 3,350.40 to 3,413.28
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``hclk``
     - in
     - Metal4
     - 3,419.04
     - clock, 50 MHz
     -
     -
   * - ``hrdata[31:0]``
     - out
     - Metal4
     - 3,424.80 to 3,602.40
     - ``hclk``
     - 9.0 output delay
     - 10.78
   * - ``hready``
     - in
     - Metal4
     - 3,607.68
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``hreadyout``
     - out
     - Metal4
     - 3,613.44
     - ``hclk``
     - 9.0 output delay
     - 10.78
   * - ``hresetn``
     - in
     - Metal4
     - 3,619.20
     - ``hclk``, released by the fabric
     - 9.0 input delay
     - 10.78
   * - ``hresp``
     - out
     - Metal4
     - 3,624.96
     - ``hclk``
     - 9.0 output delay
     - 10.78
   * - ``hsel``
     - in
     - Metal4
     - 3,630.72
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``hsize[2:0]``
     - in
     - Metal4
     - 3,636.48 to 3,648.00
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``htrans[1:0]``
     - in
     - Metal4
     - 3,653.76 to 3,659.52
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``hwdata[31:0]``
     - in
     - Metal4
     - 3,665.28 to 3,842.40
     - ``hclk``
     - 9.0 input delay
     - 10.78
   * - ``hwrite``
     - in
     - Metal4
     - 3,848.16
     - ``hclk``
     - 9.0 input delay
     - 10.78

The slave decodes word addresses and takes a transfer on ``htrans[1]``
alone, so it does not read ``haddr[1:0]`` or ``htrans[0]``. No register has
a writable field above bit 26, so ``hwdata[31:27]`` are ignored too
(interface note, "Registers"). These pins must still be driven.

Power
-----

The engine has one supply, VDD and VSS at 1.2 V nominal, timed at 1.08 V
(slow) and 1.32 V (fast). The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join VDD
inside the block. The block's supply pins are its TopMetal2 straps, which
run the full width of the die and land on the strip's TopMetal1 straps and
on the lanes' TopMetal1 supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - y of the centre lines (um)
     - x (um)
   * - VDD
     - 25
     - 6.0
     - 53.78 to 1,493.78, every 60
     - 4.80 to 3,874.08
   * - VSS
     - 26
     - 6.0
     - 23.78 to 1,523.78, every 60
     - 4.80 to 3,874.08

The straps of the two nets alternate every 30 um (routed top of run
warp_top-27).

The chip's grid must join every strap of both nets, from bumps or a chip
grid at least as dense as the one that the drop was measured with. In run
warp_top-27 the drop was measured from bumps on a square grid of 200 um,
centred on the die, VDD and VSS in a checkerboard: 19 columns by 7 rows, 67
VDD and 66 VSS feed points, each on the nearest strap of its own net and at
most 30 um from the bump's centre (physical design notes, "Bump plan and
drop"). The feed points in the sign-off configuration are written by
``flow/warp_top/bump_plan.tcl`` from the routed DEF. The straps of run
warp_top-27 lie where those of runs warp_top-22 and warp_top-23 lay, and
its sign-off measured the drop at the same 67 VDD and 66 VSS points. A chip
that feeds the straps more sparsely than this has no measured drop.

The specification limits the static drop to 3 % a rail, split as 1.5 % in
the lane and 1.5 % at the top, since the two levels' drops add (physical
design notes, "Power grid").

.. list-table::
   :header-rows: 1

   * - rail
     - top, run warp_top-27
     - lane, run warp_lane-18
     - both levels added
   * - VDD
     - 0.093 % (1.11 mV), 6.2 % of its 1.5 %
     - 0.060 % (0.71 mV), 4.0 % of its 1.5 %
     - 0.152 %, 5.1 % of 3 %
   * - VSS
     - 0.090 % (1.07 mV), 6.0 % of its 1.5 %
     - 0.086 % (1.03 mV), 5.7 % of its 1.5 %
     - 0.175 %, 5.8 % of 3 %

The sum takes each level's worst point, which need not lie in the same
place, so it is an upper bound. The lane's figure is measured with ideal
supplies on every one of its TopMetal1 straps (physical design notes,
"Power grid"), and the top's with ideal supplies at the feed points above.
The power behind both is that of the workload run at the typical corner:
129.6 mW for the whole engine, 65.8 mW of it in the SRAMs and lanes (run
warp_top-27), and 15.7 mW in one lane (run warp_lane-18).

The drop of the chip's own grid and package up to the feed points is not
part of either figure. The specification sets aside no share of the 3 % for
it, so how the chip's drop and the engine's add is not specified.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - mean arrival at the registers, slow / typical / fast (ns)
     - skew at the port registers (ns)
   * - ``clk``
     - 137.5 MHz (7.2727 ns)
     - 25 MHz (40 ns)
     - 2.038 / 1.311 / 0.903
     - 0.074, limit 0.5
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.342 / 0.222 / 0.156
     - 0.005, limit 0.6

Arrivals and skews are sign-off's figures of run warp_top-27, and each skew
is the largest of the three corners. ``clk`` and
``hclk`` are asynchronous to each other, and the engine holds its own
crossings between them: the bridge, its two-flop synchronizers and the
reset state, bounded to 7.0 ns each and without hold checks (physical
design notes, "Clock structure"). Setup uncertainty is 0.22 ns and hold
uncertainty 0.05 ns on both clocks.

Because the budgets count from the mean arrival at the registers, the chip
must time its side of each port against that arrival and not against the
clock pin. At the slow corner the engine's ``clk`` registers see the edge
2.038 ns after the pin.

Resets
------

The engine has one reset a clock domain. Both are active low. The sequence
and the first transfers after each reset are given in the interface note
("Resets"), and we repeat here what the chip's reset controller must do.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum length
   * - ``rst_n``
     - asynchronously, at any time
     - at any time, through the engine's two-flop synchronizer on ``clk``
     - 8 ``clk`` cycles and 3 ``hclk`` cycles (60 ns at the specified clocks)
   * - ``hresetn``
     - by the fabric
     - synchronously to ``hclk`` by the fabric
     - 4 ``hclk`` cycles
   * - both
     -
     -
     - the longer of the two

The edges at which the core registers, the lanes and ``fs_req_flush`` leave
reset after ``rst_n`` rises, in functional and in test mode, are given in the
interface note ("Resets").

Each reset can be applied alone:

- ``rst_n`` alone clears the whole ``clk`` domain and the lanes. The AHB side
  keeps answering its own registers, and every access to the ``clk`` domain
  is answered ERROR while the core is in reset.
- ``hresetn`` alone clears the AHB slave and its half of the bridge. The core
  keeps rendering from its front grid and active registers.
- A bridge write that either reset cuts short writes either nothing or the
  data sent. The host must write the register again after an ERROR or a
  reset.

.. list-table::
   :header-rows: 1

   * - port
     - first transfer after its reset ends
   * - AHB-Lite
     - the address phase at the first ``hclk`` edge at which ``hresetn`` is high. Accesses to the
       ``clk`` domain are answered ERROR until ``STATUS.CORE_RESET`` reads 0, as the interface note
       gives it ("Resets")
   * - ``fs_fill_*``
     - the first edge after ``fs_req_flush`` falls
   * - ``rt_*``
     - the first edge at which the core is out of reset
   * - ``pix_ready``
     - ignored while the core is in reset, when ``pix_valid`` is low
   * - ``fs_req_valid``
     - low while ``fs_req_flush`` is high

The field-store controller must drop every request it holds and stop their
beats while ``fs_req_flush`` is high, since a stale beat whose slot matches
the oldest request after the reset would be taken (specification, "Window
and commands"). The testbench applies every reset at these minimum lengths,
alone and together, from a random start state (verification notes,
"Resets").

Test mode and scan
------------------

``test_mode`` is static and must be 0 in functional mode. Set to 1, it takes
``rst_n`` past the reset synchronizer and past the lane reset register to
every core and lane reset pin, so that a low ``rst_n`` clears the engine
even with ``clk`` stopped. ``scan_en`` selects the scan input of every flop
and is the test enable of every clock gate. It must be 0 in functional
mode.

For shift the tester holds ``test_mode`` and ``scan_en`` at 1 and runs
``clk`` and ``hclk`` at 40 ns (25 MHz). It pulses ``rst_n`` and ``hresetn``
low to clear every flop but the spares and ``clocked`` in ``reset_sync`` and
then holds both high while it shifts, because a low ``rst_n`` in test mode
clears every chain at once (scan chains note, "Shift mode").

Every flop is a scan flop. A chain holds flops of one clock and at most
1,500 of them. Bits 10 to 17 are the lanes' own chains, wired through the
top. The lengths below are those of the stitch in the routed lane of run
warp_lane-18 and the routed top of run warp_top-27, spare flops included.
The shift simulation through all 18 chains is one of the project's own
checks, and it passed on these layouts.

.. list-table::
   :header-rows: 1

   * - bits
     - clock
     - flops a chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0, 1, 2
     - ``clk``
     - 1,304
     - 79.68, 259.20, 319.20
     - 109.44, 288.96, 348.96
   * - 3, 4, 5
     - ``clk``
     - 1,304
     - 1,806.24, 1,968.96, 1,998.24
     - 1,821.12, 1,983.36, 2,013.12
   * - 6, 7, 8
     - ``clk``
     - 1,304, 1,304, 1,301
     - 3,304.32, 3,315.84, 3,865.44
     - 3,310.08, 3,321.60, 3,871.20
   * - 9
     - ``hclk``
     - 118
     - 3,853.92
     - 3,859.68
   * - 10, 11 (``u_lane0``)
     - ``clk``
     - 708, 707
     - 139.68, 169.44
     - 199.20, 229.44
   * - 12, 13 (``u_lane1``)
     - ``clk``
     - 708, 707
     - 1,836.00, 1,850.88
     - 1,865.28, 1,880.16
   * - 14, 15 (``u_lane2``)
     - ``clk``
     - 708, 707
     - 2,028.00, 2,042.40
     - 2,057.28, 2,072.16
   * - 16, 17 (``u_lane3``)
     - ``clk``
     - 708, 707
     - 3,327.36, 3,333.12
     - 3,338.88, 3,344.64

All scan ports are on Metal4 on the north edge. In shift mode every port
has a budget of 8.0 ns in and out of the 40 ns cycle. In functional mode the
``scan_in`` bits carry a 3.6 ns input delay and the ``scan_out`` bits a
2.9 ns output delay, on ``hclk`` for bit 9 and on ``clk`` for the others.
The longest chain, 1,304 flops, takes 52.2 us to load at 25 MHz. Capture
mode and test patterns are not checked by the project.

The chains include the spare flops (see `Spare cells`_), 11 on each lane
chain and 78 on the top's ``clk`` chains. A spare flop has its reset tied
off, so a low ``rst_n`` does not clear it, and its content is unknown until
a pattern has been shifted through it. ``clocked`` in ``reset_sync``, the
stage that gives ``rst_clocked_n``, has no reset either. The first unload
after reset can therefore carry unknown bits at the places of these flops.
The shift simulation allows an unknown bit exactly at the places of these
flops and nowhere else.

Timing
------

Sign-off times each level in two modes at three corners, with the
project's constraints, extracted parasitics and derates of 5 % early and
late. The top's sign-off reads each lane through the lane's hand-off timing
views, written from the routed lane one corner at a time on sign-off's
extraction, so the top's own figures rest on those views of the lane. They
agree with the lane's own timing within 1.2 ps on every port path (run
views-2).

.. list-table::
   :header-rows: 1

   * - corner
     - supply, temperature
     - func setup (ns)
     - func hold (ns)
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - +0.863
     - +0.287
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - +1.991
     - +0.156
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - +2.486
     - +0.073

These are the top's sign-off figures of run warp_top-27. Setup binds at the
slow corner and hold at the fast one, and the table below quotes those. In
shift mode the binding check at slow is the recovery of the test-mode reset
(``rst_n`` to the reset pins, +1.196 ns). The worst setup check there has
+3.169 ns, from ``rst_n`` to the reset pin of ``u_lane3``.

The engine's port budgets are the specification's targets. The top's
sign-off limits and the constraints of each mode hold them, as the tables
under `Pins`_ show. How the field-store controller, the keyer and the
fabric arrive at those figures is not specified in the project's
documents.

Inside the engine the lanes have budgets of their own (physical design
notes, "Budgets"). The chip never sees them, but the top's timing rests on
them. Fill, command and weights are derived from the bus plan. The other
ports take the largest delay that the top gave them with the data nets'
coupling counted twice, plus 0.3 ns, and never less than in release 1.0.
Every minimum delay is 0 ns. Run bus-plan-15 measured what the top of the
release 1.2 working build (run warp_top-41, with the noise repair's
repeaters) uses of each, in func mode at the slow corner, on the sign-off
parasitics and under the crosstalk bound (see `Crosstalk`_ below). Before
the noise repair (run bus-plan-11 on warp_top-37) the least spare was the
same ``res_data`` of lane 1 at +0.127 ns, and the command kept +0.571 ns. Release 1.1 (run bus-plan-8 on warp_top-27) kept
+0.029 ns on lane 0's ``scan_out`` and had the command at 2.2 ns.

.. list-table::
   :header-rows: 1

   * - lane ports
     - budget, func (ns)
     - budget, shift (ns)
     - top's largest delay, as extracted and under the bound (ns)
     - left under the bound (ns)
   * - ``fill_*`` in
     - 2.2
     - 8.0
     - 1.679, 1.796 (lane 3)
     - +0.404
   * - ``cmd_*`` in, weights aside
     - 2.3
     - 8.0
     - 1.750, 1.896 (lane 0)
     - +0.404
   * - ``cmd_weight`` in
     - 2.2
     - 8.0
     - 1.740, 1.876 (lane 0)
     - +0.324
   * - ``rst_n`` in
     - 3.1
     - 8.0
     - 2.482, 2.922 (lane 3)
     - +0.178
   * - ``res_data`` out
     - 1.0
     - 8.0
     - 0.719, 0.869 (lane 1)
     - +0.131
   * - ``scan_in`` in
     - 5.5
     - 9.9
     - 4.934, 5.178 (lane 2)
     - +0.322
   * - ``scan_out`` out
     - 5.0
     - 10.1
     - 4.135, 4.346 (lane 0)
     - +0.654

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - slack (ns)
     - run
   * - top, setup
     - func
     - slow
     - +0.863
     - warp_top-27
   * - top, hold
     - func
     - fast
     - +0.073
     - warp_top-27
   * - top, setup (test-mode reset recovery)
     - shift
     - slow
     - +1.196
     - warp_top-27
   * - top, hold
     - shift
     - fast
     - +0.073
     - warp_top-27
   * - lane, setup
     - func
     - slow
     - +0.542
     - warp_lane-18
   * - lane, hold
     - func
     - fast
     - +0.070
     - warp_lane-18
   * - flat across both levels, setup
     - func
     - slow
     - +1.154 (scan out, lane 0)
     - flat-timing-6
   * - flat across both levels, hold
     - func
     - fast
     - +0.160 (result, lane 2)
     - flat-timing-6
   * - flat across both levels, setup
     - shift
     - slow
     - +2.114 (reset, lane 3)
     - flat-timing-6
   * - flat across both levels, hold
     - shift
     - fast
     - +0.160 (result, lane 2)
     - flat-timing-6

Run flat-timing-6 reads the top's and the lane's hand-off netlists with the
parasitics of the sign-off runs warp_top-27 and warp_lane-18, with each
lane instance linked to the lane's cells, so no lane view stands in for the
lane there (own sign-off checks, "Flat timing"). It times every path across
a lane boundary (6,316 endpoints) at the slow and fast corners only. Paths
inside either level are left to that level's sign-off.

Crosstalk
~~~~~~~~~

We bound the delay that coupling can add rather than analyse it with
timing windows. The crosstalk bound times both levels flat on the sign-off
parasitics with the extracted coupling of every data net counted twice for
setup at the slow corner and not at all for hold at the fast corner. Clock
nets keep their coupling once, so every register's clock arrives as in
nominal timing. The bound holds whatever the neighbouring nets do. It
judges every path across a lane boundary in both modes and hold at every
endpoint of both levels (physical design notes, "Crosstalk bound").

.. list-table::
   :header-rows: 1

   * - run crosstalk-bound-6, mode and check
     - crossings, nominal and bound (ns)
     - worst at the top, nominal and bound (ns)
     - worst in the lanes, nominal and bound (ns)
   * - func, setup at slow
     - +1.154, +0.748 (scan out, lane 0)
     - +0.863, -0.055
     - +0.541, -0.211
   * - func, hold at fast
     - +0.160, +0.090 (result, lane 2)
     - +0.053, +0.051
     - +0.100, +0.098
   * - shift, setup at slow
     - +2.114, +1.492 (reset, lane 3)
     - +1.195, +0.918
     - +2.114, +1.492
   * - shift, hold at fast
     - +0.160, +0.090 (result, lane 2)
     - +0.053, +0.051
     - +0.100, +0.098

Every crossing meets under the bound in both modes, and hold meets under it
at every endpoint of both levels. Setup inside the levels goes negative
under the bound, at the top (-0.055 ns) and in the lane (-0.211 ns). Those
paths stay inside one level, where sign-off judges them with the coupling
counted once, and the bound only reports them.

The bound covers the engine's own nets with all the coupling that the
extraction writes. It does not cover:

- glitches on nets that hold their value, which can upset a register, a
  reset or an SRAM enable without any delay changing. No noise analysis was
  run at either level. The transition limit of 1.0 ns and the stronger
  reset trees are the only measures against them (physical design notes,
  "Transition limit").
- a change of the clock's own delay by coupling
- coupling below 0.1 fF a pair, which the extractor grounds, and coupling
  between wires more than the minimum spacing apart, which the extraction
  rules count as ground capacitance
- setup at fast and hold at slow, which the flat timing checks nominally
- coupling between the chip's wires and the engine's port nets, since
  neither level's parasitics hold the chip's wires

What the timing does not cover:

- Noise, as listed above.
- The typical corner in flat timing and in the crosstalk bound.
- The chip's side of every port. The budgets stand for the neighbours, and
  no run has timed the engine with them.

No timing figure here rests on a typical-only model, since the SRAMs have
Liberty at all three corners.

Hand-off views
--------------

Release 1.5 hands over the top laid out again from the mended RTL.
``make views`` writes its views into ``build/views/warp_top/`` from its
routed database, with the lane's beside them in ``build/views/warp_lane/``,
which are release 1.2's lane views unchanged (run warp_lane-24). Every set holds the same files (physical design notes, "Hand-off views"):

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``warp_top.gds``
     - the block's layout, lanes and SRAMs merged in
   * - ``warp_top.lef``
     - abstract for placement and routing: outline, pins, obstructions on Metal1 to TopMetal2,
       VDD and VSS on TopMetal2
   * - ``warp_top.v``
     - netlist for chip-level simulation, LVS and timing with the SPEF
   * - ``warp_top_slow.spef``, ``_typ``, ``_fast``
     - parasitics at each corner, extracted as sign-off extracts
   * - ``warp_top_slow.lib``, ``_typ``, ``_fast``
     - timing views at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``warp_top_func.sdc``, ``warp_top_shift.sdc``
     - the block's constraints in each mode, with every budget as a number

Two rules apply when the chip is timed with the Liberty views:

- The chip's derates (5 % early and late in the engine's own timing) must
  apply to the views' delay arcs. The clock-to-output arcs are written
  without derate, like any cell's, and the setup and hold arcs already hold
  the engine's derated paths. With the derates applied, every port path of
  the view agrees with the engine's own timing within 5 ps (run views-2).
- ``rst_n`` has a recovery arc against ``clk`` that counts from the clock
  pin. To hold the engine's bound of 7.0 ns from the pin with clock latency
  ignored, subtract the view's ``max_clock_tree_path`` of ``clk`` (2.079 ns
  at slow, least input transition) from the arc's slack. That reading is
  0.232 ns pessimistic (run views-2).

Each view is checked against the layout and the engine's own timing by
``make views-check`` (run views-2 on release 1.2's top, and in run
rebuild-17 on release 1.5's). Chip timing should take the SPEF of
each corner rather than one extraction scaled.

``make`` (``make views-148mhz``) also writes the 148.5 MHz grade's views of
both levels into ``build/grade_148mhz/views/warp_top/`` and
``.../warp_lane/`` from the grade's routed databases, with the same files.
Each set serves its own grade only:

.. list-table::
   :header-rows: 1

   * - chip
     - views
     - constraints
   * - 137.5 MHz
     - ``build/views/``
     - ``clk`` at 7.2727 ns, crossings bounded by 7.0 ns
   * - 148.5 MHz
     - ``build/grade_148mhz/views/``
     - ``clk`` at 6.7340 ns, crossings bounded by 6.5 ns

Both grades have release 1.3's function, register map and ``ID``
(0x5752_0002), with the core reset of the grid SRAMs mended, the outline,
pins, pin order and TopMetal2 straps of release 1.2 (the grade's frozen
check holds its top to the released one), and the same port delays in
nanoseconds, so either drops into the same place. Their cells and wires
differ, so each has its own netlist, parasitics and GDS. At the grade's
views ``rst_n`` is held to 6.5 ns from the pin with clock latency ignored.
The grade's views are checked by ``make views-check-148mhz``. The released
top draws 131.6 mW on the workload (run warp_top-48) and the grade's top
139.9 mW (run warp_top_148mhz-11), and they drop 0.088 % and 0.096 % from the same bumps.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. They stand in
clusters on a regular grid over each level's standard-cell rows, 22
clusters in each lane and 78 at the top, so the engine holds 166. Each
cluster holds two ``sg13g2_inv_2``, an ``sg13g2_nand2_2``, an
``sg13g2_nor2_2``, an ``sg13g2_mux2_2``, an ``sg13g2_buf_8`` and an
``sg13g2_sdfrbp_1``, with an ``sg13g2_tielo`` and an ``sg13g2_tiehi`` that
hold their inputs (physical design notes, "Spare cells"). The lane's spares
are part of the one lane layout, so each of ``u_lane0`` to ``u_lane3``
holds them.

The generated tables ``doc/spare_cells_warp_lane.csv`` and
``doc/spare_cells_warp_top.csv`` list every spare cell and tie with its
cluster, instance name, cell, place and orientation. ``make spare-tables``
writes them from each level's final DEF (run warp_lane-18 for the lane, and
release 1.5's routed top). A place is the lower left corner of the cell in the level's
own coordinates. Every lane is placed in R0, so in the top's coordinates
the same cell of lane ``i`` lies at x + 4.80 + 977.28 i and y + 3.78 um.

A metal-only change takes its gates from the nearest cluster and leaves
every base layer as it is. To use a spare gate:

- Pick the cluster nearest the logic to be changed. On the placed layouts
  the farthest standard cell lies 142.9 um (lane, run warp_lane-18) and
  148.5 um (top, run warp_top-27) from a cluster's centre.
- Cut each input that the change needs from its tie net and wire it to the
  new driver. Inputs that stay unused remain on their tie.
- Wire the output, which is left open, to its new loads.
- The gates, ties and tie nets are marked dont_touch in the layout
  database, so that repair leaves them alone. A change script must clear
  the mark on the cells and nets that it rewires.

To use the spare flop:

- Its clock already comes from a leaf of the ungated ``clk`` tree, and its
  scan enable from the ``scan_en`` tree, so the change touches no clock
  net.
- Cut ``D`` from the cluster's low tie and wire the new data to it.
- ``RESET_B`` is tied high. A register that needs the reset is wired to the
  nearest leaf of the reset tree (``rst_n`` in the lane, the synchronized
  core reset at the top). Otherwise it stays tied.
- ``Q`` already drives the next flop's scan input and keeps doing so. The
  new loads are added to it, so the chain and its length stay as stitched.

A spare that is used drives up to about 150 um of wire that the original
logic did not have, so the changed layout must be extracted and timed
again at every corner. The layout checks, the scan shift simulation and
sign-off are then run on the changed database, with a ``[frozen]`` table
that holds ``base_layers``, so that sign-off fails if any cell has moved or
been added. A change inside the lane applies to all four lanes. The chip
places the same block twice, so a change to the block applies to both
engines.

Two engines on one chip
-----------------------

Each engine is a complete unit with its own ports, clocks, resets, supply
straps and scan chains. No port of one engine goes to the other, and the
two share no signal inside the blocks. The following must be kept for each
copy:

- Its own neighbours. The west edge faces that channel's field-store
  controller and the east edge its keyer, as in a single engine. Whether
  the two channels have one field-store controller or two is not
  specified.
- Its north edge reachable by the chip's routing. The raster timing and
  AHB-Lite pins stand on the north edge, and the chip routes no signal over
  the block, so each row needs room for those wires north of its engine.
  The width of that channel, and the spacing between an engine and its
  neighbours, are not specified.
- Its own AHB-Lite select. The slave decodes only ``haddr[11:0]``, so the
  fabric must give each engine its own ``hsel`` and a 4 KB window of its
  own. Both engines answer ``ID`` with 0x5752_0002 (0x5752_0001 on release
  1.2), so the host can tell them apart only by address.
- Its own raster timing. ``rt_field_start`` and ``rt_field_parity`` start
  and shape each engine's fields. Whether the two channels run from one
  raster or two is not specified.
- Its own feed points. The drop was measured with a full set of 133 feed
  points over the die of one engine (run warp_top-27). Both copies need the
  same, and the two engines draw about 260 mW together on the workload
  (twice the 129.6 mW of run warp_top-27).
- Clocks and resets as one engine. Each copy has its own ``clk`` and
  ``hclk`` pins and its own tree behind them. Whether the two copies take
  one clock or two, and one reset or two, is not specified. Nothing in the
  engine depends on the other copy's phase.
- Test signals for both. Each copy has 18 chains, so the chip has 36.
  How the chip joins them, and whether the two copies take one
  ``test_mode`` and ``scan_en`` or two, is not specified.

Open points
-----------

- The chip's side of each port budget, the spacing and channels around the
  engines, and the chip's own share of the drop are not specified.
- Only the R0 placement was measured, for pins and for the drop.
- No noise analysis was run at either level. The crosstalk bound covers
  the delay that coupling adds inside the engine, but not glitches on
  quiet nets, nor coupling from the chip's wires to the engine's port nets
  (see `Crosstalk`_).
- Setup inside each level goes negative under the crosstalk bound (top
  -0.055 ns, lane -0.211 ns, run crosstalk-bound-6). Sign-off times these
  paths with the coupling counted once. The release 1.2 working build
  repairs them and meets the bound at every endpoint (runs
  crosstalk-bound-8 and -9), but is not yet released.
- The project's noise bound fails on release 1.1. Before its noise repair
  the 1.2 build failed it on 84 of the top's bus runs across the lane
  boundaries, where bits run side by side at minimum spacing (run
  noise-bound-10). With a repeater partway along each such run it passes
  (run noise-bound-14 on warp_top-41, physical design notes, "Noise
  bound"). Its figures are pessimistic DC bounds, not measured glitches.
- The ``rst_n`` bound read from the Liberty view is 0.232 ns pessimistic,
  since the view gives only the tree's largest clock insertion (see
  `Hand-off views`_).
- Sign-off's DRC checked no density rule at either level, and it did not
  run the kit's extra rules at the top (runs warp_lane-18 and warp_top-27).
  The kit's density deck, run as an own check, finds no maximum rule
  broken at either level, but every metal is below its minimum density
  without fill (see `Metal fill and density`_). The kit's stricter antenna deck finds no
  violation at either level (own sign-off checks, "Kit decks").

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The kit's density rules are rules of the filled chip. The hand-off GDS of
both levels carries no metal fill and breaks no maximum rule, globally or
in 800 um windows (own sign-off checks, "Kit decks"). To show that the
block can be filled and what fill does to its timing, ``make fill`` fills a
copy of each level's routed database, streams its GDS as the flow does,
runs the kit's density deck and the kit's filler rules on it, and extracts
and times that copy (``tools/fill.mk``, the fill script
``flow/common/metal_fill.tcl``, its rules ``flow/common/metal_fill.json``
and the fitted fill ``scripts/fill_fitted.py``). The figures below are from
run fill-5 on the release build (warp_lane-24, warp_top-41), the lane's
also those of run fill-4 on warp_lane-24 and warp_top-37.

The fill is floating: its shapes belong to no net and are written as fill
(datatype 22). Each level fills only the layers that it owns. The lane
fills Metal1 to TopMetal1 and leaves TopMetal2 to the top, whose supply
grid runs over it. The top fills TopMetal2 over the whole die and Metal1 to
TopMetal1 outside the lanes, and its GDS is merged with the filled lane.
Neither level fills inside an SRAM outline.

.. list-table:: Fill rules
   :header-rows: 1

   * - layers
     - shapes (um)
     - space between fill
     - keep-out from other shapes
     - kit rules
   * - Metal1, Metal5
     - pattern, 5 x 5 down to 1 x 1
     - 0.42
     - 1.0
     - MFil.a1, MFil.a2, MFil.b, MFil.c
   * - Metal4
     - pattern, 5 x 5 down to 1 x 1
     - 0.42
     - 0.6
     - as above
   * - Metal3
     - pattern, 5 x 5 down to 1 x 1
     - 0.42
     - 0.42
     - as above
   * - Metal2
     - lane: cut to the gaps, 1.0 to 5.0 on each side; top: pattern
     - 0.42
     - 0.42
     - as above
   * - TopMetal1, TopMetal2
     - pattern, 10 x 10 down to 5 x 5
     - 3.0
     - 3.0
     - TM1Fil.a to c, TM2Fil.a to c

The keep-out on each layer is the largest that still lets the levels meet
the minimum densities. The pattern is OpenROAD's density fill, which tiles
each free area with the listed shapes, largest first.

Fitted fill on the lane's Metal2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pattern alone left the lane at 33.97 % Metal2 (run fill-3), short of
M2.j (35 %). The four banks cover 47 % of the lane and take no fill, so the
rest of the lane must carry most of the fill, and there the vertical Metal2
wires leave mostly narrow gaps. Measured on the GDS of run fill-3, in
percent of the lane's area:

.. list-table:: Metal2 outside the banks, lane
   :header-rows: 1

   * - area
     - %
   * - free at 0.42 um from every Metal2 shape
     - 23.2
   * - of that, room for a 1 um shape
     - 18.8
   * - placed by the pattern (run fill-3)
     - 10.4
   * - room for a further 1 um shape after the pattern
     - 0.4
   * - placed by the fitted fill (run fill-4)
     - 15.5
   * - needed for M2.j
     - 11.4

The pattern loses the room between its shapes, not room it cannot reach. A
gap takes only the widest listed shape that fits in it, and every shape
keeps 0.42 um of space on each side, which in these gaps costs about as
much as the shape itself (the pattern's Metal2 shapes average 4.7 um2).
What the pattern leaves holds a further 1 um shape on only 0.4 % of the
lane, so a second pass into it cannot reach 35 %.

The lane's Metal2 is therefore filled with pieces cut to the gaps, in place
of the pattern's shapes:

* The free Metal2 is taken from the lane's unfilled GDS, which holds the
  cells' and the banks' own metal as the deck sees it: at least 0.42 um
  from every Metal2 shape (MFil.c) and from the banks' outlines, and 1.0 um
  inside the lane's outline. Only what a 1 um square fits in is kept
  (MFil.a1).
* Cuts 0.42 um wide every 5.42 um across the wires break each gap into
  pieces at most 5 um long, and a piece wider than 5 um is split evenly
  (MFil.a2, MFil.b).
* A piece pinched between two corners of the free area is cut down to its
  largest rectangle, because the pinch would break MFil.a1 or MFil.b.
* Edges lie on a 10 nm grid, so that the copy written for the extraction
  can hold every piece as a special wire.

The fill step puts these pieces into the database copy as fill, so the GDS
is still streamed from the database. The fitted fill covers 15.47 % of the
lane in 14,224 pieces (8.6 um2 on average). The top meets M2.j with the
pattern and keeps it, so that its own wires see no more fill than they
need. The lane's fitted fill reaches the top through the merged lane GDS.

Density after fill
^^^^^^^^^^^^^^^^^^

Densities in percent of the level's outline, run fill-5:

.. list-table:: Lane
   :header-rows: 1

   * - layer
     - global before
     - global after
     - least 800 um window after
     - minimum (global, window)
   * - Metal1
     - 33.22
     - 37.86
     - 37.43
     - 35, 25
   * - Metal2
     - 23.56
     - 39.03
     - 38.47
     - 35, 25
   * - Metal3
     - 25.81
     - 36.44
     - 34.12
     - 35, 25
   * - Metal4
     - 30.99
     - 39.83
     - 35.28
     - 35, 25
   * - Metal5
     - 10.19
     - 40.07
     - 35.57
     - 35, 25
   * - TopMetal1
     - 12.53
     - 43.14
     - 42.90
     - 25, none
   * - TopMetal2
     - 0.00
     - 0.00 (not filled)
     - 0.00
     - 25, none

.. list-table:: Top, with the filled lanes merged
   :header-rows: 1

   * - layer
     - global before
     - global after
     - least 800 um window after
     - minimum (global, window)
   * - Metal1
     - 32.23
     - 38.68
     - 37.70
     - 35, 25
   * - Metal2
     - 17.89
     - 38.72
     - 36.49
     - 35, 25
   * - Metal3
     - 21.71
     - 35.60
     - 31.84
     - 35, 25
   * - Metal4
     - 22.48
     - 40.23
     - 35.46
     - 35, 25
   * - Metal5
     - 12.35
     - 37.25
     - 30.34
     - 35, 25
   * - TopMetal1
     - 13.65
     - 41.30
     - 37.08
     - 25, none
   * - TopMetal2
     - 19.70
     - 45.47
     - 44.28
     - 25, none

Activ and GatPoly are not filled and meet their minimums as drawn. The
densest window after fill is 45.5 % (TopMetal2 at the top), well below every maximum. The
kit's density deck passes every rule on both filled levels. TopMetal2
(TM2.c) is judged on the merged top only, since the lane has none by
design. The kit's filler rules (MFil.c and MFil.a2 on Metal1 to Metal5,
through the kit's DRC runner) find no fault at either level.

Two bad-input runs must fail and do:

* the lane's Metal3 fill dropped (``FILL_DAMAGE=Metal3``), on M3.j and
  M3Fil.h;
* the lane's fitted pieces left uncut (``FILL_FITTED_DAMAGE=1``), on
  M2Fil.a2.

Timing of the filled copies
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The extraction that sign-off and the flow use reads no fill shapes: the
filled DEF gave a SPEF identical to the unfilled one. The copy that is
extracted for timing therefore holds every fill shape as a wire of a
grounded net, which the extraction counts like the supply grid, and which
errs on the slow side for setup. Each level is timed on its own netlist,
setup at slow and hold at fast, in both modes:

.. list-table:: Worst slack in ns, run fill-5
   :header-rows: 1

   * - level, mode
     - setup unfilled
     - setup filled
     - setup bound
     - hold unfilled
     - hold filled
   * - lane, functional
     - 0.581
     - 0.442
     - -1.028
     - 0.070
     - 0.076
   * - lane, scan shift
     - 28.581
     - 28.489
     - 28.199
     - 0.070
     - 0.076
   * - top, functional
     - 0.912
     - 0.838
     - -1.079
     - 0.099
     - 0.102
   * - top, scan shift
     - 1.186
     - 1.077
     - 0.140
     - 0.099
     - 0.102

Fill costs the lane 0.139 ns and the top 0.074 ns of setup at slow (0.075
ns on warp_top-37, run fill-4). In the lane the fitted Metal2 costs 0.014
ns more than the pattern did (0.456 ns filled in run fill-3). Run fill-3's
unfilled and bound top columns had been timed on an earlier top layout,
because the copied inputs kept the time of their source and the step that
extracts the unfilled copy was not run again. The copies now take the time
of copying. The lane's worst path stays on the vertical filter's partial
sums, the top's on the spline evaluator. Hold moves by a few picoseconds,
because fill also slows the clock trees.

The extraction keeps coupling only to wires at minimum spacing and ground
capacitance to about 2 um, so it can miss part of what fill farther away
adds. That part is bounded from the extraction rules: for each layer, the
most capacitance per micron that a wire has with fill at the keep-out on
both sides, over every table of the layer, less the least it has alone.
The largest, 0.135 fF/um (TopMetal1; Metal2 and Metal3 0.11), is added
along the whole routed length of every data net, clock nets kept as
extracted: 150 pF in the lane and 724 pF at the top. The bound
column is that case. It puts fill beside every wire along its whole
length, so it bounds what any fill under these rules can cost rather than
estimating it. The fitted fill keeps the same keep-out, so the bound is
unchanged.

Not done: of the kit's DRC, only the density deck and the filler table were
run on the filled copies. The fill's width and space (MFil.a1, MFil.b)
rest on the fill script, which measures both before it writes, and the
spacing of the pattern's shapes on the pattern. Flat timing, the crosstalk
bound and the typical corner were not run on the filled copies, and the
top was timed with the lanes' views written from the unfilled lane.
