Release 1.0: the eighth pass's top through its repair rounds and sign-off
=========================================================================

This run took the top of the eighth pass (``build/lisr_top``, routed to 0
violations in the session before) through its repair round, its slew round,
its final stage and GDS, and ran the sign-off command on both levels, the
flat timing, the scan shift, the four-state check and the hand-off views.
It is the release run of release 1.0. The design is not signed off: the
partition reads SIGNOFF PASS, and the top reads SIGNOFF FAIL, and its only misses that
the pending list did not already hold were six rows that the run made
obsolete. Every figure
on layout rests on the abstract SRAM model (``fakeram_256x64``), so each is
an estimate.

How the run was made
--------------------

The build folders carry the databases from one session to the next, and
every stage is redone only when its sources' content changes. The partition
(``build/lisr_bank``) was built in the eighth pass and was up to date.
``make signoff THREADS=8`` then ran the partition's sign-off run beside the
top's repair round, slew round, final stage and GDS. The top's sign-off run
first failed its ``macros`` check (below), so that run was stopped after
15 minutes, the abstract was mended (commit 9507601), the top was built again
from its final stage with ``make bank-views`` and ``make top-gds
THREADS=8``, and the rest of ``make signoff`` was run as its own commands:
the top's sign-off run (nine jobs), the flat timing, the floorplan checks,
the SLVT share, the scan shift, the four-state check and ``make views``.
With the released commit, ``make -n bank-gds top-gds`` finds nothing to do.
A ``make signoff`` from an empty build folder was not run, since it takes
longer than a working session on this machine (about 2.5 hours for the
partition, 6 hours for the top to its GDS and 2.5 hours for the sign-off
runs).

Top repair and slew rounds
--------------------------

The stage logs read (slow corner; the flow's own extraction, with estimates
only for the nets that a round changed)::

   repair round, before      worst slack max -48.1   worst slack min -11.9   456 setup endpoints
   setup repair              519 resized (160 up, 359 VT), 17 cloned          -48.1 to -38.4 ps, 111 endpoints left
   hold                      732 + 199 + 2 delay cells at register pins, 285 hold buffers
   changed                   3,959 cells, wires of 6,532 nets destroyed
   route of the changed nets violations by iteration 31,489  4,506  3,046  375  108  33  15  8  8  0
                             60 minutes at 8 threads
   after the route           worst slack max -54.0   worst slack min -1.9   tns max -4,353.9
   slew round                19 slew violations repaired (6 resized, 7 buffers), 189 cells changed,
                             529 nets routed again: 5,273  712  459  106  26  2  1  1  0, 34 minutes
   final                     worst slack max -52.1   worst slack min -1.8   tns max -4,262.0

The setup repair on the routed extraction gained 9.7 ps on its own figures,
and routing the changed nets again took 15.6 ps of it back, so the top ends
4 ps worse than before the round. Of the 414 endpoints that missed before the
round, 297 had their worst path from the ticket credits' ``available``
register and 65 from the merge's ``hold_req[2]``, through about 1,070 ps of
the allocator's logic in 30 levels: the request, the claim, the sample bank
and token, the bid, the bank winner, the grant and the pick, into the next
request masks, the dispatch words and the queues' ``entry_remaining``. The
capture registers of the masks feed the same loop, so no skew moves the miss
elsewhere. The dispatch registers and ``entry_remaining`` alone have room on
their launch side (279 of the 414 endpoints had more than their miss plus
20 ps there), which a clock plan could use. The allocator's logic was
restructured again after this run (record: Allocator timing, Credit mask and
flat grant), for the next build of the top.

The slew round repaired what ``repair_design`` found on the extraction, 19
nets, while the timer reads 81 pins over 320 ps on the same parasitics. Each
is a load of a buffered net with many loads, whose wire takes the slew from
79 ps at the driver to 348 ps at the loads (``u_return_xbar/net20404``: a
BUFx6f with 41 loads and 34.4 fF of wire). ``repair_design`` on the final
database with the final SPEF again finds only 7. The round must repair by
the timer's load-pin slews.

Partition abstract
------------------

The first top sign-off run failed ``macros``::

   FAIL  macros       6 of 7 items passed, 492 s
         fail lef/lisr_bank: 11 differences from the LEF that the layout was made with: the obstructions on
         LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions
         on SLVTN and 6 more

Since the eighth pass, the top's copy of the partition abstract covers the
whole outline with each obstruction, and the top's final stage put back only
the M6 obstruction. The final database's partition master therefore differed
from the partition's own abstract, which kept the bloated occupied area, on
every layer. The abstract now covers the whole outline too, the top's copy
came out byte-identical, and the final stage depends on the abstract.

Sign-off
--------

The partition's run (``build/signoff/lisr_bank``, four jobs, 29 minutes
beside the top's rounds) read SIGNOFF PASS with 28 checks passed, as in the
eighth pass: setup +18.97 ps, hold +9.48 ps, 16.57 mW, IR drop 0.30% (VDD)
and 0.35% (VSS), skew 61.0 ps, clock slew 41.4 ps.

