Fifth layout pass: the top routed and through sign-off
======================================================

This pass started from the top of the fourth pass, built again from
synthesis with the committed scripts up to its clock tree
(``build/lisr_top``, ``5_1_cts.odb``), and from the signed-off partition
(``build/lisr_bank``, ``6_final``). Timing is at the slow corner for setup
and the fast corner for hold unless named. Figures from ``signoff`` are its
own. Everything that touches the SRAMs rests on the abstract
``fakeram_256x64`` model and is an estimate.

Clean-checkout CI
-----------------

The CI run of the fourth pass's last commit failed in the top's synthesis:
``mem_dump.py`` read an empty memory report. The flow's Makefile makes
``1_2_yosys.v`` and ``1_2_yosys.sdc`` in one rule with two targets, so
under the CI's ``make -j3`` both ran the synthesis script side by side in
one folder, and one read the other's report half-written. Both levels now
call the flow's synthesis with ``-j1``.

Top global route
----------------

The stage (``flow/lisr_top/groute.tcl``, twelve threads, 13 minutes with
pin access) routed every net without overflow, in the spine and elsewhere.
It now repairs slew and capacitance only (14 nets, 16 buffers): setup
repair on global-route parasitics had not ended in the fourth pass, and the
repair stage on the routed database takes setup and hold. On global-route
parasitics the stage read WNS -74.8 ps, TNS -18,859 ps and hold -21.7 ps.

A repair of all endpoints on placement parasitics of the same database, at
one thread, made 144 moves in 4.5 minutes: TNS went from -21.6 to -19.7 ns
and WNS stayed at -71.0 ps.

Top detailed route
------------------

``flow/scripts/route.tcl`` at twelve threads took 85 minutes (ten
iterations; 54,331 markers after the first, then 17,417, 16,327, 1,727,
520, 331, 246, 218, 199, 191 and 179). Total wire 1,159,100 um, 1,164,678
vias. The 179 markers left are 166 shorts and 13 spacing violations: 91 on
M3, 74 on M6, 8 on M7 and 6 on M2. Most are signal wires against the VDD
and VSS rails and straps in the spine, around the return crossbar
(x = 312 um, y = 150 um) and along the spine's north edge on M6
(y = 194 um), where the write and result port wires leave for the
partitions.

The routed picture is ``runs/lisr_top-routed.png`` (from the final
database below).

Extraction: the flow's session against SPEF
-------------------------------------------

The repair stage extracted the routed top in its own session and read WNS
+81.7 ps, no setup miss, and hold -55.5 ps at 2,650 endpoints. The same
parasitics written to SPEF and read into each corner (``read_spef
-corner``) read WNS -103.9 ps at 716 endpoints and hold -30.2 ps. The
sign-off command read -103.9 ps and -30.9 ps, so the SPEF figures are the
ones to trust.

Two things differed. First, the session's own extraction times the clock
wires far lighter: the clock input's wire read 7.7 ps against 39.9 ps, and
the registers' mean clock arrival at the slow corner 335.1 ps against
493.5 ps. Second, the port budgets count from the register nearest the mean
arrival, which the constraints choose when they are read: the stage read
them before extraction, so it chose ``u_return_xbar/g_lane[3].data[0]``,
where the sign-off command chooses ``u_request_xbar/g_dispatch[4].stored[1]``
(525.3 ps at the slow corner). Its hold repair would then have delayed
thousands of input paths that sign-off does not see failing.

The repair stage (``flow/scripts/eco.tcl``) and the final stage
(``flow/scripts/final.tcl``) now extract, write SPEF, read it into each
corner (``flow/scripts/parasitics.tcl``), and read the constraints after
that. The partition's repair round of the fourth pass ran with the earlier
order. Its gap, WNS +119.9 ps in the stage against +9.8 ps in sign-off, may
be of the same kind; that was not checked, and the partition was not run
again.

Sign-off of the routed top before repair
----------------------------------------

The routed database was taken as the repair stage's output unchanged (the
stage's own path when no cell changes), and the final stage and GDS merge
ran on it. ``signoff run signoff/lisr_top.toml`` (five jobs, 2 hours 40
minutes, most of it the deck on the GDS) read SIGNOFF FAIL: eleven checks
failed only because pending rows written before the top was routed no
longer had anything under them, and those rows are now removed; the rest
was open. It read:

- pass: lock, design, bench (15 of 15), coverage, equiv (6 of 6 without
  the pending row), gatesim (22 of 22 without the pending row: the gate-
  level runs of the final top pass), grid, placement, antenna, parasitics,
  corners, power, sdc, constrained, exceptions and mutants (2 of 2). Their
  pending rows are removed.
- slack: setup -103.9 ps at the slow corner (716 of 19,458 endpoints, 29.0 ns
  in all), from ``u_request_xbar/g_queue[3].u_queue.g_entry[1].stored[5]``
  to ``u_request_xbar/u_allocator/starve_core[0]``; hold -30.9 ps (slow),
  -23.1 ps (typical), -22.7 ps (fast), from the issue ports into the
  queue entries.
- electrical: 281 pins over the 320 ps slew limit at the slow corner, up to
  723 ps, in the allocator's offer stage (``u_offer/_20716_/A``).
