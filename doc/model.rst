Reference model
===============

The reference model is a second, independent reading of the specification
in plain Python (standard library only). It gives the expected pixels of
every test case bit for bit, and it estimates the engine's rate in pixels
per cycle, which is how we checked the tile shape before the tag unit was
written. It is written from the specification and the interface note, not
from the RTL.

Neither part models the register file, so release 1.3, which changes only
how ``OVERRUN_COUNT`` and ``DROP_COUNT`` are cleared and the value of
``ID``, leaves the model as release 1.2 has it. The testbench checks the
counts against the interface note (verification notes, "Counts cleared by a
read").

Pixel model
-----------

``model/warp_model.py`` follows the specification's sections on output
geometry, spline arithmetic, footprint weights and filter formula by
formula:

- frame row from line and parity, patch row and column, step in the patch;
- field constants h1 to h3, line set-up (t, N, M, C, D), patch set-up (A, F, U with div36);
- Newton stepping of the F and U registers in 48-bit two's complement;
- X, Y, phases, the Jacobian terms (doubled per line when interlaced) and the scale codes;
- the blended linear and tent weights, the horizontal and vertical passes, round and clamp;
- the source picture of the test cases, with the fixed value outside it.

We round X and Y to the nearest 1/64 texel, X = (F0 + 2^19) >> 20, which is
the same as starting F0 at div36(A0 · 2^32) + 2^19. Note that div36 comes out
slightly low (36 K = 2^32 − 4), so a truncated F0 >> 20 would put every exact
grid position 1/64 texel short. The identity grid would then blend in 2/128
of the neighbouring texel instead of passing the picture through unchanged.

The same file holds the cache addressing (word index, tile origin
64 k + 17 (y mod 4), bank, address, window offset) and the sustained
workload's grid. Two points of the workload need a choice:

- Grid columns 17 and 18 lie at u = 1920 and 2040. Column 18 is past the fold top
  (u > 1440 + R), where asin has no value, so it takes the fold top, 1440 + R π / 2 = 2310.2.
  The patch derivative at the right edge then comes out close to the curl's compression of 2.
- The ripple's period is 500 frame rows. A period of 240 would put every grid row (a multiple
  of 120 frame rows) on a zero of the ripple, so the grid would carry none of it.

Cache path
----------

``model/rate.py`` runs the tag unit, the fill path, the delay FIFO and the
issue rule cycle by cycle. With checking on, it also carries the texels
through the banks and window registers. Every fill beat is written into its
bank at E + 3 and every command reads its banks at p + 2. At each pixel
command the model checks that every window row holds words W_A and W_A + 1
of the right source row, then filters the pixel from the window registers
with the lane's offset rule e_k = (offset − k) mod 4. A fill write and a read
of one bank at the same edge is an error.

The case generator runs every case through this path as well as through
the direct formulas and stops if they differ. Each of these faults, put into
a copy of the model, stopped the generator:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - how it was caught
   * - positions truncated instead of rounded
     - identity pixel 0 of line 0 is not its source texel
   * - lane offset taken as (offset + k) mod 4
     - cache path and direct rendering differ
   * - issue ignores the beat in the west port register
     - fill write and read of one bank at the same edge
   * - victims chosen regardless of references
     - row 0 read the wrong tile
   * - issue ignores pending slots
     - row 0 read a word that was never written
   * - no read when B holds W_A
     - window row 1 holds the wrong words
   * - both zoom fields given one seed
     - zoom fields do not differ

Rate estimate
-------------

The rate model follows the specification's rules for windows, commands,
the tag array, issue and hazards:

- The spline evaluator delivers one position a cycle.
- Each window row reads nothing, one word or two (a jump) for each pixel. The reads are packed
  greedily, rows 0 to 3 in order, into commands with at most one word for each bank and
  each row and at most two banks. Every command but the last is fetch-only.
- The tag unit writes one command a cycle. It does all lookups of a pixel at once and stalls
  when the pixel's misses outnumber the free victims.
- The tag array has 64 slots. A victim is the least recently looked-up slot with no reference
  and no pending flag, lowest index on a tie. A command holds a reference on each slot it reads
  until its bank read, and a window row holds one on its current slot.
- Requests leave one a cycle. The field store registers the first beat at the west port 120
  cycles after the request, sends 16 beats back to back, and serves requests in order, one beat
  a cycle.
- A beat is written at E + 3, and the slot's pending flag clears with its 16th beat.
- The head command leaves when none of its slots is pending, the beat registered one edge
  earlier writes none of its banks, and (for a pixel) one of 24 credits is free.
- The delay FIFO holds 256 commands, and a command can leave 4 cycles after it was written at
  the earliest. A credit returns 13 cycles after its command left, with ``pix_ready`` high.

It leaves out the time of the line set-up (assumed hidden behind the
previous line), the skid FIFO, back-pressure at the pixel port, field
starts in the middle of a field, resets and the AHB side. The rate is
pixels divided by the cycles from the field start to the last pixel at the
east port, so the start-up of about 200 cycles is included.

Results
-------

All figures below are printed by ``make rate``, which runs
``python3 model/rate.py --lines 540 --table-lines 16``.

On the sustained workload (the whole 1080i field, 540 lines of 1920 pixels)
the model gives **0.830 pixels per cycle**, which is 38% above the 0.6 target
and 54% above the 0.54 that HD lines need. The field needs 1.100 beats a
pixel and 1.002 commands a pixel. The head waited 210,567 cycles for a beat
on one of its banks, 193 cycles for pending slots (all at the field start)
and never for a credit, and the tag unit never ran out of victims. Tiles of
64 x 1 therefore reach the target with margin.

The table gives the rate against the source slope along a line (rows a
pixel) and the horizontal compression c, on 16 lines of a 1080i field with
the mapping x = c u and y = s u + r / 2. Each entry is the rate in pixels per
cycle and the fill traffic in beats per pixel.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - slope
     - c = 1
     - c = 1.5
     - c = 2
   * - 0
     - 0.852 / 1.04
     - 0.644 / 1.54
     - 0.455 / 2.04
   * - 0.05
     - 0.534 / 1.87
     - 0.424 / 2.36
     - 0.347 / 2.88
   * - 0.1
     - 0.369 / 2.71
     - 0.314 / 3.18
     - 0.271 / 3.68
   * - 0.2
     - 0.228 / 4.38
     - 0.206 / 4.86
     - 0.187 / 5.33
   * - 0.5
     - 0.106 / 9.41
     - 0.102 / 9.78
     - 0.097 / 10.28

Without slope the rate is held by the issue rule rather than by the fill
port. While beats arrive back to back, the head command waits a cycle
whenever the beat ahead of it writes one of its banks. On the workload that
costs 0.20 cycles a pixel (210,567 waits for 1,036,800 pixels).

Slope costs more than its extra beats. Every change of yi along a line
makes all four window rows jump. With reads of all four banks in one
command, such a command could leave only in a cycle with no beat in the west
port register, and at a slope of 0.05 the rate was 0.35 pixels per cycle.
Commands now read two banks at most, which raised it to 0.53, close to the
0.53 that the fill port alone allows (1 / 1.87). The rate of warps with
slope is a limit of the engine, not a target.

Known fault
-----------

The rate model can approve a pixel whose earlier allocation then evicts a
slot that a later lookup of the same pixel expected to hit, and it then
stops with "no victim". It was seen with a random grid on a 128 x 40 field
with PW = 32 and PH = 34; the test cases avoid that geometry. The pixel
model is not affected.

