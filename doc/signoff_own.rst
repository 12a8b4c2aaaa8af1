Own sign-off checks
===================

The sign-off command judges each level on its own. Three targets of the
engine are left to us: timing across the boundary between the top and its
four lanes, the two fixed latencies on the routed netlists, and the top's
floorplan and scan targets. Each has a make target in
``tools/signoff_own.mk``, writes into ``build/own/`` and ends with a line
that says PASS or FAIL. A check that cannot find or read its input fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - passes when
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - every path across a lane boundary meets setup and hold in both modes at both corners
   * - ``latency-netlist``
     - ``tests/latency_tb.sv``, ``scripts/latency_netlist.py``
     - every fill beat is written at E + 3 in all four lanes and every pixel is presented at p + 11
   * - ``top-check-own``
     - ``scripts/check_top_layout.tcl``
     - the top's floorplan, pins, macros, keep-outs, layers and chains meet their targets

Each level's netlist and parasitics are taken from its whole sign-off run
(``build/signoff_top/``, ``build/signoff_lane/``: ``layout/final.v`` and
``parasitics/CORNER.spef``) when that run has written them, and from the
level's own flow otherwise (the top's ``6_final.v`` and ``6_final.spef``, the
lane's hand-off views). The flat timing and the latency run print which
they used. The floorplan check reads the top flow's own databases.

Flat timing
-----------

The top's netlist is read with the lane's netlist, and each of ``u_lane0`` to
``u_lane3`` is linked to the lane's cells, not to its timing view. The top's
SPEF is read for the top, and the lane's SPEF once under each lane instance,
so that a net crossing a boundary carries the wire of both levels. The
constraints are the project's own for each mode
(``constraints/warp_top_func.sdc``, ``constraints/warp_top_shift.sdc``), with
both clock trees propagated and the port budgets counted from the mean clock
arrival, as in sign-off. Each corner and mode is timed in a run of its
own, with the kit's slow or fast cells and SRAMs. Setup and hold are both
checked at both corners.

A crossing path is one that passes a lane's port. We take the worst path to
every endpoint through each group of ports below, so the counts are counts of
endpoints and TNS is summed once an endpoint.

.. list-table::
   :header-rows: 1

   * - group
     - lane ports
     - direction
     - endpoints a lane
     - required in
   * - fill
     - ``fill_valid``, ``fill_bank``, ``fill_addr``, ``fill_data``
     - into the lane
     - 59
     - func
   * - command
     - ``cmd_pixel``, ``cmd_bank_en``, ``cmd_bank_row``, ``cmd_bank_addr``, ``cmd_offset``
     - into the lane
     - 47
     - func
   * - weights
     - ``cmd_weight``
     - into the lane
     - 64
     - func
   * - reset
     - ``rst_n``
     - into the lane (recovery and removal)
     - 1,393
     - func, shift
   * - result
     - ``res_data``
     - out of the lane
     - 12
     - func
   * - scan
     - ``scan_in``, ``scan_out``
     - both
     - 2 and 2
     - shift

``clk`` is the clock, and ``scan_en`` is constant by case analysis in both
modes, so neither carries a timed path. A run fails when:

- a netlist, SPEF, Liberty file or constraint file is missing or can't be read
- a cell links to no Liberty file and no netlist, or a lane instance holds no cells
- a driver with a load has no parasitics (tie cells and open outputs aside)
- a lane port belongs to no group, or a group required in the mode has no timed endpoint
- a crossing endpoint is unconstrained
- any crossing endpoint has negative setup or hold slack

The make target copies its inputs into ``build/own/flat/inputs/`` before the
first run, since a flow that writes its results meanwhile would otherwise
hand the runs a netlist and a SPEF of two different layouts.
The summary lists the first 12 digits of each input's sha256.
``FLAT_TOP=placed`` times the newest placed top on wires estimated from its
placement, for use before the top is routed.

Results
~~~~~~~

Run flat-timing-3 took both levels from their whole sign-off runs, the top's
of run warp_top-21 and the lane's of run warp_lane-13: the top's netlist
``80ca462a9cd4`` with SPEF ``96c35989e6ee`` at slow and ``03f22283a78d`` at
fast, and the lane's netlist ``b5751cc6c9a1`` with SPEF ``09731f2e29e8`` at
slow and ``18543939bcd3`` at fast (``make signoff-own``). It passed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup endpoints
     - worst setup (ns)
     - TNS (ns)
     - hold endpoints
     - worst hold (ns)
   * - func
     - slow
     - 6,316
     - +1.244 (weights, lane 3)
     - 0
     - 6,316
     - +0.554
   * - func
     - fast
     - 6,316
     - +2.727
     - 0
     - 6,316
     - +0.175 (scan in, lane 3)
   * - shift
     - slow
     - 6,316
     - +2.108 (reset, lane 3)
     - 0
     - 744
     - +0.554
   * - shift
     - fast
     - 6,316
     - +4.734
     - 0
     - 744
     - +0.175 (scan in, lane 3)

