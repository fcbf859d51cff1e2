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
Each engine takes one pixel every 8 cycles at four lanes, so six engines give 0.75 pixels a
cycle, or 637 Mpixel/s, about twice the 332 Mpixel/s that the hole bands over half of both
1,920 x 1,920 eyes at 90 Hz need.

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
cb. Colour and mask fetches are issued as INCR bursts of at most 16 beats that never cross 4 KB,
and luma one beat a burst in the order of Luma order.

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

An engine works on the rows of a tile in pairs. Time is divided into pixel slots of GROUPS =
32/LANES cycles, and each slot carries the GROUPS groups of LANES disparities of one pixel. At
LANES = 4 a slot is 8 cycles. Slots alternate between the pair's first row and its second row, and
the second row trails the first by ROW_SKEW = 2 columns. The order is first row x, second row x-2,
first row x+1, and so on, so each row advances one pixel every 16 cycles and a pair takes 1,024
cycles. At LANES = 8 the same order runs with slots of 4 cycles and pairs of 512 cycles.

The interleave is what closes the left path. A pixel's minimum M over 32 levels must reach the next
pixel of the same row when that pixel's first group needs it. The next pixel starts two slots after
the current one, so at 4 lanes M has 9 cycles from the pixel's last level, and the loop uses 5 of
them (level register, 4-to-2 minimum, 2-to-1 minimum, running minimum, next level). At 8 lanes the
same five registers fill the 5 cycles exactly. Without the interleave the budget would be one cycle
at either lane count.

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
     - Luma pool (``sgm_luma_pool``), colour skid, credit pulses
   * - ``sgm_line_buffer``
     - 128x64 luma ring, one word a column with four rows of both views
   * - ``sgm_census``
     - Two census windows, other-view census history, LANES Hamming units
   * - ``sgm_aggregation``
     - Four ``sgm_path``, ``sgm_path_store`` and ``sgm_winner`` on one 12-stage pipeline
   * - ``sgm_fill``
     - Colour ring, row slots for winners, mask rows, sampler and result bursts
   * - ``sgm_sram_64x256``, ``sgm_sram_128x64``, ``sgm_clock_gate``
     - Wrappers of the macros and of the ICG cell

Pipeline
~~~~~~~~

Read beats enter through the engine's port register and land in ``sgm_landing``. Luma beats go
into the 16 entries of the staging pool (``sgm_luma_pool``), any free entry, and the pool keeps
their entry numbers in a queue in arrival order. The read DMA issues luma beats in a fixed order,
the order of first use (see Luma order), and the engine hands them out in exactly that order: the
queue head goes to the cursor that owns it, once that cursor needs it. Each pass of the line buffer
has four cursors (the reference and the other view of its two rows). A cursor holds one pool entry
at a time, the line buffer reads its byte straight from the entry, and the entry is released, with
its credit, when the cursor takes its next beat or the pass ends. Colour and mask beats wait in
FIFOs for the fill.

The line buffer holds one 64-bit word a column with four luma rows of both views. Byte 2s is the
reference view of row slot s and byte 2s+1 the other view. A tile uses 99 words. Word k holds
other-view column k of the fetch and reference column k - 31, so the reference columns sit in words
31 to 98, and the step at word 35 + x yields both the reference census of pixel x and the newest
other-view census (index x + 33) that pixel x needs.

A tile is processed in passes of 99 steps, and each pass adds two luma rows from the landing pool.
The first two passes (fill passes) load rows y0-2 to y0+1, and each later pass is the census pass
of one row pair and adds its two lower rows. Even passes put their rows in slots 0 and 1, odd passes
in slots 2 and 3, so a census pass always sees the four stored rows oldest first and then the two
new ones. A step is granted the port a cycle ahead of its access. In the next cycle it reads its
word (the first fill pass only writes) and its four bytes from the pool, and a read word is written
back in the cycle after that. Passes run in order on four contexts, and a pass reads word k only
after its predecessor has written it. Tile bases step through the 128-word ring by 99, so a
tile's first pass writes the 29 spare words at once and then follows the previous tile's last pass
29 words behind. A step of a context needs the other-view cursors of both rows, and from word 31
on the reference cursors too, to hold the beat of their current column. The grant registers the
pool entries and byte positions of the step, and the cursors of the granted context cannot take a
new beat before the port cycle, so the bytes read there are those of the granted step.

The line buffer keeps no copy of a luma word. Its flops hold the four contexts (pass number, word,
progress, ring address, image limit and flags), the column counter of each context's two views with
the view's last beat and the origin of its keys, each cursor's pool entry, beat address and the key
of its next beat, and the step pipeline (registered readiness, the granted step with its pool
entries and byte positions, the pending write with its four bytes, the six-row column to the
census, the queue reservations and the two registered stages of the owner search). That came to
1,019 flops in the first synthesis at 4 lanes rather than the planning figure of 300, because the
figure left out the 16 cursors and the two views' counters and key origins, which every pass needs
to find its bytes in the pool and its turn in the order. The registered grant, the cursor keys and
the two-stage owner search keep the step and the hand-out within the clock period, and with them
synthesis counts 1,251 flops and 9,162 cells, against 1,019 flops and 10,126 cells before.

