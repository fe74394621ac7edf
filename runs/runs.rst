Runs
====

Timing is at the slow corner with 5% OCV and 35 ps of setup uncertainty after
placement, with estimated wire parasitics and ideal clocks. Hold is not timed
before the clock tree. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``build/lisr_bank``, nine-cycle bank
     - partition
     - placement
     - -84.1
     - -2,522
     - not timed
     - not routed
     - not run
     - 6,102 after synthesis
     - Partition placement at 850 MHz
   * - ``build/bank-timing/run1``
     - partition
     - placement
     - -15.9
     - -56.3
     - not timed
     - not routed
     - not run
     - not recorded
     - Partition placement at 850 MHz
   * - ``build/bank-timing/run2``
     - partition
     - placement
     - +23.8
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
     - Partition placement at 850 MHz
   * - ``build/lisr_bank``, Vt recovery
     - partition
     - placement
     - +23.9
     - 0
     - not timed
     - not routed
     - not run
     - 6,560
     - Partition placement at 850 MHz
