Slew round with setup repair
============================

A trial of closing the thirteenth pass's top by its slew round: setup
repair on the extraction of the repair round's route, and the partitions'
clock columns balanced by threshold voltage. It was built and then taken
out of the flow, since its route lost 76 ps of setup. The thirteenth pass
(record: Thirteenth layout pass: the top with the allocator's bank order)
stays the signed-off layout, and ``build/lisr_top`` holds its databases
again.

What was read first
-------------------

On the thirteenth pass's final database, with the sign-off run's SS
extraction and the top's functional constraints (an OpenROAD session of its
own, not the sign-off command):

- 453 endpoints fail setup, worst -57.8 ps. The worst path of 405 of them
  passes ``u_request_xbar/u_allocator/hold30158``, an HB4xp67 of 98.9 ps
  that the repair round's ``repair_timing -hold`` put at the output of the
  allocator's ``cycle[1]``, ahead of a fan-out buffer of 28 loads. Each of
  those 405 worst paths is positive without that cell's delay; other paths
  into the same endpoints were not read here (the next pass found the offer
  stage's at -38.4 ps).
- The other 48 are the sample builder (``stage3_dt_dy`` from
  ``stage2_core_select[0]``, to -47.3 ps; ``stage2_ds_dy`` from
  ``stage1_core_select[1]``, to -23.4 ps), ``u_bank7``'s ``res_data[2]``
  into the return crossbar's lane 5 (to -5.7 ps) and ``issue3_valid`` into
  the offer stage (-0.5 ps). On the worst sample-builder path the launch
  register is clocked at 538.5 ps through a leaf of 92.7 ps and the capture
  register at 435.2 ps.
- On the slew round's own database and extraction, swapping ``hold30158``
  for a BUFx2 (SLVT) took the worst path through it to +27.4 ps and opened
  one hold miss behind it, ``u_allocator/own[18]`` at -1.7 ps, whose setup
  slack is 470 ps.
- The trunk's column buffers reach the partitions' clock pins at 240.7
  (``u_bank0``, ``u_bank4``), 245.3 and 243.4 (``u_bank1``, ``u_bank5``),
  259.7 (``u_bank2``, ``u_bank6``) and 252.1 ps (``u_bank3``, ``u_bank7``)
  at SS. The flat sinks of ``u_bank0`` and ``u_bank4`` (from 468.4 ps) and
  ``u_bank5`` (472.0 ps) are the only ones before the top's earliest
  (477.5 ps). Swapping the first column's BUFx24 from SLVT to RVT took its
  pins to 257.0 ps, and the second's to LVT to 251.4 and 249.4 ps; the
  partitions' interface paths had at least 45 ps of setup and 88 ps of hold
  (FF) to give.

Traps met on the way: a cell swapped in the database outside the resizer's
own commands stops the next resizer command (EST-0104, inconsistent
parasitics state), as did ``remove_buffers`` after such a swap; on the
slew round's output database, ``repair_timing -setup`` stopped on a
net whose global route reached one of its seven pins (RSZ-0074). The trial
round therefore left the delay cell to setup repair and made the column
swaps last.

The run
-------

``make top-gds THREADS=8`` at commit 7e9ef87, from the repair round's
database (16:30 to 17:35 UTC).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair and hold mend, as in the thirteenth pass
     - 28 buffers in 43 nets, one delay cell
   * - setup repair, 10 ps margin
     - 521 endpoints failing before; 103 buffers, 491 cells resized
       (354 by threshold voltage), 6 clones; -1.2 ps at one endpoint after
       (RSZ-0062); ``hold30158`` kept as it was
   * - hold mend, slew repair
     - one delay cell; 21 buffers in 18 nets
   * - clock columns
     - column 0 to RVT (257.4 and 257.6 ps), column 1 to LVT (251.8 and
       249.9 ps), against the latest column at 262.1 ps
   * - the round on its estimates
     - setup -1.2 ps, hold +6.0 ps; 1,375 cells changed, 4,496 nets
       routed again
   * - its route and extraction
     - 0 violations; setup -77.1 ps at 232 endpoints, TNS -4.43 ns; hold
       +6.3 ps

The failing endpoints after the route, by the start of their worst path:

.. list-table::
   :header-rows: 1

   * - start
     - endpoints
     - worst (ps)
   * - ``u_bank7`` ``res_data[2]``, into the return crossbar's lanes 4 and 5
     - 85
     - -77.1
   * - the offer stage's ``offer_sample[29]`` and ``offer_sample[26]``
     - 103
     - -17.3
   * - the sample builder's ``stage2_core_select[0]`` and
       ``stage1_core_select[1]``
     - 34
     - -26.4
   * - the allocator's ``cycle[1]``
     - 10
     - -15.2

On the worst path an INVx2 of the return crossbar (``u_return_xbar/_5598_``)
takes 285.7 ps once routed. The repair had timed the nets that it changed
on placement estimates; routed, they lost 76 ps, as the repair round's
setup had in the thirteenth pass (-3.3 ps on estimates, -57.7 ps routed,
there with the delay cell on top).

Not done
--------

No sign-off run and no flat timing were run on the trial's databases, so
its clock skew was not measured. Why the INVx2's net came out so slow (its
route, its load, or the repair's change upstream) was not read. The flow's
logs of the slew round, the final stage and the GDS merge in
``build/lisr_top/logs`` are those of the trial; the databases are the
thirteenth pass's again.
