Stereo hole-fill disparity engine
=================================

The passthrough warp of the headset leaves disoccluded holes in each eye view. The warp stage
writes a list of hole tiles into memory, one 32-byte descriptor for each band of 64 columns and H
rows that holds holes. This block reads the list, hands each tile to one of six engines, and each
engine runs semi-global matching over 32 disparities that start at the tile's background disparity.
Every hole pixel is then written with the other camera's colour at the winning disparity, and no
other pixel of the eye image is touched.

The block has two levels. ``sgm_engine`` is a partition, hardened once and placed six times
(``u_engine0`` to ``u_engine5``). ``sgm_top`` holds the band scheduler, the AXI4 manager, the
result merge and the AHB-Lite registers. It runs at 850 MHz on ASAP7 with RVT and LVT cells only.
Each engine takes one pixel every 4 cycles, so six engines give 1.5 pixels a cycle, or
1.27 Gpixel/s.

The ports and registers are given in the companion document, Ports and registers.

Function
--------

The arithmetic below is exact. The reference model in ``model/sgm_model.py`` implements it and
nothing else.

Tiles and coordinates
~~~~~~~~~~~~~~~~~~~~~

The image is W columns by Hi rows, both from the IMAGE_SIZE register (1 to 2047). A tile has its
origin at image column x0 (a multiple of 64) and row y0, is 64 columns wide and H rows high, with H
even and from 8 to 64. The eye is 0 for the left eye and 1 for the right. Inside a tile we use the
column x (0 to 63) and row y (0 to H-1), so the image pixel is X = x0 + x, Y = y0 + y. The
reference view is the eye's own camera and the other view is the other camera.

Luma outside the image is taken from the nearest pixel inside it. For any integer c and r,
``lumaE(v, c, r) = luma(v, clamp(c, 0, W-1), clamp(r, 0, Hi-1))``.

Census and cost
~~~~~~~~~~~~~~~

The census of view v at (c, r) has 24 bits, one for each neighbour of the 5x5 window in raster
order (dy from -2 to +2 outer, dx from -2 to +2 inner, the centre left out). Bit 0 is the neighbour
at (dy, dx) = (-2, -2) and bit 23 the one at (+2, +2). A bit is 1 when
``lumaE(v, c+dx, r+dy) < lumaE(v, c, r)``.

For window index k from 0 to 31 the disparity is d = d_bg + k (0 to 286). The other view's column
is Xo = X - d for the left eye and X + d for the right eye. The cost is

``C(x, y, k) = popcount(census(ref, X, Y) xor census(other, Xo, Y))``, from 0 to 24.

Aggregation
~~~~~~~~~~~

Four paths are aggregated. Each has a predecessor q of the pixel p, in tile coordinates:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Path
     - Predecessor q
     - Path starts (L = C) where
   * - left
     - (x-1, y)
     - x = 0
   * - up-left
     - (x-1, y-1)
     - x = 0 or y = 0
   * - up
     - (x, y-1)
     - y = 0
   * - up-right
     - (x+1, y-1)
     - x = 63 or y = 0

Where the path starts, L(p, k) = C(p, k). Elsewhere, with M the minimum of L(q, k) over the 32
indices,

``L(p, k) = min(255, C(p, k) + min(L(q, k), L(q, k-1) + P1, L(q, k+1) + P1, M + P2) - M)``

where the k-1 candidate is left out at k = 0 and the k+1 candidate at k = 31. Every L is stored as
8 bits. Because min(...) - M is at most P2, the sum before saturation is at most 24 + 255 = 279, so
only the cap at 255 is needed. No path crosses a tile edge, so tiles are independent and the up-right
path never reads column 64.

Winner
~~~~~~

S(p, k) is the sum of the four L (0 to 1020, 10 bits). With Smin the minimum of S(p, k) over k, the
winner kw is the lowest k with S(p, k) <= Smin + T. A low k is near the background, so near-ties go
to the background. The winning disparity is dw = d_bg + kw.

Fill
~~~~

A pixel is filled when its hole mask bit is 1, X < W, Y < Hi, and its mask beat came without an
error response. A filled pixel of the eye image is written as R, G, B, 0xFF, where R, G, B is the
other camera's colour at (clamp(Xw, 0, W-1), Y), with Xw = X - dw for the left eye and X + dw for
the right eye. Pixels that are not filled are never written (their write strobes are 0).

Borders
~~~~~~~