Each of two census windows takes the six-row columns of one census pass and forms the census of
both views for both rows. Every step from word CENSUS_FIRST_WORD = 4 on puts one entry into a queue
of its window for each row: the reference census, the other-view census and a preload flag (49
bits). Words 4 to 34 are the preload, the first 31 other-view values of the pass's rows, and words
35 to 98 are the pixels. A preload entry moves from the head of its queue into the row's bank of 31
values as soon as the bank is empty, and a pixel entry is taken by its row's slot. A row's history
is a 32-entry shift register, loaded from the bank at pixel 0 and shifted by one at each later
pixel, so a row starts with its full history and the bank is free again. Lane i of group g reads
entry LANES x g + i for the right eye and 31 - LANES x g - i for the left eye, and LANES Hamming
units turn one group into costs each cycle. The left eye's entry is lane LANES - 1 - i's entry of
group GROUPS - 1 - g, so each lane selects only among its own eight entries of each row, with the
group mirrored for the left eye, and the cost register puts the left eye's lanes back in order.

The line buffer reserves an entry in both queues of the window for every step from word 4 on and
holds a step while either queue is full, and the census returns an entry whenever one leaves a
queue. The queues therefore also pace the preload. The next pair's preload runs on the other window
during the current pair, and it stops with full queues until the current pair's second row has
loaded its bank. It then has about 980 cycles for 31 steps. The first-row queue holds
CENSUS_FIRST_QUEUE = 2 entries, so a pixel's step is reserved two pixels ahead of its slot and the
step latency of about seven cycles never shows, even at 8 lanes. The second row takes a column
ROW_SKEW pixels after the first, so its queue holds CENSUS_SECOND_QUEUE = ROW_SKEW +
CENSUS_FIRST_QUEUE + 1 = 5 entries, one more than the steady state fills, and the second row never
holds the first one back.

The census flops follow from these streams. At LANES = 4:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Storage
     - Size
     - Flops
   * - Windows
     - 2 windows x 4 columns x 6 rows x 2 views x 8 bits, and the pass fields
     - 838
   * - First-row queues
     - 2 windows x 2 entries x 49 bits
     - 196
   * - Second-row queues
     - 2 windows x 5 entries x 49 bits
     - 490
   * - Banks
     - 2 rows x 31 x 24 bits
     - 1,488
   * - Histories
     - 2 rows x 32 x 24 bits, the two reference census values and row fields
     - 1,654
   * - Hamming pipeline
     - LANES x 24 differences, LANES x 3 partial counts, token and cost registers
     - 240
   * - Counts and sequencer
     -
     - about 40
   * - Total
     -
     - 4,950

Synthesis of the reworked census at 4 lanes counts 4,951 flops, against 6,874 with two banks a row
and eight-entry second-row queues. This is 750 flops above the planning figure of 4,200, which left
no room for the step queues. The queues are the least that lets the line buffer run two pixels ahead
of the first row while the second row trails by two columns.

Aggregation is one pipeline of 12 stages. Every cycle a token (valid, group, row) enters and
clocks everything below it, while the pixel's own fields (x, y, tag, P1, P2, T, path starts and row
rotation) load on its first group. Counting cycles from the one in which group 0 of a pixel is on
the cost input, group g runs g cycles behind in every stage. The cycles below are those at
LANES = 4, where g runs from 0 to 7.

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
     - The group's window of predecessor levels at k-1 to k+LANES (255 beyond the ends), own value
       and smaller neighbour. The read word's pairs are compared, 32 to 16.
   * - 4
     - 4 + g
     - best = min(L(q, k), neighbour + P1). Minimum 16 to 4, with the pair minima taken from the
       macro outputs.
   * - 5
     - 5 + g
     - best + C, or C alone at a path start, and min(C + P2, 255). Minimum 4 to 1.
   * - 6
     - 6 + g
     - L = min(best + C - M, min(C + P2, 255))
   * - 7 to 10
     - 7 + g to 10 + g
     - Left path minimum and history. Path store gathers its write word, written in cycle 15.
       Winner forms S, the margin max(S - T, 0) and the running minimum of S.
   * - 11
     - 18
     - 32 compares, margin <= Smin, which is the rule S <= Smin + T
   * - 12
     - 19
     - Lowest qualifying k

The winner leaves in cycle 20 (GROUPS + 12), AGG_LATENCY = 13 cycles after the pixel's last group.
Each stage holds one compare level, or an add with a compare and a multiplexer. Stage 3 also absorbs
the macro's 218 ps clock-to-output. The winner keeps a copy of group 0's margins, because the next
pixel's group 0 reaches stage 9 one cycle before the current pixel's compare at either lane count.
The census reports a tile's end together with the last group of its last pixel, so the winner
follows that report by exactly AGG_LATENCY cycles.

The left path keeps the previous pixel of each row (two 256-bit words) and its minimum. The next
pixel of a row starts 16 cycles after the current one, so its first group needs the row minimum in
its stage 5, in cycle 21. The loop has one register a cycle and 4 cycles to spare:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 13
     - Level of the last group (stage 6)
   * - 14
     - Pair minimum, 4 to 2
   * - 15
     - Group minimum, 2 to 1
   * - 16
     - Running minimum, written as the row's minimum
   * - 21
     - Row minimum loaded for the next pixel (its stage 5)
   * - 22
     - The next pixel's first level (its stage 6)

At 8 lanes the same steps fall in cycles 9 to 14 with nothing to spare, and the pair minimum takes
8 levels to 4 and the group minimum 4 to 1. The level history of the previous pixel is less tight.
The next pixel reads a group's window in its stage 3, 10 cycles after the neighbouring group was
written at 4 lanes and 2 cycles after at 8 lanes.

