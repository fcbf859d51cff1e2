r7w: whole sign-off runs of both levels on r7's final databases
================================================================

The first full pass is judged here by one whole ``signoff run`` a level, in both modes, on run
r7's final databases (commit e6ca0f5). The configuration is that of record r7s-signoff with the
top's qualified crossing entries of commit 561b369 (commit e2d21c3 on a branch kept beside the
checkout for r7, since main's RTL has moved on). The two runs were started side by side at 20:55
with the memory watched every minute; no other whole run, CI rehearsal or detailed route ran
beside them, and run r9's flow steps (record r9-tree-and-cells) took three to six threads::

   signoff run -j 6 signoff/sgm_engine.toml -D build=BUILD/r7 --record --out build/signoff/sgm_engine-whole
   signoff run -j 8 signoff/sgm_top.toml    -D build=BUILD/r7 --record --out build/signoff/sgm_top-whole

Sampled once a minute, the machine's used memory peaked at 37.7 GB of its 48 GB, and the kernel
log shows no process ended by the out-of-memory killer during the runs.

Engine: SIGNOFF FAIL after 12,672 s
-----------------------------------

The command's last line::

   SIGNOFF FAIL sgm_engine (not signed off): 21 passed; failed: gatesim, size; open: rtl, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - the command's figures and items
   * - lock, design, structure, placement, crossings, grid, macros
     - pass
     - structure 6 of 6, crossings 4 of 4, macros 11 of 11
   * - bench
     - pass
     - 12 runs, BENCH PASS each; throughput FIGURE 721 pixels a kcycle, 8-row tiles 645.7
   * - coverage
     - pass
     - lines 1,399 of 1,399, branches 559 of 559
   * - mutants
     - pass
     - 28 of 30 (93.3%), control 19 of 20 (95%); survivors 2, 22 and 107 as listed in the open items
   * - equiv
     - pass
     - 16,607 registers and 175 outputs proved equal to the synthesized netlist
   * - lvs, drc
     - pass
     - LVS 7 of 7 (80,437 nets, no open, no short); DRC 0 markers in 258 rules on 69 of 345
       windows, 26,803 markers in 13 rules that stock blocks break too, not judged
   * - power
     - pass
     - 40.42 mW at SS on the run test=workload, 28.16 mW of it the memories (estimate, from their
       Liberty)
   * - ir
     - pass
     - 0.632% on VDD (3.98 mV at the colour memory), 0.577% on VSS (3.64 mV at the line buffer's
       memory), against 1.0%
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     - clocks 10 of 10, sdc 20 of 20, constrained 19 of 19
   * - slack
     - open
     - setup in func at SS -6.1 ps on 4 of 34,253 endpoints (``u_ctrl/_1332_`` to
       ``u_line_buffer/view_final[2][6]``); hold and shift met
   * - electrical
     - open
     - slew at 108 scan enable pins at SS (65 at TT, 85 at FF) in both modes, worst 364.3 ps
       against 320 ps
   * - routing
     - open
     - 3 metal spacing markers on M4 at three path memories' pins
   * - rtl
     - open
     - outputs 175 of 175, clocks, resets and macro inputs proved; 3,138 of 15,173 registers'
       next states differ, with 1,485 RTL registers unpartnered (r7 predates the per-element
       array mapping of run s3)
   * - size
     - fail
     - 72,223 cells against 72,000 (the netlist of r7; r8 and r9 pass at 60,506 and below)
   * - gatesim
     - fail
     - 15 of 24 items: the gate-level run test=errors had no verdict within 20 minutes, so the
       eight runs after it were not started; no mismatch was reported

The gate-level time-out came with the top's whole run and r9's flow on the machine (load 11 to
18 on 15 cores). The engine's configuration now doubles the time-outs (``patience = 2``); the
gate-level runs have not been repeated.

Top: SIGNOFF FAIL after 14,089 s
--------------------------------

