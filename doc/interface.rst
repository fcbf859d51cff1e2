Ports and registers
===================

The block has three interfaces. An AXI4 manager on ``clk`` reads descriptors and images and
writes the filled eye images, an AHB-Lite subordinate on ``hclk`` holds the registers, and a level
interrupt is raised on ``hclk``. Software writes the registers of a job,
writes 1 to START, and waits for DONE. The function itself (what is read and what is written) is
given in the specification, sections Function and Memory formats. This document gives what is seen
at the pins, cycle rules included, and what happens wherever two requests meet.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core and AXI clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, asserted asynchronously. It is also the AXI ARESETn.
   * - ``hclk``
     - 1
     - in
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - AHB reset, active low, asserted asynchronously
   * - ``m_axi_awid``, ``m_axi_arid``
     - 4
     - out
     - Engine number 0 to 5 for that engine's reads and writes, 6 for descriptor reads
   * - ``m_axi_awaddr``, ``m_axi_araddr``
     - 40
     - out
     - Byte address of the burst, a multiple of 16 for reads and of 64 for writes
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - 8
     - out
     - Beats minus 1. Writes always use 3, descriptor reads 1, colour reads 0 to 7, other reads 0
       to 15.
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - 1, 1
     - out, in
     - Write address handshake
   * - ``m_axi_wdata``
     - 128
     - out
     - Four RGBA pixels, pixel i in bits 32i+31 to 32i, bytes R, G, B, A from low to high
   * - ``m_axi_wstrb``
     - 16
     - out
     - Byte strobes, four per pixel, set only for filled pixels
   * - ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``
     - 1, 1, 1
     - out, out, in
     - Write data handshake, last beat of a burst
   * - ``m_axi_bid``, ``m_axi_bresp``, ``m_axi_bvalid``, ``m_axi_bready``
     - 4, 2, 1, 1
     - in, in, in, out
     - Write response
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - 1, 1
     - out, in
     - Read address handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - 4, 128, 2, 1
     - in
     - Read data
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - 1, 1
     - in, out
     - Read data handshake
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - 1, 2, 1, 1
     - in
     - AHB-Lite transfer control
   * - ``ahb_haddr``
     - 12
     - in
     - Byte address of a register
   * - ``ahb_hsize``
     - 3
     - in
     - Only 2 (32 bits) is defined, see Access rules
   * - ``ahb_hburst``, ``ahb_hprot``
     - 3, 4
     - in
     - Not used
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - 32, 32
     - in, out
     - Write and read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1, 1
     - out
     - Transfer done, response (always OKAY)
   * - ``irq``
     - 1
     - out
     - Interrupt, a level in ``hclk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 28, 28
     - in, out
     - Scan chains. Bits 4e to 4e+3 belong to engine e, bits 24 to 27 to the top (24 to 26 in
       ``clk``, 27 in ``hclk``).

The AXI ports ARSIZE, ARBURST, AWSIZE, AWBURST, the cache, protection, lock and QoS signals are not
present. The bridge supplies the AXI defaults, which give 16-byte beats and INCR bursts.

Registers
---------

