warp_top-22: lane budgets held, transitions bounded, flow timing equal to sign-off's
====================================================================================

The top of run warp_top-21 passed every timing check, but a reading of the
routed layout found four weak points: the lanes' results carried up to
259.8 fF of wire where the lane is timed with 20 fF on each output, no
constraint bounded a data transition, the flow's own final report read the
worst paths up to 0.45 ns faster than sign-off, and the bound of the
test-mode reset to the lane pins was a typed figure. This run is the top
built on the lane of run warp_lane-14, in a folder of its own
(``make -f tools/flow_top.mk TOP_BUILD=build/top_next
LANE_WORK=build/lane_next NUM_CORES=8 top-final``, 4 to 8 minutes a
layout), with sign-off's slack, electrical, constraint, clock and
constrained checks after each layout.

Result stations
---------------

All four stations stood beside the output FIFO at the east end (x = 3.31 to
3.65 mm), so lane 0's results crossed the die to them. The placer has no
reason to keep a station near its lane, since the station's own output goes
to the FIFO as well. The floorplan now keeps each lane's 12 station
registers, found by the result pins' loads, in a region of eight rows by
96 um right above the lane's result pins (``flow/warp_top/station_regions.tcl``)::

    u_lane0: 12 station registers in x = 622.08 to 718.08, y = 854.28 to 884.52 um
    u_lane3: 12 station registers in x = 3553.92 to 3649.92, y = 854.28 to 884.52 um

Port budgets in the lane's views
--------------------------------

``scripts/lane_view_budgets.py`` writes the lane's budgets into its three
timing views. The first layout failed sign-off on 52 lane pins::

    fail capacitance/func/slow_1p08V_125C: 52 pins over; worst u_lane3/scan_out[1] 136.1 fF (at most 20), u_lane2/scan_out[1] 135.2 fF (at most 20)

The view counts the lane's own wire from its driver to the pin as the pin's
capacitance (130.3 fF on ``scan_out[1]``, 60.1 fF on ``res_data[8]``), so a
limit of 20 fF could not be met by any top. Each output pin's limit is now
its own capacitance plus the 20 fF that the top may add. The inputs' limit
of 0.5 ns held at the first try.

Transition limit
----------------

With ``set_max_transition 1.0`` in both modes' constraints, the second
layout failed on the trees that the top builds itself and keeps from repair::

    fail slew/func/slow_1p08V_125C: 40 pins over; worst u_output_fifo.g_entry[4].entry[47]$_DFF_PP0_/RESET_B 2.904 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst reset_tree_0_0_1298/X 606.8 fF (at most 600)

and repair warned at placement::

    [WARNING RSZ-9971] Switching neighbours could flip 8 net(s) ahead of set or reset pins: reset_tree_0_0_1298_net may move by 0.74 of the supply.

The trees are built from the first placement, and placement then spreads
some groups. The clock-tree hook now releases the reset and scan enable
trees and repairs them at the sinks' final places, and the reset tree's
buffers are one size stronger. The third layout still failed on the scan
enables (2.136 ns), and the fourth on them at 1.499 ns: both modes hold
``scan_en`` constant, and repair leaves a constant net alone, while sign-off
judges its transitions. The case analysis on ``scan_en`` and ``test_mode``
is now lifted for that repair alone. The fifth layout passed.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - electrical checks at sign-off
   * - 1
     - stations, limits in the views
     - 52 lane pins over 20 fF
   * - 2
     - output limits of own capacitance plus 20 fF
     - 40 reset pins up to 2.904 ns, one tree buffer at 606.8 fF
   * - 3
     - trees released and repaired after the clock tree
     - 5 scan enable pins up to 2.136 ns
   * - 4
     - scan enable tree released too
     - 9 scan enable pins up to 1.499 ns
   * - 5
     - case analysis lifted for that repair
     - 19 of 19 pass

Flow against sign-off
---------------------

``make -f tools/flow_top.mk top-correlation`` was first run on the layout
of run warp_top-21 against its sign-off run, with four sources of
parasitics for the flow's timer:

