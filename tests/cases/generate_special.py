import os
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CASES)
sys.path.insert(0, os.path.join(CASES, "..", "..", "model"))

from generate import Case, save, make_entry, fp32


NEGATIVE = 0x80000000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
NAN = 0x7FC00000
LARGEST = 0x7F7FFFFF
SMALLEST = 0x00800000


def constant(c):
    # a = b = -0 leaves v = c, signed zeros and denormals included
    return MINUS_ZERO, MINUS_ZERO, c


# 1/w planes as (a, b, c, at the origin quad), commented with the w they give at pixels 0 to 3
RECIPROCAL_PLANES = [
    # ordinary w
    (*constant(ONE), False),
    (*constant(fp32(-0.5)), False),

    # w = +0, -0, +inf, -inf and NaN everywhere
    (*constant(PLUS_INF), False),
    (*constant(MINUS_INF), False),
    (0, 0, 0, False),
    (*constant(MINUS_ZERO), False),
    (0, 0, 0x00000001, False),
    (0x807FFFFF, MINUS_ZERO, 0x80000001, False),
    (*constant(NAN), False),
    (0, 0, 0xFF800001, False),

    # +inf, +0, -0, NaN
    (LARGEST, LARGEST | NEGATIVE, 0, True),
    # 1, -0, +0, NaN
    (LARGEST | NEGATIVE, LARGEST, ONE, True),

    # w at and below 2^-126
    (*constant(fp32(2.0 ** 126)), False),
    (*constant(0x7E7FFFFF), False),
    (*constant(0xFEFFFFFF), False),
    (*constant(LARGEST), False),
    (*constant(fp32(2.0 ** 100)), False),
    # 2^-125, 0, 2^-125, 0
    (fp32(2.0 ** 126), 0, 0, True),

    # w up to 2^126
    (*constant(SMALLEST), False),
    (*constant(0x80800001), False),
    (*constant(fp32(-(2.0 ** -100))), False),
    # 2^126 at pixels 0 and 2, 2^126 / 1.5 at pixels 1 and 3
    (fp32(2.0 ** -125), 0, 0, True),
]

# attribute planes for the w multiply, v = c unless stated
VALUE_PLANES = [
    constant(ONE),
    constant(MINUS_ONE),
    constant(fp32(0.5)),
    constant(fp32(4.0)),

    # (1 - 2^-24) * 2^-126 is flushed, (1 - 2^-23) * (1 + 2^-23) * 2^-126 rounds up to 2^-126
    constant(0x3F7FFFFF),
    constant(0x3F7FFFFE),
    constant(0xBF7FFFFE),

    constant(fp32(-(2.0 ** -30))),
    constant(fp32(2.0 ** -100)),
    constant(fp32(2.0 ** 100)),
    constant(LARGEST),
    constant(LARGEST | NEGATIVE),
    constant(PLUS_INF),
    constant(MINUS_INF),
    constant(0),
    constant(MINUS_ZERO),
    constant(NAN),
    (fp32(0.75), fp32(-1.25), fp32(3.5)),
]

