Outline scripts on the first pass's RTL (run fp1)
=================================================

Run ``fp1`` tried the new outline and placement scripts of both levels before the reworked engine
existed: the engine of commit c645765 (LANES = 4, first pass's storage, 107,457 cells, 22,886 um2
with the memories) through floorplan and global placement, and the top of the same commit through
floorplan, placement and a stand-alone global route against the first pass's engine views (run r4,
233.76 x 202.957 um).

``flow/engine_outline.tcl`` sets the engine's core as high as the stack of the three path memories
(140.4 um and one spare row, 140.67 um) and as wide as 53% of the synthesized area needs. The
up-right, up and up-left memories stand on the east edge in R0 from the interface edge up, the
colour and luma memories on the west edge in MY, and each path unit is fenced beside its memory's
pins for global placement. ``flow/top_outline.tcl`` sizes the hub from the tracks along its
busiest cut (1,013 tracks: two engines' result ports, the shared read bus, scan wires and the
registers' configuration and status wires) with 40% of the M4 and M6 tracks for global wires.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - figures
   * - engine (first pass's RTL)
     - 309.150 x 142.830 um die
     - 53.0% by the flow, 52.96% by ``scripts/partition_check.tcl`` at floorplan, 52.77% at global
       placement; 17 to 24 of about 2,285 cells of each path unit outside its fence after
       legalization
   * - top (first pass's engine views)
     - 729.432 x 493.020 um, hub 69.66 um
     - channels 9.98 and 10.03 um; AHB registers between x = 4.3 and 65.2 um; global route with no
       overflow (also with a 48 um hub)
   * - top (planned engine of 182.6 x 142.83 um, computed)
     - 576.0 x 372.9 um
     - 1.54:1

``scripts/check_floorplan`` and ``scripts/partition_check.tcl`` passed on these databases, and
each new rule was seen to fail once on a copy of a database broken on purpose (a memory turned to
MY, moved off its edge or off its stack, a core taller than the stack, a fence moved, a pin off
the hub, a register cell moved out of the fence, an engine shifted to a 15 um channel, a die 200 um
wider, an engine core 20 um narrower).

Two things were seen and left. The flow's detailed placement stops on the fences (DPL-0400), so
``flow/release_fences.tcl`` drops their groups before resizing and the units then stay only where
global placement put them. With the registers fenced at the west end, the placer drew the read
DMA and the scheduler west too (centres at x = 97 and 57 um of 729 um), away from the middle of
the hub where the plan has them.
