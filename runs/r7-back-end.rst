r7: the merged engine through its clock tree, and its detailed route stopped by the memory watch
================================================================================================

Run r7 took the engine of commit e6ca0f5 (the storage rework with the setup-path and size fixes
merged) from synthesis to detailed routing, ``make BUILD=build/r7 NUM_CORES=6 SGM_RECOVER_POWER=0
engine-cts`` and then ``engine-final`` at seven threads with ``SKIP_INCREMENTAL_REPAIR=1``, and the top
of the same commit to its clock tree at three and four threads. Power recovery after the tree was
left out, as in run r6, to reach routing within the session; the setup repair ran uncapped.

Engine
------

Synthesis gave 76,020 cells and 16,627 flops with 153 clock gates (94,838 cells in run r6), and the
outline script a die of 228.690 x 142.830 um at 53.0%. The placed engine meets setup, and the worst
endpoints are the scan enables of the colour skid, which the flow times in one cycle::

   worst slack max 19.64
   worst slack min -5.46
   tns max 0.00

After the tree and its repair (60 seconds of setup repair, 51 of hold repair)::

   [INFO CTS-0037] Total number of delay buffers: 67
   [INFO RSZ-0032] Inserted 354 hold buffers.
   worst slack max 27.77
   worst slack min 15.00
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r6 (7f0d3a2)
     - r7 (e6ca0f5)
   * - setup after the tree, flow's figure
     - met
     - -693.66 ps, TNS -20,386 ps
     - +27.77 ps, TNS 0
   * - hold buffers inserted after the tree
     -
     - 4,489
     - 354
   * - stages from the pin to a flop
     - at most 9
     - 10 to 22
     - 9 to 13 for 16,129 flops, 16 for the 468 port registers, 17 for the 9 wake flops
   * - insertion at SS (rise)
     - at most 330 ps
     - 335.9 to 605.6 ps
     - 298.4 to 485.0 ps
   * - insertion at FF (rise)
     -
     - 210.2 to 385.5 ps
     - 185.4 to 304.7 ps
   * - skew, SS and FF
     -
     - 269.7 and 175.3 ps
     - 186.6 and 119.3 ps
   * - delay buffers left in the tree
     -
     - 67
     - 44

The tree still misses the plan's 330 ps and 9 stages: the port registers and the wake block sit
behind chains of delay buffers that match them to the gated branches, and the engine's timing
model gives its clock pin a tree path of 316.7 to 480.2 ps at SS (rise).

Global route converged with no overflow (570,242 um; 82,966 instances and 80,435 nets in the
router). The detailed route was stopped by the memory watch, now working on the real router::

   route watch: 2.7 GB at the start of the first iteration, 9.6 GB at 10%, about 71.7 GB at its end
   route watch: at 10% of the first iteration the router holds 9.6 GB (2.7 GB at its start), so it
   would reach about 71.7 GB, over the limit of 40 GB; the route is stopped

The two routes side by side:

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
     - r7 / r6
   * - instances
     - 105,517
     - 82,966
     - 0.79
   * - nets
     - 102,825
     - 80,435
     - 0.78
   * - guides
     - 936,526
     - 744,414
     - 0.79
   * - gcells (0.57 um)
     - 439 x 250
     - 401 x 250
     - 0.91
   * - growth over the first tenth
     - 8.3 GB
     - 7.0 GB
     - 0.84

The growth falls with the design but lies between the ratios of nets and of gcells, so these two
runs do not tell which one sets it. For the route to stay under 40 GB the growth would have to
fall to about 3.7 GB a tenth, half of r7's, which no change of the RTL in sight reaches.

One experiment then split the growth. The router's single-step mode ran the first iteration of
r7's global-routed engine with routing windows of 14 gcells a side in place of the default 7, so a
quarter as many windows, at eight threads under the memory watch with a limit of 30 GB
(``detailed_route -single_step_dr``, then ``drt::step_dr 14 0 3 8 0 8 1.0 1 true``)::

   route watch: 2.3 GB at the start of the first iteration, 6.8 GB at 10%, about 47.3 GB at its end

The growth over the first tenth fell from 7.0 to 4.5 GB. If it is one part for each window and one
part for the routed design, the two readings give about 3.3 GB a tenth for the windows at the
default size and about 3.7 GB a tenth for the design, so even very large windows would leave the
route near 40 GB. The step's other settings (costs 8, 0 and 8, decay 1.0, full rip-up, guides
followed) are our reading of the router's first iteration, not its own defaults, and the tenth
took 4 min 35 s against 2 min 24 s. What the design part holds is still not known; it is the first
item of the next pass.

Detailed route, second attempt
------------------------------

