Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. They worked concrete cases through it and reported faults they could
show, each with its failing case. A second reading of the plan and the requirements added five
cases. The table keeps each finding, how serious it is, what we changed, and the testbench run or
flow step that shows it fixed. The changes are in the specification and in Ports and registers.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 16-beat colour burst arrives on 16 consecutive cycles, but each beat needs two writes into
       the single-port colour memory. Beats are lost, or RREADY must stall R for every engine.
     - serious
     - A colour landing FIFO, drained two words a beat in cycles that the sampler leaves free.
       Reads are issued only against free landing space. The FIFO has 16 beats in the trial
       netlist; 24 are needed for a 150-cycle round trip (Specification, Landing buffers).
     - Run ``burst``: back-to-back R bursts to one engine, every pixel a hole and compared
   * - 2
     - At 100 cycles of latency about 5 luma beats are in flight while 4 to 6 are still being read.
       An 8-beat staging area gives 77% of the rate.
     - serious
     - Luma landing sized from the streams (48 beats, each freed as soon as its last column is
       used), one credit count for each stream.
     - Run ``workload``: FIGURE ``pixels_per_kcycle``, with ``r_beats_per_kcycle`` and
       ``pair_cycles`` in place of a landing stall count, which the ports do not show
   * - 3
     - With 32 + LANES entries of census history, pixel 0 of the next row waits for census values
       that exist only after the current row ends. A pair takes 536 cycles instead of 512.
     - serious
     - 64 + LANES entries a row in two banks and a second census window that fills the next row's
       history during the current row.
     - Run ``workload``: FIGURE ``pair_cycles`` (512 at full rate) and ``pixels_per_kcycle``
   * - 4
     - At x = 63, y >= 1 the up-right predecessor is column 64. The 6-bit address wraps to column
       0, and the error spreads to every pixel with x + y >= 64.
     - serious
     - A start rule for each path (left x = 0, up y = 0, up-left x = 0 or y = 0, up-right x = 63
       or y = 0). No read of column 64.
     - Every run compares every pixel with the model, column 63 and rows 0 and 1 included
   * - 5
     - Tiles run one after another. The next tile's first four luma rows load only after the last
       result beat, a gap of 190 to 790 cycles, and 8-row and 32-row tiles miss 95%.
     - serious
     - A queue of one tile and ``tile_ready``, the root gate open across queued tiles, the line
       buffer as a ring with a tile base, and the next tile's first rows fetched during the current
       tile's last pair. R is counted with H + 4 luma rows.
     - Run ``workload`` held to 1,425 pixels a kcycle, and run ``thin`` for 8-row tiles
   * - 6
     - With no tile at power-on, the root gate is closed for all of reset, gated flops never see
       their synchronous reset, and a random result beat writes a wrong pixel.
     - serious
     - Every gate open during reset and one cycle past the reset pipeline, reset-over-enable
       coding, and a minimum reset length that counts the synchronizer, the copy, the pipeline
       and two edges through the gate.
     - Runs ``reset_sweep`` (random start state, minimum resets, then a tile) and ``core_reset``
       (``rst_n`` at its minimum length in mid-tile), and the four-state simulation
   * - 7
     - Synthesis ties each inferred ICG's SE low. In shift the gates follow enables driven by chain
       flops, and the chains drop bits.
     - serious
     - Every SE joined to ``scan_en`` after synthesis, root gates included. The flow's SDC leaves
       ``scan_en`` free. The floorplan and scan check fails on a tied SE.
     - Scan shift simulation through every chain, and the CI scan check seen failing once on a
       tied SE
   * - 8
     - No unit knows the image size. A right-eye tile at x0 = 1,856 with d_bg = 0 reads columns up
       to 1,952, which wrap into the next row, and the last band reads past the plane.
     - serious
     - Image width and height registers, every fetch clamped, border pixels written into the line
       buffer and colour memory, and descriptors outside the image skipped.
     - Run ``borders``: every border at d_bg 0 and 255, x0 = 0 with d_bg 255, and descriptors
       outside the image
   * - 9
     - A write of the next job's configuration, or ``hresetn``, in the ``hclk`` cycle after a start
       lands while the core samples the configuration. The job runs on a mix of old and new values.
     - serious
     - Shadow registers without reset, written only by an accepted START. A START is refused while
       one is pending, while the core is busy and while it is in reset. The sample is bounded by
       one ``clk`` period.
     - Run ``start_rules`` (configuration written in the cycles after a START, START while busy)
       and ``reset_sweep`` (``hresetn`` in each cycle from START to acknowledge)
   * - 10
     - 235 + 345 ps of insertion with 5% late derate is 609 ps. The east engine's clock pin is about
       400 um from the west pin, and an RVT engine tree is near 370 ps.
     - serious
     - Derated budgets of 220 ps (top) and 330 ps (engine) with 45 ps kept for the slew change,
       LVT clock buffers and gates, at most one inferred gate level.
     - Flat timing script, largest derated arrival at SS against 595 ps
   * - 11
     - At 0.1 um2 a cell, 6,000 scan flops alone take 2,187 of the 2,400 um2 set for 24,000 cells,
       and 132 x 112 um starts above 56%.
     - minor
     - Outlines from 0.3645 um2 a scan flop and 0.08 um2 another cell, 152 x 133 um an engine and
       484 x 307 um for the top, fixed at RTL freeze.
     - Utilization measured at each placement by the CI floorplan check

