Lenticular-ISR interface
========================

This document specifies what is seen at the ports of ``lisr_top`` and of the
``lisr_bank`` partition, and at the control ring's registers. Cycle numbers
count rising edges of ``clk`` unless they name ``ring_clk``. A transfer on a
valid/ready port takes place in a cycle in which both valid and ready are high
at the rising edge. A sender holds valid and data stable from the cycle in
which it raises valid until the transfer. Every port is synchronous to ``clk``
except the ring ports, ``ring_rst_n`` and ``rst_n``.

``NUM_BANKS`` is the number of bank partitions (8 planned, 6 accepted). Bit
ranges are given as ``[msb:lsb]`` and every multi-bit field is unsigned unless
it is a floating-point value.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, synchronous to ``ring_clk``, active low
   * - ``issue0_valid`` to ``issue3_valid``
     - in
     - 1
     - request valid, one port for each sub-core
   * - ``issue0_ready`` to ``issue3_ready``
     - out
     - 1
     - request ready
   * - ``issue0_data`` to ``issue3_data``
     - in
     - 64
     - request word
   * - ``rfwrite0_valid`` to ``rfwrite3_valid``
     - out
     - 1
     - register-file write, one port for each sub-core, no ready
   * - ``rfwrite0_data`` to ``rfwrite3_data``
     - out
     - 144
     - register-file write word
   * - ``texreq_valid``
     - out
     - 1
     - texture sample request, no ready
   * - ``texreq_data``
     - out
     - 336
     - texture sample request word
   * - ``texret_valid``
     - in
     - 1
     - texel return valid
   * - ``texret_ready``
     - out
     - 1
     - texel return ready
   * - ``texret_data``
     - in
     - 272
     - texel return word
   * - ``setup_valid``
     - in
     - 1
     - plane-equation write valid
   * - ``setup_ready``
     - out
     - 1
     - plane-equation write ready
   * - ``setup_slot``
     - in
     - 11
     - attribute slot written
   * - ``setup_data``
     - in
     - 128
     - entry written, in the entry format below
   * - ``ring_in_valid``
     - in
     - 1
     - ring word valid, ``ring_clk``
   * - ``ring_in_data``
     - in
     - 32
     - ring word, ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - ring word valid, ``ring_clk``
   * - ``ring_out_data``
     - out
     - 32
     - ring word, ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 37
     - scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - scan chain outputs, driven low in the RTL

Scan chains are stitched after synthesis. Chains 0 to 31 run through the
banks (four for each bank, chain ``4b + k`` in ``u_bank<b>``), chains 32 to 35
are the top's ``clk`` chains and chain 36 is its ``ring_clk`` chain.

Issue request
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[0]``
     - op
     - 0 interpolate, 1 interpolate-then-sample
   * - ``[1]``
     - position
     - component 0 is the quad's 1/w plane (interpolate only)
   * - ``[6:2]``
     - quad
     - quad ID, owned by sub-core ``quad div 8``
   * - ``[10:7]``
     - quad_x
     - quad column in the tile (0 to 15)
   * - ``[14:11]``
     - quad_y
     - quad row in the tile (0 to 15)
   * - ``[18:15]``
     - mask
     - pixel coverage, bit ``p`` for pixel ``p``
   * - ``[29:19]``
     - slot
     - first attribute slot
   * - ``[32:30]``
     - count
     - component count minus one (interpolate only)
   * - ``[39:33]``
     - dest
     - first destination register
   * - ``[55:40]``
     - tag
     - low 16 bits of the primitive tag
   * - ``[62:56]``
     - texture
     - texture index (sample only)
   * - ``[63]``
     - reserved
     - ignored

Component ``k`` of a request (``k`` from 0 to ``count``) reads slot
``(slot + k) mod 2048`` and writes register ``(dest + k) mod 128``. Slot ``s``
lives in bank ``s mod NUM_BANKS`` at entry ``s div NUM_BANKS``. A slot of
``256 * NUM_BANKS`` or more does not exist. Its component is dropped, writes
nothing and counts a slot error.

An interpolate-then-sample request has exactly two components, s at ``slot``
and t at ``slot + 1``. Its count and position fields are ignored. Its results
go to the sample builder and the texels come back to registers ``dest`` and
``dest + 1``. Inside the core the t component carries the texture index in its
destination field.

