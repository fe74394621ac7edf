import random
import struct
import sys

import numpy

from lisr_fp import fadd, fsub, fmul, fmul_int, fhalf, plane, fp16
from lisr_model import Core, Request, make_entry, parity_good


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def numpy_bits(value):
    return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])


def from_bits(bits):
    return numpy.array([bits], dtype=numpy.uint32).view(numpy.float32)[0]


def is_normal(bits):
    field = (bits >> 23) & 0xFF
    return 0 < field < 0xFF


# hand-worked cases: (name, function, operands, expected)
cases = [
    ("1 + 2", fadd, (0x3F800000, 0x40000000), 0x40400000),
    ("tie to even, down", fadd, (0x3F800000, 0x33800000), 0x3F800000),
    ("tie to even, up", fadd, (0x3F800001, 0x33800000), 0x3F800002),
    ("above half ulp", fadd, (0x3F800000, 0x33800001), 0x3F800001),
    ("+0 + -0", fadd, (0x00000000, 0x80000000), 0x00000000),
    ("-0 + -0", fadd, (0x80000000, 0x80000000), 0x80000000),
    ("x - x", fsub, (0x40490FDB, 0x40490FDB), 0x00000000),
    ("-x + x", fadd, (0xC0490FDB, 0x40490FDB), 0x00000000),
    ("denormal as +0", fadd, (0x00000001, 0x80000000), 0x00000000),
    ("denormal as -0", fadd, (0x80000001, 0x80000000), 0x80000000),
    ("denormal operand dropped", fadd, (0x3F800000, 0x007FFFFF), 0x3F800000),
    ("difference below 2^-126", fsub, (0x00800001, 0x00800000), 0x00000000),
    ("negative difference below 2^-126", fsub, (0x00800000, 0x00800001), 0x80000000),
    ("product rounds up to 2^-126", fmul, (0x3F000001, 0x00FFFFFE), 0x00800000),
    ("product below 2^-126", fmul, (0x00800000, 0xBF000000), 0x80000000),
    ("sum overflows on tie", fadd, (0x7F7FFFFF, 0x73000000), 0x7F800000),
    ("sum stays below max", fadd, (0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF),
    ("product overflows", fmul, (0x7F7FFFFF, 0x40000000), 0x7F800000),
    ("negative overflow", fmul, (0xFF000000, 0x40400000), 0xFF800000),
    ("inf * 0", fmul, (0x7F800000, 0x00000000), 0x7FC00000),
    ("inf * denormal", fmul, (0xFF800000, 0x00000005), 0x7FC00000),
    ("inf - inf", fsub, (0x7F800000, 0x7F800000), 0x7FC00000),
    ("inf + inf", fadd, (0xFF800000, 0xFF800000), 0xFF800000),
    ("inf + max", fadd, (0x7F800000, 0xFF7FFFFF), 0x7F800000),
    ("-inf * -2", fmul, (0xFF800000, 0xC0000000), 0x7F800000),
    ("nan operand", fadd, (0x7F800001, 0x3F800000), 0x7FC00000),
    ("negative nan operand", fmul, (0xFFFFFFFF, 0x00000000), 0x7FC00000),
    ("0 * -1", fmul, (0x00000000, 0xBF800000), 0x80000000),
    ("1 * 63", fmul_int, (0x3F800000, 63), 0x427C0000),
    ("third * 3", fmul_int, (0x3EAAAAAB, 3), 0x3F800000),
    ("-0 * 5", fmul_int, (0x80000000, 5), 0x80000000),
    ("inf * 3", fmul_int, (0xFF800000, 3), 0xFF800000),
    ("max * 3", fmul_int, (0x7F7FFFFF, 3), 0x7F800000),
    ("half of 2^-125", fhalf, (0x01000000,), 0x00800000),
    ("half of 2^-126", fhalf, (0x00800000,), 0x00000000),
    ("half below 2^-126", fhalf, (0x80FFFFFF,), 0x80000000),
    ("half of 3", fhalf, (0x40400000,), 0x3FC00000),
    ("plane at 0, 0", plane, (0x3F800000, 0x40000000, 0x40400000, 0, 0), 0x40900000),
    ("plane at 31, 31", plane, (0x3F800000, 0xBF800000, 0x3F800000, 31, 31), 0x3F800000),
    ("plane, a and b cancel", plane, (0x3DCCCCCD, 0xBDCCCCCD, 0x80000000, 5, 5), 0x00000000),
    ("plane, sum overflows", plane, (0x7F000000, 0x7F000000, 0x3F800000, 1, 0), 0x7F800000),
    ("fp16 1", fp16, (0x3F800000,), 0x3C00),
    ("fp16 65504", fp16, (0x477FE000,), 0x7BFF),
    ("fp16 below 65520", fp16, (0x477FEFFF,), 0x7BFF),
    ("fp16 65520", fp16, (0x477FF000,), 0x7C00),
    ("fp16 2^-14", fp16, (0x38800000,), 0x0400),
    ("fp16 rounds up to 2^-14", fp16, (0x387FF000,), 0x0400),
    ("fp16 2^-15", fp16, (0x38000000,), 0x0000),
    ("fp16 -2^-20", fp16, (0xB5800000,), 0x8000),
    ("fp16 tie to even, down", fp16, (0x3F801000,), 0x3C00),
    ("fp16 tie to even, up", fp16, (0x3F803000,), 0x3C02),
    ("fp16 nan", fp16, (0xFFC00001,), 0x7E00),
    ("fp16 -inf", fp16, (0xFF800000,), 0xFC00),
    ("fp16 denormal", fp16, (0x80000010,), 0x8000),
]

# a deliberately wrong case shows that a mismatch is reported
if "--plant" in sys.argv:
    cases.append(("planted wrong case", fadd, (0x3F800000, 0x3F800000), 0x40000001))

failures = 0
for name, function, operands, expected in cases:
    result = function(*operands)
    if result != expected:
        failures += 1
        print(f"FAIL {name}: {function.__name__}{tuple(hex(x) for x in operands)} = {result:#x}, expected {expected:#x}")

# random operands against numpy float32, where denormals play no part
generator = random.Random(1)
compared = 0
for index in range(20000):
    spread = generator.choice([4, 30, 126])
    a = (generator.getrandbits(1) << 31) | (generator.randint(127 - spread, 127 + spread) << 23) | generator.getrandbits(23)
    b = (generator.getrandbits(1) << 31) | (generator.randint(127 - spread, 127 + spread) << 23) | generator.getrandbits(23)
    with numpy.errstate(all="ignore"):
        references = [
            ("fadd", fadd(a, b), numpy_bits(from_bits(a) + from_bits(b))),
            ("fsub", fsub(a, b), numpy_bits(from_bits(a) - from_bits(b))),
            ("fmul", fmul(a, b), numpy_bits(from_bits(a) * from_bits(b))),
            ("fp16", fp16(a), int(numpy.array([from_bits(a)]).astype(numpy.float16).view(numpy.uint16)[0])),
        ]
    for name, result, reference in references:
        if name == "fp16":
            usable = 0 < (reference >> 10) & 0x1F < 0x1F or reference & 0x7FFF == 0x7C00
        else:
            usable = is_normal(reference) or reference & 0x7FFFFFFF in (0, 0x7F800000)
        if reference & 0x7FFFFFFF == 0 and name != "fp16":
            usable = False
        if not usable:
            continue
        compared += 1
        if result != reference:
            failures += 1
            print(f"FAIL {name}({a:#010x}, {b:#010x}) = {result:#x}, numpy gives {reference:#x}")

for index in range(5000):
    a = bits_of(generator.uniform(-8, 8))
    b = bits_of(generator.uniform(-8, 8))
    c = bits_of(generator.uniform(-100, 100))
    x = generator.randrange(32)
    y = generator.randrange(32)
    with numpy.errstate(all="ignore"):
        ax = from_bits(a) * numpy.float32(2 * x + 1)
        by = from_bits(b) * numpy.float32(2 * y + 1)
        reference = numpy_bits((ax + by) * numpy.float32(0.5) + from_bits(c))
    if not is_normal(reference):
        continue
    compared += 1
    if plane(a, b, c, x, y) != reference:
        failures += 1
        print(f"FAIL plane({a:#010x}, {b:#010x}, {c:#010x}, {x}, {y}), numpy gives {reference:#x}")

# w ordering on constant planes: 1/w of 2 then 4, attribute value 3
core = Core()
core.setup(10, make_entry(0, 0, 0x40000000, 0x1234))
core.setup(11, make_entry(0, 0, 0x40400000, 0x1234))
core.setup(12, make_entry(0, 0, 0x40800000, 0x1234))
core.issue(1, Request(quad=9, slot=11, dest=0, tag=0x1234).word())
core.issue(1, Request(position=1, quad=9, slot=10, count=1, dest=1, tag=0x1234).word())
core.issue(1, Request(position=1, quad=9, slot=12, dest=3, tag=0x1234).word())
core.issue(1, Request(quad=9, slot=11, dest=4, tag=0x4321).word())
observed = [(write.register, write.values[0], write.checked) for write in core.writes[1]]
expected = [(0, 0, False), (1, 0x40000000, True), (2, 0x3FC00000, True), (3, 0x40800000, True), (4, 0x3F400000, True)]
model_checks = [
    ("w ordering", observed, expected),
    ("counters", core.counter_values(), [0, 1, 1, 0]),
    ("parity of a one-bit payload", make_entry(1, 0, 0, 0) >> 112, 0x0001),
    ("parity fault seen", parity_good(make_entry(1, 0, 0, 0) ^ (1 << 49)), False),
]
for name, result, reference in model_checks:
    if result != reference:
        failures += 1
        print(f"FAIL {name}: {result}, expected {reference}")

print(f"{len(cases) + len(model_checks)} hand-worked cases, {compared} comparisons with numpy float32, {failures} failures")
sys.exit(1 if failures else 0)