# attribute planes with special operands in ax + by and in v + c
SUM_PLANES = [
    # signed zeros into ax + by, where c = -0 passes the sum's sign to v
    (0, 0, MINUS_ZERO),
    (0, MINUS_ZERO, MINUS_ZERO),
    (MINUS_ZERO, 0, MINUS_ZERO),
    (MINUS_ZERO, MINUS_ZERO, MINUS_ZERO),
    (0x807FFFFF, MINUS_ZERO, MINUS_ZERO),
    (MINUS_ZERO, 0x80000001, 0x80400000),
    (ONE, MINUS_ONE, MINUS_ZERO),

    # signed zeros into v + c
    (MINUS_ZERO, MINUS_ZERO, 0),
    (MINUS_ZERO, MINUS_ZERO, 0x00000001),
    (0, 0, 0x80000001),
    (0x00000001, 0x807FFFFF, fp32(3.0)),

    # sums and halves below 2^-126
    (SMALLEST, 0, MINUS_ZERO),
    (SMALLEST | NEGATIVE, 0, MINUS_ZERO),
    (SMALLEST, SMALLEST | NEGATIVE, 0),
    (fp32(1.5 * 2.0 ** -126), fp32(-(2.0 ** -126)), MINUS_ZERO),
    (fp32(2.0 ** -124), 0, fp32(-(2.0 ** -125 + 2.0 ** -148))),
    (fp32(2.0 ** -124), 0, fp32(-(2.0 ** -125 - 2.0 ** -148))),

    # infinite ax or by
    (PLUS_INF, ONE, 0),
    (ONE, PLUS_INF, 0),
    (MINUS_INF, 0, 0),
    (0, MINUS_INF, ONE),
    (PLUS_INF, PLUS_INF, 0),
    (MINUS_INF, MINUS_INF, 0),
    (PLUS_INF, MINUS_INF, 0),
    (MINUS_INF, PLUS_INF, 0),
    (PLUS_INF, fp32(-(2.0 ** 126)), 0),
    (fp32(2.0 ** 126), MINUS_INF, 0),

    # ax or by overflow beyond the first column or row
    (LARGEST, 0, 0),
    (0, LARGEST, 0),
    (0, LARGEST | NEGATIVE, ONE),
    (LARGEST, LARGEST | NEGATIVE, 0),
    (LARGEST | NEGATIVE, LARGEST, 0),
    (ONE, fp32(2.0 ** 127), 0),
    (LARGEST, LARGEST, 0),

    # infinite c
    (0, 0, PLUS_INF),
    (ONE, fp32(-2.0), MINUS_INF),
    (PLUS_INF, 0, MINUS_INF),
    (0, MINUS_INF, PLUS_INF),
    (PLUS_INF, 0, PLUS_INF),
    (0, MINUS_INF, MINUS_INF),
    (LARGEST, 0, MINUS_INF),
    (MINUS_ZERO, MINUS_ZERO, MINUS_INF),

    # infinite c against a large finite sum of the other sign, which cancels leading bits if c is taken as finite
    (fp32(2.0 ** 120), 0, MINUS_INF),
    (fp32(-(2.0 ** 125)), 0, PLUS_INF),
    (0, fp32(2.0 ** 110), MINUS_INF),

    # v + c near the largest finite value, 2^103 being half its last place
    (LARGEST, 0, LARGEST),
    (fp32(2.0 ** 104), 0, LARGEST),
    (fp32(2.0 ** 103), 0, LARGEST),

    # NaN operands
    (NAN, 0, 0),
    (0, NAN, 0),
    (ONE, ONE, NAN),
    (0xFFFFFFFF, PLUS_INF, 0),
    (0, 0x7F800001, MINUS_INF),
    (PLUS_INF, 0, 0xFF800001),
]

# 1/w planes that leave v readable through v * w
SUM_WEIGHTS = [(*constant(ONE), True), (*constant(ONE), False), (*constant(fp32(-0.5)), True)]

ATTRIBUTE_REQUESTS = 6


