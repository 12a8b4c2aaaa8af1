Releases
========

Release 1.5
-----------

Release 1.5 lays out both tops again, ``warp_top`` at 137.5 MHz and
``warp_top_148mhz`` at 148.5 MHz, from ECO 1's patched RTL with the core
reset of the grid SRAMs' registers mended. The lanes of both grades are
release 1.4's, rebuilt byte for byte. It is commit adf65d0. ``make
signoff`` from a clean checkout of that commit gives SIGNOFF PASS for
``warp_lane``, ``warp_top``, ``warp_lane_148mhz`` and ``warp_top_148mhz``,
every one of the project's own checks passes on each level, and the four
final DEFs rebuild to their recorded checksums (run rebuild-17).
``signoff run signoff/warp_top.toml --release`` gives SIGNOFF PASS (run
warp_top-48); the grade top's release run is in the table below. The lanes
are release 1.4's, byte for byte, so their release runs warp_lane-27 and
warp_lane_148mhz-4 stand.

Reason and function
~~~~~~~~~~~~~~~~~~~

A core reset may be asserted at any instant, and the grid must survive it:
a write that the reset cuts short writes nothing or exactly the host's
data. In releases 1.2 to 1.4 the back grid macro's enable, write enable,
address, data and mask came from registers cleared by the asynchronous
core reset, so a reset during a grid write moved them between ``clk``
edges and the macro could write zeros, another point, the other
coordinate or the front buffer. The host cannot see this, and every field
then renders from a moved control point until the point is written again.

Release 1.5 clears every register behind the grid macros' pins only at
``clk`` edges in functional mode (microarchitecture notes, "Common
signals"): the bridge's request, the grid host port, the commit pending
flag, the front index, the render fetch and the field start register. A
write presented before the reset completes with the host's data. In test
mode these registers take ``rst_n`` at their reset pins as every other core
register does. Every port behaviour and reset length of the interface note
stays as it was, and the function is release 1.3's (``ID`` 0x5752_0002).
This is a change of the RTL after its freeze, made for a failing test.

What changed and what it gained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL. ``reset_sync`` gives ``rst_clocked_n``, a synchronous reset from a
  first stage of its own, and ``rst_test_n`` for test mode. The review of
  the first form (design review R36 to R41) added the commit pending flag,
  the field start register and the render fetch to the registers that take
  it, and gave it its own first stage for sign-off's reset scheme.
- Test. ``tests/grid_reset_tb.sv`` (``make grid-reset``, ``make
  grid-reset-148mhz``, in CI and ``make signoff``) places core resets in
  1,984 grid writes, refused writes and writes during rendering, checks
  every pin of both macros and the write port registers' inputs between
  edges, and reads back every word of both buffers. It fails on release
  1.3's RTL and on the first form of the mend, and passes on release 1.5's
  (verification notes, "Core resets during grid writes").
- Layout. ``rtl/`` stays the design before ECO 1's patch, and both tops
  are synthesized from the patched copy that ``make eco1-src`` writes.
  ECO 1's stage, its sign-off configuration and its own checks left
  ``make``, ``make signoff`` and CI. Both tops kept release 1.2's die,
  pins, pin order and TopMetal2 straps without a change of the floorplan
  scripts: a comparison of the DEFs' outline, pin section and TopMetal2
  shapes with release 1.2's routed top found them equal, and the grade's
  frozen check holds them to the new released top.
- Record. ``make`` and ``make signoff`` hold the final DEFs of the four
  levels to checksums recorded at release 1.5.

Release 1.5 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - top setup at slow, hold at fast
     - +0.913, +0.100 ns (warp_top_eco1-8)
     - +0.984, +0.123 ns (warp_top-49)
   * - grade top setup at slow, hold at fast
     - +0.695, +0.118 ns (warp_top_148mhz-6)
     - +0.529, +0.094 ns (warp_top_148mhz-11)
   * - under the crosstalk bound, setup: top, lanes, crossings
     - +0.243, +0.093, +0.820 ns (crosstalk-bound-14)
     - +0.080, +0.093, +1.532 ns (crosstalk-bound-25)
   * - the grade under the bound, setup: top, lanes, crossings
     - +0.032, +0.104, +0.913 ns (crosstalk-bound-20)
     - +0.044, +0.104, +0.949 ns (crosstalk-bound-27)
   * - under the crosstalk bound, hold: top, lanes, crossings
     - +0.014, +0.067, +0.113 ns; grade +0.068, +0.089, +0.139 ns
     - +0.067, +0.067, +0.189 ns; grade +0.092, +0.089, +0.162 ns
   * - noise bound
     - none of 194,860 judged receivers at its margin (noise-bound-15)
     - none of 195,116, worst crossing 0.842 (noise-bound-26); grade none of 194,240, worst
       crossing 0.842 (noise-bound-28)
   * - least hold of the lanes' results against their budget of 0 ns
     - +0.131 ns on any port (bus-plan-16)
     - released +0.137 ns (bus-plan-27), grade +0.080 ns (bus-plan-29)
   * - synthesized cells (logic cells) of the top
     - 54,167 (52,043); grade 54,283 (52,166)
     - 54,427 (52,146); grade 54,163
   * - power on the workload, top
     - 131.3 mW; grade 139.2 mW
     - 131.6 mW; grade 139.9 mW (warp_top-49, warp_top_148mhz-11)
   * - IR drop, top
     - 0.092 %; grade 0.100 %
     - 0.088 %; grade 0.096 %
   * - die, pins, pin order, TopMetal2 straps
     - release 1.2's
     - release 1.2's, equal line by line in the DEFs

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - rebuild-17: make signoff, clean checkout of adf65d0
     - every level rebuilt from an empty build folder, the four final DEFs held to their record,
       ``signoff run`` on each of the four configurations, then every own check on both levels
       of both grades
     - RELEASED LAYOUTS PASS; SIGNOFF PASS warp_lane (29 checks, run warp_lane-29), warp_top (32,
       warp_top-49), warp_lane_148mhz (29, warp_lane_148mhz-5) and warp_top_148mhz (32, frozen
       pins, pin order, outline and TopMetal2 with 0 changes, warp_top_148mhz-11); every own check on both levels of both grades passes: the grid write
       reset test at both periods, scan shift, four-state run, flat timing (flat-timing-18 and
       flat-timing-19), crosstalk bound, bus plan, noise bound, latencies on the netlists, layout
       checks, flow timing against sign-off (within 2 ps), the lane's full proof and the
       multiply-accumulate proof, the views' check, the strict antenna deck, density and fill (the
       filled tops keep +0.801 and +0.446 ns of setup)
   * - release, the released top
     - ``signoff run signoff/warp_top.toml --release`` on the working build, whose four final DEFs
       rebuild-17 rebuilt byte for byte
     - SIGNOFF PASS warp_top, 32 checks, the record among them (run warp_top-48)
   * - release, the grade's top
     - ``signoff run signoff/warp_top_148mhz.toml --release`` on rebuild-17's build, beside its own
       checks
     - SIGNOFF FAIL on mutants alone, 25 of 30 against a bar of 26, when run beside the density
       decks (run warp_top_148mhz-12): the set-aside analysis of ``entry1`` of the position FIFO
       ran over its CPU-time limit and counted it as a survivor, as the verification notes describe;
       run again alone on 5 jobs: SIGNOFF PASS, 32 checks, the frozen check and the record among
       them (run warp_top_148mhz-13)
   * - CI
     - ``.ci/run`` from a clean clone, with an empty ``HOME``
     - CI PASS on 4f251f2 in 13.6 minutes beside ``make signoff`` (run ci-19), with the build
       files of adf65d0. The project's CI on d6016da failed on the mutant check alone, 25 of 30
       (run ci-20), and so did a local run of 00787a7 with that check alone on the machine
       (run ci-21)

