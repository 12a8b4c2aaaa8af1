warp_top-08: the tag unit pipelined
===================================

The top through detailed placement with the routed lane's views, as in
warp_top-07, after the tag unit's RTL was restructured
(``make -f tools/flow_top.mk top-place top-timing`` on 4 threads).
Synthesis counted 55,587 cells, 11,773 of them flops (52,647 and 10,819 in
warp_top-07). The same netlist was placed twice: once with the flow of
warp_top-07, and once with the rows split around every macro (warp_top-10)
and the repair's 0.2 ns setup margin (warp_top-12).

Cause
-----

In warp_top-05 and warp_top-07 every path within 0.7 ns of the clock was in
the tag unit, and its margin moved by about 0.5 ns from one placement to the
next. Its registers spread over 1.8 mm of the strip, and two loops crossed
that distance in one cycle:

- the lookup key went to the 64 comparators, and the 64 matches were encoded
  into a slot in the same cycle (``lookup_y`` to ``resolve_slot``, 16 cells,
  2.0 mm);
- the resolve stage's outcome (hit, miss, victim free) stalled the lookup
  register, the window and ``pos_ready`` in the same cycle (``resolve_y`` to
  ``lookup_y``, 27 cells, 2.7 mm, and on to the spline evaluator's skid FIFO).

Fix
---

Every stage of the unit now starts from registers that sit near the logic
they drive, and no stall crosses the unit within a cycle:

- ``pos_ready`` comes from a register. Positions wait in a two-entry buffer
  and a staged register that holds word A of each row. The reads that a
  position needs are worked out against the held position as it is taken,
  and the end of a position is worked out from the reads left, without the
  packing.
- A request register feeds the lookup stage, where each quarter of the array
  compares against its own copy of the key and registers its hit and a
  four-bit index. The match stage joins the quarters into a slot.
- The lookup and match stages never stall. The request register lets a read
  go only while fewer than four reads lie between it and the resolve stage,
  and a four-entry queue, whose head is the resolve stage, holds them.
- The array registers each allocation and writes its tag, valid and pending
  flags one edge later, so the resolve logic no longer drives the 64
  entries. The victim search therefore drops the last four allocations
  instead of three.
- Every read in flight takes in each allocation as it is made: a lookup of
  the allocated tile hits its slot, and a hit on the slot it took is lost.
  The head of the queue does this from matches registered one cycle earlier
  against both reads of the head, which keeps the tag comparison out of the
  resolve logic.

The result at the ports is that of the specification's rules, since every
lookup still sees all earlier allocations (section Window and commands).
Victims are checked again at the resolve stage, no slot is allocated during
the flush, and a field start clears every stage. A position reaches its
command four cycles later than before, a latency that no rule bounds.

Results
-------

Slow corner, ideal clocks, 5 % derates, 0.22 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold, slow (ns)
     - worst tag unit path (ns)
     - cells
     - cell area (um2)
   * - warp_top-07
     - global placement
     - -0.545
     - -1.437
     - -0.608
     - -0.545
     - 59,494
     - 1,210,771
   * - warp_top-07
     - detailed placement
     - -0.464
     - -0.535
     - -0.651
     - -0.464
     - 59,880
     - 1,213,463
   * - warp_top-08, flow of warp_top-07
     - global placement
     - 0.159
     - 0
     - -0.654
     - 1.411
     - 62,811
     - 1,299,120
   * - warp_top-08, flow of warp_top-07
     - detailed placement
     - 0.253
     - 0
     - -0.654
     - 1.501
     - 63,150
     - 1,301,570
   * - warp_top-08, split rows, 0.2 ns margin
     - global placement
     - 0.546
     - 0
     - -0.694
     - 1.401
     - 62,857
     - 1,299,120
   * - warp_top-08, split rows, 0.2 ns margin
     - detailed placement
     - 0.714
     - 0
     - -0.678
     - 1.451
     - 63,247
     - 1,301,910

The tag unit is no longer near the clock: its worst path has 1.4 to 1.5 ns
to spare in both placements. The worst paths are now in the spline
evaluator's multiply-accumulate unit, whose margin moves with the placement.
With the flow of warp_top-07 it has 0.253 ns after detailed placement, short
of the 0.3 ns aimed at. After detailed placement with that flow::

    slack depth wire_um  startpoint -> endpoint
    0.253    28     645  u_spline_eval.op_form[2] -> u_spline_eval.u_mac.operand_a[43]
    0.787    19    4011  rt_field_start_q -> u_output_fifo.read_pointer[2]
    1.501    20     885  u_tag_unit.allocated_slot[0] -> u_tag_unit.u_victim.candidate[0]
    1.512    22     493  u_tag_unit.u_window.held_word_a[51] -> u_tag_unit.u_window.left[7]
    1.571    19     653  u_tag_unit.copy_slot[10] -> u_tag_unit.u_refcount.g_slot[20].count[3]
    1.644    29    2771  u_tag_unit.u_queue.g_entry[0].entry_item[75] -> u_tag_unit.u_queue.g_entry[0].entry_item[76]

- The tag unit's worst paths are the victim search's last stage, the
  window's comparison with the next position and the reference counters.
  The resolve decision into the queue's shift, 29 cells over 2.8 mm, has
  1.64 ns to spare and the quarter comparisons 1.96 ns.
- Every path from the register behind ``pos_ready`` has at least 3.4 ns to
  spare, those into the spline evaluator's skid FIFO and the sequencer
  included.
- With the split rows and the 0.2 ns margin the multiply-accumulate unit
  has 0.714 ns, and the tag unit's worst path, the resolve decision from the
  field start register, 1.451 ns.
- An earlier placement with the flow of warp_top-07, before the last change
  to the window's packing loop, ended at 0.943 and 1.008 ns, with the tag
  unit's worst path at 0.952 and 1.236 ns. The multiply-accumulate unit
  there had 1.008 ns, so its margin moved by 0.75 ns between two netlists
  that differ only in the tag unit.

Cost
----

The tag unit grew from 23,687 to 26,473 cells and from 4,231 to 5,185
flops (418,142 to 485,219 um2) in a synthesis of the unit alone at the slow
corner, and its worst slack there went from 0.098 to 0.334 ns. The queue
and the request, lookup and match registers, which replace the lookup and
resolve registers, add 541 flops, and the key copies add 248. Detailed
placement now fills 63.6 % of the strip's rows, against 60.2 % in
warp_top-05.

Throughput
----------

The tag unit's own bench, which is kept outside the repository, passes
its 63 runs with the new RTL, and each of its 28 seeded faults fails at
least one run. With the field store answering in 5 to 60 cycles it gives
these rates in positions a cycle:

.. list-table::
   :header-rows: 1

   * - stream
     - before
     - after
   * - unity scale, four lines of 1,900 positions
     - 0.991
     - 0.993
   * - a jump at every position, every lookup a hit (four commands a position)
     - 0.248
     - 0.250
   * - the sustained workload's first four lines
     - 0.944
     - 0.945

The unit still writes one command a cycle while lookups hit. On the top's
bench in Verilator all twelve runs pass, and the workload run gives 0.8016
pixels a cycle, against 0.8018 with the earlier RTL.

Hold is left to the repair after the clock tree, as in warp_top-05.

Not checked here: the clock tree, routing, hold repair, the equivalence of
the placed netlist and the sign-off checks.
