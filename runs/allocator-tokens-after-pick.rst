Allocator tokens after the pick
===============================

The second allocation stage chose the position and sample tokens ahead of the
grant, from the cycle order alone, among the sub-cores that requested a
position or an s on a bank that they owned, led or could win. Only the holder
then bid its position or s. A holder that took an older component on another
bank, or whose bids ``hold_req`` withdrew, dispatched no position or s in the
cycle, and a sub-core that was first offered its bank for its oldest eligible
position or s dispatched nothing. A held sub-core could keep the position
token at every turn, so a position of another sub-core missed the
eight-cycle bound and went only once reserved.

Every offer now bids for its bank, positions and s included, and an s also
bids for its t bank, which it must win as well. Each sub-core's oldest granted
component is picked with and without its position and s, and the tokens go
to sub-cores whose first pick is of their kind, one on its own bank first and
otherwise in turn after the token's last holder (``position_turn``,
``sample_turn``). A loser takes its second pick. The take outputs of both
picks are formed side by side and the token selects between them last. An
offer made stale by last cycle's position still bids and is masked at the
grant, in parallel with the bank winner.

A first version let a loser of one token compete for the other in a second
token round. Its top placement missed setup by 89.0 ps, from ``last_quad``
through the stale term, the grant, the pick, both token rounds and the
loser's pick into the queues' ``entry_remaining`` (36 cells). The version
kept has one token round, and a loser whose next component is an s (or a
position) that no other pick claims leaves it for a cycle (plan, Rotation and
bank offers).

Runs
----

Top placement (``make top-place``, THREADS=8, the flow's placement report at
the slow corner with ideal clocks):

.. list-table::
   :header-rows: 1

   * - RTL
     - worst slack (ps)
     - TNS (ps)
     - worst endpoint
   * - tokens ahead of the grant (bfd01fd, fifteenth pass)
     - -13.5
     - -20.4
     - 
   * - tokens after the pick, two rounds (7278b08)
     - -89.0
     - -19,596.4
     - ``g_queue[1].u_queue.entry_remaining[7]``
   * - tokens after the pick, one round (94647f5)
     - -3.7
     - -8.4
     - the ring's counter crossing, a path-delay group

The bench (Verilator, seed 1, this commit's testbench on 94647f5) passes
every test: the workload at 16.00 pixel-components per cycle with no cycle
short of four writes in its window (cycles 458 to 1,073), latency 16 on
every bank, the sample's 19 cycles and the starvation bound. The new
first-offer cases (``test=first_offer`` alone, and at the start of
``test=starvation``, since the sign-off bench takes at most twelve runs)
failed on the allocator before 7278b08::

   first_offer older component: sub-core 0 position on bank 5 dispatched in cycle 194 (t = 0), expected in cycle 191 (t = 5)
   first_offer texel hold: sub-core 3 position on bank 3 dispatched in cycle 357 (t = 3), expected in cycle 355 (t = 1)
   first_offer sample: sub-core 2 s on bank 0 dispatched in cycle 528 (t = 6), expected in cycle 526 (t = 4)
   BENCH FAIL: 3 errors in test first_offer

and passes on 94647f5 at seeds 1, 2, 3 and 7::

   first_offer older component: sub-core 0 position on bank 5 dispatched in cycle 191 (t = 5)
   first_offer texel hold: sub-core 3 position on bank 3 dispatched in cycle 355 (t = 1)
   first_offer sample: sub-core 2 s on bank 0 dispatched in cycle 526 (t = 4)

New allocator assertions check in every cycle that the token holders are
exactly the sub-cores that take a position or an s. No equivalence proof was
run, since the cycle behaviour changes by design.

Not checked: the texel-hold case rests on the merge holding sub-core 2 in the
cycles of its setup, which the interface does not fix, and the test reports
a setup miss rather than a pass if that changes. The loser's one-cycle wait
for an unclaimed s or position has no test of its own.
