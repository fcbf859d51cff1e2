r12: both levels from synthesis with the fill, status and AHB reset fixes
=========================================================================

Run r12 takes both levels from synthesis again, because the RTL of both changed (commit a4bc064)
and the machine's build folder was empty at the start of the session:

- the fill's last row of a tile waits until the line buffer has taken every luma beat of the tile,
  so no read of a tile is outstanding when its last result leaves (engine);
- STATUS shows CLOCK_ON only while the synchronized core-running level is high, and the AHB
  address phase's valid flop is cleared straight from the ``hresetn`` pin, so ``ahb_hreadyout`` is
  high through every AHB reset (top);
- ``scan_en`` is timed against ``hclk`` as well as ``clk``, the crossings from ``clk`` into
  ``hclk`` registers are bounded by one ``clk`` period, and the flow keeps the removal check of
  ``hresetn`` so that its hold repair delays the pin (commits 0750d7f and c6b5973);
- the top's M7 straps stand every 10.8 um and its M8 and M9 straps every 10 um, half of r11's
  pitches, for the six engines' current (commit 0750d7f).

Bench
-----

The bench was built with Verilator in a scratch folder at ``-O0``, once with this RTL and once with
the RTL of commit 99d848f, both with the testbench of commit 5060147, and every run of ``design.json`` was
started by hand (the sign-off's own bench is the CI's).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 99d848f
     - RTL of a4bc064
   * - test=late (its jobs, then a tile below the image with reads 150 cycles late)
     - fail: ``job tail: DONE reads 1 with 2 read bursts outstanding``
     - pass
   * - test=core_reset (then STATUS read back to back through four core resets)
     - fail: ``STATUS 003f0021: CLOCK_ON bits set while CORE_RESET reads 1`` and two more
     - pass
   * - test=ahb_reset (opens with HREADY tied to ``ahb_hreadyout`` and a random power-up)
     - fail: ``HREADYOUT is low while hresetn is low`` from the reset's second edge, 21 errors
     - pass
   * - test=borders (CLOCK_ON must fall within 256 cycles of DONE)
     - fail: ``CLOCK_ON reads 10 256 cycles later``
     - pass, 8 cycles
   * - the other eight runs
     - pass
     - pass; the worst fall of CLOCK_ON after DONE is 13 cycles (test=errors), throughput 721.6

The sign-off's design check allows 12 bench runs, so the three new checks open or follow existing
runs (commit 5060147) instead of adding runs of their own. The tile below the image cannot carry an
error response on its late luma alone, because the luma rows below the image are fetched again at
the image's last row, whose addresses the earlier rows fetch too. The test therefore checks that no
read is outstanding at DONE, which is what makes every error belong to its own job, and not the
error report itself.

First top attempt: the constraints lost their register pins
-----------------------------------------------------------

The first top run ended its tree at -286.8 ps setup and -217.1 ps hold (2,292 hold buffers), and
the repair after its global route began at -305 ps on ``u_axi_port/u_w_slice/skid_valid`` and was
still at -265.8 ps after 1,500 moves, so it was stopped by its process id. A global route of the
tree's database in a session of its own, with ``flow/sdc/sgm_top.sdc`` read, met that endpoint by
182.0 ps. The same session with the flow's ``4_cts.sdc`` missed it by 363.7 ps in the path group
``path delay``: the flow's written constraints held ``set_max_delay 1176 -ignore_clock_latency
-from [get_clocks clk]`` with no ``-to``, so every ``clk`` path of the top had that bound.

The cause was commit 0750d7f's bound on the synchronizers' first stages, a ``set_max_delay -to`` a
list of their D pins. The flow reads the SDC once, right after linking the netlist, and its scan
insertion then swaps every flop, so the exception lost its pins and was written to ``1_synth.sdc``
without them. Commit c6b5973 bounds ``clk`` to ``hclk`` by one ``clk`` period as a whole and keeps
one ``hclk`` period for the result words by an exception to the ``ahb_hrdata`` port, with no pin in
either. The top was started again from synthesis.

While that run was being read, two make targets of the top's reports were started that depend on
the engine's final stage, and each began the engine's global route again beside its running
detailed route. They were stopped by their process ids within two minutes. The engine's global
route database and guides were already written and the detailed route had read them, but its log
``5_1_grt.log`` was overwritten by one of the stopped runs, so the engine's global-route figures
below come from the log as it stood during the run.

Engine
------

