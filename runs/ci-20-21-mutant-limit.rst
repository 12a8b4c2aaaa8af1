CI runs ci-20 to ci-23, and mutant runs mutants-1 to mutants-3
===============================================================

ci-20: the project's CI on d6016da
----------------------------------

The CI run of d6016da (release 1.5 and its notes) on the CI host, from a
clean clone through ``.ci/run``, failed after 911 s on the mutant check
alone. Every other step passed: the flow's steps, the bench and coverage of
both tops and the grade's lane, and the grid write reset test at both
periods (``GRID RESET PASS``, readback 8,192 words with 0 mismatches).
Excerpt of its output::

  FAIL  mutants      1 of 2 items passed, 789 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 3 set aside)
          note: survivor 1 (all): build/eco1/src/rtl/warp_top.v:95: u_bridge_core.rst_clocked_n stuck at 1 in 'rt_field_start_q <= 1'b0;', in the logic of rt_field_start_q
          note: survivor 12 (all): build/eco1/src/rtl/warp_lane.v:152: u_lane2.read_pixel is never reset
          note: survivor 24 (all): build/eco1/src/rtl/spline_window.v:44: u_spline_eval.u_window.g_place[3].g_column[1].value_q is never reset
          note: survivor 25 (all): build/eco1/src/rtl/bridge_core.v:53: u_bridge_core.br_ack is never reset
          note: survivor 26 (all): build/eco1/src/rtl/pos_fifo.v:24: u_spline_eval.u_fifo.entry1 is never reset
          note: survivor 91 (control): build/eco1/src/rtl/tag_refcount.v:49: u_tag_unit.u_refcount.g_slot[48].high_up[5] stuck at 0
  ci-lane-flow pass 30
  ci-equiv pass 4
  ci-lane-early pass 13
  ci-top-synth pass 32
  ci-top-early pass 59
  ci-layout-check pass 1
  ci-bench FAIL 909
  CI FAIL

The draw is the one of every earlier run of release 1.5's top. The local
CI run ci-19 and the sign-off runs warp_top-45, -48 and -49 had the same
four survivors and replaced mutant 26, ``entry1`` of the position FIFO
(in ci-19 its strict analysis proved it equivalent). In ci-20 it stayed a
survivor, which put the count one under the bar.

mutants-1 to mutants-3: the mutant check alone
----------------------------------------------

``signoff run signoff/warp_top.toml --only lock,mutants`` in the clone of
run ci-19 (commit 4f251f2, whose sources are those of d6016da), with
nothing else running on the machine. The CPU times are of each analysis process of mutant 26, read from
``/proc`` while it ran; the pdr times are the ones that the analyses print.

.. list-table::
   :header-rows: 1

   * - run
     - jobs
     - mutant 26
     - plain analysis
     - strict analysis
     - result
   * - mutants-1
     - 5
     - equivalent
     - ended, pdr 35.4 s
     - ended, pdr 29.4 s
     - 26 of 30, 19 of 20, 775 s
   * - mutants-2
     - 4
     - set aside
     - ended, 37.2 s of CPU (pdr 30.8 s)
     - did not end: stopped at the 43 s limit
     - 26 of 30, 19 of 20, 897 s
   * - mutants-3
     - 5
     - equivalent
     - ended, 42.8 s of CPU (pdr 35.1 s)
     - ended, 37.2 s of CPU (pdr 29.9 s)
     - 26 of 30, 19 of 20, 803 s

Every analysis process ran under a CPU-time limit of 43 s. mutants-3 ran
with the configuration's patience raised from 3 to 4 in the clone, to see
whether that limit follows it: it does not, so the configuration keeps 3.
In these three runs the plain analysis started the same way each time and
ended, within 0.2 s of the limit in mutants-3. The strict one took another
course in mutants-2 and did not end. In ci-19 the two analyses printed pdr
times of 32.0 and 33.2 s.

ci-21: the mutant check alone after the other steps
---------------------------------------------------

Commit 00787a7 made CI run the mutant check alone, after the bench's checks
and the flow's steps, on the reading that other work beside it had slowed
its analyses. ci-21 is ``.ci/run`` on a clean clone of 00787a7 with an
empty ``build/`` and an empty ``HOME``, with nothing else running on the
machine. Every step passed but the mutant check::

  ci-lane-flow pass 28
  ci-equiv pass 2
  ci-lane-early pass 15
  ci-top-synth pass 28
  ci-top-early pass 57
  ci-layout-check pass 2
  ci-bench pass 465
  FAIL  mutants      1 of 2 items passed, 792 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 3 set aside)
          note: survivor 26 (all): build/eco1/src/rtl/pos_fifo.v:24: u_spline_eval.u_fifo.entry1 is never reset
  ci-mutants FAIL 793
  CI FAIL at ci-mutants

The whole run took 21.0 minutes. The plain analysis of mutant 26 took
another course from its first frames (its first line of clauses reads
``2 : 0 142 32`` where the other runs read ``13 : 0 7 6 4 ...``), reached
16.5 s of pdr time when the 43 s CPU-time limit stopped it, and the strict
one did not run. So the course, and with it the verdict, varies from run
to run on the same input, and load beside the check does not decide it.
Commit cab45af puts CI back in ci-19's order.

ci-22: CI in ci-19's order
--------------------------

``.ci/run`` on a clean clone of 45ffb26, in ci-19's order: CI PASS in 13.8
minutes. The bench step took 829 s, the mutant check 733 s of it::

  PASS  mutants      2 of 2 items passed, 733 s
  ci-bench pass 829
  CI PASS

Its plain analysis of mutant 26 took the usual course (pdr 29.9 s) and the
strict one proved it equivalent (pdr 34.8 s).

ci-23: CI on 8e2e8a1
--------------------

``.ci/run`` on a clean clone of 8e2e8a1 (notes only since 45ffb26), in
ci-19's order: CI PASS in 749 s. The bench step took 748 s, the mutant
check 697 s of it::

  PASS  mutants      2 of 2 items passed, 697 s
  ci-bench pass 748
  CI PASS

Its plain analysis of mutant 26 proved the property (pdr 32.3 s) and set
the mutant aside; the strict one stopped at the limit. The check caught 26
of 30.

Of the 15 runs of release 1.5's draw, 12 replaced mutant 26 (warp_top-45,
-48 and -49, warp_top_148mhz-11 and -13, ci-18, ci-19, ci-22, ci-23,
mutants-1 to mutants-3) and three kept it (warp_top_148mhz-12, ci-20, ci-21). The other
four survivors of the draw (1, 12, 24 and 25) do not show at the ports
(verification notes, "Mutants not caught"), so no test can raise the count
above 25 when mutant 26 is kept.