The registers are 32 bits wide at a 12-bit byte address. Fields not listed read 0 and ignore
writes, and so do offsets that are not listed. Every configuration register resets to 0 on
``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - Bit 0 START. Writing 1 requests a job, writing 0 does nothing. Reads as 0.
   * - 0x004
     - STATUS
     - R, W1C
     - See the STATUS table
   * - 0x008
     - IRQ_ENABLE
     - RW
     - Bits 1, 2, 3, 4 and 6 enable the STATUS bit of the same number onto ``irq``
   * - 0x00C
     - ERROR_ADDR_LO
     - R
     - Address bits 31 to 0 of the first failing AXI transfer of the last job
   * - 0x010
     - ERROR_ADDR_HI
     - R
     - Bits 7 to 0 hold address bits 39 to 32
   * - 0x014
     - TILES_DONE
     - R
     - Descriptors completed by the last job, skipped ones included
   * - 0x018
     - TILES_SKIPPED
     - R
     - Descriptors skipped by the last job
   * - 0x020
     - DESC_BASE_LO
     - RW
     - Bits 31 to 5 of the descriptor list address (bits 4 to 0 read 0)
   * - 0x024
     - DESC_BASE_HI
     - RW
     - Bits 7 to 0 hold address bits 39 to 32
   * - 0x028
     - DESC_COUNT
     - RW
     - Bits 15 to 0, descriptors in the list
   * - 0x02C
     - IMAGE_SIZE
     - RW
     - Bits 10 to 0 width W, bits 26 to 16 height Hi, in pixels
   * - 0x030 + 8n
     - PLANE_BASE_LO[n]
     - RW
     - Address bits 31 to 4 of plane n (31 to 8 for the eye images, n = 4 and 5)
   * - 0x034 + 8n
     - PLANE_BASE_HI[n]
     - RW
     - Bits 7 to 0 hold address bits 39 to 32 of plane n
   * - 0x070
     - LUMA_STRIDE
     - RW
     - Bits 15 to 4, bytes from one luma row to the next
   * - 0x074
     - COLOUR_STRIDE
     - RW
     - Bits 15 to 4, bytes from one colour row to the next
   * - 0x078
     - EYE_STRIDE
     - RW
     - Bits 15 to 8, bytes from one eye image row to the next
   * - 0x07C
     - MASK_STRIDE
     - RW
     - Bits 15 to 4, bytes from one hole mask row to the next

The plane number n is 0 for the left camera's luma, 1 right luma, 2 left colour, 3 right colour,
4 left eye image, 5 right eye image, 6 left eye hole mask and 7 right eye hole mask.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 18 10 64

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - BUSY
     - R
     - A job is running in the core (synchronized)
   * - 1
     - DONE
     - W1C
     - The core completed a job
   * - 2
     - REFUSED
     - W1C
     - A START was refused
   * - 3
     - AXI_ERROR
     - W1C
     - The completed job saw RRESP or BRESP other than OKAY
   * - 4
     - DESC_ERROR
     - W1C
     - The completed job skipped a descriptor that failed the descriptor check
   * - 5
     - CORE_RESET
     - R
     - The core is in reset (synchronized)
   * - 6
     - JOB_LOST
     - W1C
     - A core reset was seen while a START was pending or a job was running
   * - 7
     - START_PENDING
     - R
     - A START was accepted and its handshake with the core has not finished. It can still read 1
       for up to four ``hclk`` and two ``clk`` cycles after DONE is set (for example with
       DESC_COUNT = 0).
   * - 21 to 16
     - CLOCK_ON
     - R
     - Bit i is 1 while engine i's root clock gate is open (synchronized, each bit on its own)

``irq`` is the OR of STATUS bit i AND IRQ_ENABLE bit i over i = 1, 2, 3, 4 and 6. It is a level that
stays high until software clears the bits or their enables.

An engine's root clock gate is open while the engine holds a tile, so CLOCK_ON shows which engines
draw clock power. The engine sees its gate pass edges through a flop on the gated clock, and the
bits read 0 in every STATUS read that shows CORE_RESET = 1. Once DONE reads 1, every CLOCK_ON bit
reads 0 within 1,200 ``clk`` cycles and stays 0 until the next START is taken, because a tile that
reaches below the image can still run its last row pair (1,024 cycles at four lanes) after its last
result. A bit can fall while up to seven beats of the engine's last bursts still wait for W in
the top's result slice, merge register and W slices, because the tile is released once its last
beat has left the engine.

Results
-------

A job ends with the values below. They are held from completion until the core takes the next
START. TILES_DONE, TILES_SKIPPED and ERROR_ADDR read 0 while BUSY or START_PENDING reads 1, and
before the first job.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Result
     - Value after the job
   * - DONE
     - 1
   * - TILES_DONE
     - DESC_COUNT
   * - TILES_SKIPPED
     - Descriptors that failed the descriptor check, plus descriptors read with an error response
   * - DESC_ERROR
     - 1 if a descriptor read without error failed the descriptor check
   * - AXI_ERROR
     - 1 if any read beat or write response of the job was not OKAY
   * - ERROR_ADDR
     - With AXI_ERROR, the address of the first failing transfer to reach the block. For a read it
       is the address of the failing beat (ARADDR plus 16 for each earlier beat of its burst), for a
       write the AWADDR of the burst. Without AXI_ERROR it reads 0.
   * - Eye images
     - Every filled pixel written as R, G, B, 0xFF, every other byte unchanged

