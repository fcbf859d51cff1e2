r9e and r10e: the ECO stage on the routed engine and the routed top
=====================================================================

``flow/eco.tcl`` (until commit 285ba15 ``flow/engine_eco.tcl``, engine only) edits a routed
database and routes the edits. It first extracts parasitics in a session of its own
(``flow/extract.tcl``). It then repairs slew on the global route's parasitics at a 35% margin and
setup at a 5 ps margin on the extraction, and, where the level asks for it, hold at a 15 ps margin.
New and resized cells are legalized with every other cell locked. The nets of edited cells lose
their wires, and the incremental global and detailed routes follow. The result is written as
``6_1_fill.odb`` of flow variant ``eco``. All runs in this record are at fixed thread counts: the
engine at eight, the top at six.

Run r9e: the engine (build/r9, flow of commit 6cd4010, routed database of record r10-top-boundary)
----------------------------------------------------------------------------------------------------

The second try of record r10-top-boundary was run again at eight threads (``engine_eco.tcl`` of
commit c0b9476). Its edits were the same as before: 211 slew violations found, 201 buffers in 119
nets, 94 cells resized, setup to +5.59 ps in its own view, 303 cells edited and 524 nets sent back
to the router. The router's first pass ended after 23 minutes with 1,516 markers. In the second
pass it stopped::

   [ERROR DRT-1231] Pin u_aggregation/u_path_left/g_horizontal.history\[0\]\[111\]$_DFFE_PP_/SI does not have access point

That flop's net had not been edited. Its scan input had lost its access point, presumably to a
new or resized cell beside it (the database was not written, so this was not checked). The stage
now also takes the wires off the nets of every cell within 0.5 um of an edited cell in its row
(``SGM_ECO_NEIGHBOUR_HALO``). In the third try that was 550 cells beside the 303 edited ones, and
2,129 nets to route again. The third try ran ``flow/eco.tcl`` of this record's commit, whose
steps for the engine are those of the second try plus that one; the hold step does not run at
this level.

The router's first pass left 9,244 markers and its second 1,801. In the third pass it stopped
with DRT-1231 at the same pin. The router works out access points again only for cells on nets
that lose their wires, and this flop had not been beside an edited cell in its own row. The
stage now takes the wires off the nets of cells within 1.0 um of an edited cell, in its own row
and in the rows above and below. It also writes the edited database before the detailed route
(``5_4_eco_edits.odb``), so that the route can be started again alone.