The aggregation's flops at 4 lanes, as synthesized, are below. The macros hold a read word on their
outputs for the whole slot, so the path words need no read registers, and the 32-to-1 minimum of
each read word takes three register stages because the first compare level follows the macro's
clock-to-output. The first of these stages keeps only the 16 pair compares, and the next one picks
each pair's smaller level straight from the macro outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Part
     - Holds
     - Flops
   * - Path store
     - write words 3 x 256, held column-0 costs 32 x 5, read-word minimum trees 3 x 56 (pair
       compares, quarter minima and minimum)
     - 1,098
   * - Left path
     - level words 2 x 256, row minima and its pipeline
     - 742
   * - Up-left, up and up-right paths
     - 3 x (window select, neighbour, best, offset and level of 4 lanes)
     - 519
   * - Winner
     - margins 32 x 10 and the group-0 copy, pair sums, S, margin, minima, qualified indices
     - 594
   * - Pipeline
     - tokens of 12 stages, pixel fields, costs of stages 1 to 5, C + P2
     - 351
   * - Total
     -
     - 3,304

The fill keeps the winners of every started row inside the image in one of four row slots (64 x 5
bits each), the hole mask of the next four such rows in four mask rows of 64 flops, and the other
camera's colour rows in the colour memory. A colour beat lands in an 8-beat skid in
``sgm_landing`` and is written into the memory as two words. A mask beat goes from the port
register straight into the next mask row, because it needs no memory port, and the mask row of
the k-th row inside the image is k mod 4, the same index as its row slot. A row is sampled once its
64 winners, its mask and its whole colour row are in. The sampler spends two cycles a pixel and
writes a result buffer of 8 beats (32 pixels with their strobes), used as two halves of one 4-beat
burst each. The buffer is written a pixel pair at a time, the odd pixel from stage 8 together with
the even one, which still waits in stage 9, so the 50 flops of each pair share one clock gate. A
burst is offered only when all four of its beats are in the buffer, so it leaves at one beat a
cycle while ``out_ready`` is high, and a pixel is not issued while its beat still holds the burst
before. A row is four bursts, columns 0 to 15, 16 to 31, 32 to 47 and 48 to 63. Rows with
Y >= Hi get no slot, and their winners, colour and mask beats are dropped. The last burst of the
tile's last row inside the image carries ``out_last`` and waits until every row of the tile has
started, every colour and mask beat of the tile has been taken, and the line buffer has taken every
luma beat of the tile, those of rows with Y >= Hi included. No read of the tile is then outstanding
when its last result leaves.

The slot counts follow from the pair timing. At 4 lanes a pixel slot is 8 cycles and a pair takes
1,024 cycles. The first row of a pair starts at T, the second at T + 64, and the next pair at
T + 1,024 and T + 1,088. Row 2p's winners are complete about 17 cycles after T + 1,024 and it is
sampled in the next 134 cycles (6 of setup, 128 of sampling), so at T + 1,088 rows 2p to 2p+3 are
all held and four row slots are needed. A row's mask is taken at its arrival and freed when the row
has been sampled, so four mask rows let the fetch run up to three rows ahead.

The result buffer needs two bursts. The sampler fills one burst in 32 cycles, and the merge serves
the six engines in turn, with up to 9 cycles for each of the other five engines' bursts. While one
burst waits for the merge the sampler fills the other half, so a row of 128 sampling cycles is
delayed by at most about 45 cycles of a 512-cycle row period, and the row slots absorb that.

The fill's flops at 4 lanes are counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part
     - Size
     - Flops
   * - Winners
     - 4 rows x 64 x 5 bits
     - 1,280
   * - Mask rows
     - 4 x 64 bits
     - 256
   * - Result buffer
     - 32 pixels x (24 colour bits and a strobe)
     - 800
   * - Output beat
     - 4 x 24 colour, 16 strobes, eye, row, column, last
     - 136
   * - Sample pipeline and memory port
     - nine stages, the result position at stages 8 and 9, the pixel's 24 bits of the first
       colour word, the address and write word
     - about 220
   * - Row setup
     - window, clamp and row registers
     - about 190
   * - Tile queue, row and colour positions, colour row table
     - two tile entries, four base and length pairs, counters
     - about 330
   * - Total
     -
     - about 3,270