On that checkout the four flows took 28 minutes and the four sign-off runs
about 64 minutes, with the release run of the released top on the working build
beside the first two. The figures that the release runs compare with
(``runs/signoff.csv``) were recorded with ``--record`` on ``--only`` runs of
the working build's tops, whose final DEFs the clean checkout rebuilt byte
for byte (runs warp_top-47 and warp_top_148mhz-10). ``tb/pending`` is
empty. Excerpts of the whole and release runs of both tops are in
``runs/``, the routed pictures in ``runs/warp_top_routed.png`` and
``runs/warp_top_148mhz_routed.png``, and the layouts' run record in
``runs/warp_top-45-47-release-1.5-tops.rst``.

Release 1.5 is rebuilt with ``git checkout adf65d0``, then ``make
signoff``, in a fresh clone with ``build/`` empty. Release 1.4 (commit
d154bdf) and release 1.3 (commit 92fb21b) are rebuilt from their own
commits, which also run ECO 1's script.

Known weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's, 1.3's and 1.2's weaknesses below stand where they concern
the lanes, the grade's lane and the function. The new tops add these:

- The tops' margins under the crosstalk bound are thin: +0.080 ns at the
  released top and +0.044 ns at the grade's, where the flow's crosstalk
  repair stops once the bound is met (crosstalk-bound-25,
  crosstalk-bound-27).
- The hold uncertainty of the result station registers is a setting, not a
  check inside the flow. The released top's 0.20 ns, from the fast view's
  tables, leaves its results about 0.09 ns more hold than aimed at; the
  grade's 0.11 ns comes from the share measured on one layout. The bus plan
  check judges both after the layout.
- The grid write reset test runs on the RTL with the kit's functional SRAM
  model, at seed 1 in CI and ``make signoff``. A reset that reaches the
  registers behind the write port's registers near an edge (the bridge's
  state, its synchronizers) is taken to settle within the cycle, by the
  reasoning of design review R36 to R38; no gate-level or timed simulation
  shows it.
- The synchronous reset gating of the registers behind the grid SRAMs is
  held inactive in test mode, so scan cannot test it (design review R41).
- The bench catches 26 of 30 mutants, the bar. Two of the four survivors are
  new with release 1.5's RTL and do not show at the ports (verification
  notes, "Mutants not caught"). The count reaches the bar only when the
  check replaces a fifth, ``entry1`` of the position FIFO, which it proves
  harmless when its analysis ends within its CPU-time limit of 43 s. The
  analysis takes different courses from run to run: 12 of 15 runs of this
  RTL replaced the mutant, and three failed on 25 of 30
  (warp_top_148mhz-12, and the CI runs ci-20 on d6016da and ci-21).
- ECO 1's script and its own checks cut nets of release 1.2's routed top by
  name, so they no longer run at this commit; they run at d154bdf.

Release 1.4
-----------

Release 1.4 adds a 148.5 MHz grade of both levels, ``warp_lane_148mhz``
and ``warp_top_148mhz``, beside release 1.3. It is commit d154bdf.
``make signoff`` from a clean checkout of that commit gives SIGNOFF PASS
for ``warp_lane``, ``warp_top``, ``warp_top_eco1``, ``warp_lane_148mhz`` and
``warp_top_148mhz``, every one of the project's own checks passes on each
level, and the released layouts rebuild to their recorded checksums (run
rebuild-16). On that build ``signoff run signoff/NAME.toml --release``
gives SIGNOFF PASS for all five (runs warp_lane-27, warp_top-44, warp_top_eco1-8, warp_lane_148mhz-4 and warp_top_148mhz-6). Commits after it change
only the notes.

Reason and function
~~~~~~~~~~~~~~~~~~~

The grade serves the product line that runs the core at twice the HD pixel
clock, 148.5 MHz (6.734 ns), taken straight from the video reference. At
that clock 74.25 MHz lines need 0.50 pixels a cycle instead of 0.54. The
function is release 1.3's (clear-on-read counts, ``ID`` 0x5752_0002), and
so are every port's cycle behaviour and both latencies. The grade drops
into release 1.3's slot in the effects channel: die, pins, pin order and
TopMetal2 straps stay.

What changed and what it gained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Names and sources. Each grade level has its own sign-off configuration,
  which includes the locked limits of its name, its own design file with
  ``clk`` at 6.734 ns, and its own flow configuration, which includes the
  released one, all built under ``build/grade_148mhz``. The RTL is ECO 1's
  patched copy, with no change of its own. This keeps every released
  result as it was.
- Constraints. Generated from release 1.3's, with only the ``clk`` period
  and the crossings' bound (6.5 ns) changed (``make
  grade-constraints-diff``). The port delays stay in nanoseconds.
- Released layouts held to a record. ``make`` compares the rebuilt final
  DEFs of release 1.2's lane and top and release 1.3's ECO'd top with
  checksums recorded at release 1.3 and stops on a difference. This was
  seen to pass from a clean checkout (run released-1) and to stop on a
  changed placement density of the lane (run released-fault-1).
- Synthesis at 6.734 ns from the grade's constraints, with release 1.3's
  effort and goal. The lane grew by 0.2 % of area and the top shrank by
  0.03 %, so both start at 52 % in release 1.3's rows (lane 52.10 %, top
  strip 52.02 %).
- The lane's crosstalk repair on the detailed routes, which times the
  constraints it is given, took the lane from -1.008 to +0.022 ns under the
  bound. Both levels closed on their first layout, without regions,
  density or RTL changes.
- The scan enable's fanout tree root is moved back beside its pin before
  the grade top's repair and detailed placement. The first grade top had
  it 1.7 mm away, and its port net failed the noise bound on four
  receivers. None fails now.
- The bus plan, derived again at 6.734 ns, keeps release 1.3's repeaters,
  layers, stations, lane pin places and budgets. Its ceiling, a third of
  the period, now bounds each derived sum before it is rounded up: the
  command's sum of 2.223 ns lies within 2.245 ns, and its rounded budget
  of 2.3 ns above. The grade's bus plan check holds every lane port to
  0.1 ns of spare under the crosstalk bound.
- Own checks. Every own check takes the grade's constraints, levels and
  period by variable, with release 1.3's as defaults, and runs on both
  grade levels (``make signoff-own-148mhz``). The layout checks hold the
  start utilization to 52 % of release 1.3's rows.
- CI runs the bench checks of both grade configurations.