A tile that lies partly outside the image is processed like any other. Luma and colour are clamped
as above, and the hole mask is forced to 0 outside the image, so a tile that crosses the bottom or
right edge writes nothing there. For example, with Hi = 1920 a tile at y0 = 1904 with H = 32 runs all
32 rows through the matching (the rows from 1920 on see row 1919's luma), and writes only rows 1904
to 1919. A descriptor whose x0 or y0 lies outside the image is skipped (see Descriptors).

Example
~~~~~~~

For a 5x5 patch with luma 0, 10, 20 up to 240 in raster order, the centre (120) has the twelve
earlier neighbours darker, so its census is 0x000FFF. For a predecessor with L(q, 0) = 5,
L(q, 1) = 3 and L(q, k) = 9 elsewhere, P1 = 2, P2 = 4 and C = 1 at every k, M is 3 and the new
levels are 3, 1, 3, 5, 5 and so on. With S = 10, 7, 8, 6 and 50 above, T = 0 picks k = 3, T = 1
picks k = 1 and T = 4 picks k = 0.

Memory formats
--------------

All planes are little-endian byte arrays in the 40-bit AXI space, with rows at a base plus the row
number times a stride.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Plane
     - Pixel
     - Address of pixel X of row Y
   * - Luma, each camera
     - 1 byte
     - LUMA_BASE + Y * LUMA_STRIDE + X
   * - Colour, each camera
     - 3 bytes, R, G, B
     - COLOUR_BASE + Y * COLOUR_STRIDE + 3X
   * - Eye image, each eye
     - 4 bytes, R, G, B, A
     - EYE_BASE + Y * EYE_STRIDE + 4X
   * - Hole mask, each eye
     - 1 bit
     - bit (X mod 8) of byte MASK_BASE + Y * MASK_STRIDE + X div 8

Every base and stride has its low 4 bits hardwired to 0, and the eye bases and EYE_STRIDE their low
8 bits, so a 64-pixel tile row of an eye image is one 256-byte burst that never crosses 4 KB. The
descriptor list starts at DESC_BASE, whose low 5 bits are 0.

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bytes
     - Field
     - Use
   * - 0 to 1
     - x0
     - Bits 10 to 0
   * - 2 to 3
     - y0
     - Bits 10 to 0
   * - 4
     - H
     - Rows
   * - 5
     - eye
     - Bit 0
   * - 6
     - d_bg
     - First disparity of the window
   * - 8
     - P1
     - Small penalty
   * - 9
     - P2
     - Large penalty
   * - 10 to 11
     - T
     - Bits 9 to 0, near-tie threshold
   * - 7, 12 to 31
     - reserved
     - Ignored

A descriptor is skipped when x0 mod 64 is not 0, H < 8, H > 64, H is odd, x0 >= W or y0 >= Hi. It is
counted as done and in TILES_SKIPPED, and sets DESC_ERROR. Each descriptor is read as one burst of
two beats. A descriptor with an error response on either beat is skipped the same way but reported
with AXI_ERROR instead, because its contents are unknown. With these checks a zero descriptor read with DECERR never reaches an engine,
and no row counter can wrap on H = 0.

Fetch streams
~~~~~~~~~~~~~

Each tile is read as three streams, each in row order. A row fetch covers the bytes of a column
range [a, b] of one row. The columns are clamped to ca = clamp(a, 0, W-1) and cb = clamp(b, 0, W-1),
the row to clamp(r, 0, Hi-1), and the fetch reads every 16-byte beat that holds a byte from ca to
cb. It is issued as INCR bursts of at most 16 beats that never cross 4 KB.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stream
     - Rows r
     - Columns
   * - Luma
     - y0-2 to y0+H+1
     - Reference camera x0-2 to x0+65, then the other camera from x0-d_bg-33 to x0-d_bg+65 (left
       eye) or from x0+d_bg-2 to x0+d_bg+96 (right eye)
   * - Colour
     - y0 to y0+H-1
     - Other camera, left eye x0-d_bg-31 to x0-d_bg+63, right eye x0+d_bg to x0+d_bg+94
   * - Mask
     - y0 to y0+H-1
     - The one beat that holds bytes x0/8 to x0/8+7 of the eye's mask row

The engine clamps each column to [ca, cb] when it takes a byte from the landed beats (luma) or
from the colour memory (colour), which gives exactly the clamped values of the function. The read DMA's request generator and the
engine compute the same streams, so the engine knows every beat it will get.

Engine
------

An engine works on the rows of a tile in pairs. Time is divided into pixel slots of 32/LANES = 4
cycles, and each slot carries the four groups of 8 disparities of one pixel. Slots alternate
between the pair's first row and its second row, and the second row trails the first by
ROW_SKEW = 4 columns. The order is first row x, second row x-4, first row x+1, and so on, so each row
advances one pixel every 8 cycles and a pair takes 512 cycles.

The interleave is what closes the left path. A pixel's minimum M over 32 levels must reach the next
pixel of the same row when that pixel's first group enters. With two rows interleaved that is 5
cycles after the pixel's last group (level register, 8-to-4 minimum, 4-to-1 minimum, running
minimum, next level), which an LVT path closes without SLVT.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``sgm_engine``
     - Port registers, root clock gate and its ungated control, integration
   * - ``sgm_engine_ctrl``
     - Two-tile command queue, row and pass sequence, ``tile_ready`` and ``busy``
   * - ``sgm_landing``
     - Luma pool with per-fetch chains, colour and mask FIFOs, credit pulses
   * - ``sgm_line_buffer``
     - 128x64 luma ring, one word a column with four rows of both views
   * - ``sgm_census``
     - Two census windows, other-view census history, LANES Hamming units
   * - ``sgm_aggregation``
     - Four ``sgm_path``, ``sgm_path_store`` and ``sgm_winner`` on one 12-stage pipeline
   * - ``sgm_fill``
     - Colour ring, row slots for winners and mask, sampler and result buffer
   * - ``sgm_sram_64x256``, ``sgm_sram_128x64``, ``sgm_clock_gate``
     - Wrappers of the macros and of the ICG cell