Synthesis at 4 lanes gives 3,238 flops and 9,936 cells for ``sgm_fill``, 338 flops above the
planning figure of 2,900, which counted only the winners, mask rows and result buffer. The result
position is counted where the pixels enter stage 8, because the sampler issues every pixel of a row
in order and the pipeline drops none, and the first colour word keeps only the pixel's bytes.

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
       cycle GROUPS + 7 (15 at 4 lanes). Reads fall in the third cycle of a slot and writes in the
       eighth, so over two slots a memory sees a read of first row x (cycle 2), a write of second
       row x-3 (cycle 7), a read of second row x-2 (cycle 10) and a write of first row x (cycle 15).
       That is two reads and two writes every 16 cycles, and never two accesses in one cycle. At 8
       lanes the writes fall in the fourth cycle of a 4-cycle slot.
   * - Line buffer, 128x64
     - Each step of a pass reads a word in the cycle after its grant and writes it back in the
       cycle after that, so no step is granted while a read takes the port, and a context steps
       at most every other cycle. One census pass of 99 words runs per row pair, with the next
       pass's preload beside it, and at a tile change the next tile's two fill passes and its first
       census pass run as soon as their luma is handed out. The grant goes to a census step from
       word 4 on first, then to the others.
   * - Colour memory, 128x64
     - A ring of 64 beats. Each colour row is written from the word after the previous one,
       two words a beat, and the fill keeps the base and length of up to four rows. The sampler
       reads one word a pixel and a second one for a pixel that straddles two words, in two cycles
       a pixel. The skid writes in every cycle that the sampler leaves free. While the skid holds
       more than 4 beats and its head can be written, the sampler issues no new pixel, so within
       6 cycles the skid has the port to itself and drains at half a beat a cycle. A row's words are freed when its last pixel
       has been read. The ring can be full, for example with four rows of 16 beats where the
       image's right edge cuts the colour rows of a right-eye tile, and the next word to be written
       is then the first word of the oldest row, which may not have been read yet. The memory is
       therefore enabled only in cycles in which the sampler reads or the skid writes a word.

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

A read must come after the write of the word it reads, so a pixel can read the word of a pixel that
started at least GROUPS + 6 cycles earlier (14 at 4 lanes). Within a pair the second row reads the
first row's x+1, which started (2 x ROW_SKEW - 1) x GROUPS = 24 cycles earlier, so ROW_SKEW = 2 is
enough (12 cycles against 10 at 8 lanes). Across a pair change the first row of the next pair must
start pixel x at least 14 cycles after the second row started pixel min(x + 1, 63). The second row
can fall at most CENSUS_SECOND_QUEUE columns behind the first, because the line buffer stops at a
full second-row queue, so the next pair's first row stays more than 50 pixels behind it. Pixels start a
whole number of slots apart, which keeps reads and writes on their own cycles of the slot.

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
     - LUMA_BEATS = 16 entries of 128 bits (2,048 flops), with a queue of 16 entry numbers in
       arrival order (64), an occupancy bit for each entry and the next free entry picked a cycle
       ahead, about 2,150 flops in all. Sixteen is the least that the order of Luma order runs
       with: at most three passes hold entries at any point of the order, one for each of their
       four cursors (12), and the step that waits needs at most four new beats. It also covers the
       rate. A census pass takes about 26 beats (two reference rows of 6, two other-view rows of 7
       or 8), and in a pair of 1,024 cycles (4 lanes) the current pass and the next pass's preload
       hold 8 entries. The preload falls on the current pass's words 64 to 98, about the last 560
       cycles of the pair, where about 20 beats are first used, one every 28 cycles, so 150 cycles
       of round trip need about 6 beats in flight, within the 8 entries left. The tile change is
       the tight case (see Row and tile changes). The two read ports of a view share the view's
       byte offset, so the pool picks that byte in every entry once a view, and each port then
       picks its entry, both as AND-OR trees on one-hot selects. Synthesis at 4 lanes gives 2,150
       flops and 8,959 cells, against 17,819 with a byte select of 256 on each port.
   * - Colour
     - A colour row is at most 19 beats (285 bytes from any byte of a beat), one row each 512
       cycles, so the stream needs 19 / 512 = 0.037 beats a cycle, and 0.037 x 150 = 5.5 beats must
       be in flight at any time. Beats land in a skid of COLOUR_BEATS = 8 and are written into
       the colour memory, which takes half a beat a cycle while a burst returns a beat a cycle. A
       burst is therefore at most 8 beats (the read DMA caps a burst at the stream's beats), and
       a row is fetched as bursts of 8, 8 and 3. The engine holds the colour stream's outstanding
       beats (credits held by the top plus beats on their way) to at most the free skid entries
       and at most half the free colour words. The skid drains within about 16 cycles of a burst,
       so the skid limit lets a new 8-beat burst go out every 150 + 8 + 16 = 174 cycles, 0.046
       beats a cycle, 25% above the need. The memory limit holds up to 64 beats, three rows
       ahead of the sampler, so the memory and not the flops covers the NoC latency. With a skid
       of 2 beats held to the skid alone the stream gets 2 beats a round trip, 36% of the need.
       The skid is 8 entries of 130 bits (data, last, error), 1,053 flops with its pointers in
       synthesis, and the credit counts add 7.
   * - Mask
     - One beat a row. A mask beat goes straight into one of the fill's four mask rows and holds
       it until its row has been sampled, and a beat of a row with Y >= Hi is dropped at once.
       MASK_BEATS = 4, one credit a mask row. The mask of row k+4 is requested when row k has been
       sampled, about 2,000 cycles (two pairs) before it is needed, so a round trip of 150 cycles
       is far inside.

The sizes are ``LUMA_BEATS``, ``COLOUR_BEATS`` and ``MASK_BEATS`` in ``sgm_pkg``. The top's credit
counters start at these values after reset.

Luma order
~~~~~~~~~~

Luma is read one beat a burst, in a fixed order that the read DMA and the engine both work out, and
the line buffer takes the beats in exactly that order. Taking them strictly in order is what makes
16 pool entries safe. Each beat has a key: the word at which its pass first uses it, plus a base
for the pass.

- The other view's beat 0 is first used at word 0 and the reference view's at word 31. Beat i of
  a view (i >= 1) is first used at word u + 16 (i - 1), where u = 16 (b0 + 1) - s, plus 31 for the
  reference view. Here s is the view's first column before clamping (x0 - 2 for the reference) and
  b0 the first beat that the fetch reads, so clamped columns are covered too.
- The base is 0 for both fill passes of a tile and 35 + 64 (q - 2) for census pass q, where q = 2
  is the first row pair.
- Beats go by key, then by pass, then by fetch: reference of the pass's first row, other view of
  the first row, reference of the second row, other view of the second row.
- A tile's beats all follow the previous tile's.

For example, a right-eye tile at x0 = 640 with d_bg = 20 has the reference view from column 638
(b0 = 39, u = 2 + 31 = 33) and the other view from column 658 (b0 = 41, u = 14). In census pass 2
(base 35) the other view's beats have keys 35, 49, 65, 81 and so on, and the reference view's 66,
68, 84 and so on. Census pass 3 (base 99) starts its preload at key 99, next to pass 2's word 64,
and its word 35 comes at key 134, right after pass 2's word 98.

The keys follow the line buffer's own rules. A step of pass p at word k waits only for steps with
a smaller key, or the same key in an older pass: its own earlier words, the same word of the
previous pass (bases never fall), the previous tile's last pass 29 words back (an earlier tile), the
census pass two back, which frees the window (it ends at key base - 30), the pass four back, which
frees the context, and, from the third pixel of a pair on, the previous pair's last word at key
base + 34.

No arrangement of credits and passes deadlocks. A pass holds pool entries from its first step to
its last, at most one for each cursor. At any key at most three passes have steps on both sides of
it: the two fill passes and the first census pass of a tile (keys 35 to 98 of the tile), or
otherwise a census pass and the next one's preload. Suppose the engine stops with b the first beat
not yet handed out, at key t. Every step with a smaller key needs only beats before b and waits only
for steps with smaller keys, so all of them are done. Passes that are done or not yet started hold
nothing, so at most 12 entries are held, and the beats after b are issued only after b. At least
four credits are therefore free, b and the other beats of its step are issued and land, and the step
can go on. The colour and mask streams have credits of their own and never hold a pool entry.

The engine hands the pool's oldest beat to the cursor with the lowest key (then the oldest pass,
then the lowest cursor) among the cursors of the tile being served that still need a beat, and only
once that cursor's column has reached the beat. A pass that the control offers but the line buffer
has not yet accepted owns every key from its base on, so a candidate above that base waits for it.
The service moves to the next tile when its last pass has been accepted and none of its cursors
needs a beat.

