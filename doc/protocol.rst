Cache protocol models
=====================

The texel cache protocol is checked with two Murphi models before the tag
unit is written. The message model covers requests, fills, flush, field
start and references between the tag unit, the field store, the fill queue
and the delay FIFO. The pipeline model runs the tag and issue pipeline
edge by edge against the fill path. Both are explicit-state models at the
smallest size at which requests collide, and both are checked with Rumur.
They live in ``model/murphi/`` and are run by ``make model`` outside CI.

Message model
-------------

``model/murphi/messages.m`` has 3 slots, 3 tiles, 2 beats a tile, one
window row, commands of one or two reads and a delay FIFO of 2 commands.
The model contains:

- the tag array with tag, valid, pending and reference count per slot;
- a hit on the row's current tile with no lookup, a hit on another slot
  (pending or not), and a miss that allocates any slot with no reference and
  no pending flag and sends a request with the slot;
- the fill queue's list of outstanding requests, with a beat taken only when
  its slot is the oldest outstanding request and ``fs_req_flush`` is low;
- a field store that answers in request order, each beat carrying the slot,
  and drops what it holds while ``fs_req_flush`` is high;
- a core reset at any step, which clears the engine and raises
  ``fs_req_flush``;
- a field start at any step, which invalidates every tag, makes the row
  forget its slot and keeps pending flags and the references of written
  commands.

A beat the engine does not expect is an error. Such a beat is a live beat
that is dropped, a beat sent before a reset that is taken, a beat out of
order, or a last beat for a slot that is not pending.

Tiles have 2 beats instead of 16. That keeps a first and a last beat and a
burst that a reset can cut, at an eighth of the states. The victim is any
eligible slot, which contains least recently used as one choice. A tile's
data is stamped with the field number modulo 2, so a command that read data
of the same tile from two field starts earlier would not be caught.

Pipeline model
--------------

``model/murphi/pipeline.m`` makes one rule per ``clk`` edge. It has 3 slots,
3 tiles, 2 banks, 2 window rows, one delay FIFO entry behind the head
register, 2 beats a tile and these registers, placed as in the Pipeline
timing section of the specification:

.. list-table::
   :header-rows: 1

   * - register
     - edge
   * - tag unit input, held while the tag unit stalls
     - lookup edge
   * - delay FIFO entry and head register
     - before p
   * - issue register
     - p
   * - lane command register
     - p + 1, bank read at p + 2
   * - west port register, station, lane fill register
     - E, E + 1, E + 2, write at E + 3

The issue rule is the one in the Issue and hazards section of the
specification and nothing more: the head leaves when none of its slots is
pending and the beat in the west port register writes none of its banks.
Pending clears at the edge that writes the last beat. Lookups, victim choice
and the issue decision see the tables as they were before the edge.

The model leaves out reset, flush, field start, dropped beats, output FIFO
credits and the delay FIFO's capture and prefetch registers. Every tile lies
in an even source row, so word w is in bank w. Row b reads only bank b, so a
jump of one row that reads two words in one command is not modelled. The
tag unit does at most one lookup an edge.

The tag unit was pipelined after these models were run: its lookups now go
through a request register and a queue of up to four reads, and every read
in flight takes in the allocations made ahead of it, so that the results
equal those of lookups done one at a time. The models do not contain that
queue or its forwarding. It is covered by the tag unit's own testbench
(28 planted faults caught) and the top-level testbench, not by a model
check.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - references match holders (every window row and every read of a command not yet at its bank read)
     - invariant
     - invariant
   * - a referenced slot keeps the tile its tag named at lookup
     - invariant
     - invariant
   * - a command reads only the tile named at lookup, after all its beats are written
     - at issue
     - at the bank read
   * - a command never reads a pending slot
     - issue guard
     - at the bank read
   * - a fill write and a bank read never meet on one bank at one edge
     -
     - at every edge
   * - a pending slot has a request outstanding
     - invariant
     -
   * - beats are taken in request order, and only those of live requests
     - at every beat
     - by construction
   * - one valid tag per tile
     - invariant
     - invariant
   * - everything drains (no deadlock)
     - liveness
     - liveness

Deadlock freedom is checked as a liveness property. A ``go quiet`` rule
stops new work, with no further resets or field starts. From every reachable
state, a quiet state must be reachable in which the tag unit, the delay FIFO,
the fill path and the flush are empty. A tag unit that stalls for a victim
holds its command and that command's references, so the check covers the
stall as well. The verifiers are also built to report a state with no
enabled rule.

Results
-------