def special():
    case = Case("special", 10)

    # every attribute plane fills eight slots, one in each bank, read by one request
    blocks = {}
    for plane in dict.fromkeys(VALUE_PLANES + SUM_PLANES):
        tag = case.random.getrandbits(16)
        base = case.take_slots(8)
        for index in range(8):
            case.setups.append((0, (base + index) % 2048, make_entry(*plane, tag)))
        blocks[plane] = base, tag

    chunks = []
    for reciprocal in RECIPROCAL_PLANES:
        for first in range(0, len(VALUE_PLANES), ATTRIBUTE_REQUESTS):
            chunks.append((reciprocal, VALUE_PLANES[first:first + ATTRIBUTE_REQUESTS]))
    for reciprocal in SUM_WEIGHTS:
        for first in range(0, len(SUM_PLANES), ATTRIBUTE_REQUESTS):
            chunks.append((reciprocal, SUM_PLANES[first:first + ATTRIBUTE_REQUESTS]))

    # each chunk gets its own copy of the 1/w plane, so the positions land in every bank
    for index, ((a, b, c, origin), planes) in enumerate(chunks):
        port = index % 4
        quad = 8 * port + index // 4 % 8
        if origin:
            where = {"quad_x": 0, "quad_y": 0}
        else:
            where = {"quad_x": case.random.randrange(16), "quad_y": case.random.randrange(16)}
        tag = case.random.getrandbits(16)
        slot = case.take_slots(1)
        case.setups.append((0, slot, make_entry(a, b, c, tag)))
        case.request(port, 0, position=1, quad=quad, slot=slot, count=0, tag=tag, **where)
        for plane in planes:
            base, tag = blocks[plane]
            case.request(port, 0, quad=quad, slot=base, count=7, tag=tag, **where)
    return case


# s and t planes for the derivatives' FP16 conversion, read at the origin quad, so a plane (a, 0, 0) gives
# s1 - s0 close to a * w and (0, b, 0) gives s2 - s0 close to b * w
SAMPLE_PLANES = [
    # 65504 is the largest FP16 value, 65520 rounds to infinity and 65520 - 2^-8 rounds down
    ((fp32(65504.0), 0, 0), (fp32(65520.0), 0, 0)),
    ((0x477FEFFF, 0, 0), (0, fp32(65504.0), 0)),
    ((fp32(1.0e5), fp32(-2.0e5), 0), (fp32(-1.0e5), fp32(70000.0), 0)),

    # infinite and NaN coordinates, and infinity minus infinity
    ((LARGEST, 0, 0), (0, LARGEST | NEGATIVE, 0)),
    (constant(NAN), constant(PLUS_INF)),
    ((ONE, fp32(2.0), fp32(3.0)), constant(MINUS_INF)),

    # differences at and below the smallest FP16 normal, 2^-14
    ((fp32(2.0 ** -14), fp32(2.0 ** -14 * (1 - 2.0 ** -12)), 0), (fp32(2.0 ** -20), fp32(-(2.0 ** -20)), 0)),
    ((fp32(2.0 ** -14 * (1 - 2.0 ** -11)), fp32(-(2.0 ** -15)), 0), (fp32(2.0 ** -25), 0, fp32(5.0))),
]

# 1/w planes of w = 1 and w = -0.5, which flips the sign of every difference
SAMPLE_WEIGHTS = [constant(ONE), constant(fp32(-2.0))]

# texel writes need registers that no interpolation writes
SAMPLE_REGISTERS = 96