The two fetches of one view in a pass (the reference views of the pass's two rows, or their other
views) have the same keys beat for beat, and the first row's fetch wins a tie, so the second row's
fetch is never ahead of the first and trails it by at most one beat. The order of an open pass
therefore needs, for each view, only the next beat of the first row's fetch and whether the second
row's trails it.

In the read DMA each engine keeps its own order state (the first open pass, and for each open pass
and view the next beat of the first row's fetch and a trail bit, 36 bits) and the registered choice
of its next beat, but the logic that works them out is shared, because at most one burst is
committed a cycle. When a luma burst is committed, one step unit advances that engine's order, and
a pick pipeline of three stages finds the next beat: each view's next beat within each pass (the
second row's fetch if it trails, else the first row's) by the word of first use alone, then each
pass's winner with its base added (the lower fetch on equal keys), then the earliest of the three.
The new choice lands three cycles after the commit, which is the cycle before the stream's earliest
next grant reads it. A tile's first beat needs no pick, since it is always the other view's beat 0
of the first fill pass.

Every tile that reaches an engine has x0 mod 64 = 0 and x0 < W, so the tile slot keeps x0 in units
of 64 columns, and the reference view's first beat (x0 / 16 - 1, or 0 at x0 = 0), its word of first
use u (33, or 49 at x0 = 0) and the mask beat (x0 / 128) follow from it.

Each engine also keeps a FIFO of 16 entries, one for each luma credit, with the cursor of every
issued beat (pass and fetch) and whether it closed the oldest pass. This FIFO and the tag FIFO of
28 entries shift at every push and are read at their count, so that all of a FIFO's flops share one
clock gate. A second copy of the order state follows the returning beats with it, so the fetch and
beat of a failing beat are known for its address. The tag of a tile's last luma beat has its tile
end set, which resets that copy.

The search for the owner takes two registered stages, the best cursor of each context and then the
best context, and the offered pass is registered with the first stage. Its result is therefore two
cycles old. That is safe because only a take or an accepted pass changes the keys. An accepted pass
has keys from its base on and was counted while it was offered, and the two cycles after a take
hand out nothing. The owner's need for a beat comes from the same search. A cursor's need ends only
at its own take (none is left at the end of its pass), so a need two cycles old can be late but
never wrong. A beat is therefore handed out at most every third cycle. A tile change needs about 64
beats through 16 entries at a round trip of about 150 cycles, and a census pass about 26 in 1,024
cycles, so the hand-out rate is never the limit.

Row and tile changes
~~~~~~~~~~~~~~~~~~~~

A pair change has no idle slot. When the first row reaches column 63, the next pair's first row
starts at column 0 in the following first-row slot, while the second row finishes its last two
columns, and the next pair's second row starts once its first row is 2 columns ahead (ROW_SKEW). In
this order the next pair's first row reaches column x about 61 pixels (about 980 cycles) after the
second row started x+1, far more than the 14 cycles the path store needs.

