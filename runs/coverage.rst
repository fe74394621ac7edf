Coverage at RTL freeze
======================

From RTL freeze on, the sign-off command's coverage check runs at both
levels. It merges the line and branch coverage of all eleven bench runs and
asks for 90% of the RTL's lines and of its branches. The first runs were::

   signoff run signoff/lisr_bank.toml --only coverage --out build/verif-cov-bank -j 4
   signoff run signoff/lisr_top.toml --only coverage --out build/verif-cov-top -j 4

The partition was fully covered. The top passed at 99.6% of its lines and
99.3% of its branches, with these three points unreached in
``coverage/uncovered.txt``::

   rtl/lisr_fp16_convert.sv:26   lisr_fp16_convert   elsif   if (exponent == 8'hff && fraction != '0) begin
   rtl/lisr_fp16_convert.sv:28   lisr_fp16_convert   elsif   end else if (exponent == 8'hff || biased > 9'd142) begin
   rtl/lisr_ring_counters.sv:51  lisr_ring_counters  if      end else if (sum[k][16]) begin

Both are specified behaviour, so they were given tests although the level
was above the bar. No texture request in any run had a derivative that was
NaN, infinite or beyond 65504, so the FP16 conversion of the derivatives
(interface document, Arithmetic and Texture request and return) never took
its NaN or infinity arm. No run counted more than 86 errors of one kind
(the tag errors of the ``errors`` case), so the saturation of the 16-bit status counters (interface document,
Control ring) was never reached.

Added tests
-----------

``tests/cases/generate_special.py`` now also writes the ``special_sample``
case, which the ``special`` run reads after the ``special`` case. It holds
16 samples at the origin quad, with w = 1 and w = -0.5, whose s and t planes
give derivatives of NaN (a NaN plane, and infinity minus infinity), plus and
minus infinity (an infinite coordinate, and slopes of 1e5 and 70,000),
65504, 65520 (which rounds to infinity), 65520 - 2^-8 (which rounds down to
65504), and differences at and just below 2^-14, on both sides of the
rounding to the smallest normal. The expected texture requests come from the
reference model. The bench compares each request word in full except the
ticket, and checks the texel writes that follow it.

The ``ring`` run ends with an error flood. Eight flat entries (a = b = 0,
with c = 1.0 at the position slot) are written with one parity bit flipped,
and each sub-core issues 2,048 requests of a position and seven attributes
that carry a different tag. Every one of the 65,536 components counts a
parity and a tag error, and each write is checked against its c, since w is
exactly 1. The bench then reads 0xFFFF from PARITY_ERRORS and TAG_ERRORS,
runs one more probe with a parity and a tag fault, and reads 0xFFFF again.
This stays within the bench's twelve runs, since both tests extend existing
runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``lisr_bank``
     - 100% (134 of 134)
     - 100% (134 of 134)
     - 100% (83 of 83)
     - 100% (83 of 83)
   * - ``lisr_top``
     - 99.6% (1,623 of 1,629)
     - 100% (1,629 of 1,629)
     - 99.3% (423 of 426)
     - 100% (426 of 426)

The after figures are from ``build/verif-cov-bank-after`` and
``build/verif-cov-top-after``, with ``--only design,bench`` passing at both
levels on the same bench. The ``ring`` run now simulates 28 us instead of
7 us and takes 2.3 s. The eleven runs together take 3.8 s of simulation,
against 1.9 s before.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``lisr_bank``
     - 30 of 30
     - 30 of 30
     - not rerun
     - 20 of 20
   * - ``lisr_top``
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20

The top's before figures come from the committed bench, run on an exported
copy of the checkout under ``build/verif-head``. The new ``special_sample``
case catches control mutant 94, which let the texel return buffer write two
waiting returns of one sub-core at once. Three survivors remain at the top,
and none of them changes what the interface specifies:

- 24, the clock-gate enable of the status counters stuck on. The counters
  then reload their own value, which only costs power, but the proof did not
  finish within its time.
- 29, the flushed result of the halving step written with bit 15 set. That
  value is a denormal, which the next adder takes as a zero of the same sign.
- 96, the setup router's input register kept full after it has sent its
  write. The router sends the same entry again, and only the timing of
  ``setup_ready`` changes, which the interface leaves free.

To see the new checks fail, a copy of the RTL under
``build/verif-dev-bad/rtl`` had the saturating arm of the counters and the
NaN arm of the FP16 conversion removed, and the bench was built on it with
Verilator outside the sign-off command::

   ERROR test=ring cycle=22950 time=26989601: error flood PARITY_ERRORS: register 02 reads 00000002, expected 0000ffff
   BENCH FAIL: 4 errors in test ring
   ERROR test=special cycle=2585 time=3040548: unexpected texture request: ticket 8 texture 27 mask 5 derivatives 7c007c007c007c00 ...
   BENCH FAIL: 9 errors in test special

Exclusions and points not counted
---------------------------------

No ``[[coverage.exclude]]`` entry was needed and none was added. The check
leaves out 11 points in constant functions or in code that constants switch
off. The points with a zero count in Verilator's raw data lie in the bodies
of the allocator's ``component_word`` and the offer stage's ``lowest``
functions, in the default arm of the reciprocal table, whose case lists all
128 indices, and in the reset arms of the counter crossing, whose
``target_rst`` is tied low so that a ring reset keeps the counter copy.

What stays open
---------------

Only PARITY_ERRORS and TAG_ERRORS are driven to saturation. W_ERRORS and
SLOT_ERRORS share the same code, but their saturation is not tested. With
eight banks every slot exists, so no input counts a slot error at the top,
and SLOT_ERRORS is only ever read as zero.
