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
     - clocks (``clk`` from ``+period_ns``, ``hclk`` at 20 ns with a random phase), resets, case
       loading, the runs and the watchdog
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
       latency and gaps, ``DROP_COUNT`` stays 0
     - R3, R4, R11
   * - ``steep``
     - steep
     - every pixel at a slope of 0.3 rows a pixel. The rate is printed, not judged
     - R2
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
       holding the old front, writes to the back buffer during a field, no swap without a commit
     - S5, Staged registers and the commit in the interface note
   * - ``zoom``
     - zoom
     - fields with different texel seeds on the same grid each show their own pixels, and the
       run fails if the case's two fields are equal
     - S1, R4
   * - ``overrun``
     - overrun
     - a field start in mid-field: a prefix of the old field, then pixel 0 of the new field
       first and all of it, ``OVERRUN`` and ``OVERRUN_COUNT``, the clearing write, a second
       overrun before any pixel, field active in ``CORE_STATUS``
     - S2, Field start and overrun in the interface note
   * - ``edges``
     - edges
     - every pixel where the source picture's four edges and the area outside it show, with
       negative tile origins
     - S4
   * - ``resets``
     - steep, small
     - a core reset in a fill burst with 40 or more tiles outstanding, ``pix_valid`` and
       ``fs_req_valid`` low in reset, ``fs_req_flush`` timing, stale beats during the flush
       dropped and counted, ``rt_*`` taken at the first edge out of reset, accesses during a
       long core reset, ``CORE_RESET`` timing and the first access after it, a core reset at
       each ``hclk`` edge of a grid write, reprogramming and a full field, then an AHB reset at
       each ``hclk`` edge of a grid write while fields render, with the first access in the
       first cycle after it, the staged registers and grid unchanged and a full field from that
       grid
     - R6, R7, R8, S3, Resets in the interface note
   * - ``both_resets``
     - small
     - both resets together at their minimum length from a random start state, the state after
       reset, both resets at each ``hclk`` edge of a grid write, then two full fields
     - Resets in the interface note

Every run also checks the hold rule, that no pixel arrives beyond the end of
a field or outside one, and the field store's request checks. A watchdog
ends each run with ``BENCH FAIL`` (400 µs, or 1 ms for ``workload``,
``overrun``, ``swap`` and ``both_resets`` and 2 ms for ``resets``).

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

Edges after ``rst_n`` rises are counted from the first ``clk`` edge after
it. The bench expects ``fs_req_flush`` high at edges 1 to 18 and low at 19
to 24, and a field start with a line start at edge 3 to be counted in
``LINE_COUNT``.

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

- Scan shift and ``test_mode``; ``scan_en`` and ``test_mode`` are held at 0.
- Whether a beat sampled at the first edge after ``fs_req_flush`` falls is taken, because with
  no request outstanding it is dropped and counted as it would be during the flush.
- The outcomes that need an AHB access at exactly the field start edge F, because F cannot
  be placed within one ``hclk`` cycle from the host. Those rows of the interface note are
  covered only where the host's access falls by chance.
- The output FIFO depth of 25 pixels as a number; the back-pressure run only fills it.
- ``workload`` renders 6 lines of the 540-line field, so its figure is the rate of the field's
  first lines.

Running
-------

``make bench-verilator`` builds the bench once in Verilator with random
initial values and runs every run, failing on any miss. The same runs in
the simulator are in the tool notes. Either rule reads the last line of
each run, after the simulator's own closing lines.