A tile change works the same way, except for luma. The engine holds two tiles, the current one and
one queued, and the queued tile's passes are accepted as soon as contexts are free. The queued
tile's luma follows the current tile's in the order (see Luma order), so the read DMA issues its
first beats as soon as the current tile's last beats are issued and credits return, and they wait
in the pool. The next tile's passes take pool entries in key order: the two fill passes word by
word from key 0, and the first census pass's preload from key 35. They take their first entry when
the current tile's last beat has been handed out, which its last pass first uses at word 97 or 98
when the tile lies inside the image. In ring words, the first fill pass writes the 29 spare words at
once and word k once the last pass has done word k - 29, which by then no longer holds it back, and
the second fill pass and the census pass follow word by word.

So the next tile's first row pair starts late by the time its fill passes and preload need to run
through the pool: about 52 to 56 beats and 12 beats, at most 16 in the pool at once and each held
for a round trip of about 150 cycles and about 32 cycles of use, about 600 cycles. That is about
3.5% of a 32-row tile (16 pairs of 1,024 cycles at 4 lanes) and about 13% of an 8-row tile. Merging
the next tile into the current tile's last pair would hide part of it, but then the read DMA would
have to decide before it knows whether a next tile comes, and the engine could not tell from the
beats which way it went. Only an engine that starts from idle runs the first row alone for 2
pixels, and only an engine whose queue runs empty finishes with the second row alone.

A tile is released, and ``tile_ready`` raised, when two reports have arrived. One is the census's
report that the last cost group of the tile's last pixel has left for the aggregation, delayed by
AGG_LATENCY + 8 cycles, which the winner follows by exactly AGG_LATENCY. The other is the fill's end of the tile. The fill alone is not enough, because rows with
Y >= Hi send no result and their costs can still be in the pipeline when the fill finishes.

Root clock gate
~~~~~~~~~~~~~~~

The engine's root ICG sits at its clock pin, with its test enable on ``scan_en``. A small ungated
wake block holds the engine's two-stage reset pipeline, the valid bits of the port registers and the
gate's enable. The gate is open while the engine is in reset and for three cycles after (the
pipeline's two and one more), while a beat waits in the port register, while a tile is held, and
while a line buffer context or cursor is still active. A tile is held from its COMMAND until it is
released as described above. The last term covers the final cursor frees and their credits after
the tile's last pixel. ``tile_ready`` is held low until the reset pipeline has cleared, and
``clock_on`` is 1 while the gate passes edges. A flop on the gated clock toggles at each edge and
the free clock compares it with its value one cycle before, so a gate held open by a fault shows
too. The top shows ``clock_on`` in STATUS.

The held term also covers read beats that are still on their way. A tile's last result beat is sent
only after every beat of its three streams has arrived and been consumed or discarded, so a late R
beat that no result waits for, such as a colour beat serving only columns without holes, still
finds the clock running. Without this the beat would reach a stopped landing buffer and be lost
together with its credit. Beats prefetched for the queued tile are covered because that tile is
held too.

The port registers' data sit behind three gates of their own, beside the root gate and at the same
depth: the input register's gate opens in the cycles in which ``in_valid`` is high, the output
register's in the cycles that load it, and the skid entry's in the cycles that write it. Every
``out_*`` pin is driven by a flop and ``out_ready`` reaches only the valid bits and the output
gate's enable. A tile is released when its last beat is accepted at the port, not when the fill
hands it over, and a beat waiting in the output register keeps the root gate open and ``busy``
high.

With no tile, an engine clocks only its wake block: the three reset pipeline flops, the input
valid, the output and skid valids, the tile-done flop and the two ``clock_on`` flops, nine flops
in all. Every
other flop of the engine is behind the root gate or a port gate.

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
     - Registers each engine's result port, takes the engines' result bursts in turn, issues AW and
       W, counts B per burst
   * - ``sgm_axi_port``
     - Register slices on all five channels beside the south pins
   * - ``sgm_skid_slice``
     - Valid/ready register slice with one skid entry, used for AR, AW and W at the pins, for AR in
       the read DMA, for W in the merge and for each engine's result port at the top's boundary
   * - ``sgm_sync``, ``sgm_reset_sync``
     - Synchronizers behind wrappers

R beats are registered once in the hub and then go to the engine named by RID. RREADY is 1 except while the core is in reset, so
a slow engine never holds up another. A result row is four 4-beat bursts of 64 bytes at
EYE_BASE + Y * EYE_STRIDE + 4 x0 + 64 j (j from 0 to 3), each sent even when none of its pixels is
a hole. A 64-byte burst at a multiple of 64 never crosses 4 KB. A job completes when
every descriptor is skipped or has all its bursts answered on B.

Each engine's outputs leave it late in the cycle, after the engine's own clock tree: in the
engine's views after its tree, ``tile_ready``, ``credit_*`` and ``out_valid`` leave 800 to 900 ps
after the clock at the engine's pin at SS, and the east column's then cross the hub. So the top
registers them at its boundary with the engines. ``tile_ready`` and the three credit pulses pass one
flop each; the scheduler ignores an engine for five cycles after a COMMAND, which covers the engine's
three cycles to drop ``tile_ready``, the boundary flop and the scheduler's own register, and a credit
returned a cycle later only lets the read DMA send later. The result port passes a register slice
(``sgm_skid_slice``, one skid entry), whose flops take the engine's outputs with nothing but the
slice's own state, and whose ready to the engine comes from its skid flop, so that it can stand beside
the engine and leave the wire to the merge a whole cycle. In run h3, before the slices, the merge's
own register missed setup by 121 ps from the east column and the scheduler's ``ready_seen`` by
274 ps (placement parasitics).

