Lenticular-ISR plan
===================

Lenticular-ISR builds the interpolation and texture-sample requests of one
shader core in a tile-based GPU. Four sub-cores issue requests for pixel
quads. Eight identical bank partitions (``lisr_bank``, placed as ``u_bank0``
to ``u_bank7``) hold the tile's plane equations, evaluate one component at two
pixels per cycle each and multiply it by the pixel's w, so the core produces
16 pixel-components per cycle. The top level (``lisr_top``) lies in a
horizontal spine between the two rows of banks and holds the crossbars, the
reciprocal for all banks, the sample builder, the merge and the control ring. The
process is ASAP7 and the core clock ``clk`` runs at 850 MHz (1.176 ns) at the
SS corner, 0.63 V and 100 C. What is seen at the ports and registers is
specified in the Lenticular-ISR interface document. This document says how the
design is built and sized. The partition's size comes from its first
synthesis and floorplan. The top's unit sizes are estimates from synthesis of
each unit alone. Every area, length and delay that rests on the abstract SRAM
model or on the trial floorplan is an estimate until layout replaces it.

Units and data flow
-------------------

.. list-table:: Units
   :header-rows: 1

   * - unit
     - level
     - function
     - planned cells
     - cells after synthesis
   * - request crossbar
     - top
     - issue queues, allocator, w scoreboard, ticket credits, dispatch to the
       banks
     - 3,500
     - about 26,600 (estimate)
   * - return crossbar
     - top
     - eight bank result buses onto two return lanes per sub-core, read by
       the merge and the sample builder (the reciprocal takes positions from
       the result buses)
     - 3,500
     - about 3,700 (estimate)
   * - reciprocal
     - top
     - w from 1/w for two pixels per cycle, broadcast to every bank
     - 6,000
     - about 6,500 (estimate)
   * - sample builder
     - top
     - pairs s and t, forms the FP16 derivatives, holds the 32-entry ticket
       table, sends the texture request
     - 3,000
     - 10,000 to 12,600 (estimate)
   * - merge
     - top
     - joins result halves into quad writes, buffers texel returns, drives
       the four register-file ports
     - 2,500
     - about 5,700 (estimate)
   * - ring
     - top
     - ring node, control and status registers, crossings to ``clk``
     - 1,000
     - about 1,100 (estimate)
   * - setup router and reset tree
     - top
     - setup writes to the addressed bank, synchronized reset to every bank
     - 500
     - about 400 (estimate)
   * - bank
     - partition
     - SRAM read, parity and tag check, plane evaluation, w table, w multiply
     - 26,000
     - 36,184
   * - top, all units
     - top
     - the units above, the spine's repeaters and the port buffers
     - 70,000, set from the top's first synthesis (20,000 before it)
     - 74,602 (67,971 logic cells)

The bank's count is that of ORFS synthesis in run ``build/lisr_bank``
(report ``synth_stat.txt``), 39% over the planned 26,000. It divides as
follows.

.. list-table:: Bank cells after synthesis (run ``build/lisr_bank``)
   :header-rows: 1

   * - block
     - cells
   * - w table
     - 12,672
   * - plane evaluation (three multipliers of 1,094 and four adder alignment
       stages of 1,506 included)
     - 12,555
   * - w multiply (two product stages of 3,776 included)
     - 9,345
   * - input, lookup, entry and output registers, parity and tag check
     - 1,610
   * - SRAM macros
     - 2
   * - total
     - 36,184

The bank holds 5,515 flip-flops and 82 clock gates, close to the planned
5,600 flip-flops, so the excess lies in the other cells (30,585 against the
planned 20,400). The top's figures are estimates from Yosys runs of each unit
alone on the ASAP7 libraries, not from the ORFS flow. The request crossbar's count
is that of the two-stage allocation in the Lenticular-ISR allocator timing run
record. The sample builder's range spans the synthesis settings that were
tried. The top's synthesis count in its own flow will replace these figures.

The top's units add up to about 54,000 to 56,600 cells in these unit runs.
The top's first synthesis in its own flow gave 67,971 logic cells (74,602 in
all), most of them in the two-stage allocator and its offer stage, formed per
sub-core and bank so that allocation meets 1.176 ns. The top is therefore
planned at 70,000 cells, and the partition at 36,200. The spine's long wires
need about 7,000 repeaters more (see Spine in the floorplan section), which
the table does not count. The whole design is about 8 x 36,200 + 70,000 +
7,000, or about 367,000 cells, far above the specification's size estimate of
about 225,000. ``NUM_BANKS`` stays at 8. Each bank gives at most two
pixel-components per cycle, so the throughput goal of 16.0 pixel-components
per cycle needs eight banks, and six would give at most 12. The
specification's size is an estimate, and no function is removed or added to
meet it.

Request path
~~~~~~~~~~~~

Each sub-core's issue port feeds an issue queue of four requests at the spine
centre. The allocator looks at all four requests of every queue in two
pipelined stages, picks at most one component per sub-core and per bank in
each cycle, and loads the chosen components into one dispatch register per
bank. A component is addressed to
bank ``s mod NUM_BANKS`` at entry ``s div NUM_BANKS`` of its slot ``s``, so the
components of one request fall on consecutive banks. The dispatch register
drives the bank's ``req_*`` ports across one spine hop.

Result path
~~~~~~~~~~~

A bank returns each component as two halves in consecutive cycles, pixels 0
and 1 and then pixels 2 and 3, on its ``res_*`` ports. Because a sub-core gets
at most one component per cycle and every bank has the same latency, the
return crossbar needs no arbitration. It routes each half by its sub-core field
onto one of two lanes for that sub-core, one for first halves and one for
second halves. Two components of a sub-core dispatched in consecutive cycles
overlap by exactly one cycle, one on each lane. The merge joins the halves into
one register-file write, and the sample builder and the reciprocal read the
same lanes.

Reciprocal loop
~~~~~~~~~~~~~~~

A position component is written to the register file without a multiplication,
and its two halves also enter the reciprocal, which takes each from the banks'
result ports into its operand register in the cycle in which the return
crossbar loads it into its lane. The reciprocal
turns 1/w into w for two pixels per cycle and broadcasts each half to every
bank on the ``w_*`` ports, where it is written into the bank's w table at the
quad's entry. The w table holds four FP32 values for each of the 32 quads.

Sample path
~~~~~~~~~~~

An interpolate-then-sample request takes a ticket credit when its s component
is dispatched. Its t component follows one cycle later on the next bank. The
sample builder holds s for one cycle, forms the four FP32 differences in two
registered halves as the halves of s and t arrive, converts them to FP16 in a
stage of their own, writes the destination, mask and quad into the ticket
table, and sends one 336-bit request through the texture request register.

Texel returns
~~~~~~~~~~~~~

A texel return is taken into the input register at the east end and moved to
the merge's return buffer of four returns. The ticket table gives its sub-core,
registers, mask and quad. The merge writes it as two register-file writes in
cycles in which no interpolated result uses that port, and frees the ticket
after the second write. ``texret_ready`` is taken from the buffer's count,
including a return still on its way from the east end, and never from the
incoming data. The texel register of the lowest free entry loads the return
word in every cycle, taken or not, so its clock gate's enable comes from the
entries' busy flags alone and not from ``texret_valid`` or the reset. A free
entry's texel is never read.

Setup path
~~~~~~~~~~

