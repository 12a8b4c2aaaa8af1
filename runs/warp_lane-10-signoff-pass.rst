warp_lane-10: whole sign-off of the lane passes
===============================================

The second whole run of the routed lane of warp_lane-08, on the RTL of
commit 2492ca7 (the pipelined tag unit, which only the lane's bench sees)
with the testbench as it stood then, and with --record
(``signoff run signoff/warp_lane.toml --record --out build/signoff_lane``,
10 minutes). The first whole run (warp_lane-09) had failed six checks
because the lane's configuration did not list the top's memories, which the
bench needs, and the record because runs/signoff.csv had no row.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  crossings    2 of 2 items passed, 60 s
    PASS  macros       7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  corners      12 of 12 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          7 of 7 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  clocks       10 of 10 items passed, 375 s
    PASS  constrained  19 of 19 items passed, 375 s
    PASS  sdc          20 of 20 items passed, 376 s
    PASS  lvs          10 of 10 items passed, 380 s
    PASS  bench        15 of 15 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  gatesim      24 of 24 items passed, 413 s
    PASS  power        3 of 3 items passed, 423 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  drc          3 of 3 items passed, 595 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS warp_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures written to runs/signoff.csv: setup slack +0.361 ns, hold slack
+0.048 ns, 15.1 mW on the workload run, 12,526 synthesized cells, bench
rate 0.8016 pixels a cycle.

Not covered by this run: the lane's hand-off SPEF and slow Liberty in
build/flow_lane/views (the sign-off extracts its own parasitics), which
read about 2.8 times the net capacitance and stand open in
signoff/pending.
