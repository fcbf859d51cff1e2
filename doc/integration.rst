Integration notes
=================

The block is delivered as ``sgm_top``, a hardened macro with six placed copies of the
``sgm_engine`` partition inside. It is an AXI4 manager towards the NoC bridge, an AHB-Lite
subordinate on the register fabric, and raises one interrupt. Ports and registers are given in
the document Ports and registers, and the function in the specification.

The block is not signed off yet. Every figure below names the run that made it, and the views
were tried on run r7 (commit e6ca0f5), whose top RTL is older than the current one. Timing
figures of the engine and of every view that contains it rest on the SRAMs' typical-only
Liberty, so they are estimates.

Views
-----

``make handoff`` writes the views from the final databases of both levels into
``build/handoff``. Each step stops when its input is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sgm_top/sgm_top.gds``
     - Layout of the top with the engines' layout merged in
   * - ``sgm_top/sgm_top.lef``
     - Abstract: outline, pins, supply pins and blockages
   * - ``sgm_top/sgm_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT and FF, each written in a session of its own from
       the functional SDC without port drivers, with the engines' models of the same corner. As in
       that SDC, the chain ports and ``scan_en`` and ``test_mode`` keep their hold arcs and have
       no setup arcs, so shift timing at the SoC needs the shift SDC and the netlist.
   * - ``sgm_top/sgm_top.v``
     - Final netlist, with the engines as instances of ``sgm_engine``
   * - ``sgm_top/sgm_top_all_corners.spef``
     - Parasitics. ASAP7 has one set of extraction rules, which serves every corner, so there is
       one SPEF for all three.
   * - ``sgm_top/sgm_top_func.sdc``, ``_shift.sdc``
     - Constraints of each mode as the sign-off reads them, written out on the final database
   * - ``sgm_top/sgm_top_scan_chains.txt``
     - Scan chain description (see Scan)
   * - ``sgm_engine/...``
     - The same views of the engine. Its timing models are those the top's flow uses, written
       from its functional SDC without drivers and with the chain ports' setup kept, because the
       top's shift mode times the chains through them.
   * - ``cell_list/``
     - ``flow/cell_list.tcl`` and ``scripts/count_slvt`` (see Cell list)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Pin
     - Functional
     - Scan shift
     - Use
   * - ``clk``
     - 850 MHz
     - 100 MHz
     - Core, engines and the AXI port. The NoC bridge port must run on the same clock.
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - AHB-Lite registers and ``irq``, asynchronous to ``clk``

Both clock pins are on the west edge. The block holds its own clock gates, one root gate at each
engine's clock pin and one level of gates below it, so it needs no gating from outside to idle.
The specification limits the insertion delay from
the block's clock pin to any flop to 595 ps, derated at SS, of which 220 ps go to the top's tree
up to the engines' clock pins and 330 ps to each engine's tree.

The SoC's tree sees each clock pin as one sink, as the top's timing model gives it. In the models of run r7
the pins load the tree as below, and the clock tree path arcs give the shortest and longest arrival
from the pin to the registers (rise and fall, ps). Run r7 misses the cap: its top's tree holds the
top's registers back to the engines' registers with chains of delay buffers (open item
``clock_insertion``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 26 26

   * - Pin
     - Corner
     - Capacitance
     - Shortest arrival
     - Longest arrival
   * - ``clk``
     - SS
     - 2.15 fF
     - 406.9, 443.0
     - 1,466.9, 1,621.3
   * - ``clk``
     - TT
     - 2.21 fF
     - 336.4, 360.0
     - 1,222.4, 1,339.8
   * - ``clk``
     - FF
     - 2.30 fF
     - 295.5, 312.8
     - 1,081.9, 1,179.7
   * - ``hclk``
     - SS
     - 9.02 fF
     - 136.5, 156.3
     - 175.8, 194.1
   * - ``hclk``
     - TT
     - 9.38 fF
     - 104.8, 112.4
     - 136.2, 143.5
   * - ``hclk``
     - FF
     - 9.94 fF
     - 87.1, 89.9
     - 114.3, 117.4

Resets
------

``rst_n`` is the core reset and also the ARESETn of the block's AXI port, so the SoC must reset the
bridge's port with the same signal. ``hresetn`` is the AHB reset. Both may be asserted at any time
without regard to the clocks and are released inside the block through a synchronizer of their
own domain. Each may be asserted alone, with the outcomes given in Ports and registers, section
Resets. Both clocks must run while either reset is low, because every flop other than the
synchronizers has a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Low for at least
   * - ``rst_n``
     - 32 ``clk`` cycles and 16 ``hclk`` cycles
   * - ``hresetn``
     - 16 ``hclk`` cycles and 16 ``clk`` cycles

After ``hresetn`` rises, the first AHB data phase is held with ``ahb_hreadyout`` low until the
fifth ``hclk`` edge after the rise. In test mode the reset pins drive the block's resets directly.

Interfaces
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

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

Delays count from the mean arrival of the clock at the block's own registers. The budgets were
set with ports driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R) and outputs loaded with
3 fF, 8 fF on the AHB-Lite outputs and ``irq``. The AXI signals have register slices beside their
pins on the south edge, so the bridge should sit next to that edge.

