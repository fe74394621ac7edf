Eleventh layout pass: the top with the issue ports' write select and capture clocks
===================================================================================

The tenth pass's top missed setup on the issue ports' paths into the offer
stage and the queues' clock gates (record: Tenth layout pass). This pass
built the top from synthesis with the two changes of the record Issue-port
capture: write select and capture clocks (commits 785df0f and d755b7b), in
``build/lisr_top_r11``, and took it through detailed route and its repair
round. Every figure on layout rests
on the abstract SRAM model (``fakeram_256x64``), so each is an estimate. The
partition's views up to the repair round were the release run's; the
partition was then built again from its repair round with 47bff83 (below).

How the pass was built
----------------------

``make top-groute TOP_DIR=build/lisr_top_r11 THREADS=5``, from synthesis
(03:11 UTC) to the clock tree (03:59 to 06:09), then the global route. The
stages ran beside the tenth pass's repair round, the partition's rebuild and
the function checks, so the stage times are longer than on an idle machine.

Placement and clock tree
------------------------

Slow corner; placement on ideal clocks, the clock tree on placement
estimates with propagated clocks:

.. list-table::
   :header-rows: 1

   * - stage
     - tenth pass
     - eleventh pass
   * - placement, worst setup
     - -17.7 ps (TNS -24.8 ps), ``issue2_valid`` into ``entry_has_w[11]``
     - -3.6 ps (TNS -20.8 ps), ``issue1_valid`` into ``entry_pending[4]``
   * - clock tree, worst setup
     - -60.8 ps (TNS -831 ps), the issue ports
     - -15.8 ps (TNS -51.6 ps), ``u_return_xbar/lane1_valid[0]`` into
       ``u_sample_builder/stage3_dt_dy[24]``
   * - clock tree, worst hold
     - +9.8 ps
     - +5.3 ps
   * - top's branches after the balance
     - 482.7 to 545.7 ps, 368 delay buffers
     - 481.9 to 571.0 ps, 176 delay buffers
   * - hold repair in the clock-tree stage
     - 308 delay cells, 1,841 hold buffers
     - 576 delay cells, 1,771 hold buffers

The split put 208 clock pins behind 30 leaf buffers. The latest branch,
571.0 ps, is a reset-tree stage register by ``u_bank7`` behind its far-sink
buffer (``u_reset_tree.g_bank[7].u_stage``); the balance leaves the far-sink
buffers out when it sets the trunk's delay. Before the stage's hold repair,
the worst hold miss was -36.9 ps (TNS -2,969 ps) at
``g_queue[1].u_queue.entry_remaining[5]`` ``SI``: the lifted registers'
scan inputs, whose chain neighbours keep the earlier clock.

The issue ports' endpoints on the clock-tree database, timed again in a
session of their own (placement estimates, slow corner; the tenth pass's
figures from the same script on its own database):

.. list-table::
   :header-rows: 1

   * - capture registers
     - tenth pass, worst
     - eleventh pass, worst
     - eleventh pass, capture clock (late)
   * - ``u_offer/entry_has_w``
     - -89.1 ps
     - +8.9 ps
     - 547.1 ps
   * - ``u_offer/entry_pending``
     - -89.1 ps
     - +9.2 ps
     - 548.5 ps
   * - queue entry clock gates
     - -65.6 ps
     - +18.2 ps
     - 387.3 to 395.6 ps
   * - ``u_offer/same_quad``
     - -14.5 ps
     - +30.2 ps
     - 547.3 ps
   * - queues' ``entry_remaining``
     - -14.8 ps
     - above +60 ps
     -

No issue-port endpoint fails on the clock-tree database; 46 lie under
+60 ps.

Global route
------------

The global route (06:09 to 06:33, five threads) ended with no overflow in
the spine or elsewhere. ``repair_design`` then found 5 slew violations and
inserted 6 buffers. On the stage's global-route parasitics (slow corner for
setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - global route
     - ninth pass
     - tenth pass
     - eleventh pass
   * - worst setup
     - -52.8 ps
     - -95.4 ps
     - -51.7 ps
   * - setup TNS
     - -2.43 ns
     - -3.61 ns
     - -1.12 ns
   * - worst hold
     - -19.5 ps
     - -6.9 ps
     - -17.1 ps
   * - worst setup path
     - the reciprocal
     - ``issue2_valid`` into ``entry_has_w[11]``
     - ``u_return_xbar/lane1_valid[0]`` into
       ``u_sample_builder/stage3_dt_dy[24]``
   * - worst hold path
     - the texel-return ports
     - not recorded
     - ``texret_data[258]`` into ``u_merge/u_buffer/ticket[1][2]``

