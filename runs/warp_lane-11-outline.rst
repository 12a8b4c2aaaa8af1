warp_lane-11: a narrower, taller lane for the 2.5:1 outline
===========================================================

The lane of warp_lane-08 (998.88 x 793.80 um) made the engine 2.89:1. The
same netlist was taken from the floorplan to GDS at 926.88 x 854.28 um, a
core of 1,911 sites by 224 rows, which with the top's strip at 52 % gives
3,836.64 x 1,534.68 um, 2.500:1 (physical design notes, lane floorplan).
The banks keep their places on the core's south edge, and 15 rows of the
new height run the full width above them
(``make -f tools/flow.mk NUM_CORES=8 lane-grt``, then ``lane-final``).

First placement
---------------

With every pin over the logic block as before, placement met timing
(+0.677 ns at slow with ideal clocks), but global routing ended with 284
tracks over the adjusted capacity on 189 gcell edges::

    [INFO GRT-9038] Overflow: 284 tracks on 189 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (403.2, 792.0) (432.0, 820.8) um: 101% of what detailed routing can fill

114 of those tracks were horizontal in the band above the banks, on nets
such as ``fill_data[*]``, ``cmd_bank_addr[*]`` and ``res_data[*]``. The
placer had used the band for the registers that drive the banks in both
channels: the fill registers stood at x = 200 to 280 um and the command
registers at x = 170 um, while their pins stood at x = 790 to 917 um. About
110 port nets therefore ran up to 600 um west along the north edge.

Fix
---

The bank command (``cmd_bank_en``, ``cmd_bank_row``, ``cmd_bank_addr``) and
the fill slice moved over the band above the two middle banks, between the
channels (x = 190 to 425 um). The pin script works out the band from the
core and the bank's size, and stops when there is no band. The layout check
no longer fails a pin over a bank, but one with no row straight below it.

.. list-table::
   :header-rows: 1

   * - pins
     - overflow, first routes
     - overflow at the end
     - horizontal in the band
     - wire (um)
     - setup, slow (ns)
   * - all over the logic block
     - 11,830 tracks
     - 284 tracks on 189 edges
     - 114
     - 1,340,445
     - +1.04
   * - command and fill over the band
     - 6,764 tracks
     - 137 tracks on 111 edges
     - 0
     - 1,272,078
     - +0.75

What is left is vertical, on Metal2 and Metal4 in channel A at y = 450 to
650 um (92 tracks), where the window's select logic stands beside the
capture registers. No edge is short of real tracks, and the detailed router
closed it in five rounds, so we routed on.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 13,158 cells, 208,669 um2, 51.7 % of the core less the banks
   * - clock tree
     - 262 buffers, latency 0.95 to 1.21 ns, skew 0.25 ns, slew at a register 96 ps (slow)
   * - clock tree, after repair
     - setup +0.82 ns, hold +0.10 ns on placement estimates; 193 hold buffers
   * - global route
     - 137 tracks over the adjusted capacity on 111 gcell edges, none short of tracks; setup +0.75 ns
   * - detailed route
     - 0 violations after 5 rounds, 0 antenna violations, 978,023 um of wire; 26 diodes
   * - final report, flow's extraction
     - setup +0.83 ns; drop 9.5 mV on VDD and 11.6 mV on VSS, fed at every TopMetal1 strap
   * - sign-off slack and electrical (``--only slack,electrical``)
     - PASS, setup +0.716 ns, hold +0.068 ns, both modes and corners
   * - cells when routed
     - 15,276 and 232,837 um2 without fill, banks and diodes; 16,382 fill cells

Setup at sign-off is 0.36 ns better than in warp_lane-08. The worst path is
still from a capture register's shift stage into the window's taps::

    pass  setup/func/slow_1p08V_125C: 0.71583 ns (at least 0), capture_shift[3]$_DFF_PN0_/Q to u_window.g_row[3].taps[8]$_DFF_PN0_/D
    pass  hold/func/fast_1p32V_m40C: 0.067931 ns (at least 0), fill_data_q[44]$_DFF_PN0_/Q to u_bank1.u_mem/A_DIN[44]

The layout check passes on the floorplan (51.7 %) and the placed database.
On a copy of the warp_lane-08 placement, whose banks reach the north edge,
with ``fill_data[0]`` moved over bank 1, it fails one item (a pin with no
row below it); the same move on this layout passes, since the band lies
under the pin.

A whole sign-off run of this layout
(``signoff run signoff/warp_lane.toml --out build/signoff_lane``, 17
minutes) passed 28 checks and failed only ``record``, since the lane's area,
wire, power and slack had moved from the recorded figures::

    fail core_area_um2: 7.7668e+05, recorded as 6.8044e+05 (within 1.36e+04)
    fail setup_slack_ns: 0.71583, recorded as 0.36052 (within 0.145)
    SIGNOFF FAIL warp_lane (not signed off): 28 passed; failed: record

Why the lane was shaped again
-----------------------------

The strip's 2,567,153 um2 of rows was the figure of run warp_top-05. Laid
out around this lane, the top's larger netlist needed 2,704,894 um2 (run
warp_top-18): at 52 % the strip takes 187 rows and the engine is 2.45:1, and
the top had to start at 53.7 % to come within 1 % of the outline. The run
with ``--record`` was stopped after a few seconds, before it wrote anything,
and the lane was shaped again for the new strip (run warp_lane-13).

- The vertical filter's registers stand mostly in the band, up to 400 um
  west of the ``res_data`` pins. The output budget holds (sign-off's worst
  output path is a scan port), but the top sees ``res_data`` leave its lane
  from the band.