Because engines run in parallel and responses of different IDs may come in any order, the first
failing transfer is not always the first in list order. It is always the first failing beat of one
stream of one tile, the first failing result burst of one tile, or the first failing descriptor of
the list, and the reference model returns that set.

Starting a job
--------------

A write of 1 to START is accepted when START_PENDING, BUSY and CORE_RESET all read 0. An accepted
START copies every configuration register into a shadow copy in ``hclk`` and sets START_PENDING.
It leaves DONE, AXI_ERROR and DESC_ERROR as they are, so software clears them before it starts a
job, and the values in the Results table assume that. The core samples the shadow copy, clears its
results and ERROR_ADDR, begins the job and acknowledges. A START that is not accepted sets REFUSED
and changes nothing else.

From an accepted START until DONE is set, at least one of START_PENDING and BUSY reads 1, so a
polling loop never sees a job that has vanished. A job with DESC_COUNT = 0 completes at once and
sets DONE without reading memory.

The core fetches the descriptors in list order, gives each legal one to an idle engine, and
completes when every descriptor is skipped or has all of its result bursts answered on B. Skipped
descriptors are counted as done.

Access rules
------------

A transfer is taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
high. Every data phase completes with zero wait states and an OKAY response, except the first data
phases after ``hresetn`` (see Resets). Accesses with ``ahb_hsize`` other than 2 get OKAY. Such a
write is ignored, and such a read returns the full addressed word. Address bits 1 and 0 are ignored.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - ``rst_n`` low, ``hresetn`` high
     - The core's job is lost, and TILES_DONE, TILES_SKIPPED and ERROR_ADDR read 0 until the next
       job completes. AXI valids, RREADY and BREADY are low from the first ``clk`` edge after
       ``rst_n`` falls. The SoC resets its AXI bridge port with ``rst_n``, so no response arrives
       for a transfer issued before the reset. CORE_RESET reads 1 within one ``clk`` cycle and three
       ``hclk`` cycles of ``rst_n`` falling, and a START is refused while it does. If a START was
       pending or a job was running, JOB_LOST is set. BUSY and START_PENDING read 0 from two
       ``hclk`` cycles after CORE_RESET first reads 1. The registers, including the configuration,
       keep their values.
   * - ``hresetn`` low, ``rst_n`` high
     - The registers return to their reset values at the first ``hclk`` edge after ``hresetn``
       falls, and ``irq`` falls with them. The core goes on. A START that the core has
       not yet taken is abandoned. When ``hresetn`` falls within a few cycles of a START, the core
       may or may not have taken it, so the job either runs to its end and is treated as below, or
       makes no transfer, sets no event and leaves memory unchanged. A job that ends while the hclk
       side is in reset or warming up is not reported, because the hclk side takes the core's done
       level as its reference until it is ready. A job still running after that reads BUSY = 1
       and, when it ends, sets DONE, AXI_ERROR and DESC_ERROR like any job. At the pins, a job
       whose last B response arrives more than 6 ``clk`` cycles before ``hresetn`` rises is not
       reported, and one whose last B response arrives more than 3 ``hclk`` cycles after the rise
       is. Either way BUSY then reads 0. TILES_DONE, TILES_SKIPPED and ERROR_ADDR are kept in the
       core, so after the reset they read the results of the last job that the core completed,
       also when the START was abandoned and no job ran.
   * - Both low
     - Everything returns to reset values.
   * - First access after ``hresetn`` rises
     - The address phase is taken, and its data phase is held with ``ahb_hreadyout`` low until the
       registers are out of reset and the synchronized core status is valid, five ``hclk`` cycles
       after ``hresetn`` rises (two to release the reset, three to fill the status synchronizer).
       The transfer then completes normally. ``ahb_hreadyout`` is high from the first ``hclk`` edge
       after ``hresetn`` falls, whatever HREADY does, and while no data phase is pending. A data
       phase that a reset cuts never completes after it.

