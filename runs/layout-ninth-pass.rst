Ninth layout pass: the top with the new allocator, its clock balance and load-pin slew
======================================================================================

The release run left the top with three misses: setup -52.1 ps on the
allocator's loop, 81 load pins over the slew limit, and hold -1.6 ps on one
input port. The allocator and the texel buffer were changed for the first
(records: Allocator timing; Texel buffer clock-gate enables). This pass built
the top again from synthesis with that RTL, against the release run's
partition views, and changed the flow for the other two. Every figure on
layout rests on the abstract SRAM model (``fakeram_256x64``), so each is an
estimate.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - commit
   * - the repair and slew rounds buffer the far half of each extracted net
       whose load pins the timer reads over 304 ps (``mend_load_slew`` in
       ``flow/scripts/load_slew.tcl``), at both levels
     - on the release run's routed top the timer read 81 load pins over
       320 ps, as sign-off did (``u_return_xbar/_7587_/B1``, 372.4 ps at the
       fast corner against sign-off's 372.4 ps), while ``repair_design`` on
       the same extraction reported 7 nets and changed none
       (``RSZ-0034 Found 7 slew violations``, 0 resized, 0 buffers). The
       nets have 20 to 66 loads, and their drivers switch in about 120 ps
     - 91cb449
   * - the top's trunk delay follows the latest branch of its registers,
       leaving out the far sinks' own buffers
     - one reset stage register by ``u_bank3``, alone behind its far-sink
       buffer, came 28 ps after every other branch, and the balance put a
       BUFx12 into the partitions' trunk for it (below)
     - 931b261

Partition
---------

The new ECO step changed the partition's stage signatures, so
``make bank-gds bank-views THREADS=4`` ran its repair and slew rounds again.
Both found no pin over 304 ps (``mend_load_slew: 0 pins over 304.0 ps on 0
nets``), the flow's figures were those of the release run (setup +19.0 ps,
hold +9.5 ps before the final stage), and none of the views changed. The
sign-off command on it read::

   SIGNOFF PASS lisr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +18.97 ps, hold +9.48 ps and 16.57 mW, as in the release run.

Top clock tree
--------------

``build/lisr_top_next`` was placed at THREADS=6 with the flow of commit
42ff549 (-3.6 ps, TNS -14.8 ps). Its clock tree at THREADS=5 balanced as
follows (slow corner, estimated)::

   clock balance: top's latest branch 558.5 ps, partitions' median register 507.5 ps
   clock balance: top's latest branch 549.9 ps, partitions' median register 533.8 ps
   clock branches: pass 0, 192 branches, median 451.8 ps, from 382.4 to 549.9 ps, 188 early of 523.8 ps
   clock branches: pass 3, 192 branches, median 522.6 ps, from 507.3 to 591.4 ps, 0 early of 523.8 ps
   clock branches: 834 delay buffers

The latest branch was one register, ``u_reset_tree.g_bank[3].u_stage/q``,
behind ``clk_far_21``, 28 ps after the latest branch of the other registers
(``g_dispatch[0]``, 52 registers). The trunk's delay for it moved the
target of every branch by 26 ps, and the release run's sinks had moved up
to 18 ps later between this estimate and flat timing, which would put the
latest sinks beyond the specification's 595 ps. The stage's setup repair
ended at -15.6 ps, its hold repair found 1,415 endpoints (-58.4 ps, on scan
inputs), and the stage ended at -12.9 ps (TNS -48.8 ps), hold +5.8 ps. Its
database was not written: the stage read its script while it ran, and the
change to the script below stopped it at its last line
(``Error: cts.tcl, 215 Ambiguous command name "ls"``).

The same placement (``build/lisr_top_n2``) with the new balance::

   clock balance: top's latest branch 530.4 ps, partitions' median register 507.5 ps
   clock branches: pass 0, 192 branches, median 460.6 ps, from 391.3 to 558.5 ps, 160 early of 497.5 ps
   clock branches: pass 3, 192 branches, median 496.8 ps, from 483.2 to 558.5 ps, 0 early of 497.5 ps
   clock branches: 440 delay buffers

Its setup repair ended at -12.0 ps, and its hold repair found 1,131
endpoints (-42.4 ps). The stage took 2 h 25 min at THREADS=5, most of it
in the setup repair at the worst endpoint (about 40 minutes without a
reported move after -37.0 ps) and in the hold repair (about 85 minutes).

.. list-table::
   :header-rows: 1

   * - clock tree stage, slow corner, estimated
     - release run (eighth pass)
     - ``build/lisr_top_next``
     - ``build/lisr_top_n2``
   * - branches after the balance
     - 480.8 to 554.9 ps
     - 507.3 to 591.4 ps
     - 483.2 to 558.5 ps
   * - delay buffers
     - 335
     - 834
     - 440
   * - setup after the stage's repair
     - -17.8 ps (TNS -32.5 ps)
     - -12.9 ps (TNS -48.8 ps)
     - -9.3 ps (TNS -18.1 ps)
   * - hold
     - +9.6 ps
     - +5.8 ps
     - +1.9 ps
   * - hold endpoints before its repair
     - 1,107
     - 1,415
     - 1,131

Top global route
----------------

``make top-groute TOP_DIR=build/lisr_top_n2 THREADS=5`` took 18 minutes
and left no overflow (``overflow spine: 0 in 0 gcells``). After its slew
repair the stage read::

   worst slack max -52.8
   worst slack min -19.5
   tns max -2428.8

against -49.5 ps at the same stage of the eighth pass. The allocator's loop
is no longer the worst path. The stage's worst path runs from the return
crossbar's ``lane0_valid[2]`` to the reciprocal's ``stage1_slope[2]``, with
two BUFx10 repair buffers on a long wire (91.1 and 109.3 ps) and a NAND2x1
behind them at 154.8 ps. Timed again in a session of its own from the
stage's database, the same cells read -38.5 ps (TNS -226 ps) at 11
endpoints, all inside the reciprocal, from ``stage2_inner`` and
``stage2_remainder`` into ``result``. That session read the guides, but
``read_guides`` gives the timer no parasitics (``GRT-0008``), so its figure
rests on placement estimates and is no second global-route estimate (found
in the tenth pass, record: Tenth layout pass).

The stage's worst path is set by fanout more than by distance. Its cells
lie within about 50 um of each other (the return crossbar's cells centre at
x = 294 um, the reciprocal's halves at 286 and 336 um). The OR4 that forms
one bit of the upper half's table index drives 216 gates of the slope table
through two BUFx10 cells of 107 and 109 loads, and the NAND2x1 behind them
sees the slow edge of that net.

Not run
-------

The top was not routed in this pass, so its repair and slew rounds, and with
them the new load-pin step, have not yet run on it, and the sign-off command
has not judged it. The reciprocal's placement against its neighbours in the
spine was not read.

.. image:: lisr_top-ninth-placed.png

The placed top of this pass (``build/lisr_top_next/placed.png``, the
placement stage's density map): the eight partitions above and below the
spine, whose logic gathers in its middle half.
