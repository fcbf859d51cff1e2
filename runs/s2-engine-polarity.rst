Engine synthesis under the size bar (run s2)
============================================

The engine of run r7 (commit e6ca0f5) synthesized to 76,020 cells. The sign-off's size check counts
them without buffers and ties, which gives 72,223 against the 72,000 that it allows (1.5 times the
locked 48,000). Every run below is ``make NUM_CORES=1 engine-synth`` in a build folder of its own,
hierarchical Yosys with every module kept, and the cell figures come from ``synth_stat.txt`` and
from ``signoff run signoff/sgm_engine.toml --only size``. Setup was read with OpenSTA on
``1_2_yosys.v`` at SS with ``flow/sdc/sgm_engine.sdc``, ideal clocks and no wires, so it only ranks
logic depth.

Cause
-----

The only flop that we map to (DFFHQNx1) and its scan twin (SDFHx1) have a QN output alone, so
``dfflibmap`` puts an inverter on every flop's output and leaves it to ABC. In r7 the engine held
12,982 INVx1 on 16,627 flops. A count on r7's ``1_synth.odb`` of the inverters that a flop drives
showed that most of them are not at a module boundary:

.. list-table::
   :header-rows: 1

   * - inverters on a flop's QN, by where their loads sit
     - count
   * - only in the flop's own module
     - 7,612
   * - only in other modules
     - 1,224
   * - in both
     - 143
   * - on an engine port
     - 173

Of the 1,367 that cross a boundary, 512 feed the path memories, whose data pins need the true value
anyway. Keeping more hierarchy together would therefore gain little, and we looked at the polarity
of the flops and at the mapping instead.

Inverted flops, dropped
-----------------------

We first let each flop store the inverse of its RTL value, so that QN carries the true value and
the inverter moves to D, where ABC can fold it into the logic that computes D. Before
``dfflibmap``, enables and synchronous resets were made logic and every ``$_DFF_P_`` was wrapped in
an inverter on D and one on Q, so that the library's own output inverter cancelled the second. The
engine came to 73,740 cells (69,805 without buffers and ties) and 10,036 INVx1.

The sign-off's ``rtl`` check does not accept such a netlist. It compares the netlist with the RTL
register by register from matching start states, and an inverted register differs in its next
state and in every output that it reaches. We showed this on a scratch design of 41 flops in the
build folder (an enabled register bank behind an inferred clock gate, a pipeline, a counter, a
state machine and a submodule), synthesized with ``flow/synth.tcl`` as it stood and with the
wrapping added, and judged with ``--only rtl,equiv``. With the flow's script:

::

    PASS  rtl          5 of 5 items passed, 13 s
            pass registers: 41 of 41 registers' next states proved equal to the RTL

With inverted flops:

::

    FAIL  rtl          3 of 5 items passed, 16 s
            fail outputs: 17 of 19 outputs differ from the RTL: out_valid, out_sum[0], out_sum[1], out_sum[2], out_sum[3] and 12 more
            fail registers: 26 of 37 registers' next states differ from the RTL: held[0], held[1], held[2], held[3], held[4] and 21 more

``equiv`` passed in both cases, because the synthesized and the final netlist hold the same
polarity. Renaming the inverted registers was not an option, since their names must stay the RTL's
for the check and for the scan scripts. We dropped the idea, and it was not committed.

Fix
---

The flow's area script maps with ABC's ``map`` command, which built the engine from small inverting
gates (6,364 NAND2, 6,514 NOR2, 3,398 OAI21) and 12,982 INVx1. ABC's ``&nf`` mapper, which the
flow's speed script also uses, picks larger gates (OA211, OA222, AO222) and needs far fewer
inverters. On a copy of the engine taken just before ABC, ``&nf`` alone gave 60,506 cells without
buffers and ties and +153.4 ps of setup slack, the flow's speed script 64,913 cells and +127.6 ps,
and ``map -B 0.9`` after ``dch -f`` 74,266 cells, so we kept the shortest script.
``flow/abc_map.script`` runs ``&dch`` and ``&nf`` once, followed by the same buffering and sizing
steps as the area script, and ``flow/synth.tcl`` passes it to ABC for both levels. Flops, the 153
clock gates, register names and the scan swap (16,627 flops, 149 test enables joined) are
unchanged.

.. list-table::
   :header-rows: 1

   * - engine
     - r7 (e6ca0f5)
     - inverted flops (dropped)
     - s2 (9bca8cd)
   * - cells in ``synth_stat.txt``
     - 76,020
     - 73,740
     - 64,373
   * - cells without buffers and ties (size check)
     - 72,223
     - 69,805
     - 60,506
   * - flops
     - 16,627
     - 16,627
     - 16,627
   * - INVx1
     - 12,982
     - 10,036
     - 7,974
   * - area, memories included
     - 15,525.7 um2
     - 15,464.1 um2
     - 14,670.6 um2
   * - setup WNS at SS, ideal clocks
     - +129.1 ps
     - not run
     - +153.4 ps
   * - setup TNS at SS
     - 0
     - not run
     - 0

The worst endpoint is the same in both runs, the line buffer's ``view_final`` register fed from the
control unit. Some units lost margin, the winner most, but none came near the worst endpoint.
The worst setup slack at SS of the flops in each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - r7
     - s2
   * - line buffer
     - +129.1 ps
     - +153.4 ps
   * - luma pool
     - +212.7 ps
     - +207.4 ps
   * - path store
     - +322.1 ps
     - +283.2 ps
   * - winner
     - +458.2 ps
     - +330.5 ps
   * - fill
     - +379.8 ps
     - +486.6 ps
   * - path units (left, up-left, up, up-right)
     - +444.0 to +463.9 ps
     - +397.3 to +407.1 ps
   * - colour skid
     - +478.0 ps
     - +419.7 ps
   * - census
     - +506.5 ps
     - +513.8 ps
   * - control
     - +564.4 ps
     - +565.5 ps

