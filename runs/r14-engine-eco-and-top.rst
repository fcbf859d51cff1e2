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
