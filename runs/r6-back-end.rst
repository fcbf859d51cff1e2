r6: the reworked engine through its clock tree and global route, and its detailed route stopped
================================================================================================

Run r6 took the engine of commit 7f0d3a2 (the storage rework at four lanes) from synthesis to
detailed routing at eight threads, ``make BUILD=build/r6 NUM_CORES=8 engine-final``, and the top of
the same commit to its clock tree at four threads. It was the first run of the reworked design past
placement, and it stopped at the engine's detailed route, whose memory would not fit the machine.
Three RTL faults that it found were fixed on later commits (records r6-engine-setup-paths,
s1-engine-size and t1-top-size), so its physical figures describe commit 7f0d3a2 only.

Engine, synthesis to global route
---------------------------------

Synthesis gave the same 94,838 cells as run r5. The outline script made a die of 250.776 x
142.830 um at 53.0%, and global placement took 77 seconds before the chains were stitched.

The placed engine missed setup by far more than repair can close::

   worst slack max -855.85
   tns max -11992.63
   u_line_buffer/owner_valid_q$_SDFF_PN0_/D   1097.87  1953.72  -855.85 (VIOLATED)
   u_landing/u_luma_pool/used[1]$_SDFFE_PN0P_/D  1098.65  1288.50  -189.85 (VIOLATED)
   u_line_buffer/u_memory/u_ram/wd_in[5] (fakeram7_128x64)  1091.00  1262.53  -171.53 (VIOLATED)

The worst path runs from ``view_origin`` through about 55 cells of the line buffer's owner search.
After the tree, setup repair started at -920 ps on 1,983 endpoints and gained about 1 ps every ten
iterations (-634 ps after 600). We stopped it twice, because the misses are RTL structure, and
capped the setup repair for this run at 150 iterations (``SGM_SETUP_ITERATIONS=150``) and left power
recovery out (``SGM_RECOVER_POWER=0``), which had walked 28,400 instances in 20 minutes; global route
ran without its incremental repair (``SKIP_INCREMENTAL_REPAIR=1``). The flow's figures after the
tree::

   [INFO RSZ-0032] Inserted 4489 hold buffers.
   worst slack max -693.66
   worst slack min 15.00
   tns max -20386.15

Global route converged with no overflow, 105,517 instances and 102,825 nets::

   M2  48.68%   M3  30.82%   M4  30.15%   M5  3.36%   M6  6.46%   total overflow 0
   [INFO GRT-0018] Total wirelength: 740464 um

Engine clock tree
-----------------

``scripts/clock_tree_report.tcl`` on the tree's database (placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r6
   * - stages from the pin to a flop
     - at most 9
     - 10 to 17 for 16,315 flops, 20 for the 468 port registers, 22 for the 9 wake flops
   * - insertion at SS (rise)
     - at most 330 ps
     - 335.9 to 605.6 ps
   * - insertion at FF (rise)
     -
     - 210.2 to 385.5 ps
   * - skew, SS and FF
     -
     - 269.7 and 175.3 ps
   * - tree cells
     -
     - 1,610 buffers, 67 delay buffers, 132 gates
   * - hold buffers
     -
     - 4,650

The tree builder balances the port registers and the wake block against the deepest gated
branches, so both sit behind long chains of delay buffers. The path from ``in_data[5]`` to its port
register shows fourteen of them ahead of the port gate::

   24.16 1257.83 ^ delaybuf_62_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   22.71 1552.47 ^ delaybuf_75_clk/Y (BUFx24_ASAP7_75t_L)
   25.88 1603.14 ^ u_in_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
    1.42 1696.40 ^ in_data_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

So the port registers are clocked about 520 ps after the engine's clock pin. The engine's timing
model gives the pin a tree path of 360.5 to 607.9 ps at SS (rise). Because the top's registers talk
to these port registers, taking the engine pins as plain sinks in the top's tree would leave every
path from the top into an engine about 470 ps short of hold, so the top keeps balancing against the
model's path.

Engine detailed route
---------------------

The router read 936,526 guides on a grid of 439 x 250 gcells of 0.57 um. Its fixed shapes are
mostly the rails: 2,174,284 on M1 and 3,258,742 cuts on V1, from the M1 and M2 rails that the
platform's own grid also joins along their length. Pin access took 11 minutes and 1.5 GB; the
first iteration started at 3.4 GB and held 11.7 GB a tenth of the way through, with no violation
reported::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:23, memory = 11736.39 (MB).

At that rate the iteration would end near 84 GB, so we stopped the route. The memory watch should
have stopped it itself, but it had read no limit: it looked for the router by the process name
``openroad``, and the flow starts ``openroad.bin`` behind a wrapper. The watch now matches both.
With a stand-in process of that name and the r6 log lines it stops the route and prints::

   route watch: 3.4 GB at the start of the first iteration, 11.5 GB at 10%, about 84.4 GB at its end

The growth follows the share of the die that has been routed, not the violations, and run r4 saw
it independent of the thread count. We read it as memory that each finished routing window keeps
until the iteration ends, so it scales with the number of windows, that is with the die's area in
gcells, more than with the cells. This is a reading of the tool's log, not a measurement of its
allocations: no heap profiler is installed. Run r4's engine (233.8 x 203.0 um, 123,000 cells)
grew by 9 to 13 GB a tenth; r6's (250.8 x 142.8 um, 105,517 instances) by 8.3 GB. Whether the
narrower engine of commit e6ca0f5 (228.7 um wide) fits is the next measurement.

Top, to its clock tree
----------------------

The top's own logic synthesized to 77,023 cells (7,775 flops), 62,755 of them in the read DMA,
against 36,000 allowed; its floorplan repair started at -2.78 ns in the read DMA's luma pick and
gained nothing, so this run skipped it (``REMOVE_ABC_BUFFERS=1``). Global placement took
1,607 seconds and ended at 80% utilization with the area grown by 62.8% for routability. The clock
tree built a 5-level tree to the 72 engine and macro pins (average sink wire 631.9 um) and a
6-level tree to 1,964 registers, with 381 delay buffers balancing the registers against the
engines' model::

   [INFO CTS-0036]  inserted 380 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 381

We stopped the top during its setup repair at -4.22 ns, since the read DMA's rework had replaced its
RTL. No top database past placement was written.

What followed
-------------

.. list-table::
   :header-rows: 1

   * - item
     - r6 (7f0d3a2)
     - after
   * - engine setup at placement
     - -855.85 ps, TNS -11,993 ps
     - +76.92 ps, TNS 0 (lb3, f1b1ff2)
   * - engine cells
     - 94,838
     - 76,887 (s1, da8dd04)
   * - top's own cells
     - 77,023, synthesis slack -3,269 ps
     - 40,099, +137 ps (t7, d068682)
   * - engine detailed route
     - stopped at 10%, about 84 GB projected
     - not yet run on the merged commit
   * - memory watch
     - read no limit
     - stops on the limit and on the projection (stand-in process)

Not run on r6: the engine's detailed route past 10%, GDS, views from a routed engine, the top's
routing, signoff in full at either level, and the project's own scripts on final netlists.
