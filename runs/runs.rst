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
   * - ``build/lisr_bank``, chains by location
     - partition
     - clock tree
     - -14.0
     - -220.9
     - +9.4 ps, 6,325 hold buffers
     - not routed
     - not run
     - 7,218 (63%)
     - Partition clock tree and scan order
   * - ``build/lisr_bank``, chains by clock gate
     - partition
     - clock tree
     - +18.4
     - 0
     - +11.1 ps, 532 hold buffers
     - not routed
     - not run
     - 6,796 (59%)
     - Partition clock tree and scan order
   * - ``build/lisr_bank``, chains by clock gate
     - partition
     - global route
     - +1.0
     - 0
     - -71.4 ps (estimated)
     - 0
     - not run
     - 6,805 (59%)
     - Partition clock tree and scan order
   * - ``build/lisr_top``, scan and port buffers
     - top
     - placement
     - -56.7
     - -179.6
     - not timed
     - not routed
     - not run
     - not recorded
     - Top level: scan, port buffers, clock trunk and second global route
   * - ``build/top-trial``
     - top
     - clock tree
     - -85.0
     - -10,041
     - +8.5 ps, 2,855 hold buffers
     - 236,964 after two iterations; not converged after 30
     - not run
     - 109,080 (75%, partitions included)
     - Top level: scan, port buffers, clock trunk and second global route
   * - ``build/lisr_top``, placement blocked outside the spine
     - top
     - placement (failed)
     - -43.6 before legalization
     - -9,705
     - not timed
     - not routed
     - not run
     - not recorded
     - Top level: scan, port buffers, clock trunk and second global route
   * - ``build/lisr_bank``, routability-driven placement, branches lifted
     - partition
     - detailed route, first iteration
     - -1.4 at global route
     - -1.4
     - -36.2 ps (estimated)
     - 0
     - 17,948 markers after the first iteration
     - 6,896 (60%)
     - Partition clock tree and scan order
   * - ``build/lisr_top``, rows in the spine only
     - top
     - placement
     - -41.1
     - -749.6
     - not timed
     - not routed
     - not run
     - 10,745 in the spine (28.0%)
     - Top level: rows in the spine only, partition views and clock trunk
   * - ``build/lisr_bank``, SLVT clock tree, lower layers derated more
     - partition
     - detailed route, five iterations (not finished)
     - -1.9 at global route
     - -15.0
     - -28.6 ps (estimated)
     - 0
     - 67 markers after the fifth iteration
     - 6,842 (60%)
     - Third layout pass: SLVT clock trees, routing of the partition, repair stage
   * - ``build/lisr_top``, SLVT clock tree, ranges centred
     - top
     - clock tree
     - -28.1
     - -888.9
     - +9.2 ps, 2,364 hold buffers
     - not routed
     - not run
     - 108,632 (75%, partitions included)
     - Third layout pass: SLVT clock trees, routing of the partition, repair stage
   * - ``build/lisr_bank2``, clock tree without a non-default rule
     - partition
     - detailed route
     - +1.1 at global route
     - 0.0
     - +4.4 ps (estimated)
     - 0
     - 0 markers after seven iterations (12 minutes)
     - 6,817 (60%)
     - Third layout pass: SLVT clock trees, routing of the partition, repair stage
   * - ``build/lisr_top2``, tree balanced to ``build/lisr_bank2``
     - top
     - clock tree, repair not finished
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not run
     - not recorded
     - Third layout pass: SLVT clock trees, routing of the partition, repair stage
   * - ``build/lisr_bank``, repair stage routed again from a new global route
     - partition
     - GDS, sign-off
     - +9.8 (sign-off)
     - 0.0
     - +3.9 ps (sign-off)
     - 0
     - 0 markers after seven iterations; sign-off drc passes
     - 6,866 (60%)
     - Fourth layout pass: partition sign-off, top global route
   * - ``build/lisr_top_pass4``, port buffers under their pins
     - top
     - global route, repair stopped
     - -27.1 after the clock tree
     - -963.9
     - +9.2 ps (estimated)
     - 4,303, none in the spine
     - not run
     - 108,643 (75%, partitions included)
     - Fourth layout pass: partition sign-off, top global route
   * - ``build/lisr_top``, top abstract without M6, M6 blocked at the top
     - top
     - global route
     - -23.3 after the clock tree
     - -907.6
     - +9.4 ps (estimated)
     - 0
     - not run
     - 108,635 (75%, partitions included)
     - Fourth layout pass: partition sign-off, top global route
   * - ``build/lisr_top``, routed, before its repair stage
     - top
     - sign-off (SIGNOFF OPEN)
     - -103.9 in sign-off (716 endpoints)
     - -28,990
     - -30.9 ps at the slow corner, -22.7 ps at the fast (sign-off)
     - 0
     - 179 router markers (166 shorts)
     - 108,638 (75%, partitions included)
     - Fifth layout pass: the top routed and through sign-off
   * - ``build/lisr_top``, repair stage routed again from scratch, ``make signoff``
     - top
     - sign-off (SIGNOFF FAIL, open items only after two obsolete pending rows)
     - -140.3 in sign-off (703 endpoints)
     - -26,540
     - -25.9 ps at the slow corner, -15.0 ps at the fast (sign-off)
     - 0
     - 188 router violations (107 shorts)
     - 108,611 (75%, partitions included)
     - Sixth layout pass: the first complete make signoff
   * - repair stage keeping the wires of unchanged nets, on the fifth pass's routed top (scratch folder)
     - top
     - repair stage routed, no final stage
     - -187.4 (flow, from SPEF)
     - -27,461
     - -2.9 ps (flow, from SPEF)
     - not reported
     - 143 router markers
     - 108,710 (75%, partitions included)
     - Sixth layout pass: the first complete make signoff
   * - top from the committed RTL, M7 straps unbroken over the north band, grid margin 0.54 um, port buffers on six rows (scratch folder)
     - top
     - placement and global route
     - -35.2
     - -1,992
     - not timed
     - 0
     - not run
     - 108,317 (74%, partitions included)
     - North edge and power grid of the top
   * - ``build/lisr_top_cal``: frozen RTL, wire estimates from the routed extraction, scan enable held in global placement
     - top
     - placement
     - -37.0
     - -1,077
     - not timed
     - not routed
     - not run
     - 108,390 (74%, partitions included)
     - Seventh layout pass: closure changes judged at placement and clock tree
   * - ``build/lisr_top8``: registered request masks, estimates, clock plan, north edge and grid, input-port hold at the registers
     - top
     - placement
     - -3.1
     - -33
     - not timed
     - not routed
     - not run
     - 108,337 (74%, partitions included)
     - Seventh layout pass: closure changes judged at placement and clock tree
   * - ``build/lisr_bank7``: the fourth pass's routed partition through the new repair stage, new minimum budgets
     - partition
     - trial sign-off (SIGNOFF FAIL: electrical, and no record row for the trial configuration)
     - every slack item met
     - 
     - every slack item met
     - 
     - 0 router markers, routing and drc pass
     - 5,451 (cells)
     - Seventh layout pass: closure changes judged at placement and clock tree
   * - ``build/lisr_bank9``: partition from synthesis with the new minimum budgets and the new repair stage
     - partition
     - trial sign-off (electrical and clocks fail)
     - every slack item met (flow: +31.5)
     - 0
     - every slack item met (flow: +8.4)
     - 0
     - 0 router markers after the repair stage's route
     - 
     - Seventh layout pass: closure changes judged at placement and clock tree
   * - ``build/lisr_bank``: far-sink clock buffers and the slew round, from the clock tree on the seventh pass's placement
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff-r8b/lisr_bank``)
     - +18.97 (every slack item met)
     - 0
     - +9.48
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,508.7 (cells)
     - Eighth layout pass: the partition signed off, the top built again to its detailed route
   * - ``build/lisr_top``: two-column rail stacks, far-sink clock buffers, obstruction over the partition's outline
     - top
     - detailed route (flow figures from the global route)
     - -49.5
     - -2,041
     - -8.4
     - 0
     - 0 router markers
     - 108,743 (75%, partitions included)
     - Eighth layout pass: the partition signed off, the top built again to its detailed route
   * - ``build/lisr_top_t9``: the same placement against the seventh pass's partition views
     - top
     - global route
     - -26.9
     - -2,442
     - -4.5
     - 0
     - detailed route stopped in its first iteration
     - not recorded
     - Eighth layout pass: the partition signed off, the top built again to its detailed route
   * - ``build/lisr_bank``: release run, the eighth pass's partition again in ``make signoff``
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff/lisr_bank``)
     - +18.97 (every slack item met)
     - 0
     - +9.48
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,508.7 (cells)
     - Release 1.0: the eighth pass's top through its repair rounds and sign-off
   * - ``build/lisr_top``: release run, repair and slew rounds on the eighth pass's route, final stage again after the abstract's obstructions
     - top
     - sign-off (SIGNOFF FAIL on six obsolete pending rows, else OPEN, ``build/signoff/lisr_top``)
     - -52.1 (flow: -52.1)
     - -4,262
     - -1.6 (fast corner)
     - 0
     - 0 router markers; routing and lvs pass, drc passes on 304 windows
     - 108,853 (75%, partitions included)
     - Release 1.0: the eighth pass's top through its repair rounds and sign-off
   * - ``build/lisr_top_next``: the top from synthesis with the allocator's credit mask and flat grant and the texel buffer's new gate enables, against the release run's partition views
     - top
     - placement
     - -3.6 (before its repair -212.7 at ``issue1_ready``), worst ``issue1_valid`` into the offer stage's ``entry_has_w[5]``
     - -14.8
     - not timed
     - not routed
     - not run
     - not recorded
     - Allocator timing (Credit mask and flat grant); the release run's top read -2.0 (TNS -11.3) at the same stage
   * - ``build/lisr_top_next``: clock tree of that placement with the committed balance of the eighth pass
     - top
     - clock tree (database not written: the stage stopped on its script, changed while it ran)
     - -12.9
     - -48.8
     - +5.8
     - not routed
     - not run
     - 108,672 (75%, partitions included)
     - Ninth layout pass: the top with the new allocator, its clock balance and load-pin slew
   * - ``build/lisr_top_n2``: the same placement, the trunk's delay set without the far sinks' buffers
     - top
     - global route
     - -52.8 (clock tree -9.3), worst ``u_return_xbar/lane0_valid[2]`` into the reciprocal's ``stage1_slope[2]``
     - -2,429
     - -19.5
     - 0
     - not run
     - 108,608 (74%, partitions included)
     - Ninth layout pass: the top with the new allocator, its clock balance and load-pin slew; the eighth pass read -49.5 at the same stage
   * - ``build/lisr_bank``: the partition's repair and slew rounds again with the load-pin step
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff/lisr_bank``)
     - +18.97
     - 0
     - +9.48
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,508.7 (cells)
     - Ninth layout pass: the top with the new allocator, its clock balance and load-pin slew
   * - ``build/lisr_top_r10``: the top from synthesis with the reciprocal's operand register and the third stage's lifted clock branch
     - top
     - placement
     - -17.7, worst ``issue2_valid`` into the offer stage's ``entry_has_w[11]``; the reciprocal's first stage +397.6 (ninth pass +86.4)
     - -24.8
     - not timed
     - not routed
     - not run
     - 108,301 (74%, partitions included)
     - Reciprocal operand register; Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed
   * - ``build/lisr_top_r10``: its clock tree and global route
     - top
     - global route
     - -95.4 (clock tree -60.8), worst ``issue2_valid`` into ``entry_has_w[11]``, whose input delay refers to a register 114 ps later
     - -3,608
     - -6.9
     - 0
     - not run
     - 108,726 (75%, partitions included)
     - Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed; the ninth pass read -52.8 at the same stage
   * - ``build/lisr_top_n2``: the ninth pass's top, detailed route and the first repair round
     - top
     - repair round on the routed extraction (its route stopped: DRT-1231 sent it back to a full route)
     - -8.3 after repair (-169.6 before), worst the reciprocal's ``result[19]``
     - not recorded
     - -38.3 at the texel-return ports' ticket registers
     - 0 router violations before the round
     - not run
     - not recorded
     - Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed
   * - ``build/lisr_top_r10``: detailed route
     - top
     - detailed route (THREADS=14, 1 h 48 min)
     - not timed
     - not timed
     - not timed
     - 0
     - 1 router violation left at the iteration limit (M3 short of ``u_return_xbar/_2185_`` to VSS)
     - not recorded
     - Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed
   * - ``build/lisr_top_r10``: repair round on the routed extraction, and the route of its changed nets
     - top
     - repair round (THREADS=10; its route 1 h 2 min, 0 router violations)
     - -32.3 after repair on the round's estimates (-68.3 before), -250.8 after the route of 8,901 changed nets, worst ``u_return_xbar/lane1_valid[0]`` into ``u_sample_builder/stage2_ds_dy[25]``
     - -9,650
     - -19.8
     - 0 router violations
     - not run
     - not recorded
     - Tenth layout pass: the top with the reciprocal's operand register, and the ninth pass routed
   * - ``build/lisr_top_r11``: the top with the issue queue's write select and the issue ports' capture clocks, to its global route
     - top
     - global route (placement -3.6, clock tree -15.8)
     - -51.7, worst ``u_return_xbar/lane1_valid[0]`` into ``u_sample_builder/stage3_dt_dy[24]``; no issue-port endpoint fails on the clock-tree estimates
     - -1,119
     - -17.1
     - 0
     - not run
     - 108,754 (75%, partitions included)
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks; the tenth pass read -95.4 at the same stage
   * - ``build/lisr_top_r11``: detailed route
     - top
     - detailed route (THREADS=14, 1 h 12 min)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations after 9 iterations
     - not recorded
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks
   * - ``build/lisr_top_r11``: repair round with a7e9607, and the route of its changed nets
     - top
     - repair round (THREADS=10; its route 47 min, 0 router violations)
     - +5.1 after repair on the round's estimates (-66.0 on the routed extraction before), -556.9 after the route of 7,577 changed nets, at an HB1xp67 delay cell taken as a long-wire buffer
     - -1,484
     - -24.0
     - 0 router violations
     - not run
     - not recorded
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks
   * - ``build/lisr_top_r11``: repair round with 47bff83 (delay cells only in the hold steps, hold mended upstream)
     - top
     - repair round (its route 52 min at THREADS=10, after a first try killed by the out-of-memory handler)
     - +5.0 after repair on the round's estimates, -173.2 after the route of 7,634 changed nets (a BUFx2 wire buffer 160 um from its load), -79.3 on the sample builder's family
     - -1,544
     - -11.2
     - 0 router violations
     - not run
     - not recorded
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks
   * - ``build/lisr_top_r11``: slew round with 47bff83, on the extraction of the second repair round's route
     - top
     - slew round (THREADS=10; the route of its 2,505 changed nets not finished)
     - -79.3 on the round's estimates, worst ``u_return_xbar/lane1_valid`` into ``u_sample_builder/stage3_dt_dy``
     - not recorded
     - +5.7 on the round's estimates (-20.2 before its hold mend)
     - not routed yet
     - not run
     - not recorded
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks
   * - ``build/lisr_bank``: the partition's repair and slew rounds again with 47bff83
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff-bank-s5``)
     - +16.96
     - 0
     - +1.59
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,509.0 (cells)
     - Eleventh layout pass: the top with the issue ports' write select and capture clocks
   * - ``build/lisr_top_r12``: the top with the sample builder's sub-core selects
     - top
     - placement (THREADS=4)
     - -7.1, worst ``offer_position[3]`` into ``g_dispatch[2].stored[31]``; the sample builder's endpoints +28.0 and +21.6 (-3.5 and -0.7 in the eleventh pass)
     - -17.0
     - not timed
     - not routed
     - not run
     - not recorded
     - Sample builder sub-core selects
   * - ``build/lisr_bank``: the partition from synthesis, THREADS=8, 64 minutes to its GDS
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff/lisr_bank``)
     - +16.96
     - 0
     - +1.59
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,509 (cells)
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the top with the allocator's bank order, THREADS=8
     - top
     - placement
     - -13.5, worst ``issue3_data[2]`` into the offer stage's ``entry_pending[13]``
     - -20.4
     - not timed
     - not routed
     - not run
     - 108,386 (74%, partitions included)
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the same top's clock tree, inside the plan's window (482.2 to 558.7 ps)
     - top
     - clock tree
     - -23.8, the same issue-port path
     - -56.0
     - +7.6
     - not routed
     - not run
     - not recorded
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the same top's global route
     - top
     - global route
     - -52.5, worst the sample builder's ``stage2_core_select[0]`` into ``stage3_dt_dy[19]``
     - -8,422.8
     - -11.7
     - 0
     - not run
     - not recorded
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_bank``: the partition's ECO rounds built again with commit e2541a0, THREADS=8
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff/lisr_bank``)
     - +16.96
     - 0
     - +1.59
     - 0
     - every database from ``5_4_1_eco_groute`` to ``6_final`` the same as before; routing, drc and lvs pass
     - 5,509 (cells)
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the same top's detailed route, THREADS=8
     - top
     - detailed route (routed extraction, before repair)
     - -81.7, worst the offer stage's ``offer_sample[29]`` into ``g_dispatch[7].stored[5]``, capture clock 117 ps before launch
     - -18,859.3
     - -22.9
     - 0 router markers
     - not run
     - not recorded
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the same top's repair round (commit 27a0b2f), on its estimates
     - top
     - repair round, before its route
     - -24.7 (-3.3 after its setup repair)
     - not recorded
     - +9.9
     - not routed
     - not run
     - not recorded
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the same top's final database, signed off (``build/signoff/lisr_top``) and timed flat (``build/signoff/flat``)
     - top
     - sign-off (SIGNOFF FAIL on stale pending rows; OPEN on setup alone with the rows rewritten)
     - -57.8, worst the allocator's ``cycle[1]`` through the repair round's delay cell into ``g_dispatch[1].stored[26]``
     - -12,060
     - +5.7 (flat +1.6 at FF)
     - 0 router markers
     - drc, lvs and routing pass; flat clock skew 103.9 ps at SS fails
     - 11,387 (top's own cells)
     - Thirteenth layout pass: the top with the allocator's bank order
   * - ``build/lisr_top``: the thirteenth pass's top, slew round with setup repair and clock columns (commit 7e9ef87, THREADS=8), taken out again
     - top
     - slew round, routed and extracted
     - -77.1 (-1.2 on the round's estimates), worst ``u_bank7`` ``res_data[2]`` into the return crossbar's lane 5
     - -4,429.6
     - +6.3
     - 0 router markers
     - not run
     - not recorded
     - Slew round with setup repair
   * - ``build/lisr_top``: the thirteenth pass's top, slew round with delay cells off the setup paths and the clock columns balanced (commit 2602a7c, THREADS=8), signed off (``build/signoff/lisr_top``) and timed flat (``build/signoff/flat``)
     - top
     - sign-off (SIGNOFF OPEN on setup and one slew pin)
     - -46.5, worst the sample builder's ``stage2_core_select[0]`` into ``stage3_dt_dy[19]``
     - -3,593
     - +7.1 at FF (flat +1.6 at FF)
     - 0 router markers
     - drc, lvs and routing pass; flat clock skew 94.3 ps at SS passes
     - 11,387 (top's own cells)
     - Fourteenth layout pass: delay cells off the setup paths and the clock columns balanced
   * - ``build/lisr_bank``: the partition again from empty build folders (commit bfd01fd, THREADS=8, 56 minutes to its GDS)
     - partition
     - sign-off (SIGNOFF PASS, ``build/signoff/lisr_bank``)
     - +16.96
     - 0
     - +1.59
     - 0
     - 0 router markers; routing, drc and lvs pass
     - 5,509 (cells)
     - Fifteenth layout pass: the top built again from empty build folders, and a useful-skew trial
   * - ``build/lisr_top``: the top again from empty build folders (commit bfd01fd, THREADS=8), to the repair round before its route
     - top
     - repair round, before its route (the route killed for memory)
     - -79.1 routed before repair, -25.6 on the round's estimates
     - -17,001.6 routed before repair
     - +10.0 on the round's estimates
     - 0 router markers at the detailed route
     - not run
     - not recorded
     - Fifteenth layout pass: the top built again from empty build folders, and a useful-skew trial
   * - ``build/lisr_top``: the top with the allocator's tokens after the pick, first version (commit 7278b08, THREADS=8)
     - top
     - placement
     - -89.0
     - -19,596
     - not timed
     - not routed
     - not run
     - 108,561 (design area at placement)
     - Allocator tokens after the pick
   * - ``build/lisr_top``: the top with the allocator's tokens after the pick (commit 94647f5, THREADS=8), the sixteenth layout pass
     - top
     - placement
     - -3.7
     - -8.4
     - not timed
     - not routed
     - not run
     - 108,392 (design area at placement)
     - Allocator tokens after the pick
   * - ``build/lisr_top``: the sixteenth layout pass with the clock-tree stage of commit 6fb04cd (THREADS=8), to GDS
     - top
     - slew round's route, final report, GDS
     - -113.9 routed (-98.0 after the repair round's route, -124.6 before repair)
     - -9,654.8 routed
     - -60.9 at FF routed (+5.9 on the slew round's estimates)
     - 0 router markers after each route
     - not run (no sign-off run)
     - not recorded
     - Sixteenth layout pass: the top with the allocator's tokens after the pick
   * - ``build/lisr_top``: the sixteenth pass's routed top through both ECO rounds with commits 9a65beb and 6d81981 (THREADS=8), to GDS and sign-off
     - top
     - slew round's route, final report, GDS, sign-off run
     - -33.8 in sign-off (-66.8 after the repair round's route, -124.6 before repair)
     - -2,769 in sign-off
     - +5.3 in sign-off, every corner and mode
     - 0 router markers after each route
     - pass (304 windows)
     - 108,972 (design area)
     - Seventeenth layout pass: ECO rounds that legalise only their own cells
   * - ``build/lisr_bank``: the partition from an empty build folder (THREADS=8), RTL of commit 94647f5
     - partition
     - GDS, sign-off run
     - +16.96 in sign-off
     - 0
     - +1.59 in sign-off (FF)
     - 0 router markers
     - pass
     - not recorded
     - Eighteenth layout pass: far clock loads split, stopped after routing
   * - ``build/lisr_top``: the top from an empty build folder with far clock loads split behind every tree buffer (commit c3d1666, THREADS=12)
     - top
     - detailed route; repair round on its estimates, its route stopped
     - -98.3 on the routed extraction before repair (-63.0 at global route)
     - -4,545 at global route
     - -35.7 on the routed extraction before repair
     - none at global route, 0 router markers
     - not run
     - 108,878 (design area at global route)
     - Eighteenth layout pass: far clock loads split, stopped after routing
   * - ``build/trial_v1``, ``build/trial_v3``: clock-tree trials from the same placement (THREADS=5)
     - top
     - global route, stopped by its clock window check
     - -113.1 and -59.8 at global route
     - -19,687 and -4,368 at global route
     - -30.7 and -17.1 at global route
     - none
     - not run
     - not recorded
     - Eighteenth layout pass: far clock loads split, stopped after routing
   * - ``build/lisr_top``: ``make signoff`` from empty build folders, clock window checks that report and go on (commit 7a5a3a5, THREADS=8), resumed from the repair round's route in a second session
     - top
     - sign-off: SIGNOFF FAIL (setup, one output budget and one port buffer's slew open; the port skew row left with nothing under it)
     - -30.5 in the top's sign-off run (-54.1 at global route, -73.0 on the routed extraction before repair, -35.0 after the repair round's route)
     - -514 in the top's sign-off run (-3,276 at global route)
     - +8.1 in the top's sign-off run
     - none at global route, 0 router markers
     - pass (the kit's deck on 304 of 1,519 windows)
     - 11,367 (top's own cells, sign-off run)
     - Nineteenth layout pass: make signoff from empty build folders