A setup write is taken into the setup router's input register at the west
end. The router splits the slot into bank and entry and, when the addressed
bank can take a write, loads its output register, which drives the
``setup_entry`` and ``setup_data`` ports of every bank and the ``setup_valid``
of the addressed bank only. The bank keeps the entry in its holding register
and writes it in the next cycle in which its SRAM is not read.

Pipeline and latency
--------------------

A request transferred on its issue port in cycle ``n`` on an idle core, with
its quad's w ready, is written to the register file in cycle ``n + 16``
through the following registers. This is the specification's limit of 16
cycles. Every bank has the same stages, so the latency does not depend on the
bank. The spine hop in ``n + 3`` and the return hop in ``n + 13`` are set by
the corner banks and fit in one cycle (see the port budgets).

.. list-table:: Interpolation latency
   :header-rows: 1

   * - cycle
     - work in the cycle
     - register loaded at the end of the cycle
     - place
   * - n
     - transfer on ``issueN``
     - issue queue
     - spine centre
   * - n + 1
     - allocation stage one, each sub-core's oldest eligible component for
       every bank
     - offer registers
     - spine centre
   * - n + 2
     - allocation stage two, grant and pick
     - dispatch register
     - spine centre
   * - n + 3
     - spine hop, ``req_valid`` high
     - bank input register
     - bank
   * - n + 4
     - SRAM read, pixel factors ``2x + 1`` and ``2y + 1``
     - SRAM output, lookup register
     - bank
   * - n + 5
     - SRAM data out, parity and tag check
     - entry register, held for both halves
     - bank
   * - n + 6
     - products ``a * (2x + 1)`` and ``b * (2y + 1)``
     - term register
     - bank
   * - n + 7
     - alignment and addition of ``ax + by``
     - sum register
     - bank
   * - n + 8
     - rounding and multiplication by 0.5
     - half register
     - bank
   * - n + 9
     - alignment and addition of c
     - offset register
     - bank
   * - n + 10
     - rounding of the sum with c, w table read
     - operand register
     - bank
   * - n + 11
     - two 24 x 12 partial products of the multiplication by w
     - product register
     - bank
   * - n + 12
     - addition and rounding
     - bank output register, pixels 0 and 1
     - bank
   * - n + 13
     - return hop, first half at ``res_valid``
     - first-half lane
     - spine centre
   * - n + 14
     - second half at ``res_valid``
     - second-half lane, first half into the merge register
     - spine centre
   * - n + 15
     - merge
     - register-file write register
     - spine centre
   * - n + 16
     - ``rfwriteN_valid`` high
     -
     -

From ``n + 6`` on, the second half follows the first by one cycle in every bank
stage. A half takes one cycle in each stage, and its two pixels share y, so a
bank has two ``a`` multipliers, one ``b`` multiplier, two adders for
``ax + by``, two for c and two w multipliers. The SRAM is read once for each component, and the
entry register holds the entry for both halves, so every second SRAM cycle is
free for a setup write. Seen from the bank's ports, ``req_valid`` in cycle
``m`` gives the first half at ``res_valid`` in ``m + 10`` and the second half
in ``m + 11``, as the interface document's Bank partition ports section
states. Every bank output comes from a register.

Reciprocal loop
~~~~~~~~~~~~~~~

.. list-table:: Position to w
   :header-rows: 1

   * - cycle
     - event
   * - p
     - position component at its bank's ``req_valid``
   * - m = p + 10
     - first half of the position at ``res_valid``, loaded into the lane and
       into the reciprocal's operand register
   * - m + 1 to m + 3
     - three reciprocal stages (see Reciprocal, Pipeline)
   * - m + 4
     - broadcast register loaded
   * - m + 5
     - first half of w at every bank's ``w_valid`` (second half in m + 6)

A bank takes a broadcast into its w input register in the cycle after it is at
``w_valid`` and writes it into the w table at the end of the next cycle, so a
broadcast whose first half is at ``w_valid`` in cycle ``k`` can be read from
``k + 2`` on. A component at ``req_valid`` in cycle ``j`` reads the table in
``j + 7``, so it uses that broadcast when ``j >= k - 5``. With ``k = m + 5 =
p + 15`` this is every component at ``req_valid`` in ``p + 10`` or later. All
banks sit the same number of cycles from the dispatch register, so an
attribute can be dispatched ten cycles after its position, and the w
scoreboard marks the quad ready ten cycles after the position's dispatch
(``W_READY_DISTANCE`` in ``lisr_pkg``). The reciprocal must fit in three
compute stages. A fourth stage would lengthen this distance to eleven cycles.

Sample latency
~~~~~~~~~~~~~~

For a sample accepted in cycle ``n`` on an idle core, s is dispatched in
``n + 2`` to bank ``b`` and t in ``n + 3`` to bank ``b + 1``. The halves of s
are at ``res_valid`` in ``n + 13`` and ``n + 14``, and those of t in ``n + 14``
and ``n + 15``. Each lands in its lane a cycle later. The sample builder
registers s's first half in ``n + 14``. Each FP32 subtraction is split into
alignment and rounding, with a register between them, and the FP16 conversion
has a stage of its own. The last difference, ``t2 - t0``, is aligned in
``n + 16``, rounded in ``n + 17`` and converted in ``n + 18``, when the
texture request register is loaded, so ``texreq_valid`` is high in ``n + 19``.
The texture request therefore leaves six cycles after the first half of s is
at its bank's ``res_valid``.

Setup visibility
~~~~~~~~~~~~~~~~

The interface document promises that a component whose request is accepted
eight or more cycles after a setup write reads the new entry. This follows from
the router and the bank contract. The bank accepts at most one held write at a
time and writes it within two cycles, because its SRAM is read at most every
second cycle. The router sees the bank's ``setup_ready`` through a register,
one cycle old, so it sends a write to a bank only when that copy is high and it
sent no write to the bank in either of the two cycles before. The router's
input register holds one write, and a write is accepted at the top's port
only in a cycle in which that register is empty or its write leaves.

In the worst case a write ``N`` is accepted in cycle ``s`` as the router sends
a write ``P`` to the same bank, and the bank must wait for a read before it
writes ``P``::

   P accepted by the bank               s + 1
   P written into the SRAM              s + 3
   bank's setup_ready high              s + 4
   router's copy high, N sent           s + 5
   N accepted by the bank               s_b = s + 6
   first req_valid reading N            s_b + 2 = s + 8
   request accepted on issue port       (s + 8) - 3 = s + 5

A request accepted five or more cycles after ``N`` reads it, which leaves
three cycles of margin to the interface's eight. A request accepted earlier
can read either entry, which the interface allows.

Allocation
----------

The allocator works on the four requests of each sub-core's issue queue, which
are its window. The rules on eligibility are given in the interface document's
Allocation and ordering section. This section explains how they are met and why
each one is needed.

Two stages
~~~~~~~~~~