.. list-table::
   :header-rows: 1

   * - group (func)
     - worst setup at slow (ns)
     - worst hold at fast (ns)
   * - fill
     - +2.171 (lane 2)
     - +0.324 (lane 3)
   * - command
     - +1.675 (lane 3)
     - +0.475 (lane 0)
   * - weights
     - +1.244 (lane 3)
     - +0.446 (lane 0)
   * - reset
     - +3.282 (lane 2)
     - +0.690 (lane 0)
   * - result
     - +1.815 (lane 0)
     - +0.289 (lane 3)
   * - scan
     - +1.386 (out, lane 2)
     - +0.175 (in, lane 3)

In shift mode the worst crossing is the test-mode path from ``rst_n``
through the lane reset bypass and lane 3's reset tree, against its bound of
7.0 ns. That path has no hold check by the constraints, so shift mode has
744 hold endpoints. The same check on the layout of run warp_top-20 failed
there by 0.467 ns (TNS -413.8 ns, 2,437 endpoints in lanes 2 and 3): the
top brought ``rst_n`` to lane 3's pin at 5.63 ns through weak repeaters,
while the lanes' timing views let the top's own timing pass the path with
+0.653 ns, since they check the pin net of the lane's clock insertion. The
top flow now repairs that path in shift mode against the pins with the
insertion put back (the physical design notes, top layout flow), and the
top's sign-off reads it at +3.229 ns where flat timing reads +2.108 ns.

Earlier runs: flat-timing-2 (the layout of run warp_top-15) passed with
+0.439 ns of setup in func at slow; flat-timing-1 timed the same layout
with the top flow's own extraction, which read the command bus about 0.8 ns
kinder than sign-off's, and the flow's netlist leaves out the antenna
diodes that its SPEF joins.

The check was seen to fail on three bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - functional clock cut to 5 ns (``FLAT_DAMAGE=period``), sign-off inputs
     - FAIL in func at slow with 2,981 failures (the fill bus to lane 1 at -0.585 ns among them), the other three pass
   * - lane SPEF cut after its first net (``FLAT_DAMAGE=lane-spef``), sign-off inputs
     - FAIL in all four runs, with 61,080 loaded nets without parasitics
   * - the top flow's netlist and SPEF of two flow runs, read while the flow rewrote them
     - FAIL in shift at slow, with 3,242 loaded nets without parasitics

Not checked here
~~~~~~~~~~~~~~~~

- Paths inside either level, which sign-off judges. The whole design's worst is printed in each report for comparison (printed in each run's report).
- Crosstalk. Couplings are counted as capacitance to ground.
- With the flow's outputs as fallback, the top's single SPEF serves both corners.
- The ``hclk`` domain, which has no path into a lane.

Latencies on the netlists
-------------------------

The interface note (Latencies) and the specification (Pipeline timing) fix
two latencies. The testbench ``tests/latency_tb.sv`` shows both on the routed
netlists:

- A beat registered at the west port at edge E is written into its bank in every lane at edge E + 3.
- A command that leaves the head register at edge p is presented at the east port as ``pix_valid`` from edge p + 11, with ``pix_ready`` high and the output FIFO empty.

The simulator runs the top's netlist with the lane's netlist bound under its
four lane instances, the kit's cell and SRAM models, and no delays. The
testbench drives the engine as the top-level testbench does: both resets,
the identity case's registers and grid over AHB-Lite with
``tb/ahb_master.sv``, one field start, and ``tb/fs_model.sv`` answering every
request after 120 cycles. ``pix_ready`` stays high.

The checks sample every signal at the falling edge, where it holds the value
that the next rising edge takes.

- Fill. Each beat at the west port is expected in all four lanes three edges later, at the bank pins of ``u_bank0`` to ``u_bank3``: memory and write enable in exactly the bank (y + w) mod 4 of word w, address {slot, w div 4} and the lane's 48 bits of the beat. A write at any other edge fails.
- Pixel. Each edge at which the issue register's pixel flag is set is one pixel command. The next pixel presented must appear exactly 11 edges later and equal the case's expected pixel, so a pipeline that lost a stage shows in the timing of ``pix_valid`` or in the data.