Both models pass. The figures come from ``make -f mk/model.mk model`` on 2
threads, Rumur 2025.02.02 and gcc -O2 -mcx16. The whole target took 2 min
27 s:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages
     - 618,636
     - 2,106,324
     - 43 s
   * - pipeline
     - 332,790
     - 2,624,223
     - 89 s

``make model-fault`` breaks one rule of a copy in ``build/model/fault/`` with
a line substitution. It passes only if the checker reports the expected
error. The state counts below come from one run of it and vary a little
from run to run with the two threads:

.. list-table::
   :header-rows: 1

   * - fault
     - broken rule
     - error reported
     - states to the error
   * - ``victim_referenced``
     - a miss may take a slot that holds references
     - invariant "referenced slot keeps its tile"
     - 460
   * - ``flush_early``
     - ``fs_req_flush`` may fall while the field store still holds a request
     - beat from before the reset accepted
     - 571
   * - ``issue_ignores_port``
     - the issue rule leaves out the comparison with the west port register
     - fill write and bank read meet on one bank
     - 48,059

Decisions for the specification
-------------------------------

The models needed rules that the specification does not yet state. Each
is written so that it can be taken into the specification as it stands.

- A command takes one reference for each bank it reads, whether the slot came
  from a lookup or from the row's current slot, and its bank read releases
  one for each enabled bank. Two reads of one slot in one command therefore
  take two references and release two at the same edge.
- A window row takes one reference when a lookup moves it to a slot. It
  releases that reference when it moves to another slot, and at the field
  start edge F.
- At a field start the tag unit abandons the command it is building and
  releases the references that command has taken.
- The reference count adds the references taken and subtracts those released
  at the same edge. Victim choice and hits use the tag array as it was before
  the edge, so a reference released or a pending flag cleared at edge n makes
  a slot a victim from edge n + 1.
- The tag unit does at most one lookup an edge. If the RTL does more, the
  victims chosen at one edge must be different slots, and a later lookup of
  the edge must see the tag that an earlier one wrote.
- A command is written into the delay FIFO only when all its reads are
  resolved. While the tag unit stalls for a victim, it keeps the references
  already taken for that command. The model shows that the stall still ends.
- The tag unit allocates no slot while ``fs_req_flush`` is high. A miss
  stalls until the flush ends, because the request could not be sent.
- The reference count needs 10 bits. At most 263 commands lie between the
  tag unit and the bank read (256 in the delay FIFO, the capture register, two
  prefetch entries, the head, issue and lane command registers, and the
  command being built). Each reads a slot at most twice, because a tile
  belongs to one window row. With the row's own reference that makes 527.
- A beat whose slot equals the oldest outstanding request's slot is taken,
  even if it was sent before a core reset. Only the field store's obligation
  to drop its requests within the flush keeps such beats out. The
  ``flush_early`` run shows that the obligation is needed.

Counterexamples and tests
-------------------------

Each counterexample that the checker found is to become a testbench test:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - test
     - counterexample
     - stimulus
   * - ``victim_referenced``
     - Slot s is allocated for tile A and filled. A command still holds s
       while the next miss, of tile B, takes s as its victim.
     - Hold ``pix_ready`` low until the delay FIFO is full, under a warp that
       magnifies so that the queued commands reference every slot. Then jump
       to new tiles. The pixels must match the reference model, and an
       assertion checks that no request names a slot with a reference.
   * - ``reset_during_fill``
     - A request is sent and its first beat delivered. A core reset comes,
       and the next miss reuses the slot number. The field store then sends
       the old request's last beat, which is taken as the new request's
       first.
     - Core reset in mid-burst with 40 tiles outstanding, where the first
       request after the reset reuses the slot of an unfinished one. The
       field store sends old beats until one edge before ``fs_req_flush``
       falls. ``DROP_COUNT`` must equal the beats sent during the flush, and
       the first field must match the reference model.
   * - ``fill_read_alignment``
     - The head command reads bank b of a filled slot while the beat in the
       west port register, for another slot, writes bank b. Without the
       comparison, that write and the read meet at p + 2.
     - A command whose tiles are filled waits at the head for a credit. Beats
       of another tile arrive at every alignment from p − 3 to p + 1. An
       assertion at the lane ports checks that no bank is written and read at
       one edge, and the pixels must match.
   * - ``fill_read_alignment`` (same test)
     - A first version of the pipeline model lacked the lane command
       register, so the bank read came at p + 1. A beat in the lane fill
       register then met the read. The comparison therefore holds only with
       the read at exactly p + 2 and the write at E + 3.
     - The same test, together with the testbench's assertions of both fixed
       latencies. A station added to either path must fail it.

The fault runs and the first pipeline version produced the four
counterexamples above. The correct models gave no counterexample.