.. list-table::
   :header-rows: 1

   * - parasitics (largest difference over 20 endpoints, ns)
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - the flow's final extraction, one file for both corners
     - 0.291
     - 0.068
     - 0.452
     - 0.068
   * - the layout tool's extractor, sign-off's rules, cuts and scaling
     - 0.075
     - 0.012
     - 0.029
     - 0.012
   * - openroad's extractor from the DEF, as sign-off runs it
     - 0.001
     - 0.000
     - 0.008
     - 0.000
   * - sign-off's own SPEF
     - 0.001
     - 0.000
     - not run
     - not run

The timer agrees with sign-off once it reads sign-off's parasitics, so the
lane views, derates and clock latencies were never the cause. The flow's
final report missed the corner scaling of the capacitance (1.12 at slow,
0.88 at fast) and kept a tenth of the vias' resistance, which made up most
of the gap. The layout tool's own extractor left up to 75 ps, on the
spline evaluator's multiply-accumulate paths, so the target extracts with
openroad. On the fifth layout, against its own sign-off timing, it reads
0.001 ns at most in both modes.

The placement estimate that the repair after the clock tree works on read
the same endpoints from 0.29 ns slower to 1.54 ns faster than sign-off,
with the weights to lane 3 furthest off. The repair margin of 0.2 ns stays,
and repair runs again on the global routes.

Test-mode reset bound
---------------------

The clock-tree hook reads the lane's largest clock insertion from the
``max_clock_tree_path`` table of its slow view::

    lane clock insertion 1.415 ns at most (warp_lane_slow.lib), test-mode reset bound to the lane pins 5.585 ns

On the views of run warp_lane-13 the same query gives 1.596 ns and
5.404 ns, the figure that was typed in before. Given a file without the
table (the lane's constraints), the query stops with "has no
max_clock_tree_path arc".

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-21
     - warp_top-22
   * - setup at slow, sign-off
     - +0.911 ns
     - +0.751 ns, ``u_tag_unit.u_queue.g_entry[2].entry_item[91]``
   * - hold at fast, sign-off
     - +0.083 ns
     - +0.082 ns
   * - worst data transition at slow
     - 1.630 ns, ``u_lane0/res_data[11]``
     - 0.880 ns
   * - tightest lane pin
     - 259.8 fF on ``u_lane0/res_data[11]``, no limit
     - 76.0 fF of 80.1 fF on ``u_lane1/res_data[8]``
   * - flow's timing against sign-off, worst 20 endpoints
     - up to 0.452 ns
     - up to 0.001 ns
   * - global route overflow
     - 123 tracks on 116 edges
     - 179 tracks on 168 edges, none short of tracks
   * - synthesized cells
     - 54,275
     - 54,581

Setup fell by 0.16 ns, with the worst path in the tag unit's queue as
before. The path was not traced further, since it keeps 0.75 ns.
Synthesis now reads the transition limit too and gives 306 more cells.

Sign-off
--------

From a clean checkout of commit 4289a08 the top was rebuilt byte for byte
and its whole run with ``--record`` passed in 38 minutes, with the lane's
own run of run warp_lane-14 as its level check::

    pass  cells: 52000 cells (at most 78000), buffers and ties aside; 52000 planned
    pass  warp_lane: build/signoff_lane/report.json says PASS
    SIGNOFF PASS warp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both goals of the outline pass (6,011,488 um2, 2.5028:1). The project's own
checks then passed on the same outputs but for the floorplan check, which
failed on lane 0's scan chain: repair had put two inverters on its long
scan net, and the check took the count of inverters for the parity. The
check now takes the parity and passes on this layout. Flat timing
(run flat-timing-4): func setup +0.801 ns at slow, hold +0.162 ns at fast,
shift setup +2.773 ns. Excerpts are in ``warp_top-signoff-excerpts.txt``.

``make signoff`` from a clean checkout of commit bf91aec, which holds the
testbench of the mutant work, then rebuilt both levels byte for byte and
passed in 61 minutes: ``SIGNOFF PASS warp_lane`` (29 checks, the record
among them), ``SIGNOFF PASS warp_top`` (31 checks; mutants 27 of 30 and 19
of 20), and every own check, the floorplan check with its parity mended.