The projection above was wrong. We ran r7's global-routed engine through the router's first
iteration once more, in a scratch session at eight threads, and attached a heap profiler
(heaptrack) once the iteration had started. The heap held about 2 GB of allocations made after the
attach, 1.35 GB of them the routing grids of 108 windows (``FlexGridGraph::initGrids``), that is
of many more windows than the eight in work at any time. A window keeps its grid and its check data
until every window of its batch has been routed, and the first iteration runs its windows in four
batches of windows that do not touch. Memory therefore climbs through the first quarter of the
iteration and then stays level. Run r4's readings (15.7 GB at 10%, 30.3 at 20%, 31.5 at 30%) show
the same climb and level, and we had read them as a straight line.

The route of r7's engine (commit e6ca0f5) then ran in full at eight threads under the watch, with
``make BUILD=build/r7 NUM_CORES=8 engine-back-flow-do-5_2_route`` on the database of the first
attempt. The watch logged each progress line of the first iteration:

.. list-table::
   :header-rows: 1

   * - first iteration
     - start
     - 10%
     - 20%
     - 30%
     - 50%
     - 70%
     - 100%
   * - router's memory (GB)
     - 2.8
     - 9.6
     - 18.4
     - 19.1
     - 19.7
     - 23.6
     - 24.5

The peak was 27.9 GB, in the second iteration. The watch now projects the peak as 3.5 times the
rise over the first tenth above the start (r7: 3.4), in place of ten times. The violations fell
from 25,386 after the first iteration to 2,871, 1,907 and 52 after the next three, and then to 3,
which the remaining iterations up to the 64th did not remove::

   [INFO DRT-0199]   Number of violations = 25386.
   [INFO DRT-0267] cpu time = 04:50:48, elapsed time = 00:39:22, memory = 24531.50 (MB), peak = 26071.68 (MB)
   [INFO DRT-0199]   Number of violations = 2871.
   [INFO DRT-0199]   Number of violations = 1907.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 3.

The three are metal spacing on M4 at the pins of three memories (the colour memory and two path
memories), each between the memory and the net of bit 0 of its read data::

   violation type: Metal Spacing
   	srcs: net:u_aggregation/previous_up\[0\] inst:u_aggregation/u_path_store/g_memory\[2\].u_sram/u_ram
   	bbox = (194.3600, 47.9040) - (194.3960, 47.9520) on Layer M4

The route took 2 h 52 min at eight threads (10,318 s, pin access 11 min, the first three
iterations 39, 43 and 35 min). Fill, the final report and the GDS then followed with
``engine-back-flow-do-5_3_fillcell``, ``do-finish`` and ``do-gds``, and the engine's views for the
top were written from the final database and its SPEF, one session a corner
(``ABSTRACT_STAGE=final engine-abstract``).

Checks on the routed engine, each run by hand on ``6_final``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan``
     - passed; utilization 56.7% (cells 12,673 um2, memories 5,391 um2, core 31,866 um2), path memory stack 140.400 um in a core 140.670 um high
   * - ``scripts/scan_chains``
     - four chains of 4,151, 4,152, 4,151 and 4,152 flops (16,606), each inverting once a flop
   * - ``scripts/scan_shift_sim`` on ``6_final.v``
     - 4 of 4 chains pass (8,411 to 8,413 bits checked a chain)
   * - ``scripts/count_slvt``
     - no SLVT instance; 2,129 LVT of 80,170 cells (2.66%) in ``6_final.v``, power recovery left out

Sign-off on the routed engine
-----------------------------

``signoff run -j 4 signoff/sgm_engine.toml -D build=build/r7 --record`` started on the routed
engine at 06:22 and was stopped after 2 h 38 min, before the end of the session, so it wrote no
report and no record line. Its drc check had read 40 of the GDS's 69 windows, and the mutants,
gatesim, power and ir checks had not reported. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, placement, design, lvs, grid, equiv, crossings, parasitics, corners, bench, coverage, exceptions, constrained, clocks, sdc, macros
     - pass
     - equiv and rtl compare with scan_en and test_mode at 0
   * - size
     - open (listed)
     - 72,223 cells, 72,000 allowed
   * - rtl
     - open (listed)
     - 3,138 of 15,173 registers' next states differ, with 1,485 and 1,456 registers left without a partner
   * - structure
     - fail
     - the scan ports' two [[allow]] entries match nothing in the final netlist; removed from the configuration since, not yet run again
   * - slack
     - fail
     - setup in func at SS -6.1 ps on 4 of 34,253 endpoints (``u_ctrl/_1332_/QN`` to ``u_line_buffer/view_final[2][6]``); hold and the shift mode met
   * - electrical
     - fail
     - slew on the scan enable's pins, 108 over 320 ps at SS (worst 364 ps at ``u_landing/u_luma_pool/order[0][3]``/SE), in both modes
   * - routing
     - fail
     - the router's 3 metal spacing violations at memory pins

