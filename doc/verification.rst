Verification
============

The top-level testbench drives ``warp_top`` through its ports only, as the
chip will. It has an AHB-Lite host on ``hclk``, a raster generator, a field
store on the west port and a keyer on the east port. We wrote it from the
specification and the interface note, not from the RTL. Every pixel is
compared with the expected stream of the reference model, and every run
ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``warp_tb``
     - clocks (``clk`` from ``+period_ns``, ``hclk`` at 20 ns with a random phase, 20.09 ns in
       the two reset runs), resets, case loading, the runs and the watchdog
   * - ``ahb_master``
     - single non-pipelined transfers, wait-state count, the two-cycle ERROR response, abandons a
       transfer when ``hresetn`` falls
   * - ``raster_gen``
     - ``rt_field_start`` with its parity, ``rt_line_start`` pulses, random parity between field
       starts
   * - ``fs_model``
     - the field store: answers each request with 16 beats in request order, drops everything
       while ``fs_req_flush`` is high, checks the requests
   * - ``scoreboard``
     - checks every transferred pixel, the hold rule under back-pressure and ``pix_valid`` during
       reset, and tracks which field a pixel belongs to

The runs are chosen with ``+test=NAME``. Expected pixels and the
configuration come from the case files of the reference model (see the note
*Test cases*). The bench reads ``tests/cases`` unless ``+cases=DIR`` says
otherwise. A case file that is missing or has the wrong length fails the
run.

Every input that the bench drives changes 1 ns after a clock edge, never in
the edge's own time step. Verilator can let a register see a value that the
bench assigned at the same edge, in particular a register on a gated clock,
which would move that input by one cycle in that simulator alone.

Field store
-----------

By default the first beat of a request is sampled 120 cycles after the
request, and the 16 beats follow back to back, queued in request order. The
``random_warp``, ``edges``, ``zoom`` and ``backpressure`` runs add random
latency and random gaps between beats, so that beats land at every
alignment against the head command's reads, and drive random slot and data
while ``fs_fill_valid`` is low. The latency and resets runs hold requests
back and release them one at a time.

On every request the model checks that:

- the origin is a tile origin, ``(x − 17 (y mod 4)) mod 64 = 0``;
- the slot has no request outstanding;
- no more than 64 requests are outstanding, counting a request until its
  16th beat is sampled;
- ``fs_req_valid`` is low while ``fs_req_flush`` is high, and neither is
  unknown.

The model also counts requests for a tile that was already requested in the
same field, which means the tile was evicted in between, and the ``RESULT``
line prints the count. It is not judged, because it depends on the field
store's timing as much as on the victim choice.

A request sampled at or after the edge that samples ``rt_field_start`` is
answered with the new field's texel seed. Requests made before the field
start edge F belong to the old field, whose pixels are discarded, so their
seed does not matter.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 11 49 26

   * - run
     - case
     - checks
     - covers
   * - ``identity``
     - identity
     - register map (ID, no wait states on ``hclk`` registers, unmapped addresses, ERROR for byte
       and halfword transfers), register and grid read-back with junk in bits 31:24, points
       228 to 255, state after reset and a field start before the first commit, every pixel,
       ``LINE_COUNT`` and its saturation at 2047, that the case shows the source texels
     - Registers in the interface note, R8
   * - ``workload``
     - workload
     - every pixel, and ``FIGURE pixels_per_cycle``, the pixels divided by the cycles from F to
       the last pixel's transfer, with ``pix_ready`` held high and the default field store
     - R1, R11, the specification's sustained workload
   * - ``random_warp``
     - random_warp
     - every pixel under compression up to 2x and magnification, with random field store
       latency and gaps, ``DROP_COUNT`` stays 0. The field is interlaced with PH = 34 and
       parity 1, so row 33 of a patch and the next patch row are rendered and every vertical
       scale code occurs
     - R3, R4, R11
   * - ``steep``
     - steep
     - every pixel at a slope of 0.3 rows a pixel, then a field on a grid that climbs 3 rows a
       pixel, started with every beat held back: a request on every one of the 64 slots (see
       below), then every pixel. The rate is printed, not judged
     - R2, R4
   * - ``backpressure``
     - small
     - random ``pix_ready``, long stalls that fill the output FIFO, a stall at the start of a
       field, ``pix_valid`` and ``pix_data`` held until taken; no overrun after complete fields
     - Pixel port in the interface note, R12
   * - ``latency``
     - identity
     - the fixed latencies at the ports, see below
     - Latencies in the interface note, R12
   * - ``swap``
     - swap
     - ERROR and no change for grid and staged writes between commit and swap, reads answered,
       a second commit while pending has no further effect, swap at F, front index, back buffer
       holding the old front, writes to the back buffer during a field, no swap without a commit.
       Last, 24 commit writes, each with a field start one ``clk`` cycle later into the write
       than the one before, and exactly one swap for each (see below)
     - S5, Staged registers and the commit in the interface note, the two commit rows at F in
       Where requests meet
   * - ``zoom``
     - zoom
     - fields with different texel seeds on the same grid each show their own pixels, and the
       run fails if the case's two fields are equal. Interlaced with PH = 17, so both parities
       wrap into three patch rows at different rows. Last, a field of the ``wide`` case (384 x
       48 at unity scale) and one of the ``wider`` case (640 x 8), in each of which no tile may
       be requested twice (see `Victim order`_ and `Mutants not caught`_)
     - S1, R4, C3
   * - ``overrun``
     - overrun
     - a field start in mid-field: a prefix of the old field, then pixel 0 of the new field
       first and all of it, ``OVERRUN`` and ``OVERRUN_COUNT``, both cleared by the read, a second
       overrun before any pixel and the clearing write, field active in ``CORE_STATUS``. PH is 36,
       so rows 32 to 35 of a patch and the next patch row are rendered. Last, 32 reads of
       ``OVERRUN_COUNT`` against field starts (see `Counts cleared by a read`_)
     - S2, Field start and overrun and Counts in the interface note
   * - ``edges``
     - edges
     - every pixel where the source picture's four edges and the area outside it show, with
       negative tile origins
     - S4
   * - ``resets``
     - steep, small
     - from a random start state, ``hresetn`` alone while the core has had no reset, then
       ``rst_n`` alone, each at its minimum length, the first access after each, the state after
       reset and a full field (see Resets_). Then a core reset in a fill burst with 40
       or more tiles outstanding, ``pix_valid`` and
       ``fs_req_valid`` low in reset, ``fs_req_flush`` timing, stale beats during the flush
       dropped and counted, ``rt_*`` taken at the first edge out of reset, ``DROP_COUNT``
       cleared by a read and by a write, 48 reads of it while beats are dropped, an AHB reset
       at each ``hclk`` edge of a read of it (see `Counts cleared by a read`_), accesses during a
       long core reset, ``CORE_RESET`` timing and the first access after it, a core reset at
       each ``hclk`` edge of a grid write, reprogramming and a full field, then an AHB reset at
       each ``hclk`` edge of a grid write while fields render, with the first access in the
       first cycle after it, then AHB resets asserted at random points of the write's first
       cycles, the staged registers and grid unchanged and a full field from that grid, and last
       a core reset after a random number of pixels of a field and a full field after it
     - R6, R7, R8, S3, Resets and Counts in the interface note
   * - ``both_resets``
     - small
     - both resets together at their minimum length from a random start state, the state after
       reset, both resets at each ``hclk`` edge of a grid write, then two full fields. Last, in
       test mode, ``rst_n`` pulsed with ``clk`` stopped in the middle of a field, the state after
       it, and a full field in test mode
     - Resets in the interface note

