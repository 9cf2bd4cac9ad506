import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spg_model as model

PASSED = 0
FAILED = 0


def check(name, got, expected):
    global PASSED, FAILED
    if got == expected:
        PASSED += 1
    else:
        FAILED += 1
        print("FAIL %s: got %s, expected %s" % (name, show(got), show(expected)))


def show(value):
    if isinstance(value, int):
        return "0x%08X" % value
    if isinstance(value, list):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


def bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


# multiply cases with known bits
MULTIPLY_CASES = [
    ("one times one", 0x3F800000, 0x3F800000, 0x3F800000),
    ("1.5 squared", 0x3FC00000, 0x3FC00000, 0x40100000),
    ("round below half", 0x3F800001, 0x3F800001, 0x3F800002),
    ("round in binade [2,4)", 0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE),
    ("rounding carries into the exponent", 0x3F809E93, 0xC0FEC461, 0xC1000000),
    ("overflow to infinity", 0x5F800000, 0x5F800000, 0x7F800000),
    ("overflow negative", 0xDF800000, 0x5F800000, 0xFF800000),
    ("largest finite", 0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    ("smallest normal result", 0x20000000, 0x20000000, 0x00800000),
    ("underflow to zero", 0x1F800000, 0x20000000, 0x00000000),
    ("underflow keeps sign", 0x9F800000, 0x20000000, 0x80000000),
    ("tiny before rounding is zero", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("rounds up to smallest normal", 0x3F7FFFFE, 0x00800001, 0x00800000),
    ("just above smallest normal", 0x3F7FFFFF, 0x00800001, 0x00800000),
    ("subnormal input is zero", 0x00400000, 0x3F800000, 0x00000000),
    ("negative subnormal input", 0x80000001, 0x40000000, 0x80000000),
    ("zero product sign", 0x80000000, 0x40A00000, 0x80000000),
    ("zero times negative", 0x00000000, 0xC0400000, 0x80000000),
    ("negative zero times negative", 0x80000000, 0xC0400000, 0x00000000),
    ("infinity times zero", 0x7F800000, 0x00000000, 0x7FC00000),
    ("zero times negative infinity", 0x80000000, 0xFF800000, 0x7FC00000),
    ("infinity times subnormal", 0x7F800000, 0x00000001, 0x7FC00000),
    ("infinity times finite", 0xFF800000, 0x40000000, 0xFF800000),
    ("signalling nan", 0x7F800001, 0x3F800000, 0x7FC00000),
    ("negative nan payload", 0xFFFFFFFF, 0x00000000, 0x7FC00000),
    ("nan times infinity", 0x7F800000, 0x7FC12345, 0x7FC00000),
]

# add cases with known bits
ADD_CASES = [
    ("one plus one", 0x3F800000, 0x3F800000, 0x40000000),
    ("tie to even stays", 0x3F800000, 0x33800000, 0x3F800000),
    ("tie to even rounds up", 0x3F800001, 0x33800000, 0x3F800002),
    ("above half rounds up", 0x3F800000, 0x33800001, 0x3F800001),
    ("tie carries into the exponent", 0x3F800000, 0x3F7FFFFF, 0x40000000),
    ("rounding carries into the exponent", 0x3FC00000, 0x3EFFFFFF, 0x40000000),
    ("far smaller operand", 0x3F800000, 0x0D800000, 0x3F800000),
    ("subtract below half", 0x3F800000, 0xB0800000, 0x3F800000),
    ("subtract tie to even", 0x3F800000, 0xB3000000, 0x3F800000),
    ("subtract above half", 0x3F800000, 0xB3000001, 0x3F7FFFFF),
    ("tie at largest finite", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("largest finite doubled", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("negative overflow", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("exact cancellation", 0x40490FDB, 0xC0490FDB, 0x00000000),
    ("cancellation other order", 0xC0490FDB, 0x40490FDB, 0x00000000),
    ("positive zero plus negative zero", 0x00000000, 0x80000000, 0x00000000),
    ("negative zero plus positive zero", 0x80000000, 0x00000000, 0x00000000),
    ("negative zeros", 0x80000000, 0x80000000, 0x80000000),
    ("negative subnormal plus negative zero", 0x80000001, 0x80000000, 0x80000000),
    ("negative subnormal plus positive zero", 0x80000001, 0x00000000, 0x00000000),
    ("subnormal plus one", 0x00400000, 0x3F800000, 0x3F800000),
    ("zero plus value", 0x00000000, 0xC1200000, 0xC1200000),
    ("difference below smallest normal", 0x00C00000, 0x80800000, 0x00000000),
    ("negative difference below smallest normal", 0x80C00000, 0x00800000, 0x80000000),
    ("difference at smallest normal", 0x01000000, 0x80800000, 0x00800000),
    ("infinity plus finite", 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    ("finite plus infinity", 0x3F800000, 0x7F800000, 0x7F800000),
    ("infinities of one sign", 0x7F800000, 0x7F800000, 0x7F800000),
    ("infinities of opposite sign", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("nan plus infinity", 0xFFC00000, 0x7F800000, 0x7FC00000),
    ("nan plus zero", 0x00000000, 0x7FA00000, 0x7FC00000),
]


def test_hand_picked():
    for name, a, b, expected in MULTIPLY_CASES:
        check("mul " + name, model.fp_mul(a, b), expected)
        check("mul " + name + " swapped", model.fp_mul(b, a), expected)
    for name, a, b, expected in ADD_CASES:
        check("add " + name, model.fp_add(a, b), expected)
        check("add " + name + " swapped", model.fp_add(b, a), expected)


def normal_operand(generator, low, high):
    field = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | (field << 23) | generator.getrandbits(23)


def test_against_numpy():
    try:
        import numpy
    except ImportError:
        print("numpy not found, random comparison skipped")
        return
    generator = random.Random(7)
    count = 20000
    first = [normal_operand(generator, 64, 190) for _ in range(count)]
    second = [normal_operand(generator, 64, 190) for _ in range(count)]
    # close exponents make cancellation and long carries common
    near = [normal_operand(generator, 126, 129) for _ in range(count)]
    a = numpy.array(first, dtype=numpy.uint32).view(numpy.float32)
    b = numpy.array(second, dtype=numpy.uint32).view(numpy.float32)
    c = numpy.array(near, dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        products = (a * b).view(numpy.uint32)
        sums = (a + b).view(numpy.uint32)
        near_sums = (c + c[::-1]).view(numpy.uint32)
    mismatches = {"mul": 0, "add": 0, "near add": 0}
    for index in range(count):
        if model.fp_mul(first[index], second[index]) != int(products[index]):
            mismatches["mul"] += 1
        if model.fp_add(first[index], second[index]) != int(sums[index]):
            mismatches["add"] += 1
        if model.fp_add(near[index], near[count - 1 - index]) != int(near_sums[index]):
            mismatches["near add"] += 1
    for name, number in mismatches.items():
        check("numpy %s mismatches in %d" % (name, count), number, 0)


def test_small_matrices():
    one, two, three, four, half = (bits(x) for x in (1.0, 2.0, 3.0, 4.0, 0.5))

    # two rows of A on a B of three rows (row 2 empty)
    b_rowptr = [0, 2, 4, 4]
    b_col = [5, 7, 0, 5]
    b_val = [four, bits(-1.0), one, half]
    a_rowptr = [0, 1, 3, 3, 4]
    a_col = [1, 0, 1, 2]
    a_val = [two, one, three, one]
    result = model.run_job(a_rowptr, a_col, a_val, b_rowptr, b_col, b_val, 3)
    check("small status", result.status_word, 0x2)
    check("small row pointers", result.c_rowptr, [0, 2, 5, 5, 5])
    check("small columns", result.c_col, [0, 5, 0, 5, 7])
    check("small values", result.c_val, [two, one, three, bits(5.5), bits(-1.0)])
    check("small products", result.products, 6)
    check("small nnz", result.c_nnz, 5)

    # pointers that start above zero
    shifted = model.run_job([3, 4, 6, 6, 7], [9, 9, 9] + a_col, [0, 0, 0] + a_val,
                            [10, 12, 14, 14], [0] * 10 + b_col, [0] * 10 + b_val, 3)
    check("offset pointers values", shifted.c_val, result.c_val)
    check("offset pointers columns", shifted.c_col, result.c_col)

    # program order decides the bits: 1 + 2**24 rounds back to 2**24
    big = bits(16777216.0)
    ordered = model.run_job([0, 3], [0, 1, 2], [one, one, one],
                            [0, 1, 2, 3], [4, 4, 4], [one, big, bits(-16777216.0)], 3)
    check("program order", ordered.c_val, [model.POSITIVE_ZERO])
    reordered = model.run_job([0, 3], [1, 2, 0], [one, one, one],
                              [0, 1, 2, 3], [4, 4, 4], [one, big, bits(-16777216.0)], 3)
    check("other order", reordered.c_val, [one])

    # one B row selected twice counts twice
    twice = model.run_job([0, 2], [0, 0], [one, two], [0, 2], [1, 3], [one, half], 1)
    check("selected twice values", twice.c_val, [three, bits(1.5)])
    check("selected twice products", twice.products, 4)

    # errors
    out_of_range = model.run_job([0, 1], [1], [one], [0, 1], [0], [one], 1)
    check("row index at B_ROWS", out_of_range.status_word, 0x44)
    too_long = model.run_job([0, 1], [0], [one], [0, 1025],
                             [i % 1024 for i in range(1025)], [one] * 1025, 1)
    check("row of 1025 entries", too_long.status_word, 0x34)
    longest = model.run_job([0, 1], [0], [one], [0, 1024], list(range(1024)), [one] * 1024, 1)
    check("row of 1024 entries", (longest.status_word, longest.c_nnz), (0x2, 1024))


def main():
    test_hand_picked()
    test_against_numpy()
    test_small_matrices()
    print("%d passed, %d failed" % (PASSED, FAILED))
    return 1 if FAILED else 0


if __name__ == "__main__":
    sys.exit(main())
