Lenticular-ISR design review
============================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with a failing case, and the plan and the interface document
were changed to fix it. Findings R1 to R11 come from that review. S1 to S4 come
from a second reading of the plan against the allocation rules, and their fixes
are now part of the interface document's Allocation and ordering and Resets
sections.

Bench runs are named by their testbench selection (``test=NAME``). A run that
belongs to layout not yet done is marked pending.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Four sub-cores stream quads of eight components with a reciprocal loop
       of ten cycles. With a window of two requests the next quad cannot enter
       until the last attribute of the quad two back has gone, so the core
       reaches 15.06 pixel-components per cycle instead of 16.
     - The window holds four requests, which covers a loop of up to 22 cycles
       with the two-stage allocation (plan, Throughput).
     - ``test=workload``, which must report at least 16.0
   * - R2
     - high
     - Two sub-cores dispatch positions in the same cycle. Both reach the
       two-pixel reciprocal together, one w is lost or late, and its
       attributes are released at the predicted time with a wrong w.
     - At most one position in any two consecutive cycles, and the ready time
       is counted from the dispatch.
     - ``test=wrules`` (positions from every sub-core in adjacent cycles),
       ``test=workload``
   * - R3
     - high
     - All 32 tickets are out and the texture unit holds its returns. Samples
       are still dispatched, reach the sample builder eleven cycles later
       with no ticket, and are lost, since nothing after dispatch can wait.
     - A ticket credit is taken at dispatch, and no sample is dispatched
       without one.
     - ``test=sample`` (credits exhausted while the texture model withholds
       returns)
   * - R4
     - high
     - After reset a sub-core sends the position and seven attributes of quad
       0. The rotation offers an attribute's bank first, the scoreboard shows
       no w, and the attribute uses whatever the w table holds. After a quad
       ID is reused it reads the previous quad's w with no error.
     - Attributes wait for a ready w and for older positions of their quad.
       A position waits while an older request holds any component of its
       quad.
     - ``test=wrules`` (position and attributes in one request, quad ID reuse
       with older attributes in flight)
   * - R5
     - medium
     - s and t of a sample are to be dispatched in one cycle to adjacent banks.
       Under load two adjacent banks are never free together, so samples
       starve, and one sub-core would dispatch two components in a cycle.
     - s and t go to banks ``b`` and ``b + 1`` in consecutive cycles, bank
       ``b + 1`` is kept free for the second cycle, and the sample builder
       holds s for one cycle.
     - ``test=sample`` (samples within full interpolation traffic, sample rate
       checked)
   * - R6
     - medium
     - A sub-core dispatches to bank 0 in cycle ``t`` and to bank 1 in
       ``t + 1``. Ten cycles later both banks return a half for that sub-core
       in the same cycle, and with one lane per sub-core one half is lost. The
       spine's wire count also left out these lanes and the texture buses.
     - Two return lanes per sub-core, for first and second halves, also read by
       the sample builder. The spine is sized from its east half (1,427
       signals, 79.92 um in the plan).
     - ``test=workload``, and the congestion report of the first top-level
       global route (``build/lisr_top``), which found no overflow in the
       79.92 um spine (record: Top-level placement and first global route)
   * - R7
     - medium
     - ``rst_n`` is held for its minimum length with 32 texture requests
       outstanding, far less than a texture round trip. The tickets are
       cleared, ticket 5 is issued again, and the old return for ticket 5
       writes stale texels.
     - ``rst_n`` is the shader core's reset, and the sub-cores, triangle setup
       and the texture unit are reset with it.
     - ``test=reset_core`` (32 requests outstanding)
   * - R8
     - medium
     - A ring access arrives in the first ring cycle after ``ring_rst_n``
       rises while a two-stage synchronizer still holds the node in reset.
       The ring has no ready, so the access is lost, and nodes of the chain
       leave reset up to a cycle apart.
     - ``ring_rst_n`` is synchronous to ``ring_clk`` and common to the chain,
       and is used without a synchronizer, so every node takes the first
       access.
     - ``test=reset_ring`` (access in the first ring cycle after reset),
       ``test=reset_core`` for the core side
   * - R9
     - medium
     - The IR split gave 1% to a partition and 2% to the top. A partition's
       own drop is about 0.2%, while the top's, with bumps 50 um apart, lies
       between 1.3% and 2.7% depending on how a bump is modelled, so the top
       can fail its share while the total meets 3%.
     - 0.5% inside a partition and 2.5% in the top, with the bump model fixed
       (50 um per rail, rails offset by half a pitch, source points on the M9
       straps under a 16 um pad).
     - the ``ir`` check at both levels (pending)
   * - R10
     - medium
     - A correctly rounded reciprocal needs a Newton step and a 24 by 24
       remainder product, about 10,000 cells in six or seven stages, which
       lengthens the reciprocal loop and breaks the 4,000-cell estimate.
     - w is faithfully rounded by a fixed table and a quadratic that the
       model copies bit for bit, about 6,000 cells in three stages.
     - the model comparison in every bench run, and the first synthesis count:
       the reciprocal about 6,500 cells in three compute stages (estimate
       from a Yosys run of the unit, not the ORFS flow), the partition 36,184
       cells (ORFS synthesis, run ``build/lisr_bank``), and the other top
       units in the plan's units table
   * - R11
     - low
     - Bank chains hold about 1,400 flip-flops, while two top ``clk`` chains
       would hold about 2,300 each, so the top sets a shift 65% longer.
     - Four ``clk`` chains in the top, 37 chains in all.
     - the scan shift simulation (pending)
   * - S1
     - high
     - A request holds a position and attributes of a quad whose ID was used
       before. The rotation offers an attribute's bank first, and since no
       older request holds the position, the attribute goes. The scoreboard
       still shows the previous use as ready, so the attribute reads the old
       w without an error, or an undefined w after reset.
     - A component that needs w waits while its own request or an older one
       holds an undispatched position of its quad.
     - ``test=wrules``
   * - S2
     - high
     - A request with only a position of quad 3 is dispatched and leaves the
       window. A new request reuses quad 3 with its own position, which is
       eligible while the first w is still pending. The quad turns ready ten
       cycles after the first position, and an attribute of the new request
       reads the first w.
     - A position is not eligible while its quad's w is pending.
     - ``test=wrules``
   * - S3
     - medium
     - One sub-core's position needs a bank that comes free only in cycles
       right after another sub-core's position. The spacing of one position per
       two cycles blocks it at every chance, and under steady traffic it waits
       without bound.
     - After waiting 16 cycles as its sub-core's oldest position, a position
       gets the position slot and its bank reserved.
     - ``test=wrules``
   * - S4
     - medium
     - The core is reset alone while the ring holds CONTROL with bit 8 set. The
       core returns to the default and counts errors again, while the ring
       still reads bit 8 set, and nothing corrects either side until the next
       write.
     - After either reset ends the ring side sends every control value again
       by a continuous handshake, and the core uses the defaults until they
       arrive.
     - ``test=ring``, ``test=reset_both``

