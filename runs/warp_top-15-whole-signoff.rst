warp_top-15: whole sign-off of the routed top with the pipelined tag unit
=========================================================================

The whole sign-off run of the layout of warp_top-14 (RTL of commit efb5ccb
and later, the pipelined tag unit), with ``--record``
(``signoff run signoff/warp_top.toml --record --out build/signoff_top``,
about 35 minutes), after the lane's whole run had passed (warp_lane-10).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    OPEN  size         1 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 59 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  bench        16 of 16 items passed, 266 s
    PASS  grid         7 of 7 items passed, 297 s
    PASS  crossings    8 of 8 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  parasitics   3 of 3 items passed, 444 s
    PASS  electrical   19 of 19 items passed, 446 s
    PASS  slack        48 of 48 items passed, 466 s
    PASS  corners      12 of 12 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  macros       15 of 15 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 1028 s
    PASS  constrained  19 of 19 items passed, 1034 s
    PASS  power        4 of 4 items passed, 1044 s
    PASS  sdc          23 of 23 items passed, 1046 s
    PASS  routing      6 of 6 items passed, 1137 s
    FAIL  mutants      2 of 3 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  rtl          7 of 7 items passed, 1600 s
    PASS  lvs          12 of 12 items passed, 1908 s
    PASS  drc          3 of 3 items passed, 2028 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL warp_top (not signed off): 27 passed; failed: mutants, levels, record; open: size

The three failures were only pending rows that no longer failed: the
mutants reached 26 of 30 with the bench of that hour, the lane's run had
passed, and the figures were written to ``runs/signoff.csv``. Those rows are
removed, which leaves the size bound as the only open item of the command
at this level: 53,384 cells without buffers and ties against 51,000.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-13 (tag unit of 49fd983)
     - this run
   * - setup slack
     - +0.517 ns
     - +0.614 ns
   * - hold slack
     - +0.065 ns
     - +0.055 ns
   * - logic cells
     - 50,058
     - 53,384
   * - power on the workload run
     - 55.0 mW (lanes estimated)
     - 123.7 mW (SRAMs 63.5 mW)
   * - IR drop
     - 0.08 %
     - 0.09 % (1.10 mV)
   * - clock skew, port skew
     -
     - 0.259 ns, 0.127 ns

The power of warp_top-13 counted the lanes only by estimate, because the
lane's run then had no power figure; this run takes the lanes' own runs.
