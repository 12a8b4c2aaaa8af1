Runs warp_top_eco1-1 to 5: the ECO 1 patch on release 1.2's routed top
========================================================================

ECO 1 changes three things in the top's gates. The two count clears drop
the write from their condition, and the bus half's local read of word 0
returns 0x5752_0002 in place of 0x5752_0001, so bit 0 loses its ID term and
bit 1 gains one. The start is release 1.2's routed top as ``make``
rebuilds it (final DEF equal to warp_top-41's). Release 1.2's synthesis was
read gate by gate around the registers that the change drives, since the
patched RTL's synthesis (54,167 cells against 54,573 by sign-off's count) is structured
differently and is only the reference for equivalence.

The ECO stage (``tools/flow_top_eco.mk``) runs three sessions of the router
on the routed top's DEF:

1. ``flow/warp_top/eco1_patch.tcl`` moves gate pins to new nets on spare
   cells and clears the wires of every net whose pins changed.
2. ``flow/warp_top/eco1_route.tcl`` holds every other routed net as a
   special net with its own shapes, routes only the patch nets on Metal2
   to Metal4 and writes them out. ``scripts/def_splice.py`` puts their
   wiring into the patched DEF, which becomes the final DEF.
3. ``flow/warp_top/eco1_database.tcl`` reads the final DEF into a database
   and gives it release 1.2's dont_touch marks, placement statuses, routing
   layers and core area, which the DEF does not carry.

The sessions take about 20 s together. The GDS is merged from the final DEF
as the base flow merges its own.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - what failed
     - fix
   * - first try (route only)
     - the inverter for bit 1 on ``spare_16_3_inv_a``
     - the router found no access to ``spare_16_3_inv_a/Y`` (DRT-0073), since held
       neighbours cover it
     - ``spare_16_3_inv_b`` instead
   * - warp_top_eco1-1 (frozen, slack, electrical, equiv, rtl, structure)
     - the low bits' AND4 of the drop clear rebuilt without the write; bit 1 from a
       multiplexer selected by word 0's NAND4
     - equiv and rtl: 9 of 11,773 registers differ, ``drop_count[5]`` and ``[8]`` to
       ``[15]``. Synthesis built the clear twice, and the high bits take the write
       request in the register space from a NOR2 that the commit shares. Electrical:
       ``spare_16_3_mux/S`` and ``_050636_/A_N`` at 1.036 ns against the 1.0 ns limit,
       the NAND4_1 driving 100 um more wire
     - the high bits' two gates move to the overrun clear's NOR2, which now gives the
       request in the register space; bit 1 from the ID read's own term, which drives
       the other ID bits, through the buffer of ``spare_17_3`` beside its driver, into
       the multiplexer with its other input left tied low
   * - warp_top_eco1-2 (frozen, equiv, rtl)
     - drop fix alone
     - none; stopped after equiv and frozen passed, to take the bit 1 change
     -
   * - warp_top_eco1-3 (frozen, equiv, rtl, electrical, slack)
     - final patch
     - none: frozen 11 of 11, equiv 6 of 6, rtl 7 of 7, electrical 19 of 19, slack 48 of
       48
     -
   * - warp_top_eco1-4 (logic, timing, layout, goals)
     - final patch
     - drc and lvs could not run: the GDS had been removed by a remake of the ECO's DEF
       alone; goals were judged without the run's other figures
     - the stage removes the database and the GDS with the DEF, and remakes them
       together
   * - warp_top_eco1-5 (drc, lvs)
     - final patch
     - none: drc and lvs pass on the ECO'd GDS
     -

The final patch uses six spare cells and moves six pins of release 1.2's
gates (release notes, "Release 1.3"). 23 nets change, of which 21 are
routed again and two are left with their driver alone, the outputs of the
two gates that the patch leaves dead. The patch nets take 1,561 um more
wire than the changed nets had, on Metal2 to Metal4 (``make eco1-paths``).

The slack of the 35 registers that the patch's gates drive, on each top's
own extraction (``make eco1-paths``), setup at slow and hold at fast in the
functional mode:

.. list-table::
   :header-rows: 1

   * - registers
     - worst setup, 1.2 then ECO 1 (ns)
     - worst hold, 1.2 then ECO 1 (ns)
   * - ``OVERRUN_COUNT``, ``OVERRUN``
     - +3.486, +3.043
     - +0.165, +0.165
   * - ``DROP_COUNT``
     - +3.789, +3.608
     - +0.178, +0.178
   * - ``hrdata[0]`` (hclk)
     - +8.067, +8.092
     - +0.236, +0.236
   * - ``hrdata[1]`` (hclk)
     - +7.814, +7.034
     - +0.229, +0.251

Not run in these runs: the bench, gate simulation, coverage and mutants of
the patched RTL (runs eco1-bench-1 to -3), and the whole sign-off run.