The top's run (``build/signoff/lisr_top``, nine jobs, 88 minutes) read::

   PASS  macros       7 of 7 items passed, 787 s
   OPEN  electrical   7 of 13 items passed, 993 s
         fail slew/func/SS: 81 pins over; worst u_return_xbar/_7587_/B1 0.3686 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 999 s
         fail setup/func/SS: -0.052126 ns (at least 0), u_request_xbar/u_credits.available$_SDFF_PP1_/QN to
              u_request_xbar/u_allocator/position_open[4]$_SDFF_PP1_/D; 180 of 19636 endpoints miss, by 4.262 ns in all
         fail hold/func/FF: -0.00157 ns (at least 0), texret_data[56] to u_merge/u_buffer/g_texel[0].data[56]$_DFF_P_/D
   FAIL  lvs          7 of 8 items passed, 1734 s
         fail pending/*: nothing fails under the pending row lisr_top:lvs: remove the row
   FAIL  ir           2 of 3 items passed, 1803 s
         fail pending/*: nothing fails under the pending row lisr_top:ir: remove the row
   FAIL  routing      6 of 7 items passed, 1979 s
   FAIL  clocks       16 of 17 items passed, 2656 s
   FAIL  drc          3 of 4 items passed, 5285 s
   FAIL  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL lisr_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks, levels; open: slack, electrical

Routing, LVS, IR, DRC, clocks and levels failed only because nothing failed
under their pending rows any more, and the six rows are removed. Without
them the run would read SIGNOFF OPEN on setup, hold and slew. This is the
first top whose route, DRC, LVS trace, IR and clock slew pass. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - release run
   * - setup, slow corner
     - -140.3 ps, 703 endpoints
     - -52.1 ps, 180 endpoints
   * - hold
     - -25.9 ps (slow), -15.0 ps (fast)
     - -1.6 ps (fast), one endpoint
   * - router markers
     - 188
     - 0
   * - DRC (the deck on 304 of 1,519 windows)
     - 12 errors on M7 at the north edge
     - 0 (217,034 markers in the 17 rules that stock blocks break too)
   * - LVS trace
     - two shorts to the supplies
     - pass
   * - IR drop, VDD and VSS
     - 3.03% and 7.19%, fed over whole M9 straps
     - 1.39% and 1.35%, fed at the plan's bumps
   * - clock slew
     - 108.0 ps at 29 pins
     - pass, 57.6 ps worst
   * - slew
     - 272 pins, up to 848 ps
     - 81 pins, up to 368.6 ps
   * - power (typical corner, workload)
     - 150.98 mW
     - 153.14 mW (clock 5.01 mW, macros 132.56 mW)

The hold miss is one input-port bit into a texel register, 1.6 ps at the
fast corner. The repair round's own extraction had read -1.9 ps there after
routing its changed nets, and the slew round does not repair hold. The
command's whole output for each level, with the quoted reasons of the
pending rows shortened, is in ``runs/signoff-lisr_bank-release-1.0.txt`` and
``runs/signoff-lisr_top-release-1.0.txt``.

Project checks
--------------

The project's own checks of ``make signoff`` ran on the final databases::

   make check-floorplan check-top-floorplan   floorplan check: pass; top floorplan check: pass (spine 79.920 um)
   scripts/vt_share.py                        SLVT 14.1% over the top and eight partitions (partition 13.8%,
                                              top's own cells 15.0%): VT SHARE PASS
   make four-state                            FOUR-STATE PASS: no control output of lisr_top unknown after reset
   make scan-bank scan-top                    SCAN PASS on the partition's 4 chains (1,378 and 3 x 1,379)
                                              and the top's 37 (chains 32 to 34 of 2,141, 35 of 2,142, ring
                                              chain 36 of 155), 52,840 scan flip-flops
   make views                                 VIEWS PASS: 27 views in build/views
   make pin-order PIN_ORDER_DIR=doc           the tables in doc/ came out unchanged

The flat timing (``scripts/flat_timing.py`` on both levels' sign-off
netlists and parasitics) read::

   func  SS  setup    -52.1 ps (TNS -4356.3)  hold      8.1 ps (TNS 0.0)  unannotated drivers 0  FAIL
   func  SS  clk sinks 52,701, other clocks 155, sequential instances 52,856  insertion 473.8 to 573.3 ps
             skew 99.5 ps late, 89.5 ps early
   func  FF  setup    156.1 ps (TNS 0.0)  hold      7.0 ps (TNS 0.0)  unannotated drivers 0  PASS
   func  FF  insertion 312.6 to 386.3 ps  skew 73.8 ps late, 62.9 ps early
   shift SS  setup    479.7 ps (TNS 0.0)  hold      8.1 ps (TNS 0.0)  unannotated drivers 0  PASS
   shift FF  setup    719.4 ps (TNS 0.0)  hold      7.0 ps (TNS 0.0)  unannotated drivers 0  PASS
   CLOCK TREE PASS
   FLAT TIMING FAIL

Flat setup is the top's own miss. Flat hold passes where the sixth pass read
-51.9 ps, so the partition's minimum budgets and the clock plan cover what a
top launch and a partition capture see. Every driver with loads has
parasitics. The clock window is 99.5 ps wide at SS, inside the 100 ps limit
with 0.5 ps to spare, against 122.7 ps in the sixth pass; its latest sinks
are the top's dispatch registers at 573.3 ps. It ran from the sign-off
folders while the top's sign-off run was still in its DRC
(``build/signoff/flat-early``).

Picture
-------

``runs/lisr_top-routed.png`` is the routed top with the placement density map
(``flow/scripts/layout_picture.tcl`` on ``build/lisr_top/6_final.odb``,
reduced to 600 pixels and 64 colours with ImageMagick's ``convert``). The
eight partitions show as their abstracts.

Not run
-------

A ``make signoff`` from an empty build folder, and ``signoff run --release``,
which needs every check to pass. No gate-level or timing run of the top was
made with the allocator and texel-buffer changes that followed this run.
