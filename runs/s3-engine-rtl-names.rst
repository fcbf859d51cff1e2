s3: register names of unpacked arrays
=====================================

The sign-off's ``rtl`` check failed on every engine netlist since r7. It proved all 175 outputs
equal to the RTL, but found some 3,100 of 15,173 registers' next states differing and about 1,450
registers on each side without a partner. We judged the engine's ``1_synth.odb`` (scan flops in)
as in run s2, through a copy of ``signoff/sgm_engine.toml`` in the build folder whose ``[files]``
name that database and its ``1_2_yosys.v``, with ``signoff run --only rtl,equiv -j 3``. The
synthesis was ``make NUM_CORES=3 engine-synth`` on commit 04cb498:

::

    PASS  equiv        6 of 6 items passed, 68 s
    OPEN  rtl          5 of 6 items passed, 682 s
            fail registers: 3078 of 15173 registers' next states differ from the RTL: u_aggregation.u_path_left.offset[1][0], ...
            note: 1485 registers of the RTL have no partner: u_ctrl.start_reference[1][11], ...
            note: 1456 registers of the final netlist have no partner: u_aggregation.u_path_left.offset[0][10], ...

Cause
-----

The check pairs registers by name, and an element of an unpacked array goes by the array's name and
its index (``offset[2][5]`` is bit 5 of element 2). In the netlist the same arrays had fewer and
wider words. The path unit's ``offset`` (four lanes of 9 bits) came out as ``offset[0][0]`` to
``offset[0][17]`` and ``offset[1][0]`` to ``offset[1][17]``, and the census's ``first_bank``
(31 census words of 24 bits) as ``first_bank[0]`` with 384 bits and ``first_bank[1]`` with 360.
So ``offset[1][0]`` of the netlist holds bit 0 of element 2, and the check compared it with bit 0
of element 1 and found them different, while ``offset[0][9]`` to ``offset[0][17]`` and the RTL's
``offset[2]`` and ``offset[3]`` had no partner at all.

Yosys makes such arrays memories, and ``synth`` runs its memory passes before mapping them to
flops. ``memory_share`` joins the write and read ports of neighbouring elements into wide ports,
and ``opt_mem_widen`` then widens the memory's words by the same factor, after which
``memory_map`` names one register per wide word. Its log for the horizontal path unit:

::

    Consolidating write ports of memory sgm_path.offset by address:
      Merging ports 0, 1 (address 2'00).
      ...
    Widening base width of memory offset in module sgm_path by factor 2.

Whether this happens depends on the ports that a module has when the passes run. On a scratch
design in the build folder with one level, a 31-word shift bank and a 33-word history written by
index in ``always_ff``, ``flow/synth.tcl`` widened both (by 4 and by 64), and the check still
paired every register. With the bank in a submodule that is placed twice, one copy with an output
left open, the per-module passes of the flow and the check's flattened reading no longer agree:

::

    FAIL  rtl          3 of 5 items passed, 47 s
            fail outputs: 8 of 16 outputs differ from the RTL: spread[0], spread[1], spread[2], spread[3], spread[4] and 3 more
            fail registers: 152 of 512 registers' next states differ from the RTL: u_left.bank[1][0], u_left.bank[1][1], ...
            note: 72 registers of the final netlist have no partner: u_left.bank[0][10], u_left.bank[0][11], ...

``equiv`` passed on both, since the synthesized and the final netlist carry the same names.
``memory_dff`` also merged some registers that are loaded from an array into its read port, and
they came out without a name (17 flops such as ``u_line_buffer._14221_``).

Fix
---

``flow/synth.tcl`` now maps every array to flops before ``synth`` with ``memory -nowiden -nordff``,
one register per element and named as in the RTL. Write ports of one element are still merged, so
the stage enables that the clock gates use stay as they were. The scratch design above then passes:

::

    PASS  rtl          6 of 6 items passed, 30 s
            note: not a full proof: 6 of 1552 compare points rest on 20000 random cycles (spread[0], spread[1], spread[2] and 3 more)

On the engine every register now has a partner, and 136 registers still differ:

::

    PASS  equiv        6 of 6 items passed, 80 s
    OPEN  rtl          5 of 6 items passed, 651 s
            fail registers: 136 of 16670 registers' next states differ from the RTL: u_ctrl.start_reference[0][0], ...

.. list-table::
   :header-rows: 1

   * - engine, ``1_synth.odb``
     - before (04cb498)
     - after (0364c90)
   * - outputs proved equal to the RTL
     - 175 of 175
     - 175 of 175
   * - registers whose next state differs
     - 3,078 of 15,173
     - 136 of 16,670
   * - RTL registers without a partner
     - 1,485
     - 0
   * - netlist registers without a partner
     - 1,456
     - 0
   * - undecided registers (random runs)
     - 4
     - 29
   * - cells in ``synth_stat.txt``
     - 64,373
     - 63,994
   * - flops
     - 16,627
     - 16,611
   * - flops without a name
     - 17
     - 0
   * - clock gates
     - 153
     - 153
   * - area, memories included
     - 14,670.6 um2
     - 14,650.1 um2

What is left
------------

The 136 registers are in two places. The control unit's ``start_reference`` (two words of 13 bits,
whose low 6 bits are always written as 62) keeps 6 flops an element, named ``[0]`` to ``[5]`` in the
old and the new netlists alike, and all 12 differ. A scratch module with that one array shows why.
``memory -nowiden -nordff`` starts with ``opt_mem``, which drops the constant bits of the words, and
``memory_map`` then numbers the 6 bits that are left from 0, so that ``start_reference[0][0]`` is
bit 6 of the element::

    assign reference[6] = pick ? \start_reference[1][0]  : \start_reference[0][0] ;

With ``memory_collect`` and ``memory_map`` alone the same module keeps ``start_reference[0][6]`` to
``[0][11]``. The line buffer's ``view_origin``, ``view_final``, ``view_sum`` and ``view_column`` are
two-dimensional arrays (``[CONTEXTS][2]``), which come out as one word a context holding both
views. ``view_origin`` keeps 24 of its 26 bits a context and its upper bits differ, which fits the
same renumbering. The script should therefore map arrays with ``memory_collect`` and ``memory_map``
only. We built the engine again with that script (commit 65bbe83) and judged it the same way:

::

    PASS  equiv        6 of 6 items passed, 71 s
    OPEN  rtl          5 of 6 items passed, 683 s
            fail registers: 114 of 16668 registers' next states differ from the RTL: u_line_buffer.view_column[0][11], ...
            note: 10 registers of the RTL have no partner: u_ctrl.start_reference[1][5], ...
            note: every difference comes through those registers: rebuild if the RTL changed; ...

``start_reference`` now keeps its bit numbers, and the 10 RTL registers without a partner are its
constant low bits, which synthesis removes. All 114 differing registers are in the line buffer's
two-dimensional arrays (44 in ``view_origin``, 26 in ``view_final``, 24 in ``view_column`` and 20
in ``view_sum``), so these are the next step. A scratch module with a ``[4][2]`` array written by
both indices should show how the two sides name the inner index. Writing these four arrays as
packed ``[CONTEXTS][2]`` arrays is the fallback if the script cannot keep their names. This
netlist has 64,183 cells, 16,611 flops and 153 clock gates (14,647.3 um2). The scratch designs
were not run again with this last script, which runs no memory_share at all. The engine keeps its 153 clock gates with it.


Not run
-------

No RTL changed, so the engine's bench, coverage and mutants were not rerun. The new netlist was
not placed or routed, and ``gatesim`` did not run on it. The top uses the same script, and its
netlist was not rebuilt.
