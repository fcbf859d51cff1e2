Clock tree settings on the first pass's engine (run c1)
=======================================================

Run ``c1`` took the engine of commit c645765 (the first pass's storage, LANES = 4, 113,547 cells)
from synthesis through the clock tree with the new settings: clock gates only on enables shared by
at least 32 flops, RVT for synthesis and repair with LVT freed for setup repair alone, LVT clock
buffers and gates, no multicycle on ``scan_en`` and ``test_mode``, and the gates at the clock pin
fed ``scan_en`` from a buffer beside its pin. It ran on the flow of the merged branch's last flow
commit before the storage rework was merged, so its figures say how the settings behave, not how
the reworked engine will.

The flow's own lines after the tree and its repair:

::

   [INFO CTS-0036]  inserted 71 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 71
   [INFO RSZ-0032] Inserted 3354 hold buffers.
   worst slack max -9.53
   worst slack min 15.00
   tns max -2334.91

``scripts/clock_tree_report.tcl`` on the same database gave these figures (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run r4b (first pass)
     - run c1
   * - clock gates from synthesis
     - 421
     - 202, of 32 to 1,488 flops, on 23,528 of 28,205 flops
   * - stages from the pin to a flop
     - up to 21
     - 9 to 13 for 27,031 flops, 16 to 19 for 475
   * - insertion at SS
     - 305 to 696 ps
     - 378 to 548 ps
   * - insertion at FF
     -
     - 239 to 349 ps
   * - skew, SS and FF
     -
     - 170 and 110 ps
   * - delay buffers in the tree
     - 129
     - 57 after repair (71 inserted)
   * - hold buffers
     - 10,661
     - 3,499
   * - LVT share of the netlist
     - 43.89% after synthesis
     - 0.18% after synthesis, 3.67% after the tree

The worst setup endpoint, -9.53 ps, is the root gate's functional enable: the gate is clocked about
350 ps before the registers that drive its enable. The plan's 9 stages and 330 ps are missed, and
the tool still inserts delay buffers with ``-delay_buffer_derate 0``; ``-balance_levels``,
``-no_insertion_delay`` and other cluster sizes were tried in stand-alone tree runs and were worse
or made no difference. On the top with the first pass's engine views, the tree was 36 to 51 stages
deep with 233 delay buffers, and the top's registers saw up to 1,551 ps at SS, against 1,705 ps in
run r4. These figures stand in ``signoff/pending``; nothing here was run on the reworked engine.