Allocation takes two pipelined cycles, because eligibility, the offers, the
position and sample tokens, the rotation grant and the pick do not fit in one
cycle in series (see the Lenticular-ISR allocator timing run record). The
first stage applies the rules on w and order and registers, for every
sub-core and every bank, the sub-core's oldest eligible component on that
bank. Among a sub-core's positions only the oldest eligible one is offered,
and among its samples only the oldest eligible s, so the second stage knows
both before its grant. The second stage applies the rules that depend on the
cycle itself (bank busy, position spacing, ticket credits, the t due after
last cycle's s, ``hold_req`` from the merge and the starvation reservation),
grants the banks and picks one component for each sub-core. A component that
becomes eligible in one cycle is dispatched at the earliest in the next. The
first stage does not see a position dispatched by the second stage in the same
cycle, so in the next cycle the second stage withdraws any offer that needs w
of that position's quad. A position or s that a second-stage rule holds keeps
its bank's offer, so the sub-core's younger components on that bank wait with
it, as the interface allows.

Rotation and bank offers
~~~~~~~~~~~~~~~~~~~~~~~~

A bank evaluates a component over two cycles, so it takes a new one at most
every second cycle. A free bank ``b`` is offered first to sub-core
``((t - b) / 2) mod 4`` in cycles where ``t - b`` is even. In a given cycle
the four banks of that parity go to four different sub-cores, and sub-core
``p`` meets banks ``t - 2p``, ``t + 1 - 2p`` and so on in consecutive cycles.
The components of one request lie on consecutive banks, so once the first
component of a request is dispatched the rest follow in consecutive cycles
without conflict.

Each free bank ``b`` is offered to the sub-cores in turn, from sub-core
``((t - b + 1) div 2) mod 4`` upwards modulo 4. Where ``t - b`` is even this
is the bank's owner. Where ``t - b`` is odd it is the owner of bank ``b - 1``,
whose turn at bank ``b`` comes in the next cycle, so a sub-core is first in
line for a bank in its own cycle and in the cycle before it. A bank goes to one
sub-core in a cycle. If that sub-core takes a component on another bank, the
bank stays unused in the cycle. The interface gives only the owner's turn, and
the testbench must not rely on the rest of this order.

Each sub-core dispatches at most one component per cycle, the oldest (older
request, then lower component index) of its eligible components on the banks
that it is given in the cycle. Because the result halves of a component take
two consecutive cycles on fixed lanes, this keeps the register file at one
write per port per cycle.

Every offer bids for its bank, positions and s included, and an s also bids
for its t bank, which it must win as well. The position and sample tokens,
which let at most one position and one s go in a cycle, are given after each
sub-core has picked its oldest granted component. Each token goes to a
sub-core whose pick is of its kind, one whose component lies on its own bank
first, and otherwise in turn from the sub-core after the token's last holder.
A sub-core that loses a token takes its oldest granted component that is
neither a position nor an s, or none. A token therefore never goes to a
sub-core that does not use it, and a sub-core that is first offered a bank
and picks a position or an s there dispatches it unless another sub-core
does the same in that cycle. The token decision comes after the pick, which
is the allocator's longest path, so a sub-core that loses one token does not
compete for the other: where its next component is an s (or a position) that
no other pick claims, that component waits a cycle, as the interface allows. A
held sub-core bids for nothing, so it takes no token either.

Starvation bound
~~~~~~~~~~~~~~~~

The oldest eligible component of a sub-core is dispatched within eight cycles
of the first cycle in which it could be dispatched as the oldest, and within
eight more for each cycle in which its sub-core sends a t, is held for a texel
write or has a position reserved, or its bank is kept for another sub-core's t
or reserved position. The position spacing and another sub-core's reserved
position can hold a position longer, and no bound is given for a sample's s.

Within eight cycles a sub-core is first in line for its bank in two
consecutive cycles, the owner's cycle and the one before it. In the first of
them the bank is either free or was taken in the cycle before, and then it is
free in the second. Only the cycles listed above can keep the sub-core from
its bank in both, and each of them can cost one more turn of eight cycles. A
texel write holds its sub-core for a bounded time (see below).

A position can wait without end when its bank comes free only in cycles just
after another sub-core's position, so the allocator reserves the position slot
and the bank for a sub-core's oldest position that has waited 16 cycles. The
16 cycles run without a break from the first cycle in which the position could
be dispatched as its sub-core's oldest position. Cycles in which its sub-core
sends a t or is held for a texel write do not count, and the reservation holds
from the cycle after the 16th. One position is reserved at a time, and another
waits until it has been dispatched. While a position is reserved its own
sub-core uses no other bank, apart from a t. The first stage leaves the
reserved sub-core's s out of its offers by the registered reservation, which
still names the sub-core in the cycle in which its position is dispatched, so
that sub-core sends no s in the next cycle. The Lenticular-ISR design review
lists the wait of a sample's s as suspected.

Positions
~~~~~~~~~

At most one position is dispatched in any two consecutive cycles. The
reciprocal takes two cycles for each quad, one half per cycle, so two positions
in adjacent cycles would meet in it in one cycle and one w would be lost. The
w-ready time is counted from the dispatch because nothing can stall after
dispatch.

Samples and ticket credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The s component of a sample is eligible only with a free ticket credit and
only when bank ``b + 1`` will be free in the next cycle, in which t is
dispatched. In the rotation, a sub-core that meets bank ``b`` in cycle ``t``
meets ``b + 1`` in ``t + 1`` and is first in line for it in ``t``, so keeping
``b + 1`` free costs nothing in the usual case. A credit is taken at dispatch
because everything after dispatch runs at fixed latency and cannot wait for a
ticket. A credit is returned after the second register-file write of the
sample's texels. The sample's halves use its sub-core's two lanes, which no
register-file write of that sub-core needs in those cycles. A single sample
token allows at most one s to be dispatched in a cycle, so the sample builder
sends at most one request per cycle. The t component is dispatched in the
cycle after its s even while its sub-core is held for a texel write, because
the sample builder pairs s and t by cycle and t takes no register-file write
slot.

Texel write holds
~~~~~~~~~~~~~~~~~

A texel write needs a cycle in which no interpolated result uses its port.
While one waits, the merge raises ``hold_req`` for that sub-core and the
allocator's second stage withholds one dispatch, which leaves the port free 14
cycles later (held in ``n + 2``, free write in ``n + 16``, ``HOLD_DISTANCE``
in ``lisr_pkg``). The merge counts the holds in flight and asks for one only
while the waiting writes outnumber them. The two writes of a return ask for
holds in the two cycles after it reaches the head of the buffer, so the
return is written at most 16 cycles after that.
The buffer holds four returns so that a sub-core waiting for its port does not
stop returns for the others at ``texret_ready``.

The w scoreboard
~~~~~~~~~~~~~~~~

The scoreboard holds no w, pending or ready for each of the 32 quads. A
position's dispatch sets pending, and a delay line makes the quad ready ten
cycles later. One delay line serves all quads, since at most one position is
dispatched in two cycles. Core reset sets every quad to no w. Each rule of the
interface document has a case that fails without it:

- An attribute waits while its own request or an older one holds an
  undispatched position of its quad. The rotation can offer an attribute's bank
  before its position's, and the attribute would then read the previous w of a
  reused quad ID, or an undefined w after reset.
- An attribute waits until w is ready, since the w table is written only when
  the broadcast arrives.
- A position waits while its quad's w is pending. Otherwise a second position
  of a reused ID could be dispatched before the first w arrives, the quad would
  be marked ready by the first, and a later attribute would read the first w.
- A position waits while an older request holds any component of its quad, so
  a reused ID never replaces a w that older attributes still need.
- A component whose quad has no w is dispatched and counts a w error, so a
  faulty sub-core cannot stop the core.

Throughput
~~~~~~~~~~

Each bank takes one component every two cycles and evaluates two pixels in
each cycle, so with every bank busy::

   8 banks x 2 pixel-components per cycle = 16 pixel-components per cycle

The sustained workload issues, from every sub-core, quads of eight components
(a position and seven attributes on slots 0 to 7) that all write the register
file. Sub-core ``p`` meets bank 0 in cycles ``8k + 2p``. It dispatches one
component per cycle, so one quad takes eight cycles, and the four sub-cores
send their positions in cycles ``8k``, ``8k + 2``, ``8k + 4`` and ``8k + 6``,
which is exactly one position every two cycles.

Counting the cycles of sub-core ``p`` from ``2p``, its positions go out at
``8m`` and it meets bank ``j`` in cycles ``8i + j``. Attribute ``j`` of quad
``m`` is eligible from ``8m + 10`` and is dispatched in the first cycle ``8m +
j + 8i`` at or after that, so quad ``m`` dispatches attributes 2 to 7 in ``8m +
10`` to ``8m + 15`` and attribute 1 in ``8m + 17``. The request then leaves the
queue, its slot is refilled in the next cycle, the new request passes the
first allocation stage in the cycle after, and it can be dispatched in the
cycle after that. With a loop of ``L`` cycles and a window of ``W`` requests,
the position of request ``m + W`` must be dispatchable in its cycle
``8(m + W)``::

   8m + L + 7 + 3 <= 8(m + W)     so    L <= 8W - 10

   W = 2    L <= 6     fails the 10-cycle loop
   W = 3    L <= 14
   W = 4    L <= 22    12 cycles to spare

With a window of four every bank takes a component in each of its cycles, so
the core sustains 16.0 pixel-components per cycle. A quad ID is reused after
eight quads of a sub-core, 64 cycles later, when its w has long been ready, so
the position rules never hold this workload.

Arithmetic
----------

The interface document's Arithmetic section fixes every operation and rounding.
The order serves the hardware. The pixel centre ``x + 0.5`` becomes the odd
integer ``2x + 1`` (1 to 63), so each product is an FP32 value times an exact
6-bit integer, and the factor 0.5 is an exponent decrement. Pixels 0 and 1 of
a half share y, so a bank needs two ``a`` multipliers and one ``b`` multiplier.
The two products are formed in one stage. Each FP32 addition is split into
alignment and addition in one stage and rounding in the next, and the
halving is done with the rounding of ``ax + by``, which gives five evaluation
stages. The multiplication by w takes two stages, two 24 x 12 partial
products and then their sum with the rounding. It comes last, so a position
component passes that step unmultiplied and is written as the plain plane
value.

.. include:: reciprocal.rst

Plane-equation entries and parity
---------------------------------

An entry is 128 bits in two ``fakeram_256x64`` macros: coefficients a and b in
the first, and c, the tag and the parity in the second. Triangle setup
supplies the parity with the entry, so a fault anywhere between setup and the
read (setup router, holding register, SRAM write, storage, read path) is seen
when the entry is read. Parity bit ``k`` covers payload bits ``k``, ``k + 16``
and so on, so the 16 groups interleave. Any error confined to 16 adjacent bits
flips at most one bit of each group and is always caught, as is any odd number
of errors in one group. Two errors 16 bits apart in one group are not caught.
The tag check catches a read of an entry that triangle setup has not yet
rewritten for the current primitive. A fault of either kind is counted and the
component is still written, so the pipeline never changes its timing on an
error.

Resets
------

``rst_n`` is the shader core's reset. ASAP7 has no scan flip-flop with an
asynchronous reset, so ``rst_n`` passes a two-stage synchronizer in the top and
is then used synchronously through a pipelined tree of two registers: one at
the spine centre, then one for each bank (placed at the bank and driving its
``rst`` port) and one for the top's units. The banks and the top's units
therefore enter and leave reset in the same cycle. A bank drives its outputs
from registers that go low from the cycle after ``rst`` is first high, and it
drops a setup write still in its holding register. A request accepted in the
first cycle after reset reaches its bank's input register at the end of the
third cycle after that. Stage data registers are not reset, only valid bits
and control state, and the reset also covers the drain of the longest
pipeline.

A setup write reaches its bank at most six cycles after it is accepted and
the SRAM within two more (see Setup visibility). The reset reaches the setup
router and the banks four cycles after ``rst_n`` falls, counted as in the
interface document's Resets section, so a write accepted in the last few
cycles before the fall can be lost. The interface's bound of 16 cycles covers
this with margin.

The minimum length of 64 ``clk`` cycles covers, in ``clk`` cycles::

   entry    1 sampling + 2 synchronizer + 2 tree                 =  5
   drain    issue to texture request                              = 19
   crossing (3 ring cycles + 1 for phase) x 10 ns / 1.176 ns     = 35  (34.01 rounded up)
   length   5 + max(19, 35)                                       = 40  <= 64

The crossing term sets the length. It is the handshake between the ring and the
core. Core reset forces the core's side of both crossings (the request of the
counters' crossing and the acknowledge of the CONTROL crossing) to zero. The
ring side must see that level through its two-stage synchronizer and answer
before the core leaves reset, or the core could change its held word while
the ring side still captures it. This takes three ring cycles, plus one for
the phase between the clocks.

``ring_rst_n`` is synchronous to ``ring_clk`` and common to the whole ring
chain, so it needs no synchronizer and every node leaves reset in the same ring
cycle. It drives the ring unit's registers directly, and its port budget of
4 ns leaves 6 ns for that fan-out. It returns CONTROL to 0x00000007 and forces
the ring's side of the CONTROL crossing to zero. The ring's copy of the status
counters ignores it, so a counter read right after a ring reset still returns
a recent value. The minimum of four ring cycles covers::

   node pipeline (ring_in to ring_out)                  2 ring cycles
   crossing handshake, ring side synchronizer + answer   3 ring cycles
   length   0 + max(2, 3)                               = 3  <= 4

On the core side the ring's request is seen through a two-stage synchronizer in
two ``clk`` cycles (2.4 ns), within the first ring cycle.

Control values cross from the ring to the core, and the counters from the core
to the ring, by a two-phase handshake, in which every edge of the request
carries a word. The sending side takes a new word and toggles the request as
soon as the acknowledge of the previous word has come back through its
synchronizer, so it sends continuously. Its held word is not reset, so a reset
of either side cannot change it under a pending capture. CONTROL stores only
bits 8 and 2:0, and the core uses the register defaults until the first
transfer after its reset arrives. After a reset of either domain the two sides
therefore agree again within one or two transfers. A transfer takes three ring
cycles, so a write to CONTROL waits at most for the transfer in flight and then
its own (six ring cycles) plus two ``clk`` cycles, within the eight ring cycles
that the interface allows.

Clocks, scan and clock gating
-----------------------------

``clk`` enters at the middle of the south edge and rises through the centre
channel to the spine, where the trunk starts.

Clock tree
~~~~~~~~~~

``clk`` is built as one tree over both levels. A trunk in the top carries it
from the port to the eight partition clock pins and to the root of the top's
own tree. Each partition has its own tree behind its clock pin, and the top's
own registers are balanced to the partitions' registers, not to their pins.
Every flip-flop and SRAM clock pin of both levels, in every placement, must
then arrive within one window at the slow corner.

.. list-table:: Clock arrival at the slow corner (ps)
   :header-rows: 1

   * - share
     - plan
   * - trunk, ``clk`` port to each partition clock pin
     - the eight pins within 6 of each other, upper (R0) and lower (MX) rows
       alike
   * - partition, clock pin to register or SRAM
     - 222 to 280, median 245 (routed partition)
   * - top's own registers, gated and free
     - from 18 before to 35 after the partitions' median register
   * - every sink of both levels
     - inside a window at most 80 wide that ends at 560 or earlier
   * - clock slew at every clock pin
     - at most 60, at the slow and the typical corner

The window leaves 20 ps of the specification's 100 ps of skew for on-chip
variation and for the difference between the clock-tree stage's estimate and
the routed tree, and 35 ps below the 595 ps insertion limit. The partition's
own spread (58 ps, measured on its routed database) takes most of the window,
so the trunk and the top's own tree must add little to it. The partition's
range is read from the timing-model session of the routed partition
(``lisr_bank.latency.tcl`` beside its views), the same database that the top
is timed with.

Trunk
^^^^^

The trunk is an H-tree of BUFx24 cells along the spine's middle line. A root
buffer stands at the foot of the spine, where the centre channel from the
``clk`` pin meets it, and drives a buffer at the middle of the spine. From
there the trunk has a buffer about every 60 um: one on each side, one for each
half of the die, midway between its two columns, and one tap for each
column. A tap stands on the spine's middle line at its column's x and drives
the clock pins of the upper and the lower partition over two wires of equal
length (about 40 um each), so the mirrored row gets the same arrival as the
upper one. Short stages keep a difference in routing between two branches to
a few picoseconds. A trunk whose two halves hung on one 160 um wire from the
root reached the east columns 34 ps after the west ones once routed.

Gated and free branches
^^^^^^^^^^^^^^^^^^^^^^^

Inside a partition the 82 clock gates and the two SRAM clock pins are sinks
of the root's tree, beside each other, and every branch whose mean arrival
lies more than 8 ps before the partition's median is lifted by a delay buffer
ahead of its gate (BUFx2) or its SRAM (BUFx8). The SRAMs therefore sit on the
register tree and arrive with the registers (470.9 and 480.1 ps in
``u_bank0`` against its registers' median of 490.7 ps, routed).

In the top the builder gives the clock gates a tree of their own, ahead of
their branches, and pads the shorter branches with its own delay buffers.
Every clock buffer whose loads see more than 45 ps at the slow corner is then
upsized, since the builder sizes against the library's slew limit. The top's
own tree hangs on the trunk's middle buffer, so the root and that buffer are
common to the registers of both levels. Delay goes to the top's root until
the top's latest branch lies at least 5 ps after the partitions' median
register, and to the trunk while it lies more than 35 ps after it, but only
as long as the partitions' latest register stays 30 ps inside the window's
end. A clock gate whose sinks arrive within 25 ps of the window's end takes an
ICGx3. Then every branch of the top that arrives more than 18 ps before that
median, a gated branch at its gate's clock pin and an ungated one at its leaf
buffer, is lifted by BUFx2 delay buffers. A lifted branch can pass its goal by
most of a delay buffer, so no goal of the useful skew below lies within 30 ps
of the window's end. The clock-tree stage checks its estimated sinks of both
levels against the window, the partitions' sinks counted from their clock pins
with the partition's earliest and latest insertion, and the global-route stage
checks them again on its own parasitics against the specification's 100 ps
of skew and 595 ps of insertion. Each stage writes its verdict to a report and
the flow goes on, so that a tree that misses reaches sign-off with its
figures, and ``make signoff`` fails on either report unless it reads met.

Far sinks
^^^^^^^^^

At both levels, a register, clock gate or SRAM clock pin that lies more than
40 um from its clock net's driver gets a BUFx4 of its own beside it, shared
with the net's other far sinks within 8 um of it, before the buffers are
sized and the branches balanced. Placement leaves some registers of a gated
group far from the rest, and the builder still puts them on the group's
leaf: a setup register 52.6 um from its leaf's BUFx12 read 63.46 ps of clock
slew in the partition's sign-off, which a larger driver did not mend, since
the slew lay in the wire. Behind their own buffer such registers arrive
about 15 ps after their leaf's others (record: Eighth layout pass: the partition signed off, the top built again to its detailed route).

In the top a far sink then joins the nearest leaf buffer under the same clock
gate, or the same trunk tap, that lies within 40 um of it, and a far-sink
buffer left without sinks is removed. A far-sink buffer that is kept and
whose sinks arrive within 5 ps of the window's end moves to its leaf buffer's
input, one stage up, if it lies under a clock gate, and elsewhere only when
its sinks arrive after the window's end, since its long wire then slows the
other branches of its new net. This step and the gates' step run twice.

Useful skew
^^^^^^^^^^^

The top's worst setup paths run from the offer stage's ``offer_position``
registers to the dispatch registers (``g_dispatch[*].stored``) and to the
queues' ``entry_remaining``. The capturing groups have 323 ps and 860 ps of
setup slack on the paths that leave them but only about 35 ps of hold slack
on the paths into them. The eight dispatch branches are gated, one gate
each, so their goal is set 20 ps after the partitions' median, which keeps
them inside the window and leaves about 15 ps of hold. ``offer_position`` is
ungated and shares its leaf buffers with registers that launch the same
allocator paths, so it gets no offset.

The issue ports' capture registers (the offer stage's ``entry_has_w``,
``entry_pending`` and ``same_quad``, and the queues' ``entry_remaining``)
take each leaf's share of them behind a BUFx12 of their own, unless they
already arrive by their goal, which is set 35 ps after the partitions' median,
or 30 ps before the window's end if that is earlier. The ports' input delay counts from
the register nearest the mean arrival, which in the tenth pass's tree came
101 ps after ``entry_has_w``'s early clock, and these registers launch paths
with at least 279.5 ps of setup slack. ``entry_remaining`` also captures the
allocator's loop, which gains by the same lift (record: Issue-port capture:
write select and capture clocks).

The reciprocal's third stage (its ``result`` registers, with ``stage3_quad``
and ``stage3_half``) captures the stage's truncated product and offset sum
and launches only into the broadcast register. On the ninth pass's
global-route database, timed on placement estimates, the paths into it read
-38.5 ps and the paths out of it +866.1 ps, with its capture clock 89 ps
ahead of the second stage's launch clock (early against late arrival). Its
gated branch's goal is set as the issue ports' capture registers' goal, so it
stays inside the window. On the
tenth pass's clock-tree estimates the paths into it went from -9.3 ps to
+16.8 ps, and its hold slack is 11.2 ps (record: Tenth layout pass).

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan uses SDFH flip-flops, which replace the synthesized flip-flops and are
stitched by script, with 37 chains in all. Each bank has four chains of about
1,400 flip-flops (chains ``4b`` to ``4b + 3``), the top has four ``clk`` chains
of about 2,100 and one ``ring_clk`` chain of 155. No chain mixes clocks and no chain
ends on a synchronizer's first stage. A chain keeps each clock gate's
flip-flops together, since every shift step between two gated branches needs
hold buffers for their skew. SDFHx1 has only an inverted output, so
the stitching takes QN to the next scan input and a chain of odd length
delivers its input inverted. The longest chain, one of the top's, shifts in
about 2,100 cycles, 21 us at the 100 MHz shift clock. The scan ports stand in the RTL with
``scan_out`` driven low, so the partition's LEF and RTL agree.

