Partition placement at 850 MHz
==============================

The partition was taken through ORFS synthesis (slow corner, hierarchical, LVT
first with RVT and SLVT allowed) and the project's floorplan, power-grid and
placement stages four times. Timing is at the slow corner with 5% OCV and
35 ps of setup uncertainty, after ``repair_design`` and detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells after synthesis
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - first placement (``build/lisr_bank``)
     - nine-cycle bank
     - 36,193
     - -84.1
     - -2,522
     - 31.3%
   * - extra stage (``build/bank-timing/run1``)
     - ten-cycle bank
     - 35,820
     - -15.9
     - -56.3
     - 29.2%
   * - adder input register (``build/bank-timing/run2``)
     - ten-cycle bank, per-half products
     - 36,184
     - +23.8
     - 0
     - 30.7%
   * - Vt recovery (``build/lisr_bank``)
     - as run2
     - 36,184
     - +23.9
     - 0
     - 11.1%

The first run failed for two reasons seen in its path report. ``err_tag`` was
driven through an AND with ``rst``, so a path ran from the ``rst`` input
straight to an output port, and the sum stage of the plane evaluation
(``u_sums``) missed by about 78 ps. A gate level at the slow corner measured
45 to 55 ps at RVT, so a stage holds about 20 levels, not the 30 assumed when
the pipeline was planned.

The bank gained a tenth stage ahead of the w-table read, so the w-ready
distance stayed at ten cycles, and every bank output now comes from a register.
The remaining miss in run1 was the half select in front of the ax + by adder,
a select line with about 64 loads. Run2 loads the term register once for each
half, so the adder starts from a register.

SLVT stayed above the specification's 28% because synthesis picks SLVT on
paths with hundreds of picoseconds to spare: the w table alone held 2,420 SLVT
cells with more than 700 ps of slack. The placement stage now swaps every SLVT
cell whose worst output slack exceeds 200 ps to its LVT twin (7,137 cells),
which left WNS unchanged::

   slvt cells swapped to lvt: 7137
   worst slack max 23.9
   tns max 0.0
   cells L   18338   50.3%
   cells R   14071   38.6%
   cells SL   4046   11.1%

Not run at this stage: clock-tree synthesis, hold repair, the fast corner, the
shift mode and routing. The SLVT share counts the partition alone; the
specification's limit is on all cells of both levels.