The congestion map of the spine (``runs/lisr_top-eleventh-spine-congestion.png``,
the stage's picture reduced to 800 pixels and 64 colours with ImageMagick's
``convert``) shows the same crowded middle as the tenth pass, where that
pass's repair round detoured its changed nets.

.. image:: lisr_top-eleventh-spine-congestion.png

The worst setup path is the return crossbar's lane valid into the sample
builder's third stage: from ``lane1_valid[0]`` (clock 508.6 ps) through the
sample builder's lane select (AND3, AO22, AO221) and ``u_dt_dy_align``, 25
cells and 1,056 ps of data path, into ``stage3_dt_dy[24]``. The tenth pass's
repair round left the same family, into ``stage2_ds_dy[25]``, at -250.8 ps
after its detours. The hold miss is at the texel-return ports,
which the repair round mends on the extraction.

Hold cells of the repair round
------------------------------

The tenth pass's repair round put one delay cell at each failing register
pin on the input paths, and the route of its changed nets detoured around
them (record: Tenth layout pass). Each ``texret_data`` bit reaches the same
bit of the texel buffer's four entries a few um apart, so the top's repair
round now mends those paths with ``mend_hold_shared``
(``flow/lisr_top/eco_repair.tcl``): the failing loads of one net within
10 um of their centre share one delay cell there, and a load farther off
gets a cell at its pin. Both steps were run once on the tenth pass's routed
database with its routed extraction (``5_3_route.odb``,
``reports/5_4_eco.routed.spef``; margin 10 ps, HB2xp67, 70 ps setup
reserve, ``scan_en`` free), without the round's setup repair before them:

.. list-table::
   :header-rows: 1

   * - step
     - delay cells
     - pins left for their setup slack
     - input-path endpoints under +10 ps after
     - worst hold after, every endpoint
     - time
   * - ``mend_hold``, one cell a pin
     - 1,229
     - 12
     - 12
     - -14.8 ps
     - 90 s
   * - ``mend_hold_shared``
     - 471, 286 of them shared by two or more pins
     - 12
     - 12
     - -14.8 ps
     - 97 s

The shared cells mend the same pins with 62% fewer cells. Their effect on
the route of the changed nets is not measured yet; the eleventh pass's
repair round will be the first to use them.

Detailed route
--------------

``make top-route TOP_DIR=build/lisr_top_r11 THREADS=14`` ran from 06:38 to
07:50 UTC (1 h 4 min of detailed routing; a CI run at the lowest priority
shared the machine from 07:18). Its violations after the 0th to the 8th
iteration were 52,591, 15,076, 13,934, 1,265, 200, 15, 4, 4 and 0; the tenth
pass's were 50,907, 14,905, 14,164, 1,271, 287, 44, 16, 15, 15 and 1 after
ten iterations. The stage wrote ``5_3_route.odb`` with an empty
``reports/route_drc.rpt``.

The routed top was timed first by its repair round, below.

Repair round, first attempt
---------------------------

``make top-eco top-slew TOP_DIR=build/lisr_top_r11 THREADS=10`` from 09:01
UTC, with the round as committed in a7e9607. On the routed extraction the
top read -66.0 ps of setup and -22.9 ps of hold before the round:

.. list-table::
   :header-rows: 1

   * - family on the routed extraction, before the round
     - endpoints
     - worst
   * - ``u_return_xbar/lane1_valid`` into ``u_sample_builder/stage3_dt_dy``
     - 19
     - -66.0 ps
   * - allocator's ``last_quad``, ``offer_*`` and ``u_merge/hold_req`` into
       the dispatch words and the allocator's open masks
     - about 200
     - -47.3 ps
   * - ``u_return_xbar/lane1_valid`` into ``u_sample_builder/stage2_ds_dy``
     - 14
     - -13.4 ps
   * - issue ports into the offer stage
     - 7
     - -22.5 ps