The command's last line::

   SIGNOFF FAIL sgm_top (not signed off): 20 passed; failed: size, ir, drc, levels; open: rtl, crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - the command's figures and items
   * - lock, design, structure, placement, equiv, grid, macros, corners, parasitics, sdc,
       constrained, exceptions, goals
     - pass
     - structure 7 of 7 (the [[allow]] entries of record r7s-signoff)
   * - bench, gatesim
     - pass
     - 12 runs on the RTL (r7's RTL, before the hub's result registers) and 24 of 24 gate-level
       items
   * - coverage, mutants
     - pass
     - lines 2,414 of 2,414, branches 1,047 of 1,048; mutants 26 of 30 and 16 of 20 (r7's bench)
   * - routing, lvs
     - pass
     - routing 6 of 6; LVS 7 of 7, the engines traced to their pins
   * - power
     - pass
     - 11.16 mW at SS for the top's own cells (the engines count only through their Liberty)
   * - drc
     - fail
     - 548 of 2,736 windows: M6.W.2 502 markers (M6 wider than 640 nm), M7.W.2 660 (M7 wider than
       640 nm), V6.S.1-2-3 49,105 (V6 cuts closer than 45 nm). By their place in
       ``drc/violations.txt``: every M7 marker and 17,567 V6 markers lie over the engines, at the
       via stacks from their M6 pins to the top's M9 straps; 491 M6 markers and 31,538 V6
       markers lie in the hub, the strip and the die's edge, at the stacks from the top's M5
       straps to M8 (first at 101.5, 186.1 um). 238,978 markers in 19 rules that stock blocks
       break too are not judged
   * - ir
     - fail
     - 137.08% on VSS and 102.65% on VDD, on the hub's first row (record r9-tree-and-cells and
       the open item sgm_top:ir: the row stood inside the grid's halo around the lower engines)
   * - levels
     - fail
     - "no run of its own has judged this GDS": the engine's whole run wrote to an ``--out``
       folder of its own, where the top's run does not look; ``make signoff`` runs the engine
       first into the default folder
   * - size
     - fail
     - 37,723 cells against 36,000 (r7's netlist; r8 and r9 synthesize 29,253 by this count
       and about as many)
   * - crossings
     - open
     - 13 of 14; 473 crossings in the shift mode unlisted. The entries of commit b955028 pass
       this check on the same database (``--only crossings``, 15 of 16, the 16th being the open
       item they removed)
   * - slack
     - open
     - func at SS: setup -943.9 ps on 1,325 of 17,540 endpoints (the AXI W slice's enable),
       output setup -320.5 ps on 55 of 288 (``m_axi_wdata``), hold -253.7 ps, pulse width
       -642.3 ps at ``u_axi_port/r_data[3]``; shift: removal -159.1 ps at the core reset
       synchronizer, hold as in func
   * - clocks
     - open
     - port skew 259.7 ps at SS against 58.8 ps (361 of 469 port registers); clock slew
       1,110.6 ps at TT at ``u_axi_port/r_data[3]`` (145 pins over 60 ps)
   * - electrical
     - open
     - slew on 876 pins at SS, worst 1.611 ns at ``u_read_dma/desc_beat_data[32]``; capacitance
       on 8 to 9 placement buffers, worst 99.48 fF against 92.16 fF
   * - rtl
     - open
     - 6 of 289 outputs, 1,200 of 8,394 registers and 11 engine inputs differ; the merge's
       state machine was re-encoded (synthesis now keeps it, ``-nofsm``)

What the whole runs add to the runs in parts
--------------------------------------------

- Both levels now have a verdict from one whole run each, in both modes, on the same databases.
- The engine's ir (0.63%), power (40.42 mW), gatesim (time-out) and mutants had not reported
  before; the top's drc had not run.
- The top's drc fails in its power grid: the via stacks of ``flow/top_pdn.tcl`` (M5 to M8 in the
  top's own grid, M6 to M9 onto the engines' pins) leave M6 and M7 pads wider than 640 nm and V6
  cuts 34 nm apart. The command's note and the flow notes
  point at ``add_pdn_connect -cut_pitch`` and at M6 and M7 straps of at most 0.544 um between
  M5 and M8; the grid has not been changed yet.
- The engine's drc passes on the 69 windows drawn, with the memories as black boxes.

Not run to its end: the engine's gate-level runs with the longer time-outs (``signoff run
--only gatesim`` on the same database with ``patience = 2``) compiled the netlist in about 45
minutes and had passed no verdict when this was written; the runs test=workload, thin and borders
had been started before test=errors. Not run: a whole run of either level on a later layout (r8
and r9 are not routed).
