r14e and r14: the engine's hold ECO routed, and the top with the AHB mend
=========================================================================

The build folder still held run r13e's routed engine (r12's figures to the unit), so this run
took the engine's ECO round for hold (commit 122f1e3's margins) through its route, and the top
from synthesis with the RTL of commit 2de2372 (the one-flop AHB mend), the flow of commit 0834e08
(the core reset's removal check kept) and two changes of its own: the top's M7 straps every 5.4 um
(commit d1df16a) and a 35% slew margin in the top's repairs from the tree on (commit f266d02).
Thread counts: the engine's ECO at eight, the top's synthesis to global route at six, its
detailed route at ten.

r14e: the engine's ECO round
----------------------------

``make engine-eco NUM_CORES=8`` at commit 2de2372 started from r13e's routed database (no stage
before it was redone: every stamp read the same content). The session::

   Before the ECO   worst slack max 9.15, min -0.28, tns max 0.00, slew violations 0
   hold repair      1 endpoint, 1 hold buffer
   ECO: 1 cells added or resized, 7 nets to route again
   ECO: every net loses its wire, 67489 nets
   After the ECO    worst slack max 7.13, min 5.91, tns max 0.00, slew violations 0

The detailed route ran its ten passes (the round's ``SGM_ECO_ROUTE_ITERATIONS``) in 1 h 36 min at
eight threads, with a peak of 28.0 GB, beside the top's synthesis to global route: 26,164 markers
after the first pass, then 3,296, 2,409, 78, 6, 6 and 1 in each of the last four passes. It ended
with 384,705 um of wire and 746,078 vias (r12's base route: 384,731 um and 745,829 vias). The one
marker left is a Metal Spacing on M5 at the engine's south edge::

   violation type: Metal Spacing
           srcs: net:clk net:in_data[77]
           bbox = (100.5840, 0.0000) - (100.6080, 0.1790) on Layer M5

The stage writes its database whatever the route leaves, and nothing in it read the count. The
final stage (``make engine-final``, variant ``eco``) and the engine's views, one session a corner,
followed (views written into a folder of their own, then copied over the tree-stage views that the
top had been placed with; the LEF is the same byte for byte).

Commit b6084a0 adds a stage for such leftovers, ``flow/route_markers.tcl`` (``make
engine-markers``, variant ``markers``, not on the default path): it takes the wires off the nets
that the router's report names, routes them again with every other wire kept, and fails unless no
marker is left. Its first try on this database was stopped by its process group four minutes into
the router's first pass, when the machine had no free memory left beside the top's route (its
router held 18 GB: the pass runs over the whole engine although only two nets had lost their
wires). The sign-off then judged the ECO's database without it (below).

Sign-off of the engine after its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sgm_engine.toml --only`` of 22 checks (default output, variant ``eco``, the
configuration of commit b6084a0), 75 minutes beside the top's route:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, crossings, grid, LVS, equivalence, macros, electrical,
       parasitics, corners, routing, exceptions, constrained, clocks, sdc
     - pass; antenna N/A (the kit has no antenna rules)
   * - routing
     - pass, 6 of 6 items: the sign-off's own checker finds no marker, the router's last one
       included
   * - slack
     - every timing item passes, setup and hold in both modes at every corner; the check fails
       only on its pending row, which nothing fails under any more ("remove the row")
   * - rtl
     - open as before: 116 of 16,674 registers' next states differ (below)
   * - power, ir
     - pass: 39.64 mW on the workload at SS; drop 0.632% (3.98 mV), against 1%

Figures of the run: setup +7.13 ps (func, SS; shift +6,226 ps), hold +5.91 ps (FF, both modes;
+19.9 ps at TT, +41.9 ps at SS), clock latency 367.8 ps, skew 85.0 ps, port skew 51.7 ps (limit
58.8 ps), clock slew 51.5 ps at TT (limit 60 ps).

The RTL comparison's list of points that it did not prove (``rtl/points.txt``) holds 116
unmatched registers, all in the line buffer's view registers (``view_column``, ``view_final``,
``view_origin``, ``view_sum``, for each of the four contexts, mostly in the upper half of each
``[2]`` pair), 31 undecided ones that rest on its random runs, and 10 RTL registers with no
partner: ``u_ctrl.start_reference[s][5:1]``. Its note says that every difference comes through
those ten. The RTL loads 62 into the six low bits of each ``start_reference`` element and nothing
else, so synthesis ties bits 1 to 5 to 1 and drops their flops; in the comparison's matching
start states the RTL's copies hold any value until the first launch writes them.

The sign-off's help names the way for registers that synthesis moved: list the RTL's under
``[[retimed]]``, and what they feed rests on the random runs. The engine's configuration now lists
the ten bits with that reason. ``signoff run --only rtl`` with it (output folder ``eng-rtl``
outside the checkout, 14 minutes) passes every item of the check (7 of 8; the eighth is the pending row,
which nothing fails under now): 147 of 51,054 compare points rest on 20,000 random cycles, the rest
are proved. The pending rows ``sgm_engine:slack`` and ``sgm_engine:rtl`` are removed.

``signoff run --only gatesim`` on the same database (output folder ``eng-gatesim`` outside the
checkout, three cores, 2 h 31 min beside the routes) ran the bench's runs on the synthesized and
the final netlist, each from three random starts and from all ones: 96 runs, every one ending
``BENCH PASS``, and the check passes 24 of its 25 items; the 25th is the pending row
``sgm_engine:gatesim`` (r7's time-out), which nothing fails under now and which is removed.

r14: the top
------------

The top was synthesized at commit 2de2372 (``make top-netlist``) and taken through its floorplan,
placement and tree against the engine's views after its tree (``ABSTRACT_STAGE=cts``, as in r12),
at six threads; its global route was run by its flow target (``make top-back-flow-do-5_1_grt``)
while the engine's ECO routed, and its detailed route, fill and route reports by the route
recipe's own three commands once the engine's router had ended (the memory of both routers does
not fit the machine), at ten threads. The engine's views of its final database replaced the
tree-stage views before the top's route; their LEF is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (RTL a4bc064)
     - r14 (RTL 2de2372)
   * - synthesized cells (count_slvt's count), LVT
     - 36,749
     - 36,753, 92 LVT, no SLVT
   * - placement (ORFS report, ideal clocks)
     - -35.55 ps, TNS -1,553.62 ps
     - -59.74 ps, TNS -2,500.41 ps
   * - after the tree and its repair (flow's own)
     - +2.98 ps, -112.30 ps (85 hold buffers)
     - +3.06 ps, -8.03 ps (RSZ-0064, 5 hold buffers); slew repair at 35%: 337 pins, 608
       buffers in 316 nets
   * - global route
     - no overflow, 646,763 um
     - no overflow, 644,997 um (M2 16.7%, M3 7.9%, M4 13.3%, M5 3.4%, M6 7.9%, M7 2.7%)
   * - after the global route's repair
     - setup +5.87 ps, hold +11.61 ps (35 hold buffers)
     - slew at 35%: 754 pins, 847 buffers in 519 nets and 406 cells resized, which took setup to
       -66.4 ps (164 endpoints); setup repair to +6.34 ps; hold +15.02 ps with 60 hold buffers;
       21 min 27 s for the stage
   * - detailed route, markers after each pass
     - 10,467, 1,452, 956, 49, 12, 12, 6, 6, then 5 from pass 8, 2 from 21 and 0 at 35 (2 h 55 min
       at six threads, peak 21.2 GB)
     - passes 0 to 5: 17,261, 2,223, 1,455, 69, 21, 21; then 10 in passes 6 to 11 and 8 in
       passes 12 to 14; stopped by its process ids in pass 15 (6 at 80%), after 3 h 22 min at ten
       threads, peak 26.9 GB (pass 0 took 34 min, pass 1 38 min, pass 6 20 min, later passes 5
       to 7 min each)

In the router's report after pass 10, every one of the 10 markers left is a Metal Spacing on M3 at y = 166.95 um, the pin edge
of the lower engines (the row in MX, whose obstruction on M1 to M6 reaches that edge and whose
M5 pins end on it), between the obstruction and three nets: ``engine_out_data[423]`` and
``engine_out_data[472]`` at ``u_engine3`` and ``net8727`` at ``u_engine4`` and ``u_engine5``::

   violation type: Metal Spacing
           srcs: inst:u_engine4 net:net8727
           bbox = (309.2040, 166.9500) - (309.2220, 166.9630) on Layer M3

Each is one M3 track wide and 13 nm high, the end of an M3 wire 13 nm above the obstruction. r12's
route had its last markers at the same edge. Why the router keeps ending wires there was not
traced in this run.

Checks on the top's global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final database does not exist yet, so the crossings and structure checks were run on the
global route's database (``-D variant=grt``, a folder whose ``6_final.odb`` is a link to
``5_1_grt.odb``; output folder ``top-grt-crossings`` outside the checkout). The detailed route
adds wires and fill, no cell or connection. Structure passes (7 of 7). Crossings passes 15 of its
16 items; the sixteenth is the pending row ``sgm_top:crossings``, which nothing fails under on this
netlist: the AHB phase flops, which r12's routed top failed on, are no longer a reset
synchronizer's first stage. The row stays until a final database of the top is judged.

The route stopped
~~~~~~~~~~~~~~~~~

At five to seven minutes a pass, with 8 markers left after the fifteenth pass (pass numbers from
0), the route was not going to end within the session, and its database would have been redone
anyway with the change below. The route recipe's chain and its memory watch were stopped by their
process ids at 15:29; the flow kept the router's log as ``5_2_route.log``. r14's top has no
detailed-routed database, so none of the sign-off's layout or timing checks ran on it, and r12's
figures stay those of the top's final layout.

Cause and change for the next run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session on the global route's database read the guides of the three nets. ``net8727`` (an input
of ``u_engine1``, ``u_engine2``, ``u_engine4`` and ``u_engine5``, driven by a buffer in the hub)
had an M2 guide from x = 303.81 to 515.85 um in the gcell row from y = 166.44 to 167.01 um: the
row that the lower engines' pin edge (y = 166.95 um) cuts 0.06 um below its top, along the whole
width of two engines. The global route takes the engines as CORE so that it can cross them on M7
(``flow/grt_open_blocks.tcl``), and then counts the free part of that row as capacity.

Commit 07cec63 holds the engines' area and 0.3 um around it blocked on M2, M3 and M4 while each
``global_route`` call runs, and removes the obstructions after it (the engines' signal pins are on
M5, which stays open). Probes on the same database, at the flow's layer adjustment:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - wire length
     - guides on M2 to M6 touching an engine (longer than 5 um)
   * - as in the flow
     - 0
     - 648,975 um
     - 3,143 (871)
   * - M1 to M6 blocked, 0.3 um margin
     - overflow through 26 extra iterations; stopped by its process id (the engines' M5 pins
       were inside the blockage)
     - n/a
     - n/a
   * - M2 to M4 blocked, 0.3 um margin (commit 07cec63)
     - 0 (after extra iterations)
     - 649,632 um
     - 2,111 (769)

With the change, ``net8727``'s long M2 guide runs from y = 168.15 to 168.72 um, a row above the
edge. A call with a layer name that does not exist stops with the obstructions removed and the
engines given back their class BLOCK.

r14b: the top's tree and global route again with the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With commit 07cec63 the top's stamp from its tree on changed, so ``make top-cts
ABSTRACT_STAGE=cts NUM_CORES=8`` built the tree again (the engine's views were by then those of its
final database; the LEF is the same), and ``make top-back-flow-do-5_1_grt`` followed at eight
threads. The tree ended as before (setup +3.06 ps, hold -8.03 ps in the flow's view). The global
route, 27 min 15 s for the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r14b (commit 07cec63)
   * - global route
     - no overflow, 644,997 um
     - no overflow, 644,612 um (M2 to M7 capacity 12,070,558 against 12,499,872)
   * - slew repair at 35%
     - 754 pins, 847 buffers in 519 nets, 406 cells resized
     - 739 pins, 814 buffers in 498 nets, 415 cells resized
   * - after the repair
     - setup +6.34 ps, hold +15.02 ps, 60 hold buffers
     - setup +5.47 ps, hold +15.02 ps (567 endpoints at the start of the hold repair), 6 hold
       buffers

No detailed route has run on it; the session ended its work here. The next run of the top starts
with the detailed route from this global route (``make top-route`` reruns the global route
first).