Grade against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 137.5 MHz
     - grade at 148.5 MHz
   * - lane setup at slow, hold at fast
     - +0.582, +0.070 ns (warp_lane-26)
     - +0.083, +0.090 ns (warp_lane_148mhz-4)
   * - top setup at slow, hold at fast
     - +0.913, +0.100 ns (warp_top_eco1-7)
     - +0.695, +0.118 ns (warp_top_148mhz-6)
   * - under the crosstalk bound, setup: top, lanes, crossings
     - +0.243, +0.093, +0.820 ns (crosstalk-bound-14)
     - +0.032, +0.104, +0.913 ns (crosstalk-bound-20)
   * - under the crosstalk bound, hold: top, lanes, crossings
     - +0.014, +0.067, +0.113 ns (crosstalk-bound-14)
     - +0.068, +0.089, +0.139 ns (crosstalk-bound-20)
   * - flat timing, func setup at slow, typical, fast
     - +1.126, +2.074, +2.584 ns (flat-timing-10)
     - +1.104, +1.806, +2.200 ns (flat-timing-16)
   * - noise bound, worst crossing
     - 0.859 of its margin (noise-bound-15)
     - 0.857 of its margin (noise-bound-21)
   * - power on the workload (top, each lane)
     - 131.3 mW, 16.0 mW (warp_top_eco1-7, warp_lane-26)
     - 139.2 mW, 17.0 mW (warp_top_148mhz-6, warp_lane_148mhz-4)
   * - IR drop, lane and top
     - 0.050 %, 0.092 %
     - 0.054 %, 0.100 %
   * - synthesized cells (logic cells), lane and top
     - 12,526 (12,268), 54,167 (52,043) (warp_lane-26, warp_top_eco1-7)
     - 12,670 (12,407), 54,283 (52,166)
   * - placed cells, fill aside, lane and top
     - 16,182, 76,912
     - 16,662, 75,696
   * - cell area, lane and top
     - 244,519, 1,575,124 um2
     - 250,224, 1,559,676 um2
   * - start utilization in release 1.3's rows, lane and top strip
     - 51.86 %, 52.04 %
     - 52.10 %, 52.02 %
   * - bus repeaters and noise repeaters at the top
     - 1,579 and 483
     - 1,579 and 376
   * - least lane port spare under the bound
     - +0.131 ns, result to lane 1 (bus-plan-16)
     - +0.198 ns, command to lane 0 (bus-plan-23)
   * - frozen against release 1.2's routed top
     - (ECO 1: 11 items, 0 changes)
     - pins, pin order, outline, TopMetal2: 0 changes

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - rebuild-16: make signoff, clean checkout of d154bdf
     - every level rebuilt from an empty build folder, the released layouts held to their record,
       ``signoff run`` on each of the five configurations, then every own check on release 1.2's
       top, the ECO'd top and both grade levels
     - RELEASED LAYOUTS PASS; SIGNOFF PASS warp_lane (29 checks), warp_top (31), warp_top_eco1
       (33), warp_lane_148mhz (29) and warp_top_148mhz (32); every own check that a full disk stopped passes when run again in the same checkout (run record rebuild-16); the grade's final DEFs
       equal to the working build's (warp_lane_148mhz-3, warp_top_148mhz-5)
   * - release, the released levels
     - ``signoff run signoff/NAME.toml --release`` on that build for ``warp_lane``,
       ``warp_top`` and ``warp_top_eco1``
     - SIGNOFF PASS warp_lane, 29 checks (run warp_lane-27); warp_top, 31 checks (run warp_top-44); warp_top_eco1, 33 checks, the frozen check and the record among them (run warp_top_eco1-8)
   * - release, the grade's lane
     - ``signoff run signoff/warp_lane_148mhz.toml --release`` on that build
     - SIGNOFF PASS warp_lane_148mhz, 29 checks pass, the record among them (run warp_lane_148mhz-4)
   * - release, the grade's top
     - ``signoff run signoff/warp_top_148mhz.toml --release`` on that build
     - SIGNOFF PASS warp_top_148mhz, 32 checks pass, the frozen check (pins, pin order, outline, TopMetal2: 0 changes) and the record among them (run warp_top_148mhz-6)

On that checkout the released flows, ECO 1, the grade's flows and the five
sign-off runs took 1 hour 50 minutes, with CI beside them. The release runs
took 7 (warp_lane-27), 22 (warp_top-44), 9 (warp_lane_148mhz-4), 25
(warp_top_148mhz-6) and 25 minutes (warp_top_eco1-8). Once the sign-off runs had passed, the disk
filled, and the own checks that ran from then on and three release runs
failed on their writes. They were run again in the same checkout, on the
same layouts, and passed; the run record rebuild-16 lists them.

The figures that the release runs compare with (``runs/signoff.csv``) were
recorded with ``--record`` on the working build, whose final DEFs the
clean checkout rebuilt byte for byte (warp_lane_148mhz-3 and
warp_top_148mhz-5 for the grade; the released levels' figures stay as
recorded for releases 1.2 and 1.3). ``tb/pending``, the project's one
pending list now that the bench is locked, is empty. Excerpts of the
release runs' reports are in ``runs/``, and the grade's routed pictures in
``runs/warp_lane_148mhz_routed.png`` and ``runs/warp_top_148mhz_routed.png``.
CI (``.ci/run`` from a clean clone, with an empty ``HOME``) passed on
d154bdf in 21.4 minutes beside ``make signoff`` (run ci-16), and on
c97d2c1, which runs the grade's bench checks in a stream of their own, in
11.9 minutes (run ci-17).

Release 1.4 is rebuilt with ``git checkout d154bdf``, then ``make
signoff``, in a fresh clone with ``build/`` empty. That run rebuilds
releases 1.2 and 1.3 too.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's and 1.2's weaknesses below stand for the released levels.
The grade adds these:

- The grade's margins are thin where release 1.3's were wide: the lane
  keeps +0.083 ns of setup at sign-off and +0.104 ns under the crosstalk
  bound, and the top +0.032 ns under the bound (runs warp_lane_148mhz-3,
  crosstalk-bound-20).
- The lane's worst setup at sign-off is a functional-mode scan input
  (``scan_in[0]`` to the added spare flop), whose budget of 5.5 ns leaves
  the lane 1.01 ns of the period. By flat timing the lane would keep
  -0.066 ns of that budget if the top took all of it; the top takes at
  most 4.35 ns of it, 4.49 ns under the bound (bus-plan-23, "kept").
- The command's lane budget of 2.3 ns lies above a third of the period;
  only its derived sum (2.223 ns) lies within it.
- The grade's lane netlist starts at 52.10 % of release 1.3's rows, 0.76 %
  of area from the 52.5 % at which it would no longer round to 52 %.
- The scan enable tree's root is put back at its pin in the grade's top
  only; release 1.3's top keeps its root 240 um from the pin, where it
  passes the noise bound.
- The filled copy of the grade's top keeps +0.647 ns of setup filled and
  reads -0.887 ns under the fill's extraction bound, which bounds what any
  fill could cost and is reported, not judged, as for release 1.3
  (-1.079 ns there).
- No pin of the lane was moved, and no check compares the lane's pin
  places with the bus plan's one by one: a moved pin shows only where it
  changes a rounded budget.

Release 1.3
-----------

Release 1.3 of the warp engine is release 1.2's lane and base layers with
ECO 1, a metal-only change of the top. It is commit 92fb21b. ``make
signoff`` from a clean checkout of that commit gives SIGNOFF PASS for
``warp_lane``, ``warp_top`` and ``warp_top_eco1``, and every one of the
project's own checks passes on both tops (run rebuild-15). On that build
``signoff run signoff/NAME.toml --release`` gives SIGNOFF PASS for all
three (runs warp_lane-26, warp_top-43 and warp_top_eco1-7). The lane and
release 1.2's top are release 1.2's, rebuilt byte for byte; the hand-off
top is the ECO'd one. Commits after it change only the notes and their
generators.