The reviewers also checked, and found sound, the path-store order for both rows, the left-path
loop (5 cycles at 8 lanes, 9 at 4), two reads and two writes every 8 cycles on each 64x256, S within
10 bits and L within 24 + P2 before saturation, the memory stacks within the engine's height, the
28 scan ports, the IR split, W at 38%, and the SRAMs' clock-to-output and setup after derate.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With Hi = 1,920, a tile at y0 = 1,904 with H = 32 fetches row 1,919's mask again for rows
       1,920 to 1,935 and writes its holes past the end of the eye image. Columns past the right
       edge do the same.
     - serious
     - A tile partly outside the image is processed. The hole mask is forced to 0 outside the
       image, and only luma and colour are clamped. The model does the same.
     - Run ``borders``: tiles partly outside at the bottom and right with mask ones past the
       image, every byte of memory compared
   * - 2
     - A descriptor read with DECERR and zero data reaches an engine as a tile at (0, 0) with
       H = 0, and a row counter wraps. A mask beat with SLVERR and all-ones data overwrites 64 good
       pixels.
     - serious
     - A descriptor with an error response is skipped and counted. H must be even and 8 to 64.
       Mask bits that arrive with an error count as 0.
     - Run ``errors``: a descriptor with DECERR and zero data, a mask beat with SLVERR and
       all-ones data
   * - 3
     - A NONSEQ write in the first ``hclk`` cycle after ``hresetn`` rises is taken while the
       registers are still in reset, and is dropped with OKAY. A START there can see the reset
       value of the busy synchronizer.
     - serious
     - The address phase is captured in flops that the synchronized reset does not clear, and
       HREADYOUT is held low in its data phase until the registers are out of reset and the
       synchronized core status is valid.
     - Run ``ahb_reset`` (a write, a read back and a START in the first cycle after ``hresetn``)
       and ``reset_sweep`` (a read in the first cycle after every reset)
   * - 4
     - A late colour beat that serves only columns without holes arrives after the tile's last
       result beat. The root gate has closed, the beat is lost, and its credit never returns.
     - serious
     - The root gate also stays open while any requested read beat of a held tile has not
       arrived and been consumed, and while the port register holds a beat. The tile's last beat
       waits for every beat of its streams.
     - Run ``late``: each tile's last colour burst 600 cycles late with no holes in its columns,
       then 12 more tiles on the same engines
   * - 5
     - ``rst_n`` falls alone, software writes START one ``hclk`` cycle later, and the START is
       accepted before the synchronized status shows reset. After the reset, software reads not
       busy, not refused and no error, and waits for ever. A running job is lost the same way.
     - serious
     - JOB_LOST, a sticky status bit with its own interrupt enable, set when the hclk side sees
       the core reset while a START is pending or a job runs.
     - Run ``core_reset`` (``rst_n`` in mid-job, START in the cycle ``rst_n`` falls) and the
       ``rst_n`` trials of ``reset_sweep``

Review of revision 2
--------------------

