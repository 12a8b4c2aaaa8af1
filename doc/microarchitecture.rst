Microarchitecture
=================

The top level is split into four groups of units that meet at the signals
below. Every signal is in the ``clk`` domain unless it says otherwise, every
register has an asynchronous active-low reset from ``rst_core_n`` except
those that drive the grid SRAMs (see ``rst_clocked_n``), and a "pulse" is
high for exactly one cycle.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - contents
   * - ``warp_top``
     - port registers for ``rt_*``, reset synchronizer, lane reset register and its test bypass,
       instances of every unit and of the four lanes
   * - ``ahb_slave``
     - ``hclk`` registers, AHB-Lite protocol, the AHB half of the bridge
   * - ``bridge_core``
     - the core half of the bridge
   * - ``core_regs``
     - staged and active registers, commit, status counters, ``fs_req_flush``
   * - ``grid_buffer``
     - the two grid SRAMs, the host port to the back buffer and the render port to the front
   * - ``sequencer``
     - field start, line and pixel counts
   * - ``spline_eval``
     - line and patch set-up on one multiply-accumulate unit, per-pixel stepping, skid FIFO
   * - ``tag_unit``
     - window rows, tag array, lookups, victims, references, requests, command writing
   * - ``fill_queue``
     - west port register, slot check, bank and address, completion
   * - ``fill_station``
     - one station of one lane's fill path
   * - ``delay_fifo``
     - the two 2P SRAMs, capture, prefetch, head register and issue decision, issue register
   * - ``footprint``
     - weights from phase and scale, two stages
   * - ``output_fifo``
     - pixel-valid pipeline, output station, 24-entry FIFO, credits, discard at field start,
       overrun detection, east port register
   * - ``warp_lane``
     - lane partition: the four banks ``u_bank0`` to ``u_bank3``, ``lane_window``,
       ``lane_hfilter``, ``lane_vfilter``
   * - wrappers
     - ``sram_256x48``, ``sram_2p_256x32``, ``sram_256x64``, ``clock_gate``, ``sync_bit``,
       ``reset_sync``

Common signals
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``rst_core_n``
     - synchronized core reset (``reset_sync``), low while the core is in reset
   * - ``rst_clocked_n``, ``rst_test_n``
     - the core reset for the registers that drive the grid SRAMs' pins and decide what they
       do: ``creq_*`` in ``bridge_core``; ``hg_*`` and ``commit_pending`` in ``core_regs``;
       ``grid_front`` in ``grid_buffer``; ``fetch_active`` and ``fetch_address`` in
       ``spline_eval``; and the ``rt_field_start`` port register in ``warp_top``. In functional
       mode ``rst_clocked_n`` is a synchronous reset from a chain of its own in ``reset_sync``.
       It falls at the first ``clk`` edge after ``rst_n`` falls and rises with ``rst_core_n``,
       so a core reset never moves a grid macro's enable, write enable, address, data or mask
       between two edges. In test mode ``rst_test_n`` takes ``rst_n`` to their reset pins, as
       for every other core register
   * - ``field_start``
     - the ``rt_field_start`` port register in ``warp_top``, high in the cycle before the field
       start edge F. Every unit acts on it at F
   * - ``act_*``
     - active registers from ``core_regs``: ``act_enable``, ``act_interlace``, ``act_width[10:0]``,
       ``act_lines[10:0]``, ``act_pw[7:0]``, ``act_ph[7:0]``, ``act_ustep[23:0]``,
       ``act_vstep[23:0]``. They change only at F
   * - ``field_parity``
     - parity of the field, registered at F

Bus group: ``ahb_slave``, ``bridge_core``, ``core_regs``, ``grid_buffer``
-------------------------------------------------------------------------

The bridge carries one transfer at a time. The AHB half holds ``br_req``
(level), ``br_write``, ``br_addr[11:2]`` and ``br_wdata[31:0]`` stable
until it sees ``br_ack`` high through its synchronizer, then drops
``br_req``; the core half drops ``br_ack`` when it sees ``br_req`` low. The
AHB half raises ``br_req`` only while its synchronized ``br_ack`` is low.
The core half returns ``br_error`` and ``br_rdata[31:0]`` stable while
``br_ack`` is high.

``bridge_core`` presents each transfer once to ``core_regs`` as
``creq_valid`` (pulse), ``creq_write``, ``creq_addr[11:2]`` and
``creq_wdata[31:0]``, and takes the answer ``cresp_valid`` (pulse),
``cresp_error`` and ``cresp_rdata[31:0]``, which ``core_regs`` gives within
four cycles.