Pipeline
~~~~~~~~

Read beats enter through the engine's port register and land in ``sgm_landing``. Luma beats go
into a pool of slots in arrival order, chained by row fetch, with the first beat of each fetch
recorded in a table of 64 heads. Each fetch has a cursor that follows its chain, yields the byte of
the column that the line buffer needs, clamped to the image, and frees a beat (returning its
credit) as soon as it has delivered its last column. Colour and mask beats wait in FIFOs for the
fill.

The line buffer holds one 64-bit word a column with four luma rows of both views. Byte 2s is the
reference view of row slot s and byte 2s+1 the other view. A tile uses 99 words. Word k holds
other-view column k of the fetch and reference column k - 31, so the reference columns sit in words
31 to 98, and the step at word 35 + x yields both the reference census of pixel x and the newest
other-view census (index x + 33) that pixel x needs.

A tile is processed in passes of 99 steps, and each pass adds two luma rows from the landing pool.
The first two passes (fill passes) load rows y0-2 to y0+1, and each later pass is the census pass
of one row pair and adds its two lower rows. Even passes put their rows in slots 0 and 1, odd passes
in slots 2 and 3, so a census pass always sees the four stored rows oldest first and then the two
new ones. A step reads a word and writes it back in the next cycle (the first fill pass only
writes). Passes run in order on four contexts, and a pass reads word k only after its predecessor
has written it. Tile bases step through the 128-word ring by 99, so a tile's first pass writes the
29 spare words at once and then follows the previous tile's last pass 29 words behind.

Each of two census windows takes the six-row columns of one census pass and forms the census of
both views for both rows. Words 4 to 34 give the next row's first 31 other-view values, which are
banked, and words 35 to 98 feed the pixel queues. The census pass of the next pair does this
preload (35 steps) on the other window while the current pair is still running, so a row starts
with its full 32-entry history. A row's history is a 32-entry shift register, loaded from the bank
at pixel 0 and shifted by one at each later pixel. Lane i of group g reads entry 8g + i for the
right eye and 31 - 8g - i for the left eye, and LANES Hamming units turn one group into costs each
cycle. A pixel's census leaves the line buffer at least two pixels ahead of its slot, so the step
latency of about six cycles never shows.

Aggregation is one pipeline of 12 stages. Every cycle a token (valid, group, row) enters and
clocks everything below it, while the pixel's own fields (x, y, tag, P1, P2, T, path starts and row
rotation) load on its first group. Counting cycles from the one in which group 0 of a pixel is on
the cost input, group g runs g cycles behind in every stage.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Cycle
     - Work
   * - 1
     - 1 + g
     - Input registers. Path starts and the row rotation are formed.
   * - 2
     - 2
     - One read of each path memory, for group 0 only and not at a path start
   * - 3
     - 3 + g
     - The group's window of predecessor levels at k-1 to k+8 (255 beyond the ends), own value and
       smaller neighbour. The read word's minimum starts, 32 to 16.
   * - 4
     - 4 + g
     - best = min(L(q, k), neighbour + P1). Minimum 16 to 4.
   * - 5
     - 5 + g
     - best + C, or C alone at a path start, and min(C + P2, 255). Minimum 4 to 1.
   * - 6
     - 6 + g
     - L = min(best + C - M, min(C + P2, 255))
   * - 7 to 10
     - 7 + g to 10 + g
     - Left path minimum and history. Path store gathers its write word. Winner forms S, the margin
       max(S - T, 0) and the running minimum of S.
   * - 11
     - 14
     - 32 compares, margin <= Smin, which is the rule S <= Smin + T
   * - 12
     - 15
     - Lowest qualifying k

The winner leaves in cycle 16, AGG_LATENCY = 13 cycles after the pixel's last group. Each stage holds
one compare level, or an add with a compare and a multiplexer. Stage 3 also absorbs the macro's
218 ps clock-to-output.

The left path keeps the previous pixel of each row (two 256-bit words) and its minimum. The next
pixel of a row starts 8 cycles after the current one, so its first group enters in cycle 8, 5 cycles
after the current pixel's last group, and the loop has one register a cycle:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 9
     - Level of the last group (stage 6)
   * - 10
     - Pair minimum, 8 to 4
   * - 11
     - Group minimum, 4 to 1
   * - 12
     - Running minimum, written as the row's minimum
   * - 13
     - Row minimum loaded for the next pixel (its stage 5)
   * - 14
     - The next pixel's first level (its stage 6)

The fill keeps the winners and hole mask of every started row inside the image in one of four row
slots, and the other camera's colour rows in three slots of the colour memory. A row is sampled once
its 64 winners, its mask beat and its whole colour row are in. The sampler spends two cycles a pixel
and writes a one-row result buffer of 16 beats, which offers a row only when all its beats are
there, so a row leaves at one beat a cycle while ``out_ready`` is high. From a row being ready to
its first beat takes about 144 cycles (7 of setup, 128 of sampling, 9 through the sample pipeline).
Rows with Y >= Hi get no slot, and their winners, colour and mask beats are dropped. The tile's last
row inside the image carries ``out_last`` and waits until every row of the tile has started and
every colour and mask beat of the tile has been taken.

