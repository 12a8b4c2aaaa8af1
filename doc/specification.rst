Warp engine specification
=========================

The warp engine maps every output pixel of a video field to a position in
the source field through a bicubic B-spline mesh, gathers the 4 x 4 source
neighbourhood of that position from a texel cache, and filters it with a
separable kernel that widens under compression. It delivers one pixel of Y,
Cb, Cr and key, 12 bits each, per cycle of the 137.5 MHz core clock while
the cache hits, and holds 0.6 pixels per cycle on the sustained workload
defined below. The chip carries two engines, one per effects channel.

The design has one top level (``warp_top``) and four identical hardened lane
partitions (``warp_lane``, instances ``u_lane0`` to ``u_lane3`` for Y, Cb,
Cr and key). The ports, registers and reset behaviour are in the interface
note. The floorplan, clocking, power grid and bus plan are in the physical
design notes.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - job
   * - sequencer
     - top
     - starts a field at ``rt_field_start``, swaps the grid buffers when a commit is pending, and
       counts the lines and pixels of the field
   * - spline evaluator
     - top
     - per line, interpolates the grid columns vertically with one time-shared multiply-accumulate
       unit; per patch, sets up forward differences; per pixel, steps x, y and the Jacobian terms.
       Feeds the tag unit through a skid FIFO
   * - tag unit
     - top
     - tracks the four window rows, looks up every tile that a row enters in a 64-entry fully
       associative tag array, allocates and requests misses, and writes gather commands
   * - fill queue
     - top
     - takes beats from the west port, checks their slot, computes each beat's bank and address,
       and clears a slot's pending flag once its last beat is written
   * - delay FIFO
     - top
     - 256 commands of 64 bits in two 256 x 32 two-port SRAMs, with a capture register and a
       two-entry prefetch ahead of the head register; issues commands to the lanes
   * - footprint unit
     - top
     - turns the phase and scale of the issued command into eight weights, in two cycles
   * - lane
     - lane
     - four cache banks, window registers and texel select, horizontal pass, vertical pass,
       round and clamp
   * - output FIFO
     - top
     - 24 entries of 48 bits; drives the east port and returns credits to the issue logic
   * - AHB slave and bridge
     - top
     - register file in ``hclk``, four-phase bridge to the core-side registers and the back grid

Output geometry
---------------

A field has ``LINES`` lines of ``WIDTH`` pixels. Output line l is frame row
r = 2 l + parity when ``INTERLACE`` is set and r = l otherwise, where the
parity is the one given with ``rt_field_start``. The frame is cut into patch
rows of ``PH`` frame rows and patch columns of ``PW`` pixels. Frame row r
lies in patch row j = r div PH at row rr = r mod PH. Pixel px of a line lies
in patch column i = px div PW at step p = px mod PW. Patch (i, j) is shaped
by the 16 grid points of columns i to i + 3 and rows j to j + 3. The largest
case is 1920 x 1080 with PW = PH = 120 on a 19 x 12 grid, so 16 x 9 patches.
The host must keep j + 3 <= 11 and i + 3 <= 18 for every pixel it asks for.
The patch set-up takes about 97 cycles of the shared multiply-accumulate
unit, so the spline evaluator delivers about PW / 97 positions a cycle for
PW below 97 and 0.99 at PW = 120. Narrow patches are therefore a rate limit
of the engine.

Grid points are source positions in texels of the source field, signed with
18 integer and 6 fraction bits. The host keeps them within plus or minus
2^16 texels, PW within 16 to 128 and PH within 16 to 255. With those bounds
every quantity below fits the register widths given, and the arithmetic is
exact in the RTL and in the reference model.

Spline arithmetic
-----------------

All values are integers. ``>>`` is an arithmetic right shift (it rounds
towards minus infinity), products and sums are exact, and no other rounding
happens.

Field constants, from the active ``USTEP`` (h1, 24 fraction bits):

- h2 = (h1 · h1) >> 16 and h3 = (h2 · h1) >> 24, both with 32 fraction bits.
- K = 119304647, which is round(2^32 / 36), and div36(v) = ((v >> 28) · K) >> 32.