Every run also checks the hold rule, that no pixel arrives beyond the end of
a field or outside one, and the field store's request checks. A watchdog
ends each run with ``BENCH FAIL`` (400 µs, or 1 ms for ``workload``,
``overrun``, ``swap`` and ``both_resets`` and 2 ms for ``resets``).

The host cannot place a field start within one ``hclk`` cycle, but the bench
can place it on any ``clk`` edge. At the end of the ``swap`` run the fields
have ``ENABLE`` = 0, and each of 24 trials starts a ``COMMIT`` write and
samples ``rt_field_start`` 2 to 25 ``clk`` cycles after the write's first
drive point. The field starts therefore fall before, on and after the edge
at which the core takes the write, whatever the phase of the two clocks.
After every trial ``CORE_STATUS`` must show either the swap done and no
commit pending, or no swap and the commit still pending, and in the second
case the next field start must swap. A write that the core took more than
once, one before F and one at or after it, would swap at both field starts.
The run fails unless both outcomes occur. In the run of 2026-12-23 at seed 1
(``make bench-verilator``), 14 commits were taken at the field start within
their write and 10 at the next one.

Latency rule at the ports
-------------------------

The interface note gives two latencies that show at the ports only
together. A beat sampled at edge E is written at E + 3, where the slot's
pending flag clears, and the head command leaves at E + 4 if that beat was
the last one it waited for. Its pixel is presented from E + 15, so the keyer
takes it at E + 16 with ``pix_ready`` high.

The ``latency`` run makes that case visible at the ports on the identity
case. The field store holds back every request. Once the engine is at rest
(no request, beat or pixel for 256 cycles, every pixel taken), it releases
one request as 16 back-to-back beats, the last sampled at E, and sends
nothing more until the engine is at rest again. The first pixel taken after
a release must be taken:

- at exactly E + 16 when it is not the first pixel of its line;
- at E + 16 to E + 19 when it is the first pixel of a line;
- never before E + 16.

In the identity case every pixel after the first of a line moves the window
by one texel, so its command reads one word and no fetch-only command goes
before it. The head command is then the pixel's own. A line's first pixel
jumps, and its reads are split into up to three fetch-only commands of two
banks each, which leave one edge apart. A release may free no pixel when
the head still waits for a later tile. The run fails if no mid-line pixel
was timed, and the bench checks first that the case's pixels are the source
texels at (x + 8, y + 8).

Every slot in use
-----------------

After a complete field every slot is free. The commands have released their
references at their bank reads, and the window rows give theirs up at the
field start. If the field store then holds back every beat, each miss takes
a free slot and no slot becomes free again, so the engine must send
requests until all 64 slots are pending, provided the field looks up more
than 64 tiles before the delay FIFO fills.

Field 1 of the steep case is built for that. The generator checks that it
reads more than 64 different tiles within its first 200 commands and marks
it in the case file. The ``steep`` run renders field 0 in full, starts
field 1 with every beat held back, waits until no request has come for 400
cycles, and expects exactly 64 requests sent and outstanding. It then lets
the beats go and checks every pixel. A reference that is lost, or taken or
released twice, leaves a slot counted as referenced, so fewer than 64
requests go out.

Resets
------

Resets are applied at their minimum length from the interface note:

- ``rst_n`` falls at a random point of the ``clk`` cycle and rises 1 ns after the first ``clk``
  edge by which 8 ``clk`` edges and 3 ``hclk`` edges have seen it low.
