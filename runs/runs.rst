Runs
====

Figures at placement: SS with 5% OCV (10% on the SRAMs), 35 ps setup uncertainty, ideal clocks,
after ``repair_design``; hold at FF before hold repair. From the clock tree on, WNS and hold are the
flow's own figures after its repair (propagated clocks, placement parasitics, clock wires estimated
on M5), and overflow is the global router's total. DRC is the detailed router's count of
violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r1
     - engine
     - 74f91c5 (working tree)
     - placement
     - +67 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 224.9 x 195.3 um, 111,853 cells
     - first-synthesis-lanes
   * - trial
     - engine, LANES = 4
     - 74f91c5 (working tree)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 108,071 cells
     - first-synthesis-lanes
   * - r2
     - engine
     - 74f91c5 (working tree)
     - placement
     - +77 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 233.5 x 202.7 um, 123,513 cells
     - r2-placement
   * - r2
     - top
     - 74f91c5 (working tree)
     - placement
     - -147 ps
     - n/a
     - +20 ps
     - n/a
     - n/a
     - 728.6 x 446.9 um, 25,884 own cells
     - r2-placement
   * - r3
     - engine
     - 1fd4792
     - placement
     - +81 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 233.8 x 203.0 um, 122,967 cells
     - r3-placement
   * - r3
     - top
     - 1fd4792
     - placement
     - -172 ps
     - -30.3 ns
     - +19 ps
     - n/a
     - n/a
     - 729.4 x 447.4 um, 27,030 own cells
     - r3-placement

   * - r4t
     - top
     - 8cdcf7e
     - placement
     - +6.9 ps
     - 0
     - +17.4 ps
     - n/a
     - n/a
     - 729.4 x 447.4 um
     - r4-top-placement
   * - r4a
     - engine
     - 037b34c (working tree)
     - global route, stopped
     - +23.2 ps
     - 0
     - +15.0 ps
     - 68,055, not converging
     - n/a
     - 233.8 x 203.0 um, r3's placement
     - r4-engine-back-end
   * - r4b
     - engine
     - 037b34c
     - global route; detailed route stopped (memory)
     - +13.7 ps
     - 0
     - +6.8 ps
     - 0
     - n/a
     - 233.8 x 203.0 um, 142,433 instances
     - r4-engine-back-end
   * - r4
     - top, 24 um hub
     - 037b34c
     - global route, stopped
     - -352.8 ps
     - -3.2 ns
     - +4.7 ps
     - 30,062, not converging
     - n/a
     - 729.4 x 447.4 um, 39,541 instances
     - r4-top-back-end
   * - r4
     - top, 48 um hub
     - be2d15e
     - detailed route, stopped in its second iteration
     - -420.5 ps
     - -6.2 ns
     - +8.2 ps
     - 0
     - n/a
     - 729.4 x 471.4 um
     - r4-top-back-end
   * - c1
     - engine, first pass's storage, LANES = 4
     - c645765 RTL, clock settings of the merged flow
     - clock tree
     - -9.5 ps
     - -2.3 ns
     - +15.0 ps
     - n/a
     - n/a
     - 113,547 cells
     - c1-clock-settings
   * - fp1
     - engine, first pass's storage, LANES = 4
     - c645765 RTL, outline scripts of the merged flow
     - global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 309.2 x 142.8 um, 52.77%
     - fp1-outlines
   * - fp1
     - top, first pass's engine views
     - c645765 RTL, outline scripts of the merged flow
     - global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 729.4 x 493.0 um, hub 69.66 um
     - fp1-outlines
   * - r5
     - engine, reworked storage, LANES = 4
     - e423c6e
     - placement; its timing was not read, and the rerun after the clock_on constraints was stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 250.8 x 142.8 um (53.0% at floorplan), 94,838 cells, 16,813 flops
     - r5-engine-synthesis
   * - r5l8
     - engine, reworked storage, LANES = 8
     - e423c6e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 103,593 cells, 17,940 flops
     - r5-engine-synthesis
   * - t1
     - top
     - 7f0d3a2
     - synthesis; setup at synthesis -3,269 ps (ideal clock, no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 77,023 cells, 7,775 flops
     - t1-top-size
   * - t7
     - top
     - d068682
     - synthesis; setup at synthesis +137 ps (ideal clock, no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,099 cells, 8,348 flops
     - t1-top-size
   * - t8
     - top
     - 3564ccf
     - synthesis; setup at synthesis +168.95 ps (ideal clock, no wires)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,118 cells, 8,689 flops
     - t8-top-hub
   * - t8
     - top, engine views of r7's tree
     - 3564ccf
     - placement
     - -69.07 ps (read DMA's luma step; merge -38.16 ps)
     - -6,135 ps
     - +17.67 ps
     - n/a
     - n/a
     - 714.2 x 372.9 um (1.92:1), 35,118 own cells, 78% after placement
     - t8-top-hub
   * - lb2
     - engine, owner search and port issue registered
     - f89de71
     - placement
     - -57.5 ps (scan enable pins)
     - -3.1 ns
     - -4.3 ps
     - n/a
     - n/a
     - 93,939 cells
     - r6-engine-setup-paths
   * - lb3
     - engine, as lb2 with the end-of-pass flag
     - f1b1ff2
     - placement
     - +76.9 ps
     - 0
     - -5.8 ps
     - n/a
     - n/a
     - 92,240 cells
     - r6-engine-setup-paths
   * - lb3
     - engine, as lb2 with the end-of-pass flag
     - f1b1ff2
     - clock tree
     - +9.45 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - 95,077 cells after hold repair
     - r6-engine-setup-paths
   * - r6
     - engine
     - 7f0d3a2
     - placement
     - -855.85 ps
     - -11,993 ps
     - -5.95 ps
     - n/a
     - n/a
     - 250.8 x 142.8 um, 94,838 cells
     - r6-back-end
   * - r6
     - engine
     - 7f0d3a2
     - clock tree (setup repair capped at 150 iterations, no power recovery)
     - -693.66 ps
     - -20,386 ps
     - +15.00 ps
     - n/a
     - n/a
     - 105,517 instances, 4,489 hold buffers
     - r6-back-end
   * - r6
     - engine
     - 7f0d3a2
     - global route; detailed route stopped at 10% of its first iteration (11.7 GB, about 84 GB projected)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 740,464 um of wire
     - r6-back-end
   * - r6
     - top
     - 7f0d3a2
     - placement; clock tree stopped during its setup repair at -4.22 ns
     - -2.78 ns at the floorplan (read DMA)
     - n/a
     - n/a
     - n/a
     - n/a
     - 780.5 x 372.9 um, 77,023 own cells, 80% after placement
     - r6-back-end
   * - r7
     - engine
     - e6ca0f5
     - placement
     - +19.64 ps
     - 0
     - -5.46 ps
     - n/a
     - n/a
     - 228.7 x 142.8 um, 76,020 cells
     - r7-back-end
   * - r7
     - engine
     - e6ca0f5
     - clock tree (no power recovery)
     - +27.77 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - 82,966 instances, 354 hold buffers after the tree
     - r7-back-end
   * - r7
     - engine
     - e6ca0f5
     - global route; detailed route stopped by the memory watch at 10% of its first iteration (9.6 GB, about 71.7 GB projected)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 570,242 um of wire
     - r7-back-end
   * - r7
     - top
     - e6ca0f5
     - placement (engine views of r7's tree); clock tree built with 199 delay buffers, stopped in its setup repair at -439.4 ps
     - -841.29 ps (results into the merge)
     - -94,791 ps
     - +16.32 ps
     - n/a
     - n/a
     - 714.2 x 372.9 um (1.92:1), 40,099 own cells, 79% after placement
     - r7-back-end
   * - r7w
     - engine
     - e6ca0f5
     - first tenth of detailed routing's first iteration with routing windows of 14 gcells (router's single-step mode), stopped by the memory watch at 6.8 GB, about 47 GB projected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as r7
     - r7-back-end
   * - r7d
     - engine
     - e6ca0f5
     - detailed route in full (64 iterations, peak 27.9 GB), fill, GDS and views from the final database; ``signoff run`` in full, stopped with DRC unfinished
     - -6.1 ps (sign-off, func SS)
     - -11.7 ps (4 endpoints)
     - met (sign-off)
     - 0 (global route of r7)
     - 3 after routing (metal spacing at memory pins)
     - 56.43% routed, 80,170 cells in the final netlist, 2.66% LVT
     - r7-back-end
   * - r7t
     - top
     - e6ca0f5
     - clock tree again with the setup repair held to the worst endpoint, global route, detailed route clean in seven iterations (peak 16.4 GB), fill and final report
     - -591.34 ps (results into the merge)
     - -152,452 ps
     - +14.28 ps
     - 0
     - 0 after routing
     - 686,410 um of wire, 2,446 hold buffers, 1,024 tree cells
     - r7-back-end
   * - r7e
     - engine
     - branch engine-eco (9b9e7a7) on r7's routed database
     - ECO stage on a copy of r7's ``5_route.odb``: slew repair (15 buffers on 12 scan enable nets) and setup repair (one LVT swap); its detailed route of 34 nets was killed (signal 9) as its first iteration began, so no database was written
     - +7.95 ps (ECO session, SS, before its route)
     - 0
     - +3.65 ps before the ECO (ECO session)
     - n/a
     - not routed
     - 16 cells added or resized
     - r7e-engine-eco
   * - r8
     - engine
     - 865e627
     - placement
     - +26.73 ps
     - 0
     - -6.21 ps
     - n/a
     - n/a
     - 201.204 x 154.170 um (53.0%), 64,368 cells (60,506 by the size check)
     - r8-outline
   * - r8
     - top, engine views of r8's placement
     - 865e627
     - placement
     - -50.00 ps (read DMA's luma_cursor)
     - -2,778 ps
     - +20.83 ps
     - n/a
     - n/a
     - 631.746 x 395.550 um (1.60:1), 31,287 own cells (29,253 by the size check)
     - r8-outline
   * - r8
     - engine
     - 865e627
     - clock tree (r7's settings); 323.3 to 472.8 ps at SS, 10 to 17 stages, 68 delay buffers
     - +3.31 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - 2,751 hold buffers (path memories' write data)
     - r8-outline
   * - c1a
     - engine, r7's placement, root and port gates held at the clock pin
     - 04cb498, flow/pre_cts.tcl changed (working tree)
     - clock tree (no power recovery); 314.0 to 502.1 ps at SS, 19 stages at most, 72 delay buffers
     - +5.02 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - 877 hold buffers after the tree
     - c1-engine-clock
   * - c2a
     - top
     - e6ca0f5 placed, flow of this run
     - clock tree with the trunk to the engine pins, register root on the west column; setup repair held to 3 iterations
     - -1,128.92 ps (results into the merge)
     - -111,572 ps
     - -119.62 ps
     - n/a
     - n/a
     - 2 delay buffers, 824 tree cells
     - c2-top-clock
   * - c2b
     - top
     - e6ca0f5 placed, flow of this run
     - as c2a, register root on the middle column
     - -1,035.24 ps (results into the merge)
     - -80,866 ps
     - -130.08 ps
     - n/a
     - n/a
     - 2 delay buffers, 825 tree cells
     - c2-top-clock
   * - h1
     - both
     - e6ca0f5 (r7's final databases)
     - hand-off views, their read-back and the engine's scan shift
     - see record (model against flat)
     - n/a
     - see record
     - n/a
     - n/a
     - top 714.204 x 372.870 um, 556 signal pins; no SLVT
     - h1-handoff
   * - s1
     - engine, size changes, LANES = 4
     - da8dd04
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 76,887 cells, 16,395 flops
     - s1-engine-size
   * - s2 trial
     - engine, flops storing the inverse of their value
     - 8a07179 (working tree)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 73,740 cells, 69,805 without buffers and ties; fails the sign-off's rtl check
     - s2-engine-polarity
   * - s2
     - engine, ABC's &nf mapper
     - 9bca8cd
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,373 cells, 60,506 without buffers and ties, 16,627 flops
     - s2-engine-polarity
   * - s2
     - engine, ABC's &nf mapper
     - 9bca8cd
     - placement
     - +32.51 ps
     - 0
     - -6.40 ps
     - n/a
     - n/a
     - 217.2 x 142.8 um, 64,373 cells
     - s2-engine-polarity
   * - s2
     - top, ABC's &nf mapper
     - 9bca8cd
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,101 own cells, 33,474 without buffers and ties
     - s2-engine-polarity
   * - s3
     - engine, arrays mapped per element
     - 0364c90
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,994 cells, 16,611 flops; rtl check 136 of 16,670 registers differ (3,078 of 15,173 before)
     - s3-engine-rtl-names
   * - s3
     - engine, arrays mapped by memory_map alone
     - 65bbe83
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,183 cells, 16,611 flops; rtl check 114 of 16,668 registers differ, all in the line buffer's view arrays
     - s3-engine-rtl-names
   * - c3
     - engine, r8 placement, gates split by location, memories on gate leaves
     - 9f0a782 (working tree)
     - clock tree
     - +7.18 ps
     - 0
     - +15.01 ps
     - n/a
     - n/a
     - tree 362.7 to 490.4 ps at SS, 1,427 hold cells
     - c3-engine-tree-memories
   * - c4
     - engine, r8 placement, memories on gate leaves
     - 9f0a782 (working tree)
     - clock tree
     - +5.04 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - tree 391.6 to 474.3 ps at SS, 884 hold cells
     - c3-engine-tree-memories
   * - c5
     - engine, r8 placement, memories on register leaves
     - 9f0a782 (working tree)
     - clock tree
     - +7.67 ps
     - 0
     - -18.37 ps
     - n/a
     - n/a
     - memory clocks up to 490.2 ps at SS, 2,919 hold cells
     - c3-engine-tree-memories
   * - c6
     - engine, r8 placement, copies of register leaves at the memories
     - 9f0a782 (working tree)
     - clock tree
     - +12.60 ps
     - 0
     - +15.00 ps
     - n/a
     - n/a
     - tree 376.3 to 465.9 ps at SS, 2,467 hold cells
     - c3-engine-tree-memories
   * - r9
     - engine
     - 6cd4010 (synthesis 9f0a782 less a comment line)
     - global route
     - -8.6 ps
     - -8.6 ps
     - +15.0 ps
     - 0
     - n/a
     - 200.826 x 153.900 um, 63,950 cells at synthesis; tree 387.8 to 472.1 ps, 924 hold cells after the tree
     - r9-tree-and-cells
   * - r9
     - top, engine views after the tree
     - 6cd4010
     - clock tree
     - -214.23 ps
     - -163,443 ps
     - -26.58 ps
     - n/a
     - n/a
     - 630.612 x 395.010 um, 31,356 own cells at synthesis; placement -28.76 ps
     - r9-tree-and-cells
   * - h1
     - top, r9 floorplan, hold cells barred outside hold repair
     - 740fc35
     - clock tree
     - -237.76 ps
     - -135,107 ps
     - +15.00 ps
     - n/a
     - n/a
     - rst_n into the read DMA -108.9 ps (r9 -193.8 ps)
     - r9-tree-and-cells
   * - r7w
     - engine, whole sign-off of r7's final database
     - e2d21c3 (configuration; design e6ca0f5)
     - signoff run, SIGNOFF FAIL
     - -6.1 ps (sign-off, func SS)
     - -11.7 ps
     - met
     - n/a
     - 3 route markers; DRC 0 on 69 windows
     - 21 checks pass; gatesim timed out, size 72,223; ir 0.632%
     - r7w-whole-signoff
   * - r7w
     - top, whole sign-off of r7's final database
     - e2d21c3 (configuration; design e6ca0f5)
     - signoff run, SIGNOFF FAIL
     - -943.9 ps (sign-off, func SS)
     - -189.4 ns
     - -253.7 ps
     - n/a
     - DRC 50,267 markers in 3 rules on 548 windows (grid via stacks)
     - 20 checks pass; ir 137.08%, levels, size 37,723
     - r7w-whole-signoff
   * - h2
     - top, h1 placement, a clock root of its own for the AXI strip (not kept)
     - 7034c57 (working tree)
     - clock tree
     - -251.42 ps
     - -177,076 ps
     - +3.06 ps
     - n/a
     - n/a
     - clock slew 116.8 ps at TT as in h1
     - r9-tree-and-cells
   * - p1
     - top, r9 floorplan, grid with M6 and M7 straps
     - 7034c57
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every shape of VDD and VSS connected (check_power_grid); no drc yet
     - r9-tree-and-cells

   * - r9
     - engine, detailed route and final
     - 6cd4010 (flow)
     - final, routed
     - -20.63 ps (sign-off, func SS)
     - -50.3 ps
     - +5.93 ps
     - 0
     - 0 (8 iterations)
     - 200.826 x 153.900 um, 67,397 cells, 56.7%
     - r10-top-boundary
   * - h3
     - top, h1 placement, tree without power recovery
     - ca9e6b7 (working tree)
     - clock tree
     - -237.76 ps
     - -6,630.87 ps
     - +15.00 ps
     - n/a
     - n/a
     - 2,114 hold buffers
     - r10-top-boundary
   * - p1
     - top, r9 floorplan with the new grid, placed and through its tree
     - ca9e6b7 (working tree)
     - clock tree
     - -229.78 ps
     - -4,230.93 ps
     - +15.00 ps
     - n/a
     - n/a
     - placement -56.24 ps; 1,833 hold buffers
     - r10-top-boundary
   * - r10
     - top, boundary registers, new grid
     - ad2e0c5
     - detailed route (the repair at global route skipped after GRT-0232)
     - -28.52 ps (after the tree)
     - -62.59 ps
     - -32.27 ps
     - 0
     - 0 (7 iterations)
     - 34,461 cells (size check), placement -7.35 ps
     - r10-top-boundary
   * - r10s
     - top, r10's routed database through the sign-off
     - ad2e0c5
     - ``signoff run --only`` of 22 checks (output ``r10-top-layout``)
     - -671.1 ps (sign-off, func, SS)
     - -9.08 ns
     - -321.3 ps (FF)
     - n/a
     - 0 (routing check)
     - IR 0.983% (met), slew on 535 pins
     - r10s-top-layout-checks
   * - r9e
     - engine ECO on r9's routed database
     - 23c9f9b (try 4)
     - detailed route, stopped with DRT-1231 in its third pass (tries 2 to 4)
     - +5.59 ps (own view, before the route)
     - n/a
     - +5.93 ps (own view, before the edits)
     - n/a
     - about 2,170 after the second pass (try 4)
     - 303 cells edited, 6,328 nets rerouted
     - r9e-r10e-eco
   * - r10e
     - top ECO on r10's routed database
     - 285ba15
     - detailed route, stopped by its process id for memory in the second pass
     - +6.95 ps (own view, before the route)
     - n/a
     - -39.2 ps (own view, 223 endpoints left)
     - n/a
     - 20,145 after the first pass
     - 2,907 cells edited, 9,084 nets rerouted
     - r9e-r10e-eco
   * - r11
     - top, r10's tree database, global route with the engines open on M7, repair at global route
     - c770c57 (flow; RTL of ad2e0c5)
     - global route
     - +5.8 ps (after its repair; -64.5 ps before)
     - 0 (after its repair)
     - +2.9 ps (-45.0 ps before)
     - 0 (643,545 um)
     - n/a
     - 84 slew buffers, 27 setup buffers, 56 hold buffers
     - r11-top-over-engines
   * - r11
     - top, detailed route and final, the engine's ECO (first round) merged
     - c770c57 (flow)
     - ``signoff run --only`` of 19 checks (output ``r11-top-layout``)
     - +20.4 ps (sign-off, func, SS)
     - 0 in func
     - +2.3 ps (func, FF); removal in shift -35.5 ps
     - 0
     - 0 (7 iterations)
     - 43,750 cells; slew on 4 pins, port skew 119.0 ps; IR 3.66% with the engines' power (output ``r11-top-ir-power-rtl``)
     - r11-top-over-engines
   * - r9e
     - engine ECO, fifth try: every wire removed, routed from the guides
     - 1fa4a3a
     - final (variant ``eco``), ``signoff run --only`` (output ``r9e-engine-layout``)
     - +7.65 ps (sign-off, func, SS)
     - 0
     - -10.7 ps (FF, one port register)
     - n/a
     - 0 (8 iterations)
     - 303 cells edited, 67,844 nets routed; no slew miss
     - r9e-r10e-eco
   * - r9e2
     - engine ECO, second round: hold alone on the fifth try's database, wires kept
     - 3f100dd
     - detailed route, stopped with DRT-1231 in its third pass; retry stopped by its process id
     - n/a
     - n/a
     - 158 endpoints under 15 ps (own view, before the edits)
     - n/a
     - 1,015 after the second pass
     - 153 cells edited, 311 nets rerouted
     - r9e-r10e-eco
   * - r12
     - engine
     - a4bc064
     - final of the base route, ``signoff run --only`` (default output)
     - met (sign-off, both modes, every corner)
     - 0
     - -0.28 ps (FF, one scan step)
     - 0
     - 0 (1 h 08 min)
     - 64,109 cells synthesized, 201.15 x 153.9 um, 384,731 um; IR 0.632%, 39.64 mW
     - r12-fixes-both-levels
   * - r12e
     - engine ECO with the wires kept
     - 6cad464
     - detailed route, stopped with DRT-1231 twice; third try stopped by its process id
     - -1.0 ps (own view, after its edits)
     - n/a
     - +5.75 ps (own view, after its edits)
     - n/a
     - 4,745 after the first iteration of the first try
     - 454 cells edited, 719 nets rerouted
     - r12-fixes-both-levels
   * - r12a
     - top, first try
     - 0750d7f
     - global route's repair, stopped by its process id
     - -265.8 ps after 1,500 moves (flow's view, from -305 ps)
     - n/a
     - -217.1 ps after the tree (2,292 hold buffers)
     - 0
     - n/a
     - written SDC bounded every clk path by 1,176 ps (lost pin list); fixed in c6b5973
     - r12-fixes-both-levels
   * - r12
     - top
     - a4bc064 (SDC c6b5973)
     - final, ``signoff run --only`` (output ``r12-top-layout``)
     - -1.8 ps (sign-off, func, SS)
     - n/a
     - -4.6 ps (FF); removal from rst_n -22.7 ps (shift, FF)
     - 0
     - 0 (35 iterations, 2 h 55 min)
     - 646,763 um at global route, 565,697 um routed, 58,378 um on M7
     - r12-fixes-both-levels
   * - r13e
     - engine, rebuilt; ECO as in r12e, every wire removed
     - 715ecfe
     - ECO's detailed route, stopped by its process id in its first iteration (40%, 4,993 markers)
     - -1.0 ps (own view, after its edits)
     - n/a
     - +5.75 ps (own view, after its edits)
     - 0
     - route 0 (17 iterations, 1 h 26 min); ECO 4,993 at 40% of its first iteration
     - 384,731 um routed, as r12; ECO 454 cells edited, 719 nets rerouted
     - r13e-engine-hold-eco
   * - r13e2
     - engine ECO for hold and setup alone, every wire removed
     - 122f1e3
     - ECO's detailed route, ended by the machine's shutdown (result unknown)
     - no setup violation (own view, +9.15 ps before)
     - n/a
     - +5.75 ps (own view, one hold buffer)
     - n/a
     - unknown
     - 1 cell added, 7 nets changed, all 67,489 nets rerouted
     - r13e-engine-hold-eco
   * - r13e3
     - engine, rebuilt again
     - 122f1e3
     - detailed route, killed by the kernel for memory beside a CI rehearsal (90% of its first iteration)
     - +3.17 ps after the tree (flow's view)
     - 0
     - +15.01 ps after the tree (flow's view)
     - 0
     - 12,972 at 90% of the first iteration
     - as r12 up to global route
     - r13e-engine-hold-eco
   * - r13e4
     - engine, the route again from r13e3's global route
     - 122f1e3
     - route, 0 violations after 17 iterations (1 h 50 min, peak 26.5 GB); the ECO after it stopped by its process group at its start
     - +9.15 ps (ECO session's view of the route)
     - n/a
     - -0.28 ps (ECO session's view of the route)
     - 0
     - 0
     - 384,731 um and 745,829 vias, as r12
     - r13e-engine-hold-eco
   * - r14e
     - engine ECO for hold, every wire removed, from r13e4's route
     - 2de2372 (engine inputs as 122f1e3)
     - final (variant eco), ``signoff run --only`` of 22 checks (default output)
     - +7.13 ps (sign-off, func, SS)
     - 0
     - +5.91 ps (sign-off, FF)
     - n/a
     - 1 router marker after its ten passes (M5, clk and in_data[77]); the sign-off's routing check passes
     - 384,705 um and 746,078 vias; 1 hold buffer
     - r14-engine-eco-and-top
   * - r14
     - top, RTL of the one-flop AHB mend, M7 straps every 5.4 um, 35% slew margin
     - 2de2372 (flow f266d02)
     - detailed route, stopped by its process ids in pass 15 (not converging within the session)
     - -59.74 ps at placement; +3.06 ps after the tree; +6.34 ps after the global route's repair (flow's view)
     - -2,500.41 ps at placement
     - -8.03 ps after the tree; +15.02 ps after the global route's repair (flow's view)
     - 0
     - 8 after pass 14 (17,261 after pass 0), all at the lower engines' pin edge on M3
     - 644,997 um at global route
     - r14-engine-eco-and-top
   * - r14b
     - top, r14 again from its tree with the engines blocked on M2 to M4 during the global route
     - 07cec63
     - global route and its repair
     - +5.47 ps after the global route's repair (flow's view); +3.06 ps after the tree
     - n/a
     - +15.02 ps after the global route's repair (flow's view)
     - 0
     - n/a
     - 644,612 um at global route
     - r14-engine-eco-and-top
   * - r14c
     - top, r14b's global route taken to its final database
     - 71aa2d4 (layout of 07cec63)
     - final database and 23 sign-off checks
     - -1.6 ps (sign-off, func, SS; 4 endpoints)
     - -3.98 ps (sign-off, func, SS)
     - -3.9 ps (sign-off, FF; 3 endpoints)
     - 0
     - 0 after pass 6 (16,921 after pass 0), 1 h 30 min at ten threads
     - 563,604 um
     - r14c-top-route-and-signoff
   * - r14d
     - top, the ECO stage on r14c's route (slew, setup, hold; wires kept)
     - 71aa2d4
     - ECO route, stopped by its process group in its third try
     - +8.57 ps in the ECO's own view (-50.24 ps before)
     - n/a
     - 59 hold buffers (114 endpoints in the ECO's view)
     - n/a
     - 4,204 after pass 0 and 3,612 after pass 1 (try 2); DRT-1231 at scan enable pins in tries 1 and 2
     - n/a
     - r14c-top-route-and-signoff
   * - r14f
     - top, the ECO stage on r14c's route, every wire routed again from the guides
     - dbe0ead
     - ECO database (variant eco) and 16 sign-off checks
     - +25.4 ps (sign-off, func, SS)
     - 0
     - -1.7 ps (sign-off, FF; 2 endpoints)
     - 0
     - 0 after pass 6 (17,097 after pass 0), 55 min at ten threads
     - 563,616 um
     - r14f-top-eco
   * - r15
     - top, the tree rebuilt on r14b's placement with its balance, routed
     - 68f3478
     - final database and 5 sign-off checks
     - -3.5 ps (sign-off, func, SS; 4 endpoints)
     - n/a
     - +5.9 ps (sign-off, FF)
     - 0
     - 0 after pass 6 (16,793 after pass 0), 1 h 20 min at ten threads
     - 562,953 um
     - r15-top-tree-balance
   * - r15e
     - top, the ECO stage on r15's route, every wire routed again
     - 68f3478
     - ECO database (variant eco) and 18 sign-off checks
     - +7.6 ps (sign-off, func, SS)
     - 0
     - +14.3 ps (sign-off, FF)
     - 0
     - 0 after pass 4 (16,969 after pass 0), 1 h 03 min at ten threads
     - 562,985 um
     - r15-top-tree-balance

The testbench and mutant figures of commit 1fd4792 are in the record bench-and-mutants, and those after the
AXI path fixes in bench-coverage-mutants. The burst run's fix and the function sign-off of both
levels after it are in function-signoff-burst.