The slot counts follow from the pair timing. The first row of a pair starts at T, the second at
T + 36, and the next pair at T + 512 and T + 548. Row 2p's winners are complete about 17 cycles
after T + 512 and it is sampled in the next 134 cycles, so at T + 548 rows 2p to 2p+3 are all held
and four row slots are needed. Three colour slots are the most that fit in 128 words, and they
give a row's colour about 400 cycles from the moment its slot frees to the moment it is needed.
The one-row result buffer lets a row leave back to back, so the write merge never has to hold a
burst for a slow engine.

Memory schedules
~~~~~~~~~~~~~~~~

Every macro is single-port, so each has a fixed place in the slot.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Memory
     - Schedule
   * - Path store, three 64x256
     - One 256-bit word a tile column for each of the up-left, up and up-right paths. A pixel
       reads its predecessor word in cycle 2 and writes its own word to the same address in
       cycle 11. Reads fall in the third cycle of a slot and writes in the fourth, so over two slots
       a memory sees a read of first row x, a write of first row x-1, a read of second row x-4 and
       a write of second row x-5, and never two accesses in one cycle.
   * - Line buffer, 128x64
     - Each step of a pass reads a word and writes it back in the next cycle, so a context steps at
       most every other cycle. One census pass of 99 words runs per 512-cycle pair, with the next
       pass's preload and, at a tile change, two fill passes beside it. The port takes a pending
       write first, then a step of a census pass past its preload, then the others.
   * - Colour memory, 128x64
     - A ring of three row slots of 38 words (19 beats, the longest colour fetch) at words 0, 38
       and 76. The sampler owns the port when it reads, one word a pixel and a second one for
       a pixel that straddles two words, in two cycles a pixel. A landed colour beat is written as
       two words in the cycles that the sampler leaves free.

Written in place, the up-left word of column x would be overwritten before column x+1 of the next
row reads it. We store the diagonal paths with a row rotation r instead. The up-left word of pixel
(x, y) is kept at address x - r and the up-right word at x + r, where r is twice the number of rows
started in the pixel's row stream (mod 32) plus the row bit, so it steps by one from each row to the
next. The predecessor of (x, y+1) on either diagonal then sits at the pixel's own address, which it
reads and then overwrites. The count goes on across pairs and tiles, because a restart at a tile
would let the new first row overwrite words that the old second row still has to read.

One word still needs a hold. A row's column 0 maps to the address of the previous row's column 63
on the up-left memory, and column 63 has still to read that address. The store therefore holds a
row's column-0 up-left word until the previous row's column 63 reaches its write cycle, and writes
it there instead of the column-63 word, whose up-left value is never read. A column-0 word is a path
start, so only 32 costs of 5 bits are held, and at most one word is held at a time.

A read must come at least 12 cycles after the write of the word it reads (read in cycle 2, write in
cycle 11). Within a pair the second row reads the first row's x+1 at least 8 x ROW_SKEW - 4 = 28
cycles after it started, so any ROW_SKEW of 2 or more is enough. Across a pair change the first row
of the next pair must start pixel x at least 12 cycles after the second row started pixel
min(x + 1, 63). The normal order gives about 60 pixels, so the rule matters only if the second row
falls behind. Pixels start a whole number of slots apart, which keeps reads and writes on their own
cycles of the slot.

Landing buffers
~~~~~~~~~~~~~~~

Reads are issued only against free landing space, so the engine never refuses an R beat and R never
stalls for the other engines. A credit is out from the moment the request generator spends it until
the engine frees the beat, and a burst of n beats is issued only when n credits are free. The
round trip is the 100 cycles of NoC read latency plus about 50 in the block. About 17 of them go to
the credit return, the AR arbiter with seven sources, the AR slices in the hub and at the pins,
the port registers and the R register in the hub, and
the rest to waiting on R, where at 81% load (see Sizes and margins) up to two 16-beat bursts of
other engines can be ahead. We size each stream for 150 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stream
     - Size
   * - Luma
     - A census pass carries about 27 beats (two 6-beat reference fetches and two other-view
       fetches of 7 or 8). Its first step needs the first beat of its last fetch, so about 21 of
       them must have landed, while the previous pass still holds about two beats a fetch (8). A
       luma beat is used every 19 cycles, so 100 cycles put about 6 beats in flight, and a burst
       of up to 8 beats waits until all its credits are free. That is 21 + 8 + 6 + 8, about 43,
       and LUMA_BEATS = 48. On the engine's own testbench at a latency of 100 with six 32-row
       tiles, 32 beats gave 85% of the rate, 40 gave 96.9% and 48 gave 98.2%.
   * - Colour
     - A colour row is at most 19 beats (285 bytes from any byte of a beat), fetched as a 16-beat
       and a 3-beat burst, one row each 256 cycles. With 16 credits the second burst and the next
       row's first burst each wait until the burst before has landed and been written, so a row
       costs two round trips, 2 x (L + 20), which fits 256 cycles only up to L of about 110. With 24
       credits both bursts of a row are in flight together and a row costs one round trip,
       L + 40, which fits up to L of about 200. The stream therefore needs COLOUR_BEATS = 24. The
       fill's own testbench showed no stall at L = 150 and 200 with 24 credits, and 21% of the
       cycles stalled at L = 150 with 16. The trial netlist still has 16, which covers the
       testbench's latency of 20 to 100 cycles but not the 150 sized for here; the change to 24 is
       open.
   * - Mask
     - One beat a row. A mask beat is taken when its row starts and is needed about 530 cycles
       later, so two credits already keep the fetch two rows ahead. MASK_BEATS = 4, one for each
       row slot of the fill.

