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

The run stopped in the repair round's route when the session ended. The slew
round, the final database, the top's sign-off run, flat timing, the scan shift,
the views and the SLVT share were not run, so the routed clock window and every
sign-off figure of this top are open. No layout picture was taken.
