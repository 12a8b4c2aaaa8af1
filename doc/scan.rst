Scan chains and the shift simulation
====================================

Every flop of the engine is a scan flop (``sg13g2_sdfrbp_1``, or
``sg13g2_sdfrbp_2`` where the layout needs a stronger output) with an
asynchronous reset. The spare flops are the exception. Their reset is tied
inactive and their data input tied, and they are clocked, enabled and
chained like any other flop (physical design notes, "Spare cells").
``clocked`` in ``reset_sync``, the stage that gives ``rst_clocked_n``, has
no reset either. The RTL declares the scan ports and ties the outputs low.
The layout flow swaps the flops after the floorplan and stitches the chains
after a first global placement, by location, as the physical design notes
describe under Scan. A chain holds flops of one clock only, never ends on a
synchronizer's first stage, and holds at most 1,500 flops. Its last flop
drives the ``scan_out`` port through a buffer.

- The lane has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``.
- The top has nine ``clk`` chains on bits 0 to 8 and one ``hclk`` chain on
  bit 9. Bits 10 to 17 are wired in the RTL to the lanes' own ports, so lane
  ``i``'s chains 0 and 1 are top chains 10 + 2i and 11 + 2i.
- ``scan_en`` selects the scan input of every flop and is the test enable of
  every clock gate, so gated registers shift too.
- ``test_mode`` takes ``rst_n`` past the reset synchronizer and past the lane
  reset register straight to every core and lane reset pin. The lane reset
  register is itself a scan flop, and without this bypass the zeros shifted
  through it would clear the lanes' chains (design review, R5).

Shift mode
----------

The tester holds ``test_mode`` and ``scan_en`` at 1 and runs ``clk`` and
``hclk`` at 40 ns. It pulses ``rst_n`` and ``hresetn`` low to clear every
flop with a reset, then holds both high for as long as it shifts, because in
test mode a low ``rst_n`` clears every chain at once. The spare flops and
``clocked`` keep whatever they held until the first bits shifted in reach
them, so the first unload after a power-up carries unknown bits at their
places in the chain. The stitch step's report of each level
(``scan_chains.txt``) gives those places.

Shift simulation
----------------

``make scan-shift-lane`` and ``make scan-shift-top`` check the chains of the
newest layout database of each level (placed now, routed once the flow gets
there). For the top, the top's netlist holds the lanes as hardened blocks,
so the lane's own stitched netlist is bound under ``u_lane0`` to ``u_lane3``.
The simulator runs the gate-level netlists with the PDK's cell and SRAM
models, timing off, every register starting unknown.

``scripts/scan_shift.py`` reads the netlist and follows each ``scan_in`` bit
through buffers, inverters, the flops' ``SCD`` to ``Q`` and the lane
instances' scan ports to a ``scan_out`` bit. It records a fault when a chain
stops, forks, ends on the wrong port, differs in length from the stitch
step's report, or holds more than 1,500 flops, and when any flop is on no
chain. It then writes the testbench, which carries these faults and fails on
them, so that the simulation always runs.

The testbench does the following:

- Clears every flop that has a reset with a reset of four cycles in shift
  mode, then releases ``rst_n`` and ``hresetn``. The clock runs during the
  reset, so each flop without a reset (a spare flop or ``clocked``) takes
  the value of the flop before it in the chain on each of those four edges.
- Shifts the longest chain's length plus 128 bits into every chain at once,
  ``0011 0101`` and then random bits, a different stream for each chain.
- Samples every ``scan_out`` before each rising edge and looks for the
  smallest shift count after which the output repeats its input stream bit
  for bit to the end. That count must equal the traced and the stitched
  length.
- Allows an unknown sample exactly where a flop whose reset is tied inactive
  (a spare flop or ``clocked``) reaches the output, and nowhere else. The
  script finds such a flop by its ``RESET_B`` on a constant 1 or a high tie
  cell. Flop i of a chain of length L, counted from 0 at the chain's input,
  reaches the output at sample L - 2 - i, and the testbench carries the
  allowed samples of each chain as a mask. An unknown sample anywhere else
  fails the chain, and the allowed ones are counted and printed. Each
  allowed sample shows one such flop's starting value, before the pattern
  starts at sample L - 1, so the allowance covers no bit of the pattern.
- At the top, checks in every shift cycle that the four lane reset pins are
  high, and counts the cycles in which the lane reset register holds 0. The
  reset leaves it at 0 until the stream reaches it, so the lanes shift for
  many cycles with that register at 0, and the count must not be zero.

A fault is reported per chain, and the last line is ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``.

Results
-------

Both runs are on the routed databases (``6_final``) of release 1.1, runs
warp_lane-18 and warp_top-27, in ``make signoff-own`` of that build. The
spare flops are chained as the stitch placed them, 22 in each lane (11 a
chain) and 78 at the top.