``grid_buffer`` host port: ``hg_valid`` (pulse), ``hg_write``,
``hg_addr[8:0]`` (point n in 8:1, 0 for x and 1 for y in bit 0),
``hg_wdata[23:0]``; answer ``hg_done`` (pulse, two cycles later) with
``hg_rdata[23:0]``. Render port: ``grid_rd_en`` and ``grid_rd_addr[7:0]``
in cycle n read the front buffer at edge n + 1, and ``grid_rd_data[47:0]``
(x in 47:24, y in 23:0) holds the word from just after edge n + 2. The
front buffer index ``grid_front`` toggles at F when a commit is pending.

Status inputs to ``core_regs``: ``field_active`` (level, from the
sequencer), ``overrun_event`` (pulse, from ``output_fifo``),
``beat_dropped`` (pulse, from ``fill_queue``), ``line_start_q`` and
``field_start`` for ``LINE_COUNT``. Output ``fs_req_flush`` (registered,
high while ``rst_core_n`` is low and for 16 cycles after).

Front group: ``sequencer``, ``spline_eval``
-------------------------------------------

The sequencer hands each output line to the spline evaluator on a valid and
ready handshake (``line_valid``, ``line_ready``) with the line's patch row
``line_patch_row`` (j), its row in the patch ``line_row_in_patch`` (rr) and
``line_last``. The spline evaluator returns ``field_done`` once the tag unit
has taken the field's last position, which ends ``field_active``.

The spline evaluator delivers one source position a cycle at most, in
raster order, on a valid and ready stream to the tag unit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``pos_valid``, ``pos_ready``
     - handshake, transfer when both are high
   * - ``pos_x[23:0]``, ``pos_y[23:0]``
     - X and Y, 18.6 texels, two's complement
   * - ``pos_qx[1:0]``, ``pos_qy[1:0]``
     - scale codes
   * - ``pos_first``
     - first pixel of a line

At ``field_start`` the spline evaluator empties its skid FIFO and abandons
the line in progress; the first position after F is pixel 0 of line 0 of
the new field.

Cache group: ``tag_unit``, ``fill_queue``, ``delay_fifo``, ``footprint``, ``output_fifo``
------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - signal
     - from
     - meaning
   * - ``cmdw_valid``, ``cmdw_data[63:0]``, ``cmdw_ready``
     - tag unit
     - command write into the delay FIFO; ``cmdw_ready`` is low when it is full
   * - ``slot_pending[63:0]``
     - tag unit
     - pending flag of each slot
   * - ``rd_release[3:0]``, ``rd_release_slot[23:0]``
     - delay FIFO
     - at edge p + 2 of a command issued at p, one release for each enabled bank, with its slot
       in bits 6b+5:6b. The tag unit decrements the references at that edge
   * - ``req_valid``, ``req_slot[5:0]``, ``req_y[17:0]``, ``req_x[17:0]``
     - tag unit
     - a request, registered, also driving ``fs_req_*``
   * - ``fill_done``, ``fill_done_slot[5:0]``
     - fill queue
     - in the cycle before the edge that writes a slot's 16th beat in every lane; the tag unit
       clears that slot's pending flag at that edge
   * - ``port_beat_valid``, ``port_beat_bank[1:0]``
     - fill queue
     - the beat in the west port register and the bank it will write, for the issue decision
   * - ``lane_fill_*``
     - fill stations
     - ``fill_valid``, ``fill_bank``, ``fill_addr``, ``fill_data`` of each lane
   * - issue register outputs
     - delay FIFO
     - the command leaving at p, driving every lane's ``cmd_*`` from p; ``cmd_pixel`` also marks
       a pixel command for the output pipeline
   * - ``credit_return``
     - output FIFO
     - pulse, one credit back to the issue decision
   * - ``pix_wr_count``
     - tag unit
     - pulse for each pixel command written, for the discard count at a field start

The fill queue keeps the outstanding requests in order (slot and y mod 4),
written from ``req_valid``. A beat is taken only if ``fs_req_flush`` is low
and its slot equals the oldest outstanding request; its word index is that
request's beat count.

At a field start the output FIFO discards its entries and every pixel
command that was written into the delay FIFO before F and has not yet
reached it, by counting: a pixel arriving at the FIFO input is dropped while
the discard count is non-zero.