The sizes are ``LUMA_BEATS``, ``COLOUR_BEATS`` and ``MASK_BEATS`` in ``sgm_pkg``. The top's credit
counters start at these values after reset.

Row and tile changes
~~~~~~~~~~~~~~~~~~~~

A pair change has no idle slot. When the first row reaches column 63, the next pair's first row
starts at column 0 in the following first-row slot, while the second row finishes its last four
columns, and the next pair's second row starts once its first row is 4 columns ahead. In this order
the next pair's first row reaches column x about 60 pixels (480 cycles) after the second row
started x+1, far more than the 12 cycles the path store needs.

A tile change works the same way. The engine holds two tiles, the current one and one queued. The
request generator prefetches the queued tile's rows as soon as it holds its command, the queued
tile's passes are handed out as soon as the current tile's last pass is, its fill passes start on
the spare words at once, and its first census pass preloads during the current tile's last pair.
Its first row then starts in the slot after the current tile's first row ends. Only an engine that
starts from idle runs the first row alone for 4 pixels, and only an engine whose queue runs empty
finishes with the second row alone.

A tile is released, and ``tile_ready`` raised, when two reports have arrived. One is the front's
report that the second row started pixel 63 of the tile's last pass, delayed by AGG_LATENCY + 8
cycles. The other is the fill's end of the tile. The fill alone is not enough, because rows with
Y >= Hi send no result and their costs can still be in the pipeline when the fill finishes.

Root clock gate
~~~~~~~~~~~~~~~

The engine's root ICG sits at its clock pin, with its test enable on ``scan_en``. A small ungated
block holds the port registers, the engine's two-stage reset pipeline and the gate's enable. The
gate is open while the engine is in reset and for three cycles after (the pipeline's two and one
more), while a beat waits in the port register, while a tile is held, and while a line buffer
context or cursor is still active. A tile is held from its COMMAND until it is released as
described above. The last term covers the final cursor frees and their credits after the tile's
last pixel. ``tile_ready`` is held low until the reset pipeline has cleared.

The held term also covers read beats that are still on their way. A tile's last result beat is sent
only after every beat of its three streams has arrived and been consumed or discarded, so a late R
beat that no result waits for, such as a colour beat serving only columns without holes, still
finds the clock running. Without this the beat would reach a stopped landing buffer and be lost
together with its credit. Beats prefetched for the queued tile are covered because that tile is
held too.

The ungated block also holds the output register of ``out_*``, with one skid entry, so that
``out_ready`` from the top reaches only that register's control and every ``out_*`` pin is driven
by a flop. A tile is released when its last beat is accepted at the port, not when the fill hands
it over, and a beat waiting in the output register keeps the gate open and ``busy`` high.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``sgm_ahb_regs``
     - AHB-Lite subordinate in ``hclk``, registers, shadow configuration, start and done handshakes
   * - ``sgm_scheduler``
     - Fetches descriptors in order, checks them, gives each to an engine with ``tile_ready``,
       counts completions and results
   * - ``sgm_read_dma``
     - A request generator per engine, one credit counter per stream, AR arbiter, R routing by RID
   * - ``sgm_write_merge``
     - Takes each engine's result rows in turn, issues AW and W, counts B per engine
   * - ``sgm_axi_port``
     - Register slices on all five channels beside the south pins
   * - ``sgm_skid_slice``
     - Valid/ready register slice with one skid entry, used for AR, AW and W at the pins, for AR in
       the read DMA and for W in the merge
   * - ``sgm_sync``, ``sgm_reset_sync``
     - Synchronizers behind wrappers

R beats are registered once in the hub and then go to the engine named by RID. RREADY is 1 except while the core is in reset, so
a slow engine never holds up another. A result row is one 16-beat burst of 256 bytes at
EYE_BASE + Y * EYE_STRIDE + 4 x0, sent even when none of its pixels is a hole. A job completes when
every descriptor is skipped or has all its bursts answered on B.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Clock
     - Use
     - func
     - shift
   * - ``clk``
     - Core, engines and AXI
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``hclk``
     - AHB-Lite registers and ``irq``, asynchronous to ``clk``
     - 2.5 ns (400 MHz)
     - 10 ns

In shift mode ``test_mode`` and ``scan_en`` are 1. Uncertainty is 35 ps for setup and 8 ps for
hold, with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty is typical only. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF.

Clock gates
~~~~~~~~~~~

Each engine has one root ICG at its clock pin (see Root clock gate). Synthesis infers ICGs from
register enables, at most one level below the root, and every register is written
reset-over-enable so that the reset term stays in each inferred gate's enable. Every ICG has its SE
pin joined to ``scan_en`` after synthesis, root gates included, because an SE tied low would let
functional enables driven by chain flops stop the shift. At least 95% of all flops sit behind a
gate. With no tile an engine's root gate is closed, and only its ungated control block and port
registers are clocked.