Lane: ``make scan-shift-lane``, 836 shifts, simulation 0.4 s. It passes.

Top: ``make scan-shift-top``, with the routed lane netlist under each of
``u_lane0`` to ``u_lane3``, 1,432 shifts, simulation 1.7 s. It passes. Every
chain shifts at exactly its stitched length, and the lane reset pins stay
high in every shift while the lane reset register holds 0 for 1,278 of the
1,432 shifts (R5).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - stitched, traced and seen in the simulation
     - spare flops
     - unknown samples, all allowed
   * - lane 0, 1
     - ``clk``
     - 708, 707
     - 11, 11
     - 0, 3
   * - top 0 to 8
     - ``clk``
     - 1,304 each, chain 8 1,301
     - 8, 12, 8, 9, 9, 8, 12, 4, 8
     - 0
   * - top 9
     - ``hclk``
     - 118
     - 0
     - 0
   * - top 10 to 17
     - ``clk``, through the lanes
     - 708, 707 for each lane
     - 11, 11 for each lane
     - 0, 3 for each lane

Most spare flops are known by the time they reach the output. The four
clock edges of the reset shift the cleared flop (or the low ``scan_in``)
before each spare flop into it, so only a run of more than four spare flops
in a row keeps unknown values. Lane chain 1 has one run of seven, where the
three grid clusters over the window region and four clusters added beside
it were stitched in a row, and its last three flops give the three unknown
samples. Every other run is shorter.

Earlier layouts without spare flops had lane chains of 697 and 696 flops
and top chains of 1,295 (runs warp_lane-10 and warp_top-15, 825 and 1,423
shifts), and there no sample could be unknown. The first top netlist
had four ``clk`` chains of about 2,660 flops, over the 1,500-flop limit,
which this check failed; the top now has nine (R10).

The check was seen to fail on each of these damaged inputs, the lane's on
the layout of run warp_lane-10 and the top's on that of run warp_top-15:

.. list-table::
   :header-rows: 1

   * - damage
     - command
     - result
   * - scan input of the middle flop of lane chain 0 left open
     - ``make scan-shift-lane SCAN_DAMAGE=cut``
     - the trace stops after 348 flops and leaves 697 flops on no chain.
       Chain 0 shows 477 unknown samples and never the pattern
   * - scan inputs of one flop in each lane chain swapped
     - ``make scan-shift-lane SCAN_DAMAGE=swap``
     - traced lengths are 348 and 1,045 against 697 and 696, and each chain
       ends on the other's port. Neither output shows its pattern
   * - lane reset pins driven by the lane reset register, with no test-mode
       bypass
     - ``make scan-shift-top SCAN_DAMAGE=lane-reset``
     - the lane reset pins are low in 8,296 samples, and the lanes' chains
       never show the pattern

Four-state simulation
---------------------

``make sim-four-state`` runs the top's RTL with ``tests/fourstate_tb.sv`` in
four states, with every register unknown at the start and no random or zero
start. The clocks run at 7.2727 ns and 20 ns, and all inputs are idle. Both
resets are asserted at the start and held for exactly their minimum lengths
(``rst_n`` 60 ns, ``hresetn`` four ``hclk`` cycles, released just after an
``hclk`` edge). From the first edge of its own clock after each release,
every change of ``pix_valid``, ``fs_req_valid`` and ``fs_req_flush``, and of
``hreadyout`` and ``hresp``, must give 0 or 1. The data outputs and
``scan_out`` are not checked. After 3 us the bench reads ``CORE_STATUS``
through the bridge, then applies each reset alone at its minimum length, and
ends 1 us after the last.

It passes: 879 ``clk`` and 319 ``hclk`` edges with no unknown control
output, and the read answered OKAY with 0 after 9 wait states. The
simulation took 0.2 s in ``make signoff-own`` of release 1.1.

It was seen to fail on a copy of the RTL in which the ``pix_valid`` register
of the output FIFO has lost its reset (``make sim-four-state
FOUR_STATE_DAMAGE=pix_valid``): ``pix_valid`` is unknown from the first
checked edge at 61.8 ns to the end.

What is not checked
-------------------

- Capture mode and test patterns. The shift checks only the chains.
- Shift timing. Zero-delay simulation shows connectivity only, and shift
  timing is judged by sign-off's shift mode with extracted parasitics.
- Delays. The routed netlists shift with zero-delay models, so the runs
  show the chains' connections and order, not their timing.
- The allowance itself on a damaged input. It has been seen to pass with
  the spare flops' unknown samples, not to fail on an unknown elsewhere.
  The damaged inputs above were run before it existed.
