Interface of the warp engine
============================

The engine has one core clock domain (``clk``) that holds the rendering
pipeline and the four lanes, and one bus domain (``hclk``) that holds the
AHB-Lite slave. This note gives every port and register of the top level
(``warp_top``) and of the lane partition (``warp_lane``), the behaviour
after each reset, and the outcome wherever two requests meet on one address
or resource. Everything here is what a testbench can observe at the ports.

Top-level ports
---------------

All ports are synchronous to the clock named in the table. Inputs are
sampled on the rising edge, outputs change after the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously by the fabric
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``rt_field_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse at the start of an output field
   * - ``rt_field_parity``
     - in
     - 1
     - ``clk``
     - parity of the field that starts, valid with ``rt_field_start``
   * - ``rt_line_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse at the start of each output line of the keyer
   * - ``fs_req_valid``
     - out
     - 1
     - ``clk``
     - a tile request is presented for one cycle
   * - ``fs_req_slot[5:0]``
     - out
     - 6
     - ``clk``
     - cache slot of the request, returned with every beat
   * - ``fs_req_y[17:0]``
     - out
     - 18
     - ``clk``
     - source row of the tile, two's complement
   * - ``fs_req_x[17:0]``
     - out
     - 18
     - ``clk``
     - source column of the tile's first texel, two's complement
   * - ``fs_req_flush``
     - out
     - 1
     - ``clk``
     - high during a core reset and until the edge given in Resets_
   * - ``fs_fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is presented
   * - ``fs_fill_slot[5:0]``
     - in
     - 6
     - ``clk``
     - slot of the request that the beat answers
   * - ``fs_fill_data[191:0]``
     - in
     - 192
     - ``clk``
     - four texels of each component, see `Fill beats`_
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - a pixel is presented
   * - ``pix_data[47:0]``
     - out
     - 48
     - ``clk``
     - Y in 47:36, Cb in 35:24, Cr in 23:12, key in 11:0
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - the keyer takes the pixel at the edge where both are high
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode; bypasses the reset synchronizer
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - see `Scan chains`_
     - scan chain inputs and outputs

Lane ports
----------

The lane has all its ports on its north edge. They are driven and captured
by registers at the top, so their budgets are set by the bus plan in the
physical design notes.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - lane reset, active low, driven by a register at the top
   * - ``fill_valid``
     - in
     - 1
     - write ``fill_data`` into bank ``fill_bank`` at ``fill_addr``
   * - ``fill_bank[1:0]``
     - in
     - 2
     - bank of the fill write
   * - ``fill_addr[7:0]``
     - in
     - 8
     - word address in the bank
   * - ``fill_data[47:0]``
     - in
     - 48
     - this lane's four texels of the beat
   * - ``cmd_pixel``
     - in
     - 1
     - the command produces a pixel (0 for no command and for fetch-only commands)
   * - ``cmd_bank_en[3:0]``
     - in
     - 4
     - bank b is read for this command
   * - ``cmd_bank_row[7:0]``
     - in
     - 8
     - bits 2b+1:2b give the window row that bank b's word enters
   * - ``cmd_bank_addr[31:0]``
     - in
     - 32
     - bits 8b+7:8b give the word address read in bank b
   * - ``cmd_offset[1:0]``
     - in
     - 2
     - texel offset of the window, (xi − yi) mod 4, see the specification
   * - ``cmd_weight[63:0]``
     - in
     - 64
     - horizontal weights in 31:0 (tap j in 8j+7:8j), vertical weights in 63:32
   * - ``res_data[11:0]``
     - out
     - 12
     - filtered component of the pixel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the lane's clock gates
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - the lane's two scan chains

Fill beats
----------

A request asks for one tile: 64 texels of source row ``fs_req_y``, starting
at column ``fs_req_x``. The tile origin is ``64 k + 17 (y mod 4)`` for an
integer ``k``, so it can be negative. The field store answers every request
with exactly 16 beats, in request order, each carrying the request's slot.
Beat ``w`` (0 to 15) holds texels ``fs_req_x + 4w`` to ``fs_req_x + 4w + 3``.
Bits ``48i + 47`` to ``48i`` of ``fs_fill_data`` belong to lane ``i``
(Y, Cb, Cr, key for ``i`` = 0 to 3), and within a lane's 48 bits texel ``e``
(0 to 3, left to right) is in bits ``12e + 11`` to ``12e``.

A request's first beat can be sampled as early as the edge that samples the
request. Beats may arrive with gaps of any length. The engine accepts one beat a
cycle and never stalls the field store. It has at most 64 requests
outstanding, so requests carry no ready.