``scripts/latency_netlist.py`` finds the four bank macros in the lane's
netlist and the flop of the issue register's ``cmd_pixel`` in the top's, and
writes the probes of the testbench into ``build/own/latency/``. It fails when
one of them is missing or the top does not instantiate ``u_lane0`` to
``u_lane3``. Until the top is routed, the target writes the netlist of the
top's newest placed database and says so.

Results
~~~~~~~

Run latency-2 took the top's routed netlist from its sign-off run
(``eff57663db7f``) and the lane's netlist from the lane's sign-off run
(``995adc0f2dd5``). It passed
in 3.4 s of simulation. Run latency-1, on the top flow's netlist
``8c62aea1bf9b``, gave the same figures.

.. list-table::
   :header-rows: 1

   * - latency
     - checked
     - specified
     - measured
   * - fill beat to bank write, every lane
     - 224 beats, 896 writes
     - E + 3
     - E + 3, no other write
   * - pixel command to ``pix_valid``
     - 256 pixels
     - p + 11
     - p + 11, every pixel as expected

Two netlists with one register bypassed (replaced by a buffer from its D to
its Q) were seen to fail:

.. list-table::
   :header-rows: 1

   * - ``LATENCY_DAMAGE``
     - register
     - result
   * - ``fill-station``
     - lane 2's fill station valid flop
     - FAIL: lane 2 writes at edges where no beat is due and misses beats that are due
   * - ``pixel-stage``
     - stage 4 of the output pipeline's valid
     - FAIL: every pixel at p + 10, with the data of the pixel before

Not checked here
~~~~~~~~~~~~~~~~

- Timing, since the simulation has no delays. The flat timing covers it.
- Back-pressure. Each pixel waiting in the output FIFO adds one cycle, which the top-level testbench checks on the RTL.
- Other cases than identity, and resets during traffic.

Top floorplan and scan targets
------------------------------

``scripts/check_top_layout.tcl`` reads a database of the top and holds it to
the floorplan and scan targets of the physical design notes (Top floorplan,
Scan and trees). The floorplan database is held to the starting utilization,
the placed one to the rest, and the final one also to its routed layers.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - utilization
     - standard cells (fill aside) over the rows left in the strip, 52 +- 1 % at the floorplan
   * - lanes
     - ``u_lane0`` to ``u_lane3`` from west to east in R0, fixed on the core's south edge, flush with its west and east edges, pins on their north edge
   * - channels
     - at most 40 um between neighbouring lanes
   * - SRAMs
     - four, in R0 with every signal pin on the south edge, facing the strip's logic, within one row of the core's north edge
   * - keep-outs
     - no cell within 4.8 um of a macro's side or one row of its edge, and none beside or between the lanes
   * - pins
     - ``fs_*`` on the west edge, ``pix_*`` on the east edge, every other signal on the north edge, none above TopMetal1
   * - routing layers
     - the database's highest signal layer at most TopMetal1, and once routed no signal wire above it
   * - scan
     - every flop a scan flop, chains 0 to 8 on ``clk`` and chain 9 on ``hclk``, each of at most 1,500 flops with one clock, ending uninverted on its own ``scan_out`` and not on a synchronizer's first stage, and the lanes' chains on bits 10 to 17

Results
~~~~~~~

Run top-check-1 read the floorplan, placed and final databases of the layout
that flat-timing-1 timed, and passed.

- Starting utilization 51.1 %. After placement 54.9 % and when routed 58.5 %, which are not judged.
- Channels of 39.84 um, lanes and SRAMs in R0 with their pins facing the strip.
- No cell in a keep-out or beside the lanes, no pin off its edge.
- Nine ``clk`` chains of 1,189 flops and one ``hclk`` chain of 118, all 10,819 flops chained.
- 73,072 routed signal nets, none above TopMetal1.

With ``TOP_CHECK_DAMAGE=channel``, ``u_lane1`` is moved 10 um east in a copy
of the placed database. The check then fails on the channel between
``u_lane0`` and ``u_lane1`` (49.84 um) and on one cell in the lane's keep-out.

Not checked here
~~~~~~~~~~~~~~~~

- The placement keep-out of 9.6 um beside and 7.56 um below a macro in the physical design notes (Placement settings). The rows are cut at 4.8 um and one row, and the SRAMs' capture registers stand in the second and third rows below, so the check holds the layout to the rows' cut.
- The outline's aspect ratio, an open point of the physical design notes.
- The lane's own floorplan, which ``scripts/check_lane_layout.tcl`` checks.
