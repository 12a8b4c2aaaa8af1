Continuous integration
======================

CI runs on every landing. It starts from a clean checkout with an empty
``build/`` folder, so every step builds what it needs from committed files
and the installed tools. ``.ci/run`` installs the few system packages that the
steps use, sets up the environment and runs ``make ci``. After the lock
check, the bench step and the flow's steps run side by side, since they
share no files. The flow's steps run in the order below and stop at the
first one that fails; CI fails if either side fails. We aim at 20 minutes
for the whole run.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - what it runs
   * - ``ci-lock``
     - ``signoff lock``, which compares the locked limits with the project's copy
   * - ``sources``
     - ``make grade-sources``: ECO 1's patched copy of the RTL and bench, which every top reads,
       and the grade's constraints, written once before the two sides start
   * - ``ci-bench``
     - three streams side by side. The first runs ``signoff run signoff/warp_top.toml --only
       lock,design,bench,coverage`` on 3 cores, the top-level testbench in Verilator and its
       coverage on the patched copy, then the test of core resets during grid writes at both
       periods (``make grid-reset grid-reset-148mhz``). The second runs the same sign-off checks
       for ``warp_top_148mhz`` and ``warp_lane_148mhz`` at the grade's period. The third runs
       ``--only lock,mutants`` of ``warp_top`` on 5 cores
   * - ``ci-lane-flow``
     - synthesis, floorplan and placement of the lane (``lane-place``) on ``CI_NUM_CORES`` cores (6)
   * - ``ci-equiv``
     - the equivalence check of the placed lane netlist against the lane RTL (``equiv-lane``)
   * - ``ci-lane-early``
     - ``signoff run signoff/warp_lane.toml --early`` on the placed lane DEF
   * - ``ci-top-synth``
     - the lane views from the placed lane, then synthesis of the top
   * - ``ci-top-early``
     - ``signoff run signoff/warp_top.toml --early`` on the top's synthesized netlist
   * - ``ci-layout-check``
     - the floorplan and scan target script on the lane's floorplan and placed databases

The checks of ``ci-bench`` come from the make variables ``CI_BENCH_CHECKS``
(lock, design, bench and coverage) and the mutant run. Mutants joined once
the bench passed, and coverage at RTL freeze. The mutant check replaces a
lost reset only when one of its analyses of it ends within a CPU-time limit
of 43 s, and the top's bench reaches the bar of 26 of 30 only when it
replaces ``entry1`` of the position FIFO. That analysis takes different
courses from run to run on the same input, and in three of 15 runs of
release 1.5's draw it stopped at the limit, so that the check failed on 25
of 30. Two of those were CI runs: ci-20, the project's CI on d6016da, and
ci-21, a local run with the mutant check alone on the machine after every
other step (verification notes, "Mutants not caught";
``runs/ci-20-21-mutant-limit.rst``). CI therefore fails on that check in
some runs of a commit that passes it in others. The mutants get five jobs,
as in those runs. A row of ``tb/pending`` can't stand for this, since
sign-off fails a row under which nothing fails, and most runs pass.
An item that fails and stands in ``tb/pending``
leaves the run ``SIGNOFF OPEN``, which passes CI; any other failure stops
it. The project's one pending list is ``tb/pending``, since the bench and
its pending list are locked.

We place only the lane in CI. It is the partition that is hardened once and
placed four times, and its placement is where scan stitching, the banks and
the port budgets meet. The top is not placed in CI, so its early check runs
on its synthesized netlist and judges no taps. The full build to GDS and the
whole sign-off run are ``make signoff``, outside CI.

Every step that can't run fails. A missing database, a missing script or a
missing configuration ends the step with a message that names the file.

Equivalence of the lane
-----------------------

The netlist is written from the last database of the lane flow that CI runs
(``3_place.odb``). That is the global placement with the scan flops swapped
and the chains stitched, followed by repair and detailed placement, so the
check also covers the buffers and resizing of the placement step. The
reference is the lane RTL as the lane's design file lists it. The SRAM
banks are compared at their pins.

The job is set up as follows:

- The only clock is ``clk``, as the lane's design file lists it.
- ``scan_en`` is held at 0.
- ``scan_out`` is taken off the reference and off a copy of the netlist,
  because the RTL ties it low and the layout drives it from the chains.
- Registers may be moved or merged (replace mode), and an unknown in the
  reference never excuses a difference.
- The wall-clock budget is 900 s on 4 threads.

Only a proof passes. A difference, and also a run that ends with no answer
within its budget, fails the step. The scan path itself (``scan_en`` high)
is not covered here, and is left to the scan shift simulation.

``make equiv-lane-fault`` runs the same job on a copy of the netlist in
which the first ``nand2`` is made a ``nor2``, and passes only when the check
finds the difference. On the lane of 12,530 synthesized cells (14,892 placed
instances) it reported ``NOT-EQUIVALENT (exit 1)`` in 3 s and named the
changed instance as the first suspect. A placed database with the same
change, given to ``equiv-lane`` itself, failed it with exit 1.

Run times
---------

Clean clones through ``.ci/run`` with an empty ``build/`` and an empty
``HOME``:

.. list-table::
   :header-rows: 1

   * - run
     - commit, where
     - result
     - minutes
   * - ci-19
     - 4f251f2, beside ``make signoff``
     - CI PASS
     - 13.6
   * - ci-20
     - d6016da, the project's CI
     - CI FAIL: mutant check 25 of 30, every other step passed
     - 15.2
   * - ci-21
     - 00787a7, with the mutant check alone after the other steps
     - CI FAIL: mutant check 25 of 30, every other step passed
     - 21.0
   * - ci-22
     - 45ffb26, in ci-19's order
     - CI PASS: mutant check 26 of 30, ``entry1`` proved equivalent
     - 13.8
   * - ci-23
     - 8e2e8a1, in ci-19's order
     - CI PASS: mutant check 26 of 30, ``entry1`` set aside
     - 12.5

In ci-20 the bench step took 909 s, most of it the mutant check (789 s);
the flow's steps took 159 s beside it. In ci-21 the bench's three sign-off
runs took 465 s beside the flow's 132 s, and the mutant check 793 s after
them. CI runs in ci-19's order, which keeps it near 14 minutes (ci-22).

Where no locked limits lie beside the checkout, ``signoff lock`` reports
N/A and passes, so CI's checkout must have them.
