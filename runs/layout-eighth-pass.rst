Eighth layout pass: the partition signed off, the top built again to its detailed route
=========================================================================================

The seventh pass left the partition with two sign-off misses (a register's
clock pin at 63.46 ps of slew, and nets that the repair stage routed again
after its last slew repair) and the top with router shorts on the M3
landings of its rail via stacks. This pass changed both causes, built the
partition again from its clock tree with the committed flow, and ran the
sign-off command on it. The top was built again from synthesis with the
committed flow in ``build/lisr_top``. Every figure on layout rests on the
abstract SRAM model (``fakeram_256x64``), so each is an estimate.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - commit
   * - far clock sinks: a register, clock gate or macro clock pin more than
       40 um (Manhattan) from its clock net's driver gets a BUFx4 of its own
       beside it, shared with the net's far sinks within 8 um
       (``split_far_clock_sinks`` in ``flow/scripts/clock.tcl``), at both
       levels
     - ``u_setup.q[84]`` lay 52.6 um from its leaf's BUFx12 while the leaf's
       other seven registers lay within 10 um of it, and read 63.46 ps of
       clock slew at the typical corner in sign-off (limit 60 ps); the
       upsized driver had moved the estimate only from 43.7 to 40.4 ps. The
       partition's tree had six such leaves over 40 um, the top's about
       twenty, up to 84 um
     - 520b718
   * - a slew round after the repair round (``5_5_1_slew_groute``,
       ``5_5_slew``): slew and capacitance repaired again on the extraction
       of the repair round's route, and the changed nets routed again
     - the repair round had repaired slew on the estimates of the nets that
       it then routed again: sign-off read 555.8 ps at a register's D pin
       behind an INVx1 on such a net, against 320 ps
     - 520b718
   * - the top's rail stacks to M7 take two columns of cuts
       (``-max_columns 2``)
     - with seven columns (one every 78 nm of the 0.544 um strap) each
       stack's M3 landing spanned 0.5 um, so under every strap M3 was
       blocked at every second rail over about 14 tracks; the sixth pass's
       route of the top ended with 84 M3 shorts on these landings in the
       spine, and the seventh pass's still had 97 M3 shorts after its ninth
       iteration, when the session's stop ended it (the comment in
       ``flow/lisr_top/pdn.tcl`` says both routes ended so). The stack's single V5 cut (11.8 ohm)
       was already its largest resistance, so a stack goes from about 20 to
       39 ohm
     - 520b718
   * - the top's copy of the partition abstract obstructs the whole outline
       on each obstructed layer
     - the abstract bloats the occupied area, whose west end moved from
       1.681 to 1.093 um between two routes of the same floorplan; the top's
       synthesis follows that file's content, so the top had to wait for the
       partition's route. The partition's pins lie on its south edge, inside
       the obstructions either way
     - 520b718
   * - ``make bank-views`` copies a view over only where its content changed
     - written again from the same partition, the views had new dates, and
       the top's clock tree, which follows the partition's insertion file,
       was built again by every ``make signoff``
     - 581ba19
   * - each level's repair round sources its own setup and hold repair
       (``flow/lisr_bank/eco_repair.tcl``, ``flow/lisr_top/eco_repair.tcl``);
       the top's now repairs setup over every failing endpoint
     - the top's repair stage repaired no setup, while its global route
       still reads tens of picoseconds of misses (below); the file split
       keeps the top's repair settings out of the partition's stage
       signature
     - 0699f9b

Partition
---------

``build/lisr_bank`` kept the seventh pass's synthesis, floorplan, power grid
and placement from synthesis with the new budgets (their stage signatures
matched the committed sources), and ``make bank-gds THREADS=6`` built it
again from the clock tree with the flow of commit 520b718. The stage logs
read (slow corner; flow estimates up to the route, then the flow's own
extraction)::

   clock tree      9 far-sink buffers        worst slack max 11.2   worst slack min 5.2
   global route    no overflow               worst slack max -4.3   worst slack min 6.9   tns max -58.6
   detailed route  0 violations after 35 minutes
   repair round    before: max 24.9, min -0.2; 1,168 cells changed, 2,218 nets routed again, 0 violations
   slew round      1 net over the repair's margin (one buffer); 91 cells changed, 186 nets routed again, 0 violations
   final           worst slack max 19.0     worst slack min 9.5    tns max 0.0

On the clock tree's estimate the nine far-sink buffers put their 17
registers at 288 to 295 ps with 14 to 18 ps of slew, against 244.7 ps for
the earliest register; ``u_setup.q[84]`` read 14.6 ps.

The sign-off command on it, with the committed configuration and
``--record``, first read SIGNOFF FAIL on two items only: ``electrical`` and
``clocks`` found nothing failing under the pending rows for the partition's
slew, and said to remove them. With the rows removed the run
(``build/signoff-r8b/lisr_bank``, four jobs, 26 minutes) read::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS lisr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +18.97 ps, hold +9.48 ps, 16.57 mW and 5,508.7 um2 of cells
(``runs/signoff.csv``). The command's whole output is in
``runs/signoff-lisr_bank-eighth-pass.txt``. The drop is with ideal supplies
at the partition's M6 pins, as the command notes.