Shown by the first top-level global route
-----------------------------------------

The 844 north port wires cross ``u_bank1``, the centre channel and
``u_bank2`` on M7 in a band 124 um wide. The top's M7 straps (0.544 um every
5.4 um) run through that band over the partitions, and a routing cell that
holds a strap has almost no vertical capacity left, while the partitions leave
no horizontal capacity for a wire to step aside. The first global route ended
with 7,529 overflow, all of it over those two partitions and the centre
channel, none in the spine. The M7 straps are now left out of the band over
the partitions, which still join every partition's M6 straps to M8 outside the
band. The repeated route cut M7's overflow from 78 to 21 but still ended with
6,710, all over the two partitions, from the jogs between the north pins and
their registers at the spine centre. That part is open and covered by the next
top-level global route (pending).

Shown by the first full layout pass
-----------------------------------

The trial top route of the first full pass (record: Top level: scan, port
buffers, clock trunk and second global route) found the cause. The global
placer pulls the merge's register-file output registers up the centre channel
toward their north pins, up to 80 um above the spine, and their wires then
cross ``u_bank1`` and ``u_bank2`` sideways. Placement blockages were not kept
by the placer, so the rows of the channels and edge margins are to be cut.

The same pass showed two paths that are RTL depth rather than layout. The
enables of the texel return buffer's clock gates come straight from the
``texret_*`` input ports, and a clock gate's clock pin sits about 150 ps ahead
of the registers, so the enables missed by 170 ps after the tree was built.
``issue*_ready`` is formed from the one core reset register, whose fan-out
tree reaches every core unit, and missed its 530 ps output budget by 44 to
85 ps.

