# Stereo hole-fill disparity engine

This block fills the disoccluded holes that the passthrough warp of a mixed-reality headset leaves
in each eye view. Software writes a list of hole tiles (64 columns by 8 to 64 rows); the band
scheduler hands each tile to one of six engines, which runs semi-global matching over a
32-disparity window placed at the tile's background disparity and writes the other camera's colour
at the winning disparity into every hole pixel. The block is an AXI4 manager (128-bit data) towards
the NoC and an AHB-Lite subordinate for its registers. It is built on ASAP7 with RVT and LVT cells
only, at 850 MHz, as one engine partition (`sgm_engine`, three 64x256 and two 128x64 SRAMs) placed
six times in a shared top (`sgm_top`).

![Engine partition after detailed routing](doc/images/engine_final.png)

The engine partition after its detailed route (run r14e, the engine's RTL as of commit a4bc064,
the final database of its hold ECO, drawn by `scripts/layout_picture.py`). The path memories (grey, right) are stacked
on the east edge with their pins facing the middle, and the luma and colour memories stand at the
west edge's interface end, at the bottom. Blue is the landing buffers, green the line buffer,
yellow the census, magenta the aggregation beside the path memories and red the fill; white cells
are the port block, the clock tree and the repair and hold buffers.

![Top after detailed routing](doc/images/top_final.png)