The round's setup repair reached +5.1 ps on its estimates with 349 resized
cells (231 of them Vt swaps) and 12 clones. Its hold steps put in 287 shared
delay cells, 269 hold buffers and 187 delay cells at register pins, and left
13 pins for their setup slack: the texel buffer's ``ticket`` registers, whose
hold stayed at -22.9 ps. 3,488 cells changed and 7,577 nets were routed
again, to 0 violations in 47 min.

The route then read -556.9 ps of setup (TNS -1.48 ns) and 190 slew misses, up
to 1,222 ps. The worst path ends in a delay cell used as a wire buffer::

  97.0 1428.4 ^ u_request_xbar/u_allocator/_25629_/Y (AO21x2_ASAP7_75t_R)
  27.2 1455.6 ^ place15085/Y (BUFx10_ASAP7_75t_L)
 415.8 1871.4 ^ wire28371/Y (HB1xp67_ASAP7_75t_R)
 184.6 2056.0 ^ u_request_xbar/g_dispatch[3].stored[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The round freed the kit's delay cells (HB1xp67 to HB4xp67) for its whole
session, so ``repair_design`` took HB1xp67 for 31 of its long-wire buffers
(``wire*``, none of them in the routed database before the round). On the
round's estimates they met their slew; routed, they did not. The slew round
was stopped at its start.

Two changes followed:

- ``flow/scripts/eco.tcl`` frees the delay cells only around the hold steps,
  so that ``repair_design`` and the slew round never buffer with them. The
  partition's repair round changes with it (1,197 cells changed, against
  1,168 before), so the partition is built again from its repair round.
- ``mend_hold_paths`` (``flow/lisr_top/hold.tcl``) takes the place of
  ``mend_hold_shared``. For an endpoint without the setup reserve it walks
  back along the worst hold path to the latest load pin that has the reserve,
  and mends there. At a ticket register that is the enable mux's data pin,
  with over 300 ps of setup slack, where the D pin had 9 to 37 ps. The slew
  round mends the hold that is left on the extraction of the repair round's
  route with the same procedure, at a 5 ps margin on every endpoint
  (``flow/lisr_top/eco_slew.tcl``).

Run once on this pass's routed database with its routed extraction (scratch
session, 5 ps margin, every endpoint, ``scan_en`` free, no setup repair
before it), ``mend_hold_paths`` put in 248 delay cells, 86 of them shared,
and mended 30 pins upstream of their endpoints. Hold went from -22.9 to
+5.0 ps with no pin left, and setup stayed at -66.0 ps (TNS -3.96 ns) on the
estimates.

Repair round, second attempt
----------------------------

``make top-eco top-slew TOP_DIR=build/lisr_top_r11 THREADS=10`` from 10:57
UTC with commit 47bff83, from the same routed database:

.. list-table::
   :header-rows: 1

   * - repair round
     - first attempt (a7e9607)
     - second attempt (47bff83)
   * - setup after the round, on its estimates
     - +5.1 ps (349 resized, 12 clones)
     - +5.0 ps (342 resized, 12 clones)
   * - input-path delay cells
     - 287, 128 shared
     - 304, 139 shared, 35 pins mended upstream
   * - pins left for their setup slack
     - 13
     - 0
   * - hold buffers (``repair_timing -hold``)
     - 269, RSZ-0064 at -22.9 ps
     - 268, every endpoint at the 10 ps margin
   * - hold after the round, on its estimates
     - -22.9 ps
     - +7.0 ps
   * - changed cells, nets routed again
     - 3,488, 7,577
     - 3,527, 7,634

The route of the second attempt's changed nets was killed by the kernel's
out-of-memory handler at 13:01 UTC, 50 min into its second iteration (4,964
violations after the first), while the partition's sign-off run and a CI
run compiled their benches beside it (the router held 13.6 GB). It was
started again from the round's database at 13:04 UTC from a checkout of
47bff83, with the CI run and the partition's sign-off run paused whenever
less than 9 GB was free.

