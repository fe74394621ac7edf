Clock insertion, skew and SLVT share
====================================

``scripts/flat_timing.py`` now measures the core clock in its two ``func``
sessions (SS and FF). In the same sta session as the setup and hold figures,
it lists every register clock pin of the whole hierarchy (``all_registers
-clock_pins``, which holds both SRAM ``clk`` pins of each partition; they are
also added by name) and writes the late and the early arrival of each pin at
the edge that its cell's clock-to-output arc starts from. The script
subtracts the edge time of ``clk`` and counts the sinks against the flops,
latches and SRAMs of the netlists, the partition's counted once for each
placement. It prints the sink count, the insertion range, the skew and the
latest sink of each placement (``u_bank0`` to ``u_bank7`` and the top). The
insertion is taken from the late analysis, and the skew is the larger of the
spreads within the late and within the early analysis. It fails above 595 ps
of insertion or 100 ps of skew at either corner, on a sink without a clock
arrival, on a sink count that differs from the netlists, on an unparsed line,
and on a missing file, an sta error or a time-out. ``ring_clk`` sinks are
counted but not judged. ``--level partition`` times the partition alone, and
``--libraries-from`` takes the Liberty list from another sign-off output
folder.

Two faults of the earlier flat timing script were found on the way and
fixed. ``suppress_message`` is not a command of the standalone sta, so every
session stopped at its first line with an error. The worst slack and TNS came
from the timer in seconds and were printed with one decimal as ps, so every
figure read 0.0 or -0.0 and any negative slack passed.

``scripts/vt_share.py`` counts the instances of the final netlists
(hierarchical ones are flattened) or of a database, by flavour. Fill, decap
and tap cells are left out, as in the sign-off figure ``placed_cells``, and
tie cells are counted. The SRAM macros are not standard cells and are listed
apart. It judges the share of the top's own cells plus every copy of the
partition, and fails above 28%, on a cell that is neither SLVT, LVT nor RVT,
and on a netlist that it cannot read.

Runs
----

There is no routed database of either level yet, and no sign-off output with
extracted parasitics. The partition's netlist and estimated parasitics were
written in OpenROAD from copies of ``build/lisr_bank/5_1_cts.odb``
(``estimate_parasitics -placement``) and ``5_2_groute.odb``
(``estimate_parasitics -global_routing``), and the same SPEF served both
corners. The Liberty list came from an early sign-off run of the partition
(``signoff run signoff/lisr_bank.toml --early`` on a copy of
``4_place.odb``, SIGNOFF PARTIAL with five checks passed)::

   python3 scripts/flat_timing.py --level partition --bank-out build/own-checks/bank-groute \
       --libraries-from build/own-checks/early-bank --out build/own-checks/flat-bank-groute

   func  SS  clk sinks 5,517, other clocks 0, sequential instances 5,517  insertion 313.9 to 421.8 ps  skew 107.9 ps late, 93.7 ps early
         lisr_bank   5,517     313.9     421.8  u_w_table/g_group[28].u_group.q[34]$_DFF_P_/CLK
   func  FF  clk sinks 5,517, other clocks 0, sequential instances 5,517  insertion 177.9 to 266.0 ps  skew 88.1 ps late, 76.2 ps early
   FAIL func SS: skew 107.9 ps is above 100 ps
   CLOCK TREE FAIL

.. list-table::
   :header-rows: 1

   * - input
     - sinks
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - partition after the clock tree, placement estimate
     - 5,517
     - 262.1 to 335.4
     - 73.3
     - 150.1 to 192.5
     - 42.4
   * - partition after global route, global-route estimate
     - 5,517
     - 313.9 to 421.8
     - 107.9
     - 177.9 to 266.0
     - 88.1

