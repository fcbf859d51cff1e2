r7s: the sign-off command and the project's own checks on r7's final databases
==============================================================================

Run r7 (commit e6ca0f5) left both levels routed and streamed. In this run we judged those
databases with `signoff run`, from a checkout of commit a18ba61 with two configuration fixes
(branch r7-sign: the power workload named as the command lists the bench's runs, and the top's
[[allow]] entries), with ``-D build=`` naming r7's build folder. The RTL of that checkout is r7's.
We also ran the project's own checks of both levels on the same databases with make's ``-o``
option on the final stamps, so that no flow stage ran again.

Whole runs that ended without a verdict
---------------------------------------

Both levels were started in full side by side, the engine at ``-j 7`` and the top at ``-j 7``
(later ``-j 8``). Neither ended with a verdict:

- The engine's first run stopped its power and ir checks with an error, because the
  configuration named the workload ``workload`` where the command wants the run as it lists it::

     ERROR power        0 of 1 items passed, 2366 s
             error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...

  We fixed the name (``test=workload``) in both configurations and started the engine again.
- The top's first whole run was stopped by the kernel's out-of-memory killer after about
  12 minutes, while it held 10.3 GB and the engine's run, the CI rehearsal and the flow runs held
  the rest. In its second, the killer stopped one of its mutant proofs, and we then ended it and
  started the top's layout checks on their own.
- The engine's second whole run reached its routing check after 9,527 s and then ended at about
  14:55, in the minute when the out-of-memory killer stopped another run's proof. It printed no
  verdict and no error, and no kill of it is logged; we did not find the cause.

The sign-off's own proofs (``proof.json`` and ``spread.json``, about 12 GB each), its layout
reader at the top (about 10 GB) and other runs of the project (a CI rehearsal with its own mutant
proofs, and flow runs) did not fit in 48 GB together. A whole run of each level needs the machine
nearly to itself.

What the engine's runs reported
-------------------------------

From the second whole run, in order of finishing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, structure (the [[allow]] fix of r7 confirmed), placement, design, crossings, grid,
       lvs, parasitics, corners, equiv (5,983 s), exceptions, clocks, constrained, sdc, coverage,
       macros, bench
     - PASS
   * - size
     - OPEN, 72,223 cells against 72,000 (r7's netlist, before the ``&nf`` mapper)
   * - electrical
     - OPEN, 108 scan enable pins over 320 ps at SS, worst 364.3 ps
   * - slack
     - OPEN, setup in func at SS -6.1 ps on 4 of 34,253 endpoints
   * - rtl
     - OPEN, 3,138 of 15,173 registers differ (cause found in run s3)
   * - routing
     - OPEN, 3 M4 spacing markers at memory pins (cause found in run r7e)
   * - drc, power, ir, gatesim, mutants
     - not reported before the run ended (drc since passed on its own, below)

The engine's mutants ran in the CI rehearsal of commit 04cb498 on the same engine RTL (28 of 30
and 19 of 20). The engine's remaining checks then ran on their own (``--only
drc,power,ir,gatesim``, ``-j 7``). Its drc passed::

   PASS  drc          3 of 3 items passed, 5611 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 26803 markers lie in 13 rules that stock blocks break too, and are not judged

Its gatesim and the workload simulation for power and ir were still running when these records
were written, and have not reported.

What the top's runs reported
----------------------------

From a run of every check but drc, levels, the function checks and record (``--only``, ``-j 6``;
the function checks of the top's current RTL ran in CI):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, structure, placement, equiv, parasitics, grid, corners, exceptions, constrained, sdc,
       macros, lvs, routing
     - PASS (verdict of the run: SIGNOFF FAIL, 14 passed)
   * - size
     - OPEN, 37,723 cells against 36,000 (r7's netlist)
   * - crossings
     - FAIL, 98 functional and 484 shift-mode crossings unlisted; with the new entries the
       functional mode passes and 473 in the shift mode stay (``--only crossings`` on the same
       databases)
   * - electrical
     - FAIL, slew on 876 pins at SS (worst 1.611 ns at u_read_dma/desc_beat_data[32]/D),
       capacitance on 8 placement buffers
   * - slack
     - FAIL, setup -943.9 ps, hold -253.7 ps, output setup -320.5 ps, pulse width -642.3 ps at SS,
       all in the AXI strip and the old result merge
   * - clocks
     - FAIL, port skew 259.7 ps against 58.8 ps, clock slew 1,110.6 ps at TT on u_axi_port/r_data
   * - rtl
     - FAIL, 6 of 289 outputs, 1,200 of 8,394 registers and 11 engine inputs differ, with the
       merge's state machine re-encoded and 40 RTL registers unpartnered
   * - power
     - PASS, 11.16 mW of the top's own cells (clock 5.97 mW), the engines counted only by their
       Liberty, so an estimate
   * - ir
     - FAIL, 137.08% on VSS and 102.65% on VDD at clock buffers of the AXI slices at the die's west
       edge (4.968, 156.87 um), the rails fed over their 40 M9 pin shapes; not yet read

The top's drc was not run. Its die gives 548 windows of 10 um, which took about 2.5 minutes each at
two cores in a short probe of this session, so the check alone needs about three hours at eight
cores.

The project's own checks
------------------------

``make -o .../final.done BUILD=<r7> NUM_CORES=2 STEP`` in the same checkout:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - count-slvt
     - 0 SLVT in 4 netlists; LVT 0.20% and 2.66% (engine synthesized and final), 0.17% and 4.19% (top)
   * - check-floorplan
     - passes at both levels (top 78.8%, hub 69.66 um)
   * - partition-check
     - FAIL, top aspect 1.92:1 against 1.6:1
   * - gated-flops
     - PASS, 105,201 of 107,984 flops (97.42%) behind gates; engine 16,597 of 16,606, top 5,619 of 8,348
   * - clock-insertion
     - FAIL, 1,550.1 ps at u_axi_port/u_aw_slice, engines' flops up to 992.2 ps, engine pins 550.4 ps;
       hclk 213.0 ps
   * - flat-timing
     - FAIL, func setup -954.5 ps at SS and -317.9 ps at FF, hold -253.7 ps at SS and -291.7 ps at FF,
       shift hold alike; every endpoint constrained and clocked
   * - scan-shift-sim
     - PASS, 28 of 28 chains at the top
   * - four-state-sim
     - PASS, 0 of 56 watched nets unknown over 600 cycles after reset
   * - idle-power
     - PASS, 13.44% (idle 14.06 against 104.59 mW of cell power at SS; RTL activity on 10.21% of
       the leaf pins, the timer's propagation on the rest, so an estimate)

Most of the top's misses come from one structure: the AXI strip's registers sit on a clock gate
whose branch also clocks registers in the hub, so the strip is clocked late with a slow edge. Run
c2 found the same on the placed top, and the next top needs that gate split or a branch of its own.
