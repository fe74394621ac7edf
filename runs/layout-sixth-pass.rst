Sixth layout pass: the first complete make signoff
====================================================

``make signoff THREADS=11`` ran complete in one go on the built levels of
the fifth pass: the signed-off partition (``build/lisr_bank``) and the
top after its repair stage (``build/lisr_top``, ``5_4_eco.odb``, routed
again from scratch). It wrote the partition's views again, ran the top's
final stage and GDS merge, then both sign-off runs with ``--record`` and
the project's own checks. It took 3 hours 3 minutes: the partition's sign-off
run 14 minutes, the top's 1 hour 50 minutes (most of it the kit's deck),
flat timing 25 minutes and the top's scan shift 11 minutes. The target
failed at its end, as it should with checks open. Figures from ``signoff`` are its own.
Everything that touches the SRAMs rests on the abstract ``fakeram_256x64``
model and is an estimate.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open or failed
   * - ``signoff run signoff/lisr_bank.toml``
     - SIGNOFF OPEN, 24 checks passed (14 minutes)
     - gatesim, clocks, electrical
   * - ``signoff run signoff/lisr_top.toml``
     - SIGNOFF FAIL, 18 checks passed
     - failed: macros, record (each only for a pending row with nothing
       left under it); open: size, rtl, routing, ir, drc, lvs, slack,
       clocks, electrical, levels
   * - ``scripts/flat_timing.py``
     - FLAT TIMING FAIL, CLOCK TREE FAIL
     - slow corner: setup -113.6 ps (TNS -26.0 ns), hold -51.9 ps
       (TNS -3.4 ns), skew 122.7 ps against 100 ps; fast corner: setup
       +161.7 ps, hold -15.9 ps, skew 89.2 ps; shift mode: setup +520.9 ps
       (slow), +749.0 ps (fast), hold as in functional mode; 221 drivers
       without parasitics in every session
   * - ``scripts/vt_share.py``
     - VT SHARE PASS
     - 14.3% over both levels (partition 14.3%, top's own cells 14.2%)
   * - floorplan checks (``check-floorplan``, ``check-top-floorplan``)
     - pass
     - partition utilization 53.87% synthesized, spine 79.920 um
   * - scan shift (``scan-bank``, ``scan-top``)
     - SCAN PASS, SCAN PASS
     - 4 chains of the partition; 37 chains of the top, 52,751 flip-flops,
       the partition's netlist linked in
   * - four-state reset check
     - FOUR-STATE PASS
     -

The run's own lines::

    SIGNOFF OPEN lisr_bank (not signed off): 24 passed; open: gatesim, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL lisr_top (not signed off): 18 passed; failed: macros, record; open:
      size, rtl, routing, ir, drc, lvs, slack, clocks, electrical, levels; ...
    func  SS  setup   -113.6 ps (TNS -26009.2)  hold    -51.9 ps (TNS -3397.9)  unannotated drivers 221  FAIL
    func  FF  setup    161.7 ps (TNS 0.0)  hold    -15.9 ps (TNS -119.8)  unannotated drivers 221  FAIL
    FAIL func SS: skew 122.7 ps is above 100 ps
    VT SHARE PASS
    SCAN PASS
    FOUR-STATE PASS: no control output of lisr_top unknown after reset

After the RTL changes below, ``signoff run signoff/lisr_bank.toml
--record`` ran again on the same partition (five jobs, 25 minutes) and read
SIGNOFF OPEN with 25 checks passed, gatesim among them (22 of 22); open:
clocks and electrical, as above.

The top's macros check now passes: the final stage put the M6 obstruction
back on the partition's master, and the row for it is removed. The record
check failed only on its own row, which the run's ``--record`` made
obsolete; ``runs/signoff.csv`` now holds the top's 15 figures. The file
was reset in the working tree by mistake after the run, and the top's rows
were put back from the run's own output; they equal the figures in its
``report.json``.

The top after its repair stage
------------------------------

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - before repair (fifth pass)
     - after repair, routed again
   * - setup, slow corner
     - -103.9 ps, 716 endpoints
     - -140.3 ps, 703 endpoints (TNS -26.5 ns)
   * - hold, slow / fast corner
     - -30.9 / -22.7 ps
     - -25.9 ps (27 endpoints) / -15.0 ps (21 endpoints)
   * - output setup
     - met
     - -3.8 ps at ``texret_ready``, from the core reset's stage register
   * - slew over 320 ps, slow corner
     - 281 pins, up to 723 ps
     - 272 pins, up to 848 ps
   * - clock slew over 60 ps, typical corner
     - 12 pins, 98.2 ps
     - 29 pins, 108.0 ps
   * - router violations
     - 181
     - 188 (107 shorts)
   * - lvs shorts
     - 3
     - 2
   * - kit deck, 304 of 1,519 windows
     - 1 M6 bend, 4 M7 bends, 8 M7 spacing
     - 2 M7 bends, 10 M7 spacing
   * - IR drop VDD / VSS
     - 3.03% / 7.19%
     - 3.03% / 7.19%
   * - power (estimate)
     - 150.73 mW
     - 150.98 mW

The worst setup path is now an input path, ``texret_data[244]`` into the
texel buffer. The failing endpoints are still mostly the request
crossbar's dispatch registers (379) and the queues' ``entry_remaining``
(128), launched from the offer stage's ``offer_position`` registers (404)
and the queue entries (93). On the routed parasitics the launching
registers' clocks arrive 24.4 ps after the capturing ones on average
(667 paths with both ends registered).

The route from scratch moved the top's own clock arrivals by -4.9 to
+36.2 ps (mean +11.2 ps), as latest arrivals from the SPEF of each
route. The repair stage therefore now keeps the wires of every net whose
cells did not change, clock nets among them (below).

The slew misses have one driver: a ``TIELOx1`` cell that synthesis shares
among 121 constant outputs of the offer stage, through a buffer each. The
repair stage's ``repair_design`` did not take that net. The stock floorplan gives each load its own tie cell, and the top's
global-placement stage now does the same (``repair_tie_fanout``, 172 tie
cells on the top's netlist, tried on the fifth pass's power-grid database).

Flat timing and clock insertion
-------------------------------

At the slow corner the 52,612 register clock pins of both levels sit at
468.0 to 590.8 ps, within the 595 ps insertion limit, with a skew of
122.7 ps (late) against 100 ps. The top's own sinks reach 590.8 ps at the
queues' ``entry_remaining`` registers; the partitions' run from 468.0 ps
(``u_bank0``) to 560.0 ps (``u_bank2``). The spread across the partitions
(about 34 ps between the nearest and the farthest columns) comes from the
trunk. Hold across the partitions' boundary is worse flat (-51.9 ps) than
at the top alone (-25.9 ps).

Causes found for the top's rtl check
------------------------------------

The check reads the RTL flat and pairs registers by name; synthesis works
module by module. Three differences were traced on the synthesized netlist
(yosys runs in a scratch folder; nothing of the check was copied or run
outside ``signoff``):

- ``older`` in the texel buffer is an unpacked array, inferred as a
  memory. Synthesis of the module alone merged its write ports and widened
  it, naming the flip-flops ``older[w][b]`` for RTL ``older[2w + b/4][b%4]``;
  the flat read keeps the 4 x 4 names. Everything that reads ``older``
  then had no partner. The array is now packed.
- The allocator's rotation owners, ``own[p][b]``, hold eight distinct
  values in 32 flip-flops, and synthesis merged four pairs of them, keeping
  either name of a pair, so that 644 registers that read them (dispatch,
  queue and allocator state) had no partner. One register per phase
  (``owner_phase``) was tried and taken back: after placement of the top
  built from it, the worst path from those registers read -1.5 ps against
  +54.8 ps from the 32 copies, and the stage's worst slack -55.8 ps against
  -3.8 ps. A ``keep`` attribute does not stop the merge (tried on a small
  module). The sign-off configuration now lists ``own`` under
  ``[[retimed]]``, so that what it feeds rests on the check's random runs.
- Bits 30 to 32 of each queue entry (the count field) are never read from
  the entry. The flat read removed them; the kept module boundary of the
  allocator let synthesis keep them. The entry now stores zeros there.

The request crossbar's changes were proved equivalent to the old RTL of
``lisr_request_xbar`` with yosys (25,407 points proved, none left) for
``owner_phase`` and the count bits together; the count bits alone, as
committed, were not proved separately. The packed array keeps every
index of the unpacked one and was not proved separately. The synthesized
netlist itself was found to match the RTL once the names are mapped (the texel buffer's 3,457 points proved; the crossbar,
allocator and offer stage equivalent under ``cec``). The bench, coverage,
mutants and the four-state check passed on the RTL with ``owner_phase`` at
both levels; the RTL as committed, with the 32 owner registers back, runs
them again in CI and in the partition's sign-off run below.

``signoff run signoff/lisr_top.toml --only rtl`` on the same routed top,
with the committed RTL and configuration, then passed all its items (the
only failure was the obsolete pending row, now removed). 83 of 29,010
compare points, from the merge unit's ``hold_req`` on, rest on the check's
20,000 random cycles rather than a proof.

Gate-level runs of the partition
--------------------------------

The first random initial state made an assertion of the top's RTL fire at
1 ns, before the core reset had reached the top's registers. Every
assertion block of the top's RTL now waits for the first reset
(``reset_seen``, set to 0 at time zero in simulation and removed by
synthesis, since nothing reads it). ``signoff run signoff/lisr_bank.toml
--only gatesim`` on the new RTL passed all 22 runs; its only failures were
the two pending rows for the old misses, which are removed.

Repair stage keeping the wires
------------------------------

``flow/scripts/eco.tcl`` now takes the parasitics of the routed database
from a session of its own (``flow/scripts/extract.tcl``), since extraction
rewrites the wires in memory without the router's patches. It brackets the
repair with an incremental global route, destroys only the wires of nets
on changed cells (4,842 of 85,271 at the top), and lets the detailed
router complete them around the kept wires.

The stage ran this way on the fifth pass's routed top, at ten threads,
into a scratch folder outside ``make``. It made the same repair as before
(92 slew and 2 capacitance misses, 427 hold buffers, 304 delay cells) and
destroyed the wires of 4,842 of 85,271 nets. The detailed router ended its
ten iterations with 143 markers (29,447 after the first, 186 after the
sixth), in about 1 hour 45 minutes of run time beside the other runs. Read
back from SPEF:

.. list-table::
   :header-rows: 1

   * - repair stage
     - setup, slow corner
     - hold
     - router markers
   * - routed again from scratch (fifth pass; sign-off above)
     - -137.4 ps (sign-off -140.3 ps)
     - -28.1 ps (sign-off -25.9 ps)
     - 155
   * - unchanged nets kept (this pass, flow figures only)
     - -187.4 ps, TNS -27.5 ns
     - -2.9 ps
     - 143

Keeping the clock wires kept the hold repair. Setup got worse on one kind
of path: the worst is again ``texret_data[244]``, where the hold repair put
two ``HB4xp67`` delay cells on the input port's long wire, one of them
taking 317.8 ps at a slew of 366 ps. Delay cells that stand next to their
loads, or a lighter delay cell on the input ports, are the next step. That
database has no final stage or sign-off run.

Top placement from the committed RTL
------------------------------------

``make top-place TOP_DIR=build/lisr_top_next THREADS=8`` built the top
again from synthesis with the committed RTL and flow, up to placement, as a
first look for the next pass (174 tie cells after the tie repair). Its
setup repair began at -272.7 ps and ended after 3,600 moves:

.. list-table::
   :header-rows: 1

   * - top placement
     - worst slack
     - TNS
     - failing endpoints
   * - fifth pass
     - -3.8 ps
     - -23.4 ps
     - 4
   * - with one owner register for each phase (taken back)
     - -55.8 ps
     - -7,512 ps
     - 371
   * - committed RTL and flow
     - -34.9 ps
     - -1,469 ps
     - 132

The worst endpoint is the allocator's ``starve_core[2]``. Why the committed
build places worse than the fifth pass was not analysed. The RTL changes
and the tie cells are not expected to touch that path's logic (the
earlier netlist's allocator read none of the count bits), so differences in
placement are the first suspect.

Not run
-------

- The new RTL, the tie-cell repair and the new repair stage have not been
  through a full build; ``make`` redoes the top from synthesis and the
  partition from its repair stage.
- The top's clock tree was not changed in this pass.