Clock gates are ICG cells behind the wrapper ``lisr_clock_gate``, with the test
enable on ``scan_en``, so every gated register shifts. The w table is gated by
quad and half (64 gates of 64 flip-flops), and the pipeline stages and output
registers are gated by their valid bits.

Floorplan
---------

Two rows of four partitions face the horizontal spine. ``u_bank0`` to
``u_bank3`` form the upper row, west to east, at R0, and ``u_bank4`` to
``u_bank7`` the lower row below them at MX, so every partition's pins face the
spine. Partitions route on M1 to M6 with signal pins on M5. The top routes on
M1 to M7, over the partitions on M7 only. M8 and M9 carry power.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized from the synthesized cell area at the specification's
utilization of 54%, with the two macros counted in. The floorplan stage of
run ``build/lisr_bank`` (log ``2_floorplan.log``) reads the area from the
synthesized netlist, takes a square core on the 1.728 um and 0.54 um steps
and adds a margin of 1.728 um at the west and east edges and 1.62 um at the
north and south edges::

   cells         36,184, mean 0.1317 um2                          = 4,766.0 um2
   macros        2 x 16.72 um x 42.0 um                           = 1,404.5 um2
   core needed   (4,766.0 + 1,404.5) um2 / 0.54                   = 11,426.9 um2
   core width    62 x 1.728 um                                    =  107.136 um
   core height   198 x 0.54 um                                    =  106.920 um
   utilization   6,170.5 um2 / 11,455.0 um2                       =   53.87 %
   die width     107.136 + 2 x 1.728 um                           =  110.592 um
   die height    106.920 + 2 x 1.62 um                            =  110.160 um

