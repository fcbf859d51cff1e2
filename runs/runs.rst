Runs
====

Figures at placement: SS with 5% OCV (10% on the SRAMs), 35 ps setup uncertainty, ideal clocks,
after ``repair_design``; hold at FF before hold repair. No run has reached routing yet, so overflow
and DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r1
     - engine
     - 74f91c5 (working tree)
     - placement
     - +67 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 224.9 x 195.3 um, 111,853 cells
     - first-synthesis-lanes
   * - trial
     - engine, LANES = 4
     - 74f91c5 (working tree)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 108,071 cells
     - first-synthesis-lanes
   * - r2
     - engine
     - 74f91c5 (working tree)
     - placement
     - +77 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 233.5 x 202.7 um, 123,513 cells
     - r2-placement
   * - r2
     - top
     - 74f91c5 (working tree)
     - placement
     - -147 ps
     - n/a
     - +20 ps
     - n/a
     - n/a
     - 728.6 x 446.9 um, 25,884 own cells
     - r2-placement
   * - r3
     - engine
     - 1fd4792
     - placement
     - +81 ps
     - 0
     - -16 ps
     - n/a
     - n/a
     - 233.8 x 203.0 um, 122,967 cells
     - r3-placement
   * - r3
     - top
     - 1fd4792
     - placement
     - -172 ps
     - -30.3 ns
     - +19 ps
     - n/a
     - n/a
     - 729.4 x 447.4 um, 27,030 own cells
     - r3-placement

The testbench and mutant figures of commit 1fd4792 are in the record bench-and-mutants.
