Issue-port capture: write select and capture clocks
===================================================

The tenth pass's top missed setup on the issue ports' paths into the offer
stage and the queues. Its clock-tree database, timed on placement estimates
at the slow corner, failed at 53 issue-port endpoints:

.. list-table::
   :header-rows: 1

   * - capture registers
     - failing
     - worst slack
     - capture clock, late
     - worst setup slack of the paths they launch
   * - ``u_offer/entry_has_w``
     - 15
     - -89.1 ps
     - 492.2 ps
     - +654.0 ps
   * - ``u_offer/entry_pending``
     - 16
     - -89.1 ps
     - 493.5 ps
     - +279.5 ps
   * - queue entry clock gates (``g_entry[*].u_gate.u_icg``)
     - 7
     - -65.6 ps
     - 387.6 to 389.7 ps
     - (no data output)
   * - ``u_offer/same_quad``
     - 8
     - -14.5 ps
     - 496.0 ps
     - +326.4 ps
   * - queues' ``entry_remaining[25]`` to ``[31]``
     - 7
     - -14.8 ps
     - 490.0 to 500.0 ps
     - +351.7 ps

The ports' input delay of 530 ps counts from the register nearest the mean
arrival (the sign-off command's port budget). In that tree it was
``g_queue[0].g_entry[2].stored[1]``, behind a queue entry's gated branch and
a far-sink buffer, at 534.8 ps late. ``entry_has_w[11]`` took its clock at
433.5 ps early. The port path lost 101 ps to the two clocks before its
first cell.

The worst path to a queue entry's clock gate ran from ``issue2_valid``
through a NAND2 (``issue_valid & issue_ready``), an OR5, an inverter and
four buffers, the last a BUFx3 with 28 loads and 175 ps of slew, 385 ps from
the port to the gate's ENA pin. The gate's clock pin sat 115 ps ahead of the
entry registers behind it, at the head of their gated tree.

The issue ports are on the die's north edge at x = 177 to 280 um, and
``entry_has_w`` and ``entry_pending`` were placed at x = 94 to 129 um,
y = 154 to 172 um, about 270 um of Manhattan distance away.

Changes
-------

**Write select** (``rtl/lisr_issue_queue.sv``, commit 785df0f). The lowest free entry is
formed from registers alone (``issue_ready`` and the entries' valid bits)
into a net of its own, ``lowest_free``, and ``write_entry`` is
``issue_valid & lowest_free``. Every register is kept, and so is the logic
function of every register input and output. In the synthesized top of the
eleventh pass each entry's gate enable is one AND4 of ``issue_valid`` with
register outputs, then a BUFx2.

**Capture clocks** (``flow/lisr_top/cts.tcl``, commit d755b7b). Before the branches are
balanced, each leaf's share of ``u_offer/entry_has_w``, ``entry_pending``,
``same_quad`` and the queues' ``entry_remaining`` goes behind a BUFx4 of its
own. The balance then lifts these branches to 35 ps after the partitions'
median, as it lifts the reciprocal's third stage. On the tenth pass's
clock-tree database the split put 208 clock pins behind 27 buffers. The
registers launch paths with at least 279.5 ps of setup slack, and the ports
reach ``entry_has_w`` with +122.4 ps of hold slack at the fast corner.
``entry_remaining`` also captures the allocator's loop, which the later
clock helps, and has about 35 ps of hold slack on its short paths, which the
clock-tree stage's hold repair covers if the lift exceeds it.

Proof
-----

``make prove-issue-queue`` (``scripts/prove_issue_queue.sh``) reads the
issue queue of commit e87f3f7 and the working tree's, makes each clock gate
the enable of its registers (the proofs' cycle model), and matches the two
modules register by register and net by net with Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
-assert``). It runs in under a second::

   Found 620 $equiv cells in equiv:
     Of those cells 620 are proven and 0 are unproven.
   PROOF PASS: the issue queue equals e87f3f7

Two planted bugs fail it, each with 8 unproven points at ``write_entry``:
the lowest-free mask widened by one entry (``(2 << i) - 1``), and the write
blocked while ``scan_en`` is high.

Not covered by the proof: the clock-gate cell itself (modelled as its
enable) and the synthesized netlist.

Function checks
---------------

On the new RTL, in a scratch checkout of it::

   signoff run signoff/lisr_top.toml --only lock,design,bench,mutants,coverage -j 2
   N/A   lock         there is no locked copy beside the checkout, so nothing was compared
   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        15 of 15 items passed, 1259 s
   PASS  coverage     3 of 3 items passed, 1288 s

   PASS  mutants      2 of 2 items passed, 3201 s
   figures: bench_components_per_cycle=16 bench_latency_cycles=16

The survivors are the released three (25, 29 and 96). The partition has no
issue queue, and its checks were not run again.

The four-state check passes::

   make four-state
   287 core-cycle checks of 11 outputs, 33 ring-cycle checks of ring_out_valid, 1 register-file writes
   FOUR-STATE PASS: no control output of lisr_top unknown after reset

Layout
------

The eleventh pass (``build/lisr_top_r11``) builds the top with both
changes from synthesis, with the flow of the tenth pass otherwise. Placed,
it reads -3.6 ps at the slow corner (TNS -20.8 ps), with the worst path from
``issue1_valid`` into ``entry_pending[4]``, against -17.7 ps for the tenth
pass. Placement times the clock as ideal, so it shows neither the
reference's lateness nor the lift.

On the eleventh pass's clock-tree database, timed on placement estimates,
no issue-port endpoint fails: ``entry_has_w`` reads +8.9 ps with its clock at
547.1 ps, and the queue entries' clock gates +18.2 ps. The stage's worst
setup path moved to the return crossbar (record: Eleventh layout pass).