Line set-up, for frame row r at patch row j and row rr:

- t = (rr · VSTEP) >> 8, limited to 65535. Then t2 = (t · t) >> 16 and t3 = (t2 · t) >> 16.
- Basis weights, six times the uniform cubic B-spline basis with 16 fraction bits:
  N0 = 65536 − 3t + 3t2 − t3, N1 = 262144 − 6t2 + 3t3,
  N2 = 65536 + 3t + 3t2 − 3t3, N3 = t3.
- Their derivatives in t, scaled alike:
  M0 = −196608 + 6t − 3t2, M1 = −12t + 9t2, M2 = 196608 + 6t − 9t2, M3 = 3t2.
- For each grid column c and coordinate Q (x or y), with G(k) the grid value Q of point (c, j + k):
  C_Q(c) = Σ N_k · G(k) and D_Q(c) = (((Σ M_k · G(k)) >> 8) · VSTEP) >> 16.
  C is six times the column's position and D six times its derivative per frame row, both in
  units of 2^−22 texel.

Patch set-up, for patch column i and each of the four sets S (C_x, C_y, D_x,
D_y), with c_k = S(i + k):

- A0 = c0 + 4 c1 + c2, A1 = 3 (c2 − c0), A2 = 3 (c0 + c2) − 6 c1, A3 = 3 (c1 − c2) + c3 − c0.
- F0 = div36(A0 · 2^32), F1 = div36(A1 · h1 · 2^8 + A2 · h2 + A3 · h3),
  F2 = div36(2 A2 · h2 + 6 A3 · h3), F3 = div36(6 A3 · h3).
- For the two position sets only: U0 = div36(A1 · h1 · 2^8), U1 = div36(2 A2 · h2 + 3 A3 · h3),
  and U2 = F3.

F0 to F3 are the forward differences of the set's cubic over the pixel steps
of the patch, in units of 2^−26 texel. U0 to U2 are those of the analytic
derivative of the position along the line, in 2^−26 texel a pixel. After
each pixel the registers step: F0 += F1, F1 += F2, F2 += F3, U0 += U1,
U1 += U2. At step p, F0 therefore equals the Newton form
F0 + p F1 + C(p, 2) F2 + C(p, 3) F3 of the set-up values, with no
accumulated error. All F, U registers are 48-bit two's complement.

Per pixel:

- Source position X = (F0 of C_x + 2^19) >> 20 and Y = (F0 of C_y + 2^19) >> 20, 24 bits with 6
  fraction bits. The position is rounded because div36 comes out slightly low (36 K = 2^32 − 4),
  so a grid point on an exact texel would otherwise land 1/64 texel short.
  xi = X >> 6 and the phase φx = X & 63; yi and φy alike.
- Jacobian: xu = U0 of C_x, yu = U0 of C_y (per pixel), xv = F0 of D_x, yv = F0 of D_y (per frame
  row), all in 2^−26 texel. In interlaced mode xv and yv are doubled, to give the change per
  output line.
- Scale: sx = max(abs(xu), abs(xv)) and sy = max(abs(yu), abs(yv)). Each is quantized to
  q = 0 below 1.25, 1 below 1.5, 2 below 1.75 and 3 otherwise, in texels (83886080,
  100663296 and 117440512 in units of 2^−26).

Footprint weights
-----------------

Each axis has four taps (TAPS = 4), at the texels xi − 1 to xi + 2 (and yi −
1 to yi + 2). Tap j lies j − 1 − φ/64 texels from the sample point. Weights
are unsigned 8-bit numbers in units of 1/128 and add up to exactly 128.

- Linear kernel: w1 = (0, 128 − 2φ, 2φ, 0).
- Tent of radius 2: w2_0 = (64 − φ) >> 1, w2_1 = (128 − φ) >> 1, w2_2 = (64 + φ) >> 1.
- Blend by the axis's scale code q, with a = 0, 1, 2, 4 for q = 0 to 3:
  w_j = (w1_j · (4 − a) + w2_j · a) >> 2 for j = 0 to 2, and w_3 = 128 − w_0 − w_1 − w_2.

