Eleventh layout pass: the top with the issue ports' write select and capture clocks
===================================================================================

The tenth pass's top missed setup on the issue ports' paths into the offer
stage and the queues' clock gates (record: Tenth layout pass). This pass
built the top from synthesis with the two changes of the record Issue-port
capture: write select and capture clocks (commits 785df0f and d755b7b), in
``build/lisr_top_r11``, up to its global route. Every figure on layout rests
on the abstract SRAM model (``fakeram_256x64``), so each is an estimate. The
partition was not built again; its views are the release run's.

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

The routed top was not timed in this pass. Its next steps are the repair
round (the first with the shared hold cells), the slew round, final, GDS and
the top's sign-off run.