.. list-table::
   :header-rows: 1

   * - figure
     - r9 (commit 6cd4010)
     - r12
   * - cells in ``synth_stat.txt``, area
     - 63,950, 14,615.4 um2
     - 64,109, 14,638.2 um2
   * - placement (ORFS report, ideal clocks)
     - -24.48 ps, hold -6.07 ps
     - +44.30 ps, hold -5.76 ps, 65,749 instances
   * - after the tree and its repair (flow's own)
     - +9.08 and +15.00 ps, 924 hold cells
     - +3.17 and +15.01 ps, 904 hold cells
   * - global route, after its repair
     - no overflow; -8.6 ps on one scan enable endpoint, hold +15.0 ps
     - no overflow; setup +6.80 ps (from -57.9 ps, 1,681 endpoints), 233 hold endpoints repaired (log overwritten, see above)
   * - detailed route
     - 0 violations after 8 iterations, 2 h 22 min, peak 27.0 GB, 387,214 um
     - 0 violations (16,231 after the first iteration, then 2,280, 1,848, 88 and down to 0), 1 h 08 min at eight threads, peak 26.8 GB, 384,731 um, 745,829 vias

The engine's ECO with the wires kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 2d5c6a8 had the ECO round keep the routed wires of every net it did not touch and repair
hold at 5 ps as well. Its first session stopped in the setup repair with ``[ERROR GRT-0013] Net
net6443 is not present in FastRouteCore structures when trying to merge with net net6442``: after
the slew repair's 343 buffers in 180 nets (on the global route's parasitics, at 35% margin) setup
read -11.5 ps on 26 endpoints, and the repair's first move removed a buffer whose nets the
incremental global route did not hold. Commit 6cad464 runs that repair with
``-skip_buffer_removal``. The second session then went through its edits::

   Before the ECO   worst slack max 9.15, min -0.28, slew violations 0 (extracted)
   slew repair      343 buffers in 180 nets (82 pins over on the global route's parasitics)
   setup repair     -11.468 -> -1.007 ps, 8 cells resized, 2 endpoints left
   hold repair      +5.754 ps, 1 buffer
   ECO: 454 cells added or resized, 719 nets to route again

Its route stopped twice with DRT-1231 in the router's iteration 2, at other pins each time (whether
the edits had touched their cells was not checked): ``u_census/first_bank[21][7]/D`` and ``skid_beat[17]/SI``, then, after the retry had
removed the wires of those two cells' nets, ``u_fill/result_colour[395]/SE`` and
``u_path_up_right/level[22]/D``. Each try took about 25 minutes (4,745 markers after the first
iteration of the first try, 6,384 in the second). The third try was stopped by its process id,
since each try named new pins. Commit f09fe20 sets the round back to removing every wire, with the
hold repair kept, a pair not yet run together.

