"""Reference model of one Okushiri-SPG job.

The arithmetic follows the Okushiri-SPG interface, section Arithmetic. Values
are handled as 32-bit patterns and computed with Python integers only.
"""

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
PANEL_COLS = 1024
MAX_BROW_LENGTH = 1024

STATUS_DONE = 0x2
STATUS_ERROR = 0x4
CAUSE_LONG_BROW = 3
CAUSE_BROW_RANGE = 4

# operand classes
ZERO = 0
NORMAL = 1
INFINITE = 2
NOT_A_NUMBER = 3


def decode(bits):
    """Split a binary32 pattern into (class, sign, significand, exponent).

    A normal value is significand * 2**exponent. Subnormal inputs are read as
    zeros of the same sign.
    """
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return (NOT_A_NUMBER if fraction else INFINITE), sign, 0, 0
    if field == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, (1 << 23) | fraction, field - 150


def zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_exact(sign, significand, exponent, events=None, carry_event=None):
    """Round the exact nonzero value significand * 2**exponent to binary32.

    Rounding is to nearest even at 24 bits with no bound on the exponent.
    A rounded magnitude below 2**-126 becomes a zero and one of 2**128 or
    more an infinity, both with the sign of the exact value.
    """
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
                if events is not None and carry_event:
                    events[carry_event] += 1
        if events is not None and rest:
            events["inexact"] += 1
    else:
        kept = significand << -shift
    power = exponent + shift + 23
    if power < -126:
        if events is not None:
            events["underflow"] += 1
        return zero(sign)
    if power > 127:
        if events is not None:
            events["overflow"] += 1
        return infinity(sign)
    return (sign << 31) | ((power + 127) << 23) | (kept & 0x7FFFFF)


def note_inputs(events, bits_list):
    if events is None:
        return
    for bits in bits_list:
        field = (bits >> 23) & 0xFF
        if field == 0 and bits & 0x7FFFFF:
            events["subnormal_input"] += 1
        if field == 0xFF and bits & 0x7FFFFF:
            events["nan_input"] += 1


def fp_mul(a, b, events=None):
    note_inputs(events, (a, b))
    class_a, sign_a, sig_a, exp_a = decode(a)
    class_b, sign_b, sig_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if NOT_A_NUMBER in (class_a, class_b):
        return QUIET_NAN
    if INFINITE in (class_a, class_b):
        if ZERO in (class_a, class_b):
            if events is not None:
                events["infinity_times_zero"] += 1
            return QUIET_NAN
        return infinity(sign)
    if ZERO in (class_a, class_b):
        if events is not None:
            events["zero_product"] += 1
        return zero(sign)
    return round_exact(sign, sig_a * sig_b, exp_a + exp_b, events, "product_carry")


def fp_add(a, b, events=None):
    note_inputs(events, (a, b))
    class_a, sign_a, sig_a, exp_a = decode(a)
    class_b, sign_b, sig_b, exp_b = decode(b)
    if NOT_A_NUMBER in (class_a, class_b):
        return QUIET_NAN
    if class_a == INFINITE and class_b == INFINITE:
        if sign_a != sign_b:
            if events is not None:
                events["infinity_difference"] += 1
            return QUIET_NAN
        return infinity(sign_a)
    if class_a == INFINITE:
        return infinity(sign_a)
    if class_b == INFINITE:
        return infinity(sign_b)
    if class_a == ZERO and class_b == ZERO:
        if events is not None:
            events["negative_zero_sum" if sign_a & sign_b else "zero_sum"] += 1
        return zero(sign_a & sign_b)
    if class_a == ZERO:
        return round_exact(sign_b, sig_b, exp_b, events)
    if class_b == ZERO:
        return round_exact(sign_a, sig_a, exp_a, events)
    base = min(exp_a, exp_b)
    value_a = sig_a << (exp_a - base)
    value_b = sig_b << (exp_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        if events is not None:
            events["cancellation"] += 1
        return POSITIVE_ZERO
    return round_exact(1 if total < 0 else 0, abs(total), base, events, "sum_carry")


class JobError(Exception):
    def __init__(self, cause, a_entry):
        super().__init__("cause %d at A entry %d" % (cause, a_entry))
        self.cause = cause
        self.a_entry = a_entry


class Result:
    """Outcome of one job: STATUS, C in CSR form and the product count."""

    def __init__(self):
        self.status = STATUS_DONE
        self.cause = 0
        self.c_rowptr = [0]
        self.c_col = []
        self.c_val = []
        self.products = 0

    @property
    def c_nnz(self):
        return len(self.c_col)

    @property
    def status_word(self):
        return self.status | (self.cause << 4)


def check_entry(b_index, b_rows, b_rowptr, position):
    if b_index >= b_rows:
        raise JobError(CAUSE_BROW_RANGE, position)
    length = b_rowptr[b_index + 1] - b_rowptr[b_index]
    if length > MAX_BROW_LENGTH:
        raise JobError(CAUSE_LONG_BROW, position)
    return length


def multiply_row(entries, b_rowptr, b_col, b_val, events=None):
    """Return the sorted columns and values of one C row.

    entries holds (B row, A value) pairs in row order.
    """
    sums = {}
    for b_index, a_value in entries:
        for position in range(b_rowptr[b_index], b_rowptr[b_index + 1]):
            column = b_col[position]
            product = fp_mul(a_value, b_val[position], events)
            sums[column] = fp_add(sums.get(column, POSITIVE_ZERO), product, events)
    columns = sorted(sums)
    return columns, [sums[column] for column in columns]


def run_job(a_rowptr, a_col, a_val, b_rowptr, b_col, b_val, b_rows, events=None):
    """Compute one job.

    Row pointers are absolute indices into their column and value lists, as
    in memory. b_col and b_val can be dicts, and b_rowptr a dict of the B
    rows that A selects and their successors, for a sparse B of many rows.
    """
    result = Result()
    a_rows = len(a_rowptr) - 1
    try:
        for row in range(a_rows):
            entries = []
            for position in range(a_rowptr[row], a_rowptr[row + 1]):
                b_index = a_col[position]
                length = check_entry(b_index, b_rows, b_rowptr, position)
                entries.append((b_index, a_val[position]))
                result.products += length
            columns, values = multiply_row(entries, b_rowptr, b_col, b_val, events)
            result.c_col.extend(columns)
            result.c_val.extend(values)
            result.c_rowptr.append(len(result.c_col))
    except JobError as error:
        result.status = STATUS_ERROR
        result.cause = error.cause
    return result