The plan sized the partition at 95.04 um square from 26,000 cells at an
assumed mean of 0.1334 um2. The measured mean of 0.1317 um2 is close to it,
so the larger outline follows from the cell count alone. The width is a
multiple of 1.728 um, the smallest length on the 0.054 um site grid and the
0.048 um M5 and 0.064 um M7 track grids, so every placed copy keeps its pins
and sites on the top's grids. The height is a multiple of two rows, so a
mirrored copy keeps the power rails in order. The outline is fixed at RTL
freeze from the count at that time.

Inside a partition
~~~~~~~~~~~~~~~~~~

In the partition's own frame the spine edge is the south edge. The two macros
stand at the two far corners with their 42 um pin edges facing the middle of
the partition: the west one at (1.728, 66.528) at MY and the east one at
(92.144, 66.528) at R0 (run ``build/lisr_bank``). Their upper edges lie at the
core's upper edge, with the origin on the 0.048 um M4 track grid, which puts
their M4 pins on the M4 tracks. A halo of 2.16 um on every side leaves room for
the hold buffers of the SRAM inputs. Data flows from the request and setup
pins on the spine edge to the SRAMs, back through the evaluator and the w
multiplier, and out of the result pins on the same edge. The w table sits
between the spine edge and the multiplier.

The 361 signal and clock pins lie on the spine edge on M5, from 1 um inside
the core's west edge to 1 um inside its east edge (x = 2.75 to 107.87 um).
``clk`` and ``rst`` are at the middle of the edge (``clk`` at x = 55.31 um).
West of them lie the setup, request, w and scan input pins (267), east of them
the result, status and scan output pins (92), each group in bus order.