The route of the changed nets ran from 13:04 to 13:56 UTC (0 violations
after the 9th iteration). Its extraction reads -173.2 ps of setup (TNS
-1.54 ns, 38 endpoints) and -11.2 ps of hold:

.. list-table::
   :header-rows: 1

   * - family after the route of the changed nets
     - endpoints
     - worst
   * - ``offer_sample`` into ``g_dispatch[3].stored[15]``, behind ``wire28371``
     - 1
     - -173.2 ps
   * - ``u_return_xbar/lane1_valid`` into ``u_sample_builder/stage3_dt_dy``
     - 23
     - -79.3 ps
   * - ``u_bank0/res_valid`` into ``u_reciprocal/operand_value``
     - 3
     - -50.6 ps
   * - ``issue2_valid`` into the offer stage and a queue gate
     - 6
     - -19.8 ps
   * - five other endpoints
     - 5
     - -7.6 ps

``wire28371`` is now a BUFx2 in place of the HB1xp67, and it still
drives a wire::

  27.2 1472.6 ^ place15085/Y (BUFx10_ASAP7_75t_L)
  80.0 1552.6 ^ wire28371/Y (BUFx2_ASAP7_75t_L)
 177.6 1730.2 ^ u_request_xbar/g_dispatch[3].stored[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The buffer stands at (231.8, 171.5) um, 15 um from its driver, and its only
load is the D pin at (373.6, 189.4) um, 160 um away. The round's nets that
are new have no extracted parasitics, and the round times them on the wire
load model (EST-0027 in its log), so ``repair_design`` sees no wire behind a
buffer that it adds and places it where the slew of the first segment is
met. The round's estimates therefore cannot judge a buffer on a long wire,
whatever its cell. The next change is to leave long wires in the ECO rounds
to the load-pin step, which places its buffers at the loads, and to time the
new nets on global-route estimates.

The partition built again with 47bff83 reads 225.1 ps of clock insertion
(224.9 ps before), and its views changed. The top's clock tree follows the
views' latency file by date, so the second attempt's route and the slew
round run with ``make -o build/lisr_bank/views/lisr_bank.latency.tcl``: this
pass's clock tree stays balanced to 224.9 ps, 0.2 ps under the new views.

Partition built again
---------------------

``make bank-gds THREADS=4`` rebuilt the partition from its repair round with
47bff83 (75 min), then ``make bank-views``, and ``signoff run
signoff/lisr_bank.toml --record --out build/signoff-bank-s5 -j 4`` read
SIGNOFF PASS, 28 passed (73 min):

.. list-table::
   :header-rows: 1

   * - partition
     - before (signed off, ninth pass)
     - with 47bff83
   * - setup
     - +18.97 ps
     - +16.96 ps
   * - hold
     - +9.48 ps
     - +1.59 ps, fast corner
   * - cell area
     - 5,508.7 um2
     - 5,509.0 um2
   * - power
     - 16.570 mW
     - 16.570 mW

The new worst hold path is a scan path inside the partition, from
``u_entry.q[1]`` through a BUFx2 into ``u_entry.q[67]`` ``SI``, behind a far-sink
clock buffer. The flow's own margin there is 12 ps, so the flow's estimate
and sign-off differ by about 10 ps on this path. Flat timing has read hold
inside a partition a few ps worse than the partition alone, so this path
may miss in flat timing; it was not run in this pass.

The slew round (from 14:07 UTC) found 36 slew misses on that extraction
and buffered them (20 buffers), then buffered the far loads of 28 nets with
149 load pins over 304 ps (47 pins left at output ports, for the port
buffers). Its hold mend found -20.2 ps and put in 14 delay cells, 4 of them
upstream of their endpoints, with no pin left. On the round's estimates the
top then reads -79.3 ps of setup, the sample builder's family, and +5.7 ps of
hold. 401 cells changed and 2,505 nets lost their wires. The route of those
nets was stopped at 14:47 UTC after its first iteration (17,485
violations), to end the session.

Not done in this pass: the route of the slew round's changed nets, final, GDS, the
top's sign-off run and flat timing. The top's worst family on the routed
extraction is the sample builder's lane select, which the record Sample
builder sub-core selects changes in the RTL; this pass does not contain
that change.
