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
   * - ``build/lisr_top``, one-cycle allocation
     - top
     - global route
     - -751.1
     - -427,149
     - not timed
     - 7,529 (none in the spine)
     - not run
     - 106,954
     - Top-level placement and first global route
   * - ``build/top-current``, two-stage allocation
     - top
     - placement
     - -8.6
     - -34.2
     - not timed
     - not routed
     - not run
     - 107,630
     - Top-level placement and first global route
   * - ``build/top-band``, M7 straps cut in the north band
     - top
     - global route
     - -8.6
     - -34.2
     - not timed
     - 6,710 (none in the spine)
     - not run
     - 107,630
     - Top-level placement and first global route