Spine
~~~~~

The spine height is set by the horizontal wiring in its east half, not by cell
area. Counted from the interface document's port widths, that half carries::

   bank buses    4 x (req 53 + res 86 + err 2 + rst 1 + setup valid and ready 2)   = 576
   w broadcast   71
   setup bus     entry 8 + data 128                                                 = 136
   texture       texreq 337 + texret 274                                            = 611
   scan          4 x 8 + scan_en 1                                                  =  33
   total                                                                            = 1,427

The horizontal routing layers above the cells are M4 (0.048 um pitch) and M6
(0.064 um pitch) in the kit's technology LEF. The long buses may take half the
tracks, which leaves the other half for the M6 straps of the spine's own
grid, the centre units' wiring, the clock trunk and the router's detours::

   track supply   1 / 0.048 um + 1 / 0.064 um  = 20.83 + 15.63   = 36.46 tracks/um
   height at 50 % 1,427 / (0.5 x 36.46 tracks/um)                = 78.28 um
   chosen         148 x 0.54 um                                  = 79.92 um
   use            1,427 / (79.92 um x 36.46 tracks/um)           = 49.0 %

The top's estimated 54,000 to 56,600 cells (about 7,100 to 7,500 um2 at the
bank's measured mean of 0.1317 um2) and the repeaters (about 710 um2) take
about a fifth of the spine's 38,392 um2 on the trial die, so cell area does
not set the height. These areas are estimates until the top's own synthesis. The first top-level global route must confirm the
height before RTL freeze. Carrying the destination fields in a delay line at
the centre instead of through the banks, which the fixed latency allows, would
narrow every bank bus if the route fails.

The repeater count is estimated from BUFx4 every 73 um of routed wire (the
spacing that the port budgets use)::

   bank buses      8 x 144 wires x 2 repeaters (3 at corner banks, 1 at inner)  = 2,304
   w and setup     207 wires x about 10 repeaters (trees to eight banks)         = 2,070
   texture         611 wires x 3 repeaters (centre to east end)                  = 1,833
   setup port      141 wires x 3 repeaters (west end to centre)                  =   423
   scan            65 wires x 5 repeaters                                        =   325
   total                                                                         = 6,955

Channels and die
~~~~~~~~~~~~~~~~

The channels between partitions of one row are 10.368 um wide (6 x 1.728 um),
within the specification's 12 um. They hold no cells of their own except the
clock trunk's buffers in the centre channel. A margin of 3.456 um (2 x 1.728 um)
on the west and east edges and 2.16 um (4 x 0.54 um) on the north and south
edges keeps the partitions on grid. With the partition of 110.592 x 110.160 um
from the first floorplan (see Partition outline), the die is::

   width    3.456 + 4 x 110.592 + 3 x 10.368 + 3.456 um   = 480.384 um   (278 x 1.728 um)
   height   2.16 + 110.160 + 79.92 + 110.160 + 2.16 um    = 304.56 um    (564 x 0.54 um)
   area     480.384 um x 304.56 um                         = 0.1463 mm2

This is the trial die, which stands until RTL freeze, when the outline is
fixed from the partition's count at that time. The planned partition of
95.04 um gave 418.176 x 274.32 um (0.1147 mm2).

.. list-table:: Partition placements (lower left corner of the placed outline, um)
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
   * - ``u_bank0``
     - 3.456
     - 192.24
     - R0
   * - ``u_bank1``
     - 124.416
     - 192.24
     - R0
   * - ``u_bank2``
     - 245.376
     - 192.24
     - R0
   * - ``u_bank3``
     - 366.336
     - 192.24
     - R0
   * - ``u_bank4``
     - 3.456
     - 2.16
     - MX
   * - ``u_bank5``
     - 124.416
     - 2.16
     - MX
   * - ``u_bank6``
     - 245.376
     - 2.16
     - MX
   * - ``u_bank7``
     - 366.336
     - 2.16
     - MX

On the trial die the spine runs from y = 112.32 to 192.24 um, with its middle
at 152.28 um, and the die centre is at x = 240.192 um. The top's units sit at the spine centre,
the sample builder beside the merge. The texture port registers are at the
east end, the setup input register at the west end, and the ring node at the
centre near the south clock pin.

Top-level pins
~~~~~~~~~~~~~~

.. list-table:: Pins of the top by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - placement
   * - north
     - ``issue0`` to ``issue3`` (``_valid``, ``_ready``, ``_data``),
       ``rfwrite0`` to ``rfwrite3`` (``_valid``, ``_data``)
     - 844
     - M7, every second track, 108.0 um centred on the die, grouped by
       sub-core (211 pins, 27.0 um each), sub-core 0 at the west
   * - east
     - ``texreq_valid``, ``texreq_data``, ``texret_valid``, ``texret_ready``,
       ``texret_data``
     - 611
     - M4 and M6 alternating, every third track, within 59 um centred on the
       spine
   * - west
     - ``setup_valid``, ``setup_ready``, ``setup_slot``, ``setup_data``
     - 141
     - M4, every third track, 20.3 um centred on the spine
   * - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 145
     - M7, every second track, 18.6 um centred on the die, ``clk`` at the
       middle