def special_sample():
    case = Case("special_sample", 11)
    samples = [(weight, planes) for weight in SAMPLE_WEIGHTS for planes in SAMPLE_PLANES]
    for index, (weight, (s_plane, t_plane)) in enumerate(samples):
        port = index % 4
        quad = 8 * port + index // 4
        where = {"quad_x": 0, "quad_y": 0, "mask": case.random.randint(1, 15)}
        tag = case.random.getrandbits(16)
        slot = case.take_slots(3)
        for offset, plane in enumerate((weight, s_plane, t_plane)):
            case.setups.append((0, slot + offset, make_entry(*plane, tag)))
        case.request(port, 0, position=1, quad=quad, slot=slot, count=0, tag=tag, **where)
        case.request(port, 0, op=1, quad=quad, slot=slot + 1, dest=SAMPLE_REGISTERS + 2 * (index // 4), tag=tag,
                     texture=case.random.randrange(128), **where)
    return case


# attribute planes in which the first addend of ax + by, or of v + c, is 2^128 to 2^152 times the second
ALIGN_PLANES = [
    # ax over by
    (fp32(1.3 * 2.0 ** 60), fp32(1.7 * 2.0 ** -80), MINUS_ZERO),
    (fp32(-1.1 * 2.0 ** 60), fp32(1.9 * 2.0 ** -80), MINUS_ZERO),
    (fp32(5.0), fp32(1.25 * 2.0 ** -126), MINUS_ZERO),
    (fp32(1.6 * 2.0 ** 24), fp32(-1.5 * 2.0 ** -126), MINUS_ZERO),

    # v over c
    (fp32(1.4 * 2.0 ** 61), 0, fp32(1.3 * 2.0 ** -80)),
    (0, fp32(-1.2 * 2.0 ** 41), fp32(1.7 * 2.0 ** -95)),
    (fp32(1.1 * 2.0 ** 10), fp32(1.2 * 2.0 ** 10), fp32(-1.9 * 2.0 ** -121)),
    (fp32(1.3 * 2.0 ** 60), fp32(1.7 * 2.0 ** -80), fp32(1.3 * 2.0 ** -79)),
]

# s and t planes with b = -a, read at the origin quad, so that s0 = c is far below s1 = a and s2 = b and
# both differences take the larger value first
ALIGN_SAMPLE_PLANES = [
    ((fp32(1024.0), fp32(-1024.0), fp32(2.0 ** -125)),
     (fp32(1.5 * 2.0 ** 14), fp32(-1.5 * 2.0 ** 14), fp32(1.25 * 2.0 ** -120))),
    ((fp32(-3000.0), fp32(3000.0), fp32(-1.5 * 2.0 ** -122)),
     (fp32(-20000.0), fp32(20000.0), fp32(-1.1 * 2.0 ** -115))),
]

# interpolated values take registers 0 to 111, positions 112 and up, texel writes 120 and up
ALIGN_REGISTERS = 112


def special_align():
    case = Case("special_align", 12)
    blocks = []
    for plane in ALIGN_PLANES:
        tag = case.random.getrandbits(16)
        base = case.take_slots(8)
        for index in range(8):
            case.setups.append((0, base + index, make_entry(*plane, tag)))
        blocks.append((base, tag))

    # every block at the origin quad and at one other place, with w = 1
    for port in range(4):
        places = [{"quad_x": 0, "quad_y": 0},
                  {"quad_x": case.random.randrange(1, 16), "quad_y": case.random.randrange(1, 16)}]
        for number, where in enumerate(places):
            quad = 8 * port + number
            tag = case.random.getrandbits(16)
            slot = case.take_slots(1)
            case.setups.append((0, slot, make_entry(*constant(ONE), tag)))
            case.request(port, 0, position=1, quad=quad, slot=slot, count=0, dest=ALIGN_REGISTERS + number, tag=tag,
                         **where)
            for index, (base, tag) in enumerate(blocks):
                dest = 8 * ((len(blocks) * number + index) % (ALIGN_REGISTERS // 8))
                case.request(port, 0, quad=quad, slot=base, count=7, dest=dest, tag=tag, **where)

        for index, (s_plane, t_plane) in enumerate(ALIGN_SAMPLE_PLANES):
            quad = 8 * port + 2 + index
            where = {"quad_x": 0, "quad_y": 0, "mask": case.random.randint(1, 15)}
            tag = case.random.getrandbits(16)
            slot = case.take_slots(3)
            for offset, plane in enumerate((constant(ONE), s_plane, t_plane)):
                case.setups.append((0, slot + offset, make_entry(*plane, tag)))
            case.request(port, 0, position=1, quad=quad, slot=slot, count=0, dest=ALIGN_REGISTERS + 2 + index, tag=tag,
                         **where)
            case.request(port, 0, op=1, quad=quad, slot=slot + 1, dest=120 + 2 * index, tag=tag,
                         texture=case.random.randrange(128), **where)
    return case


save(special())
save(special_sample())
save(special_align())
