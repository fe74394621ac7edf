Sixteenth layout pass: the top with the allocator's tokens after the pick
=========================================================================

The top was built again from the RTL of commit 94647f5 (the position and
sample tokens given after each sub-core's pick; record: Allocator tokens
after the pick), with the partition of the fifteenth pass unchanged (its RTL
did not change) and ``THREADS=8``: ``make top-place``, then ``make top-gds``.
The first ``make top-gds`` stopped in the clock-tree stage; the stage's
script was changed (commit 6fb04cd) and ``make top-gds`` run again from the
placed database.

The clock tree
--------------

The first clock-tree stage (the flow of commit 50ed2ff) stopped at its own
window check, with the sinks of both levels at 471.8 to 651.4 ps (slow
corner, estimated), the latest ``u_sample_builder/texreq_valid``. Probes of
the stage's steps, run from the placed database in scratch sessions, showed
the cause:

- the stock tree put ten leaf buffers of the east half (x = 312 to 418 um)
  behind one wire-repair buffer (``wire26927``, a BUFx16f at (310, 181) um)
  fed from a node at (184, 189) um; their registers came at 599 to 651 ps,
  and the top's latest branch before the balance was 610.3 ps (the thirteenth
  pass: 559.5 ps);
- re-feeding that buffer from the tree's root net read 482 to 620 ps: the
  early subtree was lifted twice, and the merge's and dispatch's gated trees
  came at about 595 ps;
- re-feeding it from one of the three nearest buffers of its own tree that
  drive no register and arrive up to 100 ps before its driver brought the
  top's latest branch to 571.6 ps, and the balance's result to 477.1 to
  578.1 ps (100.9 ps wide). The balance moves branches by their mean, so the
  late end was the widest gated trees: the merge's port-0 register-file write
  tree (its gate fed through a far-sink buffer, its sinks spread over
  130 um) at up to 578.1 ps, the dispatch gates, 85 um from their ungated
  leaf, at 570.6 ps, and the sample builder's first-stage far sink at
  573.4 ps;
- re-feeding, after the balance, each clock gate whose sinks passed 552 ps,
  and then each buffer under a gate or far-sink buffer whose sinks still did,
  from the first of its four nearest such buffers that brought its sinks
  inside 552 ps with none before 476 ps, read 477.1 to 551.6 ps (74.5 ps
  wide) on the balanced tree of the probe; 19 of them were re-fed, among
  them the register-file write gate, both dispatch gates, four of the
  reciprocal's stage gates and the setup router's output gate.

Both re-feed steps are in the stage now (commit 6fb04cd).

Top, stage by stage
-------------------

.. list-table::
   :header-rows: 1

   * - stage (UTC, 29 December)
     - result
   * - synthesis to placement (04:37 to 05:11)
     - -3.7 ps, TNS -8.4 ps on ideal clocks; design area 108,392 um2
   * - clock tree (16:07 to 16:34)
     - window 475.5 to 549.3 ps (73.8 ps) on its estimates, latest
       ``u_merge/g_port[0].rfwrite[55]``; setup -7.1 ps, TNS -10.4 ps;
       hold +4.6 ps; 122 balance delay buffers, 1,324 hold delay cells on
       the input paths
   * - global route (16:34 to 16:43)
     - no overflow; setup -67.7 ps, TNS -5,959.6 ps; hold -20.1 ps
   * - detailed route (16:43 to 17:52)
     - 0 violations, 61.6 min of detailed routing (53,565 violations after
       the first pass, 15,705 after the first optimisation)
   * - routed extraction, before repair
     - setup -124.6 ps, hold -25.1 ps
   * - repair round on its estimates (17:52 to 18:13)
     - setup +5.1 ps, hold +9.7 ps; 4,119 cells changed, 9,394 nets to
       route again
   * - repair round's route (18:13 to 19:14)
     - 0 violations; DRT-1231 once (``u_sample_builder/stage1_s01[48]``'s
       SI pin), met by the round's own retry with that cell's two nets
       released; routed extraction: setup -98.0 ps, TNS -7,427.7 ps, hold
       +1.3 ps
   * - slew round on its estimates (19:14 to 19:47)
     - setup -76.4 ps, hold +5.9 ps; 536 pins over the round's 304 ps
       threshold on 71 nets, 69 load-slew buffers inserted and 50 pins left
       to the port buffers or undriven ports; 1,084 cells changed, 3,391
       nets to route again; three of the four trunk column buffers moved to
       slower flavours (the columns at x = 58.8 and 179.7 um to RVT, the one
       at 421.6 um to LVT; the latest column at 288.0 ps)
   * - slew round's route (19:47 to 20:21)
     - 0 violations; routed extraction: setup -113.9 ps, TNS -9,654.8 ps,
       hold -60.9 ps at the fast corner
   * - final report and GDS (20:21 to 20:22)
     - the same figures (``build/lisr_top/logs/6_final.log``); GDS merged
       with the partition's, no orphan cells

The layout picture of the repair round's routed database
(``lisr_top-sixteenth-repair-routed.png``, written by
``flow/scripts/layout_picture.tcl`` with ``PICTURE_DB`` set to
``build/lisr_top/5_4_eco.odb``):

.. image:: lisr_top-sixteenth-repair-routed.png

Worst paths on the flow's own routed extraction
-----------------------------------------------

Read from the stage logs; not yet followed up in a session of their own.

- After the repair round's route, setup -98.0 ps: ``u_bank6/res_data[4]``
  into ``u_reciprocal/operand_value[28]`` through an AO22x1
  (``u_reciprocal/_0873_``) of 438.5 ps. Its output net joins two adjacent
  cells; its B1 input comes from ``u_reciprocal/place21394``, a BUFx3 with
  30 pins over 54 um (half-perimeter), so the delay is the slew of that
  select net.
- After the slew round's route, setup -113.9 ps:
  ``u_merge/u_buffer/second[3]`` into ``u_merge/g_port[0].rfwrite[94]``.
  The launch clock comes at 559.4 ps through ``clkbuf_leaf_73_clk_regs``
  (a BUFx8 with 29 clock pins over 19.7 um) at 112.7 ps, behind
  ``wire26927``, the wire-repair buffer that the clock-tree stage re-fed and
  that drives ten leaf buffers of the east half; the data path has a BUFx5
  of 275.1 ps (``place24537``, 43 pins over 51.5 um) and a BUFx12f
  (``wire30023``) of 150.5 ps on an 81 um net.
- After the slew round's route, hold -60.9 ps at the fast corner, inside the
  return crossbar's lane-7 gated tree: the capture leaf
  ``clkbuf_3_4_0_u_return_xbar/g_lane[7].lane_clk`` (BUFx12) takes
  114.0 ps at the fast corner, against 34.5 ps for the launch leaf of the
  same gate. The flow's estimates after the slew round read hold +5.9 ps,
  so the miss came with the round's route; its cause was not looked into.

Not run on this pass: the sign-off command, flat timing, ``make scan-top``
and ``make views``. The top is not signed off; the fourteenth pass's top
stays the one that the pending list and the integration notes describe.