Texels outside the source picture are the field store's to define. For
every texel outside the picture it returns black with a transparent key:
Y = 256, Cb = 2048, Cr = 2048, key = 0. The engine applies no clamping of
its own, so the picture edges and the area exposed by a page curl come out
as a blend towards that value.

Pixel port
----------

``pix_valid`` and ``pix_data`` hold until the edge where ``pix_ready`` is
also high, with one exception: at a field start edge F an old pixel that has
not been taken is withdrawn, so ``pix_valid`` can fall without
``pix_ready``. Up to 25 pixels wait under back-pressure (24 in the output
FIFO and one in the output register). Pixels of a field leave in raster order, line by line, with no
marker. The first pixel presented after ``rt_field_start`` is pixel 0 of
line 0 of the new field (see `Field start and overrun`_).

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - chain
   * - 0 to 8
     - top-level ``clk`` registers
   * - 9
     - top-level ``hclk`` registers
   * - 10 + 2i, 11 + 2i
     - lane ``i``'s chains 0 and 1

Every chain holds at most 1,500 flops and is clocked by one clock. The top
has about 11,700 ``clk`` flops, so nine chains hold about 1,300 each.

Registers
---------

The slave decodes ``haddr[11:0]`` as 32-bit words. Only word transfers
(``hsize`` = 2) are accepted; any other size gets an ERROR response.
Unmapped addresses read as zero and ignore writes. They are answered by the
``hclk`` side with no wait state, also while the core is in reset. A write to
``ID``, ``STATUS``, ``CORE_STATUS`` or ``LINE_COUNT`` changes nothing and is
answered as a read would be. Bits outside a register's fields are ignored on
a write and read as zero. Registers in the ``hclk``
domain answer with no wait state. Registers in the ``clk`` domain and the
grid are reached through the bridge, with wait states, and are answered
ERROR while the core domain is in reset (``STATUS.CORE_RESET`` = 1).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x5752_0002
   * - 0x004
     - ``STATUS``
     - hclk
     - RO
     - bit 0 ``CORE_RESET``: the core domain is in reset, synchronized into ``hclk``;
       bit 1 ``COMMIT_PENDING``, synchronized copy of ``CORE_STATUS`` bit 0
   * - 0x010
     - ``CONTROL``
     - clk
     - RW, staged
     - bit 0 ``ENABLE``: render fields; bit 1 ``INTERLACE``: output line l is frame row 2l + parity
   * - 0x014
     - ``SIZE``
     - clk
     - RW, staged
     - bits 10:0 ``WIDTH`` (pixels a line, 1 to 1920); bits 26:16 ``LINES`` (lines a field, 1 to 1080)
   * - 0x018
     - ``PATCH``
     - clk
     - RW, staged
     - bits 7:0 ``PW`` (pixels a patch column, 16 to 128); bits 15:8 ``PH`` (frame rows a patch row, 16 to 255)
   * - 0x01C
     - ``USTEP``
     - clk
     - RW, staged
     - bits 23:0, round(2^24 / PW)
   * - 0x020
     - ``VSTEP``
     - clk
     - RW, staged
     - bits 23:0, round(2^24 / PH)
   * - 0x024
     - ``COMMIT``
     - clk
     - RW
     - write bit 0 = 1: commit the back grid and the staged registers; read bit 0: commit pending
   * - 0x028
     - ``CORE_STATUS``
     - clk
     - RO
     - bit 0 commit pending; bit 1 from F until the tag unit has taken the field's last position (its
       last pixels can still be in the pipeline), 0 for a field with ``ENABLE`` = 0; bit 2 index of
       the front grid buffer; bit 3 ``OVERRUN``,
       sticky until ``OVERRUN_COUNT`` is read or written
   * - 0x02C
     - ``OVERRUN_COUNT``
     - clk
     - RO, read and write clear
     - bits 15:0 fields cut short at a field start, saturating; a read or a write also clears ``OVERRUN``
   * - 0x030
     - ``DROP_COUNT``
     - clk
     - RO, read and write clear
     - bits 15:0 fill beats dropped, saturating
   * - 0x034
     - ``LINE_COUNT``
     - clk
     - RO
     - bits 10:0 ``rt_line_start`` pulses since the last ``rt_field_start``
   * - 0x800 + 8n
     - ``GRID_X[n]``
     - clk
     - RW, staged
     - bits 23:0 x of grid point n (0 to 227) of the back buffer, 18.6 texels, two's complement
   * - 0x804 + 8n
     - ``GRID_Y[n]``
     - clk
     - RW, staged
     - bits 23:0 y of grid point n of the back buffer

Grid point (c, r), column c from 0 to 18 and row r from 0 to 11, is point
n = 19 r + c. Grid reads return the back buffer. Points n = 228 to 255 exist in the
memory and can be written and read, but are never rendered.

Counts
------

