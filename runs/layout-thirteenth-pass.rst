Thirteenth layout pass: the top with the allocator's bank order, to its global route
===================================================================================

Both levels were built from empty build folders with ``THREADS=8``: the
partition from synthesis to its GDS (64 minutes), its views, and the top from
synthesis to its placement, with the RTL of the allocator's bank order
(record: Allocator bank order).

Partition
---------

The partition's RTL and flow are those of the eleventh pass, and its views
give the same insertion (225.1 ps, registers from 219.4 to 284.2 ps, median
242.0 ps). Its sign-off run (``build/signoff/lisr_bank``, four jobs) read::

   SIGNOFF PASS lisr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=16.381 period_ns=1.176 setup_slack_ns=0.016962 hold_slack_ns=0.00159 timed_endpoints=22706

The power figure moved from 16.57 mW to 16.38 mW because the workload's
activity comes from the top's bench, which now runs the mended allocator.

Top placement
-------------

The placed top reads -13.5 ps (TNS -20.4 ps) on ideal clocks, against -7.1 ps
for the twelfth pass. The worst path runs from ``issue3_data[2]`` through the
port's buffers into the offer stage's ``entry_pending[13]``, whose clock the
clock-tree stage lifts for these ports. The bump model's feed points were
written again from this top's power grid (45 VDD bumps, 135 points).

.. image:: lisr_top-thirteenth-placed.png

Clock tree
----------

The clock-tree stage now fails when its estimated sinks of both levels leave
the plan's window (80 ps wide, ending by 560 ps at the slow corner). Its first
run on this placement was stopped after the balance, since the window could
not be met: one trunk delay had put the partitions' clock pins at 290.5 to
292.5 ps, so their latest register came at 575.7 ps, and the lifted issue-port
capture registers reached 597.2 ps::

   clock balance: top's latest branch 559.5 ps, partitions' median register 507.4 ps
   clock balance: top's latest branch 551.8 ps, partitions' median register 533.5 ps
   clock branches: pass 2, 220 branches, median 522.1 ps, from 508.5 to 597.2 ps, 0 early of 523.5 ps

The stage's steps up to the balance were then run on the same placement with
each change, followed by the window check (``/var/cache`` scratch sessions,
not kept):

.. list-table::
   :header-rows: 1

   * - change
     - sinks of both levels (ps)
     - note
   * - stage as first committed
     - 508.5 to 597.2
     - partitions' pins at 291 ps
   * - no trunk delay beyond the window, far-sink buffers moved up while late
     - 483.6 to 612.0
     - the moved buffers' wires slowed the leaves of their new nets
   * - far-sink buffers moved up once
     - 483.6 to 609.9
     -
   * - far sinks join a leaf of their gate within 40 um, capture leaves BUFx12
     - 483.6 to 584.8
     - 17 sinks joined, 7 buffers removed
   * - gates within 15 ps of the end take ICGx3, late far buffers move up
     - 483.6 to 582.6
     - an ungated move slowed a queue's capture leaf to 582 ps
   * - gates within 25 ps, only gated far buffers move
     - 483.6 to 577.8
     -
   * - kept far buffers take the nearest leaf, useful-skew goals 30 ps inside
     - 483.6 to 569.2
     - 32 sinks after 560 ps
   * - capture leaves already at their goal not split
     - 483.6 to 569.2
     - 2 sinks after 560 ps
   * - the late-branch step twice, ungated far buffers moved after the end
     - 483.6 to 559.8
     - inside the window, 76.2 ps wide

Before the last two changes the sinks after 560 ps were the issue-port
capture registers of two queues behind their split leaves (about 565 ps before
any lift), one queue entry's register behind a kept far-sink buffer (567.9 ps)
and the reset tree's stage register by ``u_bank6`` (569.2 ps). The partitions'
sinks lie from 484.8 to 549.6 ps. The last trial's window, on the estimates::

   clock window: 8660 sinks from 483.6 ps (u_sample_builder/stage2_ds_dy[4]$_DFF_P_/CLK) to 559.8 ps (u_return_xbar/g_lane[1].data[17]$_DFF_P_/CLK), 76.2 ps wide

It ends 0.2 ps inside the window, so the plan's 20 ps for the routed tree is
all that is left.

The stage's full run with these steps (``make top-cts``, 64 minutes at
``THREADS=8``) repaired setup at its worst endpoint from -76.7 ps to -22.6 ps,
put 1,291 delay cells on the input paths' hold, and ended with::

   clock window: 8660 sinks from 482.2 ps (u_sample_builder/stage2_t01[5]$_DFF_P_/CLK) to 558.7 ps (u_request_xbar/g_queue[1].u_queue.g_entry[0].stored[50]$_DFF_P_/CLK), 76.5 ps wide
   worst slack max -23.8
   worst slack min 7.6
   tns max -56.0

The worst setup path runs from ``issue3_data[2]`` into the offer stage's
``entry_pending[13]``, an issue-port capture register. Its slew report shows
the setup router's two clock-gate enables over the 320 ps limit (348.5 and
328.2 ps), which the repair rounds after the route judge on the extraction.
The eleventh pass read -15.8 ps at the same stage; this tree gives the
allocator's capture registers less useful skew, since no goal may come within
30 ps of the window's end.

Global route
------------

``make top-groute`` (THREADS=8) routed the clock-tree database with no
overflow in the spine or elsewhere, and its repair left::

   overflow spine: 0 in 0 gcells
   overflow elsewhere: 0 in 0 gcells
   worst slack max -52.5
   worst slack min -11.7
   tns max -8422.8

The worst path runs from the sample builder's ``stage2_core_select[0]``, whose
gated clock arrives at 556.0 ps behind a branch delay buffer and its gate's
tree, through a BUFx2 placement buffer that takes 108.0 ps on its wire, into
``stage3_dt_dy[19]``. The eleventh pass read -51.7 ps with a TNS of -1.12 ns at
this stage, so the worst slack is alike but the total is about seven times
larger. A session of its own on the routed guides (``estimate_parasitics
-global_routing``) found 351 failing endpoints: the queues'
``entry_remaining`` (97), the dispatch registers (41) and the allocator's
request masks (``attribute_open``, ``starved_position_open``, ``sample_open``,
``position_open`` and ``t_open``, 123), which all capture the allocator's loop,
then the sample builder (49), the offer stage's capture registers (16) and the
reciprocal (14). The loop has the position token's new step in it and less
useful skew than in the eleventh pass, since the dispatch and capture goals
now stay 30 ps inside the window's end. Its paths were not read one by one.

Not done
--------

The top was not routed in detail, repaired, signed off or timed flat, and the
new bump model's IR drop was not computed. The TNS at global route needs
reading before the detailed route. The clock window has no margin on the
estimates. The ECO rounds still time their new nets on the wire load model,
which cost the eleventh pass 173 ps after its repair round's route; that fix
was not made.