A pixel's position in the tile is ``x = 2 * quad_x + (p mod 2)``,
``y = 2 * quad_y + (p div 2)``, and the plane is evaluated at the pixel centre
``(x + 0.5, y + 0.5)``.

Plane-equation entry
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - coefficient a (FP32)
   * - ``[63:32]``
     - coefficient b (FP32)
   * - ``[95:64]``
     - coefficient c (FP32)
   * - ``[111:96]``
     - primitive tag, low 16 bits
   * - ``[127:112]``
     - parity

Parity bit ``k`` (entry bit ``112 + k``) is even parity over payload bits
``k``, ``k + 16``, ``k + 32``, ``k + 48``, ``k + 64``, ``k + 80`` and
``k + 96``. Triangle setup supplies the whole entry, parity included, and the
core stores it unchanged. Every read checks all 16 parity groups and compares
the entry's tag with the request's tag. Either fault counts an error in the
ring's status registers and the component is still evaluated and written.

Register-file write
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - pixel 0 value
   * - ``[63:32]``
     - pixel 1 value
   * - ``[95:64]``
     - pixel 2 value
   * - ``[127:96]``
     - pixel 3 value
   * - ``[134:128]``
     - register
   * - ``[138:135]``
     - mask, copied from the request
   * - ``[143:139]``
     - quad ID

The register file takes a write in every cycle in which ``rfwriteN_valid`` is
high. Port ``N`` carries the writes of sub-core ``N`` only. An interpolated
value is an FP32 value. A texel write carries two FP16 channels in each pixel
value, the lower channel in the low half.

Texture request and return
--------------------------

.. list-table::
   :header-rows: 1

   * - ``texreq_data`` bits
     - field
   * - ``[63:0]``
     - pixel 0 s (low word) and t (high word), FP32
   * - ``[127:64]``
     - pixel 1 s and t
   * - ``[191:128]``
     - pixel 2 s and t
   * - ``[255:192]``
     - pixel 3 s and t
   * - ``[271:256]``
     - ds/dx, FP16
   * - ``[287:272]``
     - dt/dx, FP16
   * - ``[303:288]``
     - ds/dy, FP16
   * - ``[319:304]``
     - dt/dy, FP16
   * - ``[324:320]``
     - ticket
   * - ``[331:325]``
     - texture index
   * - ``[335:332]``
     - mask

The derivatives are ``fp16(s1 - s0)``, ``fp16(t1 - t0)``, ``fp16(s2 - s0)``
and ``fp16(t2 - t0)``, with the subtraction in FP32. At most one request is
sent in a cycle. The texture unit has room for 32 outstanding requests and
must take every one, so ``texreq`` has no ready. Tickets are numbered 0 to 31
and a ticket is not reused before its return has been written.

.. list-table::
   :header-rows: 1

   * - ``texret_data`` bits
     - field
   * - ``[255:0]``
     - texels, channel ``c`` of pixel ``p`` (FP16) at ``[64p + 16c + 15 : 64p + 16c]``
   * - ``[260:256]``
     - ticket
   * - ``[271:261]``
     - reserved, ignored

The texture unit returns every request, in any order. A return is written as
two register-file writes on the port of the sample's sub-core: register
``dest`` with channels 0 and 1, then register ``(dest + 1) mod 128`` with
channels 2 and 3, each with the sample's mask and quad ID. ``texret_ready``
depends only on the merge's return buffer (four returns), never on
``texret_valid`` or ``texret_data``. It is high in every cycle in which, at the
end of the cycle before, fewer than four returns had been taken and not yet
written twice.

Setup write
-----------

A setup write stores ``setup_data`` in slot ``setup_slot``. A write to a slot
that does not exist is dropped and counts a slot error. ``setup_ready``
depends on none of ``setup_valid``, ``setup_slot`` and ``setup_data``. A
component whose request is accepted on its issue port eight or more cycles
after the setup write is accepted reads the new entry. A component whose
request was accepted earlier than that can read the old or the new entry, so
triangle setup must not overwrite an entry that pending requests still read.

Arithmetic
----------

