warp_lane-14: the window placed together, transitions held to 1.0 ns
=====================================================================

The lane of run warp_lane-13 passed sign-off with setup +0.229 ns at slow.
Its worst path had the shape of the worst paths of runs warp_lane-08 and
warp_lane-11::

    pass  setup/func/slow_1p08V_125C: 0.22944 ns (at least 0), capture_shift[2]$_DFF_PN0_/Q to u_window.g_row[2].taps[43]$_DFF_PN0_/D

     3   16.4728    0.0963    0.3773    1.7122 v capture_shift[2]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
     5   21.5737    0.0785    0.2183    1.9305 v _12300_/X (sg13g2_and3_2)
     7   34.1058    0.1834    0.2508    2.1813 v rebuffer1269/X (sg13g2_buf_1)
     ...
     1    3.5764    0.1526    0.1497    4.7293 ^ _22147_/Y (sg13g2_a22oi_1)
     ...
     1  138.2523    1.8686    1.5201    7.2935 v _22331_/Y (sg13g2_nand3_1)

Diagnosis
---------

The cells of the path, read from the routed DEF, tell where it went:

.. list-table::
   :header-rows: 1

   * - cells
     - place (um)
     - where
   * - ``capture_shift[2]``, the select decode ``_12300_``
     - (136, 544), (153, 537)
     - channel A
   * - eleven buffers
     - x = 156 to 177, then 438 to 464
     - channel A, then channel B
   * - ``_22147_``, ``_22148_``: bank 2's word into row 2
     - (451, 83), (449, 83)
     - channel B, beside bank 2's capture registers
   * - ``_22149_`` to ``_22331_``: the row's shift and tap select
     - (167 to 170, 83 to 121)
     - channel A
   * - ``u_window.g_row[2].taps[43]``
     - 530 um of wire east
     - logic block

The row's select logic needs the word of every bank, from the capture
registers that stand beside the banks' pins in both channels, and hands its
taps to the filter in the logic block. The placer had spread the window
over all three places: of the 384 A and B word registers, 65 stood in
channel A, 97 in channel B and 222 in the logic block, and the capture
stage's 12 shift and row registers all stood in channel A, next to the
command registers that feed them. So the select of bank 2 left channel A,
reached bank 2's gates in channel B, and the result came back to the part
of row 2 that stood in channel A before it went east. The cause is the
grouping of the window, not the repair: the slew-margin trial of run
warp_lane-13 only moved the problem.

Fix
---

- The floorplan gives the window a region along the west side of the logic
  block (``flow/warp_lane/window_region.tcl``): the rows' registers, the
  capture stage's shift, row, offset and pixel registers, and every gate that
  feeds them back to the nearest register, 661 registers and 1,646 gates of
  61,528 um2, in x = 615.36 to 738.24 um at 60 %. Only the 192 bank word
  bits now cross the banks on Metal5.
- Both modes' constraints hold every net to a transition of 1.0 ns
  (physical design notes, "Transition limit"), and the sign-off
  configuration sets ``max_slew_ns = 1.0``.
- The constraints state the lane's port budgets: ``sg13g2_buf_4`` drivers,
  a transition of at most 0.5 ns at every input but the clock, 20 fF on every
  output. The top's views take them as pin limits.

The layout was built in a folder of its own from synthesis to GDS
(``make -f tools/flow.mk LANE_BUILD=build/lane_next NUM_CORES=8
lane-final``, 3 minutes), and sign-off's slack, electrical, constraint and
clock checks ran on it (``--only slack,electrical,sdc,clocks``, 1.5 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - warp_lane-13
     - warp_lane-14
   * - setup at slow, sign-off
     - +0.229 ns, ``capture_shift[2]`` to ``g_row[2].taps[43]``
     - +0.398 ns, ``u_hfilter.g_row[1].row_result[4]`` to ``u_vfilter.partial_low[23]``
   * - worst path into a tap register
     - +0.229 ns
     - +0.858 ns, ``capture_offset[1]`` to ``g_row[1].taps[39]``
   * - hold at fast, sign-off
     - +0.044 ns
     - +0.010 ns, ``command_addr[2]`` into ``u_bank0``'s ``A_ADDR[2]``
   * - worst data transition at slow (``flow/common/worst_slew.tcl`` on sign-off's parasitics)
     - 1.870 ns, the tap path
     - 0.920 ns
   * - setup at global route, flow
     - +0.62 ns
     - +0.80 ns
   * - global route overflow
     - 92 tracks on 84 edges
     - 99 tracks on 98 edges, none short of tracks
   * - setup in the flow's final report
     - +0.52 ns
     - +0.61 ns
   * - detailed route
     - 0 violations
     - 0 violations, 0 antenna violations

The worst path is now the vertical filter's sum, a path of logic depth with
no long wire. Hold at fast is the thinnest figure of the lane: the bank
address pins need 0.34 ns at fast, and repair aims 0.1 ns past each check on
placed wires. It is positive at every corner, and it lies inside the lane, so
flat timing across both levels does not change it.

Sign-off
--------

From a clean checkout of commit 4289a08 the layout was rebuilt byte for
byte (the final DEF equals the working build's), and the whole run with
``--record`` passed in 13 minutes::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS warp_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its rtl check proves the netlist but for 180 of 5,319 compare points, which
rest on random cycles; the project's own ``equiv-lane-full`` proves all of
them on the same databases (verification notes, "Equivalence of the lane").
Excerpts are in ``warp_lane-signoff-excerpts.txt``.

``make signoff`` from a clean checkout of commit bf91aec, which holds the
testbench of the mutant work, then rebuilt both levels byte for byte and
passed in 61 minutes: ``SIGNOFF PASS warp_lane`` (29 checks, the record
among them), ``SIGNOFF PASS warp_top`` (31 checks; mutants 27 of 30 and 19
of 20), and every own check, the floorplan check with its parity mended.