The repair round's settings then moved into ``flow/lisr_bank/eco_repair.tcl``
(commit 0699f9b) with the same commands in the same order, and
``make bank-gds THREADS=6`` built the partition again from its repair round.
The repair round's database, the final netlist and the final DEF came out
identical byte for byte to the signed-off build (MD5). The SPEF's MD5
differs; its header carries the extraction's date, and the first SPEF was
overwritten before the two were compared line by line, so that difference
was not read. ``make bank-views`` then found every view unchanged
and copied none, so the top's clock tree stays as built. The sign-off run
above therefore stands for the partition of this commit.

``runs/lisr_bank-routed.png`` is the routed partition with the placement
density map (``flow/scripts/layout_picture.tcl`` on
``build/lisr_bank/6_final.odb``, reduced to 600 pixels and 64 colours with
ImageMagick's ``convert``).

Top
---

``build/lisr_top`` was built with ``make top-place THREADS=6`` while the
partition was routed (its synthesis follows only the partition's pins and
outline now), then, once the partition's views were written, with
``make top-groute THREADS=5`` and ``make top-route THREADS=14``. The
partition views are those of the signed-off partition above. The stage logs
read (slow corner, flow estimates with the calibrated wire values)::

   placement       worst slack max -2.0                        tns max -11.3
   clock tree      35 far-sink buffers; 40 clock-buffer upsizings in 3 passes; 335 delay buffers
                   worst slack max -17.8   worst slack min 9.6   tns max -32.5
   global route    no overflow (spine 0, elsewhere 0), M7 4.5%
                   worst slack max -49.5   worst slack min -8.4  tns max -2041.4

   detailed route  0 violations after ten iterations, 94 minutes at 14 threads (beside a CI run and part
                   of a partition sign-off run); 1,138,107 um of wire
   detailed route, violations by iteration: 51,758  14,726  13,168  1,164  160  31  19  17  17  0

The top routes clean for the first time. The seventh pass's route of the
same design on the grid with seven-column rail stacks (``build/lisr_top8``)
read 56,194, 18,177, 17,719, 2,091, 624, 335 and 204 violations in its
first seven iterations and still 106 after its ninth, 97 of them M3
shorts, the kind that the sixth pass's markers placed on the stacks'
landings; here the M3 markers fell from 1,920 after the third iteration to
229, 36 and 12, and none was left.

The clock-tree stage mended 660 input-port hold pins with HB2xp67 cells at
the registers and added 1,226 hold buffers. On its placement estimate the
top's 8,565 register clock pins arrive at 479.0 to 553.7 ps, the eight
partition pins at 263.5 to 264.4 ps (0.9 ps apart, against 17.6 ps in the
seventh pass and the plan's 6 ps), and with the partition's routed insertion
(219.3 to 284.0 ps, median 241.8 ps) its registers at 482.8 to 548.4 ps: one
window of 479.0 to 553.7 ps, 74.7 ps wide, inside the plan's 80 ps and
560 ps. The latest registers are the dispatch registers of queues 3 and 7,
which the plan lifts 20 ps after the median, and whose far sinks sit behind
a far-sink buffer.

The worst path after the clock tree and after the global route is the same:
``texret_valid`` into the clock gate's enable of the merge buffer's first
texel (``u_merge/u_buffer/g_texel[0].u_gate.u_icg/ENA``). The gate's clock
pin arrives at 363.6 ps, 155 ps before the register that the port budget
counts from (518.5 ps), so the 640 ps budget leaves 300.4 ps for the path's
349.8 ps, of which the NAND2x2 after the port's buffer takes 137 ps. The path's next
entry at hold is ``texret_data[46]`` into the same texel register (-8.4 ps).
The repair round now repairs setup over every failing endpoint on the routed
extraction (``flow/lisr_top/eco_repair.tcl``); that round, the slew round,
the final stage and the sign-off command have not run on this top yet.

Trial top
---------

Before the partition was routed again, a top was built in a scratch folder
(``build/lisr_top_t9``) from the same placement against the seventh pass's
partition views, with the stage scripts run directly, to judge the far-sink
buffers and the new grid early. Its figures are not the top's above:

   clock tree      35 far-sink buffers; 359 delay buffers     worst slack max -1.2   worst slack min 10.2
                   window 480.2 to 569.5 ps (89.3 ps) on the placement estimate, the dispatch
                   registers of queue 7 latest
   global route    no overflow            worst slack max -26.9  worst slack min -4.5  tns max -2442.0

On that global-routed database with the placement estimates of the
calibrated wire values (-9.6 ps, TNS -48.0 ps, 15 failing endpoints),
``repair_timing -setup -setup_margin 5 -skip_pin_swap -repair_tns 100``
took 16 minutes to -5.0 ps at one endpoint (the offer stage's
``entry_has_w[15]``), with hold at +11.5 ps. The same repair on the global
route's parasitics read back from the guides stopped with RSZ-0074 (a net's
tree not found in the guides), so it was not run that way. The trial's
detailed route was stopped in its first iteration (36,494 violations at
90%) to give its threads to the top above.