The north and south port wires run straight down or up in M7 to the spine.
Over the upper row the north band crosses ``u_bank1``, the centre channel and
``u_bank2`` and uses half of the M7 tracks in its 108 um, so the top's M7
straps over those partitions must leave every second track free there.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition has M1 and M2 rails and M5 and M6 straps, and its supply pins are
its M6 straps. M5 straps cross the SRAMs' M4 supply pins. The top adds M7
straps over everything, joining the partitions' M6 to M8, and M8 and M9 straps
above. Power enters through bumps on a 50 um grid for each rail, the two rails'
grids offset by half a pitch in both directions, which gives about 55 bumps
per rail on the trial die. A bump stands only where its 16 um pad lies inside
the die with 8 um to spare. Each bump is modelled as the source points on the M9
straps under its pad, so each rail's M9 straps are at most 16 um apart.
The sign-off configuration feeds each rail at these points, three along each
M9 strap under a pad, written from the top's power grid by ``make
bump-sources`` (45 VDD and 60 VSS bumps).

The specification's 3% static drop per rail is split as 0.5% inside a partition
and 2.5% in the top, with each SRAM counted at 2.5 mW. A partition's own drop is
small because its straps are short and fed from the top's M7 at every strap.
Most of the drop lies in the thin M9 between bumps, which is the top's share.

Port budgets
------------

Every ``lisr_bank`` port is registered inside the partition, and every net
that reaches it comes from, or goes to, a register in the top. One budget holds
for all eight placements. The maximum delays come from the longest hop (a
corner bank) at the slow corner, and the minimum delays from the shortest hop
(an inner bank) at the fast corner. Delays are counted from the mean clock
arrival at the partition's registers, and ``clk`` is 1,176 ps in the func mode
and 10,000 ps in the shift mode.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1

   * - interface
     - ports
     - direction
     - mode
     - max
     - min
   * - req
     - ``req_valid``, ``req_data``
     - input
     - func
     - 550
     - 25
   * - w
     - ``w_valid``, ``w_quad``, ``w_half``, ``w_data``
     - input
     - func
     - 580
     - 25
   * - setup
     - ``setup_valid``, ``setup_entry``, ``setup_data``
     - input
     - func
     - 550
     - 25
   * - setup
     - ``setup_ready``
     - output
     - func
     - 480
     - -25
   * - res
     - ``res_valid``, ``res_data``
     - output
     - func
     - 480
     - -25
   * - err
     - ``err_parity``, ``err_tag``
     - output
     - func
     - 480
     - -25
   * - rst
     - ``rst``
     - input
     - func
     - 550
     - 25
   * - scan
     - ``scan_in``, ``scan_en``
     - input
     - shift
     - 4,600
     - 0
   * - scan
     - ``scan_out``
     - output
     - shift
     - 4,600
     - 0

In the func mode ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out``
take the req and res budgets.

Derivation
~~~~~~~~~~

The hop lengths follow from the floorplan. They were taken on the planned
die, with 95.04 um partitions and their pins within 51.98 um of the middle of
the spine edge. On the trial die the pins spread over the whole edge, and a
corner bank's farthest pin lies about 234 um from the die centre in x instead
of 184.1 um. The budgets below are therefore derived again from the trial
floorplan before RTL freeze. The top's registers for a bank may sit up to
20 um from the die centre::

   corner   pin 184.1 um from the centre in x, 20 um register spread, 39.96 um in y   = 244.1 um on the top's side
            plus up to 15 um inside the partition                                     = about 260 um
   nearest  pin 26.7 um from the centre in x, less 20 um, 39.96 um in y               =  46.7 um on the top's side
            from the centre register, plus up to 15 um inside the partition            = about 80 um

A routed wire is taken as 1.2 times the Manhattan length. Delays come from the
kit's RVT Liberty tables at SS and FF and the extraction rules' M4 wire
(20.3 ohm/um, 0.189 fF/um), with the Elmore delay of the wire in full at SS and
at 0.69 of it at FF::

   BUFx4 stage, 73.2 um at SS              79.6 + 11.0 ps     = 90.6 ps   (output slew 66 ps)
   BUFx4 stage, 46.7 um at FF              29.9 + 3.3 ps      = 33.1 ps
   SDFHx1 clock to QN                      106 ps at SS (3 fF), 47 ps at FF (2 fF)
   SDFHx1 setup at SS                      40 ps (70 ps data slew)
   SDFHx1 hold at FF                       5.3 ps

The top's register may be clocked up to 50 ps from the partition's mean
arrival, either way. This offset covers the top's registers (25 ps from the
overall mean) and the partition's mean (10 ps from it, half the trunk's spread),
with 15 ps to spare. Delays on the top's side take the 5% derate of sign-off,
late at SS and early at FF::

   corner route      1.2 x 244.1 um = 292.9 um, 4 stages of 73.2 um       = 362.4 ps
   input max         50 + 1.05 x (106 + 362.4)                             = 541.8 ps   -> 550
   output max        50 + 1.05 x 362.4 + 40                                = 470.5 ps   -> 480
   w input max       one more stage for the eight branches, 5 x 78.8 ps
                     50 + 1.05 x (106 + 394.0)                             = 575.0 ps   -> 580

Maximum delays are rounded up, so that either side meets the other's worst
case. With an input budget of 550 ps a partition keeps
1,176 - 35 - 550 = 591 ps from its input pin to its first register, and with an
output budget of 480 ps it has 661 ps from its clock to its output pin. Both are
far more than a registered port needs, so the spine hop fits in one cycle with
margin. The top must keep its side of the nearest hop at least one buffer
stage long, which flat timing at FF checks.

The scan ports reach the south edge directly. The longest path runs from the
south pins to a corner bank of the upper row (361.2 um, 433.5 um routed, five
BUFx4 stages of 102.5 ps at SS) and the shortest to an inner bank of the lower
row (123.9 um, two stages of 40 ps at FF). The top's shift-mode port delay is
4,000 ps::

   scan max     4,000 + 50 + 1.05 x 512.4                = 4,588 ps   -> 4,600

The minimum delays were first taken from a hand estimate of the nearest hop
(25 ps at the inputs, -25 ps at the outputs). Flat timing of the routed
levels showed that they did not cover the clock window, and they are now
derived from measured hops below.

Minimum delays
~~~~~~~~~~~~~~

The minimum delays protect hold on every path that crosses the partition's
edge. Each level closes its own hold against them: the partition against its
port budgets, the top against its own port minimums and the partition's fast
timing model. Flat timing of both routed levels then agrees with both, as long
as the clock tree keeps to its plan and the top keeps each spine hop at least
as long as measured below. Like the maxima, the minimums count from the early
clock arrival at the partition's reference register (the register nearest the
mean arrival of its own registers).