Resets
~~~~~~

``rst_n`` (core, and the AXI ARESETn) and ``hresetn`` (AHB) are asserted asynchronously and released
through ``sgm_reset_sync``, one for each domain in the top. Every other flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. The top sends each engine a registered
copy of the core reset. In test mode the reset pins drive the resets directly.

A core reset alone loses the core's job and results. AXI valids drop, the read DMA stops taking R
and B, and the SoC resets its AXI bridge port with the same ``rst_n``. The hclk side sees
CORE_RESET through its synchronizer, refuses START while it shows, and sets JOB_LOST if a START was
pending or a job was running, so software can tell a lost job from a pending one. The start
handshake abandons itself on the synchronized reset status.

An AHB reset alone returns the registers to their reset values and leaves the core running. A
running job finishes. The hclk side takes its reference for the done level from the synchronized
level until it is out of reset and warmed up, so the reset never creates a false event, but it
does not hide a real one. A job that ends inside that window is not reported. One that ends later
shows BUSY until then and sets DONE and its error bits like any job. Afterwards the results read
the job's values. The core sees the AHB side's reset through its synchronizer and
abandons a start handshake that it has not yet taken. The AHB address phase is captured in flops
that the synchronized reset does not clear, and the data phase is held with HREADYOUT low until the
registers are out of reset and the synchronized core status is valid, three cycles after the
internal reset ends (two synchronizer stages and one to register the status). A transfer in the first cycle after ``hresetn`` rises is therefore neither lost
nor answered from logic in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Low for at least
     - What it must clear
   * - ``rst_n``
     - 32 ``clk`` and 16 ``hclk`` cycles
     - In ``clk``: the top's flops see the reset at the next edge and the engines one edge later.
       The engines need their two-stage reset pipeline, the cycle that the root gate stays open
       past it, and two edges through the opened gate. In ``hclk``: the core's running level falls
       at the first ``clk`` edge, the hclk side sees it within 3 edges, sets JOB_LOST and drops the
       start request, and the ``clk`` side must see the request low (3 edges) before it leaves
       reset. Without this, the ``clk`` side could take the old request after the reset and start
       the lost job. That is about 2 ``clk`` and 3 ``hclk`` cycles (9.9 ns), 9 ``clk`` or 4
       ``hclk`` cycles.
   * - ``hresetn``
     - 16 ``hclk`` and 16 ``clk`` cycles
     - In ``hclk``: one edge in reset for every register. In ``clk``: the AHB side's running level
       is low for at least 3 ``hclk`` periods, which the core sees through its synchronizer and
       uses to abandon a start handshake it has not yet taken.

Each figure is three times or more what it must clear, so that a deeper pipeline found later does
not move the rule. The figures in both clocks apply at every frequency ratio, shift mode included.

Crossings
~~~~~~~~~

Every crossing except the reset synchronizers sits in ``sgm_ahb_regs``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Direction
     - Treatment
   * - Start request, AHB side running
     - hclk to clk
     - Levels through ``sgm_sync`` (two flops)
   * - Core running, busy, acknowledge, results valid, done
     - clk to hclk
     - Levels through one ``sgm_sync``, with a third flop on done
   * - Shadow configuration (397 bits)
     - hclk to clk
     - Written only by an accepted START, so still for at least two ``clk`` cycles when the core
       loads it, one cycle after the synchronized request. Bounded to one ``clk`` period.
   * - TILES_DONE, TILES_SKIPPED, ERROR_ADDR
     - clk to hclk
     - Change only between a start and its completion, read through a gate that is open only while
       results are valid and no job is pending or running. Bounded to one ``clk`` period.
   * - AXI_ERROR and DESC_ERROR of the job
     - clk to hclk
     - Sampled only at the done event, after the synchronized done level has changed
   * - ``rst_n``, ``hresetn``
     - pin to clk, hclk
     - ``sgm_reset_sync``, asserted at once and released after two edges, one for each domain.
       The AXI port's flops clear on the core reset, so its valids and readies are low from the
       first ``clk`` edge after ``rst_n`` falls

The third flop on done matters at a core reset. Busy, running and done clear at one ``clk`` edge,
but the bits of one synchronizer can resolve a cycle apart. With the extra flop the hclk side always
sees running low before done changes, so a core reset is reported as a reset and never as a
completion.

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The value is one ``clk`` period (1,176 ps) for the data buses and for the
synchronizers' first stage.

Floorplan
---------

The engine is 152 x 133 um. The three path memories and the two 128x64 sit flush with the east and
west edges, pin edges facing the middle (R0 on the east edge, MY on the west). The up and up-left
memories are stacked on the east edge (93.6 um). The up-right memory is at the north of the west
edge with the luma and colour memories below it, near the interface (90.0 um). Each path's lanes
sit beside its memory's pins, the left path and the winner in the middle, the census beside the
luma memory, and the fill beside the colour memory and the output pins. All signal pins are on the
south edge, with ``clk`` in its middle. The engine routes on M1 to M6. Its grid has M1 and M2 rails
and M5 and M6 straps, with its pins on M6.

