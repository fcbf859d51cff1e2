Integration notes
=================

The block is delivered as ``sgm_top`` with six placed copies of the ``sgm_engine`` partition inside.
It is an AXI4 manager towards the NoC bridge, an AHB-Lite subordinate on the register fabric, and
raises one interrupt. Ports and registers are given in the document Ports and registers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Pin
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 850 MHz
     - 100 MHz
     - Core and AXI clock. The NoC bridge port must run on the same clock.
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - AHB-Lite clock, asynchronous to ``clk``

Both clocks enter on the west edge. The insertion delay from the block's clock pin to any flop is
at most 595 ps, derated at SS, so the SoC tree balances the block as one sink with that latency.
The block contains its own clock gates and needs no gating from outside for idle.

Resets
------

``rst_n`` is the core reset and also the ARESETn of the block's AXI port, so the SoC must reset the
bridge's port on the same signal. ``hresetn`` is the AHB reset. Both may be asserted at any time
without regard to the clocks and are released inside the block through synchronizers. Each may be
asserted alone. The outcomes, and the minimum lengths below, are given in Ports and registers,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 32 ``clk`` cycles and 16 ``hclk`` cycles
   * - ``hresetn``
     - 16 ``hclk`` cycles and 16 ``clk`` cycles

Both clocks must run while either reset is low, because every flop other than the synchronizers
has a synchronous reset. In test mode the reset pins drive the block's resets directly.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``m_axi_*``
     - ``clk``
     - 470 ps, 0
     - 530 ps, 0
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1.25 ns, 0
     - 1.25 ns, 0
   * - ``scan_*``, ``test_mode``
     - shift
     - 30% of the period
     - 30% of the period

Delays are counted from the mean arrival of the clock at the block's port registers. Ports are
driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R). Outputs are loaded with 3 fF, and with
8 fF on the AHB-Lite outputs and ``irq``. The AXI signals have register slices beside their pins
on the south edge, so the bridge should sit next to that edge.

AXI
---

The port has 128-bit data, 40-bit addresses and 4-bit IDs. It issues INCR bursts of 16-byte beats
of at most 16 beats that never cross 4 KB, and has no AxSIZE or AxBURST pins, so the bridge must
supply those defaults. Reads use IDs 0 to 6 and writes IDs 0 to 5. Any number of bursts may be
outstanding, and the block accepts responses of different IDs in any order. RREADY and BREADY are
held high except in reset, so R and B never see back-pressure from the block. At four lanes the
sustained workload of 32-row tiles uses about 41% of R and 19% of W, and the results are written as
64-byte bursts.

Interrupt
---------

``irq`` is an active-high level in ``hclk``. It is the OR of the STATUS bits DONE, REFUSED,
AXI_ERROR, DESC_ERROR and JOB_LOST, each with its enable in IRQ_ENABLE, and stays high until
software clears the bits by writing 1 to them.

Power
-----

With no tile, each engine's root clock gate is closed and only a small control block per engine
and the top's interface logic are clocked. Standard-cell idle power is at most 15% of the
sustained workload's at SS. The five SRAMs of an engine are estimated at 4 mW for each 64x256 and
2 mW for each 128x64, 16 mW an engine. The static IR drop is at most 2.5% a rail, of which the top's
grid takes 1.5% from its M9 pins and each engine 1.0% from its M6 pins. The supply must reach the
block's M9 grid over its whole area. The block uses RVT and LVT cells only, with no SLVT
instance, for standby leakage.