The merge registers each result port once more before the arbitration. That register holds one
beat, and its ready to the slice comes straight from a flop, set for a cycle only when the register
will be empty in it, or will be drained in it. The merge knows a cycle ahead whether it drains a
register, since that follows from its state and from the W slice's next state, so one beat a
register still passes a beat every cycle of a burst. The slices cost 2,016 flops for the six engines,
and the slice and the register add two cycles between an engine and W; the merge's time for a burst
does not change. The merge also keeps registered copies of EYE_BASE and EYE_STRIDE, which the
register block holds from a job's start to its end: the merge reads them only for result bursts,
many cycles after the start.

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
nor answered from logic in reset. A pending data phase that meets a reset is dropped, at once if
its address phase was taken out of reset, and at the next edge if it was taken while the internal
reset was low, which the internal reset then still is only if ``hresetn`` has fallen again. So
HREADYOUT is high from the first ``hclk`` edge of every reset, and no flop but the synchronizer's
samples the ``hresetn`` pin.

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
       results are valid and no job is pending or running. Bounded to one ``hclk`` period.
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
``set_false_path -hold``. The value is one ``clk`` period (1,176 ps) for every crossing into a
register: the shadow configuration, the first stage of every synchronizer in both directions and
the error flags taken at the done event. The bits of one synchronizer then resolve at most one edge
apart. The result words reach ``ahb_hrdata`` beside its 1,250 ps output budget, so they are bounded
by one ``hclk`` period (2,500 ps). The bounds name clocks and ports rather than register pins,
because the flow's scan insertion replaces the flops after the constraints are first read.

Floorplan
---------

The engine is about 183 x 143 um at the planned 50,000 cells, and its outline is computed at the
floorplan from the synthesized netlist (see Outlines). The three path memories stand in R0 in one
stack on the east edge, flush with it, so their pins face the middle. The stack starts at the
interface (south) edge with the up-right memory, then the up and the up-left memories, and its
height sets the engine's height. The colour and luma memories stand in MY on the west edge at the
interface end, the colour memory at the south beside the fill and the output pins, and the luma
memory above it beside the census. Each stack's memories abut.

Each of the path units ``u_path_up_right``, ``u_path_up`` and ``u_path_up_left`` is held in an
exclusive fence (an odb region and group named ``path_up_right`` and so on) right beside its
memory's pins, as tall as the memory and as wide as the unit's cells need at 53%, because each
256-bit word fans out to every lane of its path. The fences find their cells by module name, which
the hierarchical synthesis keeps. The left path and the winner are left to the placer between the
fences and the census. The fences hold during global placement only. Their groups are dropped before
resizing, because the flow's detailed placement stops on fenced cells (its improver with DPL-0400,
its check with a range error on the top). The units then stay where global placement put them,
and repair and clock buffers go where they are needed.

All signal pins are on the south edge, with ``clk`` in its middle. The engine routes on M1 to M6.
Its grid has M1 and M2 rails and M5 and M6 straps, with its pins on M6.

The top's outline follows from the engine's abstract (see Outlines). The engines stand in two rows
of three with 10 um channels, and the lower row is mirrored (MX) so both rows face the hub with
their pin edges. The hub runs between the rows and holds the scheduler, the read DMA and the merge
in its middle. The AHB registers and the ``hclk`` reset synchronizer are held in an exclusive fence
(region ``registers``, for global placement as in the engine) at the hub's west end, over the west
column and beside the AHB pins, so the ``hclk`` tree stays local. A 9 um strip along the south edge holds the AXI slices under the AXI pins
and reaches the hub through the channels and over the lower engines on M7. AHB-Lite, the clocks,
resets, ``irq`` and the test ports enter on the west edge at the hub. The top routes signals up to
M7, and M8 and M9 carry its grid, which lands on the engines' M6 pins. The top's clock tree
balances its own registers that talk to the engines against the engines' port registers.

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
times ``scan_en`` instead. Both the flow's SDC and the shift mode give ``scan_en`` an input delay
against ``hclk`` as well as ``clk``, because it also reaches the SE pins of the ``hclk`` chain, and
those paths would otherwise be ``clk`` to ``hclk`` paths with no hold check.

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

The engine's core is as high as its path memory stack and as wide as 53% utilization needs.
Utilization counts the memories with the cells, scan flops included, as the floorplan tool does.
The stack is 3 x 46.8 = 140.4 um, or exactly 520 rows of 0.27 um, and the core gets one more row
because the memories snap to the routing tracks, so it is 140.67 um high. A margin of 1.08 um all
round makes the engine 142.83 um high. The width is the synthesized area over 0.53 and over the
core's height, rounded up to whole sites. ``flow/engine_outline.tcl`` does this at the start of
the floorplan on the synthesized netlist.

The planned engine, from 0.3645 um2 a scan flop and 0.08 um2 another cell, comes out as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um2
   * - 15,100 scan flops x 0.3645
     - 5,504
   * - 32,000 other cells x 0.08
     - 2,560
   * - 3 x fakeram7_64x256 (33.25 x 46.8)
     - 4,668
   * - 2 x fakeram7_128x64 (16.72 x 21.6)
     - 722
   * - Total
     - 13,454
   * - At 53%
     - 25,385