AXI4 manager
~~~~~~~~~~~~

The port has 128-bit data, 40-bit addresses and 4-bit IDs, and no AxSIZE, AxBURST, cache,
protection, lock or QoS pins, so the bridge supplies the defaults (16-byte beats, INCR). Bursts
are at most 16 beats and never cross 4 KB. Writes are always 4-beat bursts of 64 bytes. Reads use
IDs 0 to 6 (6 for descriptors) and writes IDs 0 to 5, one for each engine.

- Any number of bursts may be outstanding, and responses of different IDs may come in any order.
  Within an ID they must follow AXI ordering.
- RREADY and BREADY are high except in reset, so R and B never see back-pressure from the block.
- AR requests of the engines and the descriptor fetch are granted round robin among the sources
  that wait. Whether a source waits depends on credits and state inside the block, so the order
  between IDs is free at the pins. Within one engine colour and mask reads go in row order, and
  luma one beat a burst in the order of the specification, section Luma order.
- The W beats of a burst are sent together, in AW order, and a burst's AW is never sent before
  its engine offers the first beat.
- An RRESP other than OKAY does not stop a tile. Luma and colour of a failing beat are used as
  they came, and mask bits of a failing beat count as 0, so those pixels are not written. An error
  on a descriptor beat skips the descriptor. A BRESP other than OKAY counts for completion like
  OKAY. The first failing address is kept in ERROR_ADDR, and AXI_ERROR is set when the job
  completes.

At four lanes the sustained workload of 32-row tiles uses about 41% of R and 19% of W
(specification, section Throughput and bus load).

AHB-Lite subordinate and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data phase completes with zero wait states and OKAY, except the first one after
``hresetn`` (see Resets). Only 32-bit accesses are defined. Other sizes get OKAY, such a write is
ignored and such a read returns the whole word. ``irq`` is an active-high level in ``hclk``, the
OR of the enabled STATUS bits DONE, REFUSED, AXI_ERROR, DESC_ERROR and JOB_LOST, and stays high
until software clears them.

Power
-----

The block has one supply, VDD and VSS. The top's grid runs M8 and M9 straps of 1.6 um at a 20 um
pitch over the whole die, and its pins are the M9 straps (41 rectangles of VDD in the LEF of run
r7). It lands on each engine's M6 pins by stacked vias, and the engines have M1 and M2 rails and
M5 and M6 straps.

The static IR drop is limited to 2.5% of 0.63 V a rail, and the drops of the levels add. The top's
grid takes 1.5% (9.45 mV) from its M9 pins to the engines' M6 pins, and each engine 1.0% (6.3 mV)
from its M6 pins. The supply must reach the top's M9 pins over the whole area of the block. These
shares rest on 4 mW for each 64x256 SRAM and 2 mW for each 128x64, 16 mW an engine, which are
estimates. The sign-off's ir check of run r7's routed engine reads 0.632% on VDD and 0.577% on
VSS, within its share. The top's reads 137% on one row of the hub that stood inside the grid's halo
around the lower engines, which the floorplan now avoids; a routed top has not been judged since
(open item ``sgm_top:ir``).

