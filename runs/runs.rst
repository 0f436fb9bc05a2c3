Runs
====

One row for each run that reached a stage worth recording. Setup and hold are
the worst slack at ss_100C_1v60 and ff_n40C_1v95, from the flow's own timer
(placed runs: wires estimated from placement, ideal clocks, SRAM figures are
estimates from typical-only views). Overflow is the global router's count of
tracks over the capacity it reserves for detailed routing. Area is the standard
cell area after repair.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - E1
     - psc_engine
     - 17aa4fa
     - detailed placement
     - +1.407
     - 0
     - -0.042 (ss), +0.032 (ff), before hold repair
     - 0
     - not run
     - 52,399 (65%)
     - :doc:`engine_placement`
   * - T1 to T14
     - psc
     - before 17aa4fa
     - global route
     - +0.67 to +2.11
     - 0
     - not recorded
     - 124 to 518,150
     - not run
     - not recorded
     - :doc:`top_placement`
   * - T15
     - psc
     - 17aa4fa
     - global route
     - +1.082
     - 0
     - +0.108 (ff), before hold repair
     - 124
     - not run
     - 30% of the L's core
     - :doc:`top_placement`