At q = 0 the kernel is linear interpolation, which passes an unwarped
picture through unchanged. At q = 3 it is the tent of radius 2, which halves
the bandwidth for a 2x compression. The eight weights travel to the lanes on
``cmd_weight``.

Filter
------

For each window row k (source row yi − 1 + k) and texels T(k, j) of the taps:

- Horizontal pass: H_k = (Σ_j wx_j · T(k, j) + 8) >> 4, 15 bits.
- Vertical pass: V = Σ_k wy_k · H_k, and the result is min(4095, (V + 512) >> 10).

Texel cache
-----------

A tile is 64 texels of one source row. The tiles of source row y start at
column 64 k + 17 (y mod 4), where y mod 4 is the low two bits of y. So texel
x of row y has the word index W = (x − 17 (y mod 4)) >> 2, lies in tile
k = W >> 4 at word w = W mod 16, and is texel (x − 17 (y mod 4)) mod 4 of
that word. The four rows of a window therefore cross word boundaries on four
different pixels and enter new tiles about 17 pixels apart.

The tag array has 64 slots, shared by all lanes. A slot holds a tile's row y
and index k, a valid flag, a pending flag, a reference count and its time of
last use. Word w of the tile in slot s of row y lives in bank (y + w) mod 4
at address 4 s + (w >> 2). A fill beat carries one word for all four lanes,
so a tile's 16 beats rotate over all four banks.

Window and commands
-------------------

Each lane keeps two words, A and B, for each window row k (source row
y_k = yi − 1 + k). For a pixel the window is right when A holds word W_A =
W(xi − 1, y_k) and B holds W_A + 1, so that the row's four taps lie within
A and B. Texel xi − 1 is then texel e_k = (xi − yi − k) mod 4 of A, because
17 ≡ 1 (mod 4).

A bank read for row k shifts the row: A takes B, and B takes the word read.
The tag unit keeps, for each row, the word now in B and its slot, and for
each pixel decides:

- B already holds W_A + 1: nothing to read.
- B holds W_A: read W_A + 1 (one shift).
- Otherwise, or when yi has changed, or at the start of a line: read W_A and then W_A + 1
  (two shifts, a jump).

A command reads at most one word from each bank, at most one word for each
row, and at most two banks. A command that reads all four banks could only
leave in a cycle with no beat at the west port, which a stream of fills
seldom leaves, so jumps are split into reads of two banks. When the reads for
a pixel do not fit one command, the tag unit first
writes fetch-only commands (``nopix`` set) with the earlier reads, then the
pixel command with the rest. A row's reads keep their order.

A word of a row that lies in the row's current tile uses the row's current
slot with no lookup. A word in another tile is looked up by (y, k):

- Hit: the slot is taken, pending or not.
- Miss: the victim is a slot with no reference and no pending flag, the least recently used
  by an approximate measure. Each slot's age counts lookup edges since its last use and stops
  at 63, and the search over the 64 slots is pipelined, so its candidate can be up to four
  edges old (it is checked again when taken). Ties, and slots older than 63, go by the
  search's fixed order, which the specification leaves open. Its tag is rewritten at once and marked pending, and a
  request goes out with the slot, y and the tile's origin 64 k + 17 (y mod 4). A later lookup of
  the same tile hits the pending slot and sends nothing.
- No victim: the tag unit stalls until a reference is released. The head command's tiles are
  always requested already, so the stall ends.

References:

- A command takes one reference for each bank read, also for a read from the row's current
  slot without a lookup, and releases one for each enabled bank at its read edge p + 2. Two
  reads of one slot take two and release two at the same edge.
- A window row takes one when a lookup moves it to a slot, and releases it when it moves again
  or at the field start edge F.
- A count adds and subtracts at the same edge. A command never reads one slot twice, because
  its reads come from different window rows, which are different source rows and so different
  tiles. At most 263 commands (256 in the FIFO, capture, prefetch, head and the ones in
  flight) and the four rows hold a slot, so a count needs 9 bits.
- Victim choice and hits see the tag array as it was before the edge, so a slot released or
  filled at edge n can be a victim from n + 1. Where several lookups are done in one edge, their
  victims are different slots and later lookups see the tags written by earlier ones.