The first full pass changed the plan: the engine's streams land in its SRAMs, LANES is 4, the
engine's clock tree is planned with coarse gates, and synthesis and repair use RVT unless a path
needs LVT. One reviewer who had no part in the revision read the requirements and the revised plan
and worked its storage budget, throughput, clock structure and floorplan through concrete cases.
Reading what had been built added findings R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A 16-beat colour burst returns on consecutive cycles into a 2-beat skid before the one-port
       colour memory, which takes half a beat a cycle. With the credit held to the skid, 2 beats
       a 150-cycle round trip give about 36% of the colour rate the engine needs.
     - serious
     - A colour skid of 8 beats, colour bursts of at most 8 beats, the skid's write ahead of the
       sampler while it holds more than 4 beats, and a colour credit bounded by both the free
       skid entries and the free beats of the colour memory (Ports and registers, Credits).
     - Run ``burst`` (one engine on back-to-back R bursts, every pixel a hole and compared, and
       the run fails unless a colour burst follows another of the same engine with no gap). The
       workload reads 789.8 pixels a kcycle with the fix and 514.7 with a 2-beat skid held to the
       skid (engine bench of the colour rework, before the luma rework and the corrected window)
   * - 13
     - 700 ungated port flops in each engine leave 94.85% of its flops behind gates, and the six
       engines leave the top almost no ungated flops of its own.
     - serious
     - The port registers' data sit behind gates of their own beside the root gate. An idle engine
       clocks nine flops (Specification, Root clock gate).
     - Not yet shown by a run: the gated-flops script needs a final netlist
   * - 14
     - 12 beats of luma staging stall about 300 cycles at each tile change.
     - minor
     - A 16-beat pool and luma reads of one beat in the order of first use (Specification, Luma
       order), which also cannot deadlock.
     - Workload figure. The next tile's luma waits for the last beat of the current one, a stall
       that the specification estimates at about 600 cycles a tile change
   * - 15
     - The top cannot reach 1.6:1 with 168 um engines and channels of at most 12 um.
     - minor
     - The engine's outline follows its synthesized area with the path memory stack setting its
       height, and the top's aspect follows (Specification, Outlines).
     - Partition and channel checks of ``scripts/partition_check.tcl`` at the first placement
   * - 16
     - Read traffic undercounted (18.75 beats a colour row, one mask beat a row).
     - minor
     - Budgets corrected (Specification, Throughput and bus load).
     - Workload figure
   * - 17
     - Winners, masks and result buffer alone are 2,688 flops, and 1.5 x 24,000 lies below the
       plan's own cell estimate.
     - minor
     - The fill is planned at about 2,900 flops, and the locked ``cells`` setting stays at 48,000.
     - Synthesis by unit in the run records
   * - R1
     - An engine's root gate stuck open passes every run, because it changes only power.
     - serious
     - The engine's ``clock_on`` output follows the gated clock itself and reads as CLOCK_ON in
       STATUS, and the bench requires every bit to fall within 40,000 cycles of DONE.
     - Every run's end-of-job check
   * - R4
     - The flow's functional constraints gave ``scan_en`` and ``test_mode`` a multicycle of 8
       inside ``clk`` with neither proof nor assertion.
     - minor
     - The multicycle is gone. The engine times them in one cycle; the top's flow constraints cut
       their setup with a written reason (they change only at the shift clock) and keep hold, and
       the shift mode times the shift and capture change at 10 ns.
     - Early sign-off of both levels
   * - R5
     - The worst functional setup endpoints after the top's tree were the engines' ``scan_in``
       pins, because the scan flop's Liberty keeps its SI checks whatever ``scan_en`` holds.
     - minor
     - Both functional constraint files cut setup from ``scan_in*`` and to ``scan_out*`` with a
       written reason and keep hold. The engine's abstract keeps the arcs for the shift mode.
     - Early sign-off; the top's functional report of the new constraints shows no scan path

Review of the floorplan rework
------------------------------

