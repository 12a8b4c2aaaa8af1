warp_top-20: whole sign-off of the top on the new outline
=========================================================

The whole sign-off run of the layout of run warp_top-19, after the lane's own
whole run had passed with ``--record`` (``signoff run signoff/warp_top.toml
--record --out build/signoff_top -j 12``, 32 minutes)::

    OPEN  size         1 of 2 items passed, 18 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN warp_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - warp_top-15
     - this run
   * - die
     - 5.89 mm2, 2.89:1
     - 6.01 mm2, 2.503:1
   * - setup, hold (ns)
     - +0.614, +0.055
     - +0.653, +0.088
   * - logic cells
     - 53,384
     - 51,943
   * - power on the workload run
     - 123.7 mW
     - 124.2 mW (SRAMs and lanes 64.3 mW)
   * - IR drop, 67 VDD and 66 VSS bumps
     - 0.09 %
     - 0.092 % (1.10 mV)
   * - clock skew, port skew (ns)
     - 0.259, 0.127
     - 0.228, 0.093
   * - signal wire
     - 4.98 m
     - 4.78 m

Own scripts on the sign-off netlists and parasitics of both levels:
``latency-netlist`` passes (fill at E + 3, pixels at p + 11), and
``flat-timing`` fails in shift mode at the slow corner::

    shift  slow      6316   -0.467  -413.804      744    0.558     0.000
    FLAT TIMING FAIL (1 of 4 corner and mode runs)

In test mode ``rst_n`` reaches every lane flop through the reset bypass mux,
under the 7.0 ns bound. The top delivers it at lane 3's pin at 5.63 ns
(16 repeaters from the port to the mux, then a ``sg13g2_buf_2`` and two
``sg13g2_inv_2`` driving 0.25 to 0.30 pF each with slews near 1 ns), and the
lane's own reset tree adds 1.5 ns. The lane's timing view gives its pin a
check 1.1 ns easier than the tree behind it, so the top's sign-off passes the
path with +0.653 ns. The flow repairs functional mode only, where this net
comes from the lane reset register. With the flow's extraction the flat run
read +0.137 ns (run warp_top-19). A repair pass in shift mode after the
tree was tried in a scratch build and not judged. The fix is for the next
layout. Density rules and the kit's stricter antenna deck were not run.
