warp_lane-03: read data and its capture registers
=================================================

The first placements left the banks' read data over its capacitance limit.

Before
------

With the placer free, the capture registers went north to the window logic
that they feed, and repair put a buffer on each read data net, placed far
from both ends. The read data net of ``u_bank0.u_mem/A_DOUT[0]`` ran from the
bank's pin to ``rebuffer1444`` at (247.68, 589.68) um.

Repair left all 192 read data pins in use over their capacitance limit, which
the timing report gave as 0.00 pF::

    Pin                                    Limit     Cap   Slack
    u_bank2.u_mem/A_DOUT[5]                 0.00    0.08   -0.08 (VIOLATED)
    u_bank1.u_mem/A_DOUT[30]                0.00    0.08   -0.08 (VIOLATED)

The flow platform's copy of the bank's Liberty states the limit as
``"6.4e-14"`` in a library whose unit is the picofarad. The PDK's own view
says 0.064 pF.

Fixes
-----

1. The banks' views are taken from the PDK, with the 64 fF limit.
2. The read data nets are kept from repair, and each capture register is
   fixed straight beside its pin, in the two channel rows nearest its bank,
   before placement (``flow/warp_lane/banks.tcl``). Only the four capture
   clock gates are left to the placer, fenced into their channels.

A fence for the capture registers alone was tried between the two steps. The
registers stayed in the channel but moved along it towards the corridor, and
12 pins at the west end still broke the limit.

.. list-table::
   :header-rows: 1

   * - placement
     - read data pins over the limit
     - setup, slow (ns)
     - hold, worst corner (ns)
   * - free, platform Liberty
     - 192 (limit read as 0)
     - +0.014
     - -0.394
   * - capture registers fenced, PDK Liberty
     - 12
     - +0.217
     - -0.394
   * - capture registers fixed at their pins
     - 0
     - -3.489 (recovery, see warp_lane-04)
     - -0.293

Slack is after detailed placement, with ideal clocks.