``rst_n`` must stay low for at least 32 ``clk`` cycles and at least 16 ``hclk`` cycles, and
``hresetn`` for at least 16 ``hclk`` cycles and at least 16 ``clk`` cycles. The specification,
section Resets, derives these lengths.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Configuration register written in the cycle after an accepted START, or at any time during
       the job
     - The running job keeps the values copied at the START. The write reaches the register and
       takes effect at the next accepted START.
   * - START while START_PENDING, BUSY or CORE_RESET reads 1
     - Refused. REFUSED is set, the shadow copy and the job are unchanged.
   * - START in the same ``hclk`` cycle as ``rst_n`` falls
     - Accepted or refused depending on the synchronizer. If accepted, JOB_LOST follows. Either
       REFUSED or JOB_LOST is set, never neither.
   * - W1C write in the same cycle as the block sets that bit
     - The bit stays set, so no event is lost.
   * - Two engines and the descriptor fetch requesting AR
     - The order between IDs is free. Requests are granted round-robin, so a waiting source is
       granted before any other source gets a second grant. An engine waits from two cycles after
       one of its streams holds the credits for its next burst and has no burst in the read DMA's
       address pipeline. A stream's burst stays there from its grant until the cycle after it
       enters the AR slice, so a stream has at most one. The descriptor fetch waits while the
       scheduler asks for a descriptor, from the second cycle after its previous read entered the
       AR slice. None of this is visible at the pins, so there the grants can look unfair whenever
       a source does not ask. Within one engine the colour and mask streams are each issued in row
       order, and luma one beat a burst in the order of the specification, section Luma order.
   * - Two engines with a result burst
     - The order between bursts is free. The W beats of a burst are sent together, in AW order.
   * - Read responses of different IDs
     - Any interleaving is accepted. Within an ID responses must follow AXI ordering.
   * - RRESP not OKAY in mid-tile
     - The tile goes on and all of its bursts complete. Luma and colour data of a failing beat are
       used as they arrived. Mask bits of a failing beat count as 0, so those pixels are not written.
       An error on either beat of a descriptor makes it skipped. The first failure is kept in
       ERROR_ADDR and AXI_ERROR is set at completion.
   * - BRESP not OKAY
     - Counted like OKAY for completion. The first failure is kept as for reads.
   * - Two tiles of one job fill the same pixel
     - The order of the two writes is free.
   * - A tile reads bytes that its own job writes (eye image overlapping a luma, colour, mask or
       descriptor area)
     - The data read is free. Software must keep those areas apart within a job.
   * - Results of one job and reads of the next job on the same bytes
     - DONE is set only after every result burst of the job has its B response, so a job started
       after DONE reads the written data.
   * - A read of ERROR_ADDR, TILES_DONE or TILES_SKIPPED while BUSY or START_PENDING reads 1
     - 0. The values of the last job are visible again only after DONE.

Engine ports
------------

Each engine partition (``u_engine0`` to ``u_engine5``) has the ports below, all in ``clk``. The
engine is tested in place, through the top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Clock, and a registered copy of the core reset, synchronous to ``clk``
   * - ``in_valid``
     - 1
     - in
     - A beat is offered. There is no ready, and the engine takes every beat.
   * - ``in_kind``
     - 2
     - in
     - 0 COMMAND, 1 LUMA, 2 COLOUR, 3 MASK
   * - ``in_last``
     - 1
     - in
     - Last beat of one row fetch in its stream, 1 on a COMMAND
   * - ``in_error``
     - 1
     - in
     - The beat came with RRESP other than OKAY
   * - ``in_data``
     - 128
     - in
     - Read data, or the tile command in bits 85 to 0 (upper bits 0)
   * - ``credit_luma``, ``credit_colour``, ``credit_mask``
     - 1 each
     - out
     - Each pulse grants the top one more beat of that stream (see Credits)
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - Result beat handshake. Every ``out_*`` output holds while ``out_valid`` is high and
       ``out_ready`` low.
   * - ``out_data``, ``out_strb``
     - 128, 16
     - out
     - Four RGBA pixels and their byte strobes, as on W
   * - ``out_eye``, ``out_row``, ``out_col``
     - 1, 11, 11
     - out
     - Eye, image row Y, and image column of the beat's pixel 0 (x0 + 16 times the burst number
       + 4 times the beat number in the burst)
   * - ``out_last``
     - 1
     - out
     - Last beat of the tile's last burst
   * - ``tile_ready``
     - 1
     - out
     - The engine can take one more COMMAND
   * - ``busy``
     - 1
     - out
     - The engine holds a tile or a result beat that is not yet accepted
   * - ``clock_on``
     - 1
     - out
     - The engine's root clock gate passes clock edges (seen from the free clock, 0 in reset)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - Scan