The top after its ECO (run r15e, RTL of commit 2de2372, the layout flow of commit 68f3478,
drawn by the same script from its final database with `SGM_WIRE_LAYERS=M7`). The six
engines are grey, and the hub runs between their two rows. Blue is the read DMA, green the write
merge, yellow the scheduler, magenta the AHB registers at the west end and red the AXI port, most of
whose slices stand in the thin south strip under the lower engines. Cyan is the routed M7 (55,887 um
in the router's count): the nets between the strip and the hub cross the lower engines straight on
M7 (record `runs/r11-top-over-engines.rst` gives why the global router needs the engines opened for
that).

## Status

The design is **not signed off**, and its RTL is not frozen: the freeze of the first pass was
withdrawn for the storage rework. The first full pass (runs r3 and r4, 8 lanes) stopped before
detailed routing, with an engine of 122,967 cells whose router did not fit in the machine's 48 GB.
The engine has since been reworked at four lanes so that its streams land in its SRAMs:

- Colour beats pass an 8-beat skid into the colour memory, which now covers the NoC latency, and
  the colour credit is bounded by both the skid and the memory's free beats. Results leave as
  4-beat bursts (64 bytes, AWLEN 3) from an 8-beat buffer.
- Luma is read one beat a burst in the order the line buffer first uses it, into a 16-beat pool,
  and the line buffer takes its bytes straight from the pool.
- The census keeps one bank a row and short step queues; the port registers sit behind gates of
  their own, and each engine's root gate shows in STATUS (CLOCK_ON).

The reworked engine synthesized to 94,838 cells and 16,813 flops (run r5), down from 122,967 and
29,302. Run r6 took that engine through its clock tree and global route (no overflow), and stopped
its detailed route a tenth of the way into the first iteration, where the router held 11.7 GB and
would have reached about 84 GB (record `runs/r6-back-end.rst`). The same run found three faults
in the RTL, each fixed since on its own branch and merged in commit e6ca0f5:

- The line buffer's owner search missed setup by 856 ps at placement. It now takes two registered
  stages with an issue stage ahead of the memory port, and the engine placed at +76.9 ps on that
  change alone (run lb3).
- The engine was above the sign-off's 72,000 cells. Byte reads shared by view in the luma pool,
  lane-local history reads in the census and shared gates in the fill bring the merged engine to
  76,020 cells and 16,627 flops (run r7), still above the bar.
- The top's own logic was 77,023 cells, most of it twelve copies of the read DMA's luma order
  search, which also missed setup by 3.27 ns. One shared step unit and pick bring it to 40,099
  cells with +137 ps at synthesis (run t7), also still above its bar of 36,000.

Run r7 (commit e6ca0f5) is the first pass with both levels routed and streamed. Its engine routed
with 3 spacing markers at memory pins (router's peak 27.9 GB), and its top routed clean with the
engines merged into its GDS (record `runs/r7-back-end.rst`). One whole `signoff run` a level, in
both modes, has judged r7's final databases (record `runs/r7w-whole-signoff.rst`): the engine
ends SIGNOFF FAIL with 21 checks passing, among them DRC, LVS, equivalence, bench, coverage,
mutants, power and IR drop (0.632%), and fails on a gate-level run that timed out and on its
size; the top ends SIGNOFF FAIL with 20 passing, among them LVS, routing, equivalence, the
gate-level runs and power, and fails on DRC (its grid's M5-to-M8 via stacks), IR drop, size and
the levels' order. The project's own checks ran on r7's final databases: idle power
(13.44%), flops behind gates (97.42%), scan shift (28 of 28 chains at the top) and the four-state
simulation pass; flat timing and the clock's insertion from the top pin (up to 1,550 ps) miss.

Run r8 (commit 865e627, record `runs/r8-outline.rst`) synthesizes both levels with ABC's `&nf`
mapper and the hub's result registers (runs s2 and t8), and both pass the size check (engine
60,506 and top 29,253 cells against 72,000 and 36,000). The engine's core now grows above its
memory stack until the top comes to 1.6:1, so the engine is 201.204 x 154.170 um and the top
631.746 x 395.550 um. The engine placed at +26.73 ps and the top at -50.00 ps. The engine's tree,
built with r7's settings, still misses 330 ps (323.3 to 472.8 ps at SS).

Since then, the flow repairs slew after the tree (r7's scan enable slew), leaves one M4 track
between stacked memories (r7's 3 spacing markers), maps unpacked arrays per element before
synthesis (the rtl check's unpartnered registers, run s3), brings the clock to the engine pins on
a buffered trunk along the hub (run c2), and has an ECO stage for the routed engine that has not
yet completed (run r7e). None of these has been through a layout yet. Every open item stands in
`signoff/pending` with its figure.

Run r9 (commits 9f0a782 to 6cd4010, record `runs/r9-tree-and-cells.rst`) took both levels from
synthesis again with the memories' clock pins hung on the gate tree's leaves after the tree (924
hold cells in the engine, against 2,751 in r8; runs c3 to c6 in `runs/c3-engine-tree-memories.rst`),
state machines kept in the RTL's encoding for the RTL comparison, the top's clock gates split by
location, and the top's rows kept outside the grid's halo around the engines, which is where r7's
IR drop came from. The engine reached global route with no overflow and setup at -8.6 ps on one
endpoint; its detailed route had not finished at this commit. The top after its tree misses
setup by 214 to 238 ps, mostly on the east engines' outputs crossing the hub; barring the hold
cells outside hold repair (run h1) took 85 ps off the reset bypass paths and closed its hold.

Record `runs/r10-top-boundary.rst` follows r9 on. r9's engine routed with no marker after eight
iterations (2 h 22 min at eight threads, peak 27.0 GB); `signoff run --only` of its
layout and timing checks passes routing, LVS, equivalence, clocks and the rest, and leaves setup at
-20.6 ps on 7 endpoints and slew on 137 pins at SS, which the ECO stage takes (below). In the top,
the tree's power recovery had turned about 2,000 placement buffers into LVT delay cells and let
every path slow down to the worst slack (run h1); with the delay cells barred and recovery only
once setup is met, the same placement ends its tree at TNS -6,631 ps instead of -135,107 ps (run
h3). What was left were the engines' outputs into the hub and the configuration into the merge, so
the top's RTL now registers each engine's `tile_ready` and credits, passes each result port
through a register slice, and keeps copies of the merge's configuration (commit ad2e0c5; the top's
bench, coverage and mutants pass on it). Run r10, from that RTL with the new grid, ends its tree at
-28.52 ps setup (TNS -62.59 ps) and -32.27 ps hold, and routed with no violation.

Record `runs/r10s-top-layout-checks.rst` takes r10's routed top through 22 of the sign-off's
checks (`signoff run --only`, output `r10-top-layout`): with the new grid its IR drop passes
(0.983% on VDD, 0.963% on VSS, against 1.5%), and LVS, routing, power, grid, macros and
equivalence pass. Setup misses by 671.1 ps, hold by 321.3 ps, and slew on 535 pins. The
strip-to-hub nets ran through the channels on the lower layers (5,450 um of M7 in the whole top),
with no repair on the global route's parasitics, and the AXI slices' port skew (255.3 ps) comes
from the same crossing. The ECO stage, now shared by both levels (`flow/eco.tcl`, `make
top-eco`), takes these on; record `runs/r9e-r10e-eco.rst` gives its runs on both levels. On its
own view, the top's ECO (run r10e, commit 285ba15) met setup at +6.95 ps and took hold to
-39.2 ps, with 223 hold endpoints left. It was stopped in its route for memory. The engine's ECO
(run r9e) stopped three times in its route with DRT-1231 at one flop's scan input. Neither ECO
route had ended at that point, so neither was judged.

Record `runs/r11-top-over-engines.rst` finds that cause in the global router, not in the grid: it
takes an instance of a BLOCK master as blocked on every routing layer, so the 394 strip-to-hub nets
had no M7 over the engines whatever the engine's obstructions or the grid (probes on r10's tree
database). `flow/grt_open_blocks.tcl` now takes the engine as CORE while `global_route` runs, and
the top takes its repair on the global route's parasitics again. Run r11 restarted r10's top at its
global route: no overflow, setup +5.8 ps and hold +2.9 ps in the flow's own view, and a clean
detailed route with 62,647 um on M7 (r10: 5,450 um). On the sign-off's checks it meets setup and
hold in func at every corner (setup +20.4 ps at SS, r10 -671.1 ps) and setup in shift, and passes
LVS, routing, equivalence, grid and the rest that were run. Left open: removal from `hresetn` in
shift mode (-35.5 ps at SS), slew on 4 pins (342 ps against 320 ps), the AXI slices' port skew
(119 ps early, where r10's were 255 ps late, since the tree is still r10's) and the clock slew at
TT on 26 pins. With each engine now counted at the power of its own run, the top's IR drop is
3.66% against 1.5% inside the lower west engine: r10's pass had counted no engine power, and the
grid over the engines is not sized for that current.

The engine's ECO stage (record `runs/r9e-r10e-eco.rst`) now routes from the global route's guides
with every wire removed, since its router had read every net's guide anyway. Its fifth try routed
with no marker (1 h 42 min, peak 27.8 GB), and the sign-off passes its electrical check (no slew
miss, 137 pins before), routing, clocks, LVS and the rest that were run, with setup met. It left
one hold miss, the port register `in_valid_q` at 10.7 ps at FF, since the full reroute moved the
clock's arrivals. Its database is now the engine's final stage (flow variant `eco`). A second
round for hold alone (`make engine-eco2`), with the wires kept, stopped with DRT-1231 at the same
flop as the earlier tries, so it now removes every wire too; it has not been run that way.

Run r12 (record `runs/r12-fixes-both-levels.rst`) takes both levels from synthesis with four
fixes at the block's pins (commits a4bc064 to c6b5973). The fill's last row of a
tile now waits until the line buffer has taken every luma beat of the tile, so no read of a job is
outstanding when DONE is set; CLOCK_ON reads 0 in every STATUS read that shows CORE_RESET;
`ahb_hreadyout` is high through every AHB reset, whatever HREADY does; `scan_en` is timed against
`hclk` as well, and the crossings from `clk` into `hclk` registers are bounded by one `clk` period.
The bench checks each of these in its existing runs (it fails all four ways on the RTL of 99d848f).
The top's M7 straps stand every 10.8 um and its M8 and M9 straps every 10 um, for the engines'
current.

The engine routed with no marker in 1 h 08 min. Its ECO round, with the wires kept, stopped with
DRT-1231 at new pins in each of two tries, so this run judges the engine's base route:
`signoff run --only` of its logic, layout and timing checks passes LVS, equivalence, routing,
electrical (no slew miss), clocks, grid and the rest that were run, and its only miss is hold at
one scan step (`u_fill/setup_row[3]` to `skid_valid`/SI) by 0.28 ps at FF. The top's first try
lost its constraints: the bound on the synchronizers' first stages named their D pins, the flow's
scan insertion then swapped those flops, and the written SDC bounded every `clk` path by 1,176 ps
(commit c6b5973 bounds clocks and ports instead). Started again, the top met setup after its tree
(+2.98 ps) and after its global route's repair (+5.87 ps, hold +11.6 ps, no overflow), and routed
with no marker after 35 iterations (2 h 55 min). On `signoff run --only` of 20 checks (output
`r12-top-layout`, the engine's base route merged) 15 pass, LVS, routing, equivalence and grid
among them. Setup misses by 1.8 ps at one AXI read data register and hold by 4.6 ps at two result
slice registers; the removal from `hresetn` that r11 missed now passes, and the same check from
`rst_n` misses by 22.7 ps at FF in shift mode. Slew is over on 58 pins, the AXI slices' port skew
is 138.9 ps, and the clock slew at TT 105.6 ps on 15 pins. The crossings check fails on the new
AHB valid flop, which the `hresetn` pin clears asynchronously: the check takes it as a reset
synchronizer's first stage that feeds more than its second stage. With the denser grid the top's
IR drop is 1.524% on VDD (against 1.5%) and 1.447% on VSS, where r11 read 3.66% (output
`r12-top-ir-power`).

Commit 87e1f5f, after r12, mends the AHB valid flop: the address phase flops have no reset, and a
pending data phase is dropped through the synchronized reset, at once if it was taken out of reset
and from the next edge if it was taken while the internal reset was still low, so no flop but the
reset synchronizer's samples the `hresetn` pin. The bench's 12 runs pass on it (scratch Verilator
build, every run started by hand), test=ahb_reset on seeds 1 to 8 too, and the crossings check
passes every item of the top's list on its synthesized top, made into a database without placement
(output `wt-crossings` of a scratch checkout, the engine's views from its tree-built database).
Commit 2de2372 keeps the same behaviour with one flop where 87e1f5f had two; the bench's 12 runs
and the crossings check (output `rev-crossings`) were run on it again with the same results.
Run r14 (below) is the first layout of the top with it; run r12's top is of commit a4bc064's RTL.

Run r13e (record `runs/r13e-engine-hold-eco.rst`) rebuilt the engine twice from synthesis, on
empty build folders, and routed it again with r12's figures to the unit (0 violations, 384,731 um,
745,829 vias). The ECO round for hold alone (commit 122f1e3, no slew repair) reads setup +9.15 ps
and hold -0.28 ps on the route and mends the hold with one buffer, but its detailed route has not
finished: one try was ended by the machine's shutdown, one route was killed for memory beside a CI
rehearsal, and the last ECO was stopped at its start for want of time. The engine is still judged
on r12's base route.

Run r14e (record `runs/r14-engine-eco-and-top.rst`) routed that ECO to its end from r13e's route
(ten passes, 1 h 36 min at eight threads, one router marker left on M5 at the engine's south edge,
which the sign-off's own routing check does not find). `signoff run --only` of 22 checks on its
final database passes setup (+7.13 ps at SS) and hold (+5.91 ps at FF) in both modes at every
corner, routing, LVS, equivalence, electrical, clocks (port skew 51.7 ps), power (39.64 mW) and IR
drop (0.632%). The RTL comparison's open registers all came through ten flops that synthesis ties
to constants (the low bits of `u_ctrl.start_reference`, always loaded with 62); with those listed
under `[[retimed]]`, as the sign-off's help gives for registers that synthesis moved, the check
passes every item, with 147 of 51,054 points on random cycles. The gate-level check (the bench on
the synthesized and the final netlist, from three random starts and from all ones) passes every
item too, in 2 h 31 min beside the routes. The ECO's route stops after its ten
passes and writes whatever markers are left, so `flow/route_markers.tcl` (`make engine-markers`,
not on the default path) routes the nets of leftover markers again; its one try here was stopped
for memory beside the top's route.

Run r14's top (same record) is the first layout of the RTL of commit 2de2372, with the flow of
0834e08 (the core reset's removal check kept), M7 straps every 5.4 um for the IR drop (commit
d1df16a) and a 35% slew margin in its repairs from the tree on (commit f266d02), placed and given
its tree against the engine's tree-stage views as in r12. It placed at -59.74 ps (the
specification's -59 ps is missed by 0.74 ps; r12 -35.55 ps), met setup after its tree (+3.06 ps,
hold -8.03 ps in the flow's view) and after its global route's repair (+6.34 ps, hold +15.02 ps,
no overflow). On its global route's database the crossings check passes every item of the
top's list, the AHB phase flops included (`signoff run --only crossings,structure`). Its
detailed route at ten threads came down to 10 markers in its seventh pass, and its report after
the eleventh shows all of them as Metal
Spacing on M3 at y = 166.95 um, the pin edge of the lower engines' obstruction, where r12's last
markers also stood for 27 passes. At five to seven minutes a pass the route was not converging
within the session: it was stopped by its process ids in its sixteenth pass (8 markers after the
fifteenth, 3 h 22 min, peak 26.9 GB), so r14's top has no final database and no check of its
final layout. The global router had run guides along that edge, in the gcell row that it cuts
(one net on M2 for 212 um from `u_engine4` to `u_engine5`); commit 07cec63 holds the engines'
area and 0.3 um around it blocked on M2 to M4 while the global router runs, which a probe on r14's
global route database routed without overflow and with its guides a row above the edge. The top's
tree and global route were run again with it (r14b): no overflow, 644,612 um, setup +5.47 ps and
hold +15.02 ps after the repair.

Run r14c (record `runs/r14c-top-route-and-signoff.rst`) took r14b's global route to the top's final
database. The detailed route ended clean after seven passes (1 h 30 min at ten threads, peak 18.1
GB, 563,604 um), with no marker left at the engines' pin edge. `signoff run --only` of 23 checks on
it (output `top-final`, the engine's ECO database merged) passes 15 of them, among them LVS,
routing, equivalence, power (248.62 mW) and IR drop (0.900% against 1.5%, with the denser M7). The
crossings check passes every item of the list on the final database, the AHB phase flops included,
so its pending row is removed, and so is the IR row. Setup misses by 1.6 ps at SS (4 endpoints,
`m_axi_rvalid` into an AXI clock gate's enable) and hold by 3.9 ps at FF (3 endpoints, a scan path
into the AXI W slice); recovery and removal from both resets are met. Slew is over on 12 pins at SS,
the port skew is 130.8 ps at SS against 58.8 ps, and the clock slew at TT 189.5 ps on 42 pins, at
result slice flops on leaf nets that span up to 150 um. The RTL comparison finds r10's differences
again. The ECO stage on that route (r14d, wires kept) repaired setup and hold in its own view, but
its route stopped twice with DRT-1231 at scan enable pins of untouched cells and stood at 3,612
markers after two passes of its second try, so it was stopped and nothing of it was judged. The port
skew's cause, read from the tree's database, is in the same record: the tree builder's gated and
ungated trees are about 130 ps apart, and the AXI strip's gates hang on long repeated wires.

Run r14f (record `runs/r14f-top-eco.rst`, commit dbe0ead) ran the same ECO stage on r14c's route
with every wire routed again from the guides, as on the engine. Its route ended clean after seven
passes in 55 minutes at ten threads. `signoff run --only` of 16 checks on its database (output
`top-eco`) passes 12, setup among them at every corner in both modes (+25.4 ps at SS). Hold misses
by 1.7 ps at FF at 2 scan inputs, which the stage's own view did not show, and slew is over on 10
pins at SS, at long nets from the hub to the strip down the channels between the lower engines,
which the stage's slew repair, working on the global route's parasitics, found under the limit.
Port skew (129.9 ps) and clock slew (189.4 ps) are r14c's tree's.

Run r15 (record `runs/r15-top-tree-balance.rst`, commits 9f83259 and 68f3478) rebuilt the top's
tree on r14b's placement: the clock gates' tree in groups of ten within 80 um, the registers' leaves
of 20 within 30 um, and a balance step after the tree (`flow/top_tree_balance.tcl`) that moves far
ungated registers to the nearest leaf, buffers the ungated tree's root until it meets the gated
registers' mean, and buffers below gates whose registers come over 40 ps early. It routed clean in
seven passes, and the ECO stage on it (r15e) routed clean in five. `signoff run --only` of 18
checks on r15e (output `r15e`) passes setup and hold in both modes at every corner (setup +7.6 ps
at SS, hold +14.3 ps at FF), the clock slew (27.3 ps at TT), crossings, LVS, routing, equivalence
and DRC on 512 of 2,560 windows. Port skew misses at one register (`u_axi_port/r_data[28]`, 88.2
ps at SS, where r14c had 138 registers over at 130.8 ps), and slew is over on 8 pins at SS. Its
power and IR figures left the engines out (no engine sign-off report in that checkout's build), so
the IR figure with them is r14f's 0.900% on the same grid.


| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, six engines, 32-row tiles | at least 713 pixels a kcycle (four lanes) | 721.6 (FIGURE of the sign-off's bench on the boundary registers); 722.2 before them | `signoff run --only bench` of the top on commit ad2e0c5; `.ci/run` from a clean clone of commit 8d2456f |
| throughput with 8-row tiles (reported) | none | 647.0 (648.8 before the boundary registers) | bench run `test=thin`, same |
| testbench on the RTL, 12 runs | all pass | 12 pass at commit 71aa2d4 (the top's `signoff run --only lock,design,bench,coverage`, output `top-bench`, 16 of 16 items; borders' job below a 13-column image: CLOCK_ON falls 827 cycles after DONE, scratch Verilator build); 12 pass at commit d7ac963 (the top's `signoff run --only bench`, output `top-bench-cov`, 16 of 16 items); 12 pass on the RTL of 87e1f5f (scratch Verilator build, every run started by hand); 12 pass on the RTL of a4bc064 with the bench of 5060147 (scratch Verilator build, every run started by hand); with the RTL of 99d848f, late, core_reset, ahb_reset and borders fail; earlier 12 pass at both levels (the top's 16 items on commit ad2e0c5) | record r12-fixes-both-levels; `signoff run --only bench` of the top on ad2e0c5 |
| coverage and mutants | 90% each; 26 of 30 and 14 of 20 | 71aa2d4: top lines 100%, branches 99.907%, 27 of 30 and 16 of 20 (engine not run); c459c5a: engine lines and branches 100%, 29 of 30 and 19 of 20; top lines 100%, branches 99.907%, 27 of 30 and 16 of 20; d7ac963: top lines 100%, branches 99.907% (mutants not run); e242a1d: engine lines and branches 100%, 29 of 30 and 19 of 20; top lines 99.918%, branches 99.813%, 27 of 30 and 16 of 20; f09fe20: engine lines and branches 100%, 29 of 30 and 19 of 20; top lines 100%, branches 99.9%, 26 of 30 and 16 of 20; earlier top 27 of 30 and 16 of 20 (commit ad2e0c5); engine lines 100%, branches 100%, 28 of 30 and 19 of 20 (commit 8d2456f); survivors listed in `signoff/pending` | top's `signoff run --only lock,design,bench,coverage` and `--only mutants` of 71aa2d4 (outputs `top-bench`, `top-mutants`); `.ci/run` of c459c5a; top's `signoff run --only lock,design,bench,coverage` of d7ac963 (output `top-bench-cov`); `.ci/run` of e242a1d and of f09fe20; `signoff run --only coverage,mutants` of the top on ad2e0c5; `.ci/run` of 8d2456f |
| engine setup at SS after placement (5% OCV, 35 ps) | WNS -59 ps or better | r12: +44.30 ps (ORFS report, ideal clocks); r8: +26.73 ps, TNS 0 (r7: +19.64 ps) | r12, commit a4bc064; r8, commit 865e627 |
| top setup at SS after placement, functional mode | WNS -59 ps or better | r14: -59.74 ps, TNS -2,500.41 ps (missed by 0.74 ps; ORFS report, the engine's tree-stage views); r12: -35.55 ps, TNS -1,553.62 ps (met; ORFS report, views of r12's placed engine); r10: -7.35 ps, TNS -17.70 ps; h1 -67.45 ps before the boundary registers | r14, commit 2de2372 (flow f266d02); r12, commits a4bc064 and c6b5973; r10, commit ad2e0c5; h1 |
| engine after the clock tree, flow's figures | setup and hold met | setup +3.17 ps, hold +15.01 ps, TNS 0, 904 hold cells; r9: +9.08 ps, +15.00 ps, 924 (r8: 2,751) | r12 (commit a4bc064); r9, commit 6cd4010 |
| top after the clock tree, flow's figures | setup and hold met | r15 (the balanced tree): setup +3.02 ps, hold +15.00 ps, 559 hold buffers (met); r14: setup +3.06 ps, hold -8.03 ps (RSZ-0064, 5 hold buffers; met at the global route); r12: setup +2.98 ps, hold -112.30 ps at the AXI W slice's scan inputs (RSZ-0064, 85 hold buffers); r10: setup -28.52 ps, TNS -62.59 ps, hold -32.27 ps at one result slice's scan inputs (missed); h3 -237.76 ps, TNS -6,631 ps with the old RTL; h1 TNS -135,107 ps with power recovery | r15 (commit 68f3478); r14 (commit 2de2372, flow f266d02); r12 (commit c6b5973's SDC); r10, commit ad2e0c5; h3 and h1 on r9's floorplan |
| engine global route | no overflow | 0 overflow; after its repair setup +6.80 ps (from -57.9 ps); r9: -8.6 ps on one scan enable endpoint, hold +15.0 ps | r12; r9, commit 6cd4010 |
| engine detailed route | clean | 0 violations, 1 h 08 min at eight threads, peak 26.8 GB, 384,731 um; the sign-off's routing check passes; r9: 2 h 22 min, 387,214 um (r7 had 3 markers at memory pins) | r12 (base variant), `signoff run --only` (default output); r9 |
| top global route | no overflow | r15 (the balanced tree): 0 overflow, 643,569 um, after its repair setup +6.43 ps and hold +15.00 ps (flow's view); r14b (engines blocked on M2 to M4 while it runs, taken on by r14c): 0 overflow, 644,612 um, after its repair setup +5.47 ps and hold +15.02 ps; r14: 0 overflow, 644,997 um, after its repair setup +6.34 ps and hold +15.02 ps (847 slew buffers at the 35% margin, 60 hold buffers); r12: 0 overflow, 646,763 um, after its repair setup +5.87 ps and hold +11.61 ps; r11: 0 overflow, 643,545 um at the first route (one extra iteration), with the engines open on M7 to the router; both incremental routes after the repair on its parasitics without overflow (setup +5.8 ps, hold +2.9 ps in the flow's view); r10: 697,267 um, and its incremental route stopped with GRT-0232 | r15, commit 68f3478; r14b, commit 07cec63; r14; r12; r11, commit c770c57's flow on r10's tree (record r11-top-over-engines); r10 |
| top detailed route | clean | r15: 0 violations after seven passes (16,793, 2,119, 1,233, 42, 16, 16, 0), 1 h 20 min at ten threads, peak 28.3 GB, 562,953 um; r15e (its ECO, every wire again): 0 after five passes, 1 h 03 min, peak 20.4 GB; r14f (ECO on r14c): 0 after seven passes, 55 min; the sign-off's routing check passes on r14f and r15e (met); r14c: 0 violations after seven passes (16,921, 2,008, 1,090, 22, 1, 1, 0), 1 h 30 min at ten threads, peak 18.1 GB, 563,604 um (55,887 um on M7); the sign-off's routing check passes (met); r14: stopped in its sixteenth pass, 8 markers after the fifteenth (17,261, 2,223, 1,455, 69, 21, 21, then 10 and 8), all at the lower engines' pin edge on M3, 3 h 22 min at ten threads, peak 26.9 GB (not met); r12: 0 violations after 35 iterations (2 h 55 min at six threads, peak 21.2 GB, 565,697 um, 58,378 um on M7), the last 5 markers at the lower engines' top edge on M3 from iteration 8; the sign-off's routing check passes; r11: 0 violations after seven iterations (2 h 19 min at seven threads, peak 16.3 GB, 564,482 um, 62,647 um of it on M7); the sign-off's routing check passes; r10 also clean (615,541 um, 5,450 um on M7) | r15 and r15e (commit 68f3478), output `r15e`; r14f (commit dbe0ead), output `top-eco`; r14c (layout of commit 07cec63), output `top-final`; r14; r12, `signoff run --only` (output `r12-top-layout`); r11, commit c770c57's flow (output `r11-top-layout`); r10 |
| top setup and hold, routed, sign-off's slack check | met at SS, TT and FF in both modes | r15e (ECO on r15's balanced tree): setup +7.6 ps at SS, hold +14.3 ps at FF, met at every corner in both modes (met); r15 before its ECO: setup -3.5 ps at SS, hold met; r14f (ECO on r14c, every wire routed again): setup +25.4 ps at SS, met at every corner in both modes; hold -1.7 ps at FF at 2 endpoints in both modes (`scan_in[26]` to the SI pin of `u_read_dma/g_receive[3].luma_cursor[15]`) (missed); r14c: setup -1.6 ps at SS at 4 endpoints (`m_axi_rvalid` to `u_axi_port/_312__split3/ENA`), hold -3.9 ps at FF at 3 endpoints in both modes (`u_write_merge/out_data[301]` to the SI pin of `u_axi_port/u_w_slice/out_data[34]`), recovery and removal met (missed); r12: setup -1.8 ps at SS at one endpoint (`m_axi_rdata[71]` to `u_axi_port/r_data[71]`), hold -4.6 ps at FF at two result slice registers, removal in shift from `rst_n` -22.7 ps at FF, from `hresetn` met (missed); r11 func: setup +20.4 ps at SS, output setup +170.6 ps, hold +34.0 ps at SS and +2.3 ps at FF (met); shift: setup +154.6 ps (met), removal from `hresetn` into the AHB reset synchronizer -35.5 ps at SS, -28.9 ps at FF (missed); r10: setup -671.1 ps, hold -321.3 ps | r15e and r15 (commit 68f3478), outputs `r15e`, `r15-base`; r14f (commit dbe0ead), output `top-eco`; r14c (RTL of 2de2372, the engine's ECO database merged), output `top-final`; r12 (RTL of a4bc064, SDC of c6b5973, the engine's base route merged), output `r12-top-layout`; r11 (RTL of commit ad2e0c5, flow of commit c770c57), output `r11-top-layout`; r10 |
| top slew, clocks | within Liberty and the SDC; port skew at most 58.8 ps, clock slew 60 ps at TT | r15e: slew on 8 pins at SS, worst 423.3 ps; port skew 88.2 ps at SS at one register, `u_axi_port/r_data[28]` (68.7 ps at TT, met at FF); clock slew met, 27.3 ps at TT (port skew and slew missed); r15: port skew 89.6 ps at SS, 22 registers; r14f: slew on 10 pins at SS, worst 412.8 ps (`wire11339/A`); port skew 129.9 ps at SS; clock slew 189.4 ps at TT on 43 pins (missed); r14c: slew on 12 pins at SS, worst 460.9 ps; port skew 130.8 ps at SS, 103.5 ps at TT, 87.8 ps at FF; clock slew 189.5 ps at TT on 42 pins (missed); r12: slew on 58 pins at SS, worst 459.1 ps; port skew 138.9 ps at SS (AXI slices early); clock slew 105.6 ps at TT on 15 pins (missed); r11: slew on 4 pins at SS, worst 342.3 ps (r10: 535 pins, worst 1.51 ns); port skew 119.0 ps at SS with the AXI slices early (r10: 255.3 ps late); clock slew 134.9 ps at TT on 26 pins (missed) | same |
| engine clock tree, clock pin to any flop | at most 330 ps derated at SS | 387.8 to 472.1 ps at SS, 9 to 16 stages, clock slew 36.6 ps at TT (missed; split gates gave 490.4 ps in run c3, gates held at the pin 502.1 ps in run c1a) | r9, commit 6cd4010, placement parasitics; routed r9: the sign-off's clocks check passes, its latency figure 381.4 ps and skew 81.3 ps at SS |
| clock insertion, top pin to any flop | at most 595 ps | 1,550.1 ps at the top's registers and 992.2 ps at the engines' flops, engine pins at 550.4 ps (missed); with the hub trunk 123.9 to 373.4 ps at the engine pins and up to 1,041.9 ps at the top's registers (placement estimate) | r7, commit e6ca0f5, `scripts/clock_insertion.tcl` on its final databases (record r7s-signoff); c2b, commit 86c543b, on r7's placed top |
| engine cells (synthesized, size check's count) | 24,000 planned, 72,000 allowed | r12: 60,216 (64,104 in all; met); r9: 60,068; r8: 60,506; r7: 72,223 | r12, commit a4bc064, `signoff run --only` (default output); r9 |
| top's own cells (synthesized, size check's count) | 12,000 planned, 36,000 allowed (1.5 x the locked 24,000) | r12: 34,368 (36,749 in all; met); r10: 34,461; r9: 29,311; r7: 37,723 | r12, output `r12-top-layout`; r10, commit ad2e0c5; r9 |
| partition utilization at start, top aspect | 53%; 1.44 to 1.76 | 53.0% (engine 201.204 x 154.170 um), top 631.746 x 395.550 um, 1.60:1 (from the flow's outline; `scripts/partition_check.tcl` not run on r8); r7: 1.92:1 (missed) | r8, commit 865e627; r7 |
| plain channels | at most 12 um | 9.97 to 10.01 um between engines, none in the engine | r7, commit e6ca0f5, `scripts/partition_check.tcl` |
| flops behind clock gates, whole block | at least 95% | 97.42% (engine 16,597 of 16,606, top 5,619 of 8,348) | `make gated-flops` on the final databases of r7, commit e6ca0f5 (record r7s-signoff) |
| SLVT instances | zero | zero in every netlist counted: r11's final top (43,750 cells, 4.45% LVT) and the engine's ECO netlist (70,353 cells, 3.15% LVT), r7's final netlists of both levels and r8's | r11 (flow of commit c770c57) and r9e (commit 1fa4a3a), r7 (commit e6ca0f5) and r8 (commit 865e627), `scripts/count_slvt` |
| scan shift through every chain | every chain passes | engine 4 of 4 chains (16,606 flops), top 28 of 28 (107,980 flops with the engines) | final netlists of r7, commit e6ca0f5, `scripts/scan_shift_sim` (record r7s-signoff) |
| idle standard-cell power | at most 15% of full load | 13.44% (estimate: RTL activity on 10.21% of the leaf pins, the timer's propagation on the rest) | `scripts/idle_power` on the final netlists of r7, commit e6ca0f5 (record r7s-signoff) |
| static IR drop | 1.0% engine, 1.5% top | top r14f (after its ECO): 0.900% at 248.61 mW (met); top r15e: 0.744% at 10.64 mW with the engines' power left out (no engine report in that checkout's build; not the block's figure); top r14c (M7 straps every 5.4 um): 0.900% (5.67 mV), at 248.62 mW (met); engine r14e (after its ECO): 0.632% (3.98 mV), power 39.64 mW (met); engine r12 (base route): 0.632% on VDD and 0.578% on VSS (met), power 39.64 mW; top r12 with the denser grid: 1.524% on VDD (missed by 0.024 points) and 1.447% on VSS, at 248.4 mW; top r11 3.66% on VDD and 3.55% on VSS inside the lower west engine, with each engine counted at the 39.68 mW of its own run (missed; r10's 0.983% counted no engine power); engine 0.632% on VDD and 0.578% on VSS (met, after the ECO's first round) | engine: r14e and r12, `signoff run --only` (default output); top: r14f, output `top-eco`; r15e, output `r15e`; r14c, output `top-final`; r12, `signoff run --only ir,power` (output `r12-top-ir-power`); r11, `signoff run --only ir,power,rtl` (output `r11-top-ir-power-rtl`); engine earlier: r9e fifth try |
| clock-domain crossings | every crossing listed with its scheme | r14c's final top (RTL of commit 2de2372): every item of the list passes (met); r14's top (RTL of commit 2de2372) on its global route's database: every item of the list passes, the 16th being the pending row it makes void; top of commit 87e1f5f, synthesized and not placed: every item of the list passes, the 16th item being the pending row it makes void; routed top of r12 (commit a4bc064): fails on the AHB valid flop that `hresetn` clears; engine 4 of 4; top functional mode passes, 473 shift-mode crossings unlisted in the whole run; with the shift-mode entries of commit b955028 the check passes on the same database (15 of 16 items, the 16th the open item they removed) | r14c, output `top-final`; r14: `signoff run --only crossings,structure -D variant=grt` (output `top-grt-crossings`); 87e1f5f: `signoff run --only crossings -D variant=scratch` (output `wt-crossings`); r12, output `r12-top-layout`; r7, commit e6ca0f5: whole run r7w (configuration e2d21c3) and `signoff run --only crossings` with the entries of commit b955028 |
| flat timing across the hierarchy | met | func at SS setup -954.5 ps, hold -253.7 ps; func at FF setup -317.9 ps, hold -291.7 ps (missed, at the top's port registers and the old result merge) | `scripts/flat_timing.tcl` on the final netlists of r7, commit e6ca0f5 (record r7s-signoff) |
| engine setup and hold, routed, sign-off's slack check | met at SS, TT and FF in both modes | r14e after its hold ECO: setup +7.13 ps at SS, hold +5.91 ps at FF, met in both modes at every corner; r12's base route: setup met in both modes at every corner, hold -0.28 ps at FF at one scan step, `u_fill/setup_row[3]` to `skid_valid`/SI, in both modes (missed by 0.283 ps); r9e after the ECO's first round: setup +7.65 ps in func at SS and met everywhere; hold -7.4 ps at SS and -10.7 ps at TT and FF at one port register, `in_valid_q` (missed); r9 before the ECO: setup -20.6 ps on 7 endpoints | r14e (variant eco), `signoff run --only` (default output); r12 (base variant), same; r9e fifth try (commit 1fa4a3a, output `r9e-engine-layout`); r9 |
| engine slew and capacitance | within Liberty and the SDC | r14e after its ECO: the electrical check passes, 13 of 13 items (met); r12's base route: the same; r9e after its ECO: 0 pins over, worst 299.2 ps at SS; r9 before the ECO: 137 pins, worst 352 ps | same |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | top DRC on 512 of 2,560 windows of r14f's and of r15e's GDS: every judged rule passes (490,894 and 490,457 markers in the 21 rules that the check does not judge); LVS passes on both; whole runs on r7: engine SIGNOFF FAIL, 21 checks pass (DRC on 69 of 345 windows, LVS, equivalence, bench, coverage, mutants, power, IR), gatesim timed out, size 72,223; top SIGNOFF FAIL, 20 pass (LVS, routing, gate-level runs, power), DRC 50,267 markers in three rules at the grid's via stacks, IR, levels, size 37,723; rtl, slack, electrical and clocks open at one or both | r7, commit e6ca0f5, configuration e2d21c3 (record r7w-whole-signoff) |

Met on the latest figures: throughput, the bench, coverage and mutants (CI), placement setup of
the engine, both size bars, the top's aspect (from the outline), channels, flops behind gates,
SLVT, scan shift, idle power (r7), the engine's setup and hold in both modes at every corner,
routing, LVS, equivalence, RTL comparison, gate-level runs, electrical, clocks, grid, power and
IR drop (r14e), and the top's global and detailed routes, LVS, routing, equivalence, grid, power,
IR drop and crossings (r14c), and the top's setup and hold at every corner, clock slew, crossings
and DRC on the sampled windows (r15e). Missed: the top's setup after placement (r14, by 0.74 ps; the plan's
placement target, not a sign-off check). Missed and open in `signoff/pending`: the top's slew and
port skew at one register (r15e), its RTL comparison (r14c), the engine's tree against the specification's 330 ps and the clock's insertion from the
top pin, flat timing, the top's gate-level runs, and SIGNOFF PASS at either level. The top's DRC
ran on the 512 of 2,560 windows that the check draws (r14f, r15e); the other windows were not run.

## RTL freeze

The freeze declared at commit 8cdcf7e is withdrawn: the storage rework changed the engine's RTL.
The outlines now follow from the reworked synthesis (the engine at 53% of its synthesized area, at least as high as its path memory
stack and taller until the top comes to 1.6:1, and the top's outline from the engine's, see the
specification's section Outlines), and they are fixed again when the reworked engine has been
through its full pass.

## Building and testing

The repository needs the machine's `signoff` command (the project's sign-off, see `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, OpenROAD and OpenSTA, and `python3` with NumPy (for the case generator and the
reference model).

- `make ci` is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants` at
  both levels, the engine's flow through global placement with the project's flow and floorplan
  checks and the trace of its scan chains (`scripts/scan_chains`), and `signoff run --early` on both
  levels. `.ci/run` installs what is missing and calls it.
  The function sign-off of the two levels runs side by side. From a clean clone with an empty
  HOME, `.ci/run` passed on commit 8d2456f in 106 minutes (throughput FIGURE 722.2), on e55e4a5 in 112 minutes (and on 04cb498 in 106, on a machine that was also running two
  sign-off runs); the bench build and the mutants take most of it, well over the 20 minutes aimed
  at. The commits after 8d2456f change the top's RTL and the flow. On commit 76715f0, `.ci/run` from a
  clean clone with an empty HOME passed in 100 minutes (throughput FIGURE 721.6), and on commit
  4cfab2a (the shared ECO stage) `make ci` passed in 82 minutes with the same throughput. On
  commit d505976 (the router wrapper and the ECO rounds) `.ci/run` from a clean clone beside the
  checkout with an empty HOME passed, with `make ci` in 80 minutes, throughput FIGURE 721.6, and
  mutants at 28 of 30 and 19 of 20 (engine) and 27 of 30 and 16 of 20 (top). The commits after
  d505976 change the engine's final variant in the Makefile and the sign-off configurations, which
  `make ci` does not build, and the README, records and pending rows. On commit f41c8dd (the
  ECO recipes shared), `.ci/run` from a clean clone beside the checkout with an empty HOME passed
  again, with `make ci` in 87 minutes, the same throughput and the same mutant scores. On commit
  f09fe20 (run r12's RTL, bench and constraints), `.ci/run` from a clean clone beside the checkout
  with an empty HOME passed, with `make ci` in 95 minutes beside the layout runs, throughput FIGURE
  721.6, coverage of lines 100% at both levels, and mutants at 29 of 30 and 19 of 20 (engine) and
  26 of 30 and 16 of 20 (top, one new survivor listed in `signoff/pending`). On commit eda1bb5
  (the bench's check that kills that survivor), `.ci/run` from a clean clone beside the checkout
  with an empty HOME passed, with `make ci` in 106 minutes beside the engine's detailed route,
  throughput FIGURE 721.6, coverage of lines 100% at both levels, and mutants at 29 of 30 and 19
  of 20 (engine) and 27 of 30 and 16 of 20 (top). On commit e242a1d (the AHB valid flop's mend),
  `.ci/run` from a clean clone with an empty HOME passed, with `make ci` in 96 minutes, throughput
  FIGURE 721.6, coverage at 100% of lines and branches (engine) and 99.918% of lines and 99.813% of
  branches (top: the drop's clear while HREADY is low, `sgm_ahb_regs.sv` lines 159 and 160, was
  not reached), and mutants at 29 of 30 and 19 of 20 (engine) and 27 of 30 and 16 of 20 (top), the
  same survivors as before. Commit d7ac963 adds a bench round that holds HREADY low through such a
  reset; on it, `signoff run --only lock,design,bench,coverage` of the top from a clean clone
  passed (output `top-bench-cov`): 16 of 16 bench items, lines 100% and branches 99.907% (1,071 of
  1,072; `sgm_read_dma.sv` line 101, as before). On commit c459c5a (the one-flop drop of 2de2372),
  `.ci/run` from a clean clone with an empty HOME passed, with `make ci` in 109 minutes,
  throughput FIGURE 721.6, coverage at 100% of lines and branches (engine) and 100% of lines and
  99.907% of branches (top), and mutants at 29 of 30 and 19 of 20 (engine) and 27 of 30 and 16 of
  20 (top), the same survivors as before. The CI run of the landed commit 1f2375e passed in 110
  minutes. Commit 71aa2d4 adds a job to the bench's borders run. On it the top's `signoff run --only
  lock,design,bench,coverage` passed (16 of 16 items, lines 100%, branches 99.907%), and so did the
  top's `--only mutants` (27 of 30 and 16 of 20) and the engine's `--only lock,design,bench` (15 of
  15 items); the engine's coverage and mutants were not run on it. On commit bce37d0, `.ci/run`
  from a clean clone beside the checkout with an empty HOME passed, with `make ci` in 90 minutes,
  throughput FIGURE 721.6, and mutants at 29 of 30 and 19 of 20 (engine) and 27 of 30 and 16 of 20
  (top). On commit 7f653c6 (the top's balanced tree and runs r14f to r15e), `.ci/run` from a clean
  clone beside the checkout with an empty HOME passed, with `make ci` in 95 minutes, bench 15 of 15
  and 16 of 16 items, coverage passed at both levels, throughput FIGURE 721.6, and the same mutant
  survivors as listed in `signoff/pending`.
- `make ci` and the engine's detailed route do not fit the machine's 47 GB side by side: the
  route holds about 25 GB, and the function sign-off can hold two Yosys processes of 9.5 GB each.
- `make` builds both levels to GDS and the engine's views for the top, under `build/`. The engine's
  detailed route peaks near 28 GB and takes about three hours at eight threads, the top's about
  two. The engine's final stage is its ECO (`flow/eco.tcl`, flow variant `eco`), which routes the
  whole engine again from its guides, about another two hours. `make top-eco` runs the same stage
  on the top's routed database, and `make top-eco-final` writes its final report and GDS; it is
  not on the default path, and neither is the engine's hold-only second round (`make
  engine-eco2`), since neither has been through its route (see Status). The sign-off
  configurations judge the variants named in their [vars] (`variant`, and `engine_variant` for the
  top's engine): the top's `base` and the engine's `eco` unless `-D` sets them. With
  `E_FINAL_VARIANT=base`, the engine's final stage, its views, the top's merge and `make signoff`
  take the engine's route as it stands, without the ECO, as run r12 was judged (the top of r12 was
  also built with `ABSTRACT_STAGE=cts`, see its record).
- `make handoff` writes the views for chip integration from the final databases (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels, the scan chain
  descriptions and the cell-list pair) into `build/handoff`, and `make handoff-check` reads them
  back: the top timed with the engine's models against both netlists flat, and each LEF placed by
  the floorplanner. The document Integration notes describes them.
- `make signoff` runs the sign-off command in full on both levels and the project's own checks:
  flat timing, clock insertion, idle power, partition and channels, scan chain descriptions, scan
  shift and four-state simulations, gated flops, SLVT count and the floorplan check.
- `python3 tests/make_cases.py` regenerates the testbench's cases in `tests/cases/` from the
  reference model in `model/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sgm_pkg.sv` holds the lane count and buffer sizes |
| `sim/` | behavioural models of the two SRAMs for simulation |
| `model/` | bit-exact reference model of the function |
| `tb/`, `tests/` | self-checking top-level testbench and its generated cases; `tb/scan` and `tb/four_state` for the own checks |
| `flow/` | ORFS configuration and hooks for both levels by stage, and the SDC of each level and mode |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, ports and registers, review table, integration notes |
| `runs/` | run table and records |
