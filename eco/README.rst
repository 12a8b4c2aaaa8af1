ECO 1
=====

Release 1.3 is a metal-only change of release 1.2's routed top. A read of
``OVERRUN_COUNT`` or ``DROP_COUNT`` that is answered OKAY clears the count,
a read of ``OVERRUN_COUNT`` also clears ``OVERRUN``, and ``ID`` reads
0x5752_0002. The interface note gives the function ("Counts", "Where
requests meet", "Resets").

``rtl/``, ``tb/`` and ``model/`` stay as release 1.2 has them, so that make
rebuilds release 1.2's routed top as the start of the ECO. The change is
``eco1.patch``, and ``make eco1-src`` applies it to a copy of those three
folders in ``build/eco1/src``. The ECO's design file,
``designs/warp_top_eco1.json``, names that copy's RTL, testbench and model.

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
repository root. We write it again with ``diff -ruN`` between a copy of
release 1.2's folders and the edited copy, with the file dates removed from
its header lines.

``tests/faults/eco1_write_only_clear.patch`` changes this patch so that the
counts are cleared by a write alone, as in release 1.2, and keeps the new
``ID``. The faults check of the ECO's sign-off configuration applies it and
remakes the copy, and the bench must then fail on a count.
