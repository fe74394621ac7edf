Texel write order check
=======================

The ``sample`` case holds one texture request twice. Sub-core 1 sends two
samples of quad 8 with the same slot, position and mask (registers 92 and 94,
texture indices 110 and 52), so the bench's texture unit answers both with the
same texels. The bench's check of the order of texel writes gave each write to
the lowest ticket whose mask and texels it matched, without looking at its
register. When the first write of one return was followed by the arrival of
its twin on a lower ticket, the second write was given to the twin, which
still owed its first, and the run read::

   ERROR test=sample cycle=2617 time=3078180: rfwrite1: second write of ticket 4 before its first

The run above is a scratch copy of the bench whose texture unit holds the
lower ticket of the pair until the merge takes the first write of the higher
one, with the committed RTL (``+test=sample +seed=4``). The merge's own trace
shows every return written as the interface requires (Lenticular-ISR
interface, Texture request and return): ticket 9 to registers 94 and 95 in
cycles 2616 and 2617, then ticket 4 to registers 92 and 93 in cycles 2620 and
2621, each with channels 0 and 1 first. The same copy failed on seeds 1, 3, 4,
5, 6 and 8 and passed on 2 and 7. The committed bench passes on seeds 1 to 8,
since its random return order never brings the pair that close.

Fix
---

A first write now goes to the oldest return with its mask and texels, and
records the port, register and quad that it used. A second write is matched
to the return whose first write went to the same port and quad and to the
register below it. If a first write was given to the wrong one of two
returns with the same first half, the second write moves it to its own
return. When a ticket is sent again while an identical return holds the
credit for its writes, the two swap their state before the reuse check. The
case is unchanged, because the interface allows a sub-core to repeat a
request.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - old check
     - new check
   * - committed RTL, ``+test=sample``, seeds 1 to 8
     - pass
     - pass
   * - committed RTL, twin returns held as above, seeds 1 to 8
     - fail on 6 of 8 (false)
     - pass
   * - scratch RTL copy writing channels 2 and 3 to ``dest + 1`` before
       channels 0 and 1 to ``dest``, seeds 1 to 8
     - not run
     - fail on every seed, 196 errors

The scratch RTL copy keeps every write's register, mask, quad and values, so
the scoreboard of expected writes passes it and only the order check fails::

   ERROR test=sample cycle=352 time=414540: rfwrite0: second write of ticket 8 before its first

The scratch copies of the bench and the RTL are not committed. With the new
check the top's function checks (``signoff run signoff/lisr_top.toml --only
lock,design,bench,mutants,coverage -j 3``) read::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 2244 s
   PASS  coverage     3 of 3 items passed, 2273 s
   PASS  mutants      2 of 2 items passed, 2917 s

with the survivors 25, 29 and 96 of the earlier runs. The lock item read
N/A in this checkout.
