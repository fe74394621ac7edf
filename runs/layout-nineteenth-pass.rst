Nineteenth layout pass: make signoff from empty build folders
=============================================================

``make signoff`` ran from empty build folders at commit 7a5a3a5 with the
default THREADS=8. At that commit the top's clock-tree and global-route stages
write their clock window check to a report and go on, where they used to stop
the flow.

The partition's sign-off run (``build/signoff/lisr_bank``) read SIGNOFF PASS,
setup +16.96 ps and hold +1.59 ps, the same figures as the thirteenth pass.

.. list-table:: Top, slow corner
   :header-rows: 1

   * - stage
     - clock window
     - setup WNS
     - hold WNS
   * - clock tree (placement estimates)
     - 473.9 to 548.6 ps, 74.7 ps wide, met (80 ps ending by 560 ps)
     - not recorded
     - not recorded
   * - global route
     - 478.4 to 565.1 ps, 86.7 ps wide, met (100 ps ending by 595 ps)
     - -54.1 ps (TNS -3.28 ns)
     - +3.2 ps
   * - detailed route, flow's extraction
     - not measured
     - -73.0 ps
     - -8.7 ps
   * - repair round, its estimates
     - not measured
     - -2.7 ps
     - +10.0 ps

The global route had no overflow, and the detailed route ended with 0
violations in 58 minutes (peak 13.6 GB). The repair round kept 733 input-port
buffers as routed and locked 84,696 unchanged cells for its legalisation.
The latest sink at the global route is
``u_request_xbar/u_allocator/u_offer/same_quad[17]``, and the earliest are the
registers of ``u_bank1``.

The run stopped in the repair round's route when the first session ended.
``make signoff`` was started again on the same build folders in the next
session, with no flow file changed, and redid only the stages that had not
ended: the repair round's route (39 minutes, 0 violations), the slew round
(46 minutes), the final database and the GDS. The partition's sign-off run
ran again beside them, with the same figures. The top's sign-off run took
71 minutes; flat timing, the clock window reports, the SLVT share, the
floorplan checks, the scan shift, four-state and the views took 66 more.
``make signoff`` then exited with status 2 (make's code for the recipe's
status 1), for the misses below.

.. list-table:: Top after the ECO rounds, slow corner, flow's extraction
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - repair round, routed
     - -35.0 ps
     - +4.0 ps
   * - slew round, its estimates
     - -2.8 ps
     - +7.9 ps
   * - slew round, routed
     - -30.5 ps
     - +8.3 ps

Sign-off of the top (``build/signoff/lisr_top``): SIGNOFF FAIL, 26 passed;
failed: clocks; open: slack, electrical. ``clocks`` failed only because the
pending row for the port skew had nothing left under it: the port skew now
passes. Passed: lock, size, placement, design, grid, crossings, structure,
equiv, macros, parasitics, corners, lvs, rtl, coverage, bench (16 of 16),
exceptions, constrained, sdc, power (152.43 mW), gatesim, routing, ir (VDD
1.52%, VSS 1.40%), mutants (survivors 25, 29 and 97), drc (304 of 1,519
windows), levels and goals. Its figures are in ``runs/signoff.csv``.

What the top misses:

- setup at SS, -30.5 ps at 65 of 19,803 endpoints (TNS -0.51 ns). Nine are
  in the reciprocal's tables: ``u_reciprocal/u_lower/stage2_index[1]`` into
  ``result[17]`` to ``result[22]`` (worst -30.5 ps) is launched at 533.7 ps
  behind the stage-2 clock gate and captured at 450.1 ps behind the stage-3
  gate, 83.6 ps earlier, over a data path of 1,091 ps. 52 start at the
  merge's ``hold_req[3]`` and ``hold_req[2]`` and end in the allocator and
  the request crossbar (worst -18.8 ps), launched at 467.8 ps and captured at
  454 to 504 ps. Four more lie within 6.7 ps.
- the ``setup_ready`` output budget at SS, -12.7 ps, from
  ``u_reset_tree.u_core_stage`` through three buffers that drive long wires
  (95, 116 and 98 ps).
- slew at one port buffer's input, ``input24591/A`` (``issue1_data[9]``):
  380.2 ps at SS, 340.6 ps at TT, 320.1 ps at FF, in both modes, against
  320 ps. The global route took the port net 24 um east along the top margin,
  127 um down the channel at x = 235.2 um on M5 and back to the buffer, 194 um
  of wire for a drop of 115 um; its neighbour ``issue1_data[8]`` runs 114.9
  um straight down its M7 track. The ECO rounds keep port nets as routed, and
  the slew round cannot mend a net that a port drives.

Flat timing (``scripts/flat_timing.py``) fails on the functional mode's setup
at SS, -33.5 ps (TNS -0.58 ns), the same paths. Everything else in it passes:
hold +7.3 ps at SS and +1.6 ps at FF in both modes, and the clock tree
(CLOCK TREE PASS), with insertion 468.1 to 557.6 ps at SS (skew 89.5 ps) and
306.2 to 381.7 ps at FF (75.5 ps), the latest sink
``u_merge/g_port[0].rfwrite[47]``. Both clock window reports read met (the
figures above). The SLVT share is 13.3% over the top and eight partitions
(partition 13.8%, top's own cells 11.6%; 394,224 cells). The floorplan
checks, the scan shift of both levels (37 chains at the top, four in the
partition), four-state and the views (VIEWS PASS, 27 views) pass.

The misses stand in ``signoff/pending``, rewritten from this run. A run of
the top's ``slack``, ``electrical`` and ``clocks`` checks alone with the new
rows (``signoff run signoff/lisr_top.toml --only slack,electrical,clocks``,
``build/signoff/recheck-top``, 16 minutes) read SIGNOFF PARTIAL: clocks
passed, and slack and electrical were open, each failing item under its
pending row.

The layout picture of the final database (``lisr_top-nineteenth-final.png``,
written by ``flow/scripts/layout_picture.tcl`` with ``PICTURE_DB`` set to
``build/lisr_top/6_final.odb``):

.. image:: lisr_top-nineteenth-final.png