The top is 729.4 x 471.4 um (1.55:1) at RTL freeze (see Outlines). The engines stand in two rows of three with 10 um channels. The
hub, 48 um high, runs between the rows and holds the scheduler, the read DMA, the merge and, at its
west end, the AHB registers. The lower row is mirrored (MX) so both rows face the hub with their
pin edges. A 9 um strip along the south edge holds the AXI slices under the AXI pins and reaches
the hub through the channels and over the lower engines on M7. AHB-Lite, the clocks, resets,
``irq`` and the test ports enter on the west edge at the hub. The top routes signals up to M7, and
M8 and M9 carry its grid, which lands on the engines' M6 pins. The top's clock tree balances its
own registers that talk to the engines against the engines' port registers.

Scan
~~~~

Each engine has four chains of about 3,000 flops. The top has four chains, three in ``clk`` and one
in ``hclk``, each on its own port. Scan flops are swapped in by a script after synthesis because the
flow's scan replacement fails on ASAP7. The flow's SDC leaves ``scan_en`` and ``test_mode`` free so
that shift paths get hold repair. Only the sign-off modes set them by case analysis: the functional
mode holds both at 0, and the shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
that its change between shift and capture is timed at the 10 ns shift clock.

In the engine's flow, ``scan_en`` and ``test_mode`` are timed in one ``clk`` cycle like any other
input, and that closes. The root gate and the gates beside it are clocked a whole tree ahead of the
registers, so they take ``scan_en`` through a buffer of their own beside the ``scan_en`` pin rather
than through the registers' tree, which made their test enable miss its one-cycle check. In the
top's flow one cycle cannot close. The engine's timing model asks for ``scan_en`` 249 ps before the
engine's clock edge, while the port's budget of 353 ps counts from the top's own registers, which the
tree delays to match the engines' trees, and the signal crosses 700 um of hub. That missed by
685 ps, so the top's flow cuts the setup of both ports and keeps their hold, and the shift mode
times ``scan_en`` instead.

Case analysis alone does not take the chains out of the functional mode. The scan flop's Liberty
keeps a setup and hold check on SI with no condition on SE, and the engine's timing model carries
no conditions at all, so with ``scan_en`` at 0 the top still timed its ``scan_in`` ports into the
engines' chain pins at 850 MHz. The functional SDCs of both levels therefore cut setup from every
``scan_in`` port and to every ``scan_out`` port, and keep hold, which is the same check as in
shift. The shift SDCs time the chains at 10 ns. The engine's abstract is written without this cut,
because the top's shift mode times the chains through it.

Sizes and margins
-----------------

Outlines
~~~~~~~~

The first estimates are 0.3645 um2 for a scan flop (SDFHx1), 0.08 um2 for any other cell, and
about 12,000 flops and 12,000 other cells an engine, landing buffers included. Utilization counts
the macros with the cells, as the floorplan tool does.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - um2
   * - 12,000 scan flops x 0.3645
     - 4,374
   * - 12,000 other cells x 0.08
     - 960
   * - 3 x fakeram7_64x256 (33.25 x 46.8)
     - 4,668
   * - 2 x fakeram7_128x64 (16.72 x 21.6)
     - 722
   * - Total
     - 10,724
   * - At 53%
     - 20,234

We take 152 x 133 um (20,216 um2, 53.0%). The height holds the taller memory stack (93.6 um) with
the south pin band and the cell rows above it, and the width leaves 85.5 um between the east and
west memories for the lanes, the census and the fill. The first trial synthesis came out well above these
estimates (see the run records), and the outlines are fixed at RTL freeze from the synthesized area
at 53%.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``sgm_engine``
     - 233.76 x 202.957
     - 1.08, 1.08 to 232.632, 201.69 (53.0% with the memories)
   * - ``sgm_top``
     - 729.432 x 471.42
     - 4.05, 4.05 to 725.382, 467.37

The engine's core comes from its synthesized area at 53%, with the aspect of the first estimate.
The top's outline follows from the engine's: three engines and two 10 um channels wide, and two
engines, the 48 um hub, the 9 um AXI strip and a 4.05 um margin all round high.

The top's width is 3 x 152 + 2 x 10 (channels) + 2 x 4 (edge) = 484 um, and its height is
2 x 133 + 48 (hub) + 9 (AXI strip) + 4 (gap above the strip) + 4 (north edge) = 331 um. The top's
own 12,000 cells take about 2,100 um2 if a third are flops, about 7% of the hub and strip, because
the top's size is set by the engines and its wiring.

The hub's height is set by its horizontal wiring, since no horizontal layer is free over the
engines. At the cut beside the middle column it carries the result ports of two engines (about
170 signals each) towards the merge, the shared ``in_data`` bus with its controls (about 135), the
other engine ports and the local wiring of the top's own cells. M4 and M6 offer about 21 and
16 tracks a micron, of which about 70% remain after the grid, so 24 um give about 600 tracks for
global wires and 48 um about 1,200. A 24 um hub did not route (the first global route of the top
overflowed in the hub and over the middle engines), so the hub is 48 um.

Throughput and bus load
~~~~~~~~~~~~~~~~~~~~~~~