Standard-cell idle power is limited to 15% of the sustained workload's at SS. With no tile each
engine's root gate is closed, and STATUS bits CLOCK_ON show which engines are clocked. Run r3
gave 18.9%, from RTL activity on its placed netlists, which misses the target (open item
``idle_power``). The block
uses RVT and LVT cells only, with no SLVT instance.

Floorplan
---------

The top is a rectangle with the engines in two rows of three, the lower row mirrored so that
both face the hub between them, and a strip of AXI register slices along the south edge. The AXI
pins are on the south edge. AHB-Lite, the clocks, the resets, ``irq`` and the test ports are on
the west edge, level with the hub. The block routes signals up to M7.

The LEF of run r7 gives an outline of 714.204 x 372.870 um (1.92:1, against the specification's
window of 1.44 to 1.76, open item ``top_aspect``). Its blockages cover M1 to M9 over the whole
outline, so the SoC routes nothing across the block and reaches it only at its pins. The engines
inside are 228.690 x 142.830 um each with their signal pins on one edge.

.. list-table:: Signal pins in the LEF of run r7
   :header-rows: 1
   :widths: 16 24 60

   * - Edge
     - Layers
     - Pins
   * - South
     - M5 (267), M7 (133)
     - ``m_axi_*``, 400 pins
   * - West
     - M4 (108), M6 (48)
     - ``ahb_*``, ``irq``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, 156 pins
   * - North, east
     -
     - none

Scan
----

The block has 28 chains. Bits 4e to 4e+3 of ``scan_in`` and ``scan_out`` carry the four chains of
engine e, which the top joins to its ports with no flop of its own between, and bits 24 to 27
carry the top's own chains (24 to 26 in ``clk``, 27 in ``hclk``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - 850 and 400 MHz
   * - Shift
     - 1
     - 1
     - both at 100 MHz
   * - Capture
     - 0
     - 1
     - one at a time: a capture cycle pulses ``clk`` or ``hclk``, never both

The two clocks are asynchronous in the functional mode, and the words that cross between them are
qualified by synchronized status (Ports and registers, section Starting a job). A capture cycle
that pulsed both clocks could take such a word while it changes, so the sign-off's crossing entries
for the shift mode rest on capture cycles of one clock each. ``test_mode`` stays 1 for the whole
test. It makes the reset pins act directly and keeps the SRAMs disabled. Every scan flop's and
every clock gate's test enable follows ``scan_en``, so shift reaches every flop. ASAP7 scan flops
have only a QN output, so each flop inverts the chain. The chain description gives, for each chain,
its ports, clock, length and the polarity at ``scan_out``, and for each flop in shift order its
instance and the polarity of its state and of its QN against the bit shifted in at ``scan_in``. In
the top's description ``block`` lines show where each engine chain sits. It is generated from the
final database by ``scripts/scan_chains``, and the scan shift simulation
(``scripts/scan_shift_sim``) takes its chains and its shift values from it.

The descriptions of run r7 hold 107,980 flops in the top's 28 chains. Each engine chain is
4,151 or 4,152 flops long (16,606 flops an engine) and reaches its top ports with no flop or
inverter of the top between, so its polarity at ``scan_out`` is inverted for odd lengths. The
top's own chains 24 to 26 hold 2,499 flops each and chain 27 (``hclk``) 847. Every test enable
traced back to ``scan_en`` with the same polarity, so shift is ``scan_en`` = 1.

The scan shift simulation passed through the engine's four chains on run r7's final netlist,
with its chains and shift values read from the hand-off description (run h1). It has not run on
the top with its six engines.

Cell list
---------

``flow/cell_list.tcl`` and ``scripts/count_slvt`` are a pair that run with ``tclsh`` alone.

- ``tclsh cell_list.tcl PLATFORM_DIR OUT_DIR`` reads the RVT and LVT Liberty of the installed
  ASAP7 platform of OpenROAD-flow-scripts at build time and writes the cells that synthesis,
  repair, clock tree and ECOs may use (``allowed.txt``), the barred cells (``dont_use.txt``, every
  SLVT cell and DFFHQx4, which has no scan twin, among them), the LVT logic cells that only the
  repair after the clock tree may take (``lvt_logic.txt``), and the same lists for make and
  OpenROAD. It stops when a library is missing or an SLVT cell shows up in the RVT and LVT
  libraries.