The tile command packs, from bit 85 down, image width (11 bits), image height (11), x0 (11), y0 (11),
H (7), eye (1), d_bg (8), P1 (8), P2 (8) and T (10).

The top sends a COMMAND only while ``tile_ready`` is 1 and then ignores ``tile_ready`` for 4
cycles. The engine drops ``tile_ready`` within 3 cycles of a COMMAND that fills it. An engine holds
at most two tiles, the one it is working on and one queued. After its COMMAND, the tile's COLOUR
and MASK beats arrive in the row order of the specification, section Fetch streams, and its LUMA
beats one at a time in the order of section Luma order, after every LUMA beat of the tile before.
Each stream is in order, and the three streams are interleaved freely. ``in_last`` on a LUMA beat
marks the last beat of its row fetch, which the engine does not need.

``clock_on`` falls at most 6 cycles after the engine releases the last tile that it holds (the
specification, section Row and tile changes, gives when a tile is released), unless a COMMAND
arrives first, and stays 0 until the next COMMAND or reset.

Result bursts
~~~~~~~~~~~~~

For each tile row with Y < Hi the engine sends four bursts of 4 beats, burst j holding columns
x0 + 16j to x0 + 16j + 15, bursts and rows in increasing order. Rows with Y >= Hi are not sent. The
engine raises ``out_valid`` for the first beat of a burst only when all four beats are ready, and
while ``out_ready`` is high it offers the next beat of the burst in the cycle after each accepted
one, so W never waits on an engine. The tile's last beat is sent only after every read beat of the
tile has arrived and been consumed.

At the top's boundary each engine's result port passes a register slice with one skid entry, and
the merge then registers the slice's output in a register of one beat. ``out_ready`` comes from the
slice's skid flop and is 1 while the skid entry is empty, so within a burst it stays 1 while W takes
a beat every cycle. The burst rule above holds at the slice's output and at the merge's register.

The merge writes burst j of row Y at EYE_BASE + Y * EYE_STRIDE + 4 x0 + 64 j with AWLEN 3. It takes
the bursts of the engines in round-robin order, sends the four W beats of a burst together, in AW
order, without waiting for the burst's AW handshake, and never sends a burst's AW before the engine
offers its first beat. It keeps up to two bursts an engine waiting for B, counts one B response per
burst, and reports a tile complete at the B response of the burst that carried ``out_last``.

Credits
~~~~~~~

After reset the top holds ``sgm_pkg::LUMA_BEATS`` (16), ``COLOUR_BEATS`` (8) and ``MASK_BEATS`` (4)
credits, adds one for each pulse, and issues a burst of n beats of a stream only while it holds at
least n. A colour burst is at most COLOUR_BEATS beats. The engine counts the colour beats
outstanding, that is the credits the top holds plus beats on their way, starting at COLOUR_BEATS.
It pulses ``credit_colour`` only while, after the pulse, both limits below hold:

- outstanding beats plus beats in the skid is at most 8, the skid's size;
- outstanding beats plus beats in the skid plus beats held in the colour memory is at most 64, half
  the memory's 128 words.

A colour row's beats are held in the memory from their write until the row's last pixel has been
read. The engine pulses ``credit_mask`` once for each mask row that frees after its row is sampled,
and once for each mask beat of a row with Y >= Hi, which it drops on arrival. Two such events in
one cycle give two pulses in consecutive cycles. A tile's first MASK beat must reach the engine at
least 3 cycles after its COMMAND, which the read DMA's request pipeline alone ensures.