Every unit shrank, the path units and the luma pool most:

.. list-table::
   :header-rows: 1

   * - unit
     - r7 cells
     - s2 cells
   * - census
     - 19,216
     - 17,926
   * - fill
     - 9,954
     - 9,200
   * - luma pool
     - 8,954
     - 6,086
   * - line buffer
     - 9,225
     - 7,919
   * - path store
     - 8,154
     - 6,183
   * - paths (left, up-left, up, up-right)
     - 10,867
     - 8,229
   * - winner
     - 3,484
     - 2,905
   * - colour skid
     - 2,775
     - 2,760
   * - control, aggregation, landing and the engine's own
     - 3,372
     - 3,146

Because the top uses the same script, its netlist changed too. With ``make NUM_CORES=1
top-netlist`` it went from 40,099 to 36,101 cells, or from 37,723 to 33,474 without buffers and
ties against its bar of 36,000, and its area from 5,306.2 to 5,020.0 um2. Its setup WNS at SS
on ``1_2_yosys.v`` (with r7's engine views and ``flow/sdc/sgm_top.sdc``) fell from +136.9 to
+83.3 ps, now on the read DMA's ``luma_cursor`` registers, with TNS 0.

We judged the engine's ``1_synth.odb`` (scan flops in) with ``--only rtl,equiv`` through a copy of
``signoff/sgm_engine.toml`` in the build folder whose odb entry names that database. ``equiv``
passed against ``1_2_yosys.v``, with 16,628 registers and 943 macro inputs proved and scan_en and
test_mode held at 0. ``rtl`` failed, and it fails in the same way on r7's database, so the new
mapping did not cause it:

.. list-table::
   :header-rows: 1

   * - ``rtl`` on ``1_synth.odb``
     - r7 (e6ca0f5)
     - s2 (9bca8cd)
   * - outputs proved equal to the RTL
     - 175 of 175
     - 175 of 175
   * - registers whose next state differs
     - 3,139 of 15,174
     - 3,078 of 15,173
   * - RTL registers without a partner
     - 1,483
     - 1,485
   * - netlist registers without a partner
     - 1,454
     - 1,456
   * - undecided registers
     - 8
     - 4

::

    fail registers: 3078 of 15173 registers' next states differ from the RTL: u_aggregation.u_path_left.offset[1][0], ...
    note: 1485 registers of the RTL have no partner: u_ctrl.start_reference[1][11], ...
    note: 1456 registers of the final netlist have no partner: u_aggregation.u_path_left.offset[0][10], ...

In ``points.txt`` the figure splits into registers marked unmatched (2,987 in s2, 3,050 in r7) and
registers marked as differing (91 and 89). The differing and undecided ones are the same in both
runs but for two line buffer registers (``step_ready_q`` and ``tile_complete``), which differ only
in s2, and four of the winner's ``margin`` bits, undecided only in r7. Most registers without a partner are elements of
unpacked arrays (1,392 in the census's ``first_bank`` and ``second_bank``, and ``offset``,
``start_reference`` and ``cursor_key``). We did not look further.

The same copy with ``--only gatesim`` ran the bench's twelve runs on ``1_2_yosys.v`` and on the
netlist of ``1_synth.odb``, each from three random starts and from all ones, and passed:

::

    PASS  gatesim      24 of 24 items passed, 4121 s
            pass synth/test=workload: passes from seed1, seed2, seed3, ones
            pass final/test=stress,seed=3: passes from seed1, seed2, seed3, ones

These checks ran on a netlist from the script before its comment was last edited. The netlist that
commit 9bca8cd gives has the same cell count, area and setup figures.

The engine's outline follows its synthesized area, scan flops included, so it narrows. The
floorplan step (``make engine-floorplan``) gives:

::

    engine outline: 16033 um2 synthesized, core 215.082 x 140.670 um (53.0%), die 217.242 x 142.830 um
    engine floorplan: u_path_up, 1710 cells of 225 um2, in 9.18 x 46.44 um at (171.72, 48.06)

against a die of 228.690 x 142.830 um in r7. The path units' fences still find their cells by name.
The top's outline, which is built from the engine's, was not redone.

We then placed the engine (``make NUM_CORES=3 engine-place``) and timed it with ``make
engine-timing``. The scan stitch made the same four chains as in r7 (16,606 flops), and the worst
endpoints are again the colour skid's scan enables, which the flow times in one cycle::

   worst slack max 32.51
   worst slack min -6.40
   tns max 0.00

In r7 the placed engine had +19.64 ps of setup slack and -5.46 ps of hold slack before hold repair.
``scripts/scan_chains`` on ``3_place.odb`` found all four chains whole, with one inversion a flop,
and ``scripts/scan_shift_sim`` on that database's netlist shifted through all of them::

   scan shift: 4 of 4 chains pass, PASS

As in CI, ``scripts/check_floorplan`` passed on the globally placed database (53.1% utilization),
and so did ``signoff run --early`` on it (placement, exceptions, constrained and sdc).

Not run
-------

The clock tree, routing and everything after them did not run on the new netlists, and the top
was neither placed nor checked against its RTL with the new mapping. The engine's ``rtl`` check
fails on r7 and s2 alike, as shown above, and has no row in the open-item list. Both levels' size
rows in the open-item list no longer have anything under them, and the size check fails until they
are removed.
