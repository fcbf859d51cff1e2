r13e: the engine rebuilt, and its ECO for hold alone
=====================================================

The machine's build folder was empty, so the engine was taken from synthesis through its detailed
route again at commit 715ecfe (RTL of a4bc064, the flow of run r12), with ``make engine-eco
NUM_CORES=8``, beside the CI rehearsals.

The rebuilt engine
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13e at 715ecfe
   * - after the tree and its repair (flow's own)
     - +3.17 and +15.01 ps, 904 hold cells
     - +3.17 and +15.01 ps
   * - global route, after its repair
     - no overflow, setup +6.80 ps, 233 hold endpoints repaired
     - no overflow, 676 buffers in 374 nets for slew, 233 hold endpoints and 240 hold buffers
   * - detailed route
     - 0 violations, 1 h 08 min at eight threads, peak 26.8 GB, 384,731 um, 745,829 vias
     - 0 violations after 17 iterations (26,219 after the first, then 3,270, 2,483, 95, 13, 6
       and 1 down to 0), 1 h 26 min at eight threads beside a CI run, peak 26.1 GB, 384,731 um,
       745,829 vias

The routed engine has r12's wire length and via count to the unit, and the ECO session read the
same timing from its extraction as r12's did: setup +9.15 ps, hold -0.28 ps, no slew violation.
The first iteration's count differs from r12's record (26,219 against 16,231); r12's log of the
route was not kept, so the two counts were not compared line by line.

First try: the round of commit 715ecfe
--------------------------------------

The ECO round as committed (slew at 35% on the global route's parasitics, setup and hold at 5 ps,
every wire removed) made r12e's edits again::

   slew repair      343 buffers in 180 nets
   setup repair     -11.468 -> -1.007 ps, 2 endpoints left (RSZ-0062)
   hold repair      +5.754 ps, 1 buffer
   ECO: 454 cells added or resized, 719 nets to route again

The slew repair had nothing to mend: the sign-off's electrical check passes r12's base route (13 of
13 items) and the session counted no slew violation on the extraction. Its buffers cost 20.6 ps of
setup, and the setup repair left two endpoints at -1.0 ps. The try was stopped by its process id
in the first iteration of its detailed route (40% of the way through, 4,993 markers).

Second try: hold and setup alone
--------------------------------

Commit 122f1e3 takes the slew repair out of the engine's round (the top keeps it). The session::

   Before the ECO   worst slack max 9.15, min -0.28, tns max 0.00, slew violations 0
   setup repair     no setup violations found
   hold repair      -0.283 ps at skid_valid/SI -> +5.754 ps, 1 hold buffer
   ECO: 1 cells added or resized, 7 nets to route again
   ECO: every net loses its wire, 67489 nets

The machine was shut down during this try's detailed route, which ended it and emptied the build
folder again; its route's result is unknown.

Third try: the same round from synthesis
----------------------------------------

The build folder was empty again, so ``make engine-eco NUM_CORES=8`` took the engine from synthesis
once more, at commit 122f1e3 (the engine's inputs unchanged since 715ecfe). The tree and global
route repeated the earlier figures: after the tree +3.17 and +15.01 ps with 904 hold buffers (52
delay buffers in the tree), and at global route 676 buffers in 374 nets for slew, 24 setup
buffers and 240 hold buffers at 233 endpoints. The detailed route was started beside a CI
rehearsal, and in its first iteration, at 90% (12,972 markers, 22.4 GB held), the kernel's
out-of-memory killer ended it (signal 9, peak 24.6 GB): two Yosys processes of the CI's sign-off
held 9.6 and 9.5 GB at that moment. The engine's detailed route and the CI's function sign-off do
not fit the machine's 47 GB side by side; an earlier CI rehearsal that ran beside the route passed
only because their peaks missed each other.

Fourth try: the route again
---------------------------

Once the CI rehearsal had ended, ``make engine-eco NUM_CORES=8`` took the engine's detailed route
again from the third try's global route, alone on the machine but for a function sign-off of the
top's bench and coverage and two Verilator builds.

The route reached 0 violations after 17 iterations (26,219 after the first, then 3,270, 2,483,
95, 13, 6, 6 and 1 through iteration 16), in 1 h 50 min at eight threads (beside the Verilator builds and the
top's bench and coverage run), peak 26.5 GB, with r12's 384,731
um and 745,829 vias. The ECO stage that followed extracted the route and read, as in the second
try, setup +9.15 ps and hold -0.28 ps, then inserted its one hold buffer (1 cell, 7 nets, every
one of the 67,489 nets to lose its wire). The session was near its end and the ECO's detailed
route takes about an hour and a half, so the stage was stopped by its process group at its
start; the routed base database stays in the build folder.

So no ECO round of the engine has yet been routed to its end with this RTL: the engine is judged
on r12's base route (hold -0.283 ps at FF, ``signoff/pending``), and r13e routed the same
database again.