- ``hresetn`` falls and rises 1 ns after an ``hclk`` edge and is seen low by 4 edges.
- Both together are held for 4 ``hclk`` edges, which covers 8 ``clk`` edges at 7.2727 ns, and
  released 1 ns after an ``hclk`` edge.

The sweeps start a write of one of the unrendered grid points 228 to 255
and assert the reset at each ``hclk`` edge from the address phase to five
edges past the end of the undisturbed transfer, which covers the
acknowledge's return. Afterwards the point must hold its old value or the
written one, and the point's other coordinate must be unchanged.

At exactly 20 ns the two clocks line up again every 80 ns (11 ``clk``
cycles), so a sweep meets only four phases of ``clk`` against ``hclk``. The
``resets`` and ``both_resets`` runs therefore take ``hclk`` at 20.09 ns, and
the phase moves on by about 5.54 ns of the 7.27 ns ``clk`` cycle at every
``hclk`` cycle. After the AHB reset sweep, the ``resets`` run makes 12
further writes to point 255, each after a random number of ``hclk`` cycles,
and asserts ``hresetn`` at a random point of the second, third or fourth
``hclk`` cycle after the address phase, as AHB allows an asynchronous
assertion. It is released 1 ns after an ``hclk`` edge as before. The point
must then hold the last value it held or the written one.

The run ends with a core reset during a field of the small case, 0 to 30
cycles after a random number of its pixels has been taken. Both grid buffers
hold the same grid by then, so the registers are written and committed
again and the next field is checked in full.

Edges after ``rst_n`` rises are counted from the first ``clk`` edge after
it. The bench expects ``fs_req_flush`` high at edges 1 to 18 and low at 19
to 24, and a field start with a line start at edge 3 to be counted in
``LINE_COUNT``.

Random start
~~~~~~~~~~~~

The ``resets`` and ``both_resets`` runs start every register and memory of
the design, and the bench's own variables, from random values. In
Verilator their plusargs add ``+verilator+rand+reset+2``, which overrides
the start that the sign-off bench and mutant checks give (zeros and all
ones), while the seed still comes from the check. The other runs keep that
start. In the simulator the same two runs use its two-state random start
(see the tool notes). For the gate-level runs of the sign-off command this
means that these two runs get a random start where it asks for all ones.

From a random start the core's reset synchronizer and the lanes' reset
register start low in at least three starts of four, and then reset the core by
themselves at the first ``clk`` edges, before the bench applies any reset.
Both runs therefore hold ``test_mode`` at 1 for the first four ``clk``
edges, which takes the synchronizer out of the reset path until it has
loaded 1, so that the core keeps its random state until the bench resets
it. A simulation of a copy of the RTL that prints every fall of the core
and lane resets showed none before the bench's own ``rst_n`` in 16 runs
(both runs, seeds 1 to 8).

Nothing of a domain is judged before its own reset has acted. The
``both_resets`` run applies both resets together at their minimum length.
The ``resets`` run starts with the two resets alone:

- ``hresetn`` alone, while the core has had no reset and runs from its random state. The first
  access (``ID``) must be taken in the first cycle after it with no wait state, and
  ``STATUS.CORE_RESET`` must read 0.
- ``rst_n`` alone, with the AHB side now out of reset. ``pix_valid`` and ``fs_req_valid`` must
  be low and ``fs_req_flush`` high from the first ``clk`` edge of the reset, and the flush must
  end as given above. Then the first access after ``CORE_RESET`` clears, the state
  after reset as in the ``identity`` run, and a full field of the steep case with
  ``CORE_STATUS``, ``OVERRUN_COUNT`` and ``DROP_COUNT`` after it.

A random start before a reset with ``clk`` running cannot show a register
that the reset leaves alone but that its domain loads again during the
reset, or writes before it reads. The four lost resets in `Mutants not
caught`_ are of that kind, and the reason for each is given there. We
checked that this part of the run does fail on a lost reset that does
matter. With the reset of ``DROP_COUNT`` removed in a copy of the RTL, the
``resets`` run fails from a random start (``DROP_COUNT after reset read
0000bffe``, seed 1) and passes from a start of zeros.

Counts cleared by a read
------------------------