Reason and function
~~~~~~~~~~~~~~~~~~~

``OVERRUN_COUNT`` and ``DROP_COUNT`` were read-only and cleared by a write.
A host that keeps running totals reads a count and then writes to clear it,
and every event counted between the edge at which the core samples the
read and the edge of the clearing write was lost. Both accesses cross the
bridge, so that window is tens of ``clk`` cycles, and drops come in bursts
exactly when the field store misbehaves. ``OVERRUN`` in ``CORE_STATUS`` was
lost the same way. This is a change of the RTL after its freeze, made for
that review of the register map.

In release 1.3 a read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` that is
answered OKAY returns the count and clears it at the ``clk`` edge that
samples it, and an event at that edge is counted after the clear. A read of
``OVERRUN_COUNT`` clears ``OVERRUN`` with it. A write still clears, and a
core reset clears both counts and ``OVERRUN``. An AHB reset asserted after
the second ``clk`` edge at which the core half of the bridge sees the read's
request loses that count (interface note, "Counts" and "Resets"). ``ID``
reads 0x5752_0002, so that software can tell which counters it drives.
Nothing else changes.

``rtl/``, the flow and the constraints stay as release 1.2, so ``make``
rebuilds release 1.2's routed top byte for byte, and ECO 1 starts from it
in every build. The change of the RTL and the testbench is
``eco/eco1.patch``, which ``make eco1-src`` applies to a copy in
``build/eco1/src``. The ECO is a stage of its own on the routed top
(``make eco1-final``, physical design notes, "ECO 1"), and
``signoff/warp_top_eco1.toml`` signs it off with the same locked limits as
``warp_top``, a ``[frozen]`` table on release 1.2's routed top and goals on
the frozen figures.

The patched RTL's synthesis (``make eco1-synth``) was compared with
release 1.2's around the changed logic. Its overrun clear is the request in
the register space (an AND2 of ``creq_valid`` and the row decode) gated by
the index, where release 1.2's took the write request in the register space
through a NOR2 before the same gating. ECO 1 gives that NOR2 the inverted
request in place of the inverted write request, which is the patched
synthesis's function. Release 1.2's synthesis built the drop clear twice,
an AND4 with the write for the low bits and the same NOR2's twin for bit 5
and the high bits, and ECO 1 changes both. Both
syntheses fold the ``ID`` constant into the bus half's read data terms, so
bit 0 loses its word 0 term and bit 1 gains one. The rest of the patched
synthesis is mapped anew (54,167 cells against 54,573), so the patch is
written on release 1.2's gates, and sign-off's equiv check proves the ECO'd
netlist equal to the patched synthesis register by register.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - cluster
     - cell
     - function in ECO 1
   * - ``spare_14_3_inv_a``
     - ``spare_14_3``
     - ``sg13g2_inv_2``
     - the request to the register file, inverted (``eco1_request_n``)
   * - ``spare_14_3_nand``
     - ``spare_14_3``
     - ``sg13g2_nand2_2``
     - ``DROP_COUNT``'s index in the register space, inverted (``eco1_drop_select_n``)
   * - ``spare_14_3_nor``
     - ``spare_14_3``
     - ``sg13g2_nor2_2``
     - the low bits' drop clear without the write (``eco1_drop_clear``)
   * - ``spare_16_3_nor``
     - ``spare_16_3``
     - ``sg13g2_nor2_2``
     - ID bit 0 of a local read: word 1 with the core in reset, no longer word 0
       (``eco1_identity_0``)
   * - ``spare_17_3_buffer``
     - ``spare_17_3``
     - ``sg13g2_buf_8``
     - the ID read's own term (low on a read of ``ID``), carried to ``spare_16_3``
       (``eco1_identity_read_n``)
   * - ``spare_16_3_mux``
     - ``spare_16_3``
     - ``sg13g2_mux2_2``
     - ID bit 1 of a local read: the old term, or 1 on a read of ``ID``; input A0 stays on
       its tie low (``eco1_identity_1``)

The other spare cells of those clusters keep their ties, and every other
cluster is untouched.

Nets cut and added
~~~~~~~~~~~~~~~~~~

Release 1.2's gates whose pins move (each pin is cut from the first net and
joined to the second):

.. list-table::
   :header-rows: 1

   * - pin
     - cell
     - was on
     - now on
   * - ``_051191_/A``
     - ``sg13g2_nor2_1`` (overrun clear)
     - ``_000499_``, the write request inverted
     - ``eco1_request_n``
   * - ``rebuffer7835/A``
     - ``sg13g2_buf_1`` (drop clear of bits 0 to 4, 6 and 7)
     - ``_001600_``, the old AND4's output
     - ``eco1_drop_clear``
   * - ``_051257_/B1``
     - ``sg13g2_a221oi_1`` (drop count bit 5)
     - ``_001527_``, the write request in the register space
     - ``_001528_``, the request in the register space
   * - ``_051264_/A``
     - ``sg13g2_and2_1`` (drop clear of bits 8 to 15)
     - ``_001527_``
     - ``_001528_``
   * - ``_050589_/B2``
     - ``sg13g2_a22oi_1`` (``hrdata[0]``)
     - ``_000820_``, the old local term of bit 0
     - ``eco1_identity_0``
   * - ``_050602_/A2``
     - ``sg13g2_o21ai_1`` (``hrdata[1]``)
     - ``_000828_``, the old local term of bit 1
     - ``eco1_identity_1``

The spares' inputs are cut from their clusters' ties and joined to
``net7632`` (``creq_valid``), ``_001197_`` and ``net4555`` (the index and
the register space), ``u_ahb_slave.u_core_ready_sync.sync``, ``_000818_``
(not word 1), ``_000873_`` (not an ID read), ``_000828_`` and the new nets.
Six nets are new, 23 nets change, 21 of them are routed again and the
other two keep their driver alone. No other net was touched.

Dead gates, which stay placed with their outputs cut: ``_051241_``
(``sg13g2_and4_1``, the old drop clear of the low bits, output
``_001600_``) and ``_050588_`` (``sg13g2_o21ai_1``, the old local term of ID
bit 0, output ``_000820_``). Their inputs stay on their nets. Sign-off's
structure check does not flag dead gates.

Masks, wire and paths
~~~~~~~~~~~~~~~~~~~~~

The patch nets run on Metal2 to Metal4 with Via1 to Via3, and their pin
vias reach Metal1, so the masks that change are Metal1 to Metal4 and Via1
to Via3, seven in all. Metal5, TopMetal1, TopMetal2 and every via above
Via3 are release 1.2's. The 23 changed nets had 627 um of wire and have
2,188 um, so ECO 1 adds 1,561 um (``make eco1-paths``).

The touched paths, setup at slow and hold at fast in the functional mode,
at the 35 registers that the patch drives, each top on its own extraction
(``make eco1-paths``):

.. list-table::
   :header-rows: 1

   * - registers
     - worst setup, 1.2 then 1.3 (ns)
     - worst hold, 1.2 then 1.3 (ns)
   * - ``OVERRUN_COUNT``, ``OVERRUN``
     - +3.486, +3.043
     - +0.165, +0.165
   * - ``DROP_COUNT``
     - +3.789, +3.608
     - +0.178, +0.178
   * - ``hrdata[0]`` (``hclk``)
     - +8.067, +8.092
     - +0.236, +0.236
   * - ``hrdata[1]`` (``hclk``)
     - +7.814, +7.034
     - +0.229, +0.251

No hold or slew repair was needed.

Frozen figures
~~~~~~~~~~~~~~

``warp_top_eco1``'s frozen check compares the ECO'd top with release 1.2's
routed top as ``make`` rebuilds it. Base layers, pins, pin order, outline,
clock tree, and Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 show
no change. Cells added, removed, moved and resized are all 0 against goals
of at most 0, and 23 nets count as rerouted: the 21 patch nets routed again
and the two dead gates' outputs, which lost their wires (runs
warp_top_eco1-6 and warp_top_eco1-7).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``warp_top``, run warp_top-42)
     - 1.3 (``warp_top_eco1``, run warp_top_eco1-7)
   * - ``ID``; a read of a count
     - 0x5752_0001; leaves the count
     - 0x5752_0002; clears it at its sampling edge
   * - cells (placed), logic cells of the synthesis that sign-off compares with
     - 76,912; 52,332 of 54,573
     - 76,912; 52,043 of 54,167 (the patched RTL's own synthesis)
   * - setup at slow, hold at fast
     - +0.913, +0.100 ns
     - +0.913, +0.100 ns
   * - touched paths, worst setup and hold
     - +3.486, +0.165 ns
     - +3.043, +0.165 ns
   * - power, IR drop
     - 131.3 mW, 0.092 %
     - 131.3 mW, 0.092 %
   * - wire, vias
     - 5,188,700 um, 639,833 vias
     - 5,190,200 um, 639,915 vias (the patch nets +1,561 um)
   * - flat timing, func at slow, typical, fast
     - setup +1.126, +2.074, +2.584 ns; hold +0.527, +0.302, +0.170 ns
     - the same (run flat-timing-10)
   * - crosstalk bound, top and crossings
     - setup +0.243, +0.820 ns; hold +0.014, +0.113 ns
     - the same (run crosstalk-bound-14)
   * - noise bound
     - no receiver fails, worst crossing 0.859 of its margin
     - the same (run noise-bound-15)
   * - least lane budget spare under the bound
     - +0.131 ns
     - the same (run bus-plan-16)
   * - strict antenna deck, density maxima, filled copy
     - 0 violations; none broken; passes, setup +0.838 ns filled
     - the same (runs antenna-strict-2, density-2, fill-6)
   * - own checks of ``make signoff``
     - all pass
     - all pass, on both tops (run rebuild-15)

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - rebuild-15: make signoff, clean checkout of 92fb21b
     - the lane, release 1.2's top and ECO 1 rebuilt from an empty build folder, ``signoff run``
       on each of the three, then every own check on both tops
     - SIGNOFF PASS warp_lane (29 checks), SIGNOFF PASS warp_top (31 checks), SIGNOFF PASS
       warp_top_eco1 (33 checks, the lane's own run and the record among them); every own check
       passes on both tops; final DEFs equal to the working build's (warp_lane-24, warp_top-41,
       warp_top_eco1-6)
   * - release, lane
     - ``signoff run signoff/warp_lane.toml --release`` on that build
     - SIGNOFF PASS warp_lane, 29 checks pass (run warp_lane-26)
   * - release, release 1.2's top
     - ``signoff run signoff/warp_top.toml --release`` on that build
     - SIGNOFF PASS warp_top, 31 checks pass (run warp_top-43)
   * - release, the ECO'd top
     - ``signoff run signoff/warp_top_eco1.toml --release`` on that build
     - SIGNOFF PASS warp_top_eco1, 33 checks pass, the frozen check and the record among them
       (run warp_top_eco1-7)

On that checkout the flows, ECO 1 and the views took 16 minutes, and
``make signoff`` 90 minutes after them. The kit
decks and the filled copies of both tops were started in two streams beside
``make signoff``. Its own streams of the same decks started once the three
sign-off runs had passed, while the early streams were still on the ECO'd
top's antenna deck and release 1.2's density deck, so those two ran twice
side by side in the same folders. The early streams were then stopped, and
the results are those of ``make signoff``'s own runs. Its three sign-off
runs took 51 minutes together, and the release runs 6, 18 and 21 minutes.

The figures that the release runs compare with (``runs/signoff.csv``) were
recorded with ``--record`` on the working build, whose final DEFs the clean
checkout rebuilt byte for byte (warp_top_eco1-6 for the ECO; the lane's and
release 1.2's top's figures stay as recorded for release 1.2).
``signoff/pending`` is empty. Excerpts of the release runs' reports are in
``runs/warp_lane-26-release-excerpts.txt``,
``runs/warp_top-43-release-excerpts.txt`` and
``runs/warp_top_eco1-7-release-excerpts.txt``, and the ECO'd top's routed
picture and the patch's close-up in ``runs/warp_top_eco1_routed.png`` and
``runs/warp_top_eco1_patch.png``. CI (``.ci/run`` from a clean clone, with
an empty ``HOME``) passed on commit ed04613, whose build files are those of
92fb21b, in 10.1 minutes, with the bench checks of both tops (run ci-15).

Release 1.3 is rebuilt with ``git checkout 92fb21b``, then ``make
signoff``, in a fresh clone with ``build/`` empty. Release 1.2's top is its
base in every build, so that run also rebuilds release 1.2.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's weaknesses below stand for release 1.3 too, since its lane
and base layers are release 1.2's. ECO 1 adds these:

- Two gates are dead and stay placed: ``_051241_`` (``sg13g2_and4_1``) and
  ``_050588_`` (``sg13g2_o21ai_1``). Their outputs are open and their inputs
  still load their nets. Sign-off's structure check does not flag them.
- Six spare cells of three clusters are used, so the clusters ``spare_14_3``
  and ``spare_16_3`` have fewer gates left for a later change near the
  register file and the AHB slave.
- The patched RTL's synthesis, which sign-off takes as the ECO's reference,
  differs in structure from release 1.2's (54,167 cells against 54,573),
  so the patch was read off release 1.2's gates by hand. The equivalence
  and rtl checks prove it, and the patch script checks that every net it
  reads is still driven by the gate it expects.
- The bench sees the count reads' edges only at the ports. Copies of the
  bench that probed the core registers confirmed the clearing edge and the
  AHB reset's loss point once, and are not kept (verification notes,
  "Counts cleared by a read").
- An AHB reset during a read of a count loses the events of that count
  after edge C + 1 of the bridge's handshake (interface note, "Resets"); a
  host must take the count as unknown then.


Release 1.2
-----------

Release 1.2 of the warp engine is commit a1f01a0 (tag ``v1.2``). It is a
base-layer revision of both levels for the margins that release 1.1 only
reported. The RTL, the outline, the pins, both latencies, the engine's port
constraints and the spare cells stay. ``make signoff`` from a clean
checkout of that commit gives SIGNOFF PASS at both levels, and every one of
the project's own checks passes (run rebuild-14). On that build
``signoff run signoff/NAME.toml --release`` gives SIGNOFF PASS for both
levels (runs warp_lane-25 and warp_top-42). The commits after it up to
release 1.3's work changed only the notes.

What changed and why:

- Both levels repair their paths under the crosstalk bound on the detailed
  routes, with sign-off's extraction, by sizing drivers up, and route only
  the changed nets again. The bound judges every endpoint of both levels
  and names the nets whose coupling adds most delay to a failing path.
- The lane's 186 data port buffers stand at their pins as ``sg13g2_buf_4``,
  each spare flop's reset has a tie of its own, and the top's reset and
  scan-enable trees keep their built strength after repair. These were the
  noise bound's causes on clocks, resets, ``scan_en`` and the lane wires.
- The top's detailed-route stage gives every bus run whose noise bound
  reaches 0.85 of its margin a repeater partway along, in rounds until none
  is left: 483 ``sg13g2_buf_16`` on the working build (physical design
  notes, "Noise repair"). The bits of a bus run at minimum spacing over
  whole 800 um steps, and a held run's wire gave most of its glitch.
- The lane budgets' figures were measured again on release 1.1 before the
  rebuild. The command budget comes to 2.3 ns, fill and weights stay 2.2 ns.
- The top's post-route repair bounds the lanes' scan outputs by their
  budget, so lane 0's ``scan_out`` keeps 0.654 ns under the bound.
- The filled copy's Metal2 in the lane is cut to the gaps between the
  wires under the kit's filler rules, because the fixed pattern left it
  below the global minimum M2.j (integration notes, "Metal fill and
  density").
- Flat timing adds the typical corner. The noise bound, the kit's stricter
  antenna deck, its density deck, a filled copy of each level and the top's
  multiply-accumulate proof run as own checks, each seen to fail on a bad
  input.

Before and after (1.1: runs warp_lane-18, warp_top-27, crosstalk-bound-6,
flat-timing-6, bus-plan-8, noise-bound-1, fill-1; 1.2: runs warp_lane-24,
warp_top-41, crosstalk-bound-13, flat-timing-9, bus-plan-15, noise-bound-14,
fill-5):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - lane setup, hold (sign-off, ns)
     - +0.542, +0.070
     - +0.582, +0.070
   * - top setup, hold (sign-off, ns)
     - +0.863, +0.073
     - +0.913, +0.100
   * - bound, setup at slow inside the top, the lanes, on the crossings (ns)
     - -0.055, -0.211, +0.748 (only the crossings judged)
     - +0.243, +0.093, +0.820
   * - bound, hold at fast, the same (ns)
     - +0.051, +0.098, +0.090
     - +0.014, +0.067, +0.113
   * - flat timing, func setup at slow, typical, fast (ns)
     - +1.154, not run, +2.758
     - +1.126, +2.074, +2.584
   * - flat timing, func hold at slow, typical, fast (ns)
     - +0.562, not run, +0.160
     - +0.527, +0.302, +0.170
   * - lane budgets: fill, command, weights (ns)
     - 2.2 each
     - 2.2, 2.3, 2.2 (figures measured on release 1.1)
   * - least lane budget spare under the bound (ns)
     - +0.029 (``scan_out``, lane 0)
     - +0.131 (``res_data``, lane 1); ``scan_out`` of lane 0 +0.654, command +0.404
   * - noise bound, receivers at or over their margin
     - 627 of 190,876 (not run at release)
     - none of 194,860; worst crossing receiver at 0.859 of its margin
   * - strict antenna deck, violations in the lane and the top
     - 0 and 0 (not run at release)
     - 0 and 0
   * - density of the hand-off GDS, maximum rules broken
     - none (not run at release)
     - none
   * - filled copies: density rules broken, setup lost lane and top (ns)
     - lane M2.j, top none; 0.15, 0.28
     - none at either level; 0.139, 0.074
   * - cells as routed, lane and top (fill aside)
     - 16,145 and 74,450
     - 16,182 and 76,912
   * - cell area, routed, fill aside: lane, top (um2)
     - 243,670, 1,474,518
     - 244,519, 1,575,124
   * - power on the workload, lane and top; IR drop at the top
     - 15.7 mW, 129.6 mW; 0.093 %
     - 16.0 mW, 131.3 mW; 0.092 %
   * - own checks of ``make signoff``
     - all pass
     - all pass

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - rebuild-14: make signoff, clean checkout of a1f01a0
     - both levels rebuilt from an empty build folder, ``signoff run`` on each, then every own
       check
     - SIGNOFF PASS warp_lane (29 checks), SIGNOFF PASS warp_top (31 checks), every own check
       passes (the noise bound, crosstalk bound, flat timing at three corners, bus plan, both kit
       decks, the filled copies and the top's multiply-accumulate proof among them); final DEFs
       equal to the working build's (warp_lane-24, warp_top-41)
   * - release, lane
     - ``signoff run signoff/warp_lane.toml --release`` on that build
     - SIGNOFF PASS warp_lane, 29 checks pass (run warp_lane-25)
   * - release, top
     - ``signoff run signoff/warp_top.toml --release`` on that build
     - SIGNOFF PASS warp_top, 31 checks pass (run warp_top-42)

On that checkout the kit decks and the filled copies (``make antenna-strict
density fill``) were started beside ``make signoff``, once both levels were
built, and ``make signoff`` then found them up to date. The flows took 15
minutes, ``make signoff`` 33 minutes after them. The figures that the
release runs compare with (``runs/signoff.csv``) were recorded with
``--record`` on the working build, whose final DEFs the clean checkout
rebuilt byte for byte; the command takes no ``--record`` in a release run.
``signoff/pending`` is empty. Excerpts of the release runs' reports are in
``runs/warp_lane-25-release-excerpts.txt`` and
``runs/warp_top-42-release-excerpts.txt``. CI (``.ci/run`` from a clean
clone, with an empty ``HOME``) passed on commit ad3046c, whose build files
are those of a1f01a0, in 9.0 minutes (run ci-14).

Release 1.2 is rebuilt with ``git checkout a1f01a0``, then ``make
signoff``, in a fresh clone with ``build/`` empty, as release 1.1 is.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout and timing (physical design notes, "Open points"):

- The top keeps +0.014 ns of hold under the crosstalk bound, and the lanes
  +0.067 ns; the lanes keep +0.093 ns of setup there (run
  crosstalk-bound-13). The crosstalk repair aims at zero slack under the
  bound.
- The noise bound holds because bus runs that reached 0.85 of their
  margin on the top's own extraction got a repeater partway along. That is
  a driver fix, and no grounded shield separates the bits of a bus. The
  worst crossing receiver keeps 0.859 of its margin (run noise-bound-14).
- The noise bound only reports nets outside its classes. The top's worst
  20 of them, combinational nets in the logic, reach the supply under the
  metric at fast, and none was repaired. The bound is a DC bound with
  every aggressor switching at its least transition, not a measured
  glitch.
- The extraction reports coupling only between wires at minimum spacing.
- The lane budgets' derivation takes its figures from release 1.1, as the
  plan asks, so the lane pins' load in it (up to 228 fF) is far above what
  the release 1.2 lane presents.
- The lane's Metal2 fill is cut to the gaps at the kit's least keep-out of
  0.42 um. The fill script's own measurements of its pieces' keep-out,
  width and space were not seen to fail on a bad input; the kit's filler
  table, which judges the filled GDS, was. The filled copies were run
  through the density deck and the filler table, not the kit's whole DRC,
  and were not flat-timed or judged by the crosstalk bound.
- The top's multiply-accumulate proof fails on a swapped gate in the spline
  evaluator, but a swapped gate before the accumulator stays undecided
  (own sign-off checks).

Releases by commit: tags may not reach a fresh checkout. Release 1.2 is
commit a1f01a0 (``v1.2``), release 1.1 is commit bc70e11 (``v1.1``) and
release 1.0 is commit 448f172 (``v1.0``). Each is rebuilt as the section
for it says, with ``git checkout`` of the commit in place of the tag.

Release 1.1
-----------

Release 1.1 of the warp engine is commit bc70e11 (tag ``v1.1``). It is a new base-layer
revision of release 1.0 with the same RTL, outline, engine port budgets and
latencies. Release 1.0 signed off, but its buses across the lane
boundaries were what timing repair had left: small inverters at about
1.7 ns/mm, source registers about 1 mm from the west edge, fill stations
beside the port register, and lane input budgets set to what that top
happened to use. Crosstalk was not analysed, and neither level had spare
cells for a metal-only change. Release 1.1 changes that:

- The head register, the footprint unit's output register and the fill
  stations stand where the data flow puts them, each in a region found
  from the lane pins (physical design notes, "Bus plan").
- Every bit of the fill, command and weight buses carries
  ``sg13g2_buf_16`` repeaters at most 800 um apart, placed before repair and
  kept from it, and its runs are moved to Metal5 east-west and Metal4
  north-south by route guides. The cell, pitch and spacing are derived from
  the wire's RC and the cell's drive (``scripts/repeater_plan.py``).
- The lane's input budgets for fill, command and weights are derived from
  the plan (``scripts/lane_budgets.py``): 2.2 ns each, where release 1.0
  gave 3.7, 4.8 and 5.4 ns. The top keeps them nominally and under the
  crosstalk bound.
- A crosstalk bound times both levels flat with the data nets' coupling
  counted twice for setup and not at all for hold (own sign-off checks,
  "Crosstalk bound"). It failed on release 1.0 (run crosstalk-bound-1), and
  passes on release 1.1.
- Both levels give their SRAMs' inputs more hold margin, which the bound
  showed short on release 1.0.
- Both levels carry spare cells in clusters on a grid, chained and clocked
  like every flop (physical design notes, "Spare cells"; integration notes,
  "Spare cells").
- The outline is frozen at 185 strip rows, and the equivalence jobs take
  the spare cells out of their copy of the lane's netlist.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (warp_lane-15, warp_top-23)
     - release 1.1 (warp_lane-18, warp_top-27)
   * - bus delay on the long runs at slow (ns/mm): fill to lanes 1, 2, 3
     - 0.996, 0.842, 1.217
     - 0.312, 0.337, 0.302
   * - command, weights (ns/mm)
     - 1.094, 1.055
     - 0.490, 0.503 (0.553, 0.573 with coupling counted twice)
   * - share of the bus wire on Metal5: fill lane 3, command, weights (%)
     - 59, 57, 55
     - 68, 70, 65
   * - repeaters on fill, command, weights
     - 732, 480, 574 repair cells, mostly ``sg13g2_inv_1`` and ``sg13g2_inv_2``
     - 955, 268, 356 ``sg13g2_buf_16``
   * - farthest register from its lane pins: command, weights (mm)
     - 3.00, 2.78
     - 1.78, 1.76
   * - lane budgets: fill, command, weights (ns)
     - 3.7, 4.8, 5.4
     - 2.2, 2.2, 2.2
   * - least spare of those budgets (ns)
     - +0.291 (weights, lane 3)
     - +0.460 nominal, +0.246 under the bound (command, lane 3)
   * - lane: setup at slow, hold at fast (ns)
     - +0.443, +0.061
     - +0.542, +0.070
   * - top: setup at slow, hold at fast (ns)
     - +1.062, +0.117
     - +0.863, +0.073
   * - flat timing, func: setup at slow, hold at fast (ns)
     - +1.093, +0.159 (flat-timing-5)
     - +1.154, +0.160 (flat-timing-6)
   * - crosstalk bound, crossings: setup, hold (ns)
     - -0.849, +0.075, fails (crosstalk-bound-1)
     - +0.748, +0.090, passes (crosstalk-bound-6)
   * - crosstalk bound, hold at every endpoint (ns)
     - -0.016
     - +0.051
   * - spare cells and ties
     - none
     - lane 154 and 44 in 22 clusters, top 546 and 156 in 78
   * - starting utilization, netlist: lane, strip (%)
     - 51.9, 51.9
     - 51.9, 51.9 (52.8 and 55.5 with spares and repeaters)
   * - cell area, routed, fill aside: lane, top (um2)
     - 238,472, 1,397,928
     - 243,670, 1,474,518
   * - power on the workload: lane, top (mW)
     - 15.5, 125.3
     - 15.7, 129.6
   * - static IR drop, worst rail: lane, top (%)
     - 0.040, 0.087
     - 0.086, 0.093
   * - die
     - 3,878.88 x 1,549.80 um, 2.503:1
     - the same

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - make signoff, clean checkout of d18cc50
     - both levels rebuilt, ``signoff run`` on each, then every own check
     - SIGNOFF PASS warp_lane (29 checks), SIGNOFF PASS warp_top (31 checks), every own check
       passes, the crosstalk bound and the spare cell checks among them; 39 minutes; final DEFs
       equal to the working build's
   * - release, lane
     - ``signoff run signoff/warp_lane.toml --release`` on that build
     - SIGNOFF PASS warp_lane, 29 checks pass (run warp_lane-18)
   * - release, top
     - ``signoff run signoff/warp_top.toml --release`` on that build
     - SIGNOFF PASS warp_top, 31 checks pass (run warp_top-27)

The figures that the release runs compare with (``runs/signoff.csv``) were
recorded with ``--record`` on the working build, whose final DEFs the clean
checkout rebuilt byte for byte; the command takes no ``--record`` in a
release run. ``signoff/pending`` is empty. Excerpts of the release runs'
reports are in ``runs/warp_lane-signoff-excerpts.txt`` and
``runs/warp_top-signoff-excerpts.txt``. CI (``.ci/run`` from a clean clone,
with an empty ``HOME``) passed on commit d18cc50 in 11 minutes.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout and timing (physical design notes, "Open points"):

- Setup inside each level goes negative under the crosstalk bound (top
  -0.055 ns, lane -0.211 ns). The bound judges the crossings and hold
  everywhere; setup inside a level it only reports.
- The command and weight runs take 0.490 and 0.503 ns/mm, at the plan's aim
  of 0.5 ns/mm.
- The lane's fill pins for data bits 0 to 31 carry up to 240 fF of the
  lane's own wire, which the top's last repeater drives.
- The figures that the budget derivation takes from the layout (source net,
  climb, drop, pin load) were measured on runs warp_top-26 and
  warp_lane-17, not on the release layouts. Lane 0's scan output keeps
  0.029 ns of its budget under the bound.
- The extraction reports coupling only between wires at minimum spacing.
- The placement estimate reads the top's worst endpoints up to 0.85 ns
  apart from sign-off, so repair keeps a margin of 0.2 ns and runs again
  on the global routes.
- The ``rst_n`` bound read from the top's Liberty view is pessimistic
  (integration notes, "Hand-off views").

Not checked: noise and glitches on quiet nets; density rules and the kit's
stricter antenna deck (sign-off's DRC also leaves out the kit's extra rules
for a release of over 10,000 cells, and treats the SRAMs as black boxes);
glitch power; the typical corner in flat timing; the chip's side of the
engine's port budgets; placements other than R0; capture mode and test
patterns; a metal-only change with the spares itself, which no run has
made. Sign-off's equivalence of the top rests some compare points on random
cycles, and the project's own full proof covers the lane only. Mutants: at
the top 28 of 30 and 19 of 20 control mutants are caught, in the lane 26 of
30 and 16 of 20 (runs warp_top-27 and warp_lane-18).

Rebuilding releases 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is rebuilt the same way from commit bc70e11 (``git checkout
bc70e11``, then ``make signoff``), which rebuilds the layouts of runs
warp_lane-18 and warp_top-27; the release itself was checked from a clean
checkout of d18cc50, whose later commits add only documents and records.

Release 1.0 stays buildable from its commit, since tags may not reach a
fresh checkout. In a fresh clone, with ``build/`` empty or a link to an
empty folder:

.. code-block:: sh

   git checkout 448f172
   make signoff

This rebuilds the layouts of runs warp_lane-15 and warp_top-23 and checks
them against the figures that commit recorded in ``runs/signoff.csv``. Run
so from a fresh clone at that commit (then tag ``v1.0``), it gave ``SIGNOFF PASS warp_lane`` (29
checks) and ``SIGNOFF PASS warp_top`` (31 checks), and every own check of
that release passed, in 29 minutes.

Release 1.0
-----------

Release 1.0 of the warp engine is commit 448f172 (tag ``v1.0``). It hands the engine to chip
integration as one hard block, ``warp_top``, with its four lanes and 20
SRAMs inside, signed off at both levels by the installed ``signoff``
command. The design itself (RTL, constraints, floorplan and flow scripts)
is that of commit 35ab806; later commits up to the tag add only documents
and run records.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - specification, interface, microarchitecture
     - ``doc/specification.rst``, ``doc/interface.rst``, ``doc/microarchitecture.rst``
   * - RTL of both levels
     - ``rtl/`` (frozen since commit 484ec9b), file lists in ``design.json`` and ``designs/``
   * - reference model and protocol models
     - ``model/``, ``doc/model.rst``, ``doc/protocol.rst``
   * - testbench and its cases
     - ``tb/``, ``tests/``, ``doc/verification.rst``
   * - constraints of both levels in both modes
     - ``constraints/``
   * - floorplans, power grids, clock and scan hooks, flow settings
     - ``flow/``, ``tools/``
   * - sign-off configurations and the locked limits
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``, ``tools/signoff_own.mk``, ``tools/views.mk``, ``doc/signoff_own.rst``
   * - physical design notes: floorplans, bus plan and budgets, clocks, power, scan, views
     - ``doc/physical.rst``, ``doc/scan.rst``
   * - integration notes for the chip
     - ``doc/integration.rst``
   * - run records, sign-off excerpts and layout pictures
     - ``runs/``

The build products are not committed. ``make`` writes them from the
committed files into ``build/``:

.. list-table::
   :header-rows: 1

   * - product
     - where
   * - the routed lane and top, with their GDS
     - ``build/flow_lane/results/``, ``build/flow_top/results/``
   * - hand-off views of both levels: GDS, abstract LEF, netlist, SPEF and Liberty at three
       corners, one stand-alone SDC a mode
     - ``build/views/warp_lane/``, ``build/views/warp_top/``
   * - layout pictures and timing reports
     - ``runs/*.png``, ``build/flow_top/reports/``

Rebuilding
~~~~~~~~~~

The tools are listed in the README ("Tools") and in ``tools/README.rst``
with their versions. From a clean checkout, with ``build/`` empty or a link
to an empty folder:

.. code-block:: sh

   make              # both levels to GDS, pictures, timing, hand-off views
   make signoff      # the above, then sign-off of each level and the own checks
   make views-check  # the hand-off views read as an integrator would
   .ci/run           # CI: lock, bench, coverage, mutants, the lane placed and checked,
                     # its equivalence, the top's synthesis and early checks

The layouts are rebuilt byte for byte: the final DEFs of the release run
equal those of the working build that recorded runs warp_lane-15 and
warp_top-23.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - make signoff, clean checkout of 35ab806
     - both levels rebuilt, ``signoff run`` on each, then every own check
     - SIGNOFF PASS warp_lane (29 checks), SIGNOFF PASS warp_top (31 checks), every own check
       passes; 28 minutes; final DEFs equal to the working build's
   * - release, lane
     - ``signoff run signoff/warp_lane.toml --release`` on that build
     - SIGNOFF PASS warp_lane, 29 checks pass (run warp_lane-15)
   * - release, top
     - ``signoff run signoff/warp_top.toml --release`` on that build
     - SIGNOFF PASS warp_top, 31 checks pass (run warp_top-23)

``signoff/pending`` is empty: no item of either level is open. The main
figures are those of runs warp_lane-15 and warp_top-23 and are given in the
README ("Targets and results"). Excerpts of the release runs' reports are in
``runs/warp_lane-signoff-excerpts.txt`` and
``runs/warp_top-signoff-excerpts.txt``.

Known weaknesses
~~~~~~~~~~~~~~~~

Every item below is also listed in the document named with it.

Layout and timing (physical design notes, "Open points"):

- The lane's hold at the fast corner is +0.061 ns, the least margin of any
  timing check.
- The weights to lane 3 keep 0.291 ns of their 5.4 ns budget. The top's
  long buses run on small inverters at about 1.7 ns/mm.
- The placement estimate that repair works on reads the top's worst
  endpoints up to 0.85 ns apart from sign-off, so repair keeps a margin of
  0.2 ns and runs again on the global routes.
- The die ratio moves by 0.006 a row of the strip, so a new netlist of the
  top can take the die off its locked outline.
- The ``rst_n`` bound read from the top's Liberty view is 0.185 ns
  pessimistic (integration notes, "Hand-off views").

Not checked:

- Crosstalk: coupling counts as capacitance to ground everywhere, and no
  noise or delta-delay analysis was run.
- Density rules, and the kit's stricter antenna deck, at either level.
  Sign-off's DRC also leaves out the kit's extra rules for a release of
  over 10,000 cells, and treats the SRAMs as black boxes.
- Glitch power: the activity comes from a run without cell delays.
- The typical corner in flat timing across both levels.
- The chip's side of the engine's port budgets; no run timed the engine
  with its neighbours.
- Placements other than R0, for pins and for the drop.
- Capture mode and test patterns; only the scan shift is simulated
  (scan chains note).
- Sign-off's equivalence of the top rests 98 of 37,198 compare points (the
  spline evaluator's multiply-accumulate) on random cycles, and the lane's
  169 of 5,319. The project's own full proof covers the lane only
  (verification notes, "Equivalence of the lane").

Verification (verification notes, "Not checked", "Mutants not caught"):

- Mutants: at the top 28 of 30 and 19 of 20 control mutants are caught
  (run warp_top-23), in the lane 26 of 30 and 16 of 20 (run warp_lane-15).
  The survivors are argued in the verification notes.
- The bench does not exercise scan shift, the field-start edge from the
  host within one ``hclk`` cycle, or the output FIFO depth as a number, and
  its workload run renders 6 lines of a field.
- Whether sign-off's gate-level runs of ``resets`` and ``both_resets``
  start from random values or all ones was not checked.