::

   FAIL  slack        35 of 36 items passed, 5448 s
           fail setup/func/SS: -0.006113 ns (at least 0), u_ctrl/_1332_/QN to u_line_buffer/view_final[2][6]$_DFFE_PP_/D; 4 of 34253 endpoints miss, by 0.01173 ns in all
   FAIL  electrical   7 of 13 items passed, 5442 s
           fail slew/func/SS: 108 pins over; worst u_landing/u_luma_pool/order[0][3]$_DFFE_PP_/SE 0.3643 ns (at most 0.32), u_landing/u_luma_pool/order[1][2]$_DFFE_PP_/SE 0.3642 ns (at most 0.32)
   PASS  bench        15 of 15 items passed, 7477 s
   FAIL  routing      5 of 6 items passed, 8932 s
   PASS  coverage     3 of 3 items passed, 8939 s
   OPEN  rtl          5 of 6 items passed, 9397 s
           fail registers: 3138 of 15173 registers' next states differ from the RTL: u_aggregation.u_path_left.offset[1][0], ...

The drc check alone reads about 15 windows an hour at four cores here, so it needs a run of its
own of about five hours on the engine.

Top
---

The top's own logic synthesized to 40,099 cells. It was placed with the engine's views of the
placed engine and then timed, at placement, with the views of r7's tree (SS, placement
parasitics). The bounds on the crossings between the clocks hold with +146.3 ps to spare, and the
core clock misses setup by 841.29 ps (TNS -94,791 ps) on results from the far engines into the
result merge::

   u_write_merge/aw_addr[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.35 1939.63 -841.29 (VIOLATED)
   u_write_merge/row_column[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1075.02 1904.17 -829.15 (VIOLATED)

``u_engine2/out_valid`` leaves the engine at 238.6 ps and crosses six repeaters, about 550 ps, to
the merge, whose arbitration then takes it combinationally into the AW address. Each engine's
result port needs a register in the hub beside the engine before the merge's arbitration.
The top's clock tree then ran on this database. It built a tree of 4 levels to the 75 engine and
macro pins (average sink wire 603.3 um) and of 3 to 4 levels to 2,285 register sinks, with 199
delay buffers balancing the registers against the engines' model (381 in run r6). Its setup repair
worked on the merge's paths for about 45 minutes at -439.4 ps without gaining, and we stopped it
before its database was written, so the top's insertion from its pin was not measured.

The top's tree was then built again on the same placement with the setup repair held to the worst
endpoint (``TNS_END_PERCENT=0``, ``SGM_SETUP_ITERATIONS=30``, power recovery left out), with the
engine views of r7's tree. The repair took 21 minutes and left::

   worst slack max -591.34
   worst slack min 14.28
   tns max -152452.14

``scripts/clock_tree_report.tcl`` on that database (placement parasitics, the engines' tree path
from their timing model) reads the clock's insertion from the top pin far above the 595 ps
allowed. The engine pins see the clock at about 500 to 530 ps at SS, and the tree holds the top's
own registers back to match the engines' registers behind them, through 22 to 42 stages with 169
delay buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion at the top's registers
     - 803.9 to 1,270.8 ps
     - 538.7 to 906.5 ps (with the engines' internal path)
   * - clock at an engine pin (u_engine2, u_engine1)
     - 532.7 ps (fall)
     - 426.3 ps
   * - setup skew, merge's W slice to an engine
     - 764.2 ps
     - 483.3 ps
   * - tree cells, hold buffers
     - 1,024 (742 buffers, 169 delay buffers, 69 gates), 2,446 hold buffers
     -

Global route converged with no overflow (769,899 um; 51,427 instances). Detailed routing ran at
eight threads and finished clean in 1 h 57 min (686,410 um), with a peak of 16.4 GB (15.4 GB in
the first iteration), about six minutes of it with the router stopped while another run's memory
peaked::

   violations after each iteration: 15,274, 1,763, 1,071, 22, 2, 2, 0

The top's memory levelled off much earlier in its first iteration than the engine's (11.4 GB at 10%
and 11.0 GB at 20%), although it has about eight times the area; we have not read why.

The final report and the GDS with the engines merged followed (no SLVT, 1,963 LVT of 46,821 cells,
4.19%). The final report's static drop analysis, the flow's own
and not the sign-off's, reads a worst drop of 0.901 V (143.01%) on the top, so that analysis does not
see a complete grid from the engines to the top's straps; we have not yet read why.

The top after routing is drawn in ``doc/images/top_final.png`` (``scripts/layout_picture.py`` on its
final database, engines in grey).

Not run on r7 in this session: `signoff run` at the top, and the project's scripts that need both levels (flat timing, clock insertion on
final databases, idle power, flops behind gates, the four-state simulation and the top's scan shift
simulation).