``OVERRUN_COUNT`` and ``DROP_COUNT`` are cleared at the ``clk`` edge at
which the core registers sample a read or a write of them. A read returns
the count as it was before that edge, so a host that adds up the values it
reads counts every event exactly once, without a clearing write. An event
at the clearing edge is counted after the clear, and the count then reads
1. A read of ``OVERRUN_COUNT`` clears ``OVERRUN`` at the same edge, and an
overrun at that edge sets it again. Reads of ``CORE_STATUS`` clear nothing.

A read answered ERROR clears nothing itself. It either never reached the
core registers or was cut short by a core reset, which clears both counts
and ``OVERRUN`` anyway. A read cut short by an AHB reset can clear a count
that the host then never gets, see Resets_.

This is release 1.3. The top of release 1.2 reads 0x5752_0001 in ``ID``,
and there a read leaves both counts and ``OVERRUN`` unchanged, so only a
write or a core reset clears them.

Staged registers and the commit
-------------------------------

The staged registers and the back grid are what the host edits. The
renderer never reads them. Writing 1 to ``COMMIT`` sets commit pending. At
the next field start the engine swaps the grid buffers, copies the staged
registers into its active registers and clears commit pending, all at the
field start edge F (see `Field start and overrun`_). A field is rendered with the active
registers and the front grid that were current at its start, so a host
write can never change a field in progress.

From the edge that sets commit pending until the edge of the swap, every
write to a staged register or to the grid is answered ERROR and changes
nothing. Reads are answered normally. The host polls ``STATUS`` bit 1 (or
``COMMIT`` bit 0) and writes the next grid once it reads 0. ``STATUS`` bit 1
reads 1 from the answer to a ``COMMIT`` write of 1 until the swap, and after
an AHB reset from the first read in which ``CORE_RESET`` reads 0. After the swap
the back buffer holds the grid that was front before, so the host must
write every point that it wants to change, not only the difference.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - grid or staged-register write and commit pending
     - the write is answered ERROR and changes nothing
   * - commit write taking effect at the field start edge F
     - the commit is taken after the swap decision, so it applies at the following field start
   * - commit write while commit is pending
     - answered OKAY, no further effect
   * - grid write at the field start edge F with no commit pending
     - the write goes to the back buffer, which the swap does not touch
   * - grid read and the swap at F
     - a read that the core registers sample at F or later returns the new back buffer (the grid
       that was front); an earlier one returns the old back buffer
   * - any access to the ``clk`` domain while the core is in reset
     - answered ERROR; ``hclk`` registers answer normally
   * - fill beat and a command reading the same bank in the same cycle
     - the engine holds the command, so the two never meet. Should a lane still see both, the
       write is done, the read is lost and the row shifts in the word last read from that bank
   * - two misses to one tile
     - the first allocates a slot and sends one request; the second hits the pending slot and sends none
   * - fill beat whose slot has no outstanding request, or that is not the oldest outstanding request
     - dropped and counted in ``DROP_COUNT``
   * - fill beat while ``fs_req_flush`` is high
     - dropped and counted
   * - ``rt_field_start`` and ``rt_line_start`` in the same cycle
     - both are counted; ``LINE_COUNT`` restarts at 1. It saturates at 2047
   * - commit write at F while a commit is already pending
     - the swap happens at F, and commit pending is set again for the next field start
   * - staged or grid write at F while a commit is pending
     - answered ERROR, the ERROR window includes the edge F
   * - a read or write of ``OVERRUN_COUNT`` or ``DROP_COUNT`` and an event of that count at the edge that
       samples it
     - a read returns the count without the event. The event is counted after the clear, so the count reads 1,
       and an overrun sets ``OVERRUN`` again
   * - a read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` and a core reset
     - the reset clears both counts and ``OVERRUN``. The read is answered ERROR, or with the count if the AHB
       half gave its answer before it saw the reset
   * - a read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` and an AHB reset
     - the read gets no answer, and the count is kept or lost at the point given in Resets_
   * - field start edge F and a pixel transfer at F
     - the pixel belongs to the old field and is transferred; later pixels belong to the new field
   * - ``rt_field_start`` while the previous field is not fully transferred
     - overrun, see `Field start and overrun`_

Field start and overrun
-----------------------

``rt_*`` inputs are registered at the port. The field start edge F is the
edge after the one that samples ``rt_field_start``, and everything that a
field start does happens at F. A pixel transferred at F or earlier belongs
to the old field.