The partition's insertion delay came to 255 to 282 ps with estimated
parasitics, against the plan's 250 ps, and the whole tree to 550 ps against
the 595 ps limit. Its chains, stitched by location, needed 6,325 hold
buffers; stitched by clock gate, 532 (record: Partition clock tree and scan
order).

Shown by the first complete sign-off run
----------------------------------------

The first complete ``make signoff`` (record: Sixth layout pass: the first
complete make signoff) changed four parts of the plan.

The minimum port budgets of the partition (25 ps at the inputs, -25 ps at
the outputs) came from a hand estimate of the nearest hop and did not cover
the clock window. Flat hold read -51.9 ps at SS while the top alone read
-25.9 ps and the partition alone +3.9 ps. The top's registers had been
balanced to the partition's global-route estimate, about 30 ps later than
the routed partition, so their mean lay 26.4 ps after the whole core's.
The minimums are now derived from measured hops less the window of the clock
plan (plan, Minimum delays), and the top is balanced to the routed
partition's median register (plan, Clock tree). Covered by the flat timing
of the next routed pass (pending).

The placement stages' wire estimates predicted the route poorly. The kit's
clock-wire value put the clock arrivals 50 ps late, which hid a 65 ps
underestimate of the allocator's data paths, so placement read -3.8 ps
where the route read -140.3 ps. The top's stages now take per-layer values
from its routed extraction, and on the same routed netlist the placement
estimate reads -140.2 ps (record: Estimate calibration of the top against
its routed extraction).

The allocator's second stage was about 1,140 ps of logic in a 1,176 ps
period. Its request terms now come from masks registered in the cycle
before, with the same cycle behaviour, proved equal to the frozen RTL
(record: Allocator timing, Registered request masks). The planned margin of
+100 ps after placement is not reached by the unit estimate. Covered by the
next top placement (pending).

The M7 straps that the power-grid stage cut over the upper partitions at the
north port band sent port wires down empty strap columns onto the
partitions' M6 supply straps, which gave the router's shorts, the LVS shorts
and the deck's M7 errors at the spine's north edge. The grid also dropped
the vias of the rail next to each partition, where the north port buffers
stand. The straps now run unbroken (record: North edge and power grid of
the top). Covered by the next routed top (pending).

Shown by the release run
------------------------

The release run of release 1.0 (record: Release 1.0: the eighth pass's top
through its repair rounds and sign-off) covered the north edge and the
power grid. The routed top has no router marker, the sign-off command's
LVS trace and its IR check at the plan's bumps pass (VDD 1.39%, VSS 1.35%
against 2.5%), and the kit's deck finds no error on the 304 windows that it ran. Clock slew passes at every clock pin of
the top.

The allocator did not reach its margin. The routed top misses setup by
52.1 ps at 180 endpoints after its repair rounds, on the loop from the
ticket credits' ``available`` and the merge's ``hold_req`` through the
grant and pick into the next request masks, about 1,070 ps of logic in
30 levels. Setup repair on the routed extraction gained 9.7 ps, and routing
its changed nets again took 15.6 ps back. The second stage is therefore
restructured again with the same cycle behaviour: the credit is folded into
the registered sample mask and each bank goes to the bidder that no other
bidder blocks (record: Allocator timing, Credit mask and flat grant). The
unit estimate gains 68 to 213 ps on the loop's endpoint groups. The texel
buffer's clock-gate enables no longer come from ``texret_valid`` (record:
Texel buffer clock-gate enables). Covered by the next top build (pending).

