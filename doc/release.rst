Release 1.0
===========

Release 1.0 of the warp engine is tag ``v1.0``. It hands the engine to chip
integration as one hard block, ``warp_top``, with its four lanes and 20
SRAMs inside, signed off at both levels by the installed ``signoff``
command. The design itself (RTL, constraints, floorplan and flow scripts)
is that of commit 35ab806; later commits up to the tag add only documents
and run records.

Contents
--------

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
----------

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
--------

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
----------------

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