- A command is written into the delay FIFO only when all its reads are resolved. While it
  waits for a victim, the tag unit keeps the references it has taken.
- No slot is allocated while ``fs_req_flush`` is high; a miss waits until the flush ends.

At a field start, every tag is made invalid and every row's window state is
forgotten before the new field's first lookup. The command being built is
abandoned and its references are released. Pending flags and references of
commands already written stay until those commands and fills finish.

A beat whose slot matches the oldest outstanding request is taken, even if
the field store sent it before a core reset. Only the field store's duty to
drop its requests while ``fs_req_flush`` is high prevents that, which is why
the flush lasts 16 cycles past the reset. The protocol models in the
protocol notes check these rules.

Command format
--------------

A command is 64 bits, as written into the delay FIFO:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11 b + 10 : 11 b (b = 0 to 3)
     - bank b: enable (bit 11 b + 10), window row (11 b + 9 : 11 b + 8), address (11 b + 7 : 11 b)
   * - 45:44
     - offset (xi − yi) mod 4
   * - 46
     - ``nopix``: fetch-only, produces no pixel
   * - 52:47
     - φx
   * - 58:53
     - φy
   * - 60:59
     - horizontal scale code qx
   * - 62:61
     - vertical scale code qy
   * - 63
     - reserved, written as 0

Issue and hazards
-----------------

The head command leaves at edge p only when all three hold:

- none of the slots it reads (address bits 7:2 of each enabled bank) is pending;
- the fill beat registered at the west port at edge p − 1, if any, writes none of the banks it
  reads (that beat is written at p + 2, the edge at which the command reads);
- for a pixel command, a credit of the output FIFO is free.

A fill write and a read of the same bank therefore never meet. A slot's
pending flag clears at the edge that writes its 16th beat in every lane, and
a command reading it can leave from the next edge.

Pixel commands take one credit each, fetch-only commands none. There are 24
credits, one for each output FIFO entry, and a credit returns when its
pixel leaves the FIFO or is discarded.

Pipeline timing
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - event of a command that leaves the head register at p
   * - p + 1
     - lane command register
   * - p + 2
     - bank read (SRAM clock edge)
   * - p + 3
     - bank data captured at the macro's pins; weights captured in the lane
   * - p + 4
     - window registers updated and taps selected
   * - p + 6
     - horizontal pass (two stages)
   * - p + 8
     - vertical pass (two stages)
   * - p + 9
     - round and clamp into the lane result register
   * - p + 10
     - output station at the top
   * - p + 11
     - output FIFO, with a bypass into the output register when it is empty

A fill beat registered at the west port at edge E passes a station at E + 1
and the lane fill register at E + 2, and is written at E + 3.

Sustained workload
------------------

The throughput target is measured on a 1080i field: ``WIDTH`` = 1920,
``LINES`` = 540, ``INTERLACE`` = 1, PW = PH = 120, a 19 x 12 grid, with
``pix_ready`` held high and a field store that sends the first beat of a
request 120 cycles after it and its 16 beats back to back, requests queued in
order. The warp combines a page curl and a ripple, at unity overall scale:

- Source rows stay rows (no slope along a line).
- Page curl about a vertical fold axis at frame column 1440: source x = u for
  u < 1440, and 1440 + R asin((u − 1440) / R) with R = 554 beyond, so the
  horizontal compression grows from 1 to 2 at the right edge.
- Ripple with wave fronts along the lines: source row = r / 2 + 4 sin(2 π r / 500) for frame
  row r, in rows of the source field. The period is not a multiple of the patch height, so the
  grid rows sample the ripple.
- Grid columns beyond the top of the fold (u > 1440 + R) take its source column, 1440 + R π / 2.
- Grid point (c, r) is this mapping at frame position ((c − 1) PW, (r − 1) PH), rounded to 1/64 texel.

The reference model's rate on this workload, and its table of rate against
slope and compression, are in the model section below.

Reference model
---------------

The reference model is bit-exact for pixel values and order. Its timing is
an estimate of the cache and fill behaviour, used to choose the tile shape
before the tag unit was written.