The repair rounds size buffers by what ``repair_design`` finds on the
extraction, and it misses the slew that long wires add after a strong
driver. The sign-off command reads 81 load pins over 320 ps on nets where
the driver's own slew is about 80 ps, and the slew round found 19 nets.

Shown by the ninth layout pass
------------------------------

With the restructured allocator the top's global route reads -52.8 ps, and
the allocator's loop is no longer among its worst paths. The misses have
moved to the reciprocal: from the return crossbar's lane valid bits into the
slope table, over a long wire with two repair buffers, and inside the
reciprocal from its second stage into its result (record: Ninth layout pass:
the top with the new allocator, its clock balance and load-pin slew). The
top is not routed yet, so the allocator's margin after routing is still open
(pending).

A single register behind a far-sink clock buffer had set the delay of the
partitions' trunk, which moved every branch's target 26 ps later and left
the estimated tree up to 591.4 ps, too close to the 595 ps insertion limit
once routed. The trunk's delay now follows the latest branch of the top's
other registers (same record).

``repair_design`` changed none of the nets whose load pins read over 320 ps
on the release top's extraction, so the repair and slew rounds now split the
loads of each such net and buffer the far half. The partition's rounds found
no such pin (same record).

Shown by the tenth layout pass
------------------------------

The reciprocal now takes each position half from the banks' result ports into
an operand register, in the cycle in which the return crossbar loads it into
its lane, so its first stage starts from a register. On the clock-tree
estimates its first stage gained 316 ps, and its result gained 26 ps once
the third stage's clock branch was lifted. The cycle behaviour is unchanged
(records: Reciprocal operand register; Tenth layout pass: the top with the
reciprocal's operand register, and the ninth pass routed).

The same top read -95.4 ps at global route, on the issue ports' paths into
the offer stage. Their input delay refers to the register nearest the mean
arrival of the top's registers. Here that register's clock came 114 ps after
the capture register's (late against early arrival), and the two share only
the trunk. The port budget is the specification's. Where the capture
registers of port paths sit in the clock plan's window is open (same record,
pending).

On the routed ninth-pass top, the first repair round left hold at -38.3 ps
at the texel-return ports' ticket registers. A delay cell at those register
pins would cost more setup slack than the pins have (same record, pending).

Shown by the tenth pass's repair round and the eleventh layout pass
-------------------------------------------------------------------

On the tenth pass's routed top the input paths' hold slack read about 41 ps
below its placement estimate at the median (20 to 62 ps), partly from faster
port wires and partly from later routed clocks at the capture registers.
583 register pins, 513 of them the texel buffer's data registers, fell under
the repair round's hold margin. The round put about 1,400 delay cells at them
in the crowded middle of the spine, the route of its changed nets detoured
there, and setup went from -32.3 ps on the round's estimates to -250.8 ps.
The placement and clock-tree estimates therefore do not predict the input
paths' hold, and the repair round cannot add that many cells in the spine
after routing. Both are open (record: Tenth layout pass; pending).

The issue queue's write select now takes ``issue_valid`` last, and the
issue ports' capture registers take a later clock of their own, inside the
clock plan's window. The eleventh pass's top has no failing issue-port
endpoint on its clock-tree estimates and reads -51.7 ps at global route,
worst on the return crossbar's path into the sample builder (records:
Issue-port capture: write select and capture clocks; Eleventh layout pass).

The eleventh pass's first repair round showed that the kit's delay cells
must serve the hold steps alone. Free for the whole round, they were taken
by ``repair_design`` as long-wire buffers, which met their slew on the
round's estimates and took up to 416 ps once routed (-556.9 ps of setup). A
hold miss at a register whose D pin lacks the setup reserve is now mended
farther up its hold path, at the texel buffer's enable muxes, which the
round's second attempt mended to +7.0 ps of hold on its estimates. The
round's new nets have no parasitics and are timed on the wire load model, so
its estimates cannot judge a buffer that it adds on a long wire: the second
attempt read +5.0 ps on its estimates and -173.2 ps routed, behind a wire
buffer 160 um from its load (record: Eleventh layout pass).

