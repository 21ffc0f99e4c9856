# Integer helpers shared by every stage


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale_samples(raw, in_shift):
    """12-bit samples from raw 24-bit (I, Q) pairs."""
    return [(sat(i >> in_shift, 12), sat(q >> in_shift, 12)) for i, q in raw]
