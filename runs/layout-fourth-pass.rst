Fourth layout pass: partition sign-off, top global route
=======================================================

This pass started from the routed partition of the third pass (the tree
without a non-default rule, ``5_3_route.odb``, 0 markers) and from the
placed top. Timing is at the slow corner for setup and the fast corner for
hold. Figures from the flow's own sessions use the flow's extraction or
estimates; figures from ``signoff`` are its own. Everything that touches the
SRAMs rests on the abstract ``fakeram_256x64`` model and is an estimate.

Partition repair stage
----------------------

The stage (``flow/scripts/eco.tcl``) reads the routed database, extracts it,
repairs, and routes again. Seven rounds ran on the same routed database:
four ran to the end (the first of them into the crash described under 1)
and three were stopped.

1. Incremental route of the changed nets only (third pass): the detailed
   router reported connectivity breaks on 127 nets that it had not been
   given and crashed. The stage now destroys every signal wire once any cell
   has changed, and routes from a new global route with the partition's
   derating (``flow/lisr_bank/layers.tcl``). That global route took 23 s
   without overflow.
2. ``repair_timing -hold`` inserted no cell in front of the SRAMs' data pins
   (RSZ-0064; -26.0 to -24.1 ps with the kit's HB delay cells allowed too).
   A new procedure, ``mend_hold`` (``flow/scripts/repair.tcl``), puts one
   ``HB2xp67`` (36 ps at the fast corner) at a time in front of each pin
   that is still under the margin, while the pin's setup slack stays above
   50 ps. With a 10 ps margin it added 96 cells; the route (six threads)
   was clean after seven iterations. Extracted: WNS +120.5 ps, hold -14.7 ps
   at one SRAM data pin (``u_sram_low/u_macro/wd_in[61]``), every other
   endpoint above +5 ps. Sign-off on this database found three misses:
   74 pins over the 320 ps slew limit (up to 344 ps, in the register file,
   slow corner), hold -6.6 ps in shift mode from ``scan_in[3]`` (the shift
   constraints give the scan inputs no hold budget, the functional ones
   25 ps), and the gate-level simulation described below.
3. The stage then ran ``repair_design`` with 10% slew and capacitance
   margins on the extracted wires, mended every endpoint to 10 ps and the
   SRAM data pins to 25 ps, and read the shift constraints to mend shift
   mode. A 20 ps margin on every endpoint had taken 5,590 cells, and was
   stopped. The route (five threads, beside the top's global route) took
   27 minutes to 0 markers; extracted: WNS +120.5 ps, hold +5.5 ps with the
   scan enable free. Sign-off on it passed 24 checks and failed three:
   slew at 9 pins at the fast corner (up to 327 ps, the register file's
   clock-gate SE pins, whose tree the stage had repaired with the enable
   held), hold -0.003 ps (functional mode, fast corner, a flop's QN to the
   next SI in the register file), and hold -0.6 and -6.2 ps in shift mode
   from ``scan_in[0]``.
4. Two rounds were stopped early. An SI margin of 15 ps took 2,677 cells.
   In shift mode the flow found no path from the scan inputs at all: a
   clock gate whose SE is held at 1 passes no edge in OpenROAD's timer, so
   the registers behind the gates, the reference register of the port
   budgets among them, are not timed there (the same trap as in
   ``signoff help closing``). Sign-off times them.
5. The stage now repairs slew with the scan enable free, mends every
   endpoint to 10 ps, the SRAM data pins to 25 ps, the flops' SI pins to
   12 ps, and the paths from the scan input ports to 35 ps in functional
   mode with the enable free (shift mode gives those inputs 25 ps less
   hold budget). It added 96, 45, 216 and 2 cells (1,525 cells changed in
   all). The route (twelve threads) took 13.6 minutes::

      iteration   0       1      2     3    4    5    6
      markers     11,482  1,345  957   29   3    3    0
      minutes     4.2     4.3    3.0   1.3  0.2  0    0.6

   Extracted: WNS +119.9 ps, TNS 0, hold +10.1 ps with the scan enable
   free, 6,866 um2 of cells (60% of the core). This round is the
   partition's ``5_4_eco.odb`` (run in a scratch folder at twelve threads
   and copied into ``build/lisr_bank``; ``make`` runs it at eight, which
   routes differently in detail).

Partition sign-off
------------------

``make bank-gds`` wrote the final database, the netlist, the parasitics and
the GDS (the SRAMs are empty abstracts there); ``make bank-views`` wrote the
abstract and the three timing views from the final database, one corner a
session. ``runs/lisr_bank-routed.png`` is the routed partition
(``flow/scripts/layout_picture.tcl``, reduced with
``convert -resize 700x -colors 64``).

``signoff run signoff/lisr_bank.toml`` on the final round (six jobs;
``build/signoff/lisr_bank``): 24 checks passed, among them drc (on 36 of
the die's 144 windows, the deck's sampling), lvs (metal and vias traced to
the cells' pins; the kit has no device deck), routing, power, ir, equiv,
crossings, bench, mutants and coverage. Two failed and one was open::

   clocks      slew at the typical corner: 63.3 ps against 60 ps at one
               register clock pin (u_setup.q[84]$_DFF_P_/CLK, 1 of 5,515)
   electrical  slew: 31 pins over 320 ps at the slow corner (up to 347 ps),
               25 at the typical and 26 at the fast corner, all loads of
               one register-file net (u_w_table/net1218, 56 loads, a BUFx5
               LVT driver)
   gatesim     open: the first random initial state, below

Figures of that run: setup slack +9.8 ps, hold slack +3.9 ps, 22,706 timed
endpoints, 16.43 mW, cell area 5,419.8 um2, core 11,455 um2, die
12,182.8 um2 (``runs/signoff.csv``; power and IR rest on the abstract SRAM
model and are estimates). The flow's own extraction of the same database
reports no pin over the slew limit, so the stage's repair had nothing to
do: each route of the partition has put a different register-file net over
the limit (74 pins after the second round, 9 after the third, 31 now). The
clock pin's slew comes from the clock nets being routed again with every
other net; the third round's route of the same tree passed. Both stand in
``signoff/pending``. The run was made again with ``--record`` once those
rows were in.

Sign-off of the third round, for comparison: slack failed (hold -0.003 ps
in functional mode and -6.2 ps in shift mode from ``scan_in[0]``), slew
failed at 9 pins, and clocks passed. The final round passes all 36 slack
items.

Scan shift through the final partition
--------------------------------------

``make scan-bank`` on the final database (``build/lisr_bank/6_final.odb``,
the method of ``runs/scan-shift.rst``): 82 clock gates, all with their test
enable from ``scan_en``; 5,515 scan flops, all on the traced chains; the
four chains (1,378 and three of 1,379 flops, the lengths of the stitch)
each passed, so the delay cells that the repair stage put in front of SI
pins left the chains intact. Build 117 s, 2,894 shift cycles.

Gate-level simulation before reset
----------------------------------

With the bench's first random initial state (``seed1``) every test fails at
1 ns on both partition netlists: with the synthesized partition the return
crossbar's check that no lane has two banks, with the final one the merge's
check that a second half follows its first half. Both checks are enabled by
the core reset, which comes through a synchronizer and powers up
deasserted, so during the first cycles they read result outputs that only
the random initial state has set. The other initial states (``seed2``,
``seed3``, all ones) pass all 11 tests on both netlists (33 of 33 each).
The checks need a guard that waits for the first reset; that is an RTL
change and waits for the next revision, since any RTL change resynthesizes
the top. Listed in ``signoff/pending``.

Top placement: the port wires
-----------------------------

The third pass's top global route had 4,289 overflow, all on north port nets
over ``u_bank1`` and ``u_bank2``. On the placed top, 165 of the 844 north
ports had their only cell more than 2 um aside from the pin (up to 23 um):
the timing-driven global placer keeps a buffer on such a long wire, which
makes ``buffer_ports`` skip the port (RSZ-0213), and the placement moved
only ``BUFx4`` port buffers under their pins. The placement now moves each
M7 port's only buffer under its pin, whatever its size, and marks the pin's
net do-not-touch so that no later repair splits the wire. On the new
placement all but one of the north ports' cells stand within 2 um of their
pins, through the clock tree too, and setup reads WNS -24.0 ps, TNS -450 ps
(third pass: -41.1 and -750).

Top clock tree
--------------

Built against the routed partition's latency from its global route (260.7
to 295.6 ps behind the pin), with ``-apply_ndr none`` as in the partition:
the balance ended with the top's registers at 493.7 to 581.9 ps and the
partitions' at 525.4 to 560.3 ps (estimated), so the sinks of both levels
span 493.7 to 581.9 ps, within 595 ps and 100 ps. After the tree's repair
(setup at the worst endpoint only): WNS -27.1 ps, TNS -963.9 ps, hold
+9.2 ps, 108,643 um2 (estimated).

Top global route
----------------

Eight threads, 46 minutes 46 seconds of 30 extra iterations::

   M2   1477355   515737   34.91%   5 / 0 / 2035
   M3   1779707   509743   28.64%   0 / 5 / 1223
   M4   1423135   528402   37.13%   4 / 0 /  713
   M5   1331037   328226   24.66%   0 / 2 /  245
   M6    968081   237517   24.53%   2 / 0 /   94
   M7   1292551    74659    5.78%   0 / 1 /    3
   overflow spine: 0 in 0 gcells
   overflow elsewhere: 4303 in 3959 gcells

The overflow did not fall: by the congestion report it still lies on the
north port nets (``issue0_data`` 2,859 entries, ``rfwrite0_data`` 2,831,
``rfwrite3_data`` 2,817, ...), between y = 190 and 300 um, over the
partitions. ``issue0_data[15]``, whose pin and buffer both stand at
x = 180.5 um, runs east over ``u_bank1`` at x = 213 to 232 um.

Short global routes of the tree's database with only some nets kept
(``/tmp`` scratch, two or three threads; the first two on the tree's
database itself, the others on the design read back from its DEF with the
kit's LEFs and a variant of the partition abstract):

- the 840 north port nets alone, with the stage's derating: 49,739
  overflow, 28,339 on M3 and 18,701 on M5, vertical runs over the
  partitions on the layers that their abstract blocks;
- the same with M2 to M6 given zero capacity over each partition
  (``set_global_routing_region_adjustment``): 58,179, now 35,835 on M7;
- ``issue0_data[15]`` alone: its guide ran down M3 from the pin to the
  spine over ``u_bank1``; with M2 to M6 zeroed over the partitions it took
  M7, but 190 of its 203 gcell edges there overflowed, so M7 had no capacity
  over the partition either;
- the same net with the abstract's power pins removed, with the top's M8
  and M9 straps removed, and with every supply shape removed: 190 of 203
  overflowed each time;
- with the abstract's obstructions removed: the router's M7 resource rose
  from 1,292,551 to 3,610,614 and the net ran straight down M7 in its own
  column;
- with the obstruction on M1 to M5 only: the same (M7 3,610,614, no
  overflow, M6 still blocked over the partition), and also with an M6
  routing obstruction of the top's own over each partition.

So the global router blocks the layer above a macro's highest obstruction:
with M6 in the abstract, M7, the only layer the top may use over the
partitions, had no capacity there. The flow now writes, beside the full
abstract, a copy for the top without the M6 obstruction
(``lisr_bank.top.lef``, ``flow/lisr_top/bank_views.tcl``), and the top's
power-grid stage sets an M6 routing obstruction over each partition after
``pdngen`` (``flow/lisr_top/pdn.tcl``). The full abstract, which
``signoff`` reads, is unchanged.

CUGR (``global_route -use_cugr``) routed the 840 north nets alone without
overflow (97,142 um against 136,543), but on the whole top it left 50,225
overflow in 1.5 minutes, so it was not used.

The stage's repair after the overflowing route was stopped, so that top
(now ``build/lisr_top_pass4``) has no ``5_2_groute.odb``.

The same tree's database, read back from its DEF with the top's copy of the
abstract and the M6 obstructions added as the new power-grid stage adds
them, global-routed all 85,341 nets without overflow (four threads, four
extra iterations, 1 minute 42 seconds; no pin access run first)::

   M2   1477355   458519   31.04%   0 / 0 / 0
   M3   1778945   379887   21.35%   0 / 0 / 0
   M4   1421230   478393   33.66%   0 / 0 / 0
   M5   1330656   234239   17.60%   0 / 0 / 0
   M6    892487   239826   26.87%   0 / 0 / 0
   M7   3610614   174850    4.84%   0 / 0 / 0
   total wire length 1,304,844 um (1,452,515 um with the overflow)

This was a scratch run (``/tmp``), not the stage itself; its repair, the
pin access and the stage's reports did not run. The top is being built
again from synthesis with the committed scripts (``build/lisr_top``):
placement: WNS -3.8 ps, TNS -23.4 ps (estimated); clock tree (eight
threads): the balance ended with the top's registers at 497.0 to 588.7 ps
and the partitions' at 524.5 to 559.4 ps (estimated, within 595 ps and
100 ps), WNS -23.3 ps, TNS -907.6 ps, hold +9.4 ps after 2,133 hold buffers,
108,635 um2. Its global route (``flow/lisr_top/groute.tcl``, eight
threads) had no overflow after five extra iterations in 2 minutes
45 seconds::

   M2   1477202   461747   31.26%   0 / 0 / 0
   M3   1778945   387205   21.77%   0 / 0 / 0
   M4   1421230   478191   33.65%   0 / 0 / 0
   M5   1330656   235676   17.71%   0 / 0 / 0
   M6    892487   234179   26.24%   0 / 0 / 0
   M7   3610614   168796    4.67%   0 / 0 / 0
   total wire length 1,304,511 um, 85,255 nets

The stage then stopped: with no congestion left the router writes no
congestion report, and the stage's count of overflow by region opened it
without checking. The stage now takes a missing report as no congestion
and says so; it was started again at twelve threads.
Started again, the stage printed "no congestion report: the router left no
congestion" and 0 overflow in the spine and elsewhere (2 minutes 25 seconds
at twelve threads). Its repair on global-route parasitics buffered 14 nets
for slew and began setup repair at the worst endpoint from WNS -72.1 ps
(636 failing endpoints, estimated). It had reached -63.1 ps when it was
stopped to leave the machine to a clean-checkout CI run, so the rebuilt top
has no ``5_2_groute.odb`` yet, and its detailed route has not started.

Build folder
------------

- ``build/lisr_top_pass4`` holds the top of the runs above. It was placed,
  and its tree built, with the partition abstract from the partition's
  global route, whose obstructions start 47 nm further east (x = 1.728 um
  against 1.681 um) than the routed partition's; its stages were kept
  (their files touched after the content check) rather than rebuilt.
- ``build/lisr_top`` is the top built again from synthesis with the top's
  copy of the routed partition's abstract; the views written from the
  final partition round gave the same copy byte for byte.
- ``build/lisr_bank_ndr`` keeps the partition with the earlier tree (non-
  default rule) for comparison; ``build/lisr_bank`` is the partition of the
  committed scripts, its repair round run at twelve threads in a scratch
  folder.