The fourth try (this record's commit 23c9f9b) made the same edits and took the wires off 6,328
nets: those of the 303 edited cells and of 2,601 cells beside them. Its router's first pass took
34 minutes and left 16,688 markers, with a peak of 27.9 GB, and its second pass about 2,170. In
the third pass it stopped again with DRT-1231 at the same scan input.

The edited database showed that flop's cell, ``SDFHx1`` at (116.262, 136.080) um, unmoved, with
all of its nets still wired. No edited cell stood within 3 um of it: all 23 cells there are the
routed database's own. So the cause is not a neighbouring edit. The stage now catches the stop,
reads the pin from its own log, takes the wires off every net of that pin's cell and routes
again, up to three times. A session on the edited database tried the parts that do not route:

- the caught error reads ``DRT-1231``;
- the log gives the one pin;
- the cell is found by the name in the log, and its five signal nets are the ones that would
  lose their wires.

The retry itself has not yet been through a route.

In the review that followed, the neighbour rule was removed again. It had not reached the stop, and
it took the nets to route from 2,129 to 6,328 and the first pass's markers from 9,244 to 16,688.
The stage now reroutes the nets of edited cells and of the memories' marker pins, plus, after a
stop, those of the named cell. Both kinds share one procedure. The nets and retry parts were
tried again on the edited database, without routing: 484 nets for a sample of edited cells, and
the five nets of the named flop lost their wires.

Run r10e: the top (build/r10, RTL of commit ad2e0c5, routed database of record r10-top-boundary)
----------------------------------------------------------------------------------------------------

The first try stopped with GRT-0232 at the end of ``repair_design``: the incremental global route
had been opened without ``-allow_congestion``, and the top's grid leaves gcells over the engines
with no M7 capacity (record r10s-top-layout-checks). The stage now opens and closes the
incremental route with congestion allowed and writes the congestion report, so that the detailed
route settles what is left.

The second try read the same figures as the sign-off before its edits::

   Before the ECO
   worst slack max -639.82
   worst slack min -321.34
   tns max -14062.33
   slew violations before: 535
   slew violations on global route parasitics: 444

``repair_design`` found 864 violations at the 35% margin, inserted 1,547 buffers in 813 nets and
resized 174 cells, and left none of the 864 at that margin on those parasitics. That took setup
from -639.8 ps to -34.9 ps, at the read DMA's endpoints. Setup repair then met it in its own view
at +6.95 ps, with 3 buffers, 17 cells resized and 1 cloned. Hold repair found 578
endpoints, the worst -321.3 ps at result slice 3's scan inputs. It ended at -39.2 ps
(TNS -2,746 ps) at the AXI port's ``r_data`` after about 640 rounds (about 70 minutes).

The delay-cell step then put 19 cells before endpoints in its first round. It left 223 endpoints
that had less than 100 ps of setup slack: 173 of the AXI port's ``r_data`` flops, 38 of the result
slices' and 12 more of the AXI port's. The step's setup bar is the full delay of the largest delay
cell at SS; a smaller delay cell would fit in many of these and has not been tried. 2,907 cells
were edited, with at most 16.6 um of displacement (HPWL +1%). With 3,723 cells beside them, 9,084
nets went back to the router. This try ran with the halo in the cell's own row only (0.5 um),
the script as it stood before the engine's third stop.

The router's first pass over the top took 65 minutes at six threads and left 20,145 markers, at
16.2 GB beside the engine's route (27.9 GB). With 1 GB of the machine's memory left, the top's run
was stopped by its process id in its second pass, so that the engine's route could go on. The top's
ECO is therefore not routed and not judged. Its edited database (``5_4_eco_edits.odb``) was not
written, because that step came in after this try had started.

Run r9e, fifth try: every wire removed, routed from the guides (commit 1fa4a3a)
---------------------------------------------------------------------------------

The stops came in the router's second pass, at pins whose cells pin access had served, on nets
that still had their wires. The router of every try had read the guides of all 67,844 nets
(696,790 guides) and assigned tracks for the whole engine, so the ECO's route cost about a base
route anyway. ``SGM_ECO_REROUTE_ALL = 1`` (the engine's setting) now takes the wire off every
signal and clock net after the edited database is written, and the detailed route starts from the
guides as the base route did. The edits were the same as in the earlier tries (303 cells, setup
+5.59 ps in the stage's own view before the route).

The route ended with no marker after eight passes (25,788, 3,305, 2,271, 72, 11, 10, 10 and 0
markers), in 1 h 42 min at eight threads with a peak of 27.8 GB, 387,435 um of wire and 750,241
vias; no DRT-1231. The stage's own figures after the route, on its extraction: setup +7.65 ps,
hold -7.35 ps, TNS 0, no slew violation. The stage's last line then failed with ``Ambiguous command
name "s"`` at line 287 of a 286-line script: ``flow/eco.tcl`` had been edited in the working tree
while the run was going, and the session reads its script as it goes, so it read the end of the
edited file from the old file's offset. Every line of the committed script had run and its
results were written (``6_1_fill.odb``, ``6_1_fill.sdc``, the SPEF); the recipe's last two steps
(copy of ``5_route.sdc``, SLVT count: 0 SLVT, 2,217 LVT of 70,353 cells) were then run by hand, and
the final report and GDS of variant ``eco`` followed (``make engine-back-flow-do-6_final.sdc
engine-back-flow-do-6_report engine-back-flow-do-gds`` with ``FLOW_VARIANT=eco``).

``signoff run --only`` of the layout and timing checks on it (output ``r9e-engine-layout``, variant
``eco``): size, placement, structure, crossings, equivalence, LVS, grid, parasitics, corners,
macros, exceptions, constrained, clocks, sdc, routing, power (39.68 mW at SS on the workload, 100%
of pins annotated) and ir (0.632% on VDD, 0.578% on VSS, against 1.0%) pass; the run took 94
minutes, most of it the power check's gate-level workload. The electrical check passes every item
and fails only on its pending row (slew on 137 pins in r9, none now; worst 299.2 ps at SS). Setup
is met in both modes at every corner (+7.65 ps in func at SS; r9 -20.6 ps). Hold misses at one endpoint, the input port ``in_valid`` into the port
register ``in_valid_q``, at every corner (the sign-off's own lines)::

   fail hold/func/SS: -0.007357 ns (at least 0), in_valid to in_valid_q$_SDFF_PN0_/D; 1 of 34221 endpoints miss
   fail hold/func/TT: -0.010691 ns (at least 0), in_valid to in_valid_q$_SDFF_PN0_/D; 1 of 34221 endpoints miss
   fail hold/func/FF: -0.01068 ns (at least 0), in_valid to in_valid_q$_SDFF_PN0_/D; 1 of 34221 endpoints miss

In the sign-off's worst path at FF, ``in_valid`` is launched at 220.7 ps, the clock's arrival at
the register that its report names as the reference (``u_path_store``'s ``write_word[124]``), and
the port register is clocked at 263.3 ps through its chain of 13 padding buffers; in r9's routed engine the least hold slack was +5.93 ps. The full reroute moved these
arrivals against each other by about 13 ps, and the first round has no hold step at this level.

Second round on the fifth try's database (commit 3f100dd)
----------------------------------------------------------

``make engine-eco2`` took the fifth try's routed database, extracted it again and repaired hold
alone at a 15 ps margin: 158 endpoints under the margin in the stage's own view, 153 cells added
or resized, no delay cell needed after the resizer, 311 nets sent back to the router with every
other wire kept. Its first run was killed by the kernel's out-of-memory killer in the router's
first pass, while the top's detailed route and two sign-off runs shared the machine; the second
run was given the memory first.

With the wires kept, the router's first two passes left 1,162 and 1,015 markers, and in the third
it stopped at the same pin as the second to fourth tries::

   [ERROR DRT-1231] Pin u_aggregation/u_path_left/g_horizontal.history\[0\]\[111\]$_DFFE_PP_/SI does not have access point
   ECO: route try 2, the nets of u_aggregation/u_path_left/g_horizontal.history\[0\]\[111\]$_DFFE_PP_ lose their wires (DRT-1231 at ...)

The stage's retry started the route again, and it was stopped by its process id for time, so the
retry has still not been through a route and the round is not judged. Twice on r9's database and
once on the fifth try's, the stop came only when wires were kept, and never in the route from the
guides, so the round now removes every wire as the first round does (``SGM_ECO_REROUTE_ALL = 1``
in its settings; not yet run). The first round's database (variant ``eco``) is the engine's final
stage, with its hold miss at ``in_valid_q`` open.
