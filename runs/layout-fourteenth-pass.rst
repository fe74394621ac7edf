Fourteenth layout pass: delay cells off the setup paths and the clock columns balanced
======================================================================================

The thirteenth pass's top (record: Thirteenth layout pass: the top with the
allocator's bank order) again from its repair round's database, through a
new slew round (``flow/lisr_top/eco_slew.tcl``), the final stage and the GDS
merge. The partition, the RTL and every stage up to the repair round are
those of the thirteenth pass.

What changed
------------

The slew round, after its slew repair and hold mend, now:

- swaps every delay cell on a failing setup path for a BUFx2 (SLVT). The
  thirteenth pass had one there, ``u_request_xbar/u_allocator/hold30158``,
  an HB4xp67 of 98.9 ps that the repair round's hold step had put at the
  output of the allocator's ``cycle[1]``, ahead of a fan-out buffer of 28
  loads, on the worst path of 405 of its 453 failing endpoints;
- gives each register pin whose hold slack falls under 5 ps by the swap a
  delay cell of its own (``trial_hold_0`` and ``trial_hold_1``, HB2xp67);
- moves the trunk's column buffers that reach their partitions' clock pins
  more than 10 ps before the latest to the slowest threshold voltage that
  keeps them at or before it.

Setup repair on the routed extraction was tried first and taken out (record:
Slew round with setup repair). Every edit above is made in the database,
after the round's resizer commands, since the resizer stops on the next
command after a swap made outside its own commands (EST-0104).

The run
-------

The round and its route ran at THREADS=8 in a folder of their own, from the
build's ``5_4_eco`` (17:49 to 18:28 UTC), with the round's code as committed
in 2602a7c but with ``trial:`` in place of ``setup delay cells:`` in its
two log lines and a shorter header comment; the databases were then put
into ``build/lisr_top`` and ``make top-gds THREADS=8`` ran the final stage
and the GDS merge (4 min).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair, hold mend (as in the thirteenth pass)
     - 28 buffers in 43 nets, one cell resized, one delay cell
   * - delay cells on failing setup paths
     - ``hold30158`` HB4xp67 to BUFx2 (SLVT); hold then -6.8 ps at
       ``u_allocator/own[18]`` (setup 469.6 ps) and +4.3 ps at ``own[7]``
       (471.5 ps), each given an HB2xp67
   * - clock columns (SS, flow's extraction)
     - ``clk_trunk_column_58764`` (``u_bank0``, ``u_bank4``) SLVT to RVT,
       241.1 to 257.4 and 257.6 ps; ``clk_trunk_column_179724``
       (``u_bank1``, ``u_bank5``) SLVT to LVT, 243.8 to 251.8 and 249.9 ps;
       the other two at 261.7 and 253.1 ps kept
   * - the round on its estimates
     - setup -46.9 ps, hold +6.0 ps; 477 cells changed, 2,441 nets routed
       again
   * - its route
     - 0 violations after the optimization passes (20.8 min)
   * - its extraction
     - setup -46.5 ps at 240 endpoints, TNS -3.59 ns; hold +6.8 ps

On that extraction the failing endpoints start at the offer stage's
``offer_sample[29]`` (177, worst -38.4 ps, into the dispatch words), the
sample builder's ``stage2_core_select[0]`` and ``stage1_core_select[1]`` (39,
worst -46.5 ps, into ``stage3_dt_dy`` and ``stage2_ds_dy``), the allocator's
``cycle[0]`` (11, -18.8 ps) and ``sample_open[2]`` (9). The paths from
``u_bank7``'s ``res_data[2]`` that failed in the thirteenth pass (-5.7 ps)
pass. The worst path is the thirteenth pass's worst sample-builder path,
whose launch register was clocked there at 538.5 ps through a leaf of
92.7 ps and its capture register at 435.2 ps (read on that pass's database).

Flat timing
-----------

``scripts/flat_timing.py`` on the sign-off extraction of both levels (the top's
from a sign-off run of this database that ran out of memory after its slack
checks, beside this script and a scan-shift build; the run was started again,
below), 25.6 min:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - clock sinks (ps)
     - verdict
   * - func SS
     - -46.5 (TNS -3,640.6)
     - +9.0
     - 478.1 to 572.4, skew 94.3 (85.7 early)
     - fail on setup
   * - func FF
     - +179.0
     - +1.6
     - 308.7 to 392.2, skew 83.5 (72.5 early)
     - pass
   * - shift SS
     - +419.0
     - +9.0
     - 52,780 sinks, 0 unclocked
     - pass
   * - shift FF
     - +670.4
     - +1.6
     - 52,780 sinks, 0 unclocked
     - pass

CLOCK TREE PASS, FLAT TIMING FAIL (setup at SS alone). The earliest sinks are
now the top's (478.2 ps) and ``u_bank5``'s (478.1 ps); against the thirteenth
pass, ``u_bank0`` and ``u_bank4`` moved 17.5 ps later, ``u_bank1`` 6.1 ps and
``u_bank5`` 6.1 ps, and the latest sink (572.4 ps) stayed. No driver with
loads lacks parasitics, no endpoint is unconstrained, and ``scan_en`` is held
at all 52,919 scan registers and left free at the 745 clock gates in shift
mode.

Project checks
--------------

``make scan-top`` on the final database (448 s): SCAN PASS on all 37
chains, 52,919 scan flip-flops (the partitions' 32 of 1,378 or 1,379, four of
2,161 and the ring chain of 155).

``scripts/vt_share.py`` on the final netlists: 13.5% SLVT over both levels
(partition 13.8%, top's own cells 12.6%), 393,984 cells (top's own 85,560),
VT SHARE PASS.

``make views`` on the final databases (13.7 min, beside the sign-off run):
VIEWS PASS, 27 views; the top's fast model gives ``texreq_valid`` 478 to
601 ps of clock-to-output, against 741 to 1,036 ps in its slow one.

Sign-off
--------

``signoff run signoff/lisr_top.toml --record --out build/signoff/lisr_top -j
12`` (19:12 to 20:06 UTC; a first run at 18:37 ran out of memory after its
slack checks, with flat timing and a scan-shift build beside it). SIGNOFF
OPEN: 27 checks pass; slack and electrical are open under their pending rows.

- ``setup/func/SS``: -46.5 ps at 240 of 19,795 endpoints, 3.593 ns in all;
  the worst path runs from ``stage2_core_select[0]`` to
  ``stage3_dt_dy[19]`` in the sample builder. Every other slack item passes;
  hold is +12.3 ps at SS and +7.1 ps at FF.
- ``slew/func/SS`` and ``slew/shift/SS``: one pin,
  ``load_slew_r_10930794/A``, at 320.029 ps against 320 ps. The flow's own
  report after the slew round's route read the same 320.03 ps; the slew
  round's mend had not listed the pin over its 304 ps threshold on the
  repair round's extraction.
- Passing, among the others: DRC on 304 of 1,519 windows, the LVS trace,
  routing (0 opens, shorts and rule markers), clocks, IR drop (VDD 1.52%,
  VSS 1.38% at the plan's bumps), power 152.41 mW, the bench (16.00
  pixel-components per cycle, latency 16), gate-level simulation, coverage
  and mutants.

The run's lines are in ``runs/signoff-lisr_top-fourteenth-pass.txt``.

Not done
--------

The top is not signed off: setup misses by 46.5 ps and one slew pin by
0.03 ps. The sample builder's late stage2 leaf and the offer stage's lifted
launch clock against the dispatch registers' capture are the causes read
here; neither is mended. A rebuild of the slew round from the committed
script was not run (the databases came from the run described above).