That gives a core of 180.5 x 140.67 um and an engine of 182.6 x 142.83 um. For example, today's
RTL at 4 lanes (107,457 cells before the storage rework) synthesizes to 22,886 um2 with the
memories, and the same rule gives a core of 306.99 x 140.67 um (53.0%) and an engine of
309.15 x 142.83 um.

The hub's height is set by its horizontal wiring, since no horizontal layer is free over the
engines. Its busiest cut is east of the west column, because the registers sit at the west end and
the scheduler, read DMA and merge in the middle. The wires that run along the hub there are below,
counted from the engine's pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires at the cut east of the west column
     - Tracks
   * - Result ports of the two west engines (``out_*``, 2 x 170)
     - 340
   * - Other own ports of the two west engines (``in_valid``, ``credit_*``, ``tile_ready``, ``busy``, ``rst_n``)
     - 14
   * - Shared read data bus with its controls (``in_data``, ``in_kind``, ``in_last``, ``in_error``)
     - 132
   * - Scan data of the four engines further east (4 x 8)
     - 32
   * - Configuration (419) and status (76) between the registers and the core logic
     - 495
   * - Total
     - 1,013

M4 and M6 offer 20.8 and 15.6 tracks a micron. In the first pass a 24 um hub did not route with
about 505 such wires, 58% of its M4 and M6 tracks, and a 48 um hub routed them at 29%. We let global
wires take 40% of the tracks, between the two and nearer the one that routed, and the rest goes to
the hub's own cells and the grid's vias. So the hub is 1,013 / (0.4 x 36.5) = 69.5 um, rounded up
to 258 rows (69.66 um). The registers' wires are new at this cut, since they sat in the middle of
the hub in the first pass. A global route of the placed top (first-pass engine views, no clock
tree, no detailed route) with the registers fenced at the west end showed no horizontal overflow
with a 69.66 um hub, nor with a 48 um one, so the rule keeps a margin for the detailed route that
has not been measured yet.

The top is three engines and two 10 um channels wide, and two engines, the hub and the 9 um AXI
strip high, with one spare row and a margin of 4.05 um all round. ``flow/top_outline.tcl`` computes
the outline from the engine's abstract, and counts the hub's wires from its pins as in the table.

.. list-table::
   :header-rows: 1

   * - Engine
     - Engine (um)
     - Top (um)
     - Aspect
   * - Planned (50,000 cells)
     - 182.6 x 142.83
     - 576.0 x 372.9
     - 1.54:1
   * - Today's RTL (107,457 cells)
     - 309.15 x 142.83
     - 955.6 x 372.9
     - 2.56:1
   * - First pass at 8 lanes (abstract)
     - 233.76 x 202.96
     - 729.4 x 493.0
     - 1.48:1

The top's aspect must lie within a tenth of 1.6:1, from 1.44 to 1.76. With the engine's core
only as high as its path memory stack, the aspect follows from the engine's width alone, and an
engine from 169.6 to 209.4 um wide meets it, which is a synthesized engine area from about 12,500
to 15,500 um2, memories included. The engine of run s2 needs about 16,000 um2 and would be
217.2 um wide, which makes the top 1.82:1. ``flow/engine_outline.tcl`` therefore makes the
engine's core taller than the stack, a row at a time, until the top comes to 1.6:1 at the same
utilization. For that engine this gives 201.2 x 154.2 um and a top of about 632 x 395 um. The
spare height lies at the engine's north edge, above the stack, away from the interface edge.
The top's own 12,000 cells take about 2,100 um2 if a third are flops, a small part of the hub and
the strip, so the top's size is set by the engines and its wiring.

Throughput and bus load
~~~~~~~~~~~~~~~~~~~~~~~

An engine takes 32/LANES = 8 cycles a pixel, so a 32-row tile takes 2,048 x 8 = 16,384 cycles. The
sustained workload must reach 95% of six engines at LANES/32 pixels a cycle, that is 713 pixels a
kcycle, with the NoC answering reads within 100 cycles, the latency that the landing buffers are
sized for.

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
     - 16,384
     - 41%
   * - 16
     - 20 x 13.125 + 16 x 18.75 + 16 + 2 = 581
     - 8,192
     - 43%
   * - 8
     - 12 x 13.125 + 8 x 18.75 + 8 + 2 = 318
     - 4,096
     - 47%

At four lanes R runs at 41% with 32-row tiles and below half for any tile height, so the engines,
not R, set the rate. The run of 8-row tiles reports its figure and is not held to the target.

W carries a tile row as four bursts of 4 beats, one row each 512 cycles an engine at 4 lanes, so
6 x 16 / 512 = 19% of W beats and 6 x 4 / 512 = 4.7% of AW. The merge spends about 9 cycles on a
burst (select, three cycles of address, AW, four beats), 42% of its time at full rate, so no
engine waits long for its turn. A colour row is three bursts of at most 8 beats, so AR carries
about six bursts a row.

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
(``repair_timing -recover_power``) then returns cells with slack to RVT or a smaller size, but only
once setup is met, because it lets every path slow down to the worst slack. Hold repair follows
with LVT barred again. The LVT delay cells (HB1xp67 to HB4xp67 in LVT) stay barred throughout, since
recovery took them as buffers.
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
