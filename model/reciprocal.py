"""FP32 reciprocal of the w broadcast, bit for bit as in lisr_reciprocal.

python3 model/reciprocal.py              exhaustive faithfulness check
python3 model/reciprocal.py --rtl FILE   write the coefficient table module
"""

import argparse
import sys

import numpy as np

INDEX_BITS = 7
REMAINDER_BITS = 16
SQUARE_BITS = 12
SEGMENTS = 1 << INDEX_BITS

# fixed-point fraction bits
OFFSET_FRACTION = 26
SLOPE_FRACTION = 20
CURVATURE_FRACTION = 9
SUM_FRACTION = 30

OFFSET_WIDTH = OFFSET_FRACTION
SLOPE_WIDTH = SLOPE_FRACTION + 1
CURVATURE_WIDTH = CURVATURE_FRACTION + 1
SLOPE_SUM_WIDTH = SLOPE_WIDTH
SUM_SHIFT = SLOPE_FRACTION + 23 - SUM_FRACTION
PRODUCT_WIDTH = 24

CANONICAL_NAN = 0x7FC00000


def _chebyshev_quadratic(segment):
    width = 2.0 ** -INDEX_BITS
    top = 1.0 + (segment + 1) * width - 2.0 ** -23
    nodes = [width / 2 * (1 - c) for c in (0.8660254037844387, 0.0, -0.8660254037844387)]
    values = [2.0 / (top - node) for node in nodes]
    first = [(values[1] - values[0]) / (nodes[1] - nodes[0]),
             (values[2] - values[1]) / (nodes[2] - nodes[1])]
    curvature = (first[1] - first[0]) / (nodes[2] - nodes[0])
    slope = first[0] - curvature * (nodes[0] + nodes[1])
    return slope, curvature


def _slope_sum(slope, curvature, remainder):
    # inner term c1 + c2 * u, u truncated to its top bits plus a half bit
    upper = (remainder >> (REMAINDER_BITS - SQUARE_BITS)) * 2 + 1
    shift = CURVATURE_FRACTION + (INDEX_BITS + 1 + SQUARE_BITS) - SLOPE_FRACTION
    return slope + ((curvature * upper) >> shift)


def _product(slope_sum, remainder):
    # t * u with every row truncated to SUM_FRACTION bits
    total = 0
    for j in range(REMAINDER_BITS):
        shift = SUM_SHIFT - j
        row = (slope_sum >> shift) if shift > 0 else (slope_sum << -shift)
        total = total + ((remainder >> j) & 1) * row
    return total


def build_table():
    """Return (offset, slope, curvature) lists, one entry per segment."""
    width = 2.0 ** -INDEX_BITS
    slope = []
    curvature = []
    for segment in range(SEGMENTS):
        c1, c2 = _chebyshev_quadratic(segment)
        a2 = round(c2 * 2 ** CURVATURE_FRACTION)
        a1 = round((c1 + (c2 - a2 * 2.0 ** -CURVATURE_FRACTION) * width) * 2 ** SLOPE_FRACTION)
        slope.append(a1)
        curvature.append(a2)

    # center the error of each segment over all of its remainders, exactly
    remainder = np.arange(1 << REMAINDER_BITS, dtype=np.int64)
    offset = []
    for segment in range(SEGMENTS):
        inner = _slope_sum(np.int64(slope[segment]), np.int64(curvature[segment]), remainder)
        value = _product(inner, remainder)
        mantissa = (1 << 23) + (segment << REMAINDER_BITS) + (0xFFFF - remainder)
        exact = (1 << (SUM_FRACTION + 24)) // mantissa
        error = exact - value
        low = int(error.min())
        high = int(error.max())
        step = SUM_FRACTION - OFFSET_FRACTION
        a0 = (low + high + (1 << (SUM_FRACTION - 23)) + (1 << step)) >> (step + 1)
        offset.append(a0 - (1 << OFFSET_FRACTION))
    return offset, slope, curvature


OFFSET, SLOPE, CURVATURE = build_table()


def fraction(mantissa, table=None):
    """Result fraction [22:0] of 2 / 1.m for mantissa m != 0 (works on numpy arrays)."""
    offset, slope, curvature = table or (OFFSET, SLOPE, CURVATURE)
    index = mantissa >> REMAINDER_BITS
    remainder = (mantissa & 0xFFFF) ^ 0xFFFF
    if isinstance(mantissa, np.ndarray):
        offset = np.array(offset, dtype=np.int64)[index]
        slope = np.array(slope, dtype=np.int64)[index]
        curvature = np.array(curvature, dtype=np.int64)[index]
    else:
        offset = offset[index]
        slope = slope[index]
        curvature = curvature[index]
    inner = _slope_sum(slope, curvature, remainder)
    total = (offset << (SUM_FRACTION - OFFSET_FRACTION)) + _product(inner, remainder)
    total = total & ((1 << SUM_FRACTION) - 1)
    return total >> (SUM_FRACTION - 23)


