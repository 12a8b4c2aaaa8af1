grid-reset-1 to grid-reset-3: core resets during grid writes
============================================================

The interface note lets ``rst_n`` fall at any instant and keeps the grid
through a core reset: a cut write leaves nothing or exactly the host's data.
On release 1.3's RTL the back macro's enable, write enable, address, data
and mask came from ``hg_*`` and ``grid_front``, cleared at once by
``rst_core_n``, so a reset between the edge that presents a write and the
macro's write edge moved them between edges.

``tests/grid_reset_tb.sv`` places core resets in 1,024 plain grid writes,
768 writes refused for a pending commit and 192 writes during rendering,
watches every pin of both grid macros and the write port registers' inputs
(``grid_request``, ``grid_swap``) for a change between ``clk`` edges, and
reads back all 8,192 words of both buffers. All runs at seed 1, 7.2727 ns.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - pins between edges (all, MEN and WEN high)
     - ``grid_request``, ``grid_swap`` between edges
     - readback mismatches
     - result
   * - grid-reset-1
     - release 1.3 (before the mend)
     - 3,886, 262
     - 276, 20
     - 0
     - GRID RESET FAIL
   * - grid-reset-2
     - first form of the mend (commit ff02db1 with ECO 1's patch)
     - 190, 0
     - 133, 20
     - 141
     - GRID RESET FAIL
   * - grid-reset-3
     - release 1.5 (commit 1b8b300 and later)
     - 0, 0
     - 0, 0
     - 0
     - GRID RESET PASS

Lines from grid-reset-1 and grid-reset-2::

  pin check: 264334.019 ns u_grid1 changed 0.455 ns after a clk edge with MEN and WEN high:
    MEN 1->0 WEN 1->0 ADDR 47->00 DIN 5b696c5b696c->000000000000 BM 000000ffffff->ffffff000000
  GRID_Y[102] in u_grid1 reads 006f938b after a refused write of 6f938b

Diagnosis and fix. grid-reset-1 is the fault as filed: the write port's
registers clear between edges. The kit's functional SRAM model simply drops
a write whose MEN falls mid-cycle, so only the pin checks see it on the RTL.
The first form of the mend gave those registers a synchronous reset
(``rst_clocked_n``) but left ``commit_pending``, the field start register
and the render fetch on the asynchronous one; grid-reset-2 shows
``grid_request`` and ``grid_swap`` moving between edges, a refused write
written, and the front macro's read port moving. Release 1.5 puts all of
them on ``rst_clocked_n``, and grid-reset-3 passes, also at 6.734 ns and at
seeds 2 to 4. The damage modes ``zero-data`` and ``held-valid`` of the
make target fail the readback with 225 and 3 mismatches.

Not checked: gate delays and the netlists, a macro's behaviour under pins
that move, resets in test mode, and an AHB reset together with the core
reset (verification notes, "Core resets during grid writes").