On the global-route estimate the partition alone is over the skew limit at
SS, and its insertion of 422 ps is far above the 250 ps that the plan gives
the partition. The 36 sinks that lie more than 100 ps after the earliest are
all in ``u_w_table/g_group[28]``. Both SRAM clock pins were found and timed
(323.6 and 329.4 ps late at SS). Setup at SS was +10.7 ps and hold at FF
-49.9 ps (TNS -1,479 ps) against the partition's own budgets, and every
session reported four unannotated drivers. They are four ``BUFx2`` cells
(``_1796_`` to ``_1799_``, input ``_0904_``) whose outputs are connected to
nothing, and they make the flat setup and hold verdict fail whatever the
slack. They were the buffers between the RTL's tie-low and the scan outputs,
which the scan stitch disconnected and left in place (five more at the top).
The stitch now removes them with their tie cell.

The flat path (``--level top``) was run on a stand-in top written for the
purpose: a netlist with the top's ports, a small buffer trunk, four ``clk``
flops, one ``ring_clk`` flop and eight copies of the partition after the
clock tree, with hand-written parasitics. It found eight placements, 44,140
``clk`` sinks and one ``ring_clk`` sink against 44,141 sequential instances,
read the partition's SPEF into every copy, and took 13 min 55 s for the four
sessions. Its figures describe the stand-in, not the design, and it is not
kept.

SLVT share::

   python3 scripts/vt_share.py --top build/lisr_top/1_2_yosys.v --partition build/lisr_bank/1_2_yosys.v

   lisr_bank                            36,182   13,051    9,118   14,013    36.1%
   lisr_top own cells                   74,602   21,216   13,091   40,295    28.4%
   top and 8 x lisr_bank               364,058  125,624   86,035  152,399    34.5%
   FAIL SLVT share 34.5% is above 28%

.. list-table::
   :header-rows: 1

   * - input
     - partition
     - top's own cells
     - top and eight partitions
   * - synthesized netlists
     - 36.1%
     - 28.4%
     - 34.5%
   * - partition placed (``4_place.odb``), top before placement (``3_pdn.odb``)
     - 12.6%
     - 28.4%
     - 15.9%
   * - partition after global route (``5_2_groute.odb``), top before placement
     - 12.1%
     - 28.4%
     - 15.4%

The counts after synthesis agree with the synthesis report (36,184 cells in
the partition with its two SRAMs, 74,602 in the top). The placed partition
has 1,425 tap cells and the top's power-grid database 3,411, which are not
counted. The top's own share is still that of synthesis, because the
placement's SLVT recovery has not run on it in this build.

Bad inputs
----------

The bad inputs are kept in ``tests/cases/own_checks``, whose README says what
each one is. Every one failed with exit status 1::

   clock_late         FAIL func SS: insertion 1004.3 ps is above 595 ps
   clock_skewed       FAIL func SS: skew 306.0 ps is above 100 ps
                      FAIL func FF: skew 146.9 ps is above 100 ps
   clock_unclocked    FAIL func SS: sink not measured: u_tied/CLK (DFFHQNx1_ASAP7_75t_R, no clock arrival)
   clock_hidden_flop  FAIL func SS: sinks found 1, sequential instances in the netlists 2
   --timeout 2        FAIL cannot measure: sta timed out after 2 s in .../func_SS.log
   no sign-off output FAIL cannot measure: missing build/signoff/lisr_bank/layout/final.v
   vt_slvt_over.v     FAIL SLVT share 30.0% is above 28%
   vt_unknown_cell.v  FAIL partition: INVx2_ASAP7_75t_SRAM (1) is neither an SLVT, LVT or RVT kit cell nor a known macro
   vt_truncated.v     FAIL cannot read: tests/cases/own_checks/vt_truncated.v: module lisr_bank has no endmodule
   no final netlist   FAIL cannot read: missing build/lisr_bank/6_final.v

Each clock case passed setup and hold with every driver annotated, so it
failed on the clock alone. In ``clock_late`` the FF corner (437.8 ps) passed
while SS failed. A sink list cut short before its ``END`` line and one with a
malformed ``PATH`` line were read by the parser alone and failed with ``no
END line`` and ``unparsed line``.

Not checked
-----------

Neither script has run on a routed database or on sign-off parasitics, and
the flat clock check has not run on the real top, which has no routed
database yet. The FF figures above use the same estimated parasitics as SS.