The sample builder now selects a sample's later halves by the sub-core of
its s first half, held one-hot in two registers, and no longer by each
lane's valid and kind, which took about 320 ps of the worst path. The output
is proved equal under the sample protocol. The select now relies on the
return crossbar placing every half on its sub-core's lane: with two lanes
swapped, the old RTL passed the bench and the new one stops it on the
module's checks (record: Sample builder sub-core selects). The twelfth
pass's placement reads the sample builder's endpoints at +28.0 ps, against
-3.5 ps for the eleventh pass.

Shown by the thirteenth layout pass
-----------------------------------

The allocator's second stage ordered the bidders of a bank that its owner did
not take by the cycle alone, the same order at every bank, so two sub-cores
that kept one bank busy could keep a third off it for as long as they went on
issuing, against the interface's eight-cycle bound. Each bank now offers
itself in turn from its own rotation turn. The bench's ``test=starvation`` run times each sub-core's oldest
eligible component at the ports: it failed on the old allocator with waits of
up to 128 cycles and passes on the new one, with the workload's throughput
still 16.00 (record: Allocator bank order).

The clock-tree stage now checks the plan's clock window. On this top the
partitions' sinks fit the window once the trunk takes no delay. The top's own
late sinks, the issue-port capture registers behind their split leaves, far
sinks under queue-entry gates and a reset stage register by a partition,
needed the far-sink, gate and split rules of the plan's Clock tree section.
The stage then reads 482.2 to 558.7 ps on its estimates, 1.3 ps inside the
window's end, which leaves the routed tree only the plan's 20 ps (record:
Thirteenth layout pass).

The ECO rounds timed the nets that they added or split on the wire load
model, so their estimates could not judge a buffer on a long wire. The top's
rounds now estimate every net from placement before the routed extraction
replaces the routed nets' figures. The routed top then went from -81.7 ps to
-57.8 ps at sign-off, and its slew misses of the release run are gone at
every corner in both modes. The partition's rounds are unchanged (record:
Thirteenth layout pass).

The top's sign-off run misses only setup at the slow corner, by 57.8 ps. The
worst path passes a 98.9 ps delay cell that the repair round's hold step put
at the output of the allocator's ``cycle[1]``, ahead of a fan-out buffer of
28 loads, so every path from that register carries it. Before repair the
worst path ran from the offer stage's registers, whose clock is lifted for
the issue ports, into dispatch registers clocked 117 ps earlier. Both are
open (same record, pending).

Flat timing of the same top puts the clock sinks of both levels at 468.4 to
572.3 ps at the slow corner, 103.9 ps apart against the 100 ps limit. The
clock-tree stage's estimates had put them at 482.2 to 558.7 ps. The latest
sink is a top register, ``u_request_xbar/w_error_count[0]`` (same record,
pending).

Shown by the first-offer tests
------------------------------

The allocator's second stage chose the position and sample tokens ahead of
the grant, from the cycle alone, among sub-cores that requested a position
or an s on a bank that they could win. A holder that then took an older
component on another bank, or whose bids ``hold_req`` withdrew, dispatched no
position or s, and the sub-core that was first offered the bank for its own
position or s dispatched nothing. The tokens are now given after each
sub-core's pick, to sub-cores whose pick is of their kind (plan, Rotation and
bank offers). The bench's ``test=starvation`` run starts with the
first-offer cases, which build three situations at the ports (a holder with an older attribute, a holder held for a texel write,
and an s behind a holder's older attribute). It failed on the old allocator
in all three and passes on the new one, with the workload's throughput still
16.00 (record: Allocator tokens after the pick).

Suspected but not shown
-----------------------

These points were raised without a failing case and are left to the design
and the layout runs:

- A texel return that waits for its register-file port could hold the texture
  port for the other sub-cores if the return buffer of four fills with returns
  for one sub-core.
- At six banks the rotation, which counts cycles modulo 8, no longer lines up
  with the banks, and samples whose two banks have opposite phase may starve
  under load.
- A sample's s can lose its first bank to another sub-core in the cycle before
  its own sub-core's turn whenever its second bank is busy then, and no bound
  on that wait has been shown. The reservation for waiting positions does not
  cover samples.