- ir: VDD 3.03% (at most 2.5%) at ``u_bank2``'s supply pin, VSS 7.19%
  (50.3 mV) at a row of output port buffers along the spine's north edge
  (x = 289 to 291 um, y = 191.16 um).
- lvs: three shorts, the detailed route's markers (``issue1_data`` bits to
  VSS, a return-crossbar lane clock to VDD, ``res_data[200]`` to a return
  crossbar net).
- macros: the top was made with the copy of the partition abstract without
  its M6 obstruction, and the check compares the layout with the full one.
  The final stage now puts the M6 obstruction back on the partition's
  master (``flow/lisr_top/abstract.tcl``); it stops with an error on an
  abstract without one, and on a master that already has one (both seen
  once on purpose).
- structure: 15 unread inputs, the interface's reserved bits (bit 63 of
  each issue word, bits 271 to 261 of the texel return). They are now
  listed under ``[[allow]]``.
- crossings: the entry for ``rst_n`` in shift mode matched nothing, since
  the command does not search shift mode. It was taken out.
- drc: the kit's deck on 304 of the die's 1,519 windows found one M6 bend,
  four M7 bends and eight M7 spacing errors, all along the spine's north
  edge (y = 192 to 195 um), where the router's markers are too.
- rtl: 1,242 of 8,685 registers' next states differ from the RTL. Fifteen
  registers of the merge unit's texel buffer (``done``, ``second``,
  ``older``, credit and busy bits) have no partner in the netlist, and the
  576 write-port registers after them are unmatched; ``equiv`` passes on
  the same netlist. Not traced yet.
- clocks: clock slew 98.2 ps at the typical corner (60 ps limit) at 12
  register clock pins of the reset tree's stages near the partitions.
- levels: the partition's own run reads SIGNOFF OPEN.
- record: ``runs/signoff.csv`` has no figures for the top; the run was not
  made with ``--record``.
- size: 67,971 logic cells against 51,000, as before.

Its figures: power 150.73 mW for the whole design (each partition at the
16.43 mW of its own run; estimated, abstract SRAM model), 11,076 um2 of the
top's own cells, 1,159,900 um of wire, 40,902 timed endpoints.

Setup misses
------------

The 716 endpoints are ``u_request_xbar/g_dispatch[*].stored`` (396), the
queues' ``entry_remaining`` (128), the sample builder's ``stage2`` and
``stage3`` derivative registers (49), allocator state (about 80) and the
reciprocal's tables (33). The worst path has 1,139 ps of logic from a queue
entry through the allocator (about 25 cells), launched from a gated branch
whose clock arrives at 533.5 ps, and captured by a register on the free
branch at 428.3 ps: 105 ps of skew against the path. The tree builder
balanced gated and free branches on placement estimates with the clock
wires at M5; on the routed SPEF, the gated branches (an ``ICGx1`` and three
buffer levels after it) come about 100 ps after the free ones. Both levels
of the remedy lie outside a repair stage: the gated branches' balance in
the clock tree stage, and the allocator's depth in the RTL.

Top repair stage
----------------

With the new extraction order, the stage (ten threads) repaired 92 slew
and 2 capacitance misses (80 buffers, 12 resized), added 427 hold buffers
and 304 ``HB2xp67`` cells (``mend_hold``), and read setup -100.3 ps and
hold +8.3 ps on the routed parasitics with estimates for the changed nets.
It repairs no setup at the top: an all-endpoint repair on SPEF parasitics
had not finished its first ten moves in 16 minutes. 2,779 cells changed,
so every signal wire was routed again (ten threads, about two hours beside
the sign-off run; 155 markers left after eleven iterations).

Extracted and read back from SPEF, the rerouted top reads setup -137.4 ps
(TNS -26,446 ps) and hold -28.1 ps: the route undid the hold repair and
lost 33.5 ps of setup. The stage destroys the clock nets' wires with the
rest, so the tree is routed again, and the constraints choose the port
budgets' reference register again from the new arrivals; which of the two
moved the figures was not measured. Keeping the clock nets' wires in the
stage is the next step; the partition's clock-slew row points the same
way. This database (``build/lisr_top/5_4_eco.odb``) has no final database,
GDS or sign-off run; the sign-off figures above are those of the routed
top before repair.

Flat timing and clock insertion
-------------------------------

``scripts/flat_timing.py`` read the two sign-off runs' netlists and
parasitics (the top before its repair stage, the signed-off partition) and
timed both levels flat:

- slow corner: setup -103.9 ps (TNS -28,516 ps), hold -58.1 ps
  (TNS -16,114 ps); 52,612 register clock pins at 459.5 to 576.6 ps, a skew
  of 117.1 ps (late) against the 100 ps limit, within the 595 ps insertion
  limit; the top's own sinks span 477.6 to 576.6 ps, the partitions'
  459.5 to 545.3 ps.
- fast corner: setup +186.7 ps, hold -23.8 ps (TNS -1,878 ps); insertion
  304.0 to 390.5 ps, skew 86.5 ps.
- shift mode: setup +532.5 ps (slow) and +758.9 ps (fast), hold as in
  functional mode.
- 221 drivers had no parasitics in the flat session, which the script
  counts as a failure; they were not traced.

Hold across the partitions' boundary is worse flat (-58.1 ps at the slow
corner) than at the top alone (-30.9 ps), and the skew misses its limit;
both follow from the same lateness of the top's gated branches.