Every interpolated value is computed in FP32 with round to nearest even, in
this order, for pixel centre ``(x + 0.5, y + 0.5)``::

   ax = a * (2x + 1)
   by = b * (2y + 1)
   v  = (ax + by) * 0.5 + c
   result = v * w          (attributes, s and t)
   result = v              (the position component)

Each product and sum is rounded once. The multiplication by 0.5 is exact
except where it underflows. FP32 values follow these rules in every operation,
the reciprocal and the FP16 conversion included:

- A denormal operand is taken as zero of the same sign.
- A result whose magnitude after rounding to 24 significant bits, with an
  unbounded exponent, is below 2^-126 is returned as zero with the sign of the
  exact result. An exact zero sum is +0, or -0 when both operands are -0.
- A result beyond the largest finite value after rounding is infinity.
- Infinities follow IEEE 754. Infinity times zero and infinity minus infinity
  give NaN.
- Any NaN result, including one from a NaN operand, is the canonical value
  0x7FC00000 (FP16 0x7E00).

A difference ``a - b`` is computed as ``a + (-b)``. The FP16 conversion
rounds to nearest even at 11 significant bits, gives infinity above 65504 after
rounding, and gives zero of the same sign below 2^-14 after rounding. The
reciprocal, ``w = 1 / (1/w)`` for each pixel, is faithfully rounded by the
table algorithm of the specification's arithmetic section.
Zero gives infinity of the same sign, infinity gives zero, NaN gives NaN, and a
result below 2^-126 gives zero.

Allocation and ordering
-----------------------

Each sub-core has an issue queue of four requests, which is the allocator's
window. ``issueN_ready`` is high when the queue has a free entry. A request
leaves the queue when its last component has been dispatched or dropped. In
each cycle the allocator dispatches at most one component for each sub-core
and at most one to each bank, and a bank that took a component is busy in the
next cycle. The first two rules below decide which components are eligible;
the others hold an eligible component in a cycle. Of a
sub-core's position components only its oldest eligible one can be dispatched
in a cycle, and of its s components only its oldest eligible one.

- A component that needs w (an attribute, s or t) is eligible only when its
  quad's w is ready and no undispatched position component of its quad stands
  in its own request or an older one in the window.
- A position component is eligible only when its quad's w is not pending and
  no older request in the window holds any component of its quad.
