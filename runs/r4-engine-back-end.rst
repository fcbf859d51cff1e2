r4: engine clock tree and routing
=================================

The engine of commit 037b34c, from run r3's floorplan (same synthesized netlist), eight threads:
``make BUILD=build/r4 NUM_CORES=8 engine-route``. Run r4a is the first attempt of this run, with the
chains stitched only before the tree on r3's placement; r4b is the flow as committed, with the
chains stitched after the first placement pass.

Scan chains
-----------

Four chains of 7,325 and 7,326 flops (29,302 scan flops). In r4a's first tree the chains ran
through vertical strips in location order, and hold repair after the tree found 24,672 endpoints,
nearly all of them SI pins, and inserted 21,270 hold buffers (+9.0% of area) while still missing
by 44 ps (RSZ-0064). The clock path of the worst one shows why::

    u_census/window_columns[0][301]/CLK   282.5 ps (FF), behind u_census/_61710_ (ICG)
    u_aggregation/u_path_up_right/choice[0]/CLK   397.7 ps (FF), on the root gate's own net,
        after eight delay buffers that balance it against the gated branches

A hop between two gated branches sees about 115 ps of skew. The chains now take flops in groups
that share a clock net ahead of the tree. On the same placement the tree's hold repair then found
8,160 endpoints and inserted 4,265 buffers, with setup at +23 ps and hold at +15 ps (the margin).

Global route
------------

r4a's global route did not converge: three rounds of 30 extra iterations, with the congestion
report at 10,251, 10,100 and 10,121 entries (68,055 total overflow at iteration 25, almost all
horizontal). 206,000 of the 230,000 net names in it are in ``u_landing``, between x = 20 and 100 um
and y = 0 and 70 um, beside the south pins. The placer's wire-density estimate had read 0.98, below
its target of 1.01, but it had not seen the 29,302 chain nets nor the hold buffers. We stopped it
and made two changes: the chains are stitched after the first placement pass, and the placer aims
at 0.90. In r4b the placer ended at 1.02 (its best) with +3.3% of placement area; after the tree,
hold repair inserted 8,870 buffers (setup +13.7 ps, hold +6.8 ps against the 15 ps margin), and
global route converged with no overflow::

    M2  43.24%   M3  37.43%   M4  28.08%   M5  6.25%   M6  5.59%   total overflow 0
    Total wirelength: 1042112 um, routed nets: 136543

Clock tree
----------

The tree of r4b reaches the engine's flops 305 ps after the clock pin at the earliest (FF) and
696 ps at the latest (SS), against 330 ps allowed (``scripts/report_timing.tcl`` with
``SGM_TREE=1``, which estimates clock wires with the platform's 51 ohm/um; with that estimate the
functional setup reads -48 ps and hold -29 ps, where the flow's M5 estimate gave +14 and +7). The gated
branches have about 15 stages from the pin: two buffers, the root gate, five levels to the 422
clock gates, the gate and three levels to the flops. The root gate's own flops and the ungated
port block are then padded with chains of delay buffers to match. The views written from this tree
give the clock pin a tree path of 459 to 507 ps at SS.

Detailed route
--------------

The first attempt was killed by the kernel at 26.8 GB (OOM), 10% into the first iteration at
15.7 GB. The memory of the router grows with the share of the first iteration done, by about 13 GB
for every 10% at eight threads, and neither a limit on glibc's arenas (MALLOC_ARENA_MAX=2, which
made pin access five times slower) nor jemalloc changed that (30.3 GB at 20%). The machine has
48 GB, so the run now has a 40 GB swap file beside it.

The next attempts changed the allocator, not the growth: with ``MALLOC_ARENA_MAX=2`` pin access ran
five times slower and we stopped it; with jemalloc the router held 30.3 GB at 20%; with a 40 GB swap
file and the stock allocator it held 31.5 GB at 30% (8,351 violations), about 9 GB for every 10%,
more than memory and swap together; without its maze log it held 15.7 GB at 10%, as the first
attempt did. We stopped each one before the kernel had to. The engine therefore has no routed
database. The growth does not depend on the thread count: with two threads the router held 14.5 GB at 10%
and 19.2 GB a few minutes later, against 15.7 GB at 10% with eight. A four-thread attempt had been
stopped during pin access to give its memory to the top's detailed route.

Scan checks on the global-routed database: ``scripts/scan_chains`` reads four chains of 7,325,
7,326, 7,325 and 7,326 flops, each inverting once a flop, and ``scripts/scan_shift_sim`` on its
netlist passes all four (14,759 to 14,761 bits checked a chain). ``signoff run --early`` on it passes
placement, exceptions, constrained and sdc (120,280 timed endpoints). No SLVT instance is among its
142,433 instances.