An engine takes 4 cycles a pixel, so a 32-row tile takes 2,048 x 4 = 8,192 cycles. The sustained
workload must reach 95% of six engines at LANES/32 pixels a cycle, that is 1,425 pixels a kcycle.

A reference luma row (68 bytes from x0-2, which is 14 mod 16) always takes 6 beats. An other-view
luma row (99 bytes at any alignment) takes 7.125 beats on average, and a colour row (285 bytes)
18.75. A mask row is one beat and a descriptor two.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Tile rows
     - R beats a tile
     - Cycles
     - R load, 6 engines
   * - 32
     - 36 x 13.125 + 32 x 18.75 + 32 + 2 = 1,107
     - 8,192
     - 81%
   * - 16
     - 20 x 13.125 + 16 x 18.75 + 16 + 2 = 581
     - 4,096
     - 85%
   * - 8
     - 12 x 13.125 + 8 x 18.75 + 8 + 2 = 318
     - 2,048
     - 93%

At 32 rows R runs at 81% with the engines at full rate, 77% at the 95% target, which leaves room for
the NoC's own gaps. Tiles of 16 rows or fewer load R past 85%, so their rate is set by R. The run of
8-row tiles reports its figure and is not held to the target. W carries 16 beats a tile row, one
row each 256 cycles an engine, 6 x 16 / 256 = 37.5% of W. AR carries about five bursts a row (two
luma, two colour, one mask), 12% of AR cycles.

Clock insertion
~~~~~~~~~~~~~~~

The limit is 595 ps from the top's clock pin to any flop, with arrivals derated at SS. It is split
as 220 ps from the top pin to the engines' clock pins and the top's own port registers, 330 ps from
an engine's clock pin to any of its flops, and 45 ps kept for the change of slew at the engine pin
between the engine's own run and its place in the top. The east engines' pins lie about 400 um from
the west clock pin, and the root ICG and at most one inferred gate level sit in the engine's 330 ps,
so the clock buffers (BUFx4 to BUFx24) and gates (ICGx2) are LVT. The engine's own run uses the slew
that the top delivers.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Limit
   * - Stages from the engine's clock pin to any flop (buffers, inverters and gates)
     - 9
   * - Arrival from the engine's clock pin to any flop, derated, SS
     - 330 ps
   * - Arrival from the top's clock pin to the engine pins and the top's port registers, derated, SS
     - 220 ps
   * - Clock slew at every register's clock pin, TT
     - 60 ps

The engine's tree is planned rather than left to the tool's defaults. Before the tree is built the
root gate is moved beside the clock pin. Below it there is one level of coarse gates, because
synthesis gates only an enable that at least 32 flops of one module share. A narrower enable stays a
mux behind the root gate. On the current RTL that gives 202 gates of 32 to 1,488 flops on 23,528 of
the engine's 28,205 flops, where a floor of 8 flops had given 421. The tree builder groups the flops
in clusters of up to 30 within 50 um and the gates in clusters of up to 20 within 100 um, so that
three buffer levels reach the gates and two or three reach the flops behind each gate. The port
registers sit behind gates of their own beside the root gate, so only the small wake block is
clocked ahead of the root gate.

The tree builder still balances the flops that sit behind the root gate alone, and the ungated port
registers of the current RTL, against the gated branches with chains of delay buffers, and
``-delay_buffer_derate 0`` does not stop it. Those flops, and a share of the gated ones, end up
above the 9-stage limit (see the run records).

In the top, the tree runs from the west clock pin along the hub to the six engine pins, which face
it. The engine's timing model gives the tree path behind its clock pin (its ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs), and the tree builder balances the top's own registers against
that path. The engine's tree must therefore be built before the top's. The top's gates also cover
at least 32 flops each (54 gates on the current RTL, where a floor of 8 flops gave 126), which cuts
the branches that need delay to match the engines. The top's tree is not yet within its budget,
because the builder still matches the top's registers to the engines with long chains of delay
buffers (see the run records).

Synthesis, placement and the clock tree step up to its final repair use RVT only, because an LVT cell
leaks about seven times as much at SS. The cell list bars the LVT logic cells, and the repair after
the tree frees them, so that its Vt swap takes LVT only on paths that fail. Power recovery
(``repair_timing -recover_power``) then returns cells with slack to RVT or a smaller size, and hold
repair follows with LVT barred again.
``scripts/count_slvt`` gives the LVT share of each netlist, and ``scripts/clock_tree_report.tcl``
gives the stages, the insertion at SS and FF, the skew and the hold buffers of a level after its
tree.

IR drop
~~~~~~~

The limit is 2.5% of 0.63 V, 15.75 mV a rail, and the drops of the two levels add. The engine gets
1.0% (6.3 mV) from its M6 pins and the top 1.5% (9.45 mV) from its M9 pins. The memories of one
engine draw 3 x 4 + 2 x 2 = 16 mW (estimates), 25 mA at 0.63 V, so the top grid carries at least
six times that to the engines' pins, over longer distances, on its thick M8 and M9 straps. That is
why the top gets the larger share.

Idle
~~~~

With no tile, an engine's root gate is closed and only the ungated control block and port
registers see the clock. Standard-cell power with no tile must stay at or below 15% of the
sustained workload's, at SS.