The clock plan places every flip-flop and SRAM clock pin of both levels in one
window of width W at the slow corner, with W = 80 ps. At the fast corner the
window is taken as 0.75 W, since the routed levels' skew scaled by 0.73 and
their insertion delay by 0.69 from SS to FF. The 5% derates of sign-off widen
the window on the clock paths that a launching and a capturing register do not
share, which is everything after the input wire of the ``clk`` pin. A
partition's own analysis starts its clock at its clock pin, so the derate on
the trunk up to that pin is seen only flat. This gives, for corner c::

   input min    X  <=  min over SS, FF of  (t_cq + t_hop) - 0.95 W_c - 0.10 (P_c - K_c)
   output min   Y  <=  min over SS, FF of  t_back - t_hold - 1.05 W_c - 0.10 (I_c - K_c)
   scan in      X  <=  min over SS, FF of  t_wire - 0.95 W_c - 0.10 (P_c - K_c)
   scan out     Y  <=  min over SS, FF of  t_wire - 0.95 W_c
   top ports    minimum = -0.95 f W

.. list-table:: Terms of the minimum delays
   :header-rows: 1

   * - term
     - meaning
     - SS
     - FF
   * - W_c
     - window of all clock arrivals
     - W
     - 0.75 W
   * - t_cq + t_hop
     - shortest early delay from the clock pin of a top register to the
       partition's pin, over all eight placements
     - measured
     - measured
   * - t_back
     - shortest early delay from the partition's output buffer to a top
       register
     - measured
     - measured
   * - t_hold
     - largest hold time of a capturing top register (SDFHx1)
     - 15.5 ps
     - 10.4 ps
   * - t_wire
     - shortest early delay between a scan port and a partition's scan pin
     - measured
     - measured
   * - P_c
     - trunk delay from ``clk`` to a partition clock pin (its budget)
     - 300 ps
     - 207 ps
   * - I_c
     - mean insertion delay
     - 478 ps
     - 328 ps
   * - K_c
     - input wire of the ``clk`` pin, shared by every path
     - 44 ps
     - 21 ps
   * - f
     - partitions' share of the ``clk`` sinks (44,136 of 52,612)
     - 0.839
     - 0.839

For an input, the launching top register may be clocked up to W_c before the
reference register, and flat timing derates the partition's trunk late while
the launch is derated early. For an output, the partition guarantees that its
pin changes no earlier than -Y after the reference register's early arrival,
and a capturing top register may be clocked up to W_c after it, derated late.
The partition therefore carries the whole window and the derates in its own
hold buffers, and the top's side needs no delay beyond its measured hops.

The measured terms come from flat sessions of the routed levels of the sixth
layout pass (sign-off parasitics, eight placements, ``func`` mode, which also
times the scan pins). The offsets between launching or capturing registers and the
reference register are given for comparison only. The derivation uses the
window in their place, and the routed clock tree of that pass is wider than
the window (skew 122.7 ps at SS).

.. list-table:: Minimum delays of the partition ports, W = 80 ps (ps)
   :header-rows: 1

   * - ports
     - corner
     - register offset from the reference
     - shortest delay
     - bound
     - budget
   * - ``req_valid``, ``req_data`` (in)
     - SS / FF
     - -17.4 to 61.7 / -36.3 to 28.6
     - 105.3 / 55.0
     - 3.7 / -20.6
     - -25
   * - ``w_valid``, ``w_quad``, ``w_half``, ``w_data`` (in)
     - SS / FF
     - -6.9 to 54.0 / -26.5 to 16.0
     - 98.0 / 52.2
     - -3.6 / -23.4
     - -25
   * - ``setup_valid``, ``setup_entry``, ``setup_data`` (in)
     - SS / FF
     - -4.7 to 31.0 / -26.0 to 7.2
     - 90.7 / 47.6
     - -10.9 / -28.0
     - -30
   * - ``rst`` (in)
     - SS / FF
     - -10.3 to 69.7 / -31.3 to 42.5
     - 86.9 / 44.7
     - -14.7 / -30.9
     - -35
   * - ``scan_in``, ``scan_en`` (in, both modes)
     - SS / FF
     - from the top's ports
     - 89.6 / 53.8
     - -12.0 / -21.8
     - -25
   * - ``res_valid``, ``res_data``, ``err_parity``, ``err_tag`` (out)
     - SS / FF
     - -14.5 to 150.7 / -38.0 to 97.0
     - 44.1 / 27.7
     - -98.8 / -76.4
     - -100
   * - ``setup_ready`` (out)
     - SS / FF
     - 60.9 to 96.7 / 21.1 to 50.4
     - 43.5 / 28.8
     - -93.0 / -71.8
     - -95
   * - ``scan_out`` (out, shift)
     - SS / FF
     - to the top's ports
     - 113.1 / 74.2
     - 37.1 / 17.2
     - 0

The status outputs alone would allow -45 ps and take the result's -100 ps.
In the ``func`` mode ``scan_out`` keeps -25 ps. Each budget is its bound
rounded down to 5 ps.

The top's ports see the mean arrival of the whole core, of which the
partitions hold the share f. With the partitions as timing models, the top's
own session counts only its own registers. On the sixth pass their mean lay
26.4 ps after the core's at SS (504.3 against 477.9 ps), which is the gap
between the top's own hold at the issue ports (-25.9 ps) and flat hold
(-51.9 ps). The top had been balanced to the partition's global-route
estimate, about 30 ps later than the routed partition. The top's port
minimums are the specification's (0 ps), so the clock plan centres the top's
registers on the routed partition's median register, which keeps the two
means together. Flat timing of the routed levels checks this.

The fast view of the partition is written in a session of one corner from
constraints without the driving cell, as it must be. ``write_timing_model``
leaves out the derates, so the view's hold constraints lie up to 20.6 ps
below the partition's own requirement and its clock-to-output 13.5 to 21.8 ps
above the partition's early arrival, of which the top's own 5% derate takes
back about 10 ps. The top therefore reads hold at the partition's pins up to
about 20 ps better than flat timing does. The budgets above do not rest on the
view, since a partition that meets them keeps flat hold at its pins whatever
the view reads.

Top-level port delays
~~~~~~~~~~~~~~~~~~~~~

The top's port delays are the specification's limits, counted from the mean
clock arrival at the top's registers. The east and west ports are registered at
the ends of the spine. The north ports are registered at the spine centre after
an unbuffered M7 wire of 152 um across the upper row on the trial die, and the
south ports after a wire of the same length across the lower row.

.. list-table:: Top-level port delays (ps)
   :header-rows: 1

   * - ports
     - direction
     - clock
     - max
     - min
   * - ``issueN_valid``, ``issueN_data``
     - input
     - ``clk``
     - 530
     - 0
   * - ``issueN_ready``
     - output
     - ``clk``
     - 530
     - 0
   * - ``rfwriteN_valid``, ``rfwriteN_data``
     - output
     - ``clk``
     - 470
     - 0
   * - ``texreq_valid``, ``texreq_data``
     - output
     - ``clk``
     - 640
     - 0
   * - ``texret_valid``, ``texret_data``
     - input
     - ``clk``
     - 640
     - 0
   * - ``texret_ready``
     - output
     - ``clk``
     - 640
     - 0
   * - ``setup_valid``, ``setup_slot``, ``setup_data``
     - input
     - ``clk``
     - 590
     - 0
   * - ``setup_ready``
     - output
     - ``clk``
     - 590
     - 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - input
     - ``ring_clk``
     - 4,000
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - output
     - ``ring_clk``
     - 4,000
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - ``clk``
     - 470
     - 0
   * - every port in the shift mode
     - both
     - ``clk``, ``ring_clk``
     - 4,000
     - 0

The ring ports take 40% of the 10 ns ring period. The tightest top port is an
issue input. Its wire of 152 um across the upper row adds about 125 ps to the
530 ps budget (100 ps at the planned 137 um, scaled as the square of the
length), against 1,176 - 35 - 40 = 1,101 ps available.
