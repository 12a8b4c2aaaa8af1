ECO 1
=====

ECO 1 made release 1.3 as a metal-only change of release 1.2's routed top.
A read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` that is answered OKAY clears
the count, a read of ``OVERRUN_COUNT`` also clears ``OVERRUN``, and ``ID``
reads 0x5752_0002. The interface note gives the function ("Counts", "Where
requests meet", "Resets").

From release 1.5 the top is laid out again, so the patch is the source of
that function and no longer a change to a routed database. ``rtl/``,
``tb/`` and ``model/`` hold the design without it, since the bench's
locked files are patched too, and ``make eco1-src`` applies ``eco1.patch``
to a copy of those three folders in ``build/eco1/src``. That copy is the
RTL, bench and model of every delivered level: the top's synthesis and
flow, ``design.json``, both grade design files and the own checks of the
tops read it.

The ECO's own scripts stay in the tree and are no longer part of ``make``,
``make signoff`` or CI: the patch stage and its router run
(``tools/flow_top_eco.mk``, ``flow/warp_top/eco1_*.tcl``,
``scripts/def_splice.py``), its own
checks (``mk/eco_own.mk``), its design file
(``designs/warp_top_eco1.json``) and its sign-off configuration
(``signoff/warp_top_eco1.toml``). They cut nets of release 1.2's routed
top by name and run at commit d154bdf (release 1.4), where ``make
signoff`` rebuilds release 1.3 with them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - change
   * - ``rtl/core_regs.v``
     - ``overrun_clear`` and ``drop_clear`` come from ``creq_valid`` instead of the write request
   * - ``rtl/ahb_slave.v``
     - ``IDENTITY`` is 0x5752_0002
   * - ``tb/warp_tb.sv``
     - the new ``ID``, and the count checks of the ``overrun`` and ``resets`` runs (verification
       notes, "Counts cleared by a read")

The reference model holds no register, so it is copied unchanged.

The copy is remade when the patch or any file of the three folders changes
content. A hunk that needs fuzz or does not apply stops the target, and no
copy is left. The patch is a unified diff for ``patch -p1`` from the
repository root, locked as release 1.3 wrote it; it applies to the mended
``core_regs.v`` of release 1.5 with an offset of one line.

``tests/faults/eco1_write_only_clear.patch`` changes this patch so that the
counts are cleared by a write alone, as in release 1.2, and keeps the new
``ID``. The faults check of ``warp_top``'s sign-off configuration applies it
and remakes the copy, and the bench must then fail on a count.