- At most one position component is dispatched in any two consecutive cycles.
- The s component of a sample needs a free ticket credit, and bank
  ``b + 1`` (the t component's bank) must be free in the next cycle. The t
  component is dispatched in the cycle after s, to bank ``b + 1``. At most one
  s component is dispatched in a cycle.
- While the merge waits to write a texel return for a sub-core, the allocator
  withholds dispatches for that sub-core, one cycle for each write that waits.
  A t component is dispatched all the same, since it writes no register.
- If the oldest position component of a sub-core has waited 16 cycles, it is
  reserved. Until it has been dispatched, no other sub-core dispatches a
  position or uses its bank, and its own sub-core uses no other bank. A t still
  goes in the cycle after its s. In the cycle after the reserved position is
  dispatched, its sub-core sends no s. The 16 cycles run without a break from the
  first cycle in which the position could be dispatched as its sub-core's
  oldest position. Cycles in which its sub-core sends a t or is held for a
  texel write do not count, and the reservation holds from the cycle after the
  16th. One position is reserved at a time, and another waits until it has been
  dispatched.

A free bank ``b`` is first offered to sub-core ``((t - b) / 2) mod 4`` in
cycles where ``t - b`` is even (``t`` counts cycles modulo 8, from 0 in the
first cycle after the synchronized reset ends), and otherwise to any sub-core
with an eligible component for it. A bank goes to one sub-core in a cycle. If
that sub-core takes a component on another bank, or none, the bank stays
unused in the cycle. Each sub-core dispatches the oldest (older request, then lower component
index) of its eligible components on the banks that it is given in the cycle.
If that component is a position (or an s) and another sub-core dispatches a
position (or an s) in the cycle, the sub-core dispatches its oldest eligible
attribute on those banks instead, or none. A sub-core offers each bank only its
oldest eligible component there; while a rule holds that component, the
sub-core's younger components on that bank may wait.

The oldest eligible component of a sub-core is dispatched within eight cycles
of the first cycle in which it could be dispatched as the oldest, and within
eight more for each cycle in which its sub-core sends a t, is held for a texel
write or has a position reserved, or its bank is kept for another sub-core's t
or reserved position. The position spacing and another sub-core's reserved
position can hold a position longer, and no bound is given for a sample's s.

The w scoreboard holds a state for each of the 32 quads: no w, pending or
ready. A position dispatch sets pending, and ten cycles later the quad is
ready, which is when the reciprocal's broadcast has reached every bank's w
table. A component that needs w and finds its quad with no w is dispatched,
counts a w error, and writes a value that is not defined. Core reset sets every
quad to no w.

Components of one sub-core are written in the order in which they were
dispatched, which need not be the order of issue. Two requests of one sub-core
that write the same register can be written in either order. Only the
position component's value is written without a multiplication by w.

Latency
-------

On an idle core (no other request in any issue queue, and no texel return
waiting in the merge, until the request is dispatched), a one-component request
whose quad's w is ready and that is accepted on its issue port in cycle ``n``
is written on the register-file port in cycle ``n + 16``, whichever bank it
reads. A sample request accepted in cycle ``n`` on an idle core with a free
credit sends its texture request in cycle ``n + 19``. Allocation takes two
cycles, so a component that becomes eligible in one cycle can be dispatched at
the earliest in the next.

Resets
------

``rst_n`` is the shader core's reset. It clears the issue queues, the
allocator, the w scoreboard, the ticket credits and table, the bank pipelines,
the reciprocal and the merge. The sub-cores, triangle setup and the texture unit
are reset with it, so no texture request or accepted transfer outlives it. A
setup write accepted in the 16 cycles before ``rst_n`` falls can be lost. The
plane-equation entries and the w tables keep their contents. ``rst_n`` must be
held low for at least 64 ``clk`` cycles while both clocks run. It is
synchronized in two stages at both edges, and the core enters and leaves reset
four ``clk`` cycles after ``rst_n`` changes, counting the first rising edge of
``clk`` that samples the change as the first.

``ring_rst_n`` resets the ring node and returns the control registers to their
defaults. It does not clear the counter values that the ring reads. It must be
held low for at least four ``ring_clk`` cycles. An access in the first ring
cycle after ``ring_rst_n`` rises is taken.

Neither reset touches the other domain. After either reset ends, the ring side
sends every control value to the core again, and until it arrives the core
uses the control registers' defaults. ``ring_clk`` can stop while ``rst_n`` is
high. The core keeps the control values last received, and the ring works
again when the clock restarts. The core's status counters are cleared by
``rst_n`` only. No valid/ready port accepts a transfer while the logic behind
it is in reset, and ``issueN_ready``, ``setup_ready`` and ``texret_ready`` are
low from the first cycle of the synchronized reset until it ends.
``issueN_ready`` and ``setup_ready`` can be high from the first cycle after the
synchronized reset, and ``texret_ready`` from the second.

Control ring
------------

The ring carries packets of two words, a header and a data word, in
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. Every word at
``ring_in`` leaves at ``ring_out`` two ring cycles later, changed as below.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - ``[7:0]``
     - hops, nodes to pass before the target
   * - ``[8]``
     - write
   * - ``[9]``
     - done, set by the target
   * - ``[23:16]``
     - register address
   * - others
     - zero, passed unchanged

A node that receives a header with done clear and hops zero is the target. It
sets done and performs the access. A read replaces the data word with the
register's value, and a write stores the data word and passes it on. A node
that receives a header with done clear and hops above zero decrements hops.
A packet with done set passes unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - function
   * - 0x00
     - ID
     - read
     - 0x4C495352
     - identifies the node
   * - 0x01
     - CONTROL
     - read, write
     - 0x00000007
     - Bits 0, 1 and 2 enable the counting of parity, tag and w errors. While bit 8 is set the core holds every counter at zero.
   * - 0x02
     - PARITY_ERRORS
     - read
     - 0
     - components read with a parity fault, 16 bits, saturating
   * - 0x03
     - TAG_ERRORS
     - read
     - 0
     - components read with a tag mismatch, 16 bits, saturating
   * - 0x04
     - W_ERRORS
     - read
     - 0
     - components dispatched with no w, 16 bits, saturating
   * - 0x05
     - SLOT_ERRORS
     - read
     - 0
     - components and setup writes with a missing slot, 16 bits, saturating, counted with no enable bit
   * - 0x06
     - CONFIG
     - read
     - see function
     - ``NUM_BANKS`` in bits ``[3:0]``, queue depth 4 in ``[7:4]``, 32 tickets in ``[15:8]``

Bits that the table does not name read zero. Other addresses read zero and
ignore writes. A write to CONTROL reaches the core within eight ring cycles. A
counter read returns a value that the counter held in the eight ring cycles
before the read's data word leaves ``ring_out``. A component's error is
counted, under the enable bits then in force, between its dispatch and its
register-file write. Ring accesses go on while ``rst_n`` is asserted, and
counters read then return values from before the reset until the core leaves
reset, after which they read zero.

Bank partition ports
--------------------

``lisr_bank`` is placed ``NUM_BANKS`` times. Its ports are registered at both
ends, with one spine hop between the top's registers and the bank's.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - reset from the top's reset tree, synchronous, active high
   * - ``req_valid``
     - in
     - 1
     - component valid, at most every second cycle
   * - ``req_data``
     - in
     - 52
     - component, fields below
   * - ``w_valid``
     - in
     - 1
     - w broadcast valid
   * - ``w_quad``
     - in
     - 5
     - quad ID
   * - ``w_half``
     - in
     - 1
     - 0 for pixels 0 and 1, 1 for pixels 2 and 3
   * - ``w_data``
     - in
     - 64
     - w of the lower pixel in ``[31:0]``, of the upper in ``[63:32]``
   * - ``setup_valid``
     - in
     - 1
     - entry write valid
   * - ``setup_ready``
     - out
     - 1
     - high while the holding register is empty
   * - ``setup_entry``
     - in
     - 8
     - entry address
   * - ``setup_data``
     - in
     - 128
     - entry
   * - ``res_valid``
     - out
     - 1
     - result half valid
   * - ``res_data``
     - out
     - 85
     - result half, fields below
   * - ``err_parity``
     - out
     - 1
     - parity fault, with the first half's ``res_valid``
   * - ``err_tag``
     - out
     - 1
     - tag mismatch, with the first half's ``res_valid``
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, driven low in the RTL

.. list-table::
   :header-rows: 1

   * - ``req_data`` bits
     - field
   * - ``[7:0]``
     - entry
   * - ``[11:8]``
     - quad_x
   * - ``[15:12]``
     - quad_y
   * - ``[20:16]``
     - quad ID
   * - ``[22:21]``
     - sub-core
   * - ``[29:23]``
     - destination register
   * - ``[33:30]``
     - mask
   * - ``[35:34]``
     - kind: 0 attribute, 1 position, 2 sample s, 3 sample t
   * - ``[51:36]``
     - tag

.. list-table::
   :header-rows: 1

   * - ``res_data`` bits
     - field
   * - ``[0]``
     - half: 0 for pixels 0 and 1, 1 for pixels 2 and 3
   * - ``[2:1]``
     - sub-core
   * - ``[4:3]``
     - kind
   * - ``[11:5]``
     - destination register
   * - ``[16:12]``
     - quad ID
   * - ``[20:17]``
     - mask
   * - ``[52:21]``
     - value of the lower pixel of the half
   * - ``[84:53]``
     - value of the upper pixel of the half

A component at ``req_valid`` in cycle ``n`` gives its first half at
``res_valid`` in cycle ``n + 10`` and its second half in cycle ``n + 11``. The
bank reads its SRAMs once for each component, in cycle ``n + 1``, and writes a
held setup entry in the next cycle without a read. A setup write accepted in
cycle ``s`` is read by every component at ``req_valid`` in cycle ``s + 2`` or
later. A w broadcast whose first half is at ``w_valid`` in cycle ``k`` and
second half in ``k + 1`` is used by every component at ``req_valid`` in cycle
``k - 5`` or later and by none before. The position component passes its
value without a multiplication. Every output is driven from a register. From
the cycle after ``rst`` is first high until the cycle after it falls, the bank
drives ``res_valid``, ``err_parity``, ``err_tag`` and ``setup_ready`` low and
takes no transfer, and a setup write still held is dropped.