- ``tclsh count_slvt NETLIST_OR_FOLDER...`` counts SLVT instances and the LVT share of each
  netlist, and exits 1 when any instance is SLVT or a netlist holds no kit cell.

On the installed kit the list allows 124 cells and bars 280: among them the 114 LVT logic
cells, the four RVT hold cells (HB1xp67 to HB4xp67, ``hold_cells.txt``), which only hold
repair may take, and the four LVT delay cells of the same names, which nothing takes. The final netlists of run r7 hold no SLVT instance (engine 80,170 cells, 2.66% LVT, top
46,821 cells, 4.19% LVT). A copy of the engine's netlist with one buffer changed to
BUFx2_ASAP7_75t_SL made the count fail with 1 SLVT instance, and a netlist without cells failed
as unreadable.

What the views were checked with
--------------------------------

``make handoff-check`` reads the views back with the tools that use them. What was not checked is
listed below too.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - View
     - Checked with
     - Not checked
   * - Liberty
     - The top timed in sta with the engines' models, against both netlists flat with their SPEF,
       at SS and FF in the functional mode (table below)
     - The shift mode, TT, and the top's own model in an SoC session
   * - LEF
     - Read by OpenROAD with the kit's LEF, one instance placed in a small floorplan, signal pins
       counted against the netlist's ports (engine 321 of 321, top 556 of 556), and seen to fail on
       a LEF with one pin removed
     - Routing to the pins
   * - GDS
     - Written by the flow with the engines merged
     - Not read back; DRC and LVS of the top have not run
   * - Netlist, SPEF
     - Read and linked in the flat timing, with 1,561 of 527,871 cells' drivers not fully
       annotated (the tree's dummy loads among them)
     -
   * - SDC
     - Written from the final databases as the sign-off reads them
     - Not read back on their own
   * - Scan chain description
     - Read by the scan shift simulation (engine)
     - The top's shift simulation

The top endpoints are every endpoint outside the engines, clock gate enables and ports included.
The engine inputs are the checks at the engines' pins in the models, and the paths through those
pins when flat. Paths inside an engine appear only in the flat figures for all endpoints. Run r7's
top misses setup after its tree (open item ``top_detailed_route``), so the figures compare the
views and do not judge the design.

The engines' models were optimistic against the flat netlists on paths into the engines, by
57.4 ps of setup at SS (-198.3 against -255.7 ps), 30.2 ps of setup and 5.9 ps of hold at FF,
and agreed on the top's endpoints to within 10.6 ps. The cause is not yet known. The top's own model
rests on the engines' models only where a port reaches an engine directly, at the chain ports.

.. list-table:: Worst slack of the top of run r7 in ps, functional mode, engine models against both netlists flat (run h1)
   :header-rows: 1
   :widths: 10 10 24 28 28

   * - Corner
     - Check
     - Endpoints
     - Engine models
     - Flat
   * - SS
     - setup
     - all endpoints
     - -943.9
     - -954.5
   * - SS
     - setup
     - top endpoints
     - -943.9
     - -954.5
   * - SS
     - setup
     - engine inputs
     - -198.3
     - -255.7
   * - SS
     - hold
     - all endpoints
     - -253.7
     - -253.7
   * - SS
     - hold
     - top endpoints
     - -253.7
     - -253.7
   * - SS
     - hold
     - engine inputs
     - +253.7
     - +253.2
   * - FF
     - setup
     - all endpoints
     - -308.0
     - -317.9
   * - FF
     - setup
     - top endpoints
     - -308.0
     - -317.9
   * - FF
     - setup
     - engine inputs
     - +348.2
     - +318.0
   * - FF
     - hold
     - all endpoints
     - -291.3
     - -291.7
   * - FF
     - hold
     - top endpoints
     - -291.3
     - -291.7
   * - FF
     - hold
     - engine inputs
     - +101.0
     - +95.1
