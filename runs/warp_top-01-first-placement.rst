warp_top-01: first placement of the top
=======================================

The first run of the whole top through detailed placement
(``make -f tools/flow_top.mk top-place top-timing SCAN_CHAIN_MAX=2700``), on
the RTL with the first tag unit, the lanes as hard blocks with views written
from their own placed layout, and the functional constraints. Synthesis counted 54,366
cells, 10,554 of them flops, and 977,439 um2 of standard cells: about three
times the cells and 2.3 times the area that the architecture had planned
(17,000 cells, 0.43 mm2). The strip was sized from this netlist (166 rows,
51.3 % of its free rows, see the physical design notes).

Setup at the slow corner, ideal clocks, 5 % derates, 0.22 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - global placement
     - -2.476
     - -77.398
     - -0.682
   * - detailed placement
     - -2.479
     - -62.065
     - -0.650

The worst paths after detailed placement::

    slack depth wire_um  startpoint -> endpoint
   -2.479     0     17   hresetn -> u_bridge_core.u_bus_ready_sync.meta/D
   -0.762    23   3172   u_tag_unit.allocated_tile[1]/Q -> u_tag_unit.req_slot[2]/D
   -0.643    36   3932   u_tag_unit.allocated_tile[1]/Q -> u_sequencer.running/D

Diagnosis
---------

- The core half of the bridge sampled the ``hresetn`` port in its
  synchronizer. The port carries the AHB input delay of 9.0 ns on ``hclk``,
  and a crossing is bounded at 7.0 ns from its source, so no layout can meet
  it. Synthesis reported the same path, 2.40 ns short. This is an RTL
  matter: the synchronizer must take the bus reset from a register in the
  ``hclk`` domain.
- ``allocated_tile[1]`` to ``req_slot[2]`` stays inside the tag unit: 23
  cells, with a 64-way choice over the tag array whose registers spread over
  1.8 mm under the delay FIFO's SRAMs. Weak drivers (``a221oi_1``,
  ``nand4_1``, ``nand2_1``) drive 0.04 to 0.12 pF there, with slews up to
  1.1 ns, before repair after the clock tree.
- ``allocated_tile[1]`` to ``u_sequencer.running`` is a ready chain across
  three units: the tag unit's allocation decides ``pos_ready``, which passes
  the spline evaluator's skid FIFO into its line handshake and on to the
  sequencer. It is 36 cells and 3.9 mm long, and its last 1.1 mm runs from
  x = 2479 um to the sequencer's registers at x = 3580 um, which the placer
  had pulled east towards the core registers.
- 10,437 ``clk`` flops need 2,610 flops in each of the four ``clk`` chains
  that the interface provides, against the limit of 1,500. The run passed the
  stitch only with the limit raised to 2,700 on the command line.

Fix
---

- RTL: the bridge now takes the bus reset into ``clk`` from a register. The
  path is gone from the later runs.
- RTL: the tag unit changed before warp_top-05, where these two paths meet
  timing. The paths that remain are listed there.
- Interface: 10,437 flops need at least seven ``clk`` chains. The interface
  now gives the top nine ``clk`` chains (bits 0 to 8) and the ``hclk`` chain
  on bit 9, and the stitch script takes the top's chains from the scan ports
  that the RTL leaves free, so it follows such a change by itself.

Not checked here: hold (no clock tree yet), routing, the shift mode's timing.