def recip(bits: int) -> int:
    """FP32 bit pattern of the faithfully rounded 1 / x."""
    sign = bits & 0x80000000
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        return CANONICAL_NAN if mantissa else sign
    if exponent == 0:
        return sign | 0x7F800000
    if mantissa == 0:
        result_exponent = 254 - exponent
        result_fraction = 0
    else:
        result_exponent = 253 - exponent
        result_fraction = int(fraction(mantissa))
    if result_exponent <= 0:
        return sign
    return sign | (result_exponent << 23) | result_fraction


def check(table=None):
    """Count mantissas whose result is not one of the two FP32 neighbours of 2 / 1.m."""
    mantissa = np.arange(1, 1 << 23, dtype=np.int64)
    offset, slope, curvature = table or (OFFSET, SLOPE, CURVATURE)
    remainder = (mantissa & 0xFFFF) ^ 0xFFFF
    index = mantissa >> REMAINDER_BITS
    inner = _slope_sum(np.array(slope)[index], np.array(curvature)[index], remainder)
    assert int(inner.max()) < (1 << SLOPE_SUM_WIDTH)
    assert int(_product(inner, remainder).max()) < (1 << PRODUCT_WIDTH)
    result = fraction(mantissa, table) | (1 << 23)
    exact = (1 << 47) // ((1 << 23) + mantissa)
    faithful = (result == exact) | (result == exact + 1)
    return int(np.count_nonzero(~faithful))


def largest_error():
    """Largest |sum - 2 / 1.m| before the final truncation, in units of 2^-24."""
    mantissa = np.arange(1, 1 << 23, dtype=np.int64)
    index = mantissa >> REMAINDER_BITS
    remainder = (mantissa & 0xFFFF) ^ 0xFFFF
    inner = _slope_sum(np.array(SLOPE)[index], np.array(CURVATURE)[index], remainder)
    total = ((np.array(OFFSET)[index] + (1 << OFFSET_FRACTION)) << (SUM_FRACTION - OFFSET_FRACTION)) + _product(inner, remainder)
    exact = 2.0 ** (SUM_FRACTION + 24) / ((1 << 23) + mantissa)
    half = 2.0 ** (SUM_FRACTION - 24)
    return float(np.abs(total - half - exact).max() / half)


def write_rtl(path):
    command = "python3 model/reciprocal.py --rtl " + path
    lines = []
    lines.append("// generated by model/reciprocal.py, do not edit: " + command)
    lines.append("module lisr_recip_table (")
    lines.append("  input  logic [%d:0] index," % (INDEX_BITS - 1))
    lines.append("  output logic [%d:0] offset," % (OFFSET_WIDTH - 1))
    lines.append("  output logic [%d:0] slope," % (SLOPE_WIDTH - 1))
    lines.append("  output logic [%d:0] curvature" % (CURVATURE_WIDTH - 1))
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (index)")
    for segment in range(SEGMENTS):
        lines.append("      %d'd%d: begin" % (INDEX_BITS, segment))
        lines.append("        offset = %d'h%07x;" % (OFFSET_WIDTH, OFFSET[segment]))
        lines.append("        slope = %d'h%06x;" % (SLOPE_WIDTH, SLOPE[segment]))
        lines.append("        curvature = %d'h%03x;" % (CURVATURE_WIDTH, CURVATURE[segment]))
        lines.append("      end")
    lines.append("      default: begin")
    lines.append("        offset = '0;")
    lines.append("        slope = '0;")
    lines.append("        curvature = '0;")
    lines.append("      end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", metavar="FILE", help="write the table module to FILE")
    args = parser.parse_args()
    if args.rtl:
        write_rtl(args.rtl)
        return 0
    for value in OFFSET:
        assert 0 <= value < (1 << OFFSET_WIDTH)
    for value in SLOPE:
        assert 0 < value < (1 << SLOPE_WIDTH)
    for value in CURVATURE:
        assert 0 < value < (1 << CURVATURE_WIDTH)
    failures = check()
    if failures:
        print("FAIL reciprocal: %d of %d mantissas not faithful" % (failures, (1 << 23) - 1))
        return 1
    print("PASS reciprocal: all %d nonzero mantissas faithful, largest error before truncation %.3f x 2^-24"
          % ((1 << 23) - 1, largest_error()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
