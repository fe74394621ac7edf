Reciprocal operand register
===========================

On the ninth pass's top the global route read -52.8 ps from the return
crossbar's ``lane0_valid[2]`` into the reciprocal's ``stage1_slope[2]``
(record: Ninth layout pass). The reciprocal's first stage selected the position
half from the eight lanes with an and-or tree and looked up the slope and
curvature tables in the same cycle. One table-index bit of the select drove the
slope table's 216 gates through two BUFx10 cells of 107 and 109 loads. The
select alone took about 390 ps of the path (from the lane valid bit through
INVx1, AND3x2, BUFx5, AO22x1 and OR4x1 to the index, slow corner, global-route
parasitics).

Change
------

The reciprocal now takes the position half from the banks' result ports
(``res_valid``, ``res_data``) in the cycle in which the return crossbar loads
it into its lane. It selects it with an and-or tree over the banks and
registers the quad, the half and the two operands in an operand register of
71 flip-flops behind a clock gate of its own. The first stage starts from that
register, and its clock gate is enabled by the register's valid bit. No other
stage changes. The w latency stays at ten cycles from the position's dispatch
(the plan's Reciprocal loop table, where the operand register is loaded in
cycle ``m``).

The bank-level select equals the lane-level select because each valid result
goes to exactly one lane and no lane has two sources, which the return
crossbar asserts. A new assertion in the reciprocal checks that at most one
position half is on the banks' result ports in a cycle, which the and-or
select needs.

Synthesis of the top (``build/lisr_top_r10``) gives the reciprocal's own
module 762 cells in place of 618 (106.6 um2 in place of 82.4 um2 before
buffering). The pixels and the tables are unchanged.

Proof
-----

``scripts/prove_reciprocal_operand.sh 967f7a9`` (``make
prove-reciprocal-operand``, about 2 minutes) compares the return crossbar
and reciprocal of commit 967f7a9 (gold) with the new reciprocal (gate). Both
sit in ``tests/proofs/reciprocal_operand_wrap.sv``. The wrapper drops a bank's
result valid bit when a lower bank's result goes to the same lane, so every
legal input passes unchanged. It holds ``scan_en`` low, since in shift mode the
registers take the scan chain. ``tests/proofs/ungate.py`` turns each clock
gate into the enable of its registers. The kit's gate holds ``ENA | SE`` in a
latch that is open while the clock is low, so a register behind it loads at a
rising edge exactly when that value was 1. Every register starts at zero.

A direct ``yosys-abc`` ``dsec`` of the two sides never decided. With every
clock turned into logic (``clk2fflogic``) it stopped undecided after 149 s, and
``pdr`` on its reduced miter after 1,500 s. With the gates as enables it hit
its conflict limit after 2,958 s. Against a gate whose first-stage inputs read
zero while the operand register is empty, it hit the limit after 953 s.
``yosys`` ``equiv_induct -seq 2`` on the pair had not ended when it was
stopped after about 29 minutes. The proof therefore cuts both sides where the
first stage takes its inputs (``tests/proofs/cut.py``: valid bit, clock
enable, quad, half and the two operands). On the gate side the cut wires give
zero while the operand register is empty. It proves four steps:

.. list-table::
   :header-rows: 1

   * - step
     - claim
     - engine
     - result
   * - 1
     - gold equals gold with the cut wires named
     - ``dsec``
     - equivalent, 0.2 s
   * - 2
     - gate equals gate with the cut wires named, which give zero while the
       operand register is empty
     - ``dsec``
     - equivalent, 55.1 s
   * - 3
     - the cut wires of both sides are equal in every cycle (a miter with them
       as its only outputs)
     - ``dprove -F 2 -C 1000000 -G 100000000 -E 100000``
     - equivalent, 27.1 s
   * - 4
     - with the cut wires as free inputs of both sides, the rest is equal (a
       miter on ``w_valid``, ``w_quad``, ``w_half`` and ``w_data``)
     - ``dprove``, same limits
     - equivalent, 0.01 s (see below)

Steps 3 and 4 give gold equal to the gate with named wires, and steps 1 and 2
tie those to the two designs. In step 4 the two sides' remaining logic is the
same text fed by the same inputs, so the miter's build merged them into one and
left no register. ``abc`` then ran a combinational check, which answered
UNSATISFIABLE: no input makes the sides differ. The script accepts that answer
only together with ABC's line that it ran that check.
``make prove-reciprocal-operand`` ran it::

   step 1: gold equals gold_cut (Time =     0.21 sec)
   step 2: gate equals gate_cut (Time =    55.13 sec)
   step 3: proved (Time =    27.14 sec)
   step 4: proved (Time =     0.01 sec)
   PROOF PASS: the reciprocal with its operand register equals the lanes' select, from the common zero state The proof starts from the common zero state, not
from arbitrary power-up values. Step 3 with ``dprove``'s default limits
stopped undecided after 154 s.

Two planted bugs, each in a copy of the new RTL, were run through the same
script. In the first, the select reads only the low bit of the result's kind,
so kind 3 counts as a position. Step 3 failed (``Output 0 of miter "step3" was
asserted in frame 1``, ``Networks are not equivalent``). In the second, the
broadcast register takes the inverted half. Steps 1 to 3 passed and step 4
failed (asserted in frame 4).

Not covered by the proof: arbitrary power-up values, shift mode, result
ports that send two banks' results to one lane in a cycle (the return
crossbar's assertion and the bench check that this never happens), and the
clock gates' cell itself, which the proof replaces by its enable.

Function checks
---------------

``signoff run signoff/lisr_top.toml --only lock,design,bench,mutants,coverage
-j 3`` on the new RTL (53 min, beside layout runs)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        15 of 15 items passed, 2486 s
   PASS  coverage     3 of 3 items passed, 2509 s
   PASS  mutants      2 of 2 items passed, 3177 s
   figures: bench_components_per_cycle=16 bench_latency_cycles=16

The mutant check left the same three survivors as before (25, 29 and 96),
none of them in the reciprocal. The new assertion did not fire in any bench
case. ``make four-state FOUR_STATE_DIR=build/four-state-r10`` gave
``FOUR-STATE PASS: no control output of lisr_top unknown after reset``.

Placed timing
-------------

The tenth pass's top (``build/lisr_top_r10``, record: Tenth layout pass) and
the ninth pass's (``build/lisr_top_n2``) were timed in OpenSTA on their
placement databases, with ideal clocks, the placement estimates of
``flow/lisr_top/wire_rc.tcl`` and the slow corner:

.. list-table::
   :header-rows: 1

   * - endpoints
     - ninth pass
     - tenth pass
   * - operand register
     - (none)
     - +182.4 ps
   * - return crossbar lane data
     - +134.5 ps
     - +123.9 ps
   * - first stage (``stage1_*``)
     - +86.4 ps
     - +397.6 ps
   * - second stage (``stage2_*``)
     - +15.5 ps
     - +37.7 ps
   * - third stage (``result``)
     - +9.8 ps
     - +40.1 ps

The second and third stages did not change. Their figures moved with the
placement.

A merged form of the third stage was also tried and not kept. It added the
offset as a seventeenth row of the product's sum, so that synthesis builds one
carry-save tree and one carry-propagate adder. It took one adder fewer
(3 ``$alu`` and 2 ``$macc`` cells in place of 4 and 2). Yet its longest path
after ``abc -g`` with two-input gates was 68 levels, against 66 for the
committed form, so it promised no gain.
