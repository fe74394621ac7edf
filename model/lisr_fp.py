NAN32 = 0x7FC00000
NAN16 = 0x7E00
INF32 = 0x7F800000
INF16 = 0x7C00


def decode(bits):
    # returns (sign, kind, mantissa, exponent) with value = mantissa * 2**exponent
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return sign, "nan" if fraction else "inf", 0, 0

    # denormals are read as zero
    if field == 0:
        return sign, "zero", 0, 0
    return sign, "num", fraction | 0x800000, field - 150


def round_significand(mantissa, exponent, digits):
    # round mantissa * 2**exponent to `digits` significant bits, nearest even
    shift = mantissa.bit_length() - digits
    if shift <= 0:
        return mantissa << -shift, exponent + shift
    quotient = mantissa >> shift
    remainder = mantissa - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    if quotient >> digits:
        quotient >>= 1
        shift += 1
    return quotient, exponent + shift


def pack(sign, mantissa, exponent):
    if mantissa == 0:
        return sign << 31
    significand, exponent = round_significand(mantissa, exponent, 24)
    unbiased = exponent + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | INF32
    return (sign << 31) | ((unbiased + 127) << 23) | (significand & 0x7FFFFF)


def fadd(a, b):
    sign_a, kind_a, mant_a, exp_a = decode(a)
    sign_b, kind_b, mant_b, exp_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return (sign_a << 31) | INF32 if sign_a == sign_b else NAN32
    if kind_a == "inf":
        return (sign_a << 31) | INF32
    if kind_b == "inf":
        return (sign_b << 31) | INF32

    exponent = min(exp_a, exp_b)
    signed_a = (mant_a << (exp_a - exponent)) * (-1 if sign_a else 1)
    signed_b = (mant_b << (exp_b - exponent)) * (-1 if sign_b else 1)
    total = signed_a + signed_b
    if total == 0:
        return 0x80000000 if (kind_a == "zero" and kind_b == "zero" and sign_a and sign_b) else 0
    return pack(1 if total < 0 else 0, abs(total), exponent)


def fsub(a, b):
    return fadd(a, b ^ 0x80000000)


def fmul(a, b):
    sign_a, kind_a, mant_a, exp_a = decode(a)
    sign_b, kind_b, mant_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return NAN32
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return NAN32
        return (sign << 31) | INF32
    return pack(sign, mant_a * mant_b, exp_a + exp_b)


def fmul_int(a, n):
    if n <= 0:
        raise ValueError("fmul_int takes a positive integer")
    sign, kind, mantissa, exponent = decode(a)
    if kind == "nan":
        return NAN32
    if kind == "inf":
        return (sign << 31) | INF32
    return pack(sign, mantissa * n, exponent)


def fhalf(a):
    sign, kind, mantissa, exponent = decode(a)
    if kind == "nan":
        return NAN32
    if kind == "inf":
        return (sign << 31) | INF32
    return pack(sign, mantissa, exponent - 1)


def plane(a, b, c, x, y):
    ax = fmul_int(a, 2 * x + 1)
    by = fmul_int(b, 2 * y + 1)
    return fadd(fhalf(fadd(ax, by)), c)


def fp16(a):
    sign, kind, mantissa, exponent = decode(a)
    if kind == "nan":
        return NAN16
    if kind == "inf":
        return (sign << 15) | INF16
    if kind == "zero":
        return sign << 15
    significand, exponent = round_significand(mantissa, exponent, 11)
    unbiased = exponent + 10
    if unbiased < -14:
        return sign << 15
    if unbiased > 15:
        return (sign << 15) | INF16
    return (sign << 15) | ((unbiased + 15) << 10) | (significand & 0x3FF)