At every field start the engine abandons whatever is left of the
previous field. Lines not yet rendered are skipped, pixels already in the
pipeline are discarded when they reach the output FIFO, and the FIFO is
emptied at F. If any pixel of the previous field
had not been transferred, ``OVERRUN`` is set and ``OVERRUN_COUNT`` is
incremented. The new field's pixel 0 is the first pixel presented
afterwards. Every tag of the texel cache is invalidated before the new
field's first lookup, so every field is rendered from texels fetched during
that field. Tiles still pending or still read by old commands keep their
slots until those finish.

A field with ``ENABLE`` = 0 in the active registers produces no pixels and
sends no requests.

A core reset ends the field in progress, so the next field start counts no
overrun.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``hclk`` cycles (60 ns at the specified clocks)
     - the whole ``clk`` domain and the lanes: tags, FIFOs, commands in flight, the
       active and staged registers, both counts and ``OVERRUN``, both grid buffer indices,
       and the core half of the bridge. The AHB half of the bridge is cleared through its synchronizer.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave and the AHB half of the bridge. The core half of the bridge is
       cleared through its synchronizer; rendering goes on from the front grid
   * - both
     - the longer of the two
     - everything

``rst_n`` is released through a two-flop synchronizer, whose output rises
just after the second rising ``clk`` edge after ``rst_n`` rises. In
functional mode the third edge after ``rst_n`` rises is the first at which
core registers leave reset, the lanes leave it one edge later, and
``fs_req_flush`` falls at the 18th edge. In test mode the synchronizer is
bypassed and ``rst_n`` reaches every core and lane register directly, so a
pulse resets the engine even with ``clk`` stopped. Core and lane registers
then leave reset at the first edge and ``fs_req_flush`` falls at the 16th.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - first transfer accepted after its reset ends
   * - ``hsel`` and the AHB inputs
     - the address phase at the first ``hclk`` edge at which ``hresetn`` is high. Registers of the
       ``hclk`` domain are answered at once. Accesses to the ``clk`` domain are answered ERROR until
       ``STATUS.CORE_RESET`` reads 0. ``STATUS.CORE_RESET`` reads 0 in every read whose address phase
       is 4 or more ``hclk`` edges after ``rst_n`` rises and after the ``hclk`` edge that releases
       ``hresetn``
   * - ``fs_fill_*``
     - the first edge after ``fs_req_flush`` falls. ``fs_req_flush`` is high while ``rst_n`` is low
       and falls at the edge given above. The field store must drop every request it holds and stop
       their beats within that time
   * - ``rt_*``
     - the first edge at which the core is out of reset
   * - ``pix_ready``
     - ignored while the core is in reset; ``pix_valid`` is low then
   * - ``fs_req_valid``
     - low while ``fs_req_flush`` is high

While the core is in reset the AHB side keeps answering its own registers.
While the AHB domain is in reset the core keeps rendering from its front
grid and active registers.

A bridge transfer that a reset of either side cuts short writes either
nothing or exactly the data the host sent, never zeros or stale data. The
core half takes a request only after it has seen ``br_req`` held for three
edges, so a reset before that point writes nothing. A reset after it lets
the write complete with the held data, even where the host is answered
ERROR or gets no answer. A host that sees an ERROR or a reset during a write
must therefore write the register again, which is always safe.

A read of ``OVERRUN_COUNT`` or ``DROP_COUNT`` changes the count, so an AHB
reset during it matters. The core half takes a request at the first ``clk``
edge C at which its synchronized ``br_req`` is high. It issues the request
to the core registers at C + 3, provided it still sees ``br_req`` and the
AHB side out of reset, and the registers sample the read and clear the
count at C + 4. An AHB reset clears ``br_req`` and the AHB side's ready
flag at once, and the core half sees both through two-flop synchronizers.
A reset asserted before edge C + 1 is therefore seen by C + 3, and the read
is dropped with the count kept. A reset asserted after C + 1, three ``clk``
cycles before the clear, comes too late to stop the read. The count is then
cleared at C + 4 and its value is lost with the answer, which the host
never gets. A host that sees an AHB reset during a read of a count must
take the events of that count as unknown.

Latencies
---------

Both latencies are fixed, because the keyer is genlocked.

- A beat registered at the west port at edge E is written into its bank in
  every lane at edge E + 3.
- A command that leaves the delay FIFO's head register at edge p reaches the
  east port as ``pix_valid`` at edge p + 11, with ``pix_ready`` high and the
  output FIFO empty. Each pixel already waiting in the output FIFO adds one
  cycle to that. The limit for both terms together is 14 cycles with the
  FIFO empty.

At the ports the two show together. When the head command waits only for
the last tile it reads, and that tile's last beat is sampled at the west
port at edge E, the beat is written at E + 3, the slot's pending flag clears
at that edge, the command leaves at E + 4 and its pixel is presented from
edge E + 15, provided no other beat is then in the west port register for a
bank the command reads, a credit is free and ``pix_ready`` is high.