After the storage rework the engine's outline follows its path memory stack and 53% of its
synthesized area, the hub's height follows from the wires that run along it, and the AHB registers
are fenced at the hub's west end. A reviewer who had no part in the change read the requirements
and the plan and worked the hub, the fence, the core clock's tree along the hub and the top's
aspect through the outline scripts and the figures of runs fp1 and r5. Track pitches are those of
the kit's technology LEF, and wire delays use the platform's layer RC with the 5% late derate at
SS.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The farthest engine clock pins (``u_engine2`` and ``u_engine5``) lie 651 um east of the west
       edge (4.05 + 2 x 260.776 + 125.388 um) and 34.8 um across the hub from a clock pin in its
       middle, so their clock runs at least 686 um. An unbranched line of LVT BUFx16f on M6, the
       fastest of the flow's clock buffers at spacings of 60 to 340 um, takes 297 ps over 686 um
       and 282 ps over 651 um against the top's 220 ps, and 220 ps reaches about 516 um. The
       specification's figure of about 400 um is short even of the planned engine's 515 um. AXI
       slices under the middle engine, where the first pass placed them, lie 450 to 700 um from
       the pin as well.
     - serious
     - Open. The clocks must enter on the west edge, and the engine's own 330 ps was already
       missed on the first pass's RTL (378 to 548 ps, run c1), so no share can move. An engine
       at most 182.8 um wide (about 13,470 um2 synthesized at 53%) brings the farthest pin
       within 516 um, and the same reduction meets the aspect (finding 19). The specification's
       distance needs correcting with it.
     - ``scripts/clock_tree_report.tcl`` on the top's tree (arrival at the six engine pins
       against 220 ps) and ``scripts/clock_insertion.tcl`` against 595 ps. Not yet run on the
       reworked engine
   * - 19
     - With the engine of run r5 (18,533 um2 synthesized, 250.776 x 142.830 um) the top is
       780.46 x 372.87 um, 2.09:1, outside the specification's window of 1.44 to 1.76.
     - serious
     - Open. The path memory stack fixes the engine's height, so only its width moves the aspect.
       1.76:1 needs at most 15,450 um2 synthesized (engine 209.4 um wide) and 1.6:1 needs
       13,970 um2 (189.5 um). The memories keep 5,391 um2, so the logic must fall from 13,142 to
       10,059 or 8,576 um2, by 23% or 35%, which at r5's 0.139 um2 a cell is about 72,600 or
       61,900 cells. A hub of 140.4 um (1.76:1) or 184.8 um (1.6:1) would add 54,600 or
       88,900 um2 that no wiring needs and lengthen the clock of finding 18, so it is no fix.
     - ``scripts/partition_check.tcl`` (FIGURE ``top_aspect``), not yet run on a top built
       around the r5 engine
   * - 20
     - The specification takes fp1's global route without overflow at 48 um as a margin for the
       69.66 um hub. At 48 um the counted 1,015 wires would fill 85% of the hub's M4 and M6 tracks
       after the grid (about 25 a micron by run r4), the load of the first pass's 24 um hub that
       failed (84%). In fp1 the placer drew the read DMA and the scheduler to x = 97 and 57 um,
       beside the registers, so the 495 register wires did not cross the counted cut, and that
       route tested neither the count nor the margin.
     - minor
     - The height stands. At 69.66 um the 1,015 wires take 58% of the tracks after the grid,
       between the 42% of the first pass's 48 um hub, which converged, and the 84% that failed.
       The margin counts as measured only once a route with the scheduler, read DMA and merge in
       the middle of the hub confirms it.
     - Not yet shown by a run: the top's global and detailed route with the reworked engine's
       abstract, with the congestion at the cut east of the west column read from its report

The review also found these sound: the wires at the hub's cut (1,014 to 1,023 counted from the
RTL against the outline script's 1,015, at most two rows more), the M4 and M6 pitches of 0.048 and
0.064 um behind 36.5 tracks a micron, with M2 left to the hub's cells and M7 vertical, the register
fence against the 156 AHB-Lite, clock, reset, ``irq`` and test pins that the pin script keeps in
the hub's 69.66 um of the west edge, with the whole ``hclk`` domain inside the fence and the
``clk`` side of the configuration sample beside the clock pin, the engine's 322 interface pins on
M5 at 0.048 um along its 250.8 um edge, the 10 um channels against 12 um (9.98 and 10.03 um in
fp1), 400 AXI pins along the 780 um south edge, the mirrored lower row facing the hub with its
clock pin, and the top's M9 straps crossing every M6 strap of both rows.
