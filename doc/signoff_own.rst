Own sign-off checks
===================

The sign-off command judges each level on its own. Some targets of the
engine are left to us: timing across the boundary between the top and its
four lanes, the crosstalk bound on those crossings and the bus plan, the
two fixed latencies on the routed netlists, and the floorplan, scan and
spare cell targets of both levels. Three more checks stand beside
sign-off's own: the flow's timing against sign-off's, a full equivalence
proof of the lane where sign-off's rests some points on random cycles, and
the hand-off views read as an integrator would read them. Each has a make
target in ``tools/signoff_own.mk`` (the view check in ``tools/views.mk``,
the crosstalk bound in ``tools/crosstalk.mk``, the lane's layout check in
``tools/flow.mk``), writes under ``build/`` (most into ``build/own/``, the
view check into ``build/views_work/``) and ends with a line that says
whether it passed. A check that cannot find or read its input fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - passes when
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - every path across a lane boundary meets setup and hold in both modes at the slow, typical
       and fast corners
   * - ``crosstalk-bound``
     - ``scripts/crosstalk_bound.tcl``, ``scripts/spef_coupling.py``
     - every endpoint of both levels and every path across a lane boundary meets setup at slow
       with the data nets' coupling counted twice, and hold at fast with none, in both modes
       (physical design notes, "Crosstalk bound")
   * - ``noise-bound``
     - ``scripts/noise_bound.py``, ``scripts/net_transitions.tcl``, ``doc/noise_margins.csv``
       (``scripts/noise_margins.py``)
     - no clock, reset, SRAM control, ``scan_en``, ``test_mode`` or crossing net's glitch bound
       reaches its receiver's DC margin, at slow and at fast (physical design notes, "Noise
       bound")
   * - ``antenna-strict``
     - ``mk/decks.mk``, ``scripts/antenna_report.py``
     - the kit's antenna deck, made stricter at run time, finds no violation in either level's GDS
   * - ``density``
     - ``mk/decks.mk``, ``scripts/density_report.py``
     - the kit's density deck finds no maximum rule broken in either level's GDS
   * - ``fill``
     - ``tools/fill.mk``, ``flow/common/metal_fill.tcl``, ``scripts/fill_fitted.py``,
       ``scripts/fill_kit_rules.py``, ``scripts/density_windows.py``
     - a filled copy of each level passes every rule of the kit's density deck and of its filler
       table (MFil.c, MFil.a2), and is extracted and timed (integration notes, "Metal fill and
       density"). Failed on the lane's Metal2 minimum before the lane's Metal2 fill was cut to
       the gaps (run fill-3); passes on runs fill-4 and fill-5. Bad inputs ``FILL_DAMAGE=Metal3``
       (run fill-1) and ``FILL_FITTED_DAMAGE=1`` (the fitted pieces left uncut, which breaks
       MFil.a2, run fill-4) fail. The fitted fill script's own measurements of its pieces'
       keep-out, width and space were not seen to fail on a bad input
   * - ``latency-netlist``
     - ``tests/latency_tb.sv``, ``scripts/latency_netlist.py``
     - every fill beat is written at E + 3 in all four lanes and every pixel is presented at p + 11
   * - ``top-check-own``, ``lane-check``
     - ``scripts/check_top_layout.tcl``, ``scripts/check_lane_layout.tcl``
     - each level's floorplan, pins, macros, keep-outs, layers, chains and spare cells meet their
       targets
   * - ``bus-plan``
     - ``scripts/bus_plan.tcl``, ``scripts/lane_budgets.py``
     - every bus across a lane boundary is found on both routed levels and timed flat in both modes,
       the derived budgets stay within a third of the period, and the top keeps every lane port
       budget as extracted and under the crosstalk bound (physical design notes, "Bus plan",
       "Budgets")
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
   * - ``equiv-top-mac``
     - ``tools/equiv.mk``
     - the top's final netlist is proved equal to the RTL from the reset, the spline evaluator's
       multiply-accumulate included. Its bad input (``make equiv-top-mac-fault``, a swapped gate
       before a bit of the spline evaluator's grid read address) is found as a difference. A
       swapped gate before the accumulator is named as the suspect but stays undecided (see
       "Equivalence of the top's multiply-accumulate" below)

Each level's netlist is its hand-off netlist (``build/views/``), written
from the final database with the antenna diodes that the parasitics join.
Its parasitics are those of its whole sign-off run (``build/signoff_top/``,
``build/signoff_lane/``: ``parasitics/CORNER.spef``) when that run has
written them, and the hand-off SPEF otherwise, which is extracted the same
way. The flat timing, the crosstalk bound, the bus plan and the latency run
print which they used. The floorplan check reads the top flow's own
databases.

The released top
----------------

From release 1.5 the released top is laid out from ECO 1's patched copy of
the RTL, and its checks read that copy: the four-state run, the latency
bench and the multiply-accumulate proof. The test of core resets during
grid writes (``grid-reset``, ``tests/grid_reset_tb.sv``) runs on it at the
released period and on the grade's at 6.734 ns (verification notes, "Core
resets during grid writes"). ECO 1's own checks (``make signoff-own-eco1``,
``mk/eco_own.mk``) judged the metal-only ECO of release 1.3 and run at
commit d154bdf.

In ``make signoff`` the decks and the fill of both tops run beside the
other checks once the sign-off runs are over, in four streams (each top's
decks, each top's fill), and their output is kept in
``build/signoff_beside/`` and printed at the end.

The 148.5 MHz grade
-------------------

Every check also runs on both levels of the grade, as a target of the same
name with ``-148mhz`` added (``make signoff-own-148mhz`` runs them all,
``mk/grade_checks.mk`` and ``mk/grade_timing.mk``). The constraints are
the grade's (``build/grade_148mhz/constraints``), the RTL is ECO 1's
patched copy, the latencies and the four-state run are simulated at the
grade's period, and the parasitics are those of the grade's sign-off runs
(``build/grade_148mhz/signoff_lane`` and ``signoff_top``). Results go under
``build/grade_148mhz`` (``views``, ``own``, ``scan``, ``equiv``, ``decks``,
``fill``). Each input is a variable (``GRADE_OWN_*``, ``GRADE_CHECK_*``),
so the same checks timed release 1.3's layouts at 6.734 ns before the grade
was built (run record grade-first-run). With release 1.3's constraints,
the same targets gave every figure of release 1.3's records.

The bus plan of the grade also holds every lane port to 0.1 ns of setup
spare under the crosstalk bound (``BUS_PLAN_LEAST_SPARE``), and it stops
when the crosstalk bound run that it reads timed other constraints. The
layout checks of the grade hold the start utilization, the floorplan's
cells over release 1.3's rows, to 52 % when rounded, in the same rows
(``LANE_CHECK_START_ROWS``, ``TOP_CHECK_START_ROWS``). The spare cells are
counted by ``make spare-cells-148mhz``. ``make top-correlation-148mhz``
compares the grade top's flow timing with its sign-off run.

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
own, with the kit's slow, typical or fast cells and SRAMs and the sign-off
parasitics of the same corner. Setup and hold are both checked at every
corner. A run fails when a Liberty file of another corner is given to it.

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

Run flat-timing-7 took both levels of the release 1.2 working build from
their sign-off runs (warp_top-28, warp_lane-19) and passed all six corner
and mode runs. It is the first with the typical corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow, typical, fast (ns)
     - hold at slow, typical, fast (ns)
   * - func
     - +1.635, +2.378, +2.772
     - +0.695, +0.368, +0.184
   * - shift
     - +1.995, +3.874, +4.902
     - +0.695, +0.368, +0.184

The check was seen to fail with the typical corner in place: with the
lanes' SPEF cut after its first net (``FLAT_DAMAGE=lane-spef``) all six
runs fail, and with the functional clock cut to 5 ns (``FLAT_DAMAGE=period``)
func at slow fails (-1.119 ns), on the release 1.1 layouts. A run given a
Liberty file of another corner stops at once.

Run flat-timing-6 took both levels of release 1.1 from their sign-off runs,
the top's of run warp_top-27 and the lane's of run warp_lane-18, in
``make signoff-own`` on the working build of those layouts. It read the top's
netlist ``1ce8c7d19ca9`` with SPEF ``cd7c5b099c7a`` at slow and
``05a92346787f`` at fast, and the lane's netlist ``a8e43f8c8b53`` with SPEF
``55866d6e84ab`` at slow and ``2521cbde671e`` at fast. It passed. The top's
sign-off run of that build reports FAIL on its ``levels`` check alone,
because it ran before the lane's run had recorded its pass. Its parasitics
are those of the final layout.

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
     - +1.154 (scan out, lane 0)
     - 0
     - 6,316
     - +0.562
   * - func
     - fast
     - 6,316
     - +2.758
     - 0
     - 6,316
     - +0.160 (result, lane 2)
   * - shift
     - slow
     - 6,316
     - +2.114 (reset, lane 3)
     - 0
     - 744
     - +0.562
   * - shift
     - fast
     - 6,316
     - +4.993
     - 0
     - 744
     - +0.160 (result, lane 2)

.. list-table::
   :header-rows: 1

   * - group (func)
     - worst setup at slow (ns)
     - worst hold at fast (ns)
   * - fill
     - +4.656 (lane 3)
     - +0.343 (lane 0)
   * - command
     - +4.558 (lane 3)
     - +0.473 (lane 1)
   * - weights
     - +4.336 (lane 0)
     - +0.440 (lane 1)
   * - reset
     - +3.039 (lane 3)
     - +0.686 (lane 0)
   * - result
     - +5.387 (lane 3)
     - +0.160 (lane 2)
   * - scan
     - +1.154 (out, lane 0)
     - +0.239 (in, lane 3)

The planned buses gained most. Fill, command and weights keep 4.3 to
4.7 ns of setup, where run flat-timing-4 found +2.759, +1.439 and +0.801 ns,
because the repeated runs take 0.3 to 0.5 ns/mm instead of about 1 ns/mm
(physical design notes, "Bus plan"). The worst crossing in func mode is now
lane 0's scan output to the top's ``scan_out[11]``, against that port's
output delay of 2.9 ns. Its path leaves the lane through two buffers and
reaches the port through eight small buffers and inverters that repair
placed. The release 1.0 layouts (run flat-timing-5, runs warp_top-23 and
warp_lane-15) passed with +1.093 ns of setup in func at slow (weights, lane
3), +0.159 ns of hold at fast and +2.243 ns of setup in shift at slow.

In shift mode the worst crossing is the test-mode path from ``rst_n``
through the lane reset bypass and lane 3's reset tree, against its bound of
7.0 ns. That path has no hold check by the constraints, so shift mode has
744 hold endpoints. The same check on the layout of run warp_top-20 failed
there by 0.467 ns (TNS -413.8 ns, 2,437 endpoints in lanes 2 and 3): the
top brought ``rst_n`` to lane 3's pin at 5.63 ns through weak repeaters,
while the lanes' timing views let the top's own timing pass the path with
+0.653 ns, since they check the pin net of the lane's clock insertion. The
top flow now repairs that path in shift mode against the pins with the
insertion put back (the physical design notes, top layout flow). It had
+2.773 ns in run flat-timing-4 and has +2.114 ns in run flat-timing-6.

Of the earlier runs, flat-timing-4 (warp_top-22) passed with +0.801 ns of
setup in func at slow, flat-timing-3 (warp_top-21) with +1.244 ns and
flat-timing-2 (warp_top-15) with +0.439 ns. Flat-timing-1 timed the layout of warp_top-15
with the top flow's own extraction, which read the command bus about 0.8 ns
kinder than sign-off's, and the flow's netlist leaves out the antenna
diodes that its SPEF joins.

The check was seen to fail on three bad inputs. The first two were made on
the inputs of run flat-timing-2 (layout of run warp_top-15), the third on
the top flow's outputs at the time of run flat-timing-1, before the target
copied its inputs.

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

- Paths inside either level, which sign-off judges. The whole design's worst
  is printed in each report for comparison (+0.541 ns of setup at slow and
  +0.053 ns of hold at fast in run flat-timing-6).
- Crosstalk, which the crosstalk bound below covers. Couplings are counted
  as capacitance to ground here.
- With the flow's outputs as fallback, the top's single SPEF serves both corners.
- The ``hclk`` domain, which has no path into a lane.

Crosstalk bound
---------------

The flat timing counts each coupling capacitor of the extraction once, as
capacitance to ground. The crosstalk bound times the same flat design with
the coupling of every data net set to its worst case for each check. Clock
nets keep their coupling as extracted, so that the launch and capture
clocks do not move with the data (design review, R17).

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - coupling of a data net
     - coupling of a clock net
   * - setup
     - slow
     - twice
     - once
   * - hold
     - fast
     - none
     - once

The netlists, parasitics and constraints are those of the flat timing. The
target copies its inputs into ``build/own/crosstalk/inputs/`` and takes
three steps for each mode and corner:

#. A nominal run on the SPEFs as extracted. It finds the clock network and
   writes the worst slack of every endpoint, the crossing slacks and the
   clock's arrival at every register clock pin.
#. ``scripts/spef_coupling.py`` rewrites each level's SPEF for that clock
   network and writes a table of every net's ground and coupling
   capacitance.
#. The bounded run on the rewritten SPEFs. It judges the paths and writes
   the report.

A pin is in the clock network when the timer propagates one of the
constraints' clocks (``clk``, ``hclk``) to it under the mode's case
analysis. A net with such a pin is a clock net, whatever its name. The
lane's ``clk`` port is in the network at both levels.

The extraction writes each coupling capacitor twice, once in the section of
each of its two nets. The timer reads the SPEF with a coupling factor of 1
and without keeping the coupling, so it grounds each entry on the net whose
section holds it. The rewrite therefore multiplies the coupling entries in
a data net's section by the factor and leaves a clock net's section as it
is. A capacitor between a data net and a clock net counts twice (or not at
all) on the data net and once on the clock net. Each net's total on its
``*D_NET`` line is rewritten to match.

Two checks show that the timer uses the rewrite. Every net's wire
capacitance in the bounded run must equal the table's ground capacitance
plus its coupling times the net's factor, and a net across a lane boundary
is held to the sum of its parts at both levels. The clock must also arrive
at every register clock pin as in the nominal run. At its end the bounded
run reads the original SPEFs again and lists the largest coupled data and
clock net at the top, in the lane and across a boundary, with the
capacitance that the timer gives each of them both ways.

A crossing path passes a lane port other than the clock, as in the flat
timing, and the worst path to each endpoint counts. The bound passes when
every crossing endpoint has non-negative setup slack at slow and
non-negative hold slack at fast, in both modes, and when every endpoint of
either level has non-negative hold slack at fast. Setup inside either level
is reported and not judged, since sign-off judges it nominally. A run also
fails when:

- a netlist, SPEF, Liberty or constraint file is missing or can't be read,
  a cell links to no Liberty file, or a loaded driver has no parasitics
- a SPEF line is not understood, a SPEF has no ``*C_UNIT`` line, or it
  holds no coupling capacitance
- a pin of the clock network or a coupling node lies on no net of its
  level's SPEF, the four lanes' clock networks differ, or the bounded run
  finds another clock network than the nominal run
- a net's wire capacitance in the timer is off its table's figure by more
  than 0.01 % and 1 aF, or the clock arrives at a register clock pin more
  than 0.1 ps away from its nominal arrival
- a crossing endpoint is unconstrained, or a lane has no timed crossing
  path in or out
- the timer stops with an error

``build/own/crosstalk/summary.txt`` lists the inputs' sha256, the clock and
data nets and their coupling at each level, and the nominal and bounded
worst slack at the top, in the lanes and on the crossings. The report
``crosstalk_bound.rpt`` adds, for each mode and check, the crossings lane
by lane, the worst 20 endpoints of each level with their nominal slack and
the change, the worst path at the top, in the lanes and across a boundary,
and the largest coupled nets. The bounded SPEFs stay in the folder for the
bus plan.

Results
~~~~~~~

From release 1.2 every endpoint is judged, setup at slow and hold at fast,
and for each failing path (the worst 200 of a run at most) the report names
the five nets whose coupling adds most delay, with their share of the
path's change, their coupling and ground capacitance and their driver. The
path is found again on the nominal parasitics through the same pins; where
the timer picks the other edge there, the shares do not add up exactly. A
ranked list of those nets over all failing paths is left in
``<mode>_<corner>_bound.culprits``.

Run crosstalk-bound-7 judged the release 1.1 layouts so and failed, as it
must: 36 endpoints in func mode at slow, the lanes' vertical filter sums at
-0.211 ns and four tag unit registers at -0.055 ns (run record
crosstalk-bound-7). Run crosstalk-bound-8, on the release 1.2 working build
(sign-off runs warp_top-28 and warp_lane-19), passed in all four mode and
corner runs: setup at slow +0.128 ns at the top, +0.004 ns in the lanes
and +1.363 ns on the crossings in func mode, hold at fast +0.095, +0.098
and +0.097 ns. Run crosstalk-bound-9, on the later working build (warp_top-37
and warp_lane-24), passed too: setup at slow +0.296, +0.093 and +0.895 ns,
hold at fast +0.014, +0.067 and +0.115 ns.

Run crosstalk-bound-6 timed the release 1.1 layouts on the inputs of run
flat-timing-6 (netlists ``1ce8c7d19ca9`` and ``a8e43f8c8b53``, SPEFs
``cd7c5b099c7a`` and ``55866d6e84ab`` at slow, ``05a92346787f`` and
``2521cbde671e`` at fast, constraints ``e7504eea13c8`` for func and
``442f684e4141`` for shift). It passed. Every crossing meets in both modes,
and hold meets at every endpoint of both levels.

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

The worst crossing under the bound is the same scan output of lane 0 as in
the flat timing, which loses 0.406 ns. The inputs of each lane lose 0.12 to
0.18 ns at their worst endpoint. For hold the result stations keep
+0.090 ns (lane 2), 0.070 ns less than nominally.

Inside the levels the bound leaves negative setup slack in func mode at 4
endpoints of the top and at 8 of each lane. At the top they are the tag
unit's victim candidates and one request register, all from
``u_tag_unit.allocated_slot`` (worst -0.055 ns on
``u_tag_unit.u_victim.candidate[1]``, +1.209 ns nominally). In the lanes
they are bits 16 to 23 of ``u_vfilter.partial_low``, all from
``u_hfilter.vertical_weight_out[13]`` (worst -0.211 ns, +0.582 ns
nominally). These paths stay inside one level, where sign-off judges them
nominally, and the bound only reports them. Shift mode keeps +0.918 ns at
the top and +1.492 ns in the lanes.

Both modes give the same clock network: 17,573 pins on 2,855 of the top's
81,669 nets, and 2,034 pins on 308 of each lane's 17,148 nets. The timer
read all 148,749 nets, 756 of them across a lane boundary, at their tabled
capacitance, and the clock arrived at all 17,533 register clock pins
exactly as in the nominal runs. The largest coupled nets at slow, where the
timer's figure equals the table's:

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - ground (pF)
     - coupling (pF)
     - nominal (pF)
     - bound (pF)
   * - ``net4205``
     - top, data
     - 0.122
     - 0.157
     - 0.279
     - 0.436
   * - ``u_lane0/net1599``
     - lane, data
     - 0.064
     - 0.105
     - 0.169
     - 0.274
   * - ``bus_run_274``
     - across a boundary, data
     - 0.052
     - 0.124
     - 0.176
     - 0.299
   * - ``clknet_8_5__f_clk``
     - top, clock
     - 0.114
     - 0.015
     - 0.129
     - 0.129
   * - ``u_lane0/clknet_leaf_4__00260_``
     - lane, clock
     - 0.044
     - 0.012
     - 0.056
     - 0.056

Of the coupling in the slow SPEFs, 286.4 pF lies on data nets and 1.8 pF on
clock nets at the top (63.7 and 0.29 pF in the lane). Of the clock nets'
coupling, 1.45 pF at the top and 0.28 pF in the lane is to data nets and
is counted twice on the data side only. Each mode and corner took 23 to
27 s on four threads, and the target leaves about 660 MB in
``build/own/crosstalk/``.

The release 1.0 layouts are why release 1.1 bounds crosstalk. On them (run
crosstalk-bound-1, parasitics of sign-off runs warp_top-23 and
warp_lane-15) the bound failed on five crossings into lane 3 in func mode,
four weight bits and one command bit, with -0.849 ns on
``u_lane3/capture_weight[27]`` against +1.093 ns nominally. Those buses ran
on small inverters that drove up to 0.25 pF a stage, so their delay
followed their coupling. Without coupling, hold also fell to -0.016 ns at a
grid SRAM's address at the top and -0.015 ns at bank 3's address in the
lane. Release 1.1 repeats the buses to plan and gives both levels' SRAMs
more hold margin (physical design notes, "Bus plan" and "Hold into the
SRAMs").

The check was seen to fail on two bad inputs, both on the release 1.0
layouts:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - every coupling entry taken out of the copies of both levels' SPEFs
       (``XTALK_DAMAGE=no-coupling``, run crosstalk-bound-2)
     - FAIL in all four mode and corner runs, at the rewrite: ``warp_top_slow.spef holds no
       coupling capacitance (0 coupling entries, 0 not zero)``
   * - the clock network cut to the clock ports before the rewrite, so that
       the clock nets are scaled as data nets (``XTALK_DAMAGE=clock-nets``,
       run crosstalk-bound-3)
     - FAIL in all four: the clock moves at 17,315 register clock pins by up to
       33.2 ps at slow, and at 17,263 by up to 12.9 ps at fast

With the clock nets scaled, the worst crossing of that layout moved by only
1 ps at slow and 5 ps at fast, because the launch and capture clocks moved
together. The slack alone would not have shown the fault, so the check
holds the clock arrivals.

Not checked here
~~~~~~~~~~~~~~~~

- Timing windows and logic correlation. Every neighbour is taken to switch
  against the victim for setup and with it for hold, at the same moment.
- Glitches on nets that hold their value (noise).
- Coupling below the extractor's threshold of 0.1 fF a pair, which it
  writes as ground capacitance and which is therefore never scaled.
- Setup at fast and hold at slow under the bound. The flat timing checks
  both nominally.
- Setup inside either level, which is reported and not judged.
- The ``hclk`` domain, which has no path into a lane.

Bus plan
--------

``scripts/bus_plan.tcl`` finds each bus by the pins of ``u_lane0`` to
``u_lane3`` on both routed levels, walks it back to the register that
launches it and on to the lane registers that take it, and measures its
layers, stations, repeaters and long runs with release 1.0's figures beside
them (run bus-plan-3, kept in the script). It times the same paths flat in
both modes, as the flat timing does. The measures and their derivation are
in the physical design notes ("Bus plan", "Budgets").

It also measures how much of each lane port budget the top uses, counted
from the lane's reference register in the whole engine: an input's latest
(setup) or earliest (hold) arrival at the lane cells behind the pin, and
for an output the time that the top needs after the lane cell that drives
the pin. It takes these measures twice. The first pass reads each level's
parasitics as extracted. The second reads the bounded parasitics that
``crosstalk-bound`` leaves in ``build/own/crosstalk/``, in which the data
nets carry their coupling twice at slow and not at all at fast. Because the
clock nets keep their coupling, the reference register's clock arrives as
in the first pass, and only the data moves. The top must keep every budget
in both passes, for setup at slow and hold at fast in both modes.

``scripts/lane_budgets.py`` derives the fill, command and weight budgets
from the plan, and the bus plan fails when the derived sum of one of them,
before it is rounded up to its budget, comes to more than a third of the
``clk`` period of the constraints timed (2.424 ns at 7.2727 ns, 2.245 ns at
6.734 ns). It reports whether the lane's constraints of
the build carry the derived values. ``lane_budgets.py --check`` is the check
that fails when they don't.

``crosstalk-bound`` must run first, on the same inputs. The bus
plan stops before any timing when:

- ``BUS_PLAN_BOUND`` (``build/own/crosstalk`` by default) holds no copy of
  a netlist or nominal SPEF in its ``inputs/``, or holds one that differs
  from the bus plan's own input
- a bounded SPEF of either level is missing or empty for a mode and corner
- that run's log of the bounded timing lacks its check of the parasitics
  as tabled or of the clock arrivals, or reports any failure other than
  setup or hold slack

Slack failures of ``crosstalk-bound`` itself do not stop the bus plan,
which judges the budgets on its own. It also fails when a lane instance, a
bus's pins, a routed net, a netlist, a parasitics file, a budget or one of
its own timing runs is missing, when a bus has no timed path in a mode that
needs one, and when a budget differs between the two passes. The report
``build/own/bus_plan/bus_plan.rpt`` has the sections LONG RUNS, BUDGETS,
SLACK, BUDGET USE, PATHS AT THE TOP, INSIDE THE LANE and INPUTS (the
sha256 of every input, the bounded SPEFs included). The run ends with
``BUS PLAN DONE`` when every measure holds and ``BUS PLAN FAIL`` with its
reasons otherwise.

Results
~~~~~~~

Run bus-plan-8 measured the top of warp_top-27 with the lane of
warp_lane-18, on the inputs of run flat-timing-6 and the bounded SPEFs of
run crosstalk-bound-6 (``16fa020c2a87`` and ``12006eab7ea8`` at slow,
``fb124dc72dab`` and ``5dd8c72c91f5`` at fast, top and lane). It passed.
Every budget holds both ways, and the derived budgets stay within the
ceiling.

.. list-table::
   :header-rows: 1

   * - bus
     - long runs, ns/mm (release 1.0)
     - with the coupling counted twice
     - derived budget (ns)
     - largest delay, as extracted and bounded (ns)
     - spare under the bound (ns)
   * - fill
     - 0.302 to 0.344 (0.842 to 1.217)
     - 0.343 to 0.389
     - 0.574 + 1.013 + 0.30 + 0.289 = 2.175, so 2.2
     - 1.619, 1.808 (lane 3)
     - +0.392
   * - command
     - 0.490 (1.094)
     - 0.553
     - 0.674 + 0.943 + 0.30 + 0.277 = 2.194, so 2.2
     - 1.740, 1.954 (lane 3)
     - +0.246
   * - weights
     - 0.503 (1.055)
     - 0.573
     - 0.665 + 0.866 + 0.30 + 0.299 = 2.130, so 2.2
     - 1.737, 1.940 (lane 0)
     - +0.260

Counting the coupling twice adds 0.10 to 0.21 ns to each lane's largest
fill, command and weight delay, within their crosstalk allowances of 0.289,
0.277 and 0.299 ns. The lane's constraints carry exactly the derived
budgets. The tightest spares over every port:

.. list-table::
   :header-rows: 1

   * - check
     - as extracted
     - bounded
   * - setup at slow, any port
     - +0.349 ns (``scan_out``, lane 0)
     - +0.029 ns (``scan_out``, lane 0)
   * - hold at fast, any port
     - +0.039 ns (``res_data``, lane 2)
     - +0.021 ns (``res_data``, lane 2)

Lane 0's scan output keeps least. Its budget of 5.0 ns (10.1 ns in shift)
follows the top of run warp_top-26, which used 4.657 ns under the bound,
and the top of run warp_top-27 uses 4.971 ns. A later layout that slows
that path by 30 ps under the bound will fail the bus plan.

Run bus-plan-7, on the top of warp_top-26 with the lane of warp_lane-17,
failed on two counts against the budgets of that lane: the weights' derived
budget of 2.5 ns, over the ceiling, and ``func setup scan_out on u_lane0
under the bound (-0.057)``. The budgets were then derived again (physical
design notes, "Budgets").

The check was seen to fail on three bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``u_lane2`` taken out of the copy of the top's DEF (``BUS_PLAN_DAMAGE=lane``),
       on the inputs of run bus-plan-2
     - FAIL: ``the layout holds no lane instance u_lane2``
   * - the fill, command and weight budgets cut by 0.5 ns in the copy of the
       lane's functional constraints (``BUS_PLAN_DAMAGE=budgets``), on the
       layouts of run warp_top-25
     - FAIL: ``func setup command on u_lane3 under the bound (-0.032)``, while every
       budget holds as extracted (least spare +0.244 ns)
   * - no crosstalk bound run (``BUS_PLAN_BOUND`` an empty folder), on the
       layouts of run warp_top-25
     - FAIL before any timing: ``no crosstalk bound run in ... (no inputs/warp_top.v), so
       budget use under the bound can't be measured``

A folder with the bounded SPEFs missing, one whose run timed another SPEF,
and a log with a failure of the parasitics check each stopped it as well.

Not checked here
~~~~~~~~~~~~~~~~

- Setup at fast and hold at slow under the bound, as in the crosstalk bound.
- Transitions under the bound. Sign-off judges transitions as extracted only.
- The buses that stay inside the top and cross no lane pin (physical design
  notes, "Bus plan").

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

Run latency-6 took the hand-off netlists of release 1.1, the top's of run
warp_top-27 (``1ce8c7d19ca9``) and the lane's of run warp_lane-18
(``a8e43f8c8b53``). It passed in 2.1 s of simulation, with 224 beats and 256
pixels checked. Runs latency-1 to latency-5, on earlier layouts, gave the
same latencies, latency-5 on the release 1.0 layouts of runs warp_top-23
and warp_lane-15.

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
its Q) were seen to fail, both made from the netlists of run latency-2
(layout of run warp_top-15):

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

Floorplan, scan and spare cell targets
--------------------------------------

``scripts/check_top_layout.tcl`` reads a database of the top and holds it to
the floorplan, scan and spare cell targets of the physical design notes
(Top floorplan, Scan and trees, Spare cells). Every database is held to the
outline, the floorplan database to the starting utilization, the placed one
to the rest, and the final one also to its routed layers.
``scripts/check_lane_layout.tcl`` does the same for the lane's floorplan and
placed databases (target ``lane-check``), and both run in
``make signoff-own``.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - outline
     - the die's width over its height 2.5:1 within 1 %
   * - utilization
     - the netlist's standard cells (fill, bus repeaters and spare cells aside) over the rows left
       in the strip, 52 % within 2 points at the floorplan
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
   * - spare cells
     - every cluster complete (two inverters, NAND2, NOR2, multiplexer, buffer, scan flop, low and
       high tie), spare cells 0.75 to 1.5 % of the logic cells, every spare fixed, every gate
       input tied and every gate output open, dont_touch on gates and ties but not on the flop, and
       no cell centre more than 150 um from a cluster's centre
   * - spare flops
     - clocked from ``clk`` through buffers and inverters only, ahead of every clock gate, shifting
       on ``scan_en``, reset tied inactive, data tied and scan data left to the stitch

The utilization is judged on the netlist's cells, so the bus repeaters and
the spare cells that the layout adds do not move it. Each check prints the
utilization with them beside it, and the placed and routed utilizations,
which are not judged. The logic cells of the spare share are the layout's
standard cells less fill, decap, antenna diodes, ties, buffers and delay
cells. The lane's check holds the core less the banks to 52 +- 1 % and
counts its spare cells by the same rules.

Results
~~~~~~~

Both checks passed on the layouts of runs warp_top-27 and warp_lane-18
(``make signoff-own`` of that build), the top's on its floorplan, placed and
final databases and the lane's on its floorplan and placed ones.

.. list-table::
   :header-rows: 1

   * - item
     - top (warp_top-27)
     - lane (warp_lane-18)
   * - starting utilization, judged
     - 51.9 % of 2,335,615 um2 of rows
     - 51.9 %
   * - with the layout's own cells, not judged
     - 55.5 % (bus repeaters and spares, 84,361 um2)
     - 52.8 % (spares, 3,593 um2)
   * - placed and routed, not judged
     - 56.2 % and 59.5 % (59.8 % and 63.1 % with repeaters and spares)
     -
   * - spare clusters
     - 78 (546 cells, 156 ties)
     - 22 (154 cells, 44 ties)
   * - spare share
     - 1.01 % of 53,887 logic cells placed, 0.97 % of 56,017 routed
     - 1.23 % of 12,509 logic cells placed
   * - farthest cell from a cluster
     - 148.5 um placed, 149.5 um routed (``lane_antenna_in_173``)
     - 142.9 um placed
   * - chains
     - eight ``clk`` chains of 1,304 flops, one of 1,301, one ``hclk`` chain of 118, all 11,851 flops
       chained, lanes on bits 10 to 17
     - 708 and 707 flops, all 1,415 chained

The top's die is 3,878.88 x 1,549.80 um (2.503:1), its channels are
39.84 um, and its lanes and SRAMs stand in R0 with their pins facing the
strip. No cell is in a keep-out or beside the lanes, none of the 424 pin
shapes is off its edge, and none of the 81,669 routed signal nets is above
TopMetal1. The spare flops are in the chains (78 at the top, 22 in each
lane).

The top's farthest cell from a cluster stands 0.5 um inside the limit of
150 um when routed. It is one of the diodes that the flow places just above
the lane input pins before global routing, after the clusters. A later
layout can cross the limit without any change to the clusters.

Run top-check-1 on the layout of run warp_top-15 passed with a starting
utilization of 51.1 %, nine ``clk`` chains of 1,189 flops and 73,072 routed
signal nets, before the layouts had spare cells.

With ``TOP_CHECK_DAMAGE=channel``, ``u_lane1`` is moved 10 um east in a copy
of the placed database. On the layout of run top-check-1 the check then
failed on the channel between ``u_lane0`` and ``u_lane1`` (49.84 um) and on
one cell in the lane's keep-out. The spare cell rules were seen to fail on
the release 1.0 layouts, which have no spares, on the cluster count, the
share and the distance.

Not checked here
~~~~~~~~~~~~~~~~

- The placement keep-out of 9.6 um beside and 7.56 um below a macro in the physical design notes (Placement settings). The rows are cut at 4.8 um and one row, and the SRAMs' capture registers stand in the second and third rows below, so the check holds the layout to the rows' cut.
- The lane's routed database, which the lane's check does not read.
- A damaged cluster. The rules on a cluster's contents and wiring (tied
  inputs, open outputs, dont_touch, the spare flop's pins) have been seen
  to pass only.

Views, flow timing and equivalence
----------------------------------

The other three checks are described where their subject is. On release 1.1
they gave:

.. list-table::
   :header-rows: 1

   * - check
     - run, layouts
     - result
   * - ``views-check``
     - views-2, warp_lane-18 and warp_top-27
     - passes at both levels: 189 and 424 pins as in the DEF, every driven net annotated (17,212
       and 81,745 nets), every port path of the slow views within 3 ps of each level's own timing,
       and the top's ``rst_n`` read 0.232 ns pessimistic once its clock insertion of 2.079 ns is
       taken off
   * - ``top-correlation``
     - warp_top-27
     - passes: 0.001 ns (func) and 0.002 ns (shift) at most on the 20 worst setup endpoints, 0.000
       on the 20 worst hold endpoints. The placement estimate reads up to 0.649 ns (func) and
       0.135 ns (shift) off for setup and 0.111 ns for hold, which is not judged.
   * - ``equiv-lane-full``
     - warp_lane-18
     - failed in ``make signoff-own`` because the final netlist's spare flops have no RTL register to
       pair with. The target now takes the spare cells out of its copy of the netlist, and all five
       proofs pass (verification notes, "Equivalence of the lane").

Noise bound
-----------

``make noise-bound`` copies both levels' netlists and sign-off parasitics at
slow and fast, times the flat design once a corner for each net's least
driver transition (``scripts/net_transitions.tcl``), and bounds the glitch
at every receiver of the judged nets (``scripts/noise_bound.py``; the method
is in the physical design notes, "Noise bound"). It fails on a missing or
unreadable input, a receiving cell type without a margin in
``doc/noise_margins.csv``, a tie cell whose sweep fails, and any judged
receiver whose glitch reaches its margin. ``make noise-margins`` writes the
margins table again from DC sweeps of the kit's models (about 1.5 minutes).

.. list-table::
   :header-rows: 1

   * - run
     - layouts
     - result
   * - noise-bound-1
     - release 1.1 (warp_lane-18, warp_top-27)
     - FAIL: 627 of 190,876 judged receivers, on resets, ``scan_en`` and crossings
   * - noise-bound-2
     - release 1.2 working build (warp_lane-19, warp_top-28)
     - FAIL: 701 of 195,692 judged receivers; clocks, SRAM controls and ``test_mode`` pass
   * - noise-bound-10
     - release 1.2 working build (warp_lane-24, warp_top-37), coupling within the victim's own
       net left out
     - FAIL: 192 of 194,860 judged receivers, all on 84 of the top's bus runs; clocks, resets,
       SRAM controls, ``scan_en`` and ``test_mode`` pass
   * - noise-bound-11 to -13
     - trial tops after 2, 5 and 7 rounds of the noise repair (warp_top-38 to -40), on their
       hand-off parasitics
     - FAIL 15, FAIL 1, PASS
   * - noise-bound-14
     - release 1.2 working build (warp_lane-24, warp_top-41), after the noise repair
     - PASS: none of 194,860 judged receivers; the worst crossing receiver at 0.859 of its margin
   * - noise-bound-3
     - release 1.1 with one reset net's coupling raised in a copy of the top's parasitics
       (``NOISE_DAMAGE=reset-coupling``)
     - FAIL, as it must: 651 receivers, the raised net's flop reset at 1.08 V against 0.455 V
       at slow

The check fails on release 1.1 and on the release 1.2 build before the
noise repair. The causes on resets, ``scan_en`` and the lanes' port wires
were fixed at their drivers. The failing bus runs get a repeater partway
along in the top's detailed-route stage (physical design notes, "Noise
repair"), and the check then passes. Its figures are pessimistic in three ways
that are not measured: the DC margin ignores the receiver's filtering, every
aggressor switches at its least transition at once, and a standard cell's
holding resistance is read from its Liberty delay tables, not from a DC
sweep. Coupling between the top's wires and a lane's inner wires is in
neither level's parasitics and is not covered.

Kit decks
---------

``make antenna-strict`` makes the stricter copy of the kit's antenna deck in
``build/decks/`` (no diode flag, and a layer's ratio counts only where no
diode is joined up to that layer; each edit must match once, or the copy is
refused), runs it on both levels' GDS and fails on any violation or an
unreadable report. On release 1.1 it found no violation in the lane (182 s)
or the top (1,550 s), nor on the release 1.2 working build (warp_lane-19,
warp_top-28). Its bad input is the top's GDS of release 1.1 with
the 756 diodes beside the lane pins taken out (``make
antenna-strict-damaged``). That run fails as it must, with 496 violations:
124 gates just inside the lanes' north pins break the Metal4, Metal5,
TopMetal1 and TopMetal2 ratios of rule Ant.b.

``make density`` runs the kit's density deck on both levels' GDS and fails
on any maximum rule. The minimum rules are listed and belong to the filled
chip. On release 1.1 no maximum rule is broken; the global densities of the
top are Metal1 31.6 %, Metal2 17.9 %, Metal3 21.2 %, Metal4 22.5 %,
Metal5 12.2 %, TopMetal1 13.7 % and TopMetal2 19.7 %, so every metal's
minimum needs fill. The release 1.2 working build gives the same picture
(integration notes, "Metal fill and density"). Its bad input is the lane's GDS with a plate of Metal1
over its outline (``make density-damaged``), which fails on M1.k and
M1Fil.k as it must.

Equivalence of the top's multiply-accumulate
--------------------------------------------

Sign-off's check of the top rests the 98 compare points of
``u_spline_eval.u_mac.high_q`` on random cycles. ``make equiv-top-mac``
proves the top's final netlist against the RTL whole, with the lanes and
SRAMs as boxes compared at their pins, so those registers are covered by
every output and box pin that they reach. Three attempts were made:

.. list-table::
   :header-rows: 1

   * - attempt
     - claim
     - result
   * - register by register (mode strict, registers paired), no hints
     - every register's next state
     - undecided after 14 s: the reference's AHB write-data bits 27 to 31
       (``u_ahb_slave.br_wdata``), which nothing reads, have no partner,
       and 159 data points behind them stay open
   * - the same, with the stages of the top's synthesis as hints
     - the same
     - undecided after 18 s, on the same unpaired registers
   * - mode replace from the reset (both resets held four cycles), registers
       free, with the stages as hints
     - every output and box pin, after the reset
     - EQUIVALENT in 23 s, its certificate accepted by the checker's proof
       replay

The third is the target. Its claim is weaker than a register-by-register
proof: it starts from the reset, and a register is not judged on its own
but through what it drives. The target first synthesizes the top again
with its stages written and fails unless that netlist equals the flow's.
``scan_en`` is held at 0 and the control rule is off, as both clocks are
listed.

The copy of the netlist loses its spare cells, as in the lane's proof. A
spare gate that a cell outside the spares reads has been put to use by an
ECO, so it stays in, with every spare cell that feeds it. On a copy of
release 1.2's netlist in which the data of
``u_spline_eval.fetch_address[0]`` was led through a spare inverter and a
spare NAND2 with one input on its tie, the proof passed with those three
spare cells kept (18 s). With them taken out, the job named the cut net as
the suspect and ended undecided after 590 s of a 600 s budget, which
fails.

``make equiv-top-mac-fault`` runs the same job as ``equiv-top-mac``, with
the same reset, hints, budget and threads, on a copy of the final netlist in
which two inputs of one ``sg13g2_a22oi_1`` are swapped. The gate is chosen
by ``tools/equiv/fault.py`` in the fan-in of ``EQUIV_MAC_FAULT_REGISTER``,
at least ``EQUIV_MAC_FAULT_DEPTH`` gates before its data pin. The target
passes only when the job reports a difference (exit 1).

By default the gate stands one gate before
``u_spline_eval.fetch_address[0]``, the grid read address of the spline
evaluator, which drives the grid SRAMs' address pins. The job finds the
difference at ``u_grid_buffer.u_grid0.u_mem.A_ADDR[0]`` in frame 10 of its
counterexample and names the swapped gate as the suspect. The proof of the
good netlist still passes with the same settings.

.. list-table::
   :header-rows: 1

   * - run
     - swapped gate
     - result
   * - equiv-top-mac-4
     - none
     - equivalent, 20 s
   * - equiv-top-mac-fault-1 (release 1.2 working build)
     - ``_088052_``, 9 gates before ``u_spline_eval.u_mac.accumulator[40]``
     - undecided (exit 2) after 1,327 s of the 1,800 s budget
   * - equiv-top-mac-fault-2
     - the same gate, with a 240 s budget
     - undecided (exit 2) after 232 s
   * - equiv-top-mac-fault-3
     - the same gate, register by register
     - undecided (exit 2) after 41 s, on registers that no name pairs
   * - equiv-top-mac-fault-4
     - ``_082487_``, 1 gate before ``u_ahb_slave.hrdata[16]``
     - difference at ``hrdata[16]`` in frame 48 (exit 1), 43 s
   * - equiv-top-mac-fault-5
     - ``_066821_``, 1 gate before ``u_spline_eval.fetch_address[0]``
     - difference at ``u_grid_buffer.u_grid0.u_mem.A_ADDR[0]`` in frame 10 (exit 1), 41 s
   * - equiv-top-mac-fault-6
     - ``_066831_``, 9 gates before ``u_spline_eval.fetch_address[3]``
     - undecided (exit 2) after 1,243 s: runs made the gate differ, but no register took it

All runs but the first fault run are on the release 1.1 final netlist.

A swapped gate before the accumulator is not found, for a reason of depth.
With the registers paired by name, accumulator bits 32 to 57 differ in one
step, and the tool's own runs make the accumulator differ, but no port.
From the reset only the outputs and the box pins are compared, and the
accumulator reaches them only through the set-up results, the pixel
stepping, the tag unit and the delay FIFO. No line starts until the host
has written the control, size and patch registers and the commit through
the bridge and a field start has made them active (all of them reset to 0).
The line, column and patch programs then run for about two hundred cycles
before the first position leaves the spline evaluator. The tool's search
for a counterexample starts at the reset, and it found the two differences
above in frames 10 and 48. It did not find the accumulator's first effect at
a port within the budget, and not even that of a gate in the grid address
adder (equiv-top-mac-fault-6), which needs the same set-up through the
bridge before the first line. The register-by-register claim, which would
show the fault in one step, is no way out either, because it ends undecided
on the good netlist (runs equiv-top-mac-1 and equiv-top-mac-2) and on the
faulty copy.

So the proof is seen to fail on a bad input in the spline evaluator, and a
fault before the accumulator leaves it undecided, which the target counts
as a failure. To run that case again:

.. code-block:: sh

   make equiv-top-mac-fault 'EQUIV_MAC_FAULT_REGISTER=u_spline_eval.u_mac.accumulator[40]' \
     EQUIV_MAC_FAULT_DEPTH=8

Scan shift
----------

The scan shift allows unknown samples only where a flop without a reset (a
spare flop or ``clocked`` in ``reset_sync``, its reset tied inactive) shows
its start value at the chain's output: flop i of a chain of length L at
sample L - 2 - i. With that allowance put one shift late
(``SCAN_DAMAGE=allowance-shift``), the lane's shift fails as it must: chain
1 shows one unknown sample outside it. A first bad input, one functional
flop's reset tied in a copy of the netlist, did not serve: the chains are
traced again on the damaged copy, so the allowance took that flop in, and it
was not kept.
