Scan shift through the placed partition
=======================================

The placed partition (``build/lisr_bank/4_place.odb``, after the flops were
swapped and stitched into four chains) was flushed with ``make scan-bank
SCAN_DB=build/lisr_bank/4_place.odb``. The script writes a netlist from the
database in OpenROAD, builds cell models from the kit's TT Liberty with Yosys
and its own model of the ICG cells, traces every chain from ``scan_in`` to
``scan_out`` through buffers and inverters, and shifts 2,894 cycles of a
random pattern into all four chains at once in Verilator with ``scan_en`` at 1
and ``rst`` at 0. A window of 1,443 bits of each chain's output must show the
pattern after exactly the traced length, inverted when the length is odd,
because every SDFH stage drives its next stage from QN::

   clock gates on the chains' clocks: 82, test enable from scan_en: 82
   scan flops: 5515, on the chains traced: 5515, flops without scan: 0
   held: rst=0, scan_en=1, clocks: clk, 2894 cycles
   chain  0  length  1378  clock clk         true      PASS
   chain  1  length  1379  clock clk         inverted  PASS
   chain  2  length  1379  clock clk         inverted  PASS
   chain  3  length  1379  clock clk         inverted  PASS
   run time 93 s
   SCAN PASS

The traced lengths equal those that the placement log prints for the stitch
(1,378 and three of 1,379). Every clock gate on the chains' clocks takes its
test enable from ``scan_en`` through the repair buffers, so no flop depends on
a functional enable in shift. Of the 93 s, the netlist took 3 s, the models
and the trace 2 s, the Verilator build 88 s with four jobs, and the
simulation under a second (peak memory 0.67 GB). The placement database was
rebuilt twice in the same hour by other runs of the flow, and the check gave
the same four lengths on all three versions, in 72 to 97 s.

Bad inputs
----------

Two copies of the same netlist were changed at one flop of chain 3,
``u_entry.q[9]``, and run with ``--netlist``. The first ties its SI to 0, the
second its SE::

   sed '/ \\u_entry\.q\[9\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'"'"'b0)/' \
       build/scan-bank/lisr_bank.v > build/scan-bad-si/lisr_bank.v
   sed '/ \\u_entry\.q\[9\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'"'"'b0)/' \
       build/scan-bank/lisr_bank.v > build/scan-bad-se/lisr_bank.v

The broken SI is found by the trace, and the tied SE only by the simulation,
since the trace does not read a flop's SE::

   chain  3  FAIL breaks at net _0641_ after 930 flops
   1379 flops are on no chain
   SCAN FAIL

   chain  3  length  1379  clock clk         inverted  FAIL pattern not seen
   SCAN FAIL

.. list-table::
   :header-rows: 1

   * - input
     - chain 3
     - other chains
     - exit status
   * - netlist from the database
     - 1,379, PASS
     - PASS
     - 0
   * - SI of ``u_entry.q[9]`` tied to 0
     - breaks after 930 flops
     - PASS
     - 1
   * - SE of ``u_entry.q[9]`` tied to 0
     - pattern not seen
     - PASS
     - 1

A missing database also fails (``make scan-bank`` with no
``build/lisr_bank/6_final.odb`` yet stops with ``database ... not found`` and
``SCAN FAIL``).

Other databases
---------------

A database of the same partition after clock-tree synthesis
(``build/lisr_bank/5_1_cts.odb``, from a trial run outside the committed
flow) passed with the same lengths, with the chains' clocks traced through its
806 tree buffers. The top's floorplan database (``build/lisr_top/3_pdn.odb``)
with the partition's netlist linked into all eight banks passed chains 0 to 31
in 295 s (4.0 GB), each with the bank's length. Its own flops are not yet
swapped (8,631 without scan), so chains 32 to 36 were not run.

Not checked
-----------

The simulation has two states and no delays, so unknown values and hold on the
shift paths are not seen here (sign-off's shift mode times them). All clocks
toggle together, so a chain that mixed ``clk`` and ``ring_clk`` would still
shift. The trace reports each chain's clock for that reason, and fails a chain
whose flops have more than one. The routed partition (``6_final.odb``) has not
been built yet and was not run.
