Top-level placement and first global route
==========================================

``lisr_top`` was synthesized by ORFS with the partitions as macros (their
abstract LEF and slow-corner timing model written from the placed partition),
then taken through the project's floorplan, power-grid and placement stages.
Timing is at the slow corner with 5% OCV and 35 ps of setup uncertainty, with
estimated wire parasitics and ideal clocks.

The floorplan put the eight 110.592 x 110.160 um partitions in two rows at
R0 and MX with 10.368 um channels around a spine of 79.92 um, in a die of
480.384 x 304.560 um. The top's own logic counts 74,610 cells after synthesis
(the request crossbar alone about 33,400), far above the plan's 17,000.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - step
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - ``build/lisr_top``
     - one-cycle allocation
     - ``repair_design`` only
     - -751.1
     - -427,149
     - 30.2% after synthesis
   * - ``build/top-current``
     - two-stage allocation
     - ``repair_design`` only
     - -190.9
     - -66,507
     - not recorded
   * - ``build/top-current``
     - two-stage allocation
     - ``repair_timing`` and Vt recovery added
     - -8.6
     - -34.2
     - 7.9%

The first run's worst path ran from an issue-queue entry through the one-cycle
allocator to the w scoreboard, 51 cells and 1,875 ps, which is RTL depth and
led to the two-stage allocation (record: Allocator timing). With that RTL the
worst path after ``repair_design`` went from ``u_credits.taken`` through the
second allocation stage to the queue's remaining mask, 35 cells. The
placement stage now runs ``repair_timing`` after ``repair_design`` and swaps
SLVT cells with more than 200 ps of slack to LVT (10,358 cells)::

   worst slack max -8.6
   tns max -34.2
   cells L   43988   48.7%
   cells R   39105   43.3%
   cells SL   7174    7.9%
   spine: 79.92 um high, 79403 cells, 9552.1 um2 of 38392.3 um2, utilization 24.9%

Eighteen slew violations of up to 9 ps remain on one select net in the merge.

The first global route (M2 to M7, run on the ``build/lisr_top`` placement)
took 83 minutes of extra iterations and ended with 7,529 overflow. None of it
lay in the spine, which confirms the 79.92 um height for this netlist: M4 was
33% used there and M6 18.5%. Every congested routing cell lay over
``u_bank1``, ``u_bank2`` or the centre channel, inside the band of the 844
north port wires, where each M7 strap (0.544 um every 5.4 um) fills its
routing cell and the partitions leave no room to step aside. Taking the
derating off M7 lowered the overflow from 10,065 to 7,529 but did not clear
it. The power-grid stage now cuts the M7 straps over the upper partitions
inside the band (22 straps, 693 vias), and every rail stays connected.

The route was repeated on a placement with the cut straps
(``build/top-band``, same RTL and placement scripts as ``build/top-current``,
placed at the same WNS of -8.6 ps). It took 81 minutes and ended with 6,710
overflow, again none in the spine::

   M2   1472562   547551   37.18%    9 /  0 / 3038
   M3   1731459   462693   26.72%    0 /  6 / 2044
   M4   1418534   460151   32.44%   15 /  1 /  918
   M7   1261695    68195    5.41%    0 /  2 /   21
   overflow spine: 0 in 0 gcells
   overflow elsewhere: 6707 in 5506 gcells

M7's overflow fell from 78 to 21, but the total hardly moved. Every remaining
congested routing cell lies over ``u_bank1`` or ``u_bank2``, horizontal and
vertical alike, and the nets named there are the north ports
(``issue*_data``, ``rfwrite*_data``) and the merge's outputs. Over a partition
the abstract leaves no horizontal capacity at all, so any jog between a north
pin and its register that the router does not place in the spine is overflow.
The cause is the offset between each north pin and the register it meets at
the spine centre, not the spine. Placing the issue and write registers under
their pins, or bounding those nets to the band, is the next fix to try.

Not run: a global route without overflow, clock-tree synthesis, hold, the fast
corner, scan stitching of the top's own flops and routing.
