ECO stage on r7's routed engine (run r7e)
=========================================

The sign-off run on r7's routed engine (commit e6ca0f5, record ``r7-back-end``) left three classes
of misses that a routed database should be able to lose without a new pass: setup by 6.1 ps on
4 endpoints, slew at 108 scan enable pins and 3 metal spacing markers at memory pins. The flow now
has an ECO stage after the detailed route (``make engine-eco``, stamp ``eco.done``). It reads only
``5_route.odb`` and committed files, and writes ``6_1_fill.odb`` of the flow variant ``eco``, from
which ``do-6_report`` and ``do-gds`` are meant to make the final database and GDS. Because the stage
has not yet completed on any engine, the final report, the GDS and every reader of them
(the engine's views, the top's GDS merge, the sign-off configuration) still take the routed
database of the stock variant; they move to the ``eco`` variant once the stage has run through.

The stage runs two OpenROAD sessions. ``flow/extract.tcl`` extracts the routed database in a
session that writes no database, because extraction drops the router's patches. ``flow/engine_eco.tcl``
then reads that SPEF at both corners, removes the fill, repairs slew and setup with the flow's cell
list (LVT logic freed for setup only), legalizes the new and resized cells with every other cell
locked, takes the wires off every net of a new, resized or moved cell and off bit 0 of each
memory's read data, routes them again and puts the fill back.

This run took a copy of r7's ``5_route.odb`` in its own build folder, with the stage's margins
(slew margin 10%, setup margin 5 ps, 10 router iterations) at four threads.

Causes
------

Slew. The Liberty limit is 320 ps in the flow's libraries as in the sign-off's, so the limit is
not the cause, and the scan enable net is neither ideal nor held. The last slew repair of r7 ran at
placement (``3_4_place_resized``, 2 slew violations on estimated wires), the tree's stage repairs
only timing, and r7's global route ran with ``SKIP_INCREMENTAL_REPAIR=1``. The scan enable tree,
buffered against estimated wires, therefore met its routed wires unrepaired::

   u_landing/u_luma_pool/order[0][3]$_DFFE_PP_/SE  320.00  364.34  -44.34 (VIOLATED)
   place8583/A                                     320.00  360.63  -40.63 (VIOLATED)

For the next pass the flow repairs slew once more after the tree (``flow/post_cts.tcl``) and keeps
a slew margin of 20% (``SLEW_MARGIN`` in ``flow/common.mk``), since 364 ps is 14% over the limit.

Setup. The 4 endpoints are one path from ``u_ctrl/_1332_`` into ``u_line_buffer/view_final[2][6]``,
which the flow closed at +27.8 ps after the tree on estimated wires.

Route markers. The memories on each edge are stacked with no gap. A fakeram's ``rd_out[0]`` pin lies
0.048 um above its bottom edge, and the technology LEF asks for 0.072 um on M4 between a wire and
metal wider than 0.025 um, which the blockage of the memory below is. Each marker's box is exactly
that gap, from the lower memory's top edge to the wire on the upper memory's pin::

   srcs: net:u_aggregation/previous_up\[0\] inst:u_aggregation/u_path_store/g_memory\[2\].u_sram/u_ram
   bbox = (194.3600, 47.9040) - (194.3960, 47.9520) on Layer M4

Any wire on that pin breaks the rule, so no route can clear it while the memories touch. The
floorplan now leaves one M4 track (0.048 um) between stacked memories (``flow/engine_macros.tcl``),
which the core's spare row holds.

Run
---

The session read r7's database as the sign-off did. Its figures before any edit equal the sign-off's
(setup and TNS at SS, the worst slew), which makes its own extraction a fair judge of the edits::

   worst slack max -6.11
   worst slack min 3.65
   tns max -11.73
   slew violations before: 110

``repair_design`` then buffered the 12 scan enable nets over the limit, and ``repair_timing``
closed the setup path with one swap to LVT::

   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 12 nets.
   final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    7.946 |        0.0 |        0.0 |      0 | u_line_buffer/view_final\[2\]\[6\]$_DFFE_PP
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

Legalization moved the 16 new and resized cells by 3.6 um at most (11.1 um in all), and 34 nets
lost their wires, the 3 markers' nets among them. The first attempt stopped at the router's
``-bottom_routing_layer``, which this OpenROAD refuses (DRT-0509), so the script now sets the layers
with ``set_routing_layers``. The second attempt was ended by the loss of the shell that had started
it, during the router's pin access.

The third attempt repeated the edits with the same figures and reached the router, whose pin
access took 20 minutes. The process was then killed by signal 9 as the router's first iteration
began, 30 min 56 s after the start, with a largest resident size of 6.4 GB (``/usr/bin/time -v``)::

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
   Command terminated by signal 9

We did not read what sent the signal. The router goes over every window of the engine again in an
ECO, as in a full route, and r7's full route climbed to 27.9 GB in that iteration, so an in-place
``detailed_route`` of the whole engine may not fit in the 16 GB that this run had. A route held to
the changed nets (the scratch session from the DEF with the other nets made special, then spliced
back) is the next thing to try.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r7, sign-off
     - r7, ECO session before the edits
     - r7e, ECO session after the edits, before its route
   * - setup, func SS
     - -6.1 ps, 4 endpoints, TNS -11.7 ps
     - -6.11 ps, TNS -11.73 ps
     - +7.95 ps, TNS 0
   * - slew over 320 ps
     - 108 pins at SS, worst 364 ps
     - 110 pins, worst 364.34 ps
     - 12 nets repaired with 15 buffers, not measured after
   * - router markers
     - 3 (metal spacing, M4)
     - n/a
     - not routed

Not run: the ECO's detailed route, fill and final extraction, the final report and GDS of the
variant ``eco``, and the sign-off run on them (slack, electrical, routing, equiv, lvs, structure,
placement, parasitics), so none of the three rows in the open items is closed. A copy of the
sign-off configuration for the ECO'd database stands in the build folder. The flow's fixes for the
next pass (slew repair after the tree, the gap between stacked memories) have not been through a
flow run either.