In release 1.3 a read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` clears the
count at the edge that samples the read (interface note, "Counts"). The
bench of release 1.3 is the patched copy that ``make eco1-src`` writes (ECO
1 notes). Its runs are the twelve above, with the count checks below in
``resets`` and ``overrun``. A failing count check prints a line that names
the count.

In ``resets``, after the stale beats of the flush, ``DROP_COUNT`` reads 6,
then 2 after two more beats with no request outstanding, because the first
read cleared it. Three more beats and a write follow, and the count must
then read 0. Then the host reads ``DROP_COUNT`` 48 times back to back while
the field store sends beats with no request outstanding, at every edge
during the first 24 reads and at random edges, one in two, during the rest.
The values read, and one last read after the beats stop, must add up to the
beats sent, and a further read must return 0. During the first 24 reads
each read meets a beat at its clearing edge.

Then an AHB reset is asserted at each ``hclk`` edge of a read of
``DROP_COUNT``, from the address phase to two edges past the end of an
undisturbed read, with one to three beats counted before each read and none
during it. After each reset the count must read its old value or 0. Once a
reset has lost it, every later reset must lose it too, and both outcomes
must occur. The bench cannot see the edge C of the interface note at the
ports, and its steps of one ``hclk`` cycle (about 2.8 ``clk`` cycles)
judge only the order.

In ``overrun``, the first overrun must read 1 in ``OVERRUN_COUNT`` and 0 in
the next read, with ``OVERRUN`` clear after it. The second overrun is
cleared by a write. Then ``pix_ready`` is held low, so every field start is
an overrun, and 32 trials each start a read of ``OVERRUN_COUNT`` and have
``rt_field_start`` sampled 2 to 17 ``clk`` cycles after the read's first
drive point (0 to 15 cycles later, twice over). Each read must return the
overruns not read so far, or one more when the field start came before the
clearing edge, and ``OVERRUN`` must then be set exactly while an overrun is
still unread. A complete field follows, whose start is one more overrun.
All reads together must equal the overruns that the scoreboard counted,
and the run fails unless both outcomes occur.

Results of the patched bench in Verilator at seeds 1 to 4 (run eco1-bench-4):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - result
   * - ``overrun``: overruns, and reads that counted their own trial's field start
     - 33 read as 33, 14 or 15 of 32
   * - ``resets``: beats dropped during the 48 reads, largest value read
     - 1,075 to 1,123, 31
   * - ``resets``: first ``hclk`` edge of a 10-edge read at which an AHB reset loses ``DROP_COUNT``
     - 3 at every seed

Whether a read met its event exactly at the clearing edge does not show at
the ports. A simulation of a copy of the bench that also reads the core
registers' request and event signals (run eco1-probe-1) counted 31 to 43 reads of
``DROP_COUNT`` and 1 to 3 reads of ``OVERRUN_COUNT`` that did (seeds 1 to
4). A second copy moved the AHB reset across a read of ``DROP_COUNT`` in
120 steps of 0.4 ns and printed the core half's state at the reset (run
eco1-probe-2). Every
reset asserted before edge C + 1 kept the count and every one after it lost
it. These copies are not kept.

With the counts cleared by a write alone and ``ID`` at 0x5752_0002, which
is the sign-off fault ``eco1_write_only_clear``, ``overrun`` and
``resets`` fail and the other ten runs pass (run eco1-fault-1). Their first lines are
``OVERRUN_COUNT after the read that cleared it read 00000001, expected
00000000`` and ``DROP_COUNT of beats with no request outstanding read
00000008, expected 00000002``. The faults check of the ECO's configuration
(``signoff run signoff/warp_top_eco1.toml -j 4 --only faults``) applies the
fault to a copy, remakes the patched copy there, and caught it in the
``overrun`` run (run eco1-bench-2).

Release 1.2's bench in ``tb/`` is unchanged. It expects ``ID`` 0x5752_0001
and counts that only a write clears, and it still passes every run on
``rtl/``.

At 148.5 MHz
------------

The 148.5 MHz grade has the released function, so its bench is ECO 1's
patched copy, run at the grade's period. Each grade level has its own
design file (``designs/warp_lane_148mhz.json``, ``designs/warp_top_148mhz.json``)
with ``clk`` at 6.734 ns, so sign-off's bench, coverage, mutants, gatesim,
equiv and rtl checks judge the grade's netlists at that period. The bench,
the cases in ``tests/cases`` and ECO 1's patch are locked for the grade,
with a locked pending list that lets a miss be listed but not the bench be
changed. All twelve runs pass at 6.734 ns, and the workload run gives
0.8016 pixels a cycle, as at 7.2727 ns, against the 0.50 that 74.25 MHz
lines need at 148.5 MHz (runs warp_lane_148mhz-5 and warp_top_148mhz-11,
on release 1.5's RTL). Coverage of the grade's top reaches 99.58 % of
lines and 99.37 % of branches, and the bench catches 26 of 30 mutants and
19 of 20 in control logic, as on the released top.

Core resets during grid writes
------------------------------

A core reset may come at any instant, and the grid must survive it: a cut
write leaves either nothing or exactly the host's data, and every other word
of both buffers stays as it was. The locked bench cannot place a reset
within a grid write finely enough, so a testbench of its own,
``tests/grid_reset_tb.sv``, drives ``warp_top`` with the locked bench's AHB
master, raster generator and field-store model and checks three things:

- At both grid macros, no pin (MEN, WEN, ADDR, DIN, BM) changes except in
  the time step of a rising ``clk`` edge. Changes while MEN and WEN are high
  are counted apart, since that is the rule for a write.
- ``grid_request`` and ``grid_swap``, the inputs of the write port's
  registers, change only at ``clk`` edges.
- After the trials, every word of both buffers is read back and compared
  with a model of both macros. The written coordinate may hold the old
  value or exactly the host's new one; a write refused for a pending commit
  must leave its word unchanged.

A run fills both buffers, then places a reset in 1,024 grid writes (512
swept over the two cycles before the macro's write edge in steps of a
sixteenth of the period, 256 at random up to the write edge, 256 at random
in the transfer), in 768 writes refused for a pending commit (a third of
them with a field start from 4 cycles before to 12 after the reset), and in
192 writes during rendering, with ``grid_front`` at 0 and at 1. Each reset is
held for the minimum length of the interface note and the bench waits for
``STATUS.CORE_RESET`` to read 0. ``make grid-reset`` runs it at 7.2727 ns
and ``make grid-reset-148mhz`` at 6.734 ns, in about 3 seconds each. The
table gives runs grid-reset-1 to grid-reset-3 at seed 1 and 7.2727 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - pins between edges (all, with MEN and WEN high)
     - ``grid_request``, ``grid_swap`` between edges
     - readback mismatches
   * - release 1.3
     - 3,886 (with the start-up reset's), 262
     - 276, 20
     - 0
   * - first form of the mend
     - 190, 0
     - 133, 20
     - 141
   * - release 1.5
     - 0, 0
     - 0, 0
     - 0 of 8,192

On release 1.3 the macro model just drops a write whose MEN falls between
edges, so only the pin checks fail there. ``GRID_RESET_DAMAGE=zero-data``
(the clocked reset keeps the write and clears only its data) and
``held-valid`` fail the readback with 225 and 3 mismatches.

Not checked by it: gate delays and the netlists (the runs are on the RTL
with the kit's functional SRAM model), what a macro does with pins that move
between edges, resets in test mode, and an AHB reset together with the core
reset. The rendered pixels of its rendering trials are not compared, and
only seed 1 runs in CI and ``make signoff``.

Assumptions
-----------

Where the specification leaves a reading open, we take the one below.

- ``rt_line_start`` only feeds ``LINE_COUNT``. Rendering does not wait for it, and the bench
  sends the line starts of a field well before its lines are rendered.
- Reset clears the staged registers, the counters and ``CORE_STATUS`` bits 0, 1 and 3 to 0. The
  reset value of the front buffer index is not checked.
- ``CORE_STATUS`` bit 1 is 1 while a field has pixels still to render and 0 once its last pixel
  has been taken (read 100 cycles later).
- A reset ends when its pin rises. ``STATUS.CORE_RESET`` must read 0 in a read addressed at
  the fifth ``hclk`` edge after that or later, which allows one edge for read data registered
  at the address phase.
- A stale beat sampled while the core is in reset is not counted. The bench counts only the
  beats it sends at edges 5 to 10 after ``rst_n`` rises, while ``fs_req_flush`` is high, plus
  beats sent with no request outstanding.
- Register read-back is compared on the defined bits only.

Not checked
-----------

- The synchronous reset of the registers that drive the grid SRAMs in scan: ``rst_clocked_n``
  is held at 1 in test mode, so its gating is neither set nor observed in a capture cycle, and
  the project runs no fault grading.
- Scan shift; ``scan_en`` is held at 0. ``test_mode`` is 0 in every run but the first four
  ``clk`` edges of ``resets`` and ``both_resets`` (see `Random start`_) and the end of
  ``both_resets``.
- Whether a beat sampled at the first edge after ``fs_req_flush`` falls is taken, because with
  no request outstanding it is dropped and counted as it would be during the flush.
- The outcomes that need an AHB access at exactly the field start edge F, because F cannot
  be placed within one ``hclk`` cycle from the host. The commit rows are covered by the
  ``swap`` run's sweep of 24 commits, one ``clk`` cycle apart from their field starts; the
  other rows at that edge only where the host's access falls by chance. The sweep's guard
  that commits land on both sides of the field start was not seen to fail.
- The start of ``resets`` and ``both_resets`` in sign-off's gate-level runs. Their entries ask
  for random values, and that check also asks for a start of all ones; which of the two the
  simulator takes was not checked.
- The output FIFO depth of 25 pixels as a number; the back-pressure run only fills it.
- The edge at which a read clears a count, and the edge C + 1 after which an AHB reset loses it,
  as edges. The bench judges the outcomes and their order at the ports, and the edges were
  checked once in copies of the bench (see `Counts cleared by a read`_).
- ``workload`` renders 6 lines of the 540-line field, so its figure is the rate of the field's
  first lines.
- Which free slot a miss takes. The number of requests is judged only on the ``wide`` field;
  elsewhere the ``RESULT`` line prints the requests for tiles already requested in the same
  field, but they are not judged (see `Victim order`_).

Victim order
------------

The specification gives the victim as the least recently used free slot,
by ages that count lookup edges and stop at 63, lowest index on a tie. The
bench cannot follow the lookups, so it judges the order through one case in
which the rule leaves no choice that shows at the ports. The ``wide`` case
renders 48 lines of 384 pixels at unity scale. A line looks up about 7
tiles in each of its 4 window rows, about 28 lookups, and the next line
looks up 3 of those rows again. A tile that is needed again is therefore
at most about 28 lookup edges old, while in any 63 edges at most about 44
different tiles are looked up (6.25 rows of 7), so at least 20 slots are
older than any tile still to be used and one of them is always the victim.
No tile may be requested twice in that field, and the ``zoom`` run fails if
one is. With the slot-28 age mutant below the field makes two such
requests, at three seeds of the simulator.

Mutants not caught
------------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. In a sign-off run of the mutant check alone on 4 cores on
2026-12-23 (``signoff run signoff/warp_top.toml -j 4 --only
lock,mutants``), the runs above catch 26 of the 30 (the bar is 26) and 19
of the 20 (the bar is 14). The run before the ``wider`` field and the
commit sweep of the ``swap`` run caught 26 and 17. Those two additions catch
the two control mutants below, which had survived.

From release 1.5 ``warp_top`` draws its mutants from the patched copy of
the mended RTL. In its whole sign-off run on the working build (run
warp_top-45) the bench catches 26 of the 30 (the bar is 26) and 19 of the 20
and covers 99.74 % of the lines and 99.50 % of the branches. The survivors
are ``read_pixel`` of a lane, column 1 of place 3 of the column window and
bit 5 of a reference count (all in the table below), and two new ones:

- The clocked reset of the ``rt_field_start`` port register stuck inactive.
  The register then keeps sampling ``rt_field_start`` through a core reset,
  so a field start sampled at the last edge of the reset acts at the first
  edge after it. The active registers, the counts and ``commit_pending`` are
  all at their reset values then, so that field start swaps nothing, counts
  no overrun and renders nothing, and ``LINE_COUNT`` reads 0 either way.
- ``br_ack`` of the bridge's core half never reset. After a core reset the
  bus side's ready flag is seen low for two edges, and the core half clears
  ``br_ack`` while it is low, before the bus side can read it.

Both were applied by hand in copies of the RTL: the ``resets`` and
``both_resets`` runs pass on each from a random start, and so does the grid
write reset test, so neither shows at the ports in any run that the
project has.

The bar of 26 is therefore met only when the check replaces mutant 26 of
the draw, ``entry1`` of the position FIFO never reset (in the table below).
It replaces a lost reset when one of its two analyses of it ends within a
CPU-time limit of 43 s: the plain one then sets it aside, and the strict one
proves it equivalent. The strict one runs only after the plain one has
ended. On the same input the analyses take different courses from run to
run, as the first lines of their logs show. On the usual course the plain
one ended in 37.2 to 42.8 s of CPU (runs mutants-2 and mutants-3); on
another it stopped at the limit, also with nothing else on the machine (run
ci-21). Of the 15 runs of this draw, 12 replaced the mutant (warp_top-45,
-48 and -49, warp_top_148mhz-11 and -13, ci-18, ci-19, ci-22, ci-23 and
mutants-1 to mutants-3) and three kept it as a survivor and failed on 25 of
30 (warp_top_148mhz-12, ci-20 and ci-21). A configuration's patience does
not change the limit (mutants-3 ran at 4). No further test can help: the
other four survivors do not show at the ports, and ``entry1`` is proved not
to. The verdict of the top's mutant check therefore varies between runs of
the same commit, which we list as a weakness of the bench at the bar and of
the check (CI notes).

The ECO's own configuration of release 1.3 drew its mutants from the
patched copy of release 1.2's RTL. In its sign-off run of the bench, coverage and mutant checks on 4
cores (``signoff run signoff/warp_top_eco1.toml -j 4 --only
lock,design,bench,coverage,mutants``, run eco1-bench-1), the patched bench catches 28 of the
30 and 19 of the 20, and covers 99.7% of the lines and 99.5% of the
branches. Its three survivors are among the five below (``read_pixel`` of a
lane, column 1 of place 3 of the column window and bit 5 of a reference
count). One of the drawn mutants holds ``creq_valid`` at 0 in the new
``overrun_clear``, and the ``overrun`` run catches it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - mutant
     - run
     - failure
   * - the age of slot 15 counts up in steps of two
     - ``zoom``
     - ``wider case: 6 tiles requested twice in one field``
   * - the core half of the bridge asserts its request at each of its three confirmation edges,
       not only at the third
     - ``swap``
     - ``a commit with a field start 8 cycles into it left CORE_STATUS 00000001, front was 1``:
       the commit was taken before F and again at F, so the buffers swapped at F and commit
       pending was set again

The slot-15 mutant ages its slot to 63 after 32 lookup edges. On the
``wider`` field a tile is looked up again about 44 lookup edges after its
last use, so slot 15 reads as the oldest while its tile is still needed,
and it is taken before slots of rows that have left the window. On the
``wide`` field a tile is needed again within about 28 edges, which the
mutant shows as 55 at most, so the field made no repeated request. The
bridge mutant takes one write up to three times. The core registers absorb
that in every case that the other runs make, but not a field start between
two of them.

Five mutants survive. None of them changes what the ports can show, for
the reasons below. We list them as weaknesses of the bench as it stands.

The check sets a lost reset aside, and draws another mutant, only when its
analysis finishes within a CPU-time limit of 43 s. For the first mutant
below that analysis took 24 and 29 s in two local runs, and it did not
finish in either of the runs above, which counted it as a survivor. A run
that sets it aside counts 27 of 30.

The four lost resets are masked by the reset itself, so no start state
shows them, and the random start of the ``resets`` and ``both_resets`` runs
(see Resets_) does not either. With ``clk`` running, a core reset at its
minimum length holds the core in reset for at least 10 edges (8 with
``rst_n`` low and two in the synchronizer) and the lanes for one more.
Each register below is either loaded at every edge from registers that the
reset clears, or written before it is read. We applied all four by hand in
two copies of the RTL, once as a register that keeps its value through the
reset and once as one that loads at every edge, reset or not. Both copies
passed every run, and the ``resets`` and ``both_resets`` runs from a random
start at seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - why the ports do not show it
   * - ``operand_valid`` of the spline evaluator's multiply-accumulate unit is never reset
     - It is loaded from ``issue_valid`` at every edge, and ``issue_valid`` is 0 throughout a
       core reset, so it is 0 from the first edge of the reset. Should it keep its value through
       the reset instead, it makes one pass through the product stage with the operands, flags
       and sum that the reset cleared, and the sum stays 0.
   * - ``read_pixel`` of a lane is never reset
     - It is loaded at every edge from the lane's command register, which the reset clears.
       Should it keep its value, it makes one pass through the lane's filter stages at the first
       edge after the reset. The lane's result has no valid bit, the top reads it only for the
       pixels that it issued, and the next real pixel loads every stage register again before it
       is read.
   * - Column 1 of place 3 of the spline evaluator's column window is never reset
     - Its clock is gated, so it keeps any value through a reset. Every line, also the first
       after a reset or a field start, begins by writing four columns into each place before the
       patch set-up reads any of them, so the old value is shifted out unread.
   * - ``entry1`` of the position FIFO is never reset
     - It keeps any value through a reset. The pointers and the count are reset and cleared at
       every field start, so the entry is read only after the second push since then, and the tag
       unit takes a position only while it is valid.
   * - (control) Bit 5 of the upper part of a slot's reference count stuck at 0
     - It matters only once a count reaches 256. A slot's count is the number of commands in
       flight that read its tile plus the window rows on it. A command reads at most one word of
       each window row and at most two banks. Between two reads of one tile without a jump, the
       window moves on by a whole word, so every other row is read once as well, and a jump reads
       two words of every row in at least four commands. No more than about half of the 263
       commands that can hold references therefore read one tile, and a count stays below about
       140. In a copy of the RTL that records the highest count after the first reset, the runs
       reached 46 at most (``latency``).

The specification gives the victim as the least recently used free slot,
lowest index on a tie. The tag unit's search departs from that order in two
ways that show at ``fs_req_slot``. Ages stop at 63 lookup edges, so slots
idle for longer tie and go by index. The search result is also four edges
old, and the slots allocated since then are taken out at its last stage, so
misses close together take the best slot of another quarter of the array.
After a reset the first two requests go to slots 0 and 16, not 0 and 1.
Requests for a tile already requested in the same field then depend on that
search and on the field store's timing. The ``random_warp`` run on the
present RTL makes one such request. The bench therefore judges the number
of requests only on the ``wide`` and ``wider`` fields (see `Victim
order`_). The ``wide`` field catches the mutant that keeps slot 28's age on
its second read port, and the ``wider`` field the slot-15 mutant. Narrow
fields of 12 to 48 pixels, and wide fields that started 8 or 20 pixels into
the source, showed neither mutant, because slot 28 then never held a tile
that was looked up only on the second port.

The interface note leaves the number of wait states of a bridge access
open, and we keep it so. It depends on the phase of ``clk`` against
``hclk``, and the host waits on ``hreadyout`` in any case. The rule that a
reset can see, that the core takes a request only after three edges, is
stated there already, and the commit sweep checks the outcome that matters,
one write taken once.

Second review cases, seen to fail
---------------------------------

Each of the design review's rows S1 to S5 is covered by one run. To show
that the run sees the hazard, we applied a small fault that brings the
hazard back to a copy of the RTL, built the bench on that copy and ran the
covering run alone. The faults are patches in ``tests/cases/review_faults``, and
``make -f mk/review.mk review-faults`` applies them in ``build/review``. The
target passes only if the five runs pass on the unchanged RTL and each run
fails on its fault. It fails when a patch does not apply or changes nothing
in ``rtl/``, when a build fails, and when a log does not end in a
``BENCH`` line. We saw it fail on a patch with no hunk, on a patch outside
``rtl/``, on a patch that changes only a comment (reported as a fault not
caught) and on a patch that breaks the build.

The table gives the run of 2026-12-23 at seed 1. In that run all five runs
passed on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 11 43 40

   * - case
     - run
     - fault
     - result on the fault
   * - S1
     - ``zoom``
     - the tag array keeps its valid flags at the field start
     - ``BENCH FAIL``, field 1 wrong from line 0 pixel 0 (field 0's texels shown again)
   * - S2
     - ``overrun``
     - the output FIFO no longer loads its discard count at the field start
     - ``BENCH FAIL``, field 1 wrong from line 0 pixel 0 (old pixels from the pipeline presented)
   * - S3
     - ``resets``
     - the active registers are also cleared by ``hresetn``
     - ``BENCH FAIL``, field 1 of the small case wrong from line 0 pixel 1 after an AHB reset
   * - S4
     - ``edges``
     - the request origin loses its sign bit
     - ``BENCH FAIL``, field 0 line 2 pixel 30 black, because a tile that starts left of column 0
       and reaches into the picture was requested at a large positive column
   * - S5
     - ``swap``
     - grid writes are accepted while a commit is pending
     - ``BENCH FAIL``, the refused grid write to point 7 answered OKAY and read back changed

The copies are built with the C++ compiled at ``-O0``, which takes about a
minute a build instead of five, and the runs then take about four times
longer. The whole target took 7.5 minutes on 4 threads. The script repeats
the Verilator options of ``mk/bench.mk`` rather than using its rule, so the
two must be kept in step.

Not covered by this demonstration: one fault was tried for each case, so
other ways back to a hazard (active registers taken straight from the
staged ones, a sequencer that keeps rendering the old field) are untried.
In the ``swap`` run the refused write to ``GRID_X[240]`` is not read back,
and ``PATCH`` and ``VSTEP`` are not written while a commit is pending.

Running
-------

``make bench-verilator`` builds the bench once in Verilator with random
initial values and runs every run, failing on any miss. The same runs in
the simulator are in the tool notes. Either rule reads the last line of
each run, after the simulator's own closing lines.

Equivalence of the lane
-----------------------

The sign-off's equivalence check of the lane proves 1,224 of its 1,393
registers against the RTL and leaves 169 of its 5,319 compare points to
20,000 random cycles (run warp_lane-13). These points are bits 3 to 18 of
the horizontal filter's eight partial sums (bits 4 to 18 of
``u_hfilter.g_row[0].partial_high``) and bits 3 to 23 of the vertical
filter's two (``u_vfilter.partial_low`` and ``u_vfilter.partial_high``).

Each of these registers holds a sum of two products, 8 by 12 bits in the
horizontal filter and 8 by 15 bits in the vertical one. Synthesis builds
each such sum whole, as one adder tree over both products with the
products in radix-4 digits. Its operator estimate, taken once by hand from
a synthesis run that gave the same netlist, lists exactly these ten
operators. The RTL reading of the sign-off check makes rows of AND gates
instead. The two trees share almost no internal signal, so a sweep has
little to merge inside them and every middle bit is left to the SAT solver
as a whole multiplier. No register was retimed or merged: synthesis keeps
every register by name, and the strict jobs below pair all of them.

We measured this on one word. A miter of ``u_hfilter.g_row[0].partial_high``
alone, cut from the synthesized netlist of run warp_lane-13 (40 inputs,
3,104 AND nodes), was given to ABC. ``dsat`` with no conflict limit proved
bits 0 to 4, bit 4 in 4.5 s, and had no answer for each of bits 5 to 18
after 300 s. Sweeping first (``&fraig -x``, then ``&sat`` with a limit of
10,000,000 conflicts) gave no answer in 600 s. This probe was run once by
hand, and its scripts are not kept.

``make -f tools/equiv.mk equiv-lane-full`` gives the full proof with the
equivalence checker. It proves the synthesized netlist and the final
netlist (written from ``6_final.odb``) register by register. Every flop and
clock gate is paired by name with its RTL register, and each of its pins is
proved, as are the lane's outputs and the bank pins. Each netlist is proved
against two references. One is written by synthesis from the RTL, and the
other by Yosys from its own reading of the RTL (``read_slang``), so that no
proof rests on the synthesis tool's reading alone. The Yosys reference only
turns the asynchronous loads of constants that ``read_slang`` gives into
reset flip-flops before it is flattened. As in CI, ``scan_en`` is held at 0
and ``scan_out`` is taken off both sides. Fill cells and antenna diodes of
the final netlist are dropped.

The final netlist also holds the lane's spare cells, which the layout adds
after synthesis (physical design notes, "Spare cells"). A spare flop has no
RTL register to pair with, so the checker stops on it undecided.
``tools/equiv/remove_spares.py`` therefore takes every spare cell and its
ties out of the target's copy of the final netlist (154 cells and 44 ties
in 22 clusters), and the CI job does the same on its placed netlist. A spare
flop's output still reaches the scan input of the next flop in its chain,
in places through a hold buffer, and each of those nets (14 in the lane) is
tied low in the copy. With ``scan_en`` held at 0 no scan input is read, so
the tie changes no function that the proof compares. Every other net that a
spare cell drove has no reader left. The copy then holds the same 1,393
flops and 15 clock gates as the synthesized netlist.

On the final netlist the strict jobs run without the control rule, because
the rule takes the scan data pin of a flop as a reader that the RTL lacks
(``capture_weight[63]`` feeds the scan data pin of
``u_window.weight_out[59]``, which is on another gated clock). A fifth job
therefore repeats the CI job, with registers free and the rule on, on the
final netlist. Each job has a budget of 600 s and is stopped 120 s after
it. The target passes only when all five end in a proof.

On the databases of run warp_lane-13, on 4 threads, over three runs of the
target (each job took at most 150 MB):

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 14 14

   * - netlist
     - reference
     - registers
     - result
     - wall time
   * - synthesized
     - written by synthesis
     - paired, 1,393 flops and 15 clock gates
     - proof
     - 2 to 3 s
   * - synthesized
     - written by Yosys
     - paired
     - proof
     - 1 to 2 s
   * - final
     - written by synthesis
     - paired
     - proof
     - 2 s
   * - final
     - written by Yosys
     - paired
     - proof
     - 2 s
   * - final
     - written by synthesis
     - free, control rule on
     - proof
     - 2 to 3 s

The whole target took 14 s in each of the two runs that were timed. On the
databases of run warp_lane-14, in ``make signoff-own`` from a clean checkout
of commit 4289a08, all five jobs passed again, and so they did on the
databases of run warp_lane-15 (``make signoff-own``, working build of commit
ed971fb).

On the databases of run warp_lane-18, the first with spare cells, the
target failed in ``make signoff-own``. Both strict jobs on the final
netlist ended undecided because registers of the netlist had no partner,
while the other three jobs passed. With the spare cells taken out of the
copy as above, all five jobs end in a proof on the same databases, each in
about 1 s (``build/equiv/lane_full/summary.txt``). The CI job on the placed
netlist passes as well.

``make -f tools/equiv.mk equiv-lane-full-fault`` swaps inputs A2 and B1 of
one ``a22oi`` gate (``_17536_``, eight gates before
``u_hfilter.g_row[0].partial_high[12]``) in copies of both netlists and
runs the four strict jobs on them. All four failed with exit code 1 in 4
to 5 s, found bits 11 to 18 of that register different, and named the
changed gate as the first suspect. The same changed copy of the synthesized
netlist, given to ``equiv-lane-full`` in place of the real one, failed the
target on its two synthesized-netlist jobs. A missing database fails it too.

Not covered:

- The scan path (``scan_en`` high), which is left to the scan shift simulation.
- The spare cells, which are not in the copy that is proved. The layout
  checks hold every spare gate's inputs tied and its output open, and the
  spare flop's pins as planned (own sign-off checks, "Floorplan, scan and
  spare cell targets").
- The target runs with the project's own checks in ``make signoff``, not in
  CI, which stops at placement. The sign-off command's own check is
  unchanged and keeps its note on these points.
- The control rule on the final netlist comes only from the job with free
  registers, and it is a guard against pulses, not a check of clock
  crossings.
- Every proof comes from the same equivalence checker. The second reference
  makes the reading of the RTL independent, but the open-tool probe above
  did not reach a proof of the products.
- One fault of one kind was tried.
- The top. Its sign-off runs warp_top-22 and warp_top-23 rest 98 of 37,198
  compare points on random cycles, in the spline evaluator's
  multiply-accumulate unit (``u_spline_eval.u_mac.high_q``), and no proof
  of our own covers them. The lane's sign-off counts 169 to 180 such points
  of 5,319 (169 in run warp_lane-15), all of which the target above proves.
