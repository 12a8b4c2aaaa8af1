Own sign-off checks
===================

The sign-off command judges each level on its own. Some targets of the
engine are left to us: timing across the boundary between the top and its
four lanes and the bus plan, the two fixed latencies on the routed netlists,
and the top's floorplan and scan targets. Three more checks stand beside
sign-off's own: the flow's timing against sign-off's, a full equivalence
proof of the lane where sign-off's rests some points on random cycles, and
the hand-off views read as an integrator would read them. Each has a make
target in ``tools/signoff_own.mk`` (the view check in ``tools/views.mk``),
writes into ``build/own/`` (the view check into ``build/views_work/``) and
ends with a line that says whether it passed. A check that cannot find or
read its input fails.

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
   * - ``bus-plan``
     - ``scripts/bus_plan.tcl``
     - every bus across a lane boundary is found on both routed levels and timed flat in both modes,
       and the top keeps every lane port budget (physical design notes, "Bus plan", "Budgets")
   * - ``views-check``
     - ``scripts/check_views.py``, ``scripts/check_views.tcl``
     - both levels' hand-off views agree with their layouts and, port by port, with each level's own
       timing (physical design notes, "Hand-off views")
   * - ``top-correlation``
     - ``flow/warp_top/endpoint_timing.tcl``, ``scripts/timing_correlation.py``
     - the flow's timer reads the top's 20 worst setup and hold endpoints of each mode within
       50 ps of sign-off (physical design notes, "Flow timing against sign-off")
   * - ``equiv-lane-full``
     - ``tools/equiv.mk``
     - the lane's synthesized and final netlists are proved equal to the RTL in full
       (verification notes, "Equivalence of the lane")

Each level's netlist is its hand-off netlist (``build/views/``), written
from the final database with the antenna diodes that the parasitics join.
Its parasitics are those of its whole sign-off run (``build/signoff_top/``,
``build/signoff_lane/``: ``parasitics/CORNER.spef``) when that run has
written them, and the hand-off SPEF otherwise, which is extracted the same
way. The flat timing, the bus plan and the latency run print which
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

Run flat-timing-4 took both levels from their whole sign-off runs from a
clean checkout of commit 4289a08, the top's of run warp_top-22 and the
lane's of run warp_lane-14: the top's netlist ``d62a7486548d`` with SPEF
``23e8050a43c7`` at slow and ``ba784ab0d13e`` at fast, and the lane's netlist
``1b58e38c1595`` with SPEF ``775e52dca012`` at slow and ``c93066a9be65`` at
fast (``make signoff-own``). It passed.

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
     - +0.801 (weights, lane 3)
     - 0
     - 6,316
     - +0.569
   * - func
     - fast
     - 6,316
     - +2.736
     - 0
     - 6,316
     - +0.162 (result, lane 1)
   * - shift
     - slow
     - 6,316
     - +2.773 (reset, lane 3)
     - 0
     - 744
     - +0.569
   * - shift
     - fast
     - 6,316
     - +5.133
     - 0
     - 744
     - +0.162 (result, lane 1)

.. list-table::
   :header-rows: 1

   * - group (func)
     - worst setup at slow (ns)
     - worst hold at fast (ns)
   * - fill
     - +2.759 (lane 2)
     - +0.279 (lane 0)
   * - command
     - +1.439 (lane 3)
     - +0.384 (lane 1)
   * - weights
     - +0.801 (lane 3)
     - +0.340 (lane 0)
   * - reset
     - +2.953 (lane 3)
     - +0.606 (lane 0)
   * - result
     - +5.417 (lane 3)
     - +0.162 (lane 1)
   * - scan
     - +1.363 (lane 0)
     - +0.269 (lane 3)

The result group gained most: its stations now stand right above the lanes'
pins, so the lane's result register reaches its station in a short wire
(+5.417 ns, against +1.815 ns in run flat-timing-3 with the stations at the
east end), and the long way east is the station's, inside the top. The
weights to lane 3 are now the worst crossing (+0.801 ns, against +1.244 ns).

Run flat-timing-3 (layouts of runs warp_top-21 and warp_lane-13) passed
with +1.244 ns of setup in func at slow, +0.175 ns of hold at fast and
+2.108 ns of setup in shift at slow.

In shift mode the worst crossing is the test-mode path from ``rst_n``
through the lane reset bypass and lane 3's reset tree, against its bound of
7.0 ns. That path has no hold check by the constraints, so shift mode has
744 hold endpoints. The same check on the layout of run warp_top-20 failed
there by 0.467 ns (TNS -413.8 ns, 2,437 endpoints in lanes 2 and 3): the
top brought ``rst_n`` to lane 3's pin at 5.63 ns through weak repeaters,
while the lanes' timing views let the top's own timing pass the path with
+0.653 ns, since they check the pin net of the lane's clock insertion. The
top flow now repairs that path in shift mode against the pins with the
insertion put back (the physical design notes, top layout flow). In run
flat-timing-4 it has +2.773 ns; the top's own sign-off does not report it
among its worst shift paths, which start at +3.700 ns.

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

Run latency-4 took the top's routed netlist from its sign-off run of run
warp_top-22 (``d62a7486548d``) and the lane's netlist from the lane's
sign-off run of run warp_lane-14 (``1b58e38c1595``), from a clean checkout
of commit 4289a08. It passed in 4.1 s of simulation, with 224 beats and 256
pixels checked. Runs latency-1 to latency-3, on earlier layouts, gave the
same figures.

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