So the engine judged in this run is its base route, written to its final database by the flow's
own ``do-finish`` and ``do-gds`` in the variant ``base``, and its views were written from it by the
Makefile's abstract recipe, both run by hand in this run. The Makefile now has that path as
``make E_FINAL_VARIANT=base`` (final stage, views, the top's merge and ``make signoff``). Its
timing before any ECO, on the extracted parasitics in the ECO session, was setup +9.15 ps and hold
-0.28 ps.

Top
---

The top was synthesized, placed and given its tree against the engine's views after its tree
(``ABSTRACT_STAGE=cts``), as in r9, and restarted from synthesis with commit c6b5973's SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (commit ad2e0c5)
     - r12
   * - placement (ORFS report, ideal clocks)
     - -7.35 ps, TNS -17.70 ps
     - -35.55 ps, TNS -1,553.62 ps, hold -3.97 ps
   * - after the tree: setup, hold (flow's own)
     - -28.52 ps, -32.27 ps
     - +2.98 ps, -112.30 ps at ``u_axi_port/u_w_slice/skid_data[104]``/SI (RSZ-0064, 85 hold
       buffers, from -279.5 ps over 2,397 endpoints)
   * - global route
     - r11: no overflow, 643,545 um
     - no overflow, 646,763 um (M2 17.4%, M3 7.8%, M4 13.2%, M5 3.6%, M6 6.6%, M7 2.5%)
   * - after the global route's repair
     - r11: setup +5.8 ps, hold +2.9 ps
     - setup +5.87 ps (from -75.6 ps over 186 endpoints), hold +11.61 ps (RSZ-0064 at the 15 ps
       margin, 35 hold buffers kept), 16 min 45 s for the stage
   * - detailed route, markers after each iteration
     - r11: 18,520, 2,294, 1,480, 26, 14, 14, 0
     - 10,467, 1,452, 956, 49, 12, 12, 6, 6, then 5 from iteration 8, 2 from iteration 21 and 0
       at iteration 35; 2 h 55 min at six threads, peak 21.2 GB, 565,697 um, 58,378 um of it on M7

The denser grid leaves M7 at 2.5% use in the global route. The detailed route's last markers
before it closed were all Metal Spacing on M3 at y = 166.95 um, the top edge of the lower engines' obstruction, between
that obstruction and the wires of ``engine_out_data[419]`` (over ``u_engine3``) and ``net9251``
(over ``u_engine4`` and ``u_engine5``)::

   violation type: Metal Spacing
           srcs: inst:u_engine4 net:net9251
           bbox = (305.7840, 166.9500) - (305.8020, 166.9630) on Layer M3

The router took 27 more iterations to clear them, about an hour of the route's 2 h 55 min; their
cause was not traced in this run.

Sign-off checks
---------------

The engine's base route, its views written from it, went through ``signoff run --only`` of 23
checks into the default output, ``-D variant=base``. It ends SIGNOFF PARTIAL with 20 passing:
lock, design, size, structure, placement, crossings, equivalence, LVS, grid, electrical,
parasitics, corners, macros, exceptions, constrained, clocks, sdc, routing, power (39.64 mW on the
workload at SS) and IR drop (0.632% on VDD, 0.578% on VSS against 1%). Two are open::

   slack  hold/func/FF: -0.000283 ns, u_fill/setup_row[3]$_DFFE_PP_/QN to skid_valid$_SDFFE_PP0P_/SI;
          1 of 34225 endpoints miss (the same in shift mode)
   rtl    116 of 16674 registers' next states differ from the RTL: u_line_buffer.view_column[0][11], ...

The clocks check passes with a port skew of 51.4 ps at SS (against 58.8 ps) and a clock slew of
50.2 ps at TT (against 60 ps).

The top's final database, with the engine's base route merged into its GDS
(``E_FINAL_RESULTS`` set to the base variant, ``-D engine_variant=base``), went through 20 checks
(output ``r12-top-layout``): SIGNOFF FAIL with 15 passing (lock, size, design, structure,
placement, equivalence, grid, parasitics, corners, macros, routing, LVS, exceptions,
constrained and sdc)::

   crossings   reset/rst_n: hresetn to u_ahb_regs.phase_valid: stage 1 of 2 (u_ahb_regs.phase_valid)
               must feed one flip-flop of its own clock and nothing else, and feeds ahb_hreadyout,
               u_ahb_regs._3694_.ENA, u_ahb_regs._3694__split1.ENA and 416 more
   slack       setup/func/SS -1.8 ps, m_axi_rdata[71] to u_axi_port/r_data[71]; hold/func/FF -4.6 ps,
               g_boundary[4].u_result_slice skid_valid to out_data[79], 2 endpoints (also in shift);
               removal/shift/TT -13.2 ps and FF -22.7 ps, rst_n to u_core_reset_sync/stage1
   electrical  slew over 320 ps on 58 pins at SS, worst wire11626/A 459.1 ps (15 at TT, 8 at FF)
   clocks      port skew 138.9 ps at SS, u_axi_port/b_error at 397.4 ps against a mean of 536.3 ps;
               clock slew 105.6 ps at TT on 15 pins

The removal from ``hresetn`` into the AHB reset synchronizer, which r11 missed by 35.5 ps, passes:
the flow's hold repair now sees it. The same miss from ``rst_n`` into the core reset synchronizer
shows up instead, since the flow does not keep that check yet.

The crossings failure comes from this run's AHB fix. The valid flop that the ``hresetn`` pin now
clears is, to the check, a reset synchronizer's first stage, and it feeds the read port's ready
and the registers' gates. Its release is asynchronous to ``hclk`` unless the SoC releases
``hresetn`` on an ``hclk`` edge, so a transfer presented at that edge can meet a metastable flop.
The reset synchronizer's own output releases two edges after the pin, too late to hold the first
access after the rise, which the specification keeps. This mend is open.

The top's IR drop and power with the denser grid ran on their own (output ``r12-top-ir-power``,
42 minutes). Power passes at 248.4 mW, each engine counted with the 39.64 mW of its own run. The
drop halves from r11's 3.66% but misses on VDD by 0.024 points::

   drop/VSS   1.4471 % (at most 1.5), 9.12 mV at u_engine1 (315.807, 313.803)
   drop/VDD   1.5244 % (at most 1.5), 9.6 mV at u_engine4 (315.807, 92.073)

Both worst points lie at x = 315.8 um, inside the middle engine of each row (u_engine1 and
u_engine4); where in the grid the drop builds up was not traced.
