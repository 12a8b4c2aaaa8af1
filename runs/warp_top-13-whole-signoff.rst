warp_top-13: whole sign-off of the routed top
=============================================

The first whole sign-off run of the top, on the layout of warp_top-12
(``signoff run signoff/warp_top.toml --out build/signoff_top -j 8``). It took
42 minutes. Short excerpts of its reports are in
``warp_top-signoff-excerpts.txt``.

The tag unit's RTL was being changed in the working copy while the run was
made, and the changed files no longer built. The run was therefore made in a
copy of the working tree whose ``rtl/`` is that of commit 49fd983, the RTL
from which the netlist was synthesized (the sha256 of every RTL file agrees
with the one kept beside the netlist). The constraints, configuration, bench
and build folder are the working tree's.

Result
------

``SIGNOFF FAIL``: 26 checks passed, 5 failed and 3 had nothing to judge.
Timing in both modes at all three corners, clocks, electrical limits,
routing, antennas, the grid, DRC, LVS, the bench, coverage, gate-level
simulation, equivalence and crossings passed::

    PASS  slack        48 of 48 items passed, 660 s
    PASS  clocks       16 of 16 items passed, 1348 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  lvs          12 of 12 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2313 s
    figures: ... power_mw=55.025 period_ns=7.2727 setup_slack_ns=0.51714 hold_slack_ns=0.065363

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of both modes and three corners
     - +0.517 ns, ``u_delay_fifo.cmd_bank_en[1]`` into ``u_lane2/cmd_bank_en[1]``
   * - hold, worst
     - +0.065 ns at fast, ``rt_line_start`` into its port register
   * - clock latency, ``clk``, mean at slow
     - 2.005 ns, port registers within 0.060 ns of it
   * - clock slew at typical
     - 62 ps
   * - static drop from the bump plan
     - 0.97 mV on VDD and on VSS, 0.08 %
   * - power at typical
     - 55.0 mW
   * - cells, fill aside
     - 67,349 in 1,293,404 um2
   * - signal wire
     - 4.84 m, 582,411 vias
   * - pixels a cycle on the workload
     - 0.80

Failures
--------

- ``structure``: eight AHB inputs are unread (``haddr[1:0]``, ``htrans[0]``,
  ``hwdata[31:27]``). The interface note decodes word addresses only, takes a
  transfer on ``htrans[1]`` and has no writable field above bit 26, so the
  configuration now lists them under ``[[allow]]`` with that reason. The
  check passes again with ``--only structure``.
- ``mutants``: 24 of the first 30 mutants caught, 80 % against 85 %. The
  survivors are four registers left without reset, a victim touch match and
  a spline stepping enable. This is the testbench's to close.
- ``rtl``: ``design.json`` gives ``hresetn`` as synchronous, and the AHB
  slave resets its registers on it asynchronously. The RTL or the design
  description has to change.
- ``levels``: the lane's last whole run says FAIL, and it ran on the working
  copy's changed tag unit, not on the RTL of this run.
- ``record``: ``runs/signoff.csv`` has no row for the top yet.

Each stands in ``signoff/pending`` with its figure and cause.

Not checked
-----------

- Density rules were not run; the top has no metal fill.
- The kit's extra DRC rules were left out (``[decks] extra_rules = false``).
- The lanes and SRAMs are black boxes to DRC and LVS; the lane's own run
  passed DRC and LVS on the same lane GDS.
- Timing takes the lanes by their timing views, not flat. The lanes' part of
  the power, and so of the drop, is an estimate from their views, because
  the lane's own run gave no power figure.
- The kit's antenna deck in its stricter form, which sees the lanes' pins,
  was not part of this run.
