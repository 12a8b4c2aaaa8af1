warp_lane-13: the lane shaped for the top's strip, signed off
==============================================================

The lane of warp_lane-11 was shaped for a strip of 2,567,153 um2 of rows,
and the top's netlist now needs 2,704,894 um2 (run warp_top-18). The same
netlist was taken again from the floorplan to GDS with a core of 1,933
sites by 221 rows, 937.44 x 842.94 um, at 51.9 % of the area left by the
banks. Under a strip of 185 rows the engine is 3,878.88 x 1,549.80 um,
2.503:1, and the strip starts at 52.0 % (physical design notes, lane
floorplan). The pin script, the bank script and the layout check took the
new outline unchanged (``make -f tools/flow.mk NUM_CORES=8 lane-grt``, then
``lane-final``).

The synthesis script had changed for the top (an effort and goal that the
top can set). The lane was synthesized again with it, and its netlist came
out byte for byte the same as before.

Global route
------------

::

    [INFO GRT-9038] Overflow of the first routes: 7536 tracks on 3322 gcell edges, 318 edges short of tracks.
    [INFO GRT-9010] 84 gcell edges exceed the adjusted capacity by 92 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (417.6, 374.4) (446.4, 403.2) um: 107% of what detailed routing can fill

All of it is vertical, in the two channels at y = 300 to 500 um, where the
window's select logic stands beside the capture registers, and none of it
is short of real tracks. The band, 12 rows tall now, has none. The detailed
router ended with 0 violations, so we routed on.

Slack
-----

Sign-off reads setup +0.229 ns, against +0.716 ns on the layout of
warp_lane-11 and +0.361 ns on that of warp_lane-08. The worst path is of the
same kind in all three::

    pass  setup/func/slow_1p08V_125C: 0.22944 ns (at least 0), capture_shift[2]$_DFF_PN0_/Q to u_window.g_row[2].taps[43]$_DFF_PN0_/D

It leaves the capture register in channel A (x = 136 um), runs through
eleven buffers to channel B (x = 450 um) and back into channel A, and its
last gate, an ``sg13g2_nand3_1``, drives 138 fF and 530 um of wire to the
tap register in the logic block, with a slew of 1.87 ns. The flow's final
report has the lane at +0.52 ns, since sign-off takes 1.12 times the
capacitance at slow.

One run repaired every net to half the library's slew limit of 2.5 ns
(``SLEW_MARGIN = 50``), aimed at that last gate. Placement moved with the
198 new buffers, and sign-off then read setup +0.132 ns and hold
+0.026 ns, so the setting was taken out again. The flow without it gave the
same DEF as before, byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - setup at global route, flow (ns)
     - overflow at global route
     - setup at sign-off (ns)
     - hold at sign-off (ns)
   * - as configured
     - +0.62
     - 92 tracks on 84 edges
     - +0.229
     - +0.044
   * - slew margin of 50 %
     - +0.44
     - 150 tracks on 130 edges
     - +0.132
     - +0.026

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 13,158 cells, 208,669 um2, 51.9 % of the core less the banks, 56.0 % of the rows
   * - placement, ideal clocks
     - setup +0.868 ns, hold -0.380 ns (slow) before hold repair
   * - clock tree
     - 318 buffers, latency 1.06 to 1.32 ns, skew 0.26 ns, slew at a register 84 ps (slow)
   * - clock tree, after repair
     - setup +0.78 ns, hold +0.10 ns on placement estimates; 206 hold buffers
   * - global route
     - setup +0.62 ns; 20 diodes
   * - detailed route
     - 0 violations, 0 antenna violations, 972,241 um of wire
   * - final report, flow's extraction
     - setup +0.52 ns; drop 11.2 mV on VDD and 10.5 mV on VSS
   * - cells when routed
     - 15,321 and 232,475 um2 without fill, banks and diodes; 34 diodes; 16,277 fill cells
   * - hand-off views
     - minimum period 7.137 ns at slow, 4.247 ns at typical, 2.825 ns at fast; sign-off's at slow 7.043 ns

Sign-off
--------

The first whole run (``signoff run signoff/warp_lane.toml --out
build/signoff_lane``, 15 minutes) passed 28 checks and failed only
``record``, on the core area (775,099 against 680,444 um2) and the wire
(972,241 against 943,865 um). The run with ``--record`` followed on the same
layout (15 minutes) and wrote the lane's figures to ``runs/signoff.csv``::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS warp_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Excerpts of its reports are in ``warp_lane-signoff-excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - warp_lane-10
     - warp_lane-13
   * - die
     - 998.88 x 793.80 um
     - 937.44 x 842.94 um
   * - setup, slow (ns)
     - +0.361
     - +0.229
   * - hold, fast (ns)
     - +0.048
     - +0.044
   * - port skew (ns)
     - 0.073
     - 0.062
   * - wire (um)
     - 943,865
     - 972,241
   * - power on the workload (mW)
     - 15.12
     - 15.33
   * - static drop, VDD / VSS
     - 0.060 % / 0.062 %
     - 0.061 % / 0.053 %

Not checked
-----------

- The engine's 2.503:1 rests on the strip of run warp_top-18. The top has
  not been laid out around this lane.
- Density rules were not run, and the banks are the kit's black boxes to
  DRC and LVS.
- The RTL equivalence rests on 20,000 random cycles for 169 of 5,319
  compare points, in the horizontal filter's partial sums.
- Setup keeps 0.229 ns inside the lane. Flat timing across both levels has
  not been run on this lane.
